// Reset synchronizer that asserts at once and releases after two clock edges.
module htp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // In test the pin drives the reset directly, so that scan patterns control it.
  assign rst_n = test_mode ? arst_n : second_q;

endmodule
