// Sousse-ARD step sequencer

module ard_seq
  import ard_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        cmd_start,
  input  logic                        cmd_first,
  input  logic                        cmd_end_utt,
  input  logic                        cmd_abort,
  input  logic [31:8]                 cfg_ebase,
  input  logic [31:8]                 cfg_wbase,
  input  logic [6:0]                  cfg_frames,
  input  logic [9:0]                  cfg_enc_expect,
  input  logic [23:0]                 cfg_watchdog,
  input  logic [9:0]                  cfg_start_token,
  input  logic [15:0]                 cfg_lambda,
  input  logic [20:0]                 cfg_rq_q,
  input  logic [20:0]                 cfg_rq_k,
  input  logic [20:0]                 cfg_rq_v,
  input  logic [20:0]                 cfg_rq_ss,
  input  logic [20:0]                 cfg_rq_sav,
  input  logic [20:0]                 cfg_rq_so,
  input  logic [20:0]                 cfg_rq_cq,
  input  logic [20:0]                 cfg_rq_cs,
  input  logic [20:0]                 cfg_rq_cav,
  input  logic [20:0]                 cfg_rq_co,
  input  logic [20:0]                 cfg_rq_f1,
  input  logic [20:0]                 cfg_rq_f2,
  input  logic [20:0]                 cfg_rq_voc,
  input  logic [9:0]                  enc_words,

  output logic                        sts_busy,
  output logic                        sts_utt_open,
  output logic                        sts_draining,
  output logic                        sts_done,
  output logic                        sts_aborted,
  output logic [4:0]                  sts_token_pos,
  output logic                        evt_done,
  output logic                        err_axi,
  output logic                        err_cache_full,
  output logic                        err_enc_count,
  output logic                        err_busy_start,
  output logic [39:0]                 beam_token,
  output logic [95:0]                 beam_score,
  output logic [23:0]                 step_cycles,
  output logic [7:0]                  merge_cycles,

  output logic                        step_start,
  output logic [39:0]                 step_tokens,
  output logic [31:8]                 ebase,
  output logic [31:8]                 wbase,
  output logic                        axi_abort,
  input  logic                        axi_error,
  input  logic                        axi_idle,
  input  logic                        emb_done,

  input  logic                        wbuf_valid,
  input  logic [127:0]                wbuf_data,
  output logic                        wbuf_pop,

  output logic                        enc_rd_en,
  output logic                        enc_rd_kv,
  output logic [7:0]                  enc_rd_addr,
  output logic                        utt_open,
  output logic                        enc_count_clear,

  output logic [3:0]                  mem_valid,
  output logic [3:0]                  mem_write,
  output logic [3:0][7:0]             mem_addr,
  output logic [3:0]                  load_a,
  output logic [3:0]                  load_a_enc,
  output logic [3:0]                  load_b,
  output logic [3:0]                  load_pack,
  output logic [3:0]                  load_pack_copy,
  output logic [3:0]                  load_x,
  output logic [3:0][4:0]             load_x_pos,
  output logic [3:0]                  chunk_valid,
  output logic [3:0]                  chunk_first,
  output logic [3:0]                  chunk_last,
  output logic [3:0]                  chunk_weight,
  output logic [3:0]                  chunk_elem,
  output logic [3:0]                  chunk_wide,
  output logic [3:0][4:0]             chunk_offset,
  output logic [3:0][3:0]             chunk_count,
  output logic [3:0][8*ARD_LANE_MULTS-1:0] weight_data,

  output logic                        copy_en,
  output logic [3:0][7:0]             copy_parent,

  output logic                        rq_flush,
  output logic                        op_valid,
  output logic [2:0]                  op_mode,
  output logic [15:0]                 op_scale,
  output logic [4:0]                  op_shift,
  output logic                        op_relu,
  output logic                        op_residual,
  output logic                        op_write,
  output logic                        op_score,
  output logic                        op_dest,
  output logic [9:0]                  op_index,
  output logic [4:0]                  op_pos,
  output logic                        op_wide,
  output logic                        op_last,
  output logic [7:0]                  op_addr,
  input  logic                        rq_busy,
  input  logic                        wb_commit,
  input  logic                        wb_last,
  input  logic [7:0]                  wb_addr,

  output logic                        sm_clear,
  output logic                        sm_finish,
  input  logic                        sm_done,

  output logic                        tk_clear,
  output logic                        tk_send,
  output logic                        first_step,
  output logic [7:0]                  lambda_att,
  output logic [7:0]                  lambda_ctc,
  output logic [23:0]                 watchdog,
  output logic                        tk_abort,
  input  logic                        tk_done,
  input  logic [7:0]                  surv_parent,
  input  logic [39:0]                 surv_token,
  input  logic [95:0]                 surv_score,
  input  logic                        tk_fail,
  input  logic                        tk_draining,
  input  logic                        surv_offered,
  input  logic [7:0]                  merge_cycles_in
);

  localparam int M = ARD_LANE_MULTS;
  localparam logic [5:0] CHUNK_WIDTH = 6'(M);
  localparam logic [5:0] PACK_WIDTH = 6'(ARD_PACK_BYTES);
  localparam logic [5:0] X_SLOT = 6'(2 * ARD_CHUNKS_PER_WORD + 1);

  // Phases of one step
  localparam logic [4:0] PH_N1S = 5'd0;
  localparam logic [4:0] PH_N1A = 5'd1;
  localparam logic [4:0] PH_Q = 5'd2;
  localparam logic [4:0] PH_K = 5'd3;
  localparam logic [4:0] PH_V = 5'd4;
  localparam logic [4:0] PH_SS = 5'd5;
  localparam logic [4:0] PH_SP = 5'd6;
  localparam logic [4:0] PH_SAV = 5'd7;
  localparam logic [4:0] PH_SO = 5'd8;
  localparam logic [4:0] PH_N2S = 5'd9;
  localparam logic [4:0] PH_N2A = 5'd10;
  localparam logic [4:0] PH_CQ = 5'd11;
  localparam logic [4:0] PH_CS = 5'd12;
  localparam logic [4:0] PH_CP = 5'd13;
  localparam logic [4:0] PH_CAV = 5'd14;
  localparam logic [4:0] PH_CO = 5'd15;
  localparam logic [4:0] PH_N3S = 5'd16;
  localparam logic [4:0] PH_N3A = 5'd17;
  localparam logic [4:0] PH_F1 = 5'd18;
  localparam logic [4:0] PH_F2 = 5'd19;
  localparam logic [4:0] PH_N4S = 5'd20;
  localparam logic [4:0] PH_N4A = 5'd21;
  localparam logic [4:0] PH_VOC = 5'd22;

  // Operand modes
  localparam logic [2:0] MODE_WEIGHT = 3'd0;
  localparam logic [2:0] MODE_SQUARE = 3'd1;
  localparam logic [2:0] MODE_SELF = 3'd2;
  localparam logic [2:0] MODE_ENC_KEY = 3'd3;
  localparam logic [2:0] MODE_SELF_VALUE = 3'd4;
  localparam logic [2:0] MODE_ENC_VALUE = 3'd5;
  localparam logic [2:0] MODE_ELEMENT = 3'd6;

  // Result layouts
  localparam logic [2:0] OUT_NONE = 3'd0;
  localparam logic [2:0] OUT_TIGHT = 3'd1;
  localparam logic [2:0] OUT_PACKED = 3'd2;
  localparam logic [2:0] OUT_SLOT = 3'd3;
  localparam logic [2:0] OUT_APPEND = 3'd4;

  // Step states
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_EMBED = 3'd1;
  localparam logic [2:0] ST_PHASE = 3'd2;
  localparam logic [2:0] ST_FINISH = 3'd3;
  localparam logic [2:0] ST_CTC = 3'd4;
  localparam logic [2:0] ST_COPY = 3'd5;

  // Phase stages
  localparam logic [1:0] PS_START = 2'd0;
  localparam logic [1:0] PS_RUN = 2'd1;
  localparam logic [1:0] PS_DRAIN = 2'd2;

  logic [2:0]  state;
  logic [1:0]  stage;
  logic [4:0]  phase;
  logic [4:0]  token_pos;
  logic        draining_axi;

  // Latch the configuration at START
  logic        accept;
  logic        config_gclk;
  logic [6:0]  frames_used;
  logic [20:0] rq_q;
  logic [20:0] rq_k;
  logic [20:0] rq_v;
  logic [20:0] rq_ss;
  logic [20:0] rq_sav;
  logic [20:0] rq_so;
  logic [20:0] rq_cq;
  logic [20:0] rq_cs;
  logic [20:0] rq_cav;
  logic [20:0] rq_co;
  logic [20:0] rq_f1;
  logic [20:0] rq_f2;
  logic [20:0] rq_voc;

  ard_clock_gate u_config_gate (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (rst) begin
      ebase <= 24'd0;
      wbase <= 24'd0;
      watchdog <= 24'd0;
      lambda_att <= 8'd0;
      lambda_ctc <= 8'd0;
      first_step <= 1'b0;
    end else begin
      ebase <= cfg_ebase;
      wbase <= cfg_wbase;
      watchdog <= cfg_watchdog;
      lambda_att <= cfg_lambda[7:0];
      lambda_ctc <= cfg_lambda[15:8];
      first_step <= cmd_first;
    end
    rq_q <= cfg_rq_q;
    rq_k <= cfg_rq_k;
    rq_v <= cfg_rq_v;
    rq_ss <= cfg_rq_ss;
    rq_sav <= cfg_rq_sav;
    rq_so <= cfg_rq_so;
    rq_cq <= cfg_rq_cq;
    rq_cs <= cfg_rq_cs;
    rq_cav <= cfg_rq_cav;
    rq_co <= cfg_rq_co;
    rq_f1 <= cfg_rq_f1;
    rq_f2 <= cfg_rq_f2;
    rq_voc <= cfg_rq_voc;
    if (cfg_frames == 7'd0) begin
      frames_used <= 7'd1;
    end else if (cfg_frames > 7'd64) begin
      frames_used <= 7'd64;
    end else begin
      frames_used <= cfg_frames;
    end
  end

  // Phase table
  logic [2:0]  ph_mode;
  logic [9:0]  ph_last_row;
  logic [8:0]  ph_length;
  logic [5:0]  ph_word;
  logic [7:0]  ph_source;
  logic        ph_wide;
  logic        ph_residual;
  logic [2:0]  ph_rq_mode;
  logic [20:0] ph_rq;
  logic        ph_relu;
  logic        ph_score;
  logic        ph_dest;
  logic [2:0]  ph_out;
  logic [7:0]  ph_out_base;
  logic        ph_softmax;
  logic [5:0]  self_length;

  assign self_length = {1'b0, token_pos} + 6'd1;

  always_comb begin
    ph_mode = MODE_WEIGHT;
    ph_last_row = 10'd127;
    ph_length = 9'd128;
    ph_word = PACK_WIDTH;
    ph_source = ARD_ADDR_H;
    ph_wide = 1'b0;
    ph_residual = 1'b0;
    ph_rq_mode = ARD_RQ_INT8;
    ph_rq = 21'd0;
    ph_relu = 1'b0;
    ph_score = 1'b0;
    ph_dest = 1'b0;
    ph_out = OUT_TIGHT;
    ph_out_base = ARD_ADDR_Q;
    ph_softmax = 1'b0;
    case (phase)
      PH_N1S, PH_N2S, PH_N3S, PH_N4S: begin
        ph_mode = MODE_SQUARE;
        ph_last_row = 10'd0;
        ph_word = 6'd32;
        ph_source = ARD_ADDR_X;
        ph_rq_mode = ARD_RQ_NORM_SETUP;
        ph_out = OUT_NONE;
      end
      PH_N1A, PH_N2A, PH_N3A, PH_N4A: begin
        ph_mode = MODE_ELEMENT;
        ph_source = ARD_ADDR_X;
        ph_rq_mode = ARD_RQ_NORM_APPLY;
        ph_out = OUT_PACKED;
        ph_out_base = ARD_ADDR_H;
      end
      PH_Q: begin
        ph_rq = rq_q;
      end
      PH_K: begin
        ph_rq = rq_k;
        ph_out_base = {1'b0, token_pos, 2'b00};
      end
      PH_V: begin
        ph_rq = rq_v;
        ph_out = OUT_APPEND;
        ph_out_base = ARD_ADDR_VALUE;
      end
      PH_SS: begin
        ph_mode = MODE_SELF;
        ph_last_row = {5'd0, token_pos};
        ph_word = 6'd32;
        ph_rq_mode = ARD_RQ_SCORE;
        ph_rq = rq_ss;
        ph_score = 1'b1;
        ph_out = OUT_SLOT;
        ph_out_base = ARD_ADDR_S;
        ph_softmax = 1'b1;
      end
      PH_SP: begin
        ph_mode = MODE_ELEMENT;
        ph_last_row = {5'd0, token_pos};
        ph_source = ARD_ADDR_S;
        ph_wide = 1'b1;
        ph_rq_mode = ARD_RQ_PROB;
        ph_out_base = ARD_ADDR_P;
      end
      PH_SAV: begin
        ph_mode = MODE_SELF_VALUE;
        ph_length = {3'd0, self_length};
        ph_word = 6'd32;
        ph_source = ARD_ADDR_P;
        ph_rq = rq_sav;
        ph_out = OUT_PACKED;
        ph_out_base = ARD_ADDR_O;
      end
      PH_SO: begin
        ph_source = ARD_ADDR_O;
        ph_residual = 1'b1;
        ph_rq = rq_so;
        ph_out_base = ARD_ADDR_X;
      end
      PH_CQ: begin
        ph_rq = rq_cq;
      end
      PH_CS: begin
        ph_mode = MODE_ENC_KEY;
        ph_last_row = {3'd0, frames_used} - 10'd1;
        ph_word = 6'd32;
        ph_rq_mode = ARD_RQ_SCORE;
        ph_rq = rq_cs;
        ph_score = 1'b1;
        ph_out = OUT_SLOT;
        ph_out_base = ARD_ADDR_S;
        ph_softmax = 1'b1;
      end
      PH_CP: begin
        ph_mode = MODE_ELEMENT;
        ph_last_row = {3'd0, frames_used} - 10'd1;
        ph_source = ARD_ADDR_S;
        ph_wide = 1'b1;
        ph_rq_mode = ARD_RQ_PROB;
        ph_out_base = ARD_ADDR_P;
      end
      PH_CAV: begin
        ph_mode = MODE_ENC_VALUE;
        ph_length = {2'd0, frames_used};
        ph_word = 6'd32;
        ph_source = ARD_ADDR_P;
        ph_rq = rq_cav;
        ph_out = OUT_PACKED;
        ph_out_base = ARD_ADDR_O;
      end
      PH_CO: begin
        ph_source = ARD_ADDR_O;
        ph_residual = 1'b1;
        ph_rq = rq_co;
        ph_out_base = ARD_ADDR_X;
      end
      PH_F1: begin
        ph_last_row = 10'd255;
        ph_rq = rq_f1;
        ph_relu = 1'b1;
        ph_out = OUT_PACKED;
        ph_out_base = ARD_ADDR_U;
      end
      PH_F2: begin
        ph_length = 9'd256;
        ph_source = ARD_ADDR_U;
        ph_residual = 1'b1;
        ph_rq = rq_f2;
        ph_out_base = ARD_ADDR_X;
      end
      default: begin
        ph_last_row = 10'd1023;
        ph_rq_mode = ARD_RQ_SCORE;
        ph_rq = rq_voc;
        ph_score = 1'b1;
        ph_dest = 1'b1;
        ph_out = OUT_NONE;
        ph_softmax = 1'b1;
      end
    endcase
  end

  // Register the generator's mode and row limit
  // They lag the phase by one cycle. Only the phase's start cycle sees the old values, and no chunk issues then.
  logic [2:0] gen_mode;
  logic [9:0] gen_last_row;

  always_ff @(posedge clk) begin
    gen_mode <= ph_mode;
    gen_last_row <= ph_last_row;
  end

  // Generator state
  logic       gen_run;
  logic [9:0] row;
  logic [3:0] word;
  logic [4:0] offset;
  logic [5:0] word_left;
  logic [8:0] row_left;
  logic [5:0] row_chunk;
  logic       bubble_done;
  logic [1:0] row_gap;
  logic [4:0] element_offset;
  logic [3:0] element_word;
  logic [5:0] avail;
  logic       preamble;

  // Chunk of this cycle
  logic       element_mode;
  logic [5:0] chunk_size;
  logic       word_first;
  logic       word_end;
  logic       row_end;
  logic       need_bubble;
  logic       weight_ok;
  logic       gap_ok;
  logic       issue_bubble;
  logic       issue_chunk;
  logic       last_row;

  assign element_mode = (gen_mode == MODE_ELEMENT);
  assign chunk_size = (word_left < CHUNK_WIDTH) ? word_left : CHUNK_WIDTH;
  assign word_first = element_mode ? (element_offset == 5'd0) : (offset == 5'd0);
  assign word_end = (word_left <= CHUNK_WIDTH);
  assign row_end = element_mode || (row_left <= {3'd0, chunk_size});
  assign need_bubble = (gen_mode == MODE_SELF) && word_first && !bubble_done;
  assign weight_ok = (gen_mode != MODE_WEIGHT) || (avail >= chunk_size);
  assign gap_ok = !row_end || (row_gap == 2'd3);
  assign issue_bubble = gen_run && !preamble && need_bubble;
  assign issue_chunk = gen_run && !preamble && !need_bubble && weight_ok && gap_ok;
  assign last_row = (row == gen_last_row);

  // Reads of this cycle
  logic       gen_read;
  logic [7:0] gen_read_addr;
  logic       gen_load_a;
  logic       gen_load_b;
  logic       gen_load_x;
  logic       gen_enc;
  logic       gen_enc_kv;

  always_comb begin
    gen_read = 1'b0;
    gen_read_addr = ph_source + {4'd0, word};
    gen_load_a = 1'b0;
    gen_load_b = 1'b0;
    gen_load_x = 1'b0;
    gen_enc = 1'b0;
    gen_enc_kv = 1'b0;
    if (preamble) begin
      gen_read = 1'b1;
      gen_read_addr = ARD_ADDR_P;
      gen_load_b = 1'b1;
    end else if (issue_bubble) begin
      gen_read = 1'b1;
      gen_read_addr = {row[5:0], word[1:0]};
      gen_load_a = 1'b1;
    end else if (issue_chunk && word_first) begin
      case (gen_mode)
        MODE_WEIGHT: begin
          gen_read = 1'b1;
          gen_load_b = 1'b1;
        end
        MODE_SQUARE: begin
          gen_read = 1'b1;
          gen_load_a = 1'b1;
          gen_load_b = 1'b1;
        end
        MODE_SELF: begin
          gen_read = 1'b1;
          gen_read_addr = ARD_ADDR_Q + {4'd0, word};
          gen_load_b = 1'b1;
        end
        MODE_ENC_KEY: begin
          gen_read = 1'b1;
          gen_read_addr = ARD_ADDR_Q + {4'd0, word};
          gen_load_b = 1'b1;
          gen_enc = 1'b1;
        end
        MODE_SELF_VALUE: begin
          gen_read = 1'b1;
          gen_read_addr = ARD_ADDR_VALUE + row[7:0];
          gen_load_a = 1'b1;
        end
        MODE_ENC_VALUE: begin
          gen_read = 1'b1;
          gen_load_b = 1'b1;
          gen_enc = 1'b1;
          gen_enc_kv = 1'b1;
        end
        default: begin
          gen_read = 1'b1;
          gen_read_addr = ph_source + {4'd0, element_word};
          gen_load_a = 1'b1;
        end
      endcase
    end else if (issue_chunk && ph_residual && (row_chunk == X_SLOT)) begin
      gen_read = 1'b1;
      gen_read_addr = ARD_ADDR_X + {6'd0, row[6:5]};
      gen_load_x = 1'b1;
    end
  end

  // Write and append traffic in free cycles
  logic       write_pending;
  logic [7:0] write_addr;
  logic       append_pending;
  logic [6:0] append_row;
  logic       issue_write;
  logic       issue_append;

  assign issue_write = write_pending && !gen_read;
  assign issue_append = append_pending && !gen_read && !write_pending;

  // Copy schedule: read word w in cycle 2w, write it in cycle 2w + 7
  logic [8:0] copy_count;
  logic       copy_read;
  logic       copy_write;
  logic [7:0] copy_write_addr;

  assign copy_read = (state == ST_COPY) && !copy_count[0] && (copy_count < 9'd448);
  assign copy_write = (state == ST_COPY) && copy_count[0] && (copy_count >= 9'd7) && (copy_count <= 9'd453);
  assign copy_write_addr = copy_count[8:1] - 8'd3;

  // Register the cache operation, one copy for each lane
  logic       cmd_mem_valid;
  logic       cmd_mem_write;
  logic [7:0] cmd_mem_addr;

  always_comb begin
    cmd_mem_valid = gen_read || issue_write || issue_append || copy_read || copy_write;
    cmd_mem_write = (issue_write || copy_write) && !gen_read;
    if (copy_read) begin
      cmd_mem_addr = copy_count[8:1];
    end else if (copy_write) begin
      cmd_mem_addr = copy_write_addr;
    end else if (gen_read) begin
      cmd_mem_addr = gen_read_addr;
    end else if (issue_write) begin
      cmd_mem_addr = write_addr;
    end else begin
      cmd_mem_addr = ARD_ADDR_VALUE + {1'b0, append_row};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_cmd
    logic       copy_mem_valid;
    logic       copy_mem_write;
    logic [7:0] copy_mem_addr;
    logic       copy_load_a;
    logic       copy_load_a_enc;
    logic       copy_load_b;
    logic       copy_load_pack;
    logic       copy_load_pack_copy;
    logic       copy_load_x;
    logic [4:0] copy_load_x_pos;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_mem_valid <= 1'b0;
        copy_mem_write <= 1'b0;
        copy_load_a <= 1'b0;
        copy_load_a_enc <= 1'b0;
        copy_load_b <= 1'b0;
        copy_load_pack <= 1'b0;
        copy_load_pack_copy <= 1'b0;
        copy_load_x <= 1'b0;
      end else begin
        copy_mem_valid <= cmd_mem_valid;
        copy_mem_write <= cmd_mem_write;
        copy_load_a <= gen_load_a && !gen_enc;
        copy_load_a_enc <= gen_enc;
        copy_load_b <= gen_load_b;
        copy_load_pack <= issue_append;
        copy_load_pack_copy <= copy_read;
        copy_load_x <= gen_load_x;
      end
    end

    always_ff @(posedge clk) begin
      copy_mem_addr <= cmd_mem_addr;
      copy_load_x_pos <= row[4:0];
    end

    assign mem_valid[lane] = copy_mem_valid;
    assign mem_write[lane] = copy_mem_write;
    assign mem_addr[lane] = copy_mem_addr;
    assign load_a[lane] = copy_load_a;
    assign load_a_enc[lane] = copy_load_a_enc;
    assign load_b[lane] = copy_load_b;
    assign load_pack[lane] = copy_load_pack;
    assign load_pack_copy[lane] = copy_load_pack_copy;
    assign load_x[lane] = copy_load_x;
    assign load_x_pos[lane] = copy_load_x_pos;
  end

  // Read the encoder a cycle late to meet the lanes' receive registers
  // The address is formed in the late cycle from the registered row and word, off the issue path.
  logic       enc_early;
  logic       enc_early_kv;
  logic [6:0] enc_early_row;
  logic [1:0] enc_early_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_early <= 1'b0;
      enc_rd_en <= 1'b0;
    end else begin
      enc_early <= gen_enc;
      enc_rd_en <= enc_early;
    end
  end

  always_ff @(posedge clk) begin
    enc_early_kv <= gen_enc_kv;
    enc_early_row <= row[6:0];
    enc_early_word <= word[1:0];
    enc_rd_kv <= enc_early_kv;
    if (enc_early_kv) begin
      enc_rd_addr <= {enc_early_row, enc_early_word[0]};
    end else begin
      enc_rd_addr <= {enc_early_row[5:0], enc_early_word};
    end
  end

  // Delay the chunk operation to meet its operands
  logic [14:0] chunk_now;
  logic [14:0] chunk_delay [4];

  assign chunk_now = {issue_chunk, (row_chunk == 6'd0), row_end, (gen_mode == MODE_WEIGHT), element_mode, ph_wide,
                      element_mode ? element_offset : offset, chunk_size[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        chunk_delay[k][14] <= 1'b0;
      end
    end else begin
      chunk_delay[0][14] <= chunk_now[14];
      for (int k = 1; k < 4; k++) begin
        chunk_delay[k][14] <= chunk_delay[k-1][14];
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_delay[0][13:0] <= chunk_now[13:0];
    for (int k = 1; k < 4; k++) begin
      chunk_delay[k][13:0] <= chunk_delay[k-1][13:0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_chunk
    logic        copy_chunk_valid;
    logic [13:0] copy_chunk;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_chunk_valid <= 1'b0;
      end else begin
        copy_chunk_valid <= chunk_delay[3][14];
      end
    end

    always_ff @(posedge clk) begin
      copy_chunk <= chunk_delay[3][13:0];
    end

    assign chunk_valid[lane] = copy_chunk_valid;
    assign {chunk_first[lane], chunk_last[lane], chunk_weight[lane], chunk_elem[lane], chunk_wide[lane], chunk_offset[lane],
            chunk_count[lane]} = copy_chunk;
  end

  // Weight stream
  logic step_clear;

  ard_walign u_walign (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (step_clear),
    .wbuf_valid  (wbuf_valid),
    .wbuf_data   (wbuf_data),
    .wbuf_pop    (wbuf_pop),
    .take        (issue_chunk && (gen_mode == MODE_WEIGHT)),
    .take_count  (chunk_size[3:0]),
    .avail       (avail),
    .weight_data (weight_data)
  );

  // Row ends travel to the requantize issue point
  logic [11:0] row_done;
  logic       row_tap;
  logic       kill;

  assign row_tap = element_mode ? row_done[7] : row_done[11];

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_done <= 12'd0;
    end else begin
      row_done <= {row_done[10:0], issue_chunk && row_end};
    end
  end

  // Result placement counters
  logic [9:0] out_row;
  logic [4:0] out_pos;
  logic [3:0] out_word;
  logic       out_last;
  logic       out_wrap;
  logic [4:0] out_pos_next;

  assign out_last = (out_row == ph_last_row);

  always_comb begin
    out_pos_next = out_pos + 5'd1;
    out_wrap = (out_pos == 5'd31);
    if (ph_out == OUT_PACKED) begin
      out_wrap = ({1'b0, out_pos} == PACK_WIDTH - 6'd1);
    end else if (ph_out == OUT_SLOT) begin
      out_pos_next = out_pos + 5'd4;
      out_wrap = (out_pos == 5'd28);
    end
  end

  // Issue the requantize operation
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= row_tap;
    end
  end

  always_ff @(posedge clk) begin
    op_mode <= ph_rq_mode;
    op_scale <= ph_rq[15:0];
    op_shift <= ph_rq[20:16];
    op_relu <= ph_relu;
    op_residual <= ph_residual;
    op_write <= (ph_out != OUT_NONE);
    op_score <= ph_score;
    op_dest <= ph_dest;
    op_index <= out_row;
    op_wide <= (ph_out == OUT_SLOT);
    if (ph_out == OUT_APPEND) begin
      op_pos <= token_pos;
      op_last <= 1'b1;
      op_addr <= ph_out_base + out_row[7:0];
    end else begin
      op_pos <= out_pos;
      op_last <= out_wrap || out_last;
      op_addr <= ph_out_base + {4'd0, out_word};
    end
  end

  // Step control
  logic        busy_or_draining;
  logic        start_first_ok;
  logic        start_next_ok;
  logic        step_live;
  logic        abort_cmd;
  logic        abort_now;
  logic        phase_drained;
  logic        step_complete;
  logic        emb_seen;
  logic [1:0]  drain_age;

  assign busy_or_draining = sts_busy || sts_draining;
  assign start_first_ok = cmd_first && (enc_words == cfg_enc_expect);
  assign start_next_ok = !cmd_first && (token_pos != 5'd24) && sts_utt_open;
  assign accept = cmd_start && !busy_or_draining && (start_first_ok || start_next_ok);
  // Survivors once offered are always taken and copied, so an abort from then on is ignored
  // A step ends one way only: an AXI error or a top-k failure registered on the edge before wins over an ABORT, and
  // an ABORT wins over one on its own edge.
  assign step_live = sts_busy && (state != ST_COPY) && !surv_offered && !(state == ST_CTC && (tk_done || tk_fail));
  assign abort_cmd = step_live && cmd_abort && !axi_error;
  assign abort_now = step_live && (cmd_abort || axi_error);
  assign axi_abort = abort_cmd;
  assign enc_count_clear = cmd_end_utt && !busy_or_draining && !accept;
  assign kill = abort_now || (state == ST_CTC && tk_fail);
  assign step_clear = accept || abort_now;
  assign phase_drained = !gen_run && (row_done == 12'd0) && !op_valid && !rq_busy && !write_pending &&
                         !append_pending;
  assign step_complete = (state == ST_COPY) && (copy_count == 9'd462);
  assign sts_draining = draining_axi || tk_draining;
  assign sts_token_pos = token_pos;
  assign utt_open = sts_utt_open;
  assign step_tokens = beam_token;
  assign copy_en = (state == ST_COPY);
  assign rq_flush = kill;
  assign tk_abort = abort_now && (state == ST_CTC);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      stage <= PS_START;
      phase <= PH_N1S;
      gen_run <= 1'b0;
      preamble <= 1'b0;
      sts_busy <= 1'b0;
      step_start <= 1'b0;
      sm_clear <= 1'b0;
      sm_finish <= 1'b0;
      tk_clear <= 1'b0;
      tk_send <= 1'b0;
      emb_seen <= 1'b0;
      copy_count <= 9'd0;
    end else begin
      step_start <= accept;
      sm_clear <= 1'b0;
      sm_finish <= 1'b0;
      tk_clear <= 1'b0;
      tk_send <= 1'b0;
      preamble <= 1'b0;
      // emb_done is a level that clears only after step_start, so skip it until then
      if (emb_done && !step_start) begin
        emb_seen <= 1'b1;
      end
      if (kill) begin
        state <= ST_IDLE;
        gen_run <= 1'b0;
        sts_busy <= 1'b0;
      end else begin
        case (state)
          ST_IDLE: begin
            if (accept) begin
              state <= ST_EMBED;
              sts_busy <= 1'b1;
              emb_seen <= 1'b0;
            end
          end
          ST_EMBED: begin
            if (emb_seen) begin
              state <= ST_PHASE;
              stage <= PS_START;
              phase <= PH_N1S;
            end
          end
          ST_PHASE: begin
            case (stage)
              PS_START: begin
                stage <= PS_RUN;
                gen_run <= 1'b1;
                sm_clear <= ph_softmax;
                tk_clear <= (phase == PH_VOC);
                preamble <= (phase == PH_SAV);
              end
              PS_RUN: begin
                if (issue_chunk && row_end && last_row) begin
                  gen_run <= 1'b0;
                  stage <= PS_DRAIN;
                end
              end
              default: begin
                if (phase_drained) begin
                  if (ph_softmax) begin
                    state <= ST_FINISH;
                    sm_finish <= 1'b1;
                  end else begin
                    phase <= phase + 5'd1;
                    stage <= PS_START;
                  end
                end
              end
            endcase
          end
          ST_FINISH: begin
            if (sm_done) begin
              if (phase == PH_VOC) begin
                state <= ST_CTC;
                tk_send <= 1'b1;
              end else begin
                state <= ST_PHASE;
                phase <= phase + 5'd1;
                stage <= PS_START;
              end
            end
          end
          ST_CTC: begin
            if (tk_done) begin
              state <= ST_COPY;
              copy_count <= 9'd0;
            end
          end
          default: begin
            copy_count <= copy_count + 9'd1;
            if (step_complete) begin
              state <= ST_IDLE;
              sts_busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Generator counters
  logic [5:0] first_word;
  logic [8:0] row_left_next;

  logic       phase_start;
  logic       counter_gclk;

  assign first_word = (ph_length < {3'd0, ph_word}) ? ph_length[5:0] : ph_word;
  assign row_left_next = row_left - {3'd0, chunk_size};
  assign phase_start = (state == ST_PHASE) && (stage == PS_START);

  ard_clock_gate u_counter_gate (
    .clk     (clk),
    .en      (phase_start | issue_bubble | issue_chunk | rst),
    .test_en (scan_en),
    .gclk    (counter_gclk)
  );

  always_ff @(posedge counter_gclk) begin
    if (phase_start) begin
      row <= 10'd0;
      word <= 4'd0;
      offset <= 5'd0;
      word_left <= first_word;
      row_left <= ph_length;
      row_chunk <= 6'd0;
      bubble_done <= 1'b0;
      element_offset <= 5'd0;
      element_word <= 4'd0;
    end else if (issue_bubble) begin
      bubble_done <= 1'b1;
    end else if (issue_chunk) begin
      if (element_mode) begin
        row <= row + 10'd1;
        element_offset <= element_offset + (ph_wide ? 5'd4 : 5'd1);
        if (element_offset == (ph_wide ? 5'd28 : 5'd31)) begin
          element_word <= element_word + 4'd1;
        end
      end else if (row_end) begin
        row <= row + 10'd1;
        word <= 4'd0;
        offset <= 5'd0;
        word_left <= first_word;
        row_left <= ph_length;
        row_chunk <= 6'd0;
        bubble_done <= 1'b0;
      end else if (word_end) begin
        word <= word + 4'd1;
        offset <= 5'd0;
        word_left <= (row_left_next < {3'd0, ph_word}) ? row_left_next[5:0] : ph_word;
        row_left <= row_left_next;
        row_chunk <= row_chunk + 6'd1;
        bubble_done <= 1'b0;
      end else begin
        offset <= offset + 5'(M);
        word_left <= word_left - chunk_size;
        row_left <= row_left_next;
        row_chunk <= row_chunk + 6'd1;
      end
    end
  end

  // Keep rows at least four cycles apart for the shared requantize unit
  always_ff @(posedge clk) begin
    if (rst || (phase_start)) begin
      row_gap <= 2'd3;
    end else if (issue_chunk && row_end) begin
      row_gap <= 2'd0;
    end else if (row_gap != 2'd3) begin
      row_gap <= row_gap + 2'd1;
    end
  end

  logic out_gclk;

  ard_clock_gate u_out_gate (
    .clk     (clk),
    .en      (phase_start | row_tap | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (phase_start) begin
      out_row <= 10'd0;
      out_pos <= 5'd0;
      out_word <= 4'd0;
    end else if (row_tap) begin
      out_row <= out_row + 10'd1;
      if (out_wrap) begin
        out_pos <= 5'd0;
        out_word <= out_word + 4'd1;
      end else begin
        out_pos <= out_pos_next;
      end
    end
  end

  // Track writes of finished words and value appends
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      write_pending <= 1'b0;
      append_pending <= 1'b0;
    end else begin
      if (wb_commit && wb_last) begin
        write_pending <= 1'b1;
      end else if (issue_write) begin
        write_pending <= 1'b0;
      end
      if (phase_start) begin
        append_pending <= (phase == PH_V);
      end else if (issue_append) begin
        append_pending <= 1'b0;
      end else if (issue_write && (phase == PH_V) && (append_row != 7'd127)) begin
        append_pending <= 1'b1;
      end
    end
  end

  logic write_gclk;
  logic append_gclk;

  ard_clock_gate u_write_gate (
    .clk     (clk),
    .en      ((wb_commit && wb_last) | rst),
    .test_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_addr <= wb_addr;
  end

  ard_clock_gate u_append_gate (
    .clk     (clk),
    .en      (phase_start | (issue_write && (phase == PH_V)) | rst),
    .test_en (scan_en),
    .gclk    (append_gclk)
  );

  always_ff @(posedge append_gclk) begin
    if (phase_start) begin
      append_row <= 7'd0;
    end else begin
      append_row <= append_row + 7'd1;
    end
  end

  // Record the merge and the step length
  logic [23:0] cycle_count;
  logic merge_gclk;
  logic cycles_gclk;
  logic merge_load;

  assign merge_load = (state == ST_CTC) && tk_done;

  ard_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (merge_load | rst),
    .test_en (scan_en),
    .gclk    (merge_gclk)
  );

  // The copy select is held in four equal copies, one for each quarter of the crossbar's words. One register drove
  // 2,048 crossbar registers' selects through a repeater tree of about 420 ps at SS, and setup at SS missed by 45.3 ps
  // on it (run 18). Synthesis keeps the copies apart (flow/synth.tcl).
  always_ff @(posedge merge_gclk) begin
    if (rst) begin
      merge_cycles <= 8'd0;
      copy_parent <= '0;
    end else begin
      merge_cycles <= merge_cycles_in;
      copy_parent <= {4{surv_parent}};
    end
  end

  ard_clock_gate u_cycles_gate (
    .clk     (clk),
    .en      (step_complete | rst),
    .test_en (scan_en),
    .gclk    (cycles_gclk)
  );

  // Count STEP_CYCLES from the edge that takes the START to the edge on which BUSY falls
  always_ff @(posedge cycles_gclk) begin
    if (rst) begin
      step_cycles <= 24'd0;
    end else begin
      step_cycles <= cycle_count + 24'd1;
    end
  end

  // Utterance, beam state and status
  logic        beam_gclk;
  logic        beam_load;

  assign beam_load = (accept && cmd_first) || step_complete;

  ard_clock_gate u_beam_gate (
    .clk     (clk),
    .en      (beam_load | rst),
    .test_en (scan_en),
    .gclk    (beam_gclk)
  );

  always_ff @(posedge beam_gclk) begin
    if (rst) begin
      beam_token <= 40'd0;
      beam_score <= 96'd0;
    end else if (step_complete) begin
      beam_token <= surv_token;
      beam_score <= surv_score;
    end else begin
      beam_token <= {4{cfg_start_token}};
      beam_score <= 96'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_pos <= 5'd0;
      sts_utt_open <= 1'b0;
      sts_done <= 1'b0;
      sts_aborted <= 1'b0;
      draining_axi <= 1'b0;
      drain_age <= 2'd0;
      evt_done <= 1'b0;
      err_axi <= 1'b0;
      err_cache_full <= 1'b0;
      err_enc_count <= 1'b0;
      err_busy_start <= 1'b0;
      cycle_count <= 24'd0;
    end else begin
      evt_done <= step_complete;
      err_axi <= abort_now && axi_error;
      err_cache_full <= cmd_start && !busy_or_draining && !cmd_first && sts_utt_open && (token_pos == 5'd24);
      err_enc_count <= cmd_start && !busy_or_draining && cmd_first && !start_first_ok;
      err_busy_start <= cmd_start && (busy_or_draining || (!cmd_first && !sts_utt_open));
      if (accept) begin
        sts_done <= 1'b0;
        sts_aborted <= 1'b0;
        cycle_count <= 24'd0;
        if (cmd_first) begin
          token_pos <= 5'd0;
          sts_utt_open <= 1'b1;
        end
      end else if (sts_busy) begin
        cycle_count <= cycle_count + 24'd1;
      end
      if (enc_count_clear) begin
        sts_utt_open <= 1'b0;
      end
      if (step_complete) begin
        token_pos <= token_pos + 5'd1;
        sts_done <= 1'b1;
      end
      if (abort_cmd) begin
        sts_aborted <= 1'b1;
      end
      if (abort_now) begin
        draining_axi <= 1'b1;
        drain_age <= 2'd0;
      end else if (draining_axi) begin
        if (drain_age != 2'd3) begin
          drain_age <= drain_age + 2'd1;
        end else if (axi_idle) begin
          draining_axi <= 1'b0;
        end
      end
    end
  end

endmodule
