// Lockup latch where a scan chain passes to another clock tree.
module htp_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
