// Netlist far below the planned size, for the cell count to reject
module sousse_ard(clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  wire n1;
  INVx1_ASAP7_75t_L u_inverter (
    .A(d),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n1),
    .QN(q)
  );
endmodule
