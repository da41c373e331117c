// Reset synchronizer

module ard_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic release_first;
  logic release_second;
  logic released;
  logic assert_first;
  logic assert_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Bypass the asynchronous stages in test mode
  assign released = test_mode ? rst_n : release_second;

  // Two clocked stages, so assertion also reaches the logic on an edge
  always_ff @(posedge clk) begin
    assert_first <= !released;
    assert_second <= assert_first;
  end

  assign rst = assert_second;

endmodule
