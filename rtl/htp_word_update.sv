// Holding register for the read-modify-write of one way word.
module htp_word_update
  import htp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   stage_key,
  input  logic                   stage_action,
  input  logic                   stage_clear,
  input  logic [2:0]             slot,
  input  logic [FMT_BITS-1:0]    format,
  input  logic [ROW_BITS-1:0]    row,
  input  logic [KEY_BITS-1:0]    source,          // key, or action in the low bytes
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [KLEN_BITS-1:0]   length,

  input  logic [WORD_BITS-1:0]   read_word,
  output logic [WORD_BITS-1:0]   word,
  output logic [ROW_BITS-1:0]    word_row
);

  function automatic logic [WORD_BITS-1:0] rotate_word_up(
    input logic [WORD_BITS-1:0]   value,
    input logic [OFFSET_BITS-1:0] bytes
  );
    logic [WORD_BITS-1:0] result;
    result = value;
    for (int k = OFFSET_BITS - 1; k >= 0; k--) begin
      if (bytes[k])
        result = (result << (8 << k)) | (result >> (WORD_BITS - (8 << k)));
    end
    return result;
  endfunction

  function automatic logic [WORD_BYTES-1:0] rotate_mask_up(
    input logic [WORD_BYTES-1:0]  value,
    input logic [OFFSET_BITS-1:0] bytes
  );
    logic [WORD_BYTES-1:0] result;
    result = value;
    for (int k = OFFSET_BITS - 1; k >= 0; k--) begin
      if (bytes[k])
        result = (result << (1 << k)) | (result >> (WORD_BYTES - (1 << k)));
    end
    return result;
  endfunction

  // PLACED FIELD
  // The rotation runs from the P3 registers during the SRAM cycle, so it is ready well before
  // the read data and the merge below adds one mux after the macro.
  logic [WORD_BITS-1:0]  placed;
  logic [WORD_BYTES-1:0] placed_mask;

  assign placed      = rotate_word_up(WORD_BITS'(source), offset);
  assign placed_mask = rotate_mask_up(WORD_BYTES'((32'(1) << length) - 32'(1)), offset);

  // MERGE
  logic [WORD_BITS-1:0] base;
  logic                 keep_valid;
  logic [WORD_BITS-1:0] next_word;

  assign base       = stage_action ? word : read_word;
  assign keep_valid = !stage_key || (read_word[FMT_BITS-1:0] == format);

  always_comb begin
    for (int b = 0; b < WORD_BYTES; b++)
      next_word[8*b +: 8] = placed_mask[b] ? placed[8*b +: 8] : base[8*b +: 8];

    // Header
    if (stage_key)
      next_word[FMT_BITS-1:0] = format;
    for (int s = 0; s < SLOTS; s++) begin
      next_word[FMT_BITS+s] = (base[FMT_BITS+s] && keep_valid && !(stage_clear && slot == 3'(s)))
                              || (stage_key && slot == 3'(s));
    end
  end

  // HOLDING REGISTER
  logic load;
  logic gated_clk;

  assign load = stage_key || stage_action || stage_clear;

  htp_icg u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word <= next_word;
    if (stage_key || stage_clear)
      word_row <= row;
  end

endmodule
