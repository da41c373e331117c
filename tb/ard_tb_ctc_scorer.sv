// CTC prefix scorer model
module ard_tb_ctc_scorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [3:0]  cand_index,
  input  logic [9:0]  cand_token,
  output logic        score_valid,
  input  logic        score_ready,
  output logic [3:0]  score_index,
  output logic [23:0] score_value,
  input  logic        surv_valid,
  output logic        surv_ready,
  input  logic [15:0] surv_index
);

  // step plan from the sequencer
  int          cand_count;
  bit          check_candidates;
  logic [3:0]  expect_index [0:15];
  logic [9:0]  expect_token [0:15];
  logic [3:0]  send_index [$];
  logic [23:0] send_value [$];
  logic [3:0]  late_index [$];
  logic [23:0] late_value [$];
  bit          late_go;
  bit          hold_scores;
  bit          early_scores;
  bit          expect_surv;
  logic [15:0] expect_surv_index;
  int          latency;
  int          gap_percent;
  int          cand_ready_percent;
  int          cand_limit;
  int          surv_ready_delay;

  // observations
  longint      cycle;
  int          cands_got;
  int          stray_cands;
  longint      last_cand_cycle;
  bit          cands_done;
  int          scores_sent;
  logic [15:0] offered_mask;
  logic [15:0] answered_mask;
  bit          all_answered;
  longint      complete_cycle;
  bit          surv_pending;
  int          surv_count;
  logic [15:0] surv_got;
  int          merge_cycles;
  int          max_merge_cycles;
  int          merges;
  int          errors;
  int          since_reset;

  // next output values
  logic        next_cand_ready;
  logic        next_score_valid;
  logic [3:0]  next_score_index;
  logic [23:0] next_score_value;
  logic        next_surv_ready;
  int          surv_wait;
  bit          cand_hold;
  logic [3:0]  cand_hold_index;
  logic [9:0]  cand_hold_token;
  bit          surv_hold;
  logic [15:0] surv_hold_index;

  initial begin
    cand_count = 0;
    check_candidates = 1'b1;
    for (int i = 0; i < 16; i++) begin
      expect_index[i] = '0;
      expect_token[i] = '0;
    end
    late_go = 1'b0;
    hold_scores = 1'b0;
    early_scores = 1'b0;
    expect_surv = 1'b0;
    expect_surv_index = '0;
    latency = 100;
    gap_percent = 0;
    cand_ready_percent = 100;
    cand_limit = -1;
    surv_ready_delay = 0;
    cycle = 0;
    cands_got = 0;
    stray_cands = 0;
    last_cand_cycle = 0;
    cands_done = 1'b0;
    scores_sent = 0;
    offered_mask = '0;
    answered_mask = '0;
    all_answered = 1'b0;
    complete_cycle = 0;
    surv_pending = 1'b0;
    surv_count = 0;
    surv_got = '0;
    merge_cycles = 0;
    max_merge_cycles = 0;
    merges = 0;
    errors = 0;
    since_reset = 0;
    cand_ready = 1'b0;
    score_valid = 1'b0;
    score_index = '0;
    score_value = '0;
    surv_ready = 1'b0;
    next_cand_ready = 1'b0;
    next_score_valid = 1'b0;
    next_score_index = '0;
    next_score_value = '0;
    next_surv_ready = 1'b0;
    surv_wait = 0;
    cand_hold = 1'b0;
    cand_hold_index = '0;
    cand_hold_token = '0;
    surv_hold = 1'b0;
    surv_hold_index = '0;
  end

  // report a check failure
  task automatic flag(input string text);
    errors++;
    $display("[%0t] ERROR ctc: %s", $realtime, text);
  endtask

  // begin a step: expected candidates and survivor
  task automatic arm(input int count, input bit surv_expected, input logic [15:0] surv_value);
    cand_count = count;
    expect_surv = surv_expected;
    expect_surv_index = surv_value;
    send_index.delete();
    send_value.delete();
    late_index.delete();
    late_value.delete();
    late_go = 1'b0;
    cands_got = 0;
    stray_cands = 0;
    cands_done = 1'b0;
    scores_sent = 0;
    offered_mask = '0;
    answered_mask = '0;
    all_answered = 1'b0;
    surv_pending = 1'b0;
    surv_count = 0;
    surv_got = '0;
  endtask

  // queue a score for the wait or for the drain
  task automatic add_score(input logic [3:0] index, input logic [23:0] value);
    send_index.push_back(index);
    send_value.push_back(value);
  endtask

  task automatic add_late(input logic [3:0] index, input logic [23:0] value);
    late_index.push_back(index);
    late_value.push_back(value);
  endtask

  // shuffle the queued scores
  task automatic scramble();
    int j;
    logic [3:0] index;
    logic [23:0] value;
    for (int i = send_index.size() - 1; i > 0; i--) begin
      j = $urandom_range(i);
      index = send_index[i];
      send_index[i] = send_index[j];
      send_index[j] = index;
      value = send_value[i];
      send_value[i] = send_value[j];
      send_value[j] = value;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cand_ready <= next_cand_ready;
    score_valid <= next_score_valid;
    score_index <= next_score_index;
    score_value <= next_score_value;
    surv_ready <= next_surv_ready;
  end

  // sample in mid-cycle, decide the next cycle
  always @(negedge clk) begin
    bit may_send;
    if (!rst_n) begin
      send_index.delete();
      send_value.delete();
      late_index.delete();
      late_value.delete();
      cand_hold = 1'b0;
      surv_hold = 1'b0;
      surv_wait = 0;
      next_cand_ready = 1'b0;
      next_score_valid = 1'b0;
      next_surv_ready = 1'b0;
      since_reset = 0;
    end else begin
      if (since_reset < 1000)
        since_reset++;

      // candidate channel
      if (cand_hold && (!cand_valid || cand_index != cand_hold_index || cand_token != cand_hold_token))
        flag("ctc_cand_valid dropped or candidate changed before ctc_cand_ready");
      cand_hold = cand_valid && !cand_ready;
      cand_hold_index = cand_index;
      cand_hold_token = cand_token;
      if (cand_valid && cand_ready) begin
        if (cands_got >= cand_count) begin
          stray_cands++;
          if (check_candidates)
            flag($sformatf("unexpected candidate index %0d token %0d", cand_index, cand_token));
        end else begin
          if (check_candidates && (cand_index != expect_index[cands_got] || cand_token != expect_token[cands_got]))
            flag($sformatf("candidate %0d: index %0d token %0d, expected index %0d token %0d", cands_got,
                           cand_index, cand_token, expect_index[cands_got], expect_token[cands_got]));
          offered_mask[cand_index] = 1'b1;
          cands_got++;
          if (cands_got == cand_count) begin
            cands_done = 1'b1;
            last_cand_cycle = cycle;
          end
        end
      end

      // score channel
      // ready may stay low while the reset release passes the synchronizer
      if (score_valid && !score_ready && since_reset > 8)
        flag("ctc_score_ready low outside reset");
      if (score_valid && score_ready) begin
        scores_sent++;
        if (offered_mask[score_index] && !answered_mask[score_index])
          answered_mask[score_index] = 1'b1;
        if (cands_done && answered_mask == offered_mask && !all_answered) begin
          all_answered = 1'b1;
          complete_cycle = cycle;
        end
      end

      // next score
      // early scores answer each candidate as soon as it has been offered
      if (early_scores)
        may_send = send_index.size() > 0 && offered_mask[send_index[0]] && !hold_scores
                   && $urandom_range(99) >= gap_percent;
      else
        may_send = cands_done && cycle + 1 >= last_cand_cycle + longint'(latency) && !hold_scores
                   && $urandom_range(99) >= gap_percent;
      if (score_valid && !score_ready) begin
        next_score_valid = 1'b1;
      end else if (may_send && send_index.size() > 0) begin
        next_score_valid = 1'b1;
        next_score_index = send_index.pop_front();
        next_score_value = send_value.pop_front();
      end else if (late_go && late_index.size() > 0) begin
        next_score_valid = 1'b1;
        next_score_index = late_index.pop_front();
        next_score_value = late_value.pop_front();
      end else begin
        next_score_valid = 1'b0;
      end

      // survivor channel
      if (surv_hold && (!surv_valid || surv_index != surv_hold_index))
        flag("ctc_surv_valid dropped or survivors changed before ctc_surv_ready");
      surv_hold = surv_valid && !surv_ready;
      surv_hold_index = surv_index;
      if (surv_valid && !surv_pending) begin
        surv_pending = 1'b1;
        surv_wait = surv_ready_delay;
        if (!all_answered) begin
          flag($sformatf("ctc_surv_valid before every offered candidate was scored (answered 0x%04h of 0x%04h)",
                         answered_mask, offered_mask));
        end else begin
          merge_cycles = int'(cycle - complete_cycle);
          merges++;
          if (merge_cycles > max_merge_cycles)
            max_merge_cycles = merge_cycles;
          if (merge_cycles > 9)
            flag($sformatf("ctc_surv_valid %0d cycles after the last needed score, at most 9 allowed", merge_cycles));
        end
      end
      if (surv_valid && surv_ready) begin
        surv_count++;
        surv_got = surv_index;
        surv_pending = 1'b0;
        if (!expect_surv)
          flag($sformatf("unexpected survivor transfer 0x%04h", surv_index));
        else if (surv_count > 1)
          flag($sformatf("second survivor transfer 0x%04h in one step", surv_index));
        else if (surv_index != expect_surv_index)
          flag($sformatf("survivors 0x%04h, expected 0x%04h", surv_index, expect_surv_index));
      end
      if (surv_pending && !surv_ready && surv_wait > 0)
        surv_wait--;
      next_surv_ready = surv_pending ? (surv_wait == 0 && !surv_ready) : (surv_ready_delay == 0);
      // a limit holds the channel once that many candidates are taken
      next_cand_ready = ($urandom_range(99) < cand_ready_percent) && (cand_limit < 0 || cands_got < cand_limit);
    end
  end

endmodule
