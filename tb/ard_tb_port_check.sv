// Port checks in reset and idle
module ard_tb_port_check (
  input logic clk,
  input logic rst_n,
  input logic apb_pclk,
  input logic apb_presetn,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready,
  input logic apb_irq,
  input logic axi_arvalid,
  input logic axi_rready,
  input logic enc_ready,
  input logic ctc_cand_valid,
  input logic ctc_score_ready,
  input logic ctc_surv_valid
);

  // assertion reaches the logic through two clocked stages, so ports may move for a few edges
  localparam int ASSERT_EDGES = 4;
  localparam int RELEASE_EDGES = 8;

  int core_low_edges;
  int core_high_edges;
  int apb_low_edges;
  int core_low_apb_edges;
  int errors;
  int core_resets;
  int apb_resets;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    core_low_apb_edges = 0;
    errors = 0;
    core_resets = 0;
    apb_resets = 0;
  end

  // report a check failure
  task automatic flag(input string text);
    errors++;
    $display("[%0t] ERROR ports: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges == 0)
        core_resets <= core_resets + 1;
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge apb_pclk) begin
    if (!rst_n)
      core_low_apb_edges <= core_low_apb_edges + 1;
    else
      core_low_apb_edges <= 0;
    if (!apb_presetn) begin
      if (apb_low_edges == 0)
        apb_resets <= apb_resets + 1;
      apb_low_edges <= apb_low_edges + 1;
    end else begin
      apb_low_edges <= 0;
    end
  end

  // no core port takes a transfer in reset
  always @(negedge clk) begin
    if (!rst_n && core_low_edges >= ASSERT_EDGES) begin
      if (axi_arvalid)
        flag("axi_arvalid high in core reset");
      if (axi_rready)
        flag("axi_rready high in core reset");
      if (enc_ready)
        flag("enc_ready high in core reset");
      if (ctc_cand_valid)
        flag("ctc_cand_valid high in core reset");
      if (ctc_score_ready)
        flag("ctc_score_ready high in core reset");
      if (ctc_surv_valid)
        flag("ctc_surv_valid high in core reset");
    end
    if (rst_n && core_high_edges > RELEASE_EDGES && !ctc_score_ready)
      flag("ctc_score_ready low outside reset");
    if (rst_n && core_high_edges > RELEASE_EDGES && !axi_rready)
      flag("axi_rready low outside reset");
  end

  // pready only ends an access; bridge quiet in its own reset; the interrupt falls within four cycles of a core reset
  always @(negedge apb_pclk) begin
    if (!rst_n && core_low_apb_edges >= ASSERT_EDGES && apb_irq)
      flag("apb_irq high four APB cycles into a core reset");
    if (apb_presetn && apb_pready && !(apb_psel && apb_penable))
      flag("apb_pready high outside an access phase");
    if (!apb_presetn && apb_low_edges >= ASSERT_EDGES) begin
      if (apb_pready)
        flag("apb_pready high in APB reset");
      if (apb_irq)
        flag("apb_irq high in APB reset");
    end
  end

endmodule
