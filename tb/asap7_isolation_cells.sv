// Behavioural model of the standard cell that the RTL's operand isolation instantiates
// (rtl/htp_isolate.sv), beside the models of tb/asap7_cells.sv.
module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
