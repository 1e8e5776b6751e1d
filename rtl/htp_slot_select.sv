// Slot priority, free-slot search and candidate data of one way word.
module htp_slot_select
  import htp_pkg::*;
(
  input  logic                              search,          // lookup or probe
  input  logic                              probe,
  input  logic                              read_key_low,
  input  logic                              read_key_high,
  input  logic                              read_action,
  input  logic [2:0]                        slot,

  input  logic [SLOTS-1:0]                  slot_hit,
  input  logic [SLOTS-1:0]                  valid,
  input  logic [SLOTS-1:0]                  in_use,
  input  logic                              format_match,

  // Held word and field offsets, loaded for a read or a candidate
  input  logic [WORD_BITS-1:0]              word,
  input  logic [SLOTS-1:0][OFFSET_BITS-1:0] action_offset,
  input  logic [OFFSET_BITS-1:0]            key_offset,      // of the chosen slot
  input  logic                              slot_exists,     // the chosen slot is below SLOTS
  input  logic [KLEN_BITS-1:0]              key_length,
  input  logic [ALEN_BITS-1:0]              action_length,

  output logic                              found,
  output logic [SLOT_BITS-1:0]              found_slot,
  output logic [ACT_BITS-1:0]               data,
  output logic                              free,
  output logic                              victim
);

  // LOWEST HIT AND LOWEST FREE SLOT
  logic                 empty;
  logic [SLOTS-1:0]     free_slot;
  logic [SLOT_BITS-1:0] hit_index;
  logic [SLOT_BITS-1:0] free_index;

  assign empty     = ~|valid;
  assign free_slot = in_use & ~valid & {SLOTS{format_match || empty}};

  always_comb begin
    hit_index  = '0;
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_hit[s]) begin
        hit_index = SLOT_BITS'(s);
      end
      if (free_slot[s])
        free_index = SLOT_BITS'(s);
    end
  end

  // SLOT DATA
  // One rotator cuts the hit slot's action, or the chosen slot's key half or action.
  logic [KEY_BYTES-1:0]   key_enable;
  logic [ACT_BYTES-1:0]   action_enable;
  logic [OFFSET_BITS-1:0] offset;
  logic [ACT_BYTES-1:0]   byte_enable;
  logic [ACT_BITS-1:0]    field;

  assign key_enable    = KEY_BYTES'((16'(1) << key_length) - 16'(1));
  assign action_enable = ACT_BYTES'((16'(1) << action_length) - 16'(1));

  always_comb begin
    offset      = '0;
    byte_enable = '0;
    if (found) begin
      offset      = action_offset[hit_index];
      byte_enable = action_enable;
    end else if (read_key_low) begin
      offset      = key_offset;
      byte_enable = key_enable[ACT_BYTES-1:0] & {ACT_BYTES{slot_exists}};
    end else if (read_key_high) begin
      offset      = key_offset + OFFSET_BITS'(ACT_BYTES);
      byte_enable = ACT_BYTES'(key_enable[KEY_BYTES-1:ACT_BYTES]) & {ACT_BYTES{slot_exists}};
    end else if (read_action) begin
      offset      = slot_exists ? action_offset[slot[SLOT_BITS-1:0]] : '0;
      byte_enable = action_enable & {ACT_BYTES{slot_exists}};
    end
  end

  assign field = ACT_BITS'(rotate_down(word, offset));

  for (genvar i = 0; i < ACT_BYTES; i++) begin : g_byte
    assign data[8*i +: 8] = field[8*i +: 8] & {8{byte_enable[i]}};
  end

  // CANDIDATE
  assign found  = search && (|slot_hit);
  assign free   = probe && (|free_slot);
  assign victim = probe && format_match && !empty && !(|free_slot);

  always_comb begin
    if (found)
      found_slot = hit_index;
    else if (free)
      found_slot = free_index;
    else
      found_slot = '0;
  end

endmodule
