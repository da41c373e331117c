// Sousse-ARD top-level testbench
module sousse_ard_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_STATUS = 12'h008;
  localparam logic [11:0] R_ERR = 12'h00C;
  localparam logic [11:0] R_IRQ_EN = 12'h010;
  localparam logic [11:0] R_IRQ_STATUS = 12'h014;
  localparam logic [11:0] R_EBASE = 12'h018;
  localparam logic [11:0] R_WBASE = 12'h01C;
  localparam logic [11:0] R_FRAMES = 12'h020;
  localparam logic [11:0] R_ENC_EXPECT = 12'h024;
  localparam logic [11:0] R_ENC_WORDS = 12'h028;
  localparam logic [11:0] R_WATCHDOG = 12'h02C;
  localparam logic [11:0] R_START_TOKEN = 12'h030;
  localparam logic [11:0] R_LAMBDA = 12'h034;
  localparam logic [11:0] R_STEP_CYCLES = 12'h038;
  localparam logic [11:0] R_MERGE_CYCLES = 12'h03C;
  localparam logic [11:0] R_RQ_Q = 12'h040;
  localparam logic [11:0] R_RQ_VOC = 12'h070;
  localparam logic [11:0] R_BEAM_TOKEN = 12'h080;
  localparam logic [11:0] R_BEAM_SCORE = 12'h090;

  // CTRL and STATUS bits
  localparam logic [31:0] C_START = 32'h1;
  localparam logic [31:0] C_FIRST = 32'h2;
  localparam logic [31:0] C_END_UTT = 32'h4;
  localparam logic [31:0] C_ABORT = 32'h8;
  localparam int S_BUSY = 0;
  localparam int S_UTT_OPEN = 1;
  localparam int S_ENC_ALLOWED = 2;
  localparam int S_DRAINING = 3;
  localparam int S_DONE = 4;
  localparam int S_ABORTED = 5;

  // ERR bits
  localparam logic [31:0] E_AXI = 32'h01;
  localparam logic [31:0] E_SCORE_INDEX = 32'h02;
  localparam logic [31:0] E_WATCHDOG = 32'h04;
  localparam logic [31:0] E_ENC_COUNT = 32'h10;
  localparam logic [31:0] E_BUSY_START = 32'h20;

  // step outcomes in the vectors
  localparam logic [7:0] O_MERGE = 8'h00;
  localparam logic [7:0] O_WATCHDOG = 8'h01;
  localparam logic [7:0] O_REFUSED = 8'h02;

  localparam real APB_PERIOD = 5.0;
  localparam int STEP_BURSTS = 1156;
  localparam longint STEP_BEATS = 32 + 1152 * 16;

  // The port measurement of a step starts after the START write's acknowledge has crossed back and ends after the
  // interrupt synchronizer, so it differs from STEP_CYCLES by a few APB cycles either way.
  localparam int STEP_CYCLE_TOLERANCE = 24;

  // interrupt path behind ERR.WATCHDOG
  localparam int WATCHDOG_TOLERANCE = 40;

  // setup, access and four or five wait states
  localparam int ACCESS_MIN = 6;
  localparam int ACCESS_MAX = 7;

  // clocks and resets
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  real  clk_period;
  real  clk_high;
  real  reset_min_ns;
  longint clk_cycle;

  // ports
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         enc_valid;
  logic         enc_ready;
  logic [8:0]   enc_addr;
  logic [255:0] enc_data;
  logic         ctc_cand_valid;
  logic         ctc_cand_ready;
  logic [3:0]   ctc_cand_index;
  logic [9:0]   ctc_cand_token;
  logic         ctc_score_valid;
  logic         ctc_score_ready;
  logic [3:0]   ctc_score_index;
  logic [23:0]  ctc_score_value;
  logic         ctc_surv_valid;
  logic         ctc_surv_ready;
  logic [15:0]  ctc_surv_index;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sousse_ard dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .enc_valid(enc_valid),
    .enc_ready(enc_ready),
    .enc_addr(enc_addr),
    .enc_data(enc_data),
    .ctc_cand_valid(ctc_cand_valid),
    .ctc_cand_ready(ctc_cand_ready),
    .ctc_cand_index(ctc_cand_index),
    .ctc_cand_token(ctc_cand_token),
    .ctc_score_valid(ctc_score_valid),
    .ctc_score_ready(ctc_score_ready),
    .ctc_score_index(ctc_score_index),
    .ctc_score_value(ctc_score_value),
    .ctc_surv_valid(ctc_surv_valid),
    .ctc_surv_ready(ctc_surv_ready),
    .ctc_surv_index(ctc_surv_index),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ard_tb_apb_master u_apb (
    .pclk(apb_pclk),
    .presetn(apb_presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  ard_tb_axi_slave u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  ard_tb_enc_writer u_enc (
    .clk(clk),
    .rst_n(rst_n),
    .enc_valid(enc_valid),
    .enc_ready(enc_ready),
    .enc_addr(enc_addr),
    .enc_data(enc_data)
  );

  ard_tb_ctc_scorer u_ctc (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(ctc_cand_valid),
    .cand_ready(ctc_cand_ready),
    .cand_index(ctc_cand_index),
    .cand_token(ctc_cand_token),
    .score_valid(ctc_score_valid),
    .score_ready(ctc_score_ready),
    .score_index(ctc_score_index),
    .score_value(ctc_score_value),
    .surv_valid(ctc_surv_valid),
    .surv_ready(ctc_surv_ready),
    .surv_index(ctc_surv_index)
  );

  ard_tb_port_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pready(apb_pready),
    .apb_irq(apb_irq),
    .axi_arvalid(axi_arvalid),
    .axi_rready(axi_rready),
    .enc_ready(enc_ready),
    .ctc_cand_valid(ctc_cand_valid),
    .ctc_score_ready(ctc_score_ready),
    .ctc_surv_valid(ctc_surv_valid)
  );

  ard_tb_case u_case ();

  // run state
  string  test_name;
  int     errors;
  int     max_errors;
  int     lane_mults;
  longint run_limit_cycles;
  int     max_step_cycles;
  int     max_merge_cycles;
  int     merges;
  int     steps_run;
  bit     measure_steps;
  bit     utt_open;
  logic [9:0]  beam_token [0:3];
  logic [31:0] start_token;
  logic [31:0] watchdog_value;
  longint irq_rise_cycle;
  int     irq_rises;
  logic   irq_sampled;
  longint start_cycle;
  logic [31:0] last_rdata;
  bit     last_slverr;
  bit     last_dropped;
  int     access_cycles;

  // step options
  int  option_score_latency;
  int  option_score_gap;
  bit  option_scramble;
  int  option_late_delay;
  bit  option_probe_draining;
  logic [31:0] option_extra_err;
  int  option_outcome;
  int  option_state_step;
  bit  option_drain_extras;
  bit  option_done_cleared;
  logic [31:0] status_before;
  logic [31:0] last_status;

  // core clock from +period_ns, APB clock at 5 ns with an offset phase
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_high);
      clk = 1'b1;
      #(clk_period - clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(1.3);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // interrupt rise time in core cycles
  always @(negedge clk) begin
    if (apb_irq && !irq_sampled) begin
      irq_rise_cycle = clk_cycle;
      irq_rises++;
    end
    irq_sampled = apb_irq;
  end

  // reporting

  task automatic fail(input string text);
    errors++;
    $display("[%0t] ERROR %s: %s", $realtime, test_name, text);
  endtask

  task automatic note(input string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  function automatic int total_errors();
    return errors + u_axi.errors + u_ctc.errors + u_enc.errors + u_check.errors + u_case.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    note($sformatf("%0d steps, %0d merges, %0d core cycles, %0d errors", steps_run, merges, clk_cycle, total));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", total, test_name);
    end
    $finish;
  endtask

  // run watchdog
  initial begin
    #1;
    while (clk_cycle < run_limit_cycles)
      #(clk_period * 1000.0);
    fail($sformatf("run watchdog: still running after %0d core cycles (APB requests %0d, done %0d)", run_limit_cycles,
                   u_apb.request_count, u_apb.done_count));
    finish_run();
  end

  // stop early on a flood of errors
  always @(negedge clk)
    if (total_errors() > max_errors) begin
      fail("too many errors, run stopped");
      finish_run();
    end

  // APB access

  // queue one access in the master; it starts at the next APB edge
  task automatic apb_issue(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output int id);
    u_apb.request(write, addr, wdata, id);
  endtask

  // wait for an access to end; returns at the completing edge (a hang ends at the run watchdog)
  task automatic apb_wait(input int id);
    while (u_apb.done_count != id)
      @(negedge apb_pclk);
    @(posedge apb_pclk);
    last_rdata = u_apb.result_rdata;
    last_slverr = u_apb.result_slverr;
    last_dropped = u_apb.result_dropped;
    access_cycles = u_apb.result_cycles;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int id;
    @(posedge apb_pclk);
    apb_issue(write, addr, wdata, id);
    apb_wait(id);
  endtask

  // keep the models' view of written registers
  task automatic track_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == R_EBASE)
      u_axi.ebase = data & 32'hFFFF_FF00;
    if (addr == R_WBASE)
      u_axi.wbase = data & 32'hFFFF_FF00;
    if (addr == R_START_TOKEN)
      start_token = data & 32'h3FF;
    if (addr == R_WATCHDOG)
      watchdog_value = data & 32'hFF_FFFF;
  endtask

  // register server: every register access runs in this one process, so the simulator compiles it once
  localparam int REG_WRITE = 0;
  localparam int REG_READ = 1;
  localparam int REG_EXPECT = 2;

  int          reg_request;
  int          reg_done;
  int          reg_kind;
  logic [11:0] reg_addr;
  logic [31:0] reg_data;
  logic [31:0] reg_mask;
  string       reg_what;
  logic [31:0] reg_result;
  longint      reg_done_cycle;
  bit          reg_irq_after;
  bit          reg_last_write;

  initial begin
    reg_request = 0;
    reg_done = 0;
    reg_kind = 0;
    reg_addr = '0;
    reg_data = '0;
    reg_mask = '0;
    reg_what = "";
    reg_result = '0;
    reg_done_cycle = 0;
    reg_irq_after = 1'b0;
    reg_last_write = 1'b0;
    forever begin
      while (reg_request == reg_done)
        @(negedge apb_pclk);
      apb_access(reg_kind == REG_WRITE, reg_addr, reg_data);
      reg_done_cycle = clk_cycle;
      reg_result = last_rdata;
      reg_last_write = reg_kind == REG_WRITE;
      if (last_slverr || last_dropped)
        fail($sformatf("access %0d to 0x%03h: pslverr %0d dropped %0d", reg_kind, reg_addr, last_slverr, last_dropped));
      else if (access_cycles < ACCESS_MIN || access_cycles > ACCESS_MAX)
        fail($sformatf("access to 0x%03h took %0d APB cycles, %0d to %0d expected", reg_addr, access_cycles,
                       ACCESS_MIN, ACCESS_MAX));

      // sample the interrupt in the first cycle after a write
      @(negedge apb_pclk);
      reg_irq_after = apb_irq;
      if (reg_kind == REG_WRITE)
        track_write(reg_addr, reg_data);
      if (reg_kind == REG_EXPECT && (last_rdata & reg_mask) !== (reg_data & reg_mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", reg_what, reg_addr,
                       last_rdata, reg_data, reg_mask));
      reg_done = reg_request;
    end
  end

  task automatic reg_call(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask);
    reg_kind = kind;
    reg_addr = addr;
    reg_data = data;
    reg_mask = mask;
    reg_request++;
    while (reg_done != reg_request)
      @(negedge apb_pclk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_call(REG_WRITE, addr, data, 32'h0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_call(REG_READ, addr, 32'h0, 32'h0);
    data = reg_result;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    reg_what = what;
    reg_call(REG_EXPECT, addr, expected, mask);
  endtask

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // poll STATUS until the bit reads the value
  task automatic wait_status_body(input int bit_index, input bit value, input int limit_cycles, input string what);
    logic [31:0] status;
    longint limit;
    limit = clk_cycle + longint'(limit_cycles);
    reg_read(R_STATUS, status);
    while (status[bit_index] != value && clk_cycle < limit) begin
      wait_cycles(32);
      reg_read(R_STATUS, status);
    end
    if (status[bit_index] != value)
      fail($sformatf("%s: STATUS[%0d] still %0d after %0d cycles (STATUS 0x%08h)", what, bit_index, !value,
                     limit_cycles, status));
    last_status = status;
  endtask

  // after the write that clears the last cause, apb_irq is low in the first cycle after the write
  task automatic check_irq_falls(input string what, input bit after_write);
    if (after_write && (!reg_last_write || reg_irq_after))
      fail($sformatf("%s: apb_irq high in the first APB cycle after the clearing write", what));
    @(negedge apb_pclk);
    if (apb_irq)
      fail($sformatf("%s: apb_irq high with every cause cleared", what));
  endtask

  // read ERR, compare, clear what was read
  task automatic check_err_body(input logic [31:0] expected, input string what);
    logic [31:0] err;
    reg_read(R_ERR, err);
    if (err !== expected)
      fail($sformatf("%s: ERR 0x%02h, expected 0x%02h", what, err, expected));
    if (err != 0)
      reg_write(R_ERR, err);
  endtask

  // clear every interrupt source and check the line falls
  task automatic clear_irq_body(input string what);
    logic [31:0] err;
    logic [31:0] irq_status;
    reg_read(R_ERR, err);
    reg_read(R_IRQ_STATUS, irq_status);
    if (err != 0)
      reg_write(R_ERR, err);
    if (irq_status != 0)
      reg_write(R_IRQ_STATUS, irq_status);
    check_irq_falls(what, err != 0 || irq_status != 0);
  endtask

  // resets

  // a core reset closes the utterance
  task automatic core_reset_flags();
    utt_open = 1'b0;
    u_enc.expect_closed = 1'b0;
    u_enc.expect_open = 1'b0;
  endtask

  task automatic core_reset_pulse(input real low_ns);
    core_reset_flags();
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real low_ns);
    apb_presetn = 1'b0;
    #(low_ns);
    apb_presetn = 1'b1;
  endtask

  // wait until the bridge answers without pslverr
  task automatic wait_core_ready(input string what);
    int tries;
    tries = 0;
    u_enc.expect_open = 1'b0;
    do begin
      apb_access(1'b0, R_ID, 32'h0);
      tries++;
      if (!last_slverr && !last_dropped && last_rdata[31:8] !== 24'h5AD001)
        fail($sformatf("%s: ID reads 0x%08h with pslverr 0", what, last_rdata));
      if (last_slverr && last_rdata !== 32'h0)
        fail($sformatf("%s: pslverr with read data 0x%08h, 0 expected", what, last_rdata));
    end while ((last_slverr || last_dropped) && tries < 200);
    if (last_slverr || last_dropped)
      fail($sformatf("%s: bridge still answers pslverr after 200 accesses", what));
    wait_cycles(8);
  endtask

  // registers at reset values
  task automatic check_reset_values_body(input string what, input int enc_words);
    reg_expect(R_ID, 32'h5AD0_0100 + 32'(lane_mults), 32'hFFFF_FFFF, {what, " ID"});
    reg_expect(R_STATUS, 32'h0000_0004, 32'h0000_1F3F, {what, " STATUS"});
    reg_expect(R_ERR, 32'h0, 32'h3F, {what, " ERR"});
    reg_expect(R_IRQ_EN, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_EN"});
    reg_expect(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    reg_expect(R_EBASE, 32'h0, 32'hFFFF_FFFF, {what, " EBASE"});
    reg_expect(R_WBASE, 32'h0, 32'hFFFF_FFFF, {what, " WBASE"});
    reg_expect(R_FRAMES, 32'h0, 32'hFFFF_FFFF, {what, " FRAMES"});
    reg_expect(R_ENC_EXPECT, 32'h0, 32'hFFFF_FFFF, {what, " ENC_EXPECT"});
    reg_expect(R_ENC_WORDS, 32'(enc_words), 32'hFFFF_FFFF, {what, " ENC_WORDS"});
    reg_expect(R_WATCHDOG, 32'h0000_FFFF, 32'hFFFF_FFFF, {what, " WATCHDOG"});
    reg_expect(R_START_TOKEN, 32'h0, 32'hFFFF_FFFF, {what, " START_TOKEN"});
    reg_expect(R_LAMBDA, 32'h0000_8080, 32'hFFFF_FFFF, {what, " LAMBDA"});
    for (int i = 0; i < 13; i++)
      reg_expect(R_RQ_Q + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("%s RQ %0d", what, i));
    utt_open = 1'b0;
    u_enc.expect_closed = 1'b0;
    u_enc.expect_open = 1'b1;
    start_token = 0;
    watchdog_value = 32'hFFFF;
    u_axi.ebase = 0;
    u_axi.wbase = 0;
  endtask

  // both resets from time zero, released apart
  task automatic power_on_body();
    int order;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(reset_min_ns + 7.0);
    order = $urandom_range(1);
    if (order == 0) begin
      rst_n = 1'b1;
      #(real'($urandom_range(3000)) / 1000.0);
      apb_presetn = 1'b1;
    end else begin
      apb_presetn = 1'b1;
      #(real'($urandom_range(3000)) / 1000.0);
      rst_n = 1'b1;
    end
    wait_core_ready("power-on");
    read_id();
    check_reset_values_body("power-on", 0);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(R_ID, id);
    if (id[31:8] !== 24'h5AD001 || id[7:0] < 6 || id[7:0] > 12)
      fail($sformatf("ID reads 0x%08h, expected 0x5AD001 followed by M in 6..12", id));
    lane_mults = int'(id[7:0]);
  endtask

  // case setup

  task automatic apply_step_regs_body(input int s);
    for (int i = 0; i < u_case.reg_count; i++)
      if (int'(u_case.regs[i][51:44]) == s)
        reg_write(u_case.regs[i][43:32], u_case.regs[i][31:0]);
  endtask

  // queue encoder lines and wait for them to drain
  task automatic enc_write_lines(input int first, input int count);
    longint limit;
    for (int i = first; i < first + count; i++)
      u_enc.push(u_case.enc[i][264:256], u_case.enc[i][255:0]);
    limit = clk_cycle + 40 * u_enc.queue_addr.size() + 1000;
    while (!u_enc.idle() && clk_cycle < limit)
      wait_cycles(16);
    if (!u_enc.idle())
      fail($sformatf("encoder writes not taken: %0d left", u_enc.queue_addr.size()));
    wait_cycles(4);
  endtask

  task automatic set_utterance_closed();
    utt_open = 1'b0;
    u_enc.expect_closed = 1'b0;
    wait_cycles(8);
    u_enc.expect_open = 1'b1;
  endtask

  task automatic end_utterance_body();
    u_enc.expect_closed = 1'b0;
    reg_write(R_CTRL, C_END_UTT);
    set_utterance_closed();
    reg_expect(R_ENC_WORDS, 32'h0, 32'h3FF, "END_UTT clears ENC_WORDS");
  endtask

  // load a case, close any utterance, write config and the encoder memory
  task automatic case_begin_body(input string name, input int enc_lines);
    int accepted_before;
    u_case.load(name);
    if (enc_lines < 0)
      enc_lines = u_case.enc_count;
    end_utterance_body();
    apply_step_regs_body(0);
    accepted_before = u_enc.accepted;
    enc_write_lines(0, enc_lines);
    if (u_enc.accepted - accepted_before != enc_lines)
      fail($sformatf("encoder port took %0d writes, %0d offered", u_enc.accepted - accepted_before, enc_lines));
    reg_expect(R_ENC_WORDS, 32'(enc_lines > 1023 ? 1023 : enc_lines), 32'h3FF, "ENC_WORDS after the encoder writes");
    for (int n = 0; n < 4; n++)
      beam_token[n] = 10'(start_token);
  endtask

  // one step from the vectors

  task automatic default_options();
    option_score_latency = 100;
    option_score_gap = 0;
    option_scramble = 1'b0;
    option_late_delay = 50;
    option_probe_draining = 1'b1;
    option_extra_err = 0;
    option_outcome = -1;
    option_state_step = -1;
    option_drain_extras = 1'b0;
    option_done_cleared = 1'b0;
    u_axi.first_latency = 64;
    u_axi.gap_percent = 0;
    u_axi.arready_percent = 100;
    u_axi.error_burst = -1;
    u_ctc.gap_percent = 0;
    u_ctc.cand_ready_percent = 100;
    u_ctc.cand_limit = -1;
    u_ctc.surv_ready_delay = 0;
    u_ctc.hold_scores = 1'b0;
    u_ctc.early_scores = 1'b0;
  endtask

  // outcome of step s, which a test may override
  function automatic logic [7:0] step_outcome(input int s);
    return option_outcome >= 0 ? 8'(option_outcome) : u_case.outcome(s);
  endfunction

  // step whose beam state and TOKEN_POS hold after step s
  function automatic int state_step(input int s);
    return option_state_step >= 0 ? option_state_step : s;
  endfunction

  // arm the scorer with the candidates and scores of step s
  task automatic arm_scorer(input int s);
    int cand_total;
    int score_total;
    int late_total;
    cand_total = u_case.cand_count(s);
    score_total = u_case.score_count(s);
    late_total = u_case.late_count(s);
    u_ctc.arm(cand_total, step_outcome(s) == O_MERGE, u_case.surv[s]);
    for (int i = 0; i < cand_total; i++) begin
      u_ctc.expect_index[i] = u_case.cand[16 * s + i][27:24];
      u_ctc.expect_token[i] = u_case.cand[16 * s + i][9:0];
    end
    for (int i = 0; i < score_total; i++)
      u_ctc.add_score(u_case.score[32 * s + i][27:24], u_case.score[32 * s + i][23:0]);
    for (int i = score_total; i < score_total + late_total; i++)
      u_ctc.add_late(u_case.score[32 * s + i][27:24], u_case.score[32 * s + i][23:0]);
    if (option_scramble && score_total == cand_total && late_total == 0)
      u_ctc.scramble();
    u_ctc.latency = option_score_latency;
    u_ctc.gap_percent = option_score_gap;
  endtask

  // arm the models with step s and write CTRL
  task automatic start_step_body(input int s);
    logic [7:0] ctrl;
    ctrl = u_case.ctrl(s);
    if (ctrl[1])
      for (int n = 0; n < 4; n++)
        beam_token[n] = 10'(start_token);
    u_axi.new_step(beam_token[0], beam_token[1], beam_token[2], beam_token[3]);
    arm_scorer(s);
    reg_read(R_STATUS, status_before);
    if (ctrl[1])
      u_enc.expect_open = 1'b0;
    reg_write(R_CTRL, 32'(ctrl));
    start_cycle = reg_done_cycle;
    irq_rises = 0;
    if (ctrl[1] && step_outcome(s) != O_REFUSED) begin
      utt_open = 1'b1;
      wait_cycles(4);
      u_enc.expect_closed = 1'b1;
    end else if (ctrl[1]) begin
      u_enc.expect_open = !utt_open;
    end
  endtask

  // wait for the outcome of step s and check everything visible
  task automatic finish_step_body(input int s);
    logic [7:0] outcome;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] err;
    logic [31:0] irq_status;
    logic [31:0] expected_err;
    int state;
    int cand_total;
    int port_cycles;
    int reg_cycles;
    int merge_reg;
    longint limit;
    int rises_before;
    bit irq_was_low;
    longint irq_delay;
    outcome = step_outcome(s);
    state = state_step(s);
    cand_total = u_case.cand_count(s);
    expected_err = (option_outcome == int'(O_WATCHDOG) ? E_WATCHDOG : 32'(u_case.err_bits(s))) | option_extra_err;
    port_cycles = -1;

    // merge: survivors, then BUSY low together with the new state
    if (outcome == O_MERGE) begin
      limit = clk_cycle + 400000;
      while (u_ctc.surv_count == 0 && clk_cycle < limit)
        wait_cycles(64);
      if (u_ctc.surv_count == 0) begin
        fail($sformatf("step %0d: no survivor transfer (%0d of %0d candidates, %0d scores sent)", s,
                       u_ctc.cands_got, cand_total, u_ctc.scores_sent));
        finish_run();
      end
      wait_status_body(S_BUSY, 1'b0, 20000, $sformatf("step %0d end", s));
      if (last_status[12:8] != 5'(u_case.token_pos(state)) || !last_status[S_DONE])
        fail($sformatf("step %0d: first STATUS with BUSY low is 0x%08h, TOKEN_POS %0d and DONE expected with it", s,
                       last_status, u_case.token_pos(state)));
      // a DONE cleared as it was set may give the interrupt line no pulse at all
      limit = clk_cycle + 200;
      while (irq_rises == 0 && clk_cycle < limit && !option_done_cleared)
        wait_cycles(1);
      if (irq_rises == 0 && !option_done_cleared)
        fail($sformatf("step %0d: apb_irq did not rise at the end of the step", s));
      else if (expected_err == 0 && !option_done_cleared)
        port_cycles = int'(irq_rise_cycle - start_cycle);
    end

    // watchdog: no merge, START refused while draining, late scores drained
    if (outcome == O_WATCHDOG) begin
      limit = clk_cycle + 400000;
      while (!u_ctc.cands_done && clk_cycle < limit)
        wait_cycles(64);
      if (!u_ctc.cands_done) begin
        fail($sformatf("step %0d: %0d of %0d candidates", s, u_ctc.cands_got, cand_total));
        finish_run();
      end
      rises_before = irq_rises;
      irq_was_low = !irq_sampled;
      limit = u_ctc.last_cand_cycle + longint'(watchdog_value) - 40;
      while (clk_cycle < limit)
        wait_cycles(16);
      reg_read(R_ERR, data);
      if (data[2])
        fail($sformatf("step %0d: ERR.WATCHDOG set %0d cycles after the last candidate, WATCHDOG is %0d", s,
                       clk_cycle - u_ctc.last_cand_cycle, watchdog_value));
      limit = u_ctc.last_cand_cycle + longint'(watchdog_value) + 200;
      while (!data[2] && clk_cycle < limit) begin
        wait_cycles(8);
        reg_read(R_ERR, data);
      end
      if (!data[2]) begin
        fail($sformatf("step %0d: no ERR.WATCHDOG %0d cycles after the last candidate", s,
                       clk_cycle - u_ctc.last_cand_cycle));
      end else if (irq_was_low) begin
        limit = clk_cycle + 100;
        while (irq_rises == rises_before && clk_cycle < limit)
          wait_cycles(1);
        irq_delay = irq_rise_cycle - u_ctc.last_cand_cycle;
        if (irq_rises == rises_before)
          fail($sformatf("step %0d: apb_irq did not rise on ERR.WATCHDOG", s));
        else if (irq_delay <= longint'(watchdog_value) || irq_delay > longint'(watchdog_value) + longint'(WATCHDOG_TOLERANCE))
          fail($sformatf("step %0d: watchdog interrupt %0d cycles after the last candidate, WATCHDOG is %0d", s,
                         irq_delay, watchdog_value));
        else
          note($sformatf("step %0d: watchdog interrupt %0d cycles after the last candidate (WATCHDOG %0d)", s,
                         irq_delay, watchdog_value));
      end
      reg_read(R_STATUS, status);
      if (status[S_BUSY] || status[S_DONE] || status[S_ABORTED])
        fail($sformatf("step %0d: STATUS 0x%08h after the watchdog, BUSY, DONE and ABORTED low expected", s, status));
      if (u_case.late_count(s) > 0) begin
        if (!status[S_DRAINING])
          fail($sformatf("step %0d: DRAINING low with scores outstanding (STATUS 0x%08h)", s, status));
        if (option_probe_draining)
          probe_start_refused_body($sformatf("step %0d drain", s));
        if (option_drain_extras) begin
          reg_write(R_CTRL, C_ABORT);
          reg_read(R_STATUS, status);
          if (!status[S_DRAINING] || status[S_ABORTED])
            fail($sformatf("step %0d: ABORT in a score drain acted (STATUS 0x%08h)", s, status));
          u_ctc.late_index.push_front(u_case.score[32 * s][27:24]);
          u_ctc.late_value.push_front(24'h7FFFFF);
        end
      end
      wait_cycles(option_late_delay);
      u_ctc.late_go = 1'b1;
      wait_status_body(S_DRAINING, 1'b0, 20000, $sformatf("step %0d score drain", s));
      if (u_ctc.late_index.size() != 0 || u_ctc.send_index.size() != 0)
        fail($sformatf("step %0d: DRAINING fell with %0d scores unsent", s,
                       u_ctc.late_index.size() + u_ctc.send_index.size()));
    end

    // refused: nothing moves
    if (outcome == O_REFUSED) begin
      wait_cycles(300);
      if (u_ctc.cands_got != 0 || u_ctc.stray_cands != 0 || u_axi.step_bursts != 0)
        fail($sformatf("step %0d: refused START moved: %0d candidates, %0d bursts", s,
                       u_ctc.cands_got + u_ctc.stray_cands, u_axi.step_bursts));
    end

    // status
    reg_read(R_STATUS, status);
    if (status[S_BUSY] || status[S_DRAINING] || status[12:8] != 5'(u_case.token_pos(state))
        || status[S_UTT_OPEN] != utt_open || status[S_ENC_ALLOWED] != !utt_open)
      fail($sformatf("step %0d: STATUS 0x%08h, expected BUSY 0 DRAINING 0 UTT_OPEN %0d TOKEN_POS %0d", s, status,
                     utt_open, u_case.token_pos(state)));
    if (outcome == O_MERGE && (!status[S_DONE] || status[S_ABORTED]))
      fail($sformatf("step %0d: STATUS 0x%08h, DONE 1 and ABORTED 0 expected after a completed step", s, status));
    if (outcome == O_REFUSED && status[5:4] != status_before[5:4])
      fail($sformatf("step %0d: refused START changed STATUS from 0x%08h to 0x%08h", s, status_before, status));

    // beams
    for (int n = 0; n < 4; n++) begin
      reg_expect(R_BEAM_TOKEN + 12'(4 * n), u_case.beam[4 * state + n][63:32], 32'hFFFF_FFFF,
                 $sformatf("step %0d BEAM_TOKEN[%0d]", s, n));
      reg_expect(R_BEAM_SCORE + 12'(4 * n), u_case.beam[4 * state + n][31:0], 32'hFFFF_FFFF,
                 $sformatf("step %0d BEAM_SCORE[%0d]", s, n));
      beam_token[n] = u_case.beam[4 * state + n][41:32];
    end

    // weight stream of a step that ran
    if (outcome != O_REFUSED && (u_axi.step_bursts != STEP_BURSTS || u_axi.step_beats != STEP_BEATS))
      fail($sformatf("step %0d: %0d bursts and %0d beats, expected %0d and %0d", s, u_axi.step_bursts,
                     u_axi.step_beats, STEP_BURSTS, STEP_BEATS));
    if (u_axi.outstanding != 0)
      fail($sformatf("step %0d: %0d bursts outstanding at the end of the step", s, u_axi.outstanding));

    // cycle counts
    if (outcome == O_MERGE) begin
      merges++;
      reg_read(R_STEP_CYCLES, data);
      reg_cycles = int'(data[23:0]);
      reg_read(R_MERGE_CYCLES, data);
      merge_reg = int'(data);
      if (merge_reg != u_ctc.merge_cycles)
        fail($sformatf("step %0d: MERGE_CYCLES %0d, %0d measured at the ports", s, merge_reg, u_ctc.merge_cycles));
      if (u_ctc.merge_cycles > max_merge_cycles)
        max_merge_cycles = u_ctc.merge_cycles;
      // the bound holds with the nominal slave and scorer latencies of the measured runs
      if (measure_steps && reg_cycles * lane_mults > 416000)
        fail($sformatf("step %0d: %0d cycles at M = %0d, over the bound of %0d", s, reg_cycles, lane_mults,
                       416000 / lane_mults));
      if (port_cycles >= 0) begin
        if (port_cycles - reg_cycles > STEP_CYCLE_TOLERANCE || reg_cycles - port_cycles > STEP_CYCLE_TOLERANCE)
          fail($sformatf("step %0d: STEP_CYCLES %0d, %0d measured at the ports (tolerance %0d)", s, reg_cycles,
                         port_cycles, STEP_CYCLE_TOLERANCE));
        if (measure_steps && port_cycles > max_step_cycles)
          max_step_cycles = port_cycles;
      end
      note($sformatf("step %0d merged: survivors 0x%04h, %0d cycles at the ports, STEP_CYCLES %0d, merge %0d cycles",
                     s, u_ctc.surv_got, port_cycles, reg_cycles, u_ctc.merge_cycles));
    end else begin
      if (outcome == O_WATCHDOG)
        note($sformatf("step %0d watchdog end checked, TOKEN_POS %0d", s, u_case.token_pos(state)));
      else
        note($sformatf("step %0d refusal checked, TOKEN_POS %0d", s, u_case.token_pos(state)));
    end

    // errors and interrupt status, then the line falls with the last clearing write
    reg_read(R_ERR, err);
    if (err !== expected_err)
      fail($sformatf("step %0d: ERR 0x%02h, expected 0x%02h", s, err, expected_err));
    reg_read(R_IRQ_STATUS, irq_status);
    if (irq_status !== 32'(outcome == O_MERGE && !option_done_cleared))
      fail($sformatf("step %0d: IRQ_STATUS 0x%08h, expected 0x%08h", s, irq_status,
                     32'(outcome == O_MERGE && !option_done_cleared)));
    if (err != 0)
      reg_write(R_ERR, err);
    if (irq_status != 0)
      reg_write(R_IRQ_STATUS, irq_status);
    check_irq_falls($sformatf("step %0d", s), err != 0 || irq_status != 0);
    steps_run++;
  endtask

  // command server: long sequences run in this one process, so the simulator compiles them once

  localparam int CMD_START_STEP = 1;
  localparam int CMD_FINISH_STEP = 2;
  localparam int CMD_CASE_BEGIN = 3;
  localparam int CMD_CHECK_RESET = 4;
  localparam int CMD_POWER_ON = 5;
  localparam int CMD_WAIT_STATUS = 6;
  localparam int CMD_CHECK_ERR = 7;
  localparam int CMD_CLEAR_IRQ = 8;
  localparam int CMD_STEP_REGS = 9;
  localparam int CMD_END_UTT = 10;
  localparam int CMD_PROBE_START = 11;
  localparam int CMD_AXI_DRAIN = 12;
  localparam int CMD_CHECK_BEAMS = 13;

  int    command_request;
  int    command_done;
  int    command_code;
  int    command_arg;
  int    command_arg2;
  int    command_arg3;
  string command_text;

  task automatic call(input int code, input int arg, input string text);
    call3(code, arg, 0, 0, text);
  endtask

  task automatic call3(input int code, input int arg, input int arg2, input int arg3, input string text);
    command_code = code;
    command_arg = arg;
    command_arg2 = arg2;
    command_arg3 = arg3;
    command_text = text;
    command_request++;
    while (command_done != command_request)
      @(posedge clk);
  endtask

  initial begin
    command_request = 0;
    command_done = 0;
    command_code = 0;
    command_arg = 0;
    command_arg2 = 0;
    command_arg3 = 0;
    command_text = "";
    forever begin
      while (command_request == command_done)
        @(negedge clk);
      case (command_code)
        CMD_START_STEP: start_step_body(command_arg);
        CMD_FINISH_STEP: finish_step_body(command_arg);
        CMD_CASE_BEGIN: case_begin_body(command_text, command_arg);
        CMD_CHECK_RESET: check_reset_values_body(command_text, command_arg);
        CMD_POWER_ON: power_on_body();
        CMD_WAIT_STATUS: wait_status_body(command_arg, command_arg2[0], command_arg3, command_text);
        CMD_CHECK_ERR: check_err_body(32'(command_arg), command_text);
        CMD_CLEAR_IRQ: clear_irq_body(command_text);
        CMD_STEP_REGS: apply_step_regs_body(command_arg);
        CMD_END_UTT: end_utterance_body();
        CMD_PROBE_START: probe_start_refused_body(command_text);
        CMD_AXI_DRAIN: check_axi_drain_body(command_text);
        CMD_CHECK_BEAMS: check_beams_unchanged_body(command_arg, command_text);
        default: fail($sformatf("unknown command %0d", command_code));
      endcase
      command_done = command_request;
    end
  end

  task automatic start_step(input int s);
    call(CMD_START_STEP, s, "");
  endtask

  task automatic finish_step(input int s);
    call(CMD_FINISH_STEP, s, "");
  endtask

  task automatic case_begin(input string name, input int enc_lines);
    call(CMD_CASE_BEGIN, enc_lines, name);
  endtask

  task automatic check_reset_values(input string what, input int enc_words);
    call(CMD_CHECK_RESET, enc_words, what);
  endtask

  task automatic power_on();
    call(CMD_POWER_ON, 0, "");
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit_cycles, input string what);
    call3(CMD_WAIT_STATUS, bit_index, int'(value), limit_cycles, what);
  endtask

  task automatic check_err(input logic [31:0] expected, input string what);
    call(CMD_CHECK_ERR, int'(expected), what);
  endtask

  task automatic clear_irq(input string what);
    call(CMD_CLEAR_IRQ, 0, what);
  endtask

  task automatic apply_step_regs(input int s);
    call(CMD_STEP_REGS, s, "");
  endtask

  task automatic end_utterance();
    call(CMD_END_UTT, 0, "");
  endtask

  task automatic probe_start_refused(input string what);
    call(CMD_PROBE_START, 0, what);
  endtask

  task automatic check_axi_drain(input string what);
    call(CMD_AXI_DRAIN, 0, what);
  endtask

  task automatic check_beams_unchanged(input int s, input string what);
    call(CMD_CHECK_BEAMS, s, what);
  endtask

  task automatic run_step(input int s);
    if (s > 0)
      apply_step_regs(s);
    start_step(s);
    finish_step(s);
  endtask

  // a START while draining is refused and starts nothing
  task automatic probe_start_refused_body(input string what);
    logic [31:0] err;
    int bursts;
    int cands;
    bursts = u_axi.step_bursts;
    cands = u_ctc.cands_got + u_ctc.stray_cands;
    reg_write(R_CTRL, C_START);
    reg_read(R_ERR, err);
    if (!err[5])
      fail($sformatf("%s: START while draining not refused (ERR 0x%02h)", what, err));
    else
      reg_write(R_ERR, E_BUSY_START);
    wait_cycles(200);
    if (u_axi.step_bursts != bursts || u_ctc.cands_got + u_ctc.stray_cands != cands)
      fail($sformatf("%s: refused START moved the ports", what));
  endtask

  // tests
  `include "ard_tb_tests.svh"

  // main

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_cycle = 0;
    errors = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 40;
    lane_mults = 8;
    max_step_cycles = 0;
    max_merge_cycles = 0;
    merges = 0;
    steps_run = 0;
    measure_steps = 1'b0;
    utt_open = 1'b0;
    start_token = 0;
    watchdog_value = 32'hFFFF;
    irq_rise_cycle = 0;
    irq_rises = 0;
    irq_sampled = 1'b0;
    start_cycle = 0;
    last_rdata = '0;
    last_slverr = 1'b0;
    last_dropped = 1'b0;
    access_cycles = 0;
    for (int n = 0; n < 4; n++)
      beam_token[n] = '0;
    run_limit_cycles = 3_000_000;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1;
    reset_min_ns = 32.0 * clk_period > 8.0 * APB_PERIOD ? 32.0 * clk_period : 8.0 * APB_PERIOD;
    default_options();
    u_axi.load("tests/cases/common/");
    note($sformatf("core clock %0.3f ns, APB clock %0.1f ns, minimum reset %0.1f ns", clk_period, APB_PERIOD,
                   reset_min_ns));
    case (test_name)
      "workload": test_workload();
      "full_utterance": test_full_utterance();
      "resets": test_resets();
      "axi_faults": test_axi_faults();
      "ctc_faults": test_ctc_faults();
      "encoder": test_encoder();
      "config": test_config();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (merges > 0)
      $display("FIGURE merge_cycles %0d", max_merge_cycles);
    finish_run();
  end

endmodule
