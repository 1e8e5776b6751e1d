// Byte rotator that lines up the key and the action of one slot from a way word.
module htp_slot_align
  import htp_pkg::*;
(
  input  logic [WORD_BITS-1:0]   word,
  input  logic [OFFSET_BITS-1:0] key_offset,
  input  logic [OFFSET_BITS-1:0] action_offset,
  input  logic [ALEN_BITS-1:0]   action_length,
  output logic [KEY_BITS-1:0]    key,
  output logic [ACT_BITS-1:0]    action
);

  // Log rotator, largest step first. Only the low output bytes are kept, so after trimming the
  // later steps carry fewer bytes than in the other order.
  function automatic logic [WORD_BITS-1:0] rotate_down(
    input logic [WORD_BITS-1:0]   value,
    input logic [OFFSET_BITS-1:0] bytes
  );
    logic [WORD_BITS-1:0] result;
    result = value;
    for (int k = OFFSET_BITS - 1; k >= 0; k--) begin
      if (bytes[k])
        result = (result >> (8 << k)) | (result << (WORD_BITS - (8 << k)));
    end
    return result;
  endfunction

  // KEY
  assign key = KEY_BITS'(rotate_down(word, key_offset));

  // ACTION
  logic [ACT_BITS-1:0]  action_bytes;
  logic [ACT_BYTES-1:0] action_enable;

  assign action_bytes  = ACT_BITS'(rotate_down(word, action_offset));
  assign action_enable = ACT_BYTES'((16'(1) << action_length) - 16'(1));

  for (genvar j = 0; j < ACT_BYTES; j++) begin : g_action
    assign action[8*j +: 8] = action_bytes[8*j +: 8] & {8{action_enable[j]}};
  end

endmodule
