// Slot priority, free-slot search and candidate data of one way word.
module htp_slot_select
  import htp_pkg::*;
(
  input  logic                           search,          // lookup or probe
  input  logic                           probe,
  input  logic                           read_key_low,
  input  logic                           read_key_high,
  input  logic                           read_action,
  input  logic [2:0]                     slot,

  input  logic [SLOTS-1:0]               slot_hit,
  input  logic [SLOTS-1:0]               valid,
  input  logic [SLOTS-1:0]               in_use,
  input  logic                           format_match,
  input  logic [KEY_BYTES-1:0]           key_enable,
  input  logic [SLOTS-1:0][KEY_BITS-1:0] slot_key,
  input  logic [SLOTS-1:0][ACT_BITS-1:0] slot_action,

  output logic                           found,
  output logic [SLOT_BITS-1:0]           found_slot,
  output logic [ACT_BITS-1:0]            data,
  output logic                           free,
  output logic                           victim
);

  // LOWEST HIT AND LOWEST FREE SLOT
  logic                 empty;
  logic [SLOTS-1:0]     free_slot;
  logic [SLOTS-1:0]     first_hit;
  logic [SLOT_BITS-1:0] hit_index;
  logic [SLOT_BITS-1:0] free_index;

  assign empty     = ~|valid;
  assign free_slot = in_use & ~valid & {SLOTS{format_match || empty}};

  always_comb begin
    first_hit  = '0;
    hit_index  = '0;
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_hit[s]) begin
        first_hit = SLOTS'(1) << s;
        hit_index = SLOT_BITS'(s);
      end
      if (free_slot[s])
        free_index = SLOT_BITS'(s);
    end
  end

  // SLOT DATA
  logic [ACT_BITS-1:0] hit_action;
  logic [KEY_BITS-1:0] chosen_key;
  logic [KEY_BITS-1:0] masked_key;
  logic [ACT_BITS-1:0] chosen_action;

  always_comb begin
    hit_action    = '0;
    chosen_key    = '0;
    chosen_action = '0;
    for (int s = 0; s < SLOTS; s++) begin
      hit_action = hit_action | (slot_action[s] & {ACT_BITS{first_hit[s]}});
      if (slot == 3'(s)) begin
        chosen_key    = slot_key[s];
        chosen_action = slot_action[s];
      end
    end
  end

  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_key_byte
    assign masked_key[8*i +: 8] = chosen_key[8*i +: 8] & {8{key_enable[i]}};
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

  always_comb begin
    if (found)
      data = hit_action;
    else if (read_key_low)
      data = masked_key[ACT_BITS-1:0];
    else if (read_key_high)
      data = ACT_BITS'(masked_key[KEY_BITS-1:ACT_BITS]);
    else if (read_action)
      data = chosen_action;
    else
      data = '0;
  end

endmodule
