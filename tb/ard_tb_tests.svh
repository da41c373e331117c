// Test sequences of the top-level testbench

  // sustained workload: the figures and the activity for power

  task automatic test_workload();
    run_limit_cycles = 600_000;
    power_on();
    case_begin("workload", -1);
    measure_steps = 1'b1;
    for (int s = 0; s < u_case.step_count; s++)
      run_step(s);

    // vocabulary sum one below an ln mantissa step: an off-by-one in the rescale moves every BEAM_SCORE
    measure_steps = 1'b0;
    case_begin("softmax_rescale", -1);
    run_step(0);
    $display("FIGURE step_cycles %0d", max_step_cycles);
    $display("FIGURE lane_mults %0d", lane_mults);
  endtask

  // 24 tokens, then the refused 25th step

  // ABORT performed around the survivor handshake, which lands k core cycles after the bridge raises the request;
  // whichever comes first, the step completes
  task automatic abort_at_survivors(input int s, input int k);
    int id;
    longint limit;
    note($sformatf("step %0d with an ABORT and the survivor handshake %0d core cycles after the request", s, k));
    measure_steps = 1'b0;
    u_ctc.surv_ready_delay = 1_000_000;
    apply_step_regs(s);
    start_step(s);
    limit = clk_cycle + 400000;
    while (!u_ctc.surv_pending && clk_cycle < limit)
      wait_cycles(16);
    fork
      reg_write(R_CTRL, C_ABORT);
    join_none
    do
      @(posedge apb_pclk);
    while (!(apb_psel && apb_penable));
    repeat (k - 2)
      @(posedge clk);
    u_ctc.surv_wait = 0;
    u_ctc.surv_ready_delay = 0;
    while (reg_done != reg_request)
      @(negedge apb_pclk);
    finish_step(s);
    measure_steps = 1'b1;
  endtask

  task automatic test_full_utterance();
    int s;
    bit started;
    run_limit_cycles = 2_000_000;
    power_on();
    calibrate_perform();
    case_begin("full_utterance", -1);
    measure_steps = 1'b1;
    run_step_measured(0);
    for (s = 1; s <= 6; s++)
      abort_at_survivors(s, s + 1);

    // ABORT against the end of the merge, then START and the DONE clear against the fall of BUSY
    run_step_measured(7);
    for (int offset = -1; offset <= 1; offset++)
      abort_at_merge_end(9 + offset, offset);
    for (int offset = -1; offset <= 1; offset++)
      start_at_step_end(13 + 2 * offset, offset);
    for (int offset = 0; offset <= 3; offset++)
      write_at_step_end(17 + offset, END_CLEAR, offset, started);
    write_at_step_end(21, END_READ_STATUS, 0, started);
    for (int offset = 1; offset <= 2; offset++)
      write_at_step_end(21 + offset, END_READ_IRQ, offset, started);
    compare_step_end();
    for (s = 24; s < u_case.step_count; s++)
      run_step(s);
    end_utt_at_step_end();
    $display("FIGURE step_cycles %0d", max_step_cycles);
    $display("FIGURE lane_mults %0d", lane_mults);
  endtask

  // CTC link faults

  // a score that no step asked for is dropped with ERR.SCORE_INDEX
  task automatic stray_score(input logic [3:0] index, input logic [23:0] value, input string what);
    u_ctc.late_go = 1'b1;
    u_ctc.add_late(index, value);
    wait_cycles(40);
    if (u_ctc.late_index.size() != 0)
      fail($sformatf("%s: stray score not taken", what));
    check_err(E_SCORE_INDEX, what);
    clear_irq(what);
  endtask

  // the last score lands in cycle WATCHDOG + late after the last candidate: 0 completes, 1 fails
  task automatic watchdog_boundary(input int s, input int late);
    logic [31:0] saved;
    saved = watchdog_value;
    reg_write(R_WATCHDOG, 32'd300);
    option_score_latency = 300 - (u_case.score_count(s) - 1) + late;
    if (late > 0) begin
      option_outcome = int'(O_WATCHDOG);
      option_state_step = s - 1;
    end
    note($sformatf("step %0d with its last score in cycle WATCHDOG + %0d", s, late));
    start_step(s);
    finish_step(s);
    option_outcome = -1;
    option_state_step = -1;
    option_score_latency = 100;
    reg_write(R_WATCHDOG, saved);
  endtask

  task automatic test_ctc_faults();
    run_limit_cycles = 1_400_000;
    power_on();
    calibrate_perform();
    case_begin("score_errors", -1);

    // back-pressure on the candidate and survivor channels throughout
    u_ctc.cand_ready_percent = 60;
    u_ctc.surv_ready_delay = 12;

    // step 0: missing score, watchdog, START refused while draining, late score drained
    option_late_delay = 200;
    run_step(0);

    // step 1: duplicated and unsent indices on a first step
    run_step(1);
    stray_score(4'd9, 24'h123456, "stray score while idle");

    // step 2: slow scorer and slow AXI slave
    note("step 2 with a slow scorer (700 cycles) and a slow AXI slave");
    option_score_latency = 700;
    option_score_gap = 30;
    u_axi.first_latency = 200;
    u_axi.gap_percent = 25;
    run_step(2);
    default_options();

    // step 3: two missing scores; in the drain an ABORT is ignored and a second answer is an error
    option_late_delay = 600;
    option_drain_extras = 1'b1;
    option_extra_err = E_SCORE_INDEX;
    run_step(3);
    default_options();

    // step 4: the watchdog boundary, one cycle late and then exactly in time
    watchdog_boundary(4, 1);
    watchdog_boundary(4, 0);

    // step 5: a duplicate, and each score sent as soon as its candidate is out
    u_ctc.cand_ready_percent = 50;
    u_ctc.early_scores = 1'b1;
    run_step(5);
    default_options();

    // ABORT against the watchdog, then commands against the end of a drain, on first steps
    apply_step_regs(0);
    reg_write(R_IRQ_EN, 32'h7F);
    for (int offset = 0; offset <= 2; offset++)
      abort_at_watchdog(offset, 1'b1);
    for (int offset = -2; offset <= 1; offset++)
      abort_at_watchdog(offset, 1'b0);
    end_utt_at_drain_end();
  endtask

  // AXI faults

  // wait for the AXI drain after an error or an abort
  task automatic check_axi_drain_body(input string what);
    wait_status_body(S_BUSY, 1'b0, 20000, what);
    wait_status_body(S_DRAINING, 1'b0, 20000, what);
    if (u_axi.outstanding != 0)
      fail($sformatf("%s: DRAINING low with %0d bursts outstanding", what, u_axi.outstanding));
    wait_cycles(200);
    if (u_axi.outstanding != 0 || axi_arvalid)
      fail($sformatf("%s: AXI not idle after the drain", what));
  endtask

  // state after a failed or aborted step: beams and TOKEN_POS of step s - 1, no DONE, no interrupt status
  task automatic check_ended_step(input int s, input bit aborted, input logic [31:0] err, input string what);
    logic [31:0] status;
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || status[S_DRAINING] || status[S_DONE] || status[S_ABORTED] != aborted
        || status[12:8] != 5'(u_case.token_pos(s - 1)))
      fail($sformatf("%s: STATUS 0x%08h, expected ABORTED %0d TOKEN_POS %0d, BUSY DRAINING DONE low", what, status,
                     aborted, u_case.token_pos(s - 1)));
    reg_expect(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    check_err(err, what);
    clear_irq(what);
    check_beams_unchanged(s - 1, what);
  endtask

  // beam registers still as after step s
  task automatic check_beams_unchanged_body(input int s, input string what);
    for (int n = 0; n < 4; n++) begin
      reg_expect(R_BEAM_TOKEN + 12'(4 * n), u_case.beam[4 * s + n][63:32], 32'hFFFF_FFFF,
                 $sformatf("%s BEAM_TOKEN[%0d]", what, n));
      reg_expect(R_BEAM_SCORE + 12'(4 * n), u_case.beam[4 * s + n][31:0], 32'hFFFF_FFFF,
                 $sformatf("%s BEAM_SCORE[%0d]", what, n));
    end
  endtask

  // a step ended by an error response on the given burst and beat
  task automatic axi_error_step(input int s, input int burst, input int beat);
    string what;
    what = $sformatf("step %0d error on burst %0d beat %0d", s, burst, beat);
    u_axi.error_burst = burst;
    u_axi.error_beat = beat;
    apply_step_regs(s);
    start_step(s);
    check_axi_drain(what);
    if (!u_axi.error_sent)
      fail($sformatf("%s: error beat never taken", what));
    if (u_ctc.cands_got != 0)
      fail($sformatf("%s: candidates sent after the error", what));
    check_ended_step(s, 1'b0, E_AXI, what);
    u_axi.error_burst = -1;
    note($sformatf("%s: drained, %0d bursts issued", what, u_axi.step_bursts));
  endtask

  // ABORT while weights stream; an error response in the drain is ignored
  task automatic abort_streaming(input int s, input int after_bursts);
    longint abort_cycle;
    longint limit;
    string what;
    what = $sformatf("step %0d abort after %0d bursts", s, after_bursts);
    start_step(s);
    limit = clk_cycle + 100000;
    while (u_axi.step_bursts < after_bursts && clk_cycle < limit)
      wait_cycles(4);
    u_axi.error_burst = u_axi.step_bursts - 1;
    u_axi.error_beat = 15;
    reg_write(R_CTRL, C_ABORT);
    abort_cycle = clk_cycle;
    check_axi_drain(what);
    if (u_axi.arvalid_rise_cycle > abort_cycle)
      fail($sformatf("%s: a burst was issued %0d cycles after the ABORT write completed", what,
                     u_axi.arvalid_rise_cycle - abort_cycle));
    if (!u_axi.error_sent)
      fail($sformatf("%s: the error beat in the drain was not taken", what));
    if (u_ctc.cands_got != 0)
      fail($sformatf("%s: candidates sent after the abort", what));
    u_axi.error_burst = -1;
    check_ended_step(s, 1'b1, 0, what);
    note($sformatf("%s: drained, %0d bursts issued", what, u_axi.step_bursts));
  endtask

  // ABORT while the scores are awaited: score drain
  task automatic abort_score_wait(input int s);
    logic [31:0] status;
    longint limit;
    string what;
    what = $sformatf("step %0d abort in the score wait", s);
    u_ctc.hold_scores = 1'b1;
    start_step(s);
    limit = clk_cycle + 400000;
    while (!u_ctc.cands_done && clk_cycle < limit)
      wait_cycles(64);
    if (!u_ctc.cands_done)
      fail($sformatf("%s: candidates never came", what));
    wait_cycles(50);
    reg_write(R_CTRL, C_ABORT);
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || !status[S_DRAINING] || !status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h, expected BUSY 0 DRAINING 1 ABORTED 1", what, status));
    probe_start_refused(what);
    reg_write(R_CTRL, C_END_UTT);
    reg_read(R_STATUS, status);
    if (!status[S_UTT_OPEN] || !status[S_DRAINING])
      fail($sformatf("%s: END_UTT while draining acted (STATUS 0x%08h)", what, status));
    u_ctc.hold_scores = 1'b0;
    wait_status(S_DRAINING, 1'b0, 20000, what);
    if (u_ctc.send_index.size() != 0)
      fail($sformatf("%s: DRAINING fell with %0d scores unsent", what, u_ctc.send_index.size()));
    if (u_ctc.surv_count != 0)
      fail($sformatf("%s: survivor transfer after the abort", what));
    check_ended_step(s, 1'b1, 0, what);
    note($sformatf("%s: scores drained", what));
  endtask

  // ABORT with a candidate offered and held: it stays offered, no further candidate follows
  task automatic abort_candidate_offered(input int s);
    logic [31:0] status;
    longint limit;
    string what;
    what = $sformatf("step %0d abort with a candidate offered", s);
    u_ctc.cand_ready_percent = 0;
    start_step(s);
    limit = clk_cycle + 400000;
    while (!ctc_cand_valid && clk_cycle < limit)
      wait_cycles(16);
    wait_cycles(20);
    reg_write(R_CTRL, C_ABORT);
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || !status[S_DRAINING] || !status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h, expected BUSY 0 DRAINING 1 ABORTED 1", what, status));
    wait_cycles(100);
    if (!ctc_cand_valid)
      fail($sformatf("%s: offered candidate withdrawn", what));
    u_ctc.cand_ready_percent = 100;
    wait_cycles(300);
    if (u_ctc.cands_got != 1 || ctc_cand_valid)
      fail($sformatf("%s: %0d candidates taken after the abort, 1 expected", what, u_ctc.cands_got));
    reg_read(R_STATUS, status);
    if (!status[S_DRAINING])
      fail($sformatf("%s: DRAINING low with candidate 0 unanswered (STATUS 0x%08h)", what, status));

    // answer the one candidate sent
    u_ctc.add_late(4'd0, 24'h000001);
    u_ctc.late_go = 1'b1;
    wait_status(S_DRAINING, 1'b0, 2000, what);
    check_ended_step(s, 1'b1, 0, what);
    note($sformatf("%s: one candidate sent and answered", what));
  endtask

  // ABORT with the survivor list offered: ignored, the step completes
  task automatic abort_survivor_offered(input int s);
    logic [31:0] status;
    longint limit;
    string what;
    what = $sformatf("step %0d abort with the survivors offered", s);
    u_ctc.surv_ready_delay = 1500;
    start_step(s);
    limit = clk_cycle + 400000;
    while (!u_ctc.surv_pending && clk_cycle < limit)
      wait_cycles(16);
    reg_write(R_CTRL, C_ABORT);
    reg_read(R_STATUS, status);
    if (!status[S_BUSY] || status[S_DRAINING] || status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h, expected BUSY 1 DRAINING 0 ABORTED 0", what, status));
    finish_step(s);
    u_ctc.surv_ready_delay = 0;
    reg_read(R_STATUS, status);
    if (status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h after the step, ABORTED expected low", what, status));
    note($sformatf("%s: ABORT ignored, step completed", what));
  endtask

  // weight halves of 16 bursts after the four embedding bursts of a step
  localparam int EMBEDDING_BEATS = 32;
  localparam int HALF_BURSTS = 16;
  localparam int HALF_BEATS = 256;
  localparam int HOLD_CYCLES = 3000;

  // Hold back the last beat of weight halves 1 and 2 in turn. While a half waits for its last beat, the lanes must
  // take the whole half before it and release it, so the first burst of the next half is sent. A half read before
  // its last beat arrived would give the lanes stale weights, which the results of the step show.
  task automatic weight_halves_held(input int s);
    longint limit;
    longint hold_cycle;
    longint next_cycle;
    longint held_beats;
    int next_burst;
    string what;
    note($sformatf("step: step %0d with the last beat of weight halves 1 and 2 held for %0d cycles each", s,
                   HOLD_CYCLES));
    apply_step_regs(s);
    u_axi.beat_budget = EMBEDDING_BEATS + 2 * HALF_BEATS - 1;
    start_step(s);
    for (int half = 1; half <= 2; half++) begin
      what = $sformatf("step %0d weight half %0d held at its last beat", s, half);
      held_beats = longint'(EMBEDDING_BEATS + (half + 1) * HALF_BEATS - 1);
      next_burst = 4 + (half + 1) * HALF_BURSTS;

      // wait for every beat up to the held one
      limit = clk_cycle + 20000;
      while (u_axi.step_beats < held_beats && clk_cycle < limit)
        wait_cycles(1);
      if (u_axi.step_beats != held_beats)
        fail($sformatf("%s: %0d beats taken before the hold, %0d planned", what, u_axi.step_beats, held_beats));

      // hold, and note when the first burst of the next half is sent
      hold_cycle = clk_cycle;
      next_cycle = u_axi.step_bursts > next_burst ? hold_cycle : -1;
      while (clk_cycle < hold_cycle + HOLD_CYCLES) begin
        wait_cycles(1);
        if (next_cycle < 0 && u_axi.step_bursts > next_burst)
          next_cycle = clk_cycle;
      end
      if (u_axi.step_beats != held_beats)
        fail($sformatf("%s: %0d beats taken in the hold, %0d planned", what, u_axi.step_beats, held_beats));
      if (next_cycle < 0)
        fail($sformatf("%s: burst 0x%08h of half %0d not sent in %0d cycles, so the lanes did not take half %0d",
                       what, u_axi.wbase + 32'((half + 1) * HALF_BEATS * 16), half + 1, HOLD_CYCLES, half - 1));
      else
        note($sformatf("%s: burst 0x%08h of half %0d sent %0d cycles into the hold", what,
                       u_axi.wbase + 32'((half + 1) * HALF_BEATS * 16), half + 1, next_cycle - hold_cycle));
      u_axi.beat_budget = half == 1 ? HALF_BEATS : -1;
    end
    finish_step(s);
  endtask

  task automatic test_axi_faults();
    logic [31:0] status;
    longint limit;
    run_limit_cycles = 1_000_000;
    power_on();
    calibrate_perform();
    case_begin("short_utterance", -1);

    // core reset with bursts outstanding, then the step again from a fresh start
    start_step(0);
    limit = clk_cycle + 100000;
    while ((u_axi.step_bursts < 60 || u_axi.outstanding < 6) && clk_cycle < limit)
      wait_cycles(1);
    note($sformatf("core reset with %0d bursts outstanding", u_axi.outstanding));
    #(real'($urandom_range(900)) / 1000.0);
    core_reset_pulse(reset_min_ns);
    wait_core_ready("reset mid-burst");
    check_reset_values("reset mid-burst", 0);
    if (u_axi.outstanding != 0)
      fail("AXI slave still holds bursts after the link reset");
    case_begin("short_utterance", -1);

    // step 0 with back-pressure on both AXI channels
    u_axi.first_latency = 120;
    u_axi.gap_percent = 40;
    u_axi.arready_percent = 70;
    run_step(0);
    default_options();

    // step 1: error responses in an embedding burst and in a weight burst, then the step again
    axi_error_step(1, 2, 5);
    axi_error_step(1, 60, 9);
    run_step(1);

    // step 2: each kind of abort, an abort while idle, then the step
    apply_step_regs(2);
    abort_streaming(2, 100);
    abort_score_wait(2);
    abort_candidate_offered(2);
    default_options();

    for (int offset = -1; offset <= 1; offset++)
      abort_at_last_beat(2, offset);

    // an ABORT late in the vocabulary pass leaves a partial top-4 behind for the next run of the step
    abort_streaming(2, 1130);
    abort_survivor_offered(2);
    reg_write(R_CTRL, C_ABORT);
    wait_cycles(100);
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || status[S_DRAINING] || status[S_ABORTED] || u_axi.outstanding != 0)
      fail($sformatf("ABORT while idle: STATUS 0x%08h, %0d bursts", status, u_axi.outstanding));
    check_err(0, "ABORT while idle");

    // step 3 with a slow slave, step 4 with the weight stream held at the end of a half
    u_axi.first_latency = 150;
    u_axi.gap_percent = 20;
    run_step(3);
    default_options();
    weight_halves_held(4);

    // ABORT against the last weight beat, the candidates and a new burst, on first steps
    apply_step_regs(0);
    reg_write(R_IRQ_EN, 32'h7F);
    measure_stream_edges();
    for (int offset = -1; offset <= 0; offset++)
      abort_at_error_beat(offset);
    abort_while_candidates_sent();
    for (int lead = 1; lead <= 2; lead++)
      abort_before_half(lead);
  endtask

  // resets

  // snapshot of the RW registers
  logic [31:0] snapshot [0:20];

  function automatic logic [11:0] snapshot_addr(input int i);
    if (i < 13)
      return R_RQ_Q + 12'(4 * i);
    case (i)
      13: return R_IRQ_EN;
      14: return R_EBASE;
      15: return R_WBASE;
      16: return R_FRAMES;
      17: return R_ENC_EXPECT;
      18: return R_WATCHDOG;
      19: return R_LAMBDA;
      default: return R_START_TOKEN;
    endcase
  endfunction

  task automatic take_snapshot();
    for (int i = 0; i < 21; i++)
      reg_read(snapshot_addr(i), snapshot[i]);
  endtask

  // every RW register except the skipped one still as in the snapshot
  task automatic check_snapshot(input logic [11:0] skip, input string what);
    logic [31:0] data;
    for (int i = 0; i < 21; i++)
      if (snapshot_addr(i) != skip) begin
        reg_read(snapshot_addr(i), data);
        if (data !== snapshot[i])
          fail($sformatf("%s: register 0x%03h changed from 0x%08h to 0x%08h", what, snapshot_addr(i), snapshot[i],
                         data));
      end
  endtask

  // length of one access in APB cycles, with no reset
  task automatic measure_access(output int cycles);
    apb_access(1'b0, R_WBASE, 32'h0);
    cycles = access_cycles;
  endtask

  // APB reset in cycle d of an access; the next access starts in the first cycle after the release
  task automatic access_with_apb_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input int d, output bit dropped, output logic [31:0] next_rdata,
                                       output bit next_slverr);
    int id;
    int next_id;
    @(posedge apb_pclk);
    apb_issue(write, addr, wdata, id);
    @(posedge apb_pclk);
    repeat (d) @(posedge apb_pclk);
    #(0.3 + real'($urandom_range(1900)) / 1000.0);
    apb_presetn = 1'b0;
    #(8.0 * APB_PERIOD);
    apb_issue(1'b0, addr, 32'h0, next_id);
    apb_presetn = 1'b1;
    apb_wait(id);
    dropped = last_dropped;
    if (!last_dropped && last_slverr)
      fail($sformatf("APB reset in cycle %0d: access ended with pslverr", d));
    apb_wait(next_id);
    next_rdata = last_rdata;
    next_slverr = last_slverr || last_dropped;
  endtask

  // APB reset alone in every cycle of a write and of a read, while a step runs
  task automatic sweep_apb_reset(input int length);
    bit dropped;
    logic [31:0] data;
    bit slverr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int dropped_count;
    dropped_count = 0;
    take_snapshot();
    for (int d = 0; d <= length; d++) begin
      old_value = snapshot[20];
      new_value = 32'((d * 37 + 11) & 10'h3FF);
      access_with_apb_reset(1'b1, R_START_TOKEN, new_value, d, dropped, data, slverr);
      dropped_count += dropped;
      if (slverr)
        fail($sformatf("APB reset in write cycle %0d: first access after the release failed", d));
      else if (data !== new_value && (data !== old_value || !dropped))
        fail($sformatf("APB reset in write cycle %0d: START_TOKEN 0x%08h, expected 0x%08h%s", d, data, new_value,
                       dropped ? $sformatf(" or 0x%08h", old_value) : ""));
      snapshot[20] = data;
      check_snapshot(R_START_TOKEN, $sformatf("APB reset in write cycle %0d", d));
    end
    for (int d = 0; d <= length; d++) begin
      access_with_apb_reset(1'b0, R_WBASE, 32'h0, d, dropped, data, slverr);
      dropped_count += dropped;
      if (slverr || data !== snapshot[15])
        fail($sformatf("APB reset in read cycle %0d: next read 0x%08h pslverr %0d, expected 0x%08h", d, data, slverr,
                       snapshot[15]));
    end
    reg_write(R_START_TOKEN, start_token);
    note($sformatf("APB reset swept over %0d cycles of a write and a read, %0d accesses dropped", length + 1,
                   dropped_count));
  endtask

  // START write cut by an APB reset in each cycle: acted on once or not at all
  task automatic sweep_apb_reset_start(input int length);
    bit dropped;
    logic [31:0] data;
    logic [31:0] status;
    bit slverr;
    int started;
    int dropped_count;
    started = 0;
    dropped_count = 0;
    for (int d = 0; d <= length; d++) begin
      u_axi.new_step(beam_token[0], beam_token[1], beam_token[2], beam_token[3]);
      u_ctc.arm(0, 1'b0, 16'h0);
      access_with_apb_reset(1'b1, R_CTRL, C_START, d, dropped, data, slverr);
      dropped_count += dropped;
      if (slverr)
        fail($sformatf("APB reset in START cycle %0d: first access after the release failed", d));
      reg_read(R_ERR, data);
      if (data != 0)
        fail($sformatf("APB reset in START cycle %0d: ERR 0x%02h (START acted on twice?)", d, data));
      reg_read(R_STATUS, status);
      if (status[S_BUSY]) begin
        started++;
        reg_write(R_CTRL, C_ABORT);
        check_axi_drain($sformatf("APB reset in START cycle %0d", d));
        check_err(0, $sformatf("APB reset in START cycle %0d abort", d));
      end
    end
    clear_irq("START sweep");
    note($sformatf("APB reset swept over %0d cycles of a START write, %0d dropped, %0d steps started and aborted",
                   length + 1, dropped_count, started));
  endtask

  // Read $realtime through a variable: used inside arithmetic, the simulator rounds it to whole time units
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  // APB phase at this moment of an access whose setup phase began at setup_ns: 0 setup, 1 access, 2 wait states,
  // 3 ended
  function automatic int apb_phase(input real setup_ns);
    if (!apb_psel)
      return 3;
    if (!apb_penable)
      return 0;
    return now_ns() - setup_ns < 2.0 * APB_PERIOD ? 1 : 2;
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "setup";
      1: return "access";
      2: return "wait";
      default: return "ended";
    endcase
  endfunction

  // core reset in clk cycle d of an access; reads give the old data or pslverr, never a wrong value
  task automatic sweep_core_reset(input bit write, input int clk_cycles);
    int id;
    int next_id;
    logic [31:0] value;
    logic [31:0] data;
    int errors_seen;
    int phase;
    int phase_count [0:3];
    int phase_errors [0:3];
    real setup_ns;
    string kind;
    errors_seen = 0;
    kind = "read";
    if (write)
      kind = "write";
    note($sformatf("step: core reset asserted in each core cycle of an APB %s", kind));
    for (int i = 0; i < 4; i++) begin
      phase_count[i] = 0;
      phase_errors[i] = 0;
    end
    for (int d = 0; d <= clk_cycles; d++) begin
      value = 32'h1000_0000 + 32'(d) * 32'h100;
      reg_write(R_EBASE, value);
      @(posedge apb_pclk);
      apb_issue(write, R_EBASE, value + 32'h0100_0000, id);
      @(posedge apb_pclk);
      setup_ns = now_ns();
      #(real'(d) * clk_period + real'($urandom_range(900)) / 1000.0 * clk_period);
      phase = apb_phase(setup_ns);
      core_reset_pulse(reset_min_ns);
      apb_issue(1'b0, R_EBASE, 32'h0, next_id);
      apb_wait(id);
      phase_count[phase]++;
      phase_errors[phase] += last_slverr;
      if (last_dropped)
        fail($sformatf("core reset in cycle %0d: access dropped", d));
      if (phase <= 1 && !last_slverr)
        fail($sformatf("core reset in the %s phase of a %s served it", phase_name(phase), kind));
      if (!write && !last_slverr && last_rdata !== value)
        fail($sformatf("core reset in read cycle %0d: read 0x%08h with pslverr 0, expected 0x%08h or pslverr", d,
                       last_rdata, value));
      if (last_slverr && !write && last_rdata !== 32'h0)
        fail($sformatf("core reset in read cycle %0d: pslverr with read data 0x%08h, 0 expected", d, last_rdata));
      errors_seen += last_slverr;
      apb_wait(next_id);
      if (last_slverr && last_rdata !== 32'h0)
        fail($sformatf("core reset in cycle %0d: pslverr with read data 0x%08h, 0 expected", d, last_rdata));
      if (!last_slverr && last_rdata !== 32'h0)
        fail($sformatf("core reset in %s cycle %0d: first read after the release 0x%08h, expected 0 or pslverr",
                       kind, d, last_rdata));
      wait_core_ready($sformatf("core reset in cycle %0d", d));
      reg_read(R_EBASE, data);
      if (data !== 32'h0)
        fail($sformatf("core reset in %s cycle %0d: EBASE 0x%08h after the reset, expected 0", kind, d, data));
      reg_expect(R_LAMBDA, 32'h8080, 32'hFFFF_FFFF, $sformatf("core reset in cycle %0d", d));
    end
    u_axi.ebase = 0;
    note($sformatf("core reset swept over %0d core cycles of an APB %s, %0d ended with pslverr", clk_cycles + 1,
                   kind, errors_seen));
    for (int i = 0; i < 4; i++)
      note($sformatf("core reset asserted in the %s phase of a %s: %0d times, %0d ended with pslverr",
                     phase_name(i), kind, phase_count[i], phase_errors[i]));
  endtask

  // core reset released from 24 core cycles before the setup phase of a write to 20 after it: a write that ends
  // with pslverr has not taken effect, one that ends without it has
  task automatic sweep_core_release();
    int id;
    logic [31:0] value;
    logic [31:0] data;
    int phase;
    int phase_count [0:4];
    int phase_errors [0:4];
    bit ended_error;
    real setup_ns;
    real release_ns;
    note("step: core reset released in each core cycle around an APB write");
    for (int i = 0; i < 5; i++) begin
      phase_count[i] = 0;
      phase_errors[i] = 0;
    end
    for (int d = -24; d <= 20; d++) begin
      value = 32'h2000_0000 + 32'(d + 24) * 32'h100;
      core_reset_flags();
      rst_n = 1'b0;
      #(reset_min_ns);
      @(posedge apb_pclk);
      setup_ns = now_ns() + 6.0 * APB_PERIOD;
      release_ns = setup_ns + real'(d) * clk_period + real'($urandom_range(900)) / 1000.0 * clk_period;
      phase = 4;
      fork
        begin
          #(release_ns - now_ns());
          phase = d < 0 ? 4 : apb_phase(setup_ns);
          rst_n = 1'b1;
        end
        begin
          repeat (5) @(posedge apb_pclk);
          apb_issue(1'b1, R_EBASE, value, id);
        end
      join
      apb_wait(id);
      ended_error = last_slverr;
      phase_count[phase]++;
      phase_errors[phase] += ended_error;
      if (last_dropped)
        fail($sformatf("core reset released %0d cycles from the setup phase: access dropped", d));
      wait_core_ready($sformatf("core reset released %0d cycles from the setup phase", d));
      reg_read(R_EBASE, data);
      if (ended_error && data !== 32'h0)
        fail($sformatf("core reset released %0d cycles from the setup phase: write ended with pslverr, EBASE 0x%08h",
                       d, data));
      if (!ended_error && data !== value)
        fail($sformatf("core reset released %0d cycles from the setup phase: write served, EBASE 0x%08h, expected %s",
                       d, data, $sformatf("0x%08h", value)));
      reg_write(R_EBASE, 32'h0);
    end
    note($sformatf("core reset released before the setup phase: %0d writes, %0d ended with pslverr", phase_count[4],
                   phase_errors[4]));
    for (int i = 0; i < 4; i++)
      note($sformatf("core reset released in the %s phase: %0d writes, %0d ended with pslverr", phase_name(i),
                     phase_count[i], phase_errors[i]));
  endtask

  // core reset in mid-step; every port is offered a transfer in the first cycle after the release
  task automatic core_reset_mid_step(input int s, input int after_cycles);
    int id;
    int accepted_before;
    apply_step_regs(s);
    start_step(s);
    wait_cycles(after_cycles);
    note($sformatf("core reset in step %0d after %0d cycles, %0d bursts outstanding, %0d candidates", s,
                   after_cycles, u_axi.outstanding, u_ctc.cands_got));
    #(real'($urandom_range(900)) / 1000.0);
    core_reset_flags();
    rst_n = 1'b0;
    #(reset_min_ns);
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    accepted_before = u_enc.accepted;
    u_enc.expect_closed = 1'b0;
    u_enc.push(9'h1FF, {8{32'hC0DE_0001}});
    u_ctc.arm(0, 1'b0, 16'h0);
    u_ctc.late_go = 1'b1;
    u_ctc.add_late(4'd3, 24'h000100);
    apb_issue(1'b0, R_STATUS, 32'h0, id);
    apb_wait(id);
    if (!last_slverr && last_rdata[12:0] !== 13'h0004)
      fail($sformatf("first read after the core reset: STATUS 0x%08h with pslverr 0", last_rdata));
    wait_core_ready("core reset mid-step");
    wait_cycles(100);
    if (u_enc.accepted - accepted_before != 1)
      fail("encoder write offered at the release not taken exactly once");
    if (u_ctc.late_index.size() != 0)
      fail("score offered at the release not taken");
    reg_expect(R_ENC_WORDS, 32'h1, 32'hFFFF_FFFF, "ENC_WORDS after a write at the release");
    check_err(E_SCORE_INDEX, "score offered at the release");
    clear_irq("core reset mid-step");
    check_reset_values("core reset mid-step", 1);
  endtask

  // both resets from a random state
  task automatic both_resets_random();
    int skew;
    logic [31:0] value;
    note("random state before both resets");
    end_utterance();
    for (int i = 0; i < 13; i++)
      reg_write(R_RQ_Q + 12'(4 * i), $urandom);
    reg_write(R_LAMBDA, $urandom);
    reg_write(R_FRAMES, $urandom);
    reg_write(R_START_TOKEN, $urandom);
    reg_write(R_WATCHDOG, 32'h800 + 32'($urandom_range(4000)));
    reg_write(R_IRQ_EN, $urandom);
    for (int i = 0; i < 24; i++)
      u_enc.push(9'($urandom), {8{$urandom}});
    enc_write_lines(0, 0);
    reg_read(R_ENC_WORDS, value);
    reg_write(R_ENC_EXPECT, value);
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_ctc.arm(0, 1'b0, 16'h0);

    // the scorer's candidate check is off here, since the configuration is random
    u_ctc.check_candidates = 1'b0;
    u_enc.expect_open = 1'b0;
    reg_write(R_CTRL, C_START | C_FIRST);
    wait_cycles($urandom_range(40000, 1000));
    skew = $urandom_range(3000);
    note($sformatf("both resets, skew %0d ps, %0d bursts outstanding", skew, u_axi.outstanding));
    core_reset_flags();
    if ($urandom_range(1) == 0) begin
      rst_n = 1'b0;
      #(real'(skew) / 1000.0);
      apb_presetn = 1'b0;
      #(reset_min_ns - real'(skew) / 1000.0);
      rst_n = 1'b1;
      #(real'(skew) / 1000.0);
      apb_presetn = 1'b1;
    end else begin
      apb_presetn = 1'b0;
      #(real'(skew) / 1000.0);
      rst_n = 1'b0;
      #(reset_min_ns - real'(skew) / 1000.0);
      apb_presetn = 1'b1;
      #(real'(skew) / 1000.0);
      rst_n = 1'b1;
    end
    u_ctc.check_candidates = 1'b1;
    wait_core_ready("both resets");
    check_reset_values("both resets", 0);
  endtask

  task automatic test_resets();
    int length;
    run_limit_cycles = 900_000;
    power_on();
    case_begin("short_utterance", -1);
    measure_access(length);
    note($sformatf("one APB access takes %0d APB cycles", length));

    // APB reset alone while step 0 runs
    start_step(0);
    sweep_apb_reset(length + 1);
    finish_step(0);

    // APB reset on START writes between steps
    sweep_apb_reset_start(length + 1);

    // core reset alone over every core cycle of an APB read and write
    sweep_core_reset(1'b0, (length + 1) * 6);
    sweep_core_reset(1'b1, (length + 1) * 6);
    sweep_core_release();

    // core reset in mid-step, then the utterance again
    case_begin("short_utterance", -1);
    run_step(0);
    core_reset_mid_step(1, 3000 + $urandom_range(20000));
    case_begin("short_utterance", -1);
    run_step(0);
    run_step(1);

    // both resets together from a random state
    both_resets_random();
    case_begin("short_utterance", -1);
    run_step(0);
  endtask

  // encoder port

  // an encoder write offered for a while and withdrawn
  task automatic enc_write_refused(input string what);
    int accepted_before;
    int withdrawn_before;
    logic [31:0] words;
    reg_read(R_ENC_WORDS, words);
    accepted_before = u_enc.accepted;
    withdrawn_before = u_enc.withdrawn;
    u_enc.give_up_cycles = 200;
    u_enc.push(9'h005, {8{32'hDEAD_BEEF}});
    wait_cycles(260);
    u_enc.give_up_cycles = 0;
    if (u_enc.accepted != accepted_before || u_enc.withdrawn != withdrawn_before + 1)
      fail($sformatf("%s: encoder write taken during an utterance", what));
    reg_expect(R_ENC_WORDS, words, 32'hFFFF_FFFF, {what, " ENC_WORDS"});
  endtask

  task automatic test_encoder();
    logic [31:0] status;
    run_limit_cycles = 900_000;
    power_on();

    // one write too many: the first START is refused, then accepted with the right count
    u_enc.gap_percent = 30;
    case_begin("enc_count", -1);
    u_enc.gap_percent = 0;
    run_step(0);
    run_step(1);
    enc_write_refused("idle between steps");
    apply_step_regs(2);
    start_step(2);
    enc_write_refused("running step");
    reg_write(R_CTRL, C_END_UTT);
    reg_read(R_STATUS, status);
    if (!status[S_UTT_OPEN])
      fail($sformatf("END_UTT while BUSY closed the utterance (STATUS 0x%08h)", status));
    finish_step(2);
    enc_write_through_step(3);
    end_utterance();

    // fewer than 64 frames over stale frames; a short write refuses the first START
    u_case.load("short_utterance");
    apply_step_regs(0);
    enc_write_lines(0, u_case.enc_count - 1);
    reg_expect(R_ENC_WORDS, 32'(u_case.enc_count - 1), 32'h3FF, "ENC_WORDS after a short write");
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_ctc.arm(0, 1'b0, 16'h0);
    u_enc.expect_open = 1'b0;
    reg_write(R_CTRL, C_START | C_FIRST);
    wait_cycles(300);
    u_enc.expect_open = 1'b1;
    if (u_axi.step_bursts != 0 || u_ctc.stray_cands != 0)
      fail("first START after a short write not refused");
    reg_read(R_STATUS, status);
    if (status[S_UTT_OPEN] || status[S_BUSY])
      fail($sformatf("first START after a short write: STATUS 0x%08h", status));
    check_err(E_ENC_COUNT, "short write");
    clear_irq("short write");
    enc_write_lines(u_case.enc_count - 1, 1);
    reg_expect(R_ENC_WORDS, 32'(u_case.enc_count), 32'h3FF, "ENC_WORDS after the last write");
    for (int n = 0; n < 4; n++)
      beam_token[n] = 10'(start_token);
    for (int s = 0; s < u_case.step_count; s++)
      run_step(s);
    end_utterance();

    // ENC_WORDS saturates
    for (int i = 0; i < 1030; i++)
      u_enc.push(9'(i), {8{$urandom}});
    enc_write_lines(0, 0);
    reg_expect(R_ENC_WORDS, 32'd1023, 32'hFFFF_FFFF, "ENC_WORDS after 1030 writes");
    end_utterance();

    // encoder writes against a register write and against the FIRST START
    calibrate_perform();
    enc_words_write_while_counting();
    for (int offset = -1; offset <= 1; offset++)
      enc_writes_at_first_start(offset);
    end_utt_against_enc_writes();
    enc_writes_stored_at_first_start();
  endtask

  // register map, configuration latching, interrupts

  task automatic check_register_map();
    logic [31:0] prior [0:12];
    logic [11:0] ro [0:12];
    note("register map");

    // RW fields
    reg_write(R_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(R_IRQ_EN, 32'h7F, 32'hFFFF_FFFF, "IRQ_EN field");
    reg_write(R_IRQ_EN, 32'h0);
    reg_write(R_EBASE, 32'hFFFF_FFFF);
    reg_expect(R_EBASE, 32'hFFFF_FF00, 32'hFFFF_FFFF, "EBASE field");
    reg_write(R_WBASE, 32'hFFFF_FFFF);
    reg_expect(R_WBASE, 32'hFFFF_FF00, 32'hFFFF_FFFF, "WBASE field");
    reg_write(R_FRAMES, 32'hFFFF_FFFF);
    reg_expect(R_FRAMES, 32'h7F, 32'hFFFF_FFFF, "FRAMES field");
    reg_write(R_ENC_EXPECT, 32'hFFFF_FFFF);
    reg_expect(R_ENC_EXPECT, 32'h3FF, 32'hFFFF_FFFF, "ENC_EXPECT field");
    reg_write(R_WATCHDOG, 32'hFFFF_FFFF);
    reg_expect(R_WATCHDOG, 32'hFF_FFFF, 32'hFFFF_FFFF, "WATCHDOG field");
    reg_write(R_START_TOKEN, 32'hFFFF_FFFF);
    reg_expect(R_START_TOKEN, 32'h3FF, 32'hFFFF_FFFF, "START_TOKEN field");
    reg_write(R_LAMBDA, 32'hFFFF_FFFF);
    reg_expect(R_LAMBDA, 32'hFFFF, 32'hFFFF_FFFF, "LAMBDA field");
    for (int i = 0; i < 13; i++) begin
      reg_write(R_RQ_Q + 12'(4 * i), 32'hFFFF_FFFF);
      reg_expect(R_RQ_Q + 12'(4 * i), 32'h1F_FFFF, 32'hFFFF_FFFF, $sformatf("RQ %0d field", i));
      reg_write(R_RQ_Q + 12'(4 * i), 32'h0);
    end
    reg_write(R_EBASE, 32'h0);
    reg_write(R_WBASE, 32'h0);
    reg_write(R_FRAMES, 32'h0);
    reg_write(R_ENC_EXPECT, 32'h0);
    reg_write(R_WATCHDOG, 32'hFFFF);
    reg_write(R_START_TOKEN, 32'h0);
    reg_write(R_LAMBDA, 32'h8080);

    // RO registers ignore writes
    ro[0] = R_ID;
    ro[1] = R_STATUS;
    ro[2] = R_ENC_WORDS;
    ro[3] = R_STEP_CYCLES;
    ro[4] = R_MERGE_CYCLES;
    for (int n = 0; n < 4; n++) begin
      ro[5 + n] = R_BEAM_TOKEN + 12'(4 * n);
      ro[9 + n] = R_BEAM_SCORE + 12'(4 * n);
    end
    for (int i = 0; i < 13; i++)
      reg_read(ro[i], prior[i]);
    for (int i = 0; i < 13; i++)
      reg_write(ro[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 13; i++)
      reg_expect(ro[i], prior[i], 32'hFFFF_FFFF, "read-only register after a write");

    // W1C registers stay clear, CTRL reads 0
    reg_write(R_ERR, 32'hFFFF_FFFF);
    reg_expect(R_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after a write of ones");
    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of ones");
    reg_expect(R_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL read");

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h074;
        1: addr = 12'h078;
        2: addr = 12'h07C;
        3: addr = 12'h0A0;
        4: addr = 12'h100;
        5: addr = 12'h7FC;
        default: addr = 12'hFFC;
      endcase
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%03h", addr));
    end
    check_reset_values("after the register map writes", 0);
  endtask

  // interrupt enables and clearing, one source at a time
  task automatic check_irq_masks();
    logic [31:0] words;
    logic [31:0] expect_saved;
    note("interrupt enables");
    reg_write(R_IRQ_EN, 32'h0);
    clear_irq("masks start");

    // ENC_COUNT from a refused first START, masked then enabled
    reg_read(R_ENC_WORDS, words);
    reg_read(R_ENC_EXPECT, expect_saved);
    reg_write(R_ENC_EXPECT, words + 1);
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_ctc.arm(0, 1'b0, 16'h0);
    reg_write(R_CTRL, C_START | C_FIRST);
    wait_apb_cycles(20);
    if (apb_irq)
      fail("apb_irq high with every enable off");
    reg_expect(R_ERR, E_ENC_COUNT, 32'hFFFF_FFFF, "masked ENC_COUNT");

    // a second source, then each enable alone
    u_ctc.late_go = 1'b1;
    u_ctc.add_late(4'd7, 24'h000001);
    wait_cycles(40);
    reg_expect(R_ERR, E_ENC_COUNT | E_SCORE_INDEX, 32'hFFFF_FFFF, "two sources");
    if (apb_irq)
      fail("apb_irq high with every enable off");
    for (int k = 0; k < 7; k++) begin
      reg_write(R_IRQ_EN, 32'h1 << k);
      wait_apb_cycles(12);
      if (apb_irq != (k == 2 || k == 5))
        fail($sformatf("IRQ_EN 0x%02h: apb_irq %0d", 32'h1 << k, apb_irq));
    end

    // clearing one source leaves the other
    reg_write(R_IRQ_EN, 32'h7F);
    reg_write(R_ERR, E_SCORE_INDEX);
    wait_apb_cycles(12);
    if (!apb_irq)
      fail("apb_irq fell with ENC_COUNT still set");
    reg_expect(R_ERR, E_ENC_COUNT, 32'hFFFF_FFFF, "ERR after clearing SCORE_INDEX");
    reg_write(R_ERR, E_ENC_COUNT);
    check_irq_falls("last ERR bit cleared", 1'b1);
    reg_write(R_ENC_EXPECT, expect_saved);
  endtask

  // rq8 and the softmax weight of n equal scores, as the specification defines them
  function automatic longint round_even_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic int requant8(input longint acc, input logic [31:0] rq);
    longint value;
    value = round_even_shift(acc * longint'(rq[15:0]), int'(rq[20:16]));
    return value > 127 ? 127 : (value < -128 ? -128 : int'(value));
  endfunction

  function automatic int equal_weight(input int n);
    longint sum;
    int exponent;
    int fraction;
    int log_sum;
    int k;
    int weight;
    sum = 32768 * longint'(n);
    exponent = $clog2(sum + 1) - 1;
    fraction = int'(((sum << 8) >> exponent) & 255);
    log_sum = (exponent - 15) * 2839 + int'($floor(4096.0 * $ln(1.0 + real'(fraction) / 256.0) + 0.5));
    k = log_sum >> 8;
    if (k > 255)
      k = 255;
    weight = int'($floor(32768.0 * $exp(-real'(k) / 16.0) + 0.5)) >> 8;
    return weight > 127 ? 127 : weight;
  endfunction

  // FRAMES = 3 over three frames with frame 0's key, their values chosen so that the cross AV matches one frame
  // of weight 127: step 0 must then give the results of the FRAMES = 0 step, while F = 1 would see a zero frame
  task automatic frames_three_equal();
    logic [255:0] key [0:3];
    logic [255:0] value [0:255];
    logic [31:0] rq_cav;
    int weight;
    int target;
    int best;
    int first;
    int second;
    int third;
    int address;
    note("FRAMES = 3 over three equal frames");
    u_case.load("frames_clamp");
    for (int i = 0; i < u_case.enc_count; i++) begin
      address = int'(u_case.enc[i][264:256]);
      if (address < 4)
        key[address] = u_case.enc[i][255:0];
      if (address >= 256)
        value[address - 256] = u_case.enc[i][255:0];
    end
    rq_cav = u_case.reg_value(12'h060, 32'h0);
    weight = equal_weight(3);

    // split each channel's sum over frames 0 to 2, frame 0 kept near zero
    for (int j = 0; j < 128; j++) begin
      target = requant8(127 * longint'($signed(value[2 * j][7:0])), rq_cav);
      best = 1000;
      for (int sum = -384; sum <= 381; sum++)
        if (requant8(longint'(weight * sum), rq_cav) == target
            && (best == 1000 || (weight * sum - 127 * $signed(value[2 * j][7:0])) ** 2
                < (weight * best - 127 * $signed(value[2 * j][7:0])) ** 2))
          best = sum;
      if (best == 1000)
        fail($sformatf("no frame split for cross AV channel %0d", j));
      second = best > 127 ? 127 : (best < -128 ? -128 : best);
      third = best - second > 127 ? 127 : (best - second < -128 ? -128 : best - second);
      first = best - second - third;
      value[2 * j][23:0] = {8'(third), 8'(second), 8'(first)};
    end
    for (int i = 0; i < u_case.enc_count; i++) begin
      address = int'(u_case.enc[i][264:256]);
      if (address >= 4 && address < 12)
        u_case.enc[i][255:0] = key[address & 3];
      if (address >= 256 && address % 2 == 0)
        u_case.enc[i][255:0] = value[address - 256];
    end

    // the step of FRAMES = 0 with FRAMES = 3
    end_utterance();
    apply_step_regs(0);
    enc_write_lines(0, u_case.enc_count);
    reg_expect(R_ENC_WORDS, 32'(u_case.enc_count), 32'h3FF, "ENC_WORDS after the equal frames");
    reg_write(R_FRAMES, 32'd3);
    for (int n = 0; n < 4; n++)
      beam_token[n] = 10'(start_token);
    start_step(0);
    finish_step(0);
  endtask

  task automatic test_config();
    run_limit_cycles = 900_000;
    power_on();
    check_register_map();

    // FRAMES clamping; each step's writes land while the step before runs
    case_begin("frames_clamp", -1);
    for (int s = 0; s < u_case.step_count; s++) begin
      start_step(s);
      if (s + 1 < u_case.step_count)
        apply_step_regs(s + 1);
      finish_step(s);
    end

    frames_three_equal();

    // saturation; the configuration changes while each step runs and is put back after
    case_begin("saturation", -1);
    for (int s = 0; s < u_case.step_count; s++) begin
      if (s > 0)
        apply_step_regs(0);
      if (s == 2)
        reg_write(R_IRQ_EN, 32'h7E);
      start_step(s);
      reg_write(R_LAMBDA, $urandom);
      reg_write(R_FRAMES, $urandom);
      reg_write(R_RQ_VOC, $urandom);
      reg_write(R_RQ_Q, $urandom);
      reg_write(R_START_TOKEN, $urandom);
      reg_write(R_WATCHDOG, 32'h10);
      if (s == 1) begin
        reg_write(R_CTRL, C_START);
        option_extra_err = E_BUSY_START;
      end
      if (s == 2) begin
        finish_step_done_masked(s);
      end else begin
        finish_step(s);
      end
      option_extra_err = 0;
    end
    apply_step_regs(0);
    check_irq_masks();
    check_command_mix();
    calibrate_perform();
    err_clear_against_event();
  endtask

  // a START that the test aborts at once
  task automatic start_and_abort(input logic [31:0] ctrl, input string what);
    logic [31:0] status;
    u_axi.new_step(beam_token[0], beam_token[1], beam_token[2], beam_token[3]);
    u_ctc.arm(0, 1'b0, 16'h0);
    reg_write(R_CTRL, ctrl);
    reg_read(R_STATUS, status);
    if (!status[S_BUSY])
      fail($sformatf("%s: START not taken (STATUS 0x%08h)", what, status));
    reg_write(R_CTRL, C_ABORT);
    check_axi_drain(what);
  endtask

  // several commands in one CTRL write, each judged against the state before the write
  task automatic check_command_mix();
    logic [31:0] status;
    logic [31:0] words;
    note("command combinations");

    // START with END_UTT: the START is taken, so END_UTT is not
    start_and_abort(C_START | C_END_UTT, "START with END_UTT");
    reg_expect(R_STATUS, 32'h22, 32'h3F, "START with END_UTT");
    check_err(0, "START with END_UTT");

    // START with ABORT while idle: the ABORT finds no step
    start_and_abort(C_START | C_ABORT, "START with ABORT");
    check_err(0, "START with ABORT");

    // END_UTT with ABORT while busy: the abort acts, END_UTT does not
    u_axi.new_step(beam_token[0], beam_token[1], beam_token[2], beam_token[3]);
    reg_write(R_CTRL, C_START);
    reg_write(R_CTRL, C_END_UTT | C_ABORT);
    check_axi_drain("END_UTT with ABORT");
    reg_expect(R_STATUS, 32'h22, 32'h3F, "END_UTT with ABORT");
    check_err(0, "END_UTT with ABORT");

    // a refused first START with END_UTT: END_UTT acts
    reg_read(R_ENC_WORDS, words);
    reg_write(R_ENC_EXPECT, words + 1);
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_enc.expect_closed = 1'b0;
    reg_write(R_CTRL, C_START | C_FIRST | C_END_UTT);
    set_utterance_closed();
    reg_expect(R_STATUS, 32'h04, 32'h1F, "refused first START with END_UTT");
    reg_expect(R_ENC_WORDS, 32'h0, 32'hFFFF_FFFF, "refused first START with END_UTT");
    check_err(E_ENC_COUNT, "refused first START with END_UTT");
    clear_irq("command combinations");

    // START with no utterance open: refused with START_REFUSED
    reg_write(R_CTRL, C_START);
    wait_cycles(200);
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || u_axi.step_bursts != 0)
      fail($sformatf("START with no utterance open taken (STATUS 0x%08h)", status));
    check_err(E_BUSY_START, "START with no utterance open");
    clear_irq("START with no utterance open");
  endtask

  // a step whose DONE interrupt is masked: no rise, then the enable raises the line
  task automatic finish_step_done_masked(input int s);
    longint limit;
    limit = clk_cycle + 400000;
    while (u_ctc.surv_count == 0 && clk_cycle < limit)
      wait_cycles(64);
    wait_status(S_BUSY, 1'b0, 20000, "masked DONE");
    wait_apb_cycles(12);
    if (apb_irq)
      fail("apb_irq high with IRQ_EN.DONE off");
    reg_expect(R_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS with DONE masked");
    reg_write(R_IRQ_EN, 32'h7F);
    wait_apb_cycles(12);
    if (!apb_irq)
      fail("apb_irq low after IRQ_EN.DONE set with DONE pending");
    check_beams_unchanged(s, $sformatf("step %0d", s));
    for (int n = 0; n < 4; n++)
      beam_token[n] = u_case.beam[4 * s + n][41:32];
    check_err(0, "masked DONE step");
    reg_write(R_IRQ_STATUS, 32'h1);
    check_irq_falls("masked DONE", 1'b1);
    merges++;
    steps_run++;
  endtask

  // requests that meet in one core cycle

  // APB edge that samples each access phase, counted in core cycles before it
  longint access_edge_cycle = 0;
  bit     access_sampled = 1'b0;
  longint clk_edge_number = 0;
  longint clk_edge_ps = 0;
  longint clk_period_ps = 943;
  localparam int CALIBRATE_WRITES = 64;
  longint enc_take_edges [$];
  bit     enc_take_log = 1'b0;
  longint surv_take_cycle = 0;
  longint surv_rise_cycle = 0;
  logic   surv_valid_seen = 1'b0;
  int     perform_delay = -1;
  longint end_after_survivors = -1;
  longint score_take_edge = 0;
  longint beat_take_edge = 0;
  bit     beat_watch = 1'b0;
  longint cand_rise_edge = 0;
  longint cand_valid_last = 0;
  logic   cand_valid_seen = 1'b0;
  longint cand_take_edges [$];
  bit     enc_ready_rose = 1'b0;
  logic   enc_ready_seen = 1'b0;

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable && !access_sampled)
      access_edge_cycle = clk_cycle;
    access_sampled = apb_psel && apb_penable;
  end

  always @(posedge clk) begin
    if (clk_edge_number > 0)
      clk_period_ps = now_ps() - clk_edge_ps;
    clk_edge_ps = now_ps();
    clk_edge_number = clk_cycle + 1;
  end

  // core edges: a register set on edge n is seen in the negedge with clk_cycle = n, a handshake seen there is taken
  // on edge n + 1
  always @(negedge clk) begin
    if (enc_take_log && enc_valid && enc_ready)
      enc_take_edges.push_back(clk_cycle + 1);
    if (enc_ready && !enc_ready_seen)
      enc_ready_rose = 1'b1;
    enc_ready_seen = enc_ready;
    if (ctc_score_valid && ctc_score_ready)
      score_take_edge = clk_cycle + 1;
    if (beat_watch && axi_rvalid && axi_rready) begin
      beat_take_edge = clk_cycle + 1;
      beat_watch = 1'b0;
    end
    if (ctc_cand_valid && !cand_valid_seen)
      cand_rise_edge = clk_cycle;
    if (ctc_cand_valid)
      cand_valid_last = clk_cycle;
    cand_valid_seen = ctc_cand_valid;
    if (ctc_cand_valid && ctc_cand_ready)
      cand_take_edges.push_back(clk_cycle + 1);
    if (ctc_surv_valid && !surv_valid_seen)
      surv_rise_cycle = clk_cycle;
    surv_valid_seen = ctc_surv_valid;
    if (ctc_surv_valid && ctc_surv_ready)
      surv_take_cycle = clk_cycle + 1;
  end

  // core edges before a future time
  function automatic longint cycle_at_ps(input longint time_ps);
    return clk_edge_number + (time_ps - clk_edge_ps - 1) / clk_period_ps;
  endfunction

  // a time that falls within 30 ps of a core edge leaves the order of the two edges to the simulator
  function automatic bit near_clk_edge(input longint time_ps);
    longint offset;
    offset = (time_ps - clk_edge_ps) % clk_period_ps;
    return offset < 30 || offset > clk_period_ps - 30;
  endfunction

  // return just after core edge n
  task automatic wait_until_edge(input longint n, input string what);
    if (clk_cycle >= n)
      fail($sformatf("%s: edge %0d already passed (now %0d)", what, n, clk_cycle));
    while (clk_cycle < n) begin
      @(posedge clk);
      #(0.01);
    end
  endtask

  // pick an APB edge to issue on, at least lead core edges ahead; returns its time and the perform edge
  task automatic plan_write(input int lead, output longint issue_ps, output longint perform);
    if (perform_delay < 0)
      fail("plan_write: the perform edge is not calibrated in this run");
    @(posedge apb_pclk);
    #(0.01);
    issue_ps = now_ps() - 10;
    do begin
      issue_ps += 5000;
      perform = cycle_at_ps(issue_ps + 15000) + longint'(perform_delay);
    end while (perform < clk_cycle + longint'(lead) || near_clk_edge(issue_ps + 15000));
  endtask

  // issue an access on the planned APB edge
  task automatic issue_at(input longint issue_ps, input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output int id);
    while (now_ps() < issue_ps)
      @(posedge apb_pclk);
    apb_issue(write, addr, data, id);
  endtask

  // check that the access was sampled where planned
  task automatic check_planned(input longint perform, input string what);
    if (access_edge_cycle + longint'(perform_delay) != perform)
      fail($sformatf("%s: write performed on edge %0d, planned %0d", what, access_edge_cycle + perform_delay,
                     perform));
  endtask

  // The encoder port takes a write on every edge while an ENC_WORDS read is performed. The read returns the count
  // from before its edge, so the count read names that edge. Reads and writes pass the bridge alike, so writes are
  // planned with the same delay.
  task automatic calibrate_perform();
    longint issue_ps;
    longint sample_edge;
    longint perform;
    int id;
    int delay;
    int first_delay;
    int counted;
    logic [31:0] words;
    note("step: perform edge of an APB access, from an ENC_WORDS read while the encoder port takes a write every edge");
    end_utterance();
    first_delay = -1;
    for (int i = 0; i < 4; i++) begin
      reg_read(R_ENC_WORDS, words);
      enc_take_edges.delete();
      enc_take_log = 1'b1;
      for (int k = 0; k < CALIBRATE_WRITES; k++)
        u_enc.push(9'h0FF, {8{32'hCA1B_0000 + 32'(k)}});
      while (enc_take_edges.size() == 0)
        wait_cycles(1);
      repeat (i) @(posedge apb_pclk);

      // plan on the access phase edge itself
      perform_delay = 0;
      plan_write(0, issue_ps, sample_edge);
      issue_at(issue_ps, 1'b0, R_ENC_WORDS, 32'h0, id);
      apb_wait(id);
      enc_write_lines(0, 0);
      enc_take_log = 1'b0;
      counted = int'(last_rdata) - int'(words);
      if (access_edge_cycle != sample_edge)
        fail($sformatf("perform edge: access phase sampled on edge %0d, planned %0d", access_edge_cycle, sample_edge));
      if (enc_take_edges.size() != CALIBRATE_WRITES
          || enc_take_edges[CALIBRATE_WRITES - 1] != enc_take_edges[0] + CALIBRATE_WRITES - 1)
        fail($sformatf("perform edge: %0d encoder writes over edges %0d to %0d, one per edge planned",
                       enc_take_edges.size(), enc_take_edges[0], enc_take_edges[enc_take_edges.size() - 1]));
      if (counted <= 0 || counted >= CALIBRATE_WRITES)
        fail($sformatf("perform edge: ENC_WORDS read %0d of the %0d writes, the read fell outside them", counted,
                       CALIBRATE_WRITES));
      perform = enc_take_edges[0] + longint'(counted);
      delay = int'(perform - access_edge_cycle);
      if (i == 0)
        first_delay = delay;
      else if (delay != first_delay)
        fail($sformatf("perform edge %0d core edges after the access phase, %0d before", delay, first_delay));
    end
    perform_delay = first_delay;
    end_utterance();
    note($sformatf("an access is performed on the %0d-th core edge after the APB edge that samples its access phase",
                   perform_delay));
  endtask

  // ERR clear against a new error event: an event on another bit is never lost, and on the cleared bit the
  // result only moves from cleared to set as the event comes later
  task automatic err_clear_against_event();
    longint issue_ps;
    longint perform;
    int id;
    logic [31:0] err;
    int boundary;
    bit last_set;
    note("step: ERR clear against a new SCORE_INDEX event, score taken from 4 edges before to 4 after the write");
    reg_write(R_IRQ_EN, 32'h7F);
    clear_irq("ERR clear start");

    // ENC_COUNT cleared while SCORE_INDEX is set
    for (int d = -4; d <= 4; d++) begin
      reg_read(R_ENC_WORDS, err);
      reg_write(R_ENC_EXPECT, err + 1);
      u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
      u_ctc.arm(0, 1'b0, 16'h0);
      reg_write(R_CTRL, C_START | C_FIRST);
      reg_expect(R_ERR, E_ENC_COUNT, 32'hFFFF_FFFF, "ERR clear: ENC_COUNT set");
      plan_write(30, issue_ps, perform);
      issue_at(issue_ps, 1'b1, R_ERR, E_ENC_COUNT, id);
      wait_until_edge(perform + longint'(d) - 2, "ERR clear");
      u_ctc.late_go = 1'b1;
      u_ctc.add_late(4'd11, 24'h000001);
      apb_wait(id);
      check_planned(perform, "ERR clear");
      wait_cycles(20);
      reg_read(R_ERR, err);
      if (err !== E_SCORE_INDEX)
        fail($sformatf("ENC_COUNT cleared with a score taken %0d edges from the write: ERR 0x%02h, expected 0x%02h",
                       d, err, E_SCORE_INDEX));
      if (!apb_irq)
        fail("ERR clear: apb_irq low with SCORE_INDEX set and enabled");
      reg_write(R_ERR, err);
      reg_write(R_ENC_EXPECT, 32'h0);
    end

    // SCORE_INDEX cleared while SCORE_INDEX is set again
    boundary = 99;
    last_set = 1'b0;
    for (int d = -4; d <= 4; d++) begin
      u_ctc.late_go = 1'b1;
      u_ctc.add_late(4'd12, 24'h000001);
      wait_cycles(20);
      plan_write(30, issue_ps, perform);
      issue_at(issue_ps, 1'b1, R_ERR, E_SCORE_INDEX, id);
      wait_until_edge(perform + longint'(d) - 2, "ERR clear");
      u_ctc.add_late(4'd13, 24'h000001);
      apb_wait(id);
      check_planned(perform, "ERR clear");
      wait_cycles(20);
      reg_read(R_ERR, err);
      if (err !== 0 && err !== E_SCORE_INDEX)
        fail($sformatf("SCORE_INDEX cleared against a new one: ERR 0x%02h", err));
      if (err == 0 && last_set)
        fail($sformatf("SCORE_INDEX cleared with a score taken %0d edges from the write, set with an earlier score",
                       d));
      if ((err != 0) != apb_irq)
        fail($sformatf("ERR clear: apb_irq %0d with ERR 0x%02h", apb_irq, err));
      if (err != 0 && !last_set)
        boundary = d;
      last_set = err != 0;
      clear_irq("ERR clear");
    end
    if (boundary == 99 || boundary == -4)
      fail($sformatf("ERR clear: the sweep did not straddle the write (first set at %0d)", boundary));
    note($sformatf("SCORE_INDEX stays set when the score is taken %0d or more edges after the clearing write",
                   boundary));
    u_ctc.late_go = 1'b0;
  endtask

  // a write to ENC_WORDS while the encoder port counts a write every cycle: ignored, and no write goes uncounted
  task automatic enc_words_write_while_counting();
    longint issue_ps;
    longint perform;
    int id;
    logic [31:0] words;
    note("step: APB write to ENC_WORDS while encoder writes are counted in every cycle");
    reg_read(R_ENC_WORDS, words);
    plan_write(40, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_ENC_WORDS, 32'h0, id);
    wait_until_edge(perform - 14, "ENC_WORDS write");
    for (int i = 0; i < 24; i++)
      u_enc.push(9'h0FF, {8{32'hE0C0_0000 + 32'(i)}});
    apb_wait(id);
    check_planned(perform, "ENC_WORDS write");
    enc_write_lines(0, 0);
    reg_expect(R_ENC_WORDS, words + 24, 32'hFFFF_FFFF, "ENC_WORDS written while counting");
  endtask

  // encoder writes taken from edge p + offset on, around the FIRST START performed on edge p; writes taken with or
  // after the START count after its check
  task automatic enc_writes_at_first_start(input int offset);
    longint issue_ps;
    longint perform;
    int id;
    int accepted_before;
    int taken;
    int expected_taken;
    logic [31:0] words;
    logic [31:0] status;
    string what;
    what = $sformatf("encoder writes from %0d edges after the FIRST START", offset);
    note({"step: ", what});
    reg_read(R_ENC_WORDS, words);
    reg_write(R_ENC_EXPECT, words);
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_ctc.arm(0, 1'b0, 16'h0);
    u_enc.expect_open = 1'b0;
    accepted_before = u_enc.accepted;
    plan_write(30, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_CTRL, C_START | C_FIRST, id);
    wait_until_edge(perform + longint'(offset) - 2, what);
    for (int i = 0; i < 3; i++)
      u_enc.push(9'h0FF, {8{32'hE1C0_0000 + 32'(i)}});
    apb_wait(id);
    check_planned(perform, what);
    wait_cycles(20);
    taken = u_enc.accepted - accepted_before;
    u_enc.give_up_cycles = 1;
    wait_cycles(8);
    u_enc.give_up_cycles = 0;
    reg_read(R_STATUS, status);
    expected_taken = offset < 0 ? 3 : 2 - offset;
    if (taken != expected_taken)
      fail($sformatf("%s: %0d writes taken, %0d expected", what, taken, expected_taken));
    reg_expect(R_ENC_WORDS, words + 32'(taken), 32'hFFFF_FFFF, what);
    if (offset < 0) begin
      if (status[S_BUSY] || status[S_UTT_OPEN])
        fail($sformatf("%s: START taken with a write counted before it (STATUS 0x%08h)", what, status));
      check_err(E_ENC_COUNT, what);
      clear_irq(what);
    end else begin
      if (!status[S_BUSY] || !status[S_UTT_OPEN])
        fail($sformatf("%s: START refused (STATUS 0x%08h)", what, status));
      reg_write(R_CTRL, C_ABORT);
      check_axi_drain(what);
      check_err(0, what);
    end
    end_utterance();
  endtask

  // an encoder write offered for the whole of step s is never taken, and the step's results match the model
  task automatic enc_write_through_step(input int s);
    int accepted_before;
    int withdrawn_before;
    logic [31:0] words;
    note($sformatf("step: encoder write to key word 0 offered through step %0d", s));
    apply_step_regs(s);
    start_step(s);
    reg_read(R_ENC_WORDS, words);
    accepted_before = u_enc.accepted;
    withdrawn_before = u_enc.withdrawn;
    u_enc.push(9'h000, {8{32'hBAD0_0E4C}});
    finish_step(s);
    u_enc.give_up_cycles = 1;
    wait_cycles(8);
    u_enc.give_up_cycles = 0;
    if (u_enc.accepted != accepted_before || u_enc.withdrawn != withdrawn_before + 1)
      fail($sformatf("step %0d: encoder write taken while the step ran", s));
    reg_expect(R_ENC_WORDS, words, 32'hFFFF_FFFF, "ENC_WORDS after a write offered through a step");
  endtask

  // step s, with the distance from its survivor handshake to the fall of BUSY
  task automatic run_step_measured(input int s);
    longint start_edge;
    longint busy_fall;
    logic [31:0] data;
    if (s > 0)
      apply_step_regs(s);
    start_step(s);
    start_edge = access_edge_cycle;
    finish_step(s);
    reg_read(R_STEP_CYCLES, data);
    busy_fall = start_edge + longint'(perform_delay) + longint'(data[23:0]);
    if (end_after_survivors >= 0 && busy_fall - surv_take_cycle != end_after_survivors)
      fail($sformatf("step %0d: BUSY fell %0d edges after the survivor handshake, %0d in an earlier step", s,
                     busy_fall - surv_take_cycle, end_after_survivors));
    end_after_survivors = busy_fall - surv_take_cycle;
    note($sformatf("step %0d: BUSY fell %0d edges after the survivor handshake", s, end_after_survivors));
  endtask

  // ABORT performed on edge p while the last score makes ctc_surv_valid rise on edge p + offset
  task automatic abort_at_merge_end(input int s, input int offset);
    longint issue_ps;
    longint perform;
    longint release_edge;
    longint rise;
    longint limit;
    int id;
    int merge;
    logic [3:0] index;
    logic [23:0] value;
    string what;
    what = $sformatf("step %0d ABORT against the end of the merge", s);
    note($sformatf("step: %s, ctc_surv_valid planned %0d edges after the ABORT", what, offset));
    measure_steps = 1'b0;
    if (s > 0)
      apply_step_regs(s);
    start_step(s);
    index = u_ctc.send_index.pop_back();
    value = u_ctc.send_value.pop_back();
    u_ctc.add_late(index, value);
    limit = clk_cycle + 400000;
    while (!(u_ctc.cands_done && u_ctc.send_index.size() == 0) && clk_cycle < limit)
      wait_cycles(16);
    wait_cycles(4);
    merge = u_ctc.merge_cycles;
    plan_write(40, issue_ps, perform);
    release_edge = perform + longint'(offset) - longint'(merge) - 1;
    issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
    wait_until_edge(release_edge, what);
    u_ctc.late_go = 1'b1;
    apb_wait(id);
    check_planned(perform, what);
    if (score_take_edge != release_edge + 2)
      fail($sformatf("%s: last score taken on edge %0d, planned %0d", what, score_take_edge, release_edge + 2));
    wait_cycles(40);
    if (u_ctc.surv_count > 0) begin
      rise = surv_rise_cycle - perform;
      if (rise >= 0)
        fail($sformatf("%s: ctc_surv_valid rose %0d edges after the ABORT was performed, the step must end aborted",
                       what, rise));
      else if (rise != offset)
        fail($sformatf("%s: ctc_surv_valid rose %0d edges after the ABORT, planned %0d", what, rise, offset));
      note($sformatf("%s: ctc_surv_valid rose %0d edges after the ABORT, ignored, step completes", what, rise));
      finish_step(s);
    end else begin
      rise = u_ctc.complete_cycle + longint'(merge) - perform;
      if (rise < 0 || surv_rise_cycle > perform)
        fail($sformatf("%s: step aborted, ctc_surv_valid due %0d edges after the ABORT", what, rise));
      note($sformatf("%s: ctc_surv_valid due %0d edges after the ABORT, step aborted", what, rise));
      wait_status(S_BUSY, 1'b0, 2000, what);
      wait_status(S_DRAINING, 1'b0, 2000, what);
      check_ended_step(s, 1'b1, 0, what);
      run_step(s);
      if (u_ctc.merge_cycles != merge)
        fail($sformatf("%s: the merge took %0d cycles when run again, %0d planned", what, u_ctc.merge_cycles, merge));
    end
    measure_steps = 1'b1;
  endtask

  localparam int END_START = 0;
  localparam int END_CLEAR = 1;
  localparam int END_READ_STATUS = 2;
  localparam int END_READ_IRQ = 3;
  localparam int END_END_UTT = 4;

  // outcomes by offset from the fall of BUSY (-1 to 3), for the comparison of writes with reads on the same edge
  int end_outcome [0:3][-1:3];

  // a write performed on edge b + offset, where BUSY falls on edge b at the end of step s: START of step s + 1
  // (refused while BUSY is set) or the clear of IRQ_STATUS.DONE (set on edge b + 1, the event wins)
  task automatic write_at_step_end(input int s, input int kind, input int offset, output bit next_started);
    longint issue_ps;
    longint perform;
    longint release_edge;
    longint start_edge;
    longint busy_fall;
    longint done_cycle;
    longint limit;
    int saved_bursts;
    longint saved_beats;
    int id;
    int actual;
    logic [31:0] data;
    logic [31:0] err;
    logic [31:0] status;
    logic [31:0] read_data;
    bit taken;
    logic [31:0] words;
    string what;
    string name;
    case (kind)
      END_START: name = "START";
      END_CLEAR: name = "IRQ_STATUS clear";
      END_READ_STATUS: name = "STATUS read";
      END_END_UTT: name = "END_UTT";
      default: name = "IRQ_STATUS read";
    endcase
    what = $sformatf("step %0d %s against the fall of BUSY", s, name);
    note($sformatf("step: %s, write planned %0d edges after BUSY falls", what, offset));
    next_started = 1'b0;
    measure_steps = 1'b0;
    if (s > 0)
      apply_step_regs(s);
    u_ctc.surv_ready_delay = 1_000_000;
    start_step(s);
    start_edge = access_edge_cycle;
    limit = clk_cycle + 400000;
    while (!u_ctc.surv_pending && clk_cycle < limit)
      wait_cycles(16);
    if (kind == END_START)
      apply_step_regs(s + 1);
    if (kind == END_END_UTT)
      reg_read(R_ENC_WORDS, words);

    // survivors taken on edge release_edge + 2, BUSY falls a fixed distance later
    plan_write(int'(end_after_survivors) + 40, issue_ps, perform);
    release_edge = perform - longint'(offset) - end_after_survivors - 2;
    wait_until_edge(release_edge, what);
    u_ctc.surv_wait = 0;
    u_ctc.surv_ready_delay = 0;
    saved_bursts = u_axi.step_bursts;
    saved_beats = u_axi.step_beats;
    if (kind == END_START)
      u_axi.new_step(u_case.beam[4 * s][41:32], u_case.beam[4 * s + 1][41:32], u_case.beam[4 * s + 2][41:32],
                     u_case.beam[4 * s + 3][41:32]);
    case (kind)
      END_START: issue_at(issue_ps, 1'b1, R_CTRL, C_START, id);
      END_CLEAR: issue_at(issue_ps, 1'b1, R_IRQ_STATUS, 32'h1, id);
      END_READ_STATUS: issue_at(issue_ps, 1'b0, R_STATUS, 32'h0, id);
      END_END_UTT: begin
        u_enc.expect_closed = 1'b0;
        enc_ready_rose = 1'b0;
        issue_at(issue_ps, 1'b1, R_CTRL, C_END_UTT, id);
      end
      default: issue_at(issue_ps, 1'b0, R_IRQ_STATUS, 32'h0, id);
    endcase
    apb_wait(id);
    read_data = last_rdata;
    done_cycle = clk_cycle;
    check_planned(perform, what);
    wait_cycles(4);
    reg_read(R_STEP_CYCLES, data);
    busy_fall = start_edge + longint'(perform_delay) + longint'(data[23:0]);
    actual = int'(perform - busy_fall);
    if (actual != offset)
      fail($sformatf("%s: BUSY fell %0d edges before the access, planned %0d", what, actual, offset));

    // START: refused before the fall, taken after it
    if (kind == END_START) begin
      reg_read(R_ERR, err);
      reg_read(R_STATUS, status);
      taken = status[S_BUSY];
      if (taken == err[5])
        fail($sformatf("%s: STATUS 0x%08h with ERR 0x%02h, START neither taken nor refused", what, status, err));
      if (actual < 0 && taken)
        fail($sformatf("%s: START performed %0d edges before BUSY fell was taken", what, -actual));
      if (actual > 0 && !taken)
        fail($sformatf("%s: START performed %0d edges after BUSY fell was refused", what, actual));
      name = "refused";
      if (taken)
        name = "taken";
      note($sformatf("%s: START performed %0d edges after BUSY fell is %s", what, actual, name));
      end_outcome[END_START][offset] = taken;
      if (!taken) begin
        u_axi.step_bursts = saved_bursts;
        u_axi.step_beats = saved_beats;
        option_extra_err = E_BUSY_START;
        finish_step(s);
        option_extra_err = 0;
      end else begin
        if (u_ctc.surv_count != 1)
          fail($sformatf("%s: %0d survivor transfers", what, u_ctc.surv_count));
        if (status[S_DONE] || status[12:8] != 5'(u_case.token_pos(s)))
          fail($sformatf("%s: STATUS 0x%08h after the START, DONE low and TOKEN_POS %0d expected", what, status,
                         u_case.token_pos(s)));
        check_beams_unchanged(s, what);
        for (int n = 0; n < 4; n++)
          beam_token[n] = u_case.beam[4 * s + n][41:32];
        reg_expect(R_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
        reg_write(R_IRQ_STATUS, 32'h1);
        check_irq_falls(what, 1'b1);
        arm_scorer(s + 1);
        start_cycle = done_cycle;
        irq_rises = 0;
        merges++;
        steps_run++;
        next_started = 1'b1;
      end
    end

    // clear: DONE stays set unless the clear comes after the edge that set it
    if (kind == END_CLEAR) begin
      reg_read(R_IRQ_STATUS, data);
      if (data !== 32'(actual <= 1))
        fail($sformatf("%s: IRQ_STATUS 0x%08h after a clear performed %0d edges after BUSY fell, expected %0d", what,
                       data, actual, actual <= 1));
      note($sformatf("%s: clear performed %0d edges after BUSY fell leaves DONE %0d", what, actual, data[0]));
      end_outcome[END_CLEAR][offset] = data[0];
      option_done_cleared = !data[0];
      finish_step(s);
      option_done_cleared = 1'b0;
    end

    // END_UTT: ignored while BUSY is set, acted on once a read shows BUSY low
    if (kind == END_END_UTT) begin
      wait_cycles(8);
      reg_read(R_STATUS, status);
      reg_read(R_ENC_WORDS, data);
      taken = !status[S_UTT_OPEN];
      if (actual <= 0 && (taken || enc_ready_rose || data != words))
        fail($sformatf("%s: END_UTT performed %0d edges after BUSY fell acted: STATUS 0x%08h, enc_ready rose %0d, %s",
                       what, actual, status, enc_ready_rose, $sformatf("ENC_WORDS %0d, %0d before", data, words)));
      if (actual > 0 && (!taken || !enc_ready || data != 0))
        fail($sformatf("%s: END_UTT performed %0d edges after BUSY fell ignored: STATUS 0x%08h, enc_ready %0d, %s",
                       what, actual, status, enc_ready, $sformatf("ENC_WORDS %0d", data)));
      name = "ignored";
      if (taken)
        name = "acted on";
      note($sformatf("%s: END_UTT performed %0d edges after BUSY fell is %s", what, actual, name));
      if (taken)
        set_utterance_closed();
      else
        u_enc.expect_closed = 1'b1;
      finish_step(s);
    end

    // reads: the value on the edge that performs them
    if (kind == END_READ_STATUS || kind == END_READ_IRQ) begin
      note($sformatf("%s: read performed %0d edges after BUSY fell returns 0x%08h", what, actual, read_data));
      end_outcome[kind][offset] = kind == END_READ_STATUS ? read_data[S_BUSY] : read_data[0];
      if (kind == END_READ_STATUS && (read_data[S_DONE] == read_data[S_BUSY]
          || read_data[12:8] != 5'(read_data[S_BUSY] ? (s == 0 ? 0 : u_case.token_pos(s - 1)) : u_case.token_pos(s))))
        fail($sformatf("%s: STATUS 0x%08h, BUSY, DONE and TOKEN_POS do not change on one edge", what, read_data));
      finish_step(s);
    end
    measure_steps = 1'b1;
  endtask

  // a write meets the state that a read on the same edge returns: START is taken once a read shows BUSY low, and a
  // DONE clear leaves DONE set unless a read on that edge already shows it; DONE is set on the edge after BUSY falls
  task automatic compare_step_end();
    note("step: START and DONE clear against reads on the same edge at the fall of BUSY");
    if (end_outcome[END_START][0] && end_outcome[END_READ_STATUS][0])
      fail("START taken on the edge on which a STATUS read still returns BUSY = 1 (refused while BUSY is set)");
    if (!end_outcome[END_START][0] && !end_outcome[END_READ_STATUS][0])
      fail("START refused on the edge on which a STATUS read already returns BUSY = 0");
    for (int offset = 1; offset <= 2; offset++)
      if (end_outcome[END_CLEAR][offset] != !end_outcome[END_READ_IRQ][offset])
        fail($sformatf("DONE clear on the edge where a read shows DONE %0d leaves DONE %0d",
                       end_outcome[END_READ_IRQ][offset], end_outcome[END_CLEAR][offset]));
    if (end_outcome[END_READ_IRQ][1] != !end_outcome[END_READ_STATUS][0] || !end_outcome[END_READ_IRQ][2])
      fail($sformatf("DONE not set on the edge after BUSY falls: reads on edges 0, 1, 2 give BUSY %0d, DONE %0d, %0d",
                     end_outcome[END_READ_STATUS][0], end_outcome[END_READ_IRQ][1], end_outcome[END_READ_IRQ][2]));
  endtask

  // START of step s + 1 against the end of step s, then step s + 1 to its end
  task automatic start_at_step_end(input int s, input int offset);
    bit started;
    write_at_step_end(s, END_START, offset, started);
    measure_steps = 1'b0;
    if (started)
      finish_step(s + 1);
    else
      run_step(s + 1);
    measure_steps = 1'b1;
  endtask

  // ABORT performed on edge p while the last beat owed on the outstanding bursts is taken on edge p + offset: the
  // drain counts that beat once, whichever comes first
  task automatic abort_at_last_beat(input int s, input int offset);
    longint issue_ps;
    longint perform;
    longint limit;
    int id;
    int owed;
    string what;
    what = $sformatf("step %0d ABORT against the last beat, beat %0d edges after the ABORT", s, offset);
    note({"step: ", what});
    start_step(s);
    limit = clk_cycle + 20000;
    while (u_axi.step_bursts < 6 && clk_cycle < limit)
      wait_cycles(1);
    u_axi.arready_percent = 0;
    wait_cycles(4);
    owed = u_axi.beats_owed();
    u_axi.beat_budget = owed - 1;
    limit = clk_cycle + 20000;
    while (u_axi.beat_budget != 0 && clk_cycle < limit)
      wait_cycles(1);
    wait_cycles(8);
    if (u_axi.beats_owed() != 1)
      fail($sformatf("%s: %0d beats owed before the ABORT, 1 planned", what, u_axi.beats_owed()));
    plan_write(30, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
    wait_until_edge(perform + longint'(offset) - 2, what);
    u_axi.beat_budget = -1;
    apb_wait(id);
    check_planned(perform, what);
    u_axi.arready_percent = 100;
    check_axi_drain(what);
    if (u_ctc.cands_got != 0)
      fail($sformatf("%s: candidates sent after the abort", what));
    check_ended_step(s, 1'b1, 0, what);
    note($sformatf("%s: drained, %0d bursts issued", what, u_axi.step_bursts));
  endtask

  // END_UTT on the edge on which BUSY falls and on the next, in a new utterance; STATUS reads on the planned fall
  // and on the next edge place it first
  task automatic end_utt_at_step_end();
    bit started;
    note("step: END_UTT against the fall of BUSY, the fall placed by STATUS reads on it and on the next edge");
    apply_step_regs(0);
    write_at_step_end(0, END_READ_STATUS, 1, started);
    if (end_outcome[END_READ_STATUS][0] != 1 || end_outcome[END_READ_STATUS][1] != 0)
      fail($sformatf("END_UTT against the fall of BUSY: reads on the planned fall and the next edge give BUSY %0d, %0d",
                     end_outcome[END_READ_STATUS][0], end_outcome[END_READ_STATUS][1]));
    write_at_step_end(1, END_END_UTT, 0, started);
    if (!utt_open)
      return;
    write_at_step_end(2, END_END_UTT, 1, started);
  endtask

  // STATUS, ERR and interrupt status after a first step that was aborted or failed
  task automatic check_first_ended(input bit aborted, input logic [31:0] err, input string what);
    logic [31:0] status;
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || status[S_DRAINING] || status[S_DONE] || status[S_ABORTED] != aborted || status[12:8] != 0)
      fail($sformatf("%s: STATUS 0x%08h, expected ABORTED %0d TOKEN_POS 0, BUSY DRAINING DONE low", what, status,
                     aborted));
    reg_expect(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    if (aborted && irq_rises != 0)
      fail($sformatf("%s: apb_irq rose after an aborted step", what));
    check_err(err, what);
    clear_irq(what);
  endtask

  // first step with candidate 3 held back: scores 0 to 2 sent as soon as their candidates are taken
  task automatic start_first_held(input int cand_limit, input string what);
    longint limit;
    u_ctc.cand_limit = cand_limit;
    start_step(0);
    u_ctc.send_index.delete();
    u_ctc.send_value.delete();
    u_ctc.late_index.delete();
    u_ctc.late_value.delete();
    for (int i = 0; i < 3; i++)
      u_ctc.add_score(4'(i), 24'h000100 + 24'(i));
    u_ctc.add_late(4'd3, 24'h000103);
    u_ctc.early_scores = 1'b1;
    limit = clk_cycle + 400000;
    while (u_ctc.cands_got < 3 && clk_cycle < limit)
      wait_cycles(16);
    if (u_ctc.cands_got < 3) begin
      fail($sformatf("%s: %0d candidates", what, u_ctc.cands_got));
      finish_run();
    end
  endtask

  // ABORT performed on edge E + offset, where the watchdog fires on E = (candidate 3 handshake) + WATCHDOG + 1:
  // the ABORT wins up to and on E, after E the watchdog has ended the step. A STATUS read in its place checks E:
  // DRAINING rises on E, and BUSY falls on the edge after it.
  task automatic abort_at_watchdog(input int offset, input bit read);
    longint issue_ps;
    longint perform;
    longint take;
    logic [31:0] saved;
    logic [31:0] status;
    int id;
    string what;
    string name;
    name = "ABORT";
    if (read)
      name = "STATUS read";
    what = $sformatf("%s against the watchdog, performed %0d edges after it fires", name, offset);
    note({"step: ", what});
    saved = watchdog_value;
    reg_write(R_WATCHDOG, 32'd60);
    start_first_held(3, what);
    wait_cycles(8);
    if (!ctc_cand_valid)
      fail($sformatf("%s: candidate 3 not offered", what));

    // candidate 3 taken so that the watchdog fires on the edge offset before the ABORT
    plan_write(90, issue_ps, perform);
    take = perform - longint'(offset) - 61;
    wait_until_edge(take - 2, what);
    u_ctc.cand_limit = -1;
    issue_at(issue_ps, !read, read ? R_STATUS : R_CTRL, C_ABORT, id);
    apb_wait(id);
    if (read && (last_rdata[S_BUSY] != (offset <= 1) || last_rdata[S_DRAINING] != (offset > 0)))
      fail($sformatf("%s: STATUS 0x%08h, BUSY %0d and DRAINING %0d expected", what, last_rdata, offset <= 1,
                     offset > 0));
    check_planned(perform, what);
    if (u_ctc.last_cand_cycle + 1 != take)
      fail($sformatf("%s: candidate 3 taken on edge %0d, planned %0d", what, u_ctc.last_cand_cycle + 1, take));
    wait_cycles(100);
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || !status[S_DRAINING])
      fail($sformatf("%s: STATUS 0x%08h with score 3 unanswered, BUSY 0 DRAINING 1 expected", what, status));

    // answer candidate 3 to end the drain
    u_ctc.late_go = 1'b1;
    wait_status(S_DRAINING, 1'b0, 2000, what);
    check_first_ended(offset <= 0 && !read, offset <= 0 && !read ? 32'h0 : E_WATCHDOG, what);
    name = "aborted";
    if (offset > 0 || read)
      name = "failed by the watchdog";
    note($sformatf("%s: checked, %s expected", what, name));
    u_ctc.early_scores = 1'b0;
    reg_write(R_WATCHDOG, saved);
  endtask

  localparam int DRAIN_READ = 0;
  localparam int DRAIN_END_UTT = 1;
  localparam int DRAIN_START = 2;

  // A first step failed by the watchdog, whose drain takes candidate 3's score on edge L. A STATUS read, END_UTT or
  // START is performed on edge L + after. Returns the read data and whether the drain end closed the utterance.
  task automatic drain_end_access(input int kind, input int after, input bit closes, output logic [31:0] data);
    longint issue_ps;
    longint perform;
    longint take;
    logic [31:0] saved;
    logic [31:0] status;
    logic [31:0] words;
    logic [31:0] err;
    int bursts;
    int id;
    string what;
    string name;
    case (kind)
      DRAIN_READ: name = "STATUS read";
      DRAIN_END_UTT: name = "END_UTT";
      default: name = "START";
    endcase
    what = $sformatf("%s against the end of a drain, performed %0d edges after the last score", name, after);
    note({"step: ", what});
    saved = watchdog_value;
    reg_write(R_WATCHDOG, 32'd20);
    start_first_held(-1, what);
    wait_status(S_BUSY, 1'b0, 2000, what);
    reg_read(R_STATUS, status);
    if (!status[S_DRAINING])
      fail($sformatf("%s: STATUS 0x%08h after the watchdog, DRAINING expected", what, status));
    check_err(E_WATCHDOG, what);
    clear_irq(what);
    reg_read(R_ENC_WORDS, words);
    if (kind == DRAIN_START)
      u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    bursts = u_axi.step_bursts;
    u_enc.expect_closed = 1'b0;
    enc_ready_rose = 1'b0;

    // score 3 taken on edge L, the access performed on L + after
    plan_write(30, issue_ps, perform);
    take = perform - longint'(after);
    case (kind)
      DRAIN_READ: issue_at(issue_ps, 1'b0, R_STATUS, 32'h0, id);
      DRAIN_END_UTT: issue_at(issue_ps, 1'b1, R_CTRL, C_END_UTT, id);
      default: issue_at(issue_ps, 1'b1, R_CTRL, C_START, id);
    endcase
    wait_until_edge(take - 2, what);
    u_ctc.late_go = 1'b1;
    apb_wait(id);
    data = last_rdata;
    check_planned(perform, what);
    if (score_take_edge != take)
      fail($sformatf("%s: score 3 taken on edge %0d, planned %0d", what, score_take_edge, take));
    wait_cycles(20);
    reg_read(R_STATUS, status);

    // outcome of the command
    if (kind == DRAIN_END_UTT && !closes && (!status[S_UTT_OPEN] || enc_ready_rose))
      fail($sformatf("%s: END_UTT while DRAINING acted (STATUS 0x%08h, enc_ready rose %0d)", what, status,
                     enc_ready_rose));
    if (kind == DRAIN_END_UTT && closes && (status[S_UTT_OPEN] || !enc_ready))
      fail($sformatf("%s: END_UTT after the drain ignored (STATUS 0x%08h, enc_ready %0d)", what, status, enc_ready));
    if (kind == DRAIN_START && status[S_BUSY]) begin
      fail($sformatf("%s: START on the edge on which DRAINING falls taken (STATUS 0x%08h)", what, status));
      reg_write(R_CTRL, C_ABORT);
      check_axi_drain(what);
    end else if (kind == DRAIN_START && u_axi.step_bursts != bursts) begin
      fail($sformatf("%s: refused START moved the AXI port", what));
    end
    if (status[S_DRAINING] || status[S_BUSY] || status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h after the drain, BUSY DRAINING ABORTED low expected", what, status));
    if (!status[S_UTT_OPEN]) begin
      set_utterance_closed();
      reg_expect(R_ENC_WORDS, 32'h0, 32'hFFFF_FFFF, {what, " ENC_WORDS"});
    end else begin
      reg_expect(R_ENC_WORDS, words, 32'hFFFF_FFFF, {what, " ENC_WORDS"});
      u_enc.expect_closed = 1'b1;
    end
    check_err(kind == DRAIN_START ? E_BUSY_START : 32'h0, what);
    clear_irq(what);
    u_ctc.early_scores = 1'b0;
    reg_write(R_WATCHDOG, saved);
  endtask

  // END_UTT and START against the fall of DRAINING at the end of a score drain; STATUS reads place the fall first
  task automatic end_utt_at_drain_end();
    logic [31:0] data;
    int fall;
    fall = -1;
    for (int after = 1; after <= 8 && fall < 0; after++) begin
      drain_end_access(DRAIN_READ, after, 1'b0, data);
      if (!data[S_DRAINING])
        fall = after - 1;
    end
    if (fall < 0) begin
      fail("END_UTT against the end of a drain: DRAINING still high 8 edges after the last score");
      return;
    end
    note($sformatf("DRAINING falls %0d edges after the last drained score", fall));
    drain_end_access(DRAIN_END_UTT, fall, 1'b0, data);

    // an END_UTT that acted closed the utterance: open it again
    reg_read(R_STATUS, data);
    if (!data[S_UTT_OPEN]) begin
      case_begin("score_errors", -1);
      reg_write(R_IRQ_EN, 32'h7F);
    end
    drain_end_access(DRAIN_START, fall, 1'b0, data);
    drain_end_access(DRAIN_END_UTT, fall + 1, 1'b1, data);
  endtask

  // edges from a released beat to the first address of weight half 1 and to the first candidate
  longint half_address_after = -1;
  longint candidate_after = -1;

  // wait until the AXI slave has spent its beat budget
  task automatic wait_budget_spent(input string what);
    longint limit;
    limit = clk_cycle + 200000;
    while (u_axi.beat_budget != 0 && clk_cycle < limit)
      wait_cycles(4);
    wait_cycles(20);
    if (u_axi.beat_budget != 0) begin
      fail($sformatf("%s: beat budget not spent, %0d beats taken", what, u_axi.step_beats));
      finish_run();
    end
  endtask

  // release the held beats so that the next beat is taken on edge n
  task automatic release_beats_at(input longint n, input int budget, input string what);
    wait_until_edge(n - 2, what);
    beat_watch = 1'b1;
    u_axi.beat_budget = budget;
  endtask

  // Step 0 with the stream held after the beats of burst 12, which leaves the first burst of half 1 waiting for an
  // address slot, and then before its last beat. Each hold is released on a known edge.
  task automatic measure_stream_edges();
    longint release_edge;
    longint limit;
    string what;
    what = "stream edges";
    note("step: step 0 with the AXI beats held twice, edges from a released beat to a new half and to the candidates");
    u_axi.beat_budget = EMBEDDING_BEATS + 9 * HALF_BEATS / HALF_BURSTS - 1;
    start_step(0);
    wait_budget_spent(what);
    if (u_axi.step_bursts != 4 + HALF_BURSTS)
      fail($sformatf("%s: %0d bursts issued with the last beat of burst 12 held, %0d expected", what,
                     u_axi.step_bursts, 4 + HALF_BURSTS));

    // last beat of burst 12, then the stream up to its last beat
    release_edge = clk_cycle + 4;
    release_beats_at(release_edge, int'(STEP_BEATS - u_axi.step_beats) - 1, what);
    limit = clk_cycle + 2000;
    while (u_axi.step_bursts <= 4 + HALF_BURSTS && clk_cycle < limit)
      wait_cycles(1);
    if (beat_take_edge != release_edge)
      fail($sformatf("%s: beat taken on edge %0d, planned %0d", what, beat_take_edge, release_edge));
    half_address_after = u_axi.arvalid_rise_cycle - release_edge;
    wait_budget_spent(what);
    if (u_axi.step_bursts != STEP_BURSTS || u_axi.beats_owed() != 1)
      fail($sformatf("%s: %0d bursts and %0d beats owed at the end of the stream, %0d and 1 expected", what,
                     u_axi.step_bursts, u_axi.beats_owed(), STEP_BURSTS));

    // last beat of the stream, then the candidates back to back; the hold lets the lanes catch up, so the candidates
    // follow the beat by a fixed number of edges
    wait_cycles(HOLD_CYCLES);
    release_edge = clk_cycle + 4;
    cand_take_edges.delete();
    release_beats_at(release_edge, -1, what);
    limit = clk_cycle + 20000;
    while (u_ctc.cands_got < 4 && clk_cycle < limit)
      wait_cycles(1);
    if (beat_take_edge != release_edge)
      fail($sformatf("%s: beat taken on edge %0d, planned %0d", what, beat_take_edge, release_edge));
    candidate_after = cand_rise_edge - release_edge;
    if (cand_take_edges.size() != 4 || cand_take_edges[3] != cand_rise_edge + 4)
      fail($sformatf("%s: %0d candidates taken, the last on edge %0d, 4 expected from edge %0d", what,
                     cand_take_edges.size(), cand_take_edges[cand_take_edges.size() - 1], cand_rise_edge + 1));
    note($sformatf("%s: half 1 address %0d edges and candidate 0 %0d edges after the released beat", what,
                   half_address_after, candidate_after));
    finish_step(0);
  endtask

  // ABORT performed on edge p and the error response on the last beat of the stream on edge p + offset: on one
  // edge the ABORT wins and no ERR.AXI is set, one edge earlier the error ends the step
  task automatic abort_at_error_beat(input int offset);
    longint issue_ps;
    longint perform;
    int id;
    string what;
    string name;
    what = $sformatf("ABORT against an error response on the last beat, beat %0d edges after the ABORT", offset);
    note({"step: ", what});
    u_axi.beat_budget = int'(STEP_BEATS) - 1;
    u_axi.error_burst = STEP_BURSTS - 1;
    u_axi.error_beat = 15;
    start_step(0);
    wait_budget_spent(what);
    if (u_axi.step_bursts != STEP_BURSTS || u_axi.beats_owed() != 1)
      fail($sformatf("%s: %0d bursts and %0d beats owed, %0d and 1 planned", what, u_axi.step_bursts,
                     u_axi.beats_owed(), STEP_BURSTS));
    plan_write(30, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
    release_beats_at(perform + longint'(offset), -1, what);
    apb_wait(id);
    check_planned(perform, what);
    check_axi_drain(what);
    if (beat_take_edge != perform + longint'(offset) || !u_axi.error_sent)
      fail($sformatf("%s: error beat taken on edge %0d (sent %0d), planned %0d", what, beat_take_edge,
                     u_axi.error_sent, perform + longint'(offset)));
    if (u_ctc.cands_got != 0)
      fail($sformatf("%s: candidates sent after the last beat", what));
    u_axi.error_burst = -1;
    check_first_ended(offset >= 0, offset >= 0 ? 32'h0 : E_AXI, what);
    name = "aborted";
    if (offset < 0)
      name = "failed with ERR.AXI";
    note($sformatf("%s: checked, %s expected", what, name));
  endtask

  // ABORT performed on the edge that takes candidate 0, with ctc_cand_ready high: no further candidate is offered,
  // and the drain waits for the answer to candidate 0 alone
  task automatic abort_while_candidates_sent();
    longint issue_ps;
    longint perform;
    longint release_edge;
    logic [31:0] status;
    int id;
    string what;
    what = "ABORT while candidates are sent, performed on the handshake of candidate 0";
    note({"step: ", what});
    u_axi.beat_budget = int'(STEP_BEATS) - 1;
    start_step(0);
    u_ctc.send_index.delete();
    u_ctc.send_value.delete();
    wait_budget_spent(what);
    wait_cycles(HOLD_CYCLES);

    // candidate 0 offered from edge p - 1 and taken on p
    plan_write(int'(candidate_after) + 40, issue_ps, perform);
    release_edge = perform - 1 - candidate_after;
    cand_take_edges.delete();
    if (release_edge - 2 <= cycle_at_ps(issue_ps)) begin
      release_beats_at(release_edge, -1, what);
      issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
    end else begin
      issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
      release_beats_at(release_edge, -1, what);
    end
    apb_wait(id);
    check_planned(perform, what);
    wait_cycles(300);
    if (beat_take_edge != release_edge || cand_rise_edge != perform - 1)
      fail($sformatf("%s: last beat on edge %0d and candidate 0 offered from edge %0d, planned %0d and %0d", what,
                     beat_take_edge, cand_rise_edge, release_edge, perform - 1));
    if (cand_take_edges.size() != 1 || cand_valid_last != perform - 1)
      fail($sformatf("%s: %0d candidates taken, ctc_cand_valid high up to edge %0d, the ABORT performed on edge %0d",
                     what, cand_take_edges.size(), cand_valid_last, perform));
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || !status[S_DRAINING] || !status[S_ABORTED])
      fail($sformatf("%s: STATUS 0x%08h with candidate 0 unanswered, BUSY 0 DRAINING 1 ABORTED 1 expected", what,
                     status));

    // answer the candidates taken
    for (int i = 0; i < u_ctc.cands_got; i++)
      u_ctc.add_late(u_ctc.expect_index[i], 24'h000001);
    u_ctc.late_go = 1'b1;
    wait_status(S_DRAINING, 1'b0, 2000, what);
    check_first_ended(1'b1, 32'h0, what);
    note($sformatf("%s: %0d candidates sent", what, u_ctc.cands_got));
  endtask

  // ABORT performed lead edges before the first address of weight half 1 would rise: no address rises on or after
  // the ABORT's edge, and the drain ends with the outstanding bursts
  task automatic abort_before_half(input int lead);
    longint issue_ps;
    longint perform;
    longint release_edge;
    int id;
    string what;
    what = $sformatf("ABORT before a new burst, performed %0d edges before the first address of weight half 1", lead);
    note({"step: ", what});
    u_axi.beat_budget = EMBEDDING_BEATS + 9 * HALF_BEATS / HALF_BURSTS - 1;
    start_step(0);
    wait_budget_spent(what);
    plan_write(int'(half_address_after) + 40, issue_ps, perform);
    release_edge = perform + longint'(lead) - half_address_after;
    if (release_edge - 2 <= cycle_at_ps(issue_ps)) begin
      release_beats_at(release_edge, -1, what);
      issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
    end else begin
      issue_at(issue_ps, 1'b1, R_CTRL, C_ABORT, id);
      release_beats_at(release_edge, -1, what);
    end
    apb_wait(id);
    check_planned(perform, what);
    check_axi_drain(what);
    if (beat_take_edge != release_edge)
      fail($sformatf("%s: beat taken on edge %0d, planned %0d", what, beat_take_edge, release_edge));
    if (u_axi.step_bursts != 4 + HALF_BURSTS || u_axi.arvalid_rise_cycle >= perform)
      fail($sformatf("%s: %0d bursts issued, axi_arvalid last rose on edge %0d, the ABORT performed on edge %0d", what,
                     u_axi.step_bursts, u_axi.arvalid_rise_cycle, perform));
    check_first_ended(1'b1, 32'h0, what);
    note($sformatf("%s: %0d bursts issued", what, u_axi.step_bursts));
  endtask

  // END_UTT performed on edge p while the encoder port takes a write on every edge from p - 3 to p + 3: the clear
  // acts on the count from before p, so the writes on p to p + 3 stay counted
  task automatic end_utt_against_enc_writes();
    longint issue_ps;
    longint perform;
    int id;
    logic [31:0] status;
    string what;
    what = "END_UTT against encoder writes on every edge from 3 edges before to 3 edges after it";
    note({"step: ", what});
    end_utterance();
    plan_write(30, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_CTRL, C_END_UTT, id);
    wait_until_edge(perform - 5, what);
    enc_take_edges.delete();
    enc_take_log = 1'b1;
    for (int i = 0; i < 7; i++)
      u_enc.push(9'h0FF, {8{32'hE2D0_0000 + 32'(i)}});
    apb_wait(id);
    check_planned(perform, what);
    enc_write_lines(0, 0);
    enc_take_log = 1'b0;
    if (enc_take_edges.size() != 7 || enc_take_edges[0] != perform - 3 || enc_take_edges[6] != perform + 3)
      fail($sformatf("%s: %0d writes from edge %0d, 7 planned from edge %0d", what, enc_take_edges.size(),
                     enc_take_edges[0], perform - 3));
    reg_expect(R_ENC_WORDS, 32'd4, 32'hFFFF_FFFF, what);

    // a first START that expects the four writes counted
    reg_write(R_ENC_EXPECT, 32'd4);
    u_axi.new_step(10'(start_token), 10'(start_token), 10'(start_token), 10'(start_token));
    u_ctc.arm(0, 1'b0, 16'h0);
    u_enc.expect_open = 1'b0;
    reg_write(R_CTRL, C_START | C_FIRST);
    reg_read(R_STATUS, status);
    if (!status[S_BUSY]) begin
      fail($sformatf("%s: first START with ENC_EXPECT = 4 refused (STATUS 0x%08h)", what, status));
      clear_irq(what);
    end else begin
      reg_write(R_CTRL, C_ABORT);
      check_axi_drain(what);
      check_err(0, what);
    end
    reg_write(R_ENC_EXPECT, 32'h0);
    end_utterance();
  endtask

  // Encoder writes taken on the edge that performs a FIRST START and on the next are stored and counted after the
  // check, and a write offered for the edge after that is not taken. The last two words of the case go there over
  // inverted words, so the results of step 0 show both stored and the inverted write after them not taken.
  task automatic enc_writes_stored_at_first_start();
    longint issue_ps;
    longint perform;
    int id;
    int count;
    int withdrawn_before;
    logic [31:0] status;
    string what;
    what = "encoder writes on and after the FIRST START stored and counted, step 0 against the model";
    note({"step: ", what});
    end_utterance();
    apply_step_regs(0);
    count = u_case.enc_count;
    enc_write_lines(0, count - 2);
    for (int i = count - 2; i < count; i++)
      u_enc.push(u_case.enc[i][264:256], ~u_case.enc[i][255:0]);
    enc_write_lines(0, 0);
    reg_expect(R_ENC_WORDS, 32'(count), 32'h3FF, what);
    reg_write(R_ENC_EXPECT, 32'(count));
    for (int n = 0; n < 4; n++)
      beam_token[n] = 10'(start_token);
    u_axi.new_step(beam_token[0], beam_token[1], beam_token[2], beam_token[3]);
    arm_scorer(0);
    u_enc.expect_open = 1'b0;
    withdrawn_before = u_enc.withdrawn;

    // words taken on p and p + 1, an inverted word offered for p + 2
    plan_write(30, issue_ps, perform);
    issue_at(issue_ps, 1'b1, R_CTRL, 32'(u_case.ctrl(0)), id);
    wait_until_edge(perform - 2, what);
    enc_take_edges.delete();
    enc_take_log = 1'b1;
    u_enc.give_up_cycles = 20;
    u_enc.push(u_case.enc[count - 2][264:256], u_case.enc[count - 2][255:0]);
    u_enc.push(u_case.enc[count - 1][264:256], u_case.enc[count - 1][255:0]);
    u_enc.push(u_case.enc[0][264:256], ~u_case.enc[0][255:0]);
    apb_wait(id);
    start_cycle = clk_cycle;
    irq_rises = 0;
    check_planned(perform, what);
    wait_cycles(40);
    u_enc.give_up_cycles = 0;
    enc_take_log = 1'b0;
    if (enc_take_edges.size() != 2 || enc_take_edges[0] != perform || enc_take_edges[1] != perform + 1
        || u_enc.withdrawn != withdrawn_before + 1)
      fail($sformatf("%s: %0d writes taken from edge %0d, 2 expected on edges %0d and %0d", what,
                     enc_take_edges.size(), enc_take_edges[0], perform, perform + 1));
    reg_expect(R_ENC_WORDS, 32'(count + 2), 32'h3FF, what);
    reg_read(R_STATUS, status);
    if (!status[S_BUSY] || !status[S_UTT_OPEN]) begin
      fail($sformatf("%s: START refused (STATUS 0x%08h)", what, status));
      clear_irq(what);
      end_utterance();
      return;
    end
    utt_open = 1'b1;
    u_enc.expect_closed = 1'b1;
    finish_step(0);
    end_utterance();
  endtask
