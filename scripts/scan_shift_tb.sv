// Scan shift check of a sousse_ard netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clocks: both at 10 ns, in phase
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Shift mode: scan enable and test mode high, resets inactive, functional inputs idle
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  sousse_ard dut (
    .clk (clk),
    .rst_n (rst_n),
    .apb_pclk (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_rvalid (1'b0),
    .axi_rready (axi_rready),
    .axi_rdata (128'd0),
    .axi_rresp (2'd0),
    .axi_rlast (1'b0),
    .enc_valid (1'b0),
    .enc_ready (enc_ready),
    .enc_addr (9'd0),
    .enc_data (256'd0),
    .ctc_cand_valid (ctc_cand_valid),
    .ctc_cand_ready (1'b0),
    .ctc_cand_index (ctc_cand_index),
    .ctc_cand_token (ctc_cand_token),
    .ctc_score_valid (1'b0),
    .ctc_score_ready (ctc_score_ready),
    .ctc_score_index (4'd0),
    .ctc_score_value (24'd0),
    .ctc_surv_valid (ctc_surv_valid),
    .ctc_surv_ready (1'b0),
    .ctc_surv_index (ctc_surv_index),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Chain lengths from the stitching order, one plusarg a chain
  localparam int chains = 16;
  localparam int extra_cycles = 256;
  localparam int max_cycles = 8192;
  int length [chains];
  int longest = 0;
  logic history [chains][max_cycles];
  logic [31:0] lfsr [chains];
  int errors [chains];
  int compared [chains];

  initial begin
    string key;
    int value;
    for (int chain = 0; chain < chains; chain++) begin
      key = $sformatf("chain_length_%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      errors[chain] = 0;
      compared[chain] = 0;
    end
    if (longest + extra_cycles > max_cycles) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, max_cycles);
      $finish;
    end
    $display("Scan shift: %0d chains, longest %0d flops, %0d shift cycles", chains, longest, longest + extra_cycles);

    // Drive bit m-1 at falling edge m and compare the bit driven length+1 edges earlier
    // Every scan flop has only QN, so a chain of odd length inverts.
    for (int edge_count = 1; edge_count <= longest + extra_cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        int index;
        logic expected;
        index = edge_count - 1 - length[chain];
        if (index >= 0) begin
          expected = history[chain][index] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("Scan shift: chain %0d bit %0d came out %b, expected %b", chain, index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        history[chain][edge_count - 1] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < chains; chain++) begin
        $display("Scan shift: chain %2d, %4d flops, %4d bits compared, %4d wrong", chain, length[chain], compared[chain], errors[chain]);
        if (errors[chain] > 0 || compared[chain] == 0) failed++;
      end
      if (failed > 0) begin
        $display("SCAN FAIL: %0d chains did not shift", failed);
      end else begin
        $display("SCAN PASS: every chain shifted its pattern through");
      end
    end
    $finish;
  end

endmodule
