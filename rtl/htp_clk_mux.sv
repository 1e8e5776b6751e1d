// Test clock mux that puts the AHB flip-flops on the core clock in test mode.
module htp_clk_mux (
  input  logic sel,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic sel_n;

  // Kit cells, so that the clock constraints can name the mux output pin.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
