// Byte rotator that lines up one slot's key from a way word.
module htp_slot_align
  import htp_pkg::*;
(
  input  logic [WORD_BITS-1:0]   word,
  input  logic [OFFSET_BITS-1:0] key_offset,
  output logic [KEY_BITS-1:0]    key
);

  // KEY
  assign key = KEY_BITS'(rotate_down(word, key_offset));

endmodule
