// Sizes, field widths and codes shared by every Gifhorn-HTP unit.
package htp_pkg;

  // SIZING
  localparam int SLOTS       = 6;                      // entry slots per 256-bit word, 3 to 6
  localparam int SLOT_BITS   = (SLOTS > 4) ? 3 : 2;
  localparam int INDEX_BITS  = $clog2(2048 * SLOTS);   // 13 at 3 and 4 slots, 14 at 5 and 6
  localparam int WAYS        = 8;
  localparam int ROWS        = 256;
  localparam int ROW_BITS    = 8;
  localparam int STASH_SIZE  = 8;

  // KEY AND ACTION
  localparam int BUS_BITS    = 144;                    // key_data, 18 bytes
  localparam int BUS_BYTES   = 18;
  localparam int FMT_BITS    = 4;
  localparam int FORMATS     = 16;
  localparam int KEY_BYTES   = 14;
  localparam int KEY_BITS    = 112;
  localparam int ACT_BYTES   = 8;
  localparam int ACT_BITS    = 64;
  localparam int SEL_BITS    = 5;                      // byte select of a key format

  // WORD
  localparam int WORD_BITS   = 256;
  localparam int WORD_BYTES  = 32;
  localparam int OFFSET_BITS = 5;
  localparam int MACROS      = 4;                      // 256x64 macros per way
  localparam int MACRO_BITS  = 64;

  // WORD LAYOUT (one per format in every way)
  localparam int USED_BITS   = 3;
  localparam int KLEN_BITS   = 4;
  localparam int ALEN_BITS   = 4;
  localparam int LAYOUT_BITS = USED_BITS + KLEN_BITS + ALEN_BITS + 2 * OFFSET_BITS * SLOTS;

  typedef struct packed {
    logic [SLOTS-1:0][OFFSET_BITS-1:0] aoff;
    logic [SLOTS-1:0][OFFSET_BITS-1:0] koff;
    logic [ALEN_BITS-1:0]              alen;
    logic [KLEN_BITS-1:0]              klen;
    logic [USED_BITS-1:0]              used;
  } layout_t;

  // Byte rotator of a way word, largest step first. Only the low output bytes are kept, so after
  // trimming the later steps carry fewer bytes than in the other order.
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

  // HASH
  localparam int SEED_BITS   = 32;
  localparam int HSEL_BITS   = 5;                      // CRC bit picked for each row bit
  localparam logic [31:0] CRC_POLY = 32'h1EDC6F41;     // CRC-32C, most significant bit first

  // BROADCAST OPERATIONS
  typedef enum logic [3:0] {
    OP_NONE        = 4'd0,
    OP_PROBE       = 4'd1,
    OP_READ_KEY_LO = 4'd2,
    OP_READ_KEY_HI = 4'd3,
    OP_READ_ACT    = 4'd4,
    OP_STAGE_KEY   = 4'd5,
    OP_STAGE_ACT   = 4'd6,
    OP_STAGE_CLEAR = 4'd7,
    OP_COMMIT      = 4'd8,
    OP_CLEAR_ROW   = 4'd9,
    OP_WRITE_LAYOUT = 4'd10,
    OP_WRITE_HASH  = 4'd11
  } op_t;

  // AHB COMMANDS
  typedef enum logic [3:0] {
    CMD_INSERT       = 4'd1,
    CMD_DELETE       = 4'd2,
    CMD_CLEAR        = 4'd3,
    CMD_WRITE_FORMAT = 4'd4,
    CMD_WRITE_LAYOUT = 4'd5,
    CMD_WRITE_HASH   = 4'd6
  } cmd_t;

  // COMMAND RESULTS
  typedef enum logic [2:0] {
    RES_NONE      = 3'd0,
    RES_INSERTED  = 3'd1,
    RES_UPDATED   = 3'd2,
    RES_DELETED   = 3'd3,
    RES_NOT_FOUND = 3'd4,
    RES_FULL      = 3'd5,
    RES_DONE      = 3'd6
  } result_t;

endpackage
