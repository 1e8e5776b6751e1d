// Hit test of one slot against the lookup key.
module htp_slot_compare
  import htp_pkg::*;
(
  input  logic [KEY_BITS-1:0]  slot_key,
  input  logic [KEY_BITS-1:0]  key,
  input  logic [KEY_BYTES-1:0] key_enable,     // bytes below klen
  input  logic                 format_match,
  input  logic                 in_use,
  input  logic                 valid,
  output logic                 hit
);

  logic [KEY_BYTES-1:0] byte_match;

  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_byte
    assign byte_match[i] = !key_enable[i] || (slot_key[8*i +: 8] == key[8*i +: 8]);
  end

  assign hit = (&byte_match) && format_match && in_use && valid;

endmodule
