// Sousse-ARD cache copy crossbar

module ard_copy (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         copy_en,
  input  logic [3:0][7:0] copy_parent,
  input  logic [255:0] cap_word0,
  input  logic [255:0] cap_word1,
  input  logic [255:0] cap_word2,
  input  logic [255:0] cap_word3,
  output logic [255:0] copy_word0,
  output logic [255:0] copy_word1,
  output logic [255:0] copy_word2,
  output logic [255:0] copy_word3
);

  logic [255:0] source [4];
  logic [255:0] selected [4];
  logic         copy_gclk;

  ard_clock_gate u_copy_gate (
    .clk     (clk),
    .en      (copy_en | rst),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  // Receive each lane's word before the crossbar
  always_ff @(posedge copy_gclk) begin
    source[0] <= cap_word0;
    source[1] <= cap_word1;
    source[2] <= cap_word2;
    source[3] <= cap_word3;
  end

  // Pick each lane's parent word
  // Each quarter of the words takes its select from a copy of its own.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        selected[lane][64*quarter +: 64] = source[copy_parent[quarter][2*lane +: 2]][64*quarter +: 64];
      end
    end
  end

  always_ff @(posedge copy_gclk) begin
    copy_word0 <= selected[0];
    copy_word1 <= selected[1];
    copy_word2 <= selected[2];
    copy_word3 <= selected[3];
  end

endmodule
