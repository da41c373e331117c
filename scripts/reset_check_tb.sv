// Four-state reset check of a sousse_ard netlist
`timescale 1ns/1ps

module reset_check_tb;

  // Clocks: clk at 943 ps, apb_pclk at 5 ns
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.4715 clk = ~clk;
  always #2.5 apb_pclk = ~apb_pclk;

  // Inputs idle, resets asserted
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic axi_arready = 1'b0;
  logic axi_rvalid = 1'b0;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic enc_valid = 1'b0;
  logic [8:0] enc_addr = '0;
  logic [255:0] enc_data = '0;
  logic ctc_cand_ready = 1'b0;
  logic ctc_score_valid = 1'b0;
  logic [3:0] ctc_score_index = '0;
  logic [23:0] ctc_score_value = '0;
  logic ctc_surv_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire axi_arvalid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire axi_rready;
  wire enc_ready;
  wire ctc_cand_valid;
  wire [3:0] ctc_cand_index;
  wire [9:0] ctc_cand_token;
  wire ctc_score_ready;
  wire ctc_surv_valid;
  wire [15:0] ctc_surv_index;
  wire [15:0] scan_out;

  sousse_ard dut (
    .clk (clk),
    .rst_n (rst_n),
    .apb_pclk (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .enc_valid (enc_valid),
    .enc_ready (enc_ready),
    .enc_addr (enc_addr),
    .enc_data (enc_data),
    .ctc_cand_valid (ctc_cand_valid),
    .ctc_cand_ready (ctc_cand_ready),
    .ctc_cand_index (ctc_cand_index),
    .ctc_cand_token (ctc_cand_token),
    .ctc_score_valid (ctc_score_valid),
    .ctc_score_ready (ctc_score_ready),
    .ctc_score_index (ctc_score_index),
    .ctc_score_value (ctc_score_value),
    .ctc_surv_valid (ctc_surv_valid),
    .ctc_surv_ready (ctc_surv_ready),
    .ctc_surv_index (ctc_surv_index),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Control outputs: valids, readys, interrupt and APB response
  wire [8:0] controls = {axi_arvalid, axi_rready, enc_ready, ctc_cand_valid, ctc_score_ready, ctc_surv_valid,
                         apb_pready, apb_pslverr, apb_irq};
  localparam string names = "axi_arvalid axi_rready enc_ready ctc_cand_valid ctc_score_ready ctc_surv_valid apb_pready apb_pslverr apb_irq";

  // Minimum reset: 32 clk cycles and 8 apb_pclk cycles, so 40 ns; held here for 50 ns
  localparam real reset_ns = 50.0;
  localparam int check_cycles = 400;
  int unknown_cycles = 0;
  int checked = 0;

  initial begin
    $display("Reset check: resets low for %0.1f ns from an all-X start", reset_ns);
    #(reset_ns);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("Reset check: resets released at %0.3f ns", $realtime);
    repeat (check_cycles) begin
      @(negedge clk);
      checked++;
      if ($isunknown(controls)) begin
        if (unknown_cycles < 10) begin
          $display("Reset check: unknown control output at %0.3f ns: {%s} = %b", $realtime, names, controls);
        end
        unknown_cycles++;
      end
    end
    if (unknown_cycles > 0) begin
      $display("RESET FAIL: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked);
    end else begin
      $display("RESET PASS: every control output known in all %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
