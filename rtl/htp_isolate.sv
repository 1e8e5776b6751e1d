// Operand isolation of a bus, held at zero while its logic is not in use.
module htp_isolate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] held
);

  // Kit cells, because synthesis would move plain AND gates to the far side of the logic they
  // isolate, which keeps the function and brings the toggling back.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_cell (
      .A (data[i]),
      .B (enable),
      .Y (held[i])
    );
  end

endmodule
