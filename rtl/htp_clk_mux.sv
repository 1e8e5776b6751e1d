// Test clock mux that puts the AHB flip-flops on the core clock in test mode.
module htp_clk_mux (
  input  logic sel,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  assign clk_out = sel ? clk1 : clk0;

endmodule
