// Sousse-ARD top level

module sousse_ard
  import ard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [8:0]   enc_addr,
  input  logic [255:0] enc_data,

  output logic         ctc_cand_valid,
  input  logic         ctc_cand_ready,
  output logic [3:0]   ctc_cand_index,
  output logic [9:0]   ctc_cand_token,
  input  logic         ctc_score_valid,
  output logic         ctc_score_ready,
  input  logic [3:0]   ctc_score_index,
  input  logic [23:0]  ctc_score_value,
  output logic         ctc_surv_valid,
  input  logic         ctc_surv_ready,
  output logic [15:0]  ctc_surv_index,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic                        rst;
  logic                        apb_rst;

  // Register access
  logic                        req_write;
  logic [11:2]                 req_addr;
  logic [31:0]                 req_wdata;
  logic                        req_sync;
  logic                        apb_rst_sync;
  logic                        ack;
  logic [31:0]                 rdata;
  logic                        irq;

  // Commands, configuration and status
  logic                        cmd_start;
  logic                        cmd_first;
  logic                        cmd_end_utt;
  logic                        cmd_abort;
  logic [31:8]                 cfg_ebase;
  logic [31:8]                 cfg_wbase;
  logic [6:0]                  cfg_frames;
  logic [9:0]                  cfg_enc_expect;
  logic [23:0]                 cfg_watchdog;
  logic [9:0]                  cfg_start_token;
  logic [15:0]                 cfg_lambda;
  logic [12:0][20:0]           cfg_rq;
  logic                        sts_busy;
  logic                        sts_utt_open;
  logic                        sts_draining;
  logic                        sts_done;
  logic                        sts_aborted;
  logic [4:0]                  sts_token_pos;
  logic                        evt_done;
  logic                        err_axi;
  logic                        err_cache_full;
  logic                        err_enc_count;
  logic                        err_busy_start;
  logic                        err_score_index;
  logic                        err_watchdog;
  logic [39:0]                 beam_token;
  logic [95:0]                 beam_score;
  logic [23:0]                 step_cycles;
  logic [7:0]                  merge_cycles;

  // AXI master and weight buffer
  logic                        step_start;
  logic [39:0]                 step_tokens;
  logic [31:8]                 ebase;
  logic [31:8]                 wbase;
  logic                        axi_abort;
  logic                        axi_error;
  logic                        axi_idle;
  logic                        emb_done;
  logic                        emb_valid;
  logic [1:0]                  emb_beam;
  logic [2:0]                  emb_beat;
  logic [127:0]                emb_data;
  logic                        rbeat_valid;
  logic [127:0]                rbeat_data;
  logic                        half_release;
  logic                        wbuf_abort;
  logic                        wbuf_valid;
  logic [127:0]                wbuf_data;
  logic                        wbuf_pop;
  logic                        half0_ce;
  logic                        half0_we;
  logic [7:0]                  half0_addr;
  logic [127:0]                half0_wdata;
  logic [127:0]                half0_rdata;
  logic                        half1_ce;
  logic                        half1_we;
  logic [7:0]                  half1_addr;
  logic [127:0]                half1_wdata;
  logic [127:0]                half1_rdata;

  // Encoder memories
  logic                        utt_open;
  logic                        enc_count_clear;
  logic [9:0]                  enc_words;
  logic                        enc_rd_en;
  logic                        enc_rd_kv;
  logic [7:0]                  enc_rd_addr;
  logic [255:0]                enc_bcast;
  logic                        key_ce;
  logic                        key_we;
  logic [7:0]                  key_addr;
  logic [255:0]                key_wdata;
  logic [255:0]                key_rdata;
  logic                        value_ce;
  logic                        value_we;
  logic [7:0]                  value_addr;
  logic [255:0]                value_wdata;
  logic [255:0]                value_rdata;

  // Lane controls
  logic [3:0]                  mem_valid;
  logic [3:0]                  mem_write;
  logic [3:0][7:0]             mem_addr;
  logic [3:0]                  load_a;
  logic [3:0]                  load_a_enc;
  logic [3:0]                  load_b;
  logic [3:0]                  load_pack;
  logic [3:0]                  load_pack_copy;
  logic [3:0]                  load_x;
  logic [3:0][4:0]             load_x_pos;
  logic [3:0]                  chunk_valid;
  logic [3:0]                  chunk_first;
  logic [3:0]                  chunk_last;
  logic [3:0]                  chunk_weight;
  logic [3:0]                  chunk_elem;
  logic [3:0]                  chunk_wide;
  logic [3:0][4:0]             chunk_offset;
  logic [3:0][3:0]             chunk_count;
  logic [3:0][8*ARD_LANE_MULTS-1:0] weight_data;

  // Lane results and cache copy
  logic [31:0]                 res_value0;
  logic [31:0]                 res_value1;
  logic [31:0]                 res_value2;
  logic [31:0]                 res_value3;
  logic [7:0]                  res_x0;
  logic [7:0]                  res_x1;
  logic [7:0]                  res_x2;
  logic [7:0]                  res_x3;
  logic [255:0]                cap_word0;
  logic [255:0]                cap_word1;
  logic [255:0]                cap_word2;
  logic [255:0]                cap_word3;
  logic [255:0]                copy_word0;
  logic [255:0]                copy_word1;
  logic [255:0]                copy_word2;
  logic [255:0]                copy_word3;
  logic                        copy_en;
  logic [3:0][7:0]             copy_parent;

  // Requantize, write-back and scores
  logic                        rq_flush;
  logic                        op_valid;
  logic [2:0]                  op_mode;
  logic [15:0]                 op_scale;
  logic [4:0]                  op_shift;
  logic                        op_relu;
  logic                        op_residual;
  logic                        op_write;
  logic                        op_score;
  logic                        op_dest;
  logic [9:0]                  op_index;
  logic [4:0]                  op_pos;
  logic                        op_wide;
  logic                        op_last;
  logic [7:0]                  op_addr;
  logic                        rq_busy;
  logic [3:0]                  wb_lane_valid;
  logic [3:0][23:0]            wb_lane_data;
  logic [3:0]                  wb_lane_commit;
  logic [3:0][4:0]             wb_lane_pos;
  logic [3:0]                  wb_lane_wide;
  logic                        wb_commit;
  logic                        wb_last;
  logic [7:0]                  wb_addr;
  logic                        score_valid;
  logic [1:0]                  score_lane;
  logic [9:0]                  score_index;
  logic [23:0]                 score_value;
  logic                        score_dest;

  // Softmax and top-k
  logic                        prob_in_valid;
  logic [1:0]                  prob_lane;
  logic [9:0]                  prob_index;
  logic [23:0]                 prob_score;
  logic                        prob_out_valid;
  logic [1:0]                  prob_out_lane;
  logic [9:0]                  prob_out_index;
  logic [6:0]                  prob_out_p;
  logic                        sm_clear;
  logic                        sm_finish;
  logic                        sm_done;
  logic [3:0][23:0]            l_value;
  logic                        tk_clear;
  logic                        tk_send;
  logic                        first_step;
  logic [7:0]                  lambda_att;
  logic [7:0]                  lambda_ctc;
  logic [23:0]                 watchdog;
  logic                        tk_abort;
  logic                        tk_done;
  logic [7:0]                  surv_parent;
  logic [39:0]                 surv_token;
  logic [95:0]                 surv_score;
  logic                        tk_fail;
  logic                        tk_draining;
  logic [7:0]                  merge_cycles_in;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Reset synchronizers
  ard_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ard_reset_sync u_rst_apb (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // APB bridge and registers
  ard_apb_bridge u_bridge (
    .apb_pclk     (apb_pclk),
    .apb_rst      (apb_rst),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .clk          (clk),
    .core_rst     (rst),
    .ack          (ack),
    .rdata        (rdata),
    .core_irq     (irq),
    .req_sync     (req_sync),
    .apb_rst_sync (apb_rst_sync)
  );

  ard_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_sync        (req_sync),
    .apb_rst_sync    (apb_rst_sync),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rdata           (rdata),
    .irq             (irq),
    .sts_busy        (sts_busy),
    .sts_utt_open    (sts_utt_open),
    .sts_draining    (sts_draining),
    .sts_done        (sts_done),
    .sts_aborted     (sts_aborted),
    .sts_token_pos   (sts_token_pos),
    .beam_token      (beam_token),
    .beam_score      (beam_score),
    .step_cycles     (step_cycles),
    .merge_cycles    (merge_cycles),
    .enc_words       (enc_words),
    .evt_done        (evt_done),
    .err_axi         (err_axi),
    .err_score_index (err_score_index),
    .err_watchdog    (err_watchdog),
    .err_cache_full  (err_cache_full),
    .err_enc_count   (err_enc_count),
    .err_busy_start  (err_busy_start),
    .cmd_start       (cmd_start),
    .cmd_first       (cmd_first),
    .cmd_end_utt     (cmd_end_utt),
    .cmd_abort       (cmd_abort),
    .cfg_ebase       (cfg_ebase),
    .cfg_wbase       (cfg_wbase),
    .cfg_frames      (cfg_frames),
    .cfg_enc_expect  (cfg_enc_expect),
    .cfg_watchdog    (cfg_watchdog),
    .cfg_start_token (cfg_start_token),
    .cfg_lambda      (cfg_lambda),
    .cfg_rq          (cfg_rq)
  );

  // Step sequencer
  ard_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_start       (cmd_start),
    .cmd_first       (cmd_first),
    .cmd_end_utt     (cmd_end_utt),
    .cmd_abort       (cmd_abort),
    .cfg_ebase       (cfg_ebase),
    .cfg_wbase       (cfg_wbase),
    .cfg_frames      (cfg_frames),
    .cfg_enc_expect  (cfg_enc_expect),
    .cfg_watchdog    (cfg_watchdog),
    .cfg_start_token (cfg_start_token),
    .cfg_lambda      (cfg_lambda),
    .cfg_rq_q        (cfg_rq[0]),
    .cfg_rq_k        (cfg_rq[1]),
    .cfg_rq_v        (cfg_rq[2]),
    .cfg_rq_ss       (cfg_rq[3]),
    .cfg_rq_sav      (cfg_rq[4]),
    .cfg_rq_so       (cfg_rq[5]),
    .cfg_rq_cq       (cfg_rq[6]),
    .cfg_rq_cs       (cfg_rq[7]),
    .cfg_rq_cav      (cfg_rq[8]),
    .cfg_rq_co       (cfg_rq[9]),
    .cfg_rq_f1       (cfg_rq[10]),
    .cfg_rq_f2       (cfg_rq[11]),
    .cfg_rq_voc      (cfg_rq[12]),
    .enc_words       (enc_words),
    .sts_busy        (sts_busy),
    .sts_utt_open    (sts_utt_open),
    .sts_draining    (sts_draining),
    .sts_done        (sts_done),
    .sts_aborted     (sts_aborted),
    .sts_token_pos   (sts_token_pos),
    .evt_done        (evt_done),
    .err_axi         (err_axi),
    .err_cache_full  (err_cache_full),
    .err_enc_count   (err_enc_count),
    .err_busy_start  (err_busy_start),
    .beam_token      (beam_token),
    .beam_score      (beam_score),
    .step_cycles     (step_cycles),
    .merge_cycles    (merge_cycles),
    .step_start      (step_start),
    .step_tokens     (step_tokens),
    .ebase           (ebase),
    .wbase           (wbase),
    .axi_abort       (axi_abort),
    .axi_error       (axi_error),
    .axi_idle        (axi_idle),
    .emb_done        (emb_done),
    .wbuf_valid      (wbuf_valid),
    .wbuf_data       (wbuf_data),
    .wbuf_pop        (wbuf_pop),
    .enc_rd_en       (enc_rd_en),
    .enc_rd_kv       (enc_rd_kv),
    .enc_rd_addr     (enc_rd_addr),
    .utt_open        (utt_open),
    .enc_count_clear (enc_count_clear),
    .mem_valid       (mem_valid),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .load_a          (load_a),
    .load_a_enc      (load_a_enc),
    .load_b          (load_b),
    .load_pack       (load_pack),
    .load_pack_copy  (load_pack_copy),
    .load_x          (load_x),
    .load_x_pos      (load_x_pos),
    .chunk_valid     (chunk_valid),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .chunk_weight    (chunk_weight),
    .chunk_elem      (chunk_elem),
    .chunk_wide      (chunk_wide),
    .chunk_offset    (chunk_offset),
    .chunk_count     (chunk_count),
    .weight_data     (weight_data),
    .copy_en         (copy_en),
    .copy_parent     (copy_parent),
    .rq_flush        (rq_flush),
    .op_valid        (op_valid),
    .op_mode         (op_mode),
    .op_scale        (op_scale),
    .op_shift        (op_shift),
    .op_relu         (op_relu),
    .op_residual     (op_residual),
    .op_write        (op_write),
    .op_score        (op_score),
    .op_dest         (op_dest),
    .op_index        (op_index),
    .op_pos          (op_pos),
    .op_wide         (op_wide),
    .op_last         (op_last),
    .op_addr         (op_addr),
    .rq_busy         (rq_busy),
    .wb_commit       (wb_commit),
    .wb_last         (wb_last),
    .wb_addr         (wb_addr),
    .sm_clear        (sm_clear),
    .sm_finish       (sm_finish),
    .sm_done         (sm_done),
    .tk_clear        (tk_clear),
    .tk_send         (tk_send),
    .first_step      (first_step),
    .lambda_att      (lambda_att),
    .lambda_ctc      (lambda_ctc),
    .watchdog        (watchdog),
    .tk_abort        (tk_abort),
    .tk_done         (tk_done),
    .surv_parent     (surv_parent),
    .surv_token      (surv_token),
    .surv_score      (surv_score),
    .tk_fail         (tk_fail),
    .tk_draining     (tk_draining),
    .surv_offered    (ctc_surv_valid),
    .merge_cycles_in (merge_cycles_in)
  );

  // AXI read master
  ard_axi_rd u_axi (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .step_start   (step_start),
    .step_tokens  (step_tokens),
    .ebase        (ebase),
    .wbase        (wbase),
    .abort        (axi_abort),
    .axi_error    (axi_error),
    .axi_idle     (axi_idle),
    .emb_done     (emb_done),
    .emb_valid    (emb_valid),
    .emb_beam     (emb_beam),
    .emb_beat     (emb_beat),
    .emb_data     (emb_data),
    .rbeat_valid  (rbeat_valid),
    .rbeat_data   (rbeat_data),
    .half_release (half_release)
  );

  // Weight buffer
  assign wbuf_abort = axi_abort | axi_error;

  ard_wbuf u_wbuf_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_start   (step_start),
    .abort        (wbuf_abort),
    .rbeat_valid  (rbeat_valid),
    .rbeat_data   (rbeat_data),
    .half_release (half_release),
    .wbuf_pop     (wbuf_pop),
    .wbuf_valid   (wbuf_valid),
    .wbuf_data    (wbuf_data),
    .half0_ce     (half0_ce),
    .half0_we     (half0_we),
    .half0_addr   (half0_addr),
    .half0_wdata  (half0_wdata),
    .half0_rdata  (half0_rdata),
    .half1_ce     (half1_ce),
    .half1_we     (half1_we),
    .half1_addr   (half1_addr),
    .half1_wdata  (half1_wdata),
    .half1_rdata  (half1_rdata)
  );

  ard_sram_256x128 u_wbuf0 (
    .clk   (clk),
    .ce    (half0_ce),
    .we    (half0_we),
    .addr  (half0_addr),
    .wdata (half0_wdata),
    .rdata (half0_rdata)
  );

  ard_sram_256x128 u_wbuf1 (
    .clk   (clk),
    .ce    (half1_ce),
    .we    (half1_we),
    .addr  (half1_addr),
    .wdata (half1_wdata),
    .rdata (half1_rdata)
  );

  // Encoder port and memories
  ard_enc u_enc (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_addr        (enc_addr),
    .enc_data        (enc_data),
    .utt_open        (utt_open),
    .enc_count_clear (enc_count_clear),
    .enc_words       (enc_words),
    .enc_rd_en       (enc_rd_en),
    .enc_rd_kv       (enc_rd_kv),
    .enc_rd_addr     (enc_rd_addr),
    .enc_bcast       (enc_bcast),
    .key_ce          (key_ce),
    .key_we          (key_we),
    .key_addr        (key_addr),
    .key_wdata       (key_wdata),
    .key_rdata       (key_rdata),
    .value_ce        (value_ce),
    .value_we        (value_we),
    .value_addr      (value_addr),
    .value_wdata     (value_wdata),
    .value_rdata     (value_rdata)
  );

  ard_sram_256x256 u_enc_k (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  ard_sram_256x256 u_enc_v (
    .clk   (clk),
    .ce    (value_ce),
    .we    (value_we),
    .addr  (value_addr),
    .wdata (value_wdata),
    .rdata (value_rdata)
  );

  // Beam lanes
  ard_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mem_valid      (mem_valid[0]),
    .mem_write      (mem_write[0]),
    .mem_addr       (mem_addr[0]),
    .load_a         (load_a[0]),
    .load_a_enc     (load_a_enc[0]),
    .load_b         (load_b[0]),
    .load_pack      (load_pack[0]),
    .load_pack_copy (load_pack_copy[0]),
    .load_x         (load_x[0]),
    .load_x_pos     (load_x_pos[0]),
    .chunk_valid    (chunk_valid[0]),
    .chunk_first    (chunk_first[0]),
    .chunk_last     (chunk_last[0]),
    .chunk_weight   (chunk_weight[0]),
    .chunk_elem     (chunk_elem[0]),
    .chunk_wide     (chunk_wide[0]),
    .chunk_offset   (chunk_offset[0]),
    .chunk_count    (chunk_count[0]),
    .weight_data    (weight_data[0]),
    .enc_bcast      (enc_bcast),
    .emb_valid      (emb_valid),
    .emb_beam       (emb_beam),
    .emb_beat       (emb_beat),
    .emb_data       (emb_data),
    .wb_valid       (wb_lane_valid[0]),
    .wb_data        (wb_lane_data[0]),
    .wb_commit      (wb_lane_commit[0]),
    .wb_pos         (wb_lane_pos[0]),
    .wb_wide        (wb_lane_wide[0]),
    .copy_word      (copy_word0),
    .res_value      (res_value0),
    .res_x          (res_x0),
    .cap_word       (cap_word0)
  );

  ard_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mem_valid      (mem_valid[1]),
    .mem_write      (mem_write[1]),
    .mem_addr       (mem_addr[1]),
    .load_a         (load_a[1]),
    .load_a_enc     (load_a_enc[1]),
    .load_b         (load_b[1]),
    .load_pack      (load_pack[1]),
    .load_pack_copy (load_pack_copy[1]),
    .load_x         (load_x[1]),
    .load_x_pos     (load_x_pos[1]),
    .chunk_valid    (chunk_valid[1]),
    .chunk_first    (chunk_first[1]),
    .chunk_last     (chunk_last[1]),
    .chunk_weight   (chunk_weight[1]),
    .chunk_elem     (chunk_elem[1]),
    .chunk_wide     (chunk_wide[1]),
    .chunk_offset   (chunk_offset[1]),
    .chunk_count    (chunk_count[1]),
    .weight_data    (weight_data[1]),
    .enc_bcast      (enc_bcast),
    .emb_valid      (emb_valid),
    .emb_beam       (emb_beam),
    .emb_beat       (emb_beat),
    .emb_data       (emb_data),
    .wb_valid       (wb_lane_valid[1]),
    .wb_data        (wb_lane_data[1]),
    .wb_commit      (wb_lane_commit[1]),
    .wb_pos         (wb_lane_pos[1]),
    .wb_wide        (wb_lane_wide[1]),
    .copy_word      (copy_word1),
    .res_value      (res_value1),
    .res_x          (res_x1),
    .cap_word       (cap_word1)
  );

  ard_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mem_valid      (mem_valid[2]),
    .mem_write      (mem_write[2]),
    .mem_addr       (mem_addr[2]),
    .load_a         (load_a[2]),
    .load_a_enc     (load_a_enc[2]),
    .load_b         (load_b[2]),
    .load_pack      (load_pack[2]),
    .load_pack_copy (load_pack_copy[2]),
    .load_x         (load_x[2]),
    .load_x_pos     (load_x_pos[2]),
    .chunk_valid    (chunk_valid[2]),
    .chunk_first    (chunk_first[2]),
    .chunk_last     (chunk_last[2]),
    .chunk_weight   (chunk_weight[2]),
    .chunk_elem     (chunk_elem[2]),
    .chunk_wide     (chunk_wide[2]),
    .chunk_offset   (chunk_offset[2]),
    .chunk_count    (chunk_count[2]),
    .weight_data    (weight_data[2]),
    .enc_bcast      (enc_bcast),
    .emb_valid      (emb_valid),
    .emb_beam       (emb_beam),
    .emb_beat       (emb_beat),
    .emb_data       (emb_data),
    .wb_valid       (wb_lane_valid[2]),
    .wb_data        (wb_lane_data[2]),
    .wb_commit      (wb_lane_commit[2]),
    .wb_pos         (wb_lane_pos[2]),
    .wb_wide        (wb_lane_wide[2]),
    .copy_word      (copy_word2),
    .res_value      (res_value2),
    .res_x          (res_x2),
    .cap_word       (cap_word2)
  );

  ard_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mem_valid      (mem_valid[3]),
    .mem_write      (mem_write[3]),
    .mem_addr       (mem_addr[3]),
    .load_a         (load_a[3]),
    .load_a_enc     (load_a_enc[3]),
    .load_b         (load_b[3]),
    .load_pack      (load_pack[3]),
    .load_pack_copy (load_pack_copy[3]),
    .load_x         (load_x[3]),
    .load_x_pos     (load_x_pos[3]),
    .chunk_valid    (chunk_valid[3]),
    .chunk_first    (chunk_first[3]),
    .chunk_last     (chunk_last[3]),
    .chunk_weight   (chunk_weight[3]),
    .chunk_elem     (chunk_elem[3]),
    .chunk_wide     (chunk_wide[3]),
    .chunk_offset   (chunk_offset[3]),
    .chunk_count    (chunk_count[3]),
    .weight_data    (weight_data[3]),
    .enc_bcast      (enc_bcast),
    .emb_valid      (emb_valid),
    .emb_beam       (emb_beam),
    .emb_beat       (emb_beat),
    .emb_data       (emb_data),
    .wb_valid       (wb_lane_valid[3]),
    .wb_data        (wb_lane_data[3]),
    .wb_commit      (wb_lane_commit[3]),
    .wb_pos         (wb_lane_pos[3]),
    .wb_wide        (wb_lane_wide[3]),
    .copy_word      (copy_word3),
    .res_value      (res_value3),
    .res_x          (res_x3),
    .cap_word       (cap_word3)
  );

  // Cache copy
  ard_copy u_copy (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .copy_en     (copy_en),
    .copy_parent (copy_parent),
    .cap_word0   (cap_word0),
    .cap_word1   (cap_word1),
    .cap_word2   (cap_word2),
    .cap_word3   (cap_word3),
    .copy_word0  (copy_word0),
    .copy_word1  (copy_word1),
    .copy_word2  (copy_word2),
    .copy_word3  (copy_word3)
  );

  // Requantize
  ard_requant u_requant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (rq_flush),
    .op_valid       (op_valid),
    .op_mode        (op_mode),
    .op_scale       (op_scale),
    .op_shift       (op_shift),
    .op_relu        (op_relu),
    .op_residual    (op_residual),
    .op_write       (op_write),
    .op_score       (op_score),
    .op_dest        (op_dest),
    .op_index       (op_index),
    .op_pos         (op_pos),
    .op_wide        (op_wide),
    .op_last        (op_last),
    .op_addr        (op_addr),
    .res_value0     (res_value0),
    .res_value1     (res_value1),
    .res_value2     (res_value2),
    .res_value3     (res_value3),
    .res_x0         (res_x0),
    .res_x1         (res_x1),
    .res_x2         (res_x2),
    .res_x3         (res_x3),
    .wb_lane_valid  (wb_lane_valid),
    .wb_lane_data   (wb_lane_data),
    .wb_lane_commit (wb_lane_commit),
    .wb_lane_pos    (wb_lane_pos),
    .wb_lane_wide   (wb_lane_wide),
    .wb_commit      (wb_commit),
    .wb_last        (wb_last),
    .wb_addr        (wb_addr),
    .score_valid    (score_valid),
    .score_lane     (score_lane),
    .score_index    (score_index),
    .score_value    (score_value),
    .score_dest     (score_dest),
    .prob_in_valid  (prob_in_valid),
    .prob_lane      (prob_lane),
    .prob_index     (prob_index),
    .prob_score     (prob_score),
    .prob_out_valid (prob_out_valid),
    .prob_out_lane  (prob_out_lane),
    .prob_out_index (prob_out_index),
    .prob_out_p     (prob_out_p),
    .busy           (rq_busy)
  );

  // Softmax
  ard_softmax u_softmax (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .score_valid    (score_valid),
    .score_lane     (score_lane),
    .score_value    (score_value),
    .sm_clear       (sm_clear),
    .sm_finish      (sm_finish),
    .sm_done        (sm_done),
    .L_value        (l_value),
    .prob_in_valid  (prob_in_valid),
    .prob_lane      (prob_lane),
    .prob_index     (prob_index),
    .prob_score     (prob_score),
    .prob_out_valid (prob_out_valid),
    .prob_out_lane  (prob_out_lane),
    .prob_out_index (prob_out_index),
    .prob_out_p     (prob_out_p)
  );

  // Top-k, CTC link and merge
  ard_topk u_topk (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .score_valid     (score_valid),
    .score_lane      (score_lane),
    .score_index     (score_index),
    .score_value     (score_value),
    .score_dest      (score_dest),
    .tk_clear        (tk_clear),
    .tk_send         (tk_send),
    .first_step      (first_step),
    .beam_score      (beam_score),
    .lambda_att      (lambda_att),
    .lambda_ctc      (lambda_ctc),
    .watchdog        (watchdog),
    .abort           (tk_abort),
    .L_value         (l_value),
    .tk_done         (tk_done),
    .surv_parent     (surv_parent),
    .surv_token      (surv_token),
    .surv_score      (surv_score),
    .tk_fail         (tk_fail),
    .tk_draining     (tk_draining),
    .err_score_index (err_score_index),
    .err_watchdog    (err_watchdog),
    .merge_cycles    (merge_cycles_in),
    .ctc_cand_valid  (ctc_cand_valid),
    .ctc_cand_ready  (ctc_cand_ready),
    .ctc_cand_index  (ctc_cand_index),
    .ctc_cand_token  (ctc_cand_token),
    .ctc_score_valid (ctc_score_valid),
    .ctc_score_ready (ctc_score_ready),
    .ctc_score_index (ctc_score_index),
    .ctc_score_value (ctc_score_value),
    .ctc_surv_valid  (ctc_surv_valid),
    .ctc_surv_ready  (ctc_surv_ready),
    .ctc_surv_index  (ctc_surv_index)
  );

endmodule
