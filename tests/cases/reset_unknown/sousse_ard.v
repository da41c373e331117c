// Netlist whose apb_pready has no reset, for the reset check to reject
module sousse_ard (clk, rst_n, apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
  apb_prdata, apb_pready, apb_pslverr, apb_irq, axi_arvalid, axi_arready, axi_araddr, axi_arlen, axi_rvalid,
  axi_rready, axi_rdata, axi_rresp, axi_rlast, enc_valid, enc_ready, enc_addr, enc_data, ctc_cand_valid,
  ctc_cand_ready, ctc_cand_index, ctc_cand_token, ctc_score_valid, ctc_score_ready, ctc_score_index,
  ctc_score_value, ctc_surv_valid, ctc_surv_ready, ctc_surv_index, scan_en, test_mode, scan_in, scan_out);
  input clk, rst_n, apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready, apb_pslverr, apb_irq;
  output axi_arvalid;
  input axi_arready;
  output [31:0] axi_araddr;
  output [7:0] axi_arlen;
  input axi_rvalid;
  output axi_rready;
  input [127:0] axi_rdata;
  input [1:0] axi_rresp;
  input axi_rlast, enc_valid;
  output enc_ready;
  input [8:0] enc_addr;
  input [255:0] enc_data;
  output ctc_cand_valid;
  input ctc_cand_ready;
  output [3:0] ctc_cand_index;
  output [9:0] ctc_cand_token;
  input ctc_score_valid;
  output ctc_score_ready;
  input [3:0] ctc_score_index;
  input [23:0] ctc_score_value;
  output ctc_surv_valid;
  input ctc_surv_ready;
  output [15:0] ctc_surv_index;
  input scan_en, test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  // Every control output resets but apb_pready, which only holds its own value
  reg held;
  always @(posedge apb_pclk) held <= held;
  assign apb_pready = held;
  assign apb_prdata = 32'd0;
  assign apb_pslverr = 1'b0;
  assign apb_irq = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_araddr = 32'd0;
  assign axi_arlen = 8'd0;
  assign axi_rready = 1'b0;
  assign enc_ready = 1'b0;
  assign ctc_cand_valid = 1'b0;
  assign ctc_cand_index = 4'd0;
  assign ctc_cand_token = 10'd0;
  assign ctc_score_ready = 1'b0;
  assign ctc_surv_valid = 1'b0;
  assign ctc_surv_index = 16'd0;
  assign scan_out = 16'd0;
endmodule
