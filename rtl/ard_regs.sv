// Core register file

module ard_regs
  import ard_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_sync,
  input  logic              apb_rst_sync,
  input  logic              req_write,
  input  logic [11:2]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       rdata,
  output logic              irq,

  input  logic              sts_busy,
  input  logic              sts_utt_open,
  input  logic              sts_draining,
  input  logic              sts_done,
  input  logic              sts_aborted,
  input  logic [4:0]        sts_token_pos,
  input  logic [39:0]       beam_token,
  input  logic [95:0]       beam_score,
  input  logic [23:0]       step_cycles,
  input  logic [7:0]        merge_cycles,
  input  logic [9:0]        enc_words,
  input  logic              evt_done,
  input  logic              err_axi,
  input  logic              err_score_index,
  input  logic              err_watchdog,
  input  logic              err_cache_full,
  input  logic              err_enc_count,
  input  logic              err_busy_start,

  output logic              cmd_start,
  output logic              cmd_first,
  output logic              cmd_end_utt,
  output logic              cmd_abort,
  output logic [31:8]       cfg_ebase,
  output logic [31:8]       cfg_wbase,
  output logic [6:0]        cfg_frames,
  output logic [9:0]        cfg_enc_expect,
  output logic [23:0]       cfg_watchdog,
  output logic [9:0]        cfg_start_token,
  output logic [15:0]       cfg_lambda,
  output logic [12:0][20:0] cfg_rq
);

  localparam logic [31:0] ID_VALUE = 32'h5AD00100 + ARD_LANE_MULTS;

  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_CTRL = 10'h001;
  localparam logic [11:2] ADDR_STATUS = 10'h002;
  localparam logic [11:2] ADDR_ERR = 10'h003;
  localparam logic [11:2] ADDR_IRQ_EN = 10'h004;
  localparam logic [11:2] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [11:2] ADDR_EBASE = 10'h006;
  localparam logic [11:2] ADDR_WBASE = 10'h007;
  localparam logic [11:2] ADDR_FRAMES = 10'h008;
  localparam logic [11:2] ADDR_ENC_EXPECT = 10'h009;
  localparam logic [11:2] ADDR_ENC_WORDS = 10'h00A;
  localparam logic [11:2] ADDR_WATCHDOG = 10'h00B;
  localparam logic [11:2] ADDR_START_TOKEN = 10'h00C;
  localparam logic [11:2] ADDR_LAMBDA = 10'h00D;
  localparam logic [11:2] ADDR_STEP_CYCLES = 10'h00E;
  localparam logic [11:2] ADDR_MERGE_CYCLES = 10'h00F;
  localparam logic [11:2] ADDR_RQ_FIRST = 10'h010;
  localparam logic [11:2] ADDR_BEAM_TOKEN = 10'h020;
  localparam logic [11:2] ADDR_BEAM_SCORE = 10'h024;

  logic              armed_q;
  logic              ack_q;
  logic              accept;
  logic              perform_q;
  logic              access_clk;
  logic              access_write_q;
  logic [11:2]       access_addr_q;
  logic [31:0]       access_wdata_q;
  logic              write;
  logic              read;
  logic              read_clk;
  logic [31:0]       read_value;
  logic [3:0]        rq_offset;
  logic              rq_select;
  logic [1:0]        beam_select;
  logic              ctrl_write;

  logic [5:0]        err_q;
  logic [5:0]        err_set;
  logic [5:0]        err_next;
  logic [6:0]        irq_en_q;
  logic [6:0]        irq_en_next;
  logic              irq_done_q;
  logic              irq_done_next;
  logic              irq_q;

  logic [31:8]       ebase_q;
  logic [31:8]       wbase_q;
  logic [6:0]        frames_q;
  logic [9:0]        enc_expect_q;
  logic [23:0]       watchdog_q;
  logic [9:0]        start_token_q;
  logic [15:0]       lambda_q;
  logic [12:0][20:0] rq_q;
  logic              config_load;
  logic              config_clk;
  logic [12:0]       rq_load;
  logic [12:0]       rq_clk;

  // Request handshake: accept a rising request seen low since reset
  assign accept = req_sync && armed_q && !ack_q && !apb_rst_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      perform_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      armed_q <= (armed_q && !accept) || !req_sync;
      perform_q <= accept;
      ack_q <= perform_q || (ack_q && req_sync);
    end
  end

  assign ack = ack_q;

  // Hold the accepted request
  // Every access, a command included, is then performed on the next edge from these registers, so the command
  // pulses reach the sequencer in the cycle before that edge and act on the state from before it.
  ard_clock_gate u_access_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= req_write;
    access_addr_q <= req_addr;
    access_wdata_q <= req_wdata;
  end

  assign write = perform_q && access_write_q;
  assign read = perform_q && !access_write_q;

  // Command pulses from CTRL
  assign ctrl_write = write && (access_addr_q == ADDR_CTRL);
  assign cmd_start = ctrl_write && access_wdata_q[0];
  assign cmd_first = ctrl_write && access_wdata_q[0] && access_wdata_q[1];
  assign cmd_end_utt = ctrl_write && access_wdata_q[2];
  assign cmd_abort = ctrl_write && access_wdata_q[3];

  // Error and interrupt status, set wins over clear. The interrupt level
  // changes on the same edge as ack, so both cross to the APB side together.
  assign err_set[0] = err_axi;
  assign err_set[1] = err_score_index;
  assign err_set[2] = err_watchdog;
  assign err_set[3] = err_cache_full;
  assign err_set[4] = err_enc_count;
  assign err_set[5] = err_busy_start;

  always_comb begin
    err_next = err_q;
    irq_done_next = irq_done_q;
    irq_en_next = irq_en_q;
    if (write && (access_addr_q == ADDR_ERR)) begin
      err_next = err_q & ~access_wdata_q[5:0];
    end
    if (write && (access_addr_q == ADDR_IRQ_STATUS) && access_wdata_q[0]) begin
      irq_done_next = 1'b0;
    end
    if (write && (access_addr_q == ADDR_IRQ_EN)) begin
      irq_en_next = access_wdata_q[6:0];
    end
    err_next = err_next | err_set;
    if (evt_done) begin
      irq_done_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_q <= 6'd0;
      irq_done_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      err_q <= err_next;
      irq_done_q <= irq_done_next;
      irq_q <= (irq_done_next && irq_en_next[0]) || ((err_next & irq_en_next[6:1]) != 6'd0);
    end
  end

  assign irq = irq_q;

  // Configuration registers
  assign config_load = rst || (write && (access_addr_q[11:6] == 6'd0));

  ard_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_load),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      irq_en_q <= 7'd0;
      ebase_q <= 24'd0;
      wbase_q <= 24'd0;
      frames_q <= 7'd0;
      enc_expect_q <= 10'd0;
      watchdog_q <= 24'h00FFFF;
      start_token_q <= 10'd0;
      lambda_q <= 16'h8080;
    end else begin
      case (access_addr_q)
        ADDR_IRQ_EN: irq_en_q <= access_wdata_q[6:0];
        ADDR_EBASE: ebase_q <= access_wdata_q[31:8];
        ADDR_WBASE: wbase_q <= access_wdata_q[31:8];
        ADDR_FRAMES: frames_q <= access_wdata_q[6:0];
        ADDR_ENC_EXPECT: enc_expect_q <= access_wdata_q[9:0];
        ADDR_WATCHDOG: watchdog_q <= access_wdata_q[23:0];
        ADDR_START_TOKEN: start_token_q <= access_wdata_q[9:0];
        ADDR_LAMBDA: lambda_q <= access_wdata_q[15:0];
        default: begin
        end
      endcase
    end
  end

  assign cfg_ebase = ebase_q;
  assign cfg_wbase = wbase_q;
  assign cfg_frames = frames_q;
  assign cfg_enc_expect = enc_expect_q;
  assign cfg_watchdog = watchdog_q;
  assign cfg_start_token = start_token_q;
  assign cfg_lambda = lambda_q;

  // Requantize settings, one gate each
  for (genvar index = 0; index < 13; index++) begin : g_rq
    logic [20:0] setting_q;

    assign rq_load[index] = rst || (write && (access_addr_q == ADDR_RQ_FIRST + 10'(index)));

    ard_clock_gate u_rq_gate (
      .clk     (clk),
      .en      (rq_load[index]),
      .test_en (scan_en),
      .gclk    (rq_clk[index])
    );

    always_ff @(posedge rq_clk[index]) begin
      if (rst) begin
        setting_q <= 21'd0;
      end else begin
        setting_q <= access_wdata_q[20:0];
      end
    end

    assign rq_q[index] = setting_q;
  end

  assign cfg_rq = rq_q;

  // Read multiplexer
  assign rq_offset = access_addr_q[5:2];
  assign rq_select = (access_addr_q[11:6] == 6'd1) && (rq_offset <= 4'd12);
  assign beam_select = access_addr_q[3:2];

  always_comb begin
    read_value = 32'd0;
    if (rq_select) begin
      read_value = {11'd0, rq_q[rq_offset]};
    end else if (access_addr_q[11:4] == ADDR_BEAM_TOKEN[11:4]) begin
      read_value = {22'd0, beam_token[10 * beam_select +: 10]};
    end else if (access_addr_q[11:4] == ADDR_BEAM_SCORE[11:4]) begin
      read_value = {{8{beam_score[24 * beam_select + 23]}}, beam_score[24 * beam_select +: 24]};
    end else begin
      case (access_addr_q)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = {19'd0, sts_token_pos, 2'd0, sts_aborted, sts_done, sts_draining, !sts_utt_open, sts_utt_open, sts_busy};
        ADDR_ERR: read_value = {26'd0, err_q};
        ADDR_IRQ_EN: read_value = {25'd0, irq_en_q};
        ADDR_IRQ_STATUS: read_value = {31'd0, irq_done_q};
        ADDR_EBASE: read_value = {ebase_q, 8'd0};
        ADDR_WBASE: read_value = {wbase_q, 8'd0};
        ADDR_FRAMES: read_value = {25'd0, frames_q};
        ADDR_ENC_EXPECT: read_value = {22'd0, enc_expect_q};
        ADDR_ENC_WORDS: read_value = {22'd0, enc_words};
        ADDR_WATCHDOG: read_value = {8'd0, watchdog_q};
        ADDR_START_TOKEN: read_value = {22'd0, start_token_q};
        ADDR_LAMBDA: read_value = {16'd0, lambda_q};
        ADDR_STEP_CYCLES: read_value = {8'd0, step_cycles};
        ADDR_MERGE_CYCLES: read_value = {24'd0, merge_cycles};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read data register, no reset: loads only for a newly accepted read
  ard_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_value;
  end

endmodule
