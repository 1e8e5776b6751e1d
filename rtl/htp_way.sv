// One way of the hash table: hash, layouts, four macros, slot aligners and compare, and memory BIST.
module htp_way
  import htp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bc_lookup,
  input  logic [3:0]           bc_op,
  input  logic                 bc_sel,
  input  logic [FMT_BITS-1:0]  bc_fmt,
  input  logic [2:0]           bc_slot,
  input  logic [KEY_BITS-1:0]  bc_data,

  output logic                 cand_hit,
  output logic [SLOT_BITS-1:0] cand_slot,
  output logic [ROW_BITS-1:0]  cand_row,
  output logic [ACT_BITS-1:0]  cand_data,
  output logic                 cand_free,
  output logic                 cand_victim,

  input  logic                 bist_run,
  input  logic                 bist_invert,
  output logic                 bist_done,
  output logic [MACROS-1:0]    bist_fail,

  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // RESET
  // rst_n is registered once at the pin edge, because it arrives from the far end of the top.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // P1 INPUT REGISTER
  logic                p1_lookup;
  op_t                 p1_op;
  logic                p1_sel;
  logic [FMT_BITS-1:0] p1_fmt;
  logic [2:0]          p1_slot;
  logic [KEY_BITS-1:0] p1_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p1_lookup <= 1'b0;
      p1_op     <= OP_NONE;
    end else begin
      p1_lookup <= bc_lookup;
      p1_op     <= op_t'(bc_op);
    end
  end

  always_ff @(posedge clk) begin
    p1_sel  <= bc_sel;
    p1_fmt  <= bc_fmt;
    p1_slot <= bc_slot;
    p1_data <= bc_data;
  end

  // Operation decode
  logic p1_broadcast;
  op_t  p1_own_op;
  logic p1_lookup_taken;
  logic p1_read;
  logic p1_write;

  assign p1_broadcast = p1_op inside {OP_PROBE, OP_CLEAR_ROW, OP_WRITE_LAYOUT};
  assign p1_own_op    = (p1_broadcast || p1_sel) ? p1_op : OP_NONE;

  // A lookup that shares its slot with another operation (a sweep's row clear) is dropped.
  assign p1_lookup_taken = p1_lookup && (p1_op == OP_NONE || p1_op == OP_PROBE);

  assign p1_read  = p1_lookup_taken || (p1_own_op inside {OP_PROBE, OP_READ_KEY_LO,
                    OP_READ_KEY_HI, OP_READ_ACT, OP_STAGE_KEY, OP_STAGE_CLEAR});
  assign p1_write = p1_own_op inside {OP_COMMIT, OP_CLEAR_ROW};

  // HASH AND LAYOUT
  logic                p1_write_hash;
  logic                p1_write_layout;
  logic [ROW_BITS-1:0] hash_row;
  layout_t             p1_layout;

  assign p1_write_hash   = p1_own_op == OP_WRITE_HASH;
  assign p1_write_layout = p1_op == OP_WRITE_LAYOUT;

  htp_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .write_enable (p1_write_hash),
    .write_seed   (p1_data[SEED_BITS-1:0]),
    .write_select (p1_data[SEED_BITS +: ROW_BITS*HSEL_BITS]),
    .format       (p1_fmt),
    .key          (p1_data),
    .row          (hash_row)
  );

  htp_layout_table u_layouts (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .write_enable (p1_write_layout),
    .write_format (p1_fmt),
    .write_layout (layout_t'(p1_data[LAYOUT_BITS-1:0])),
    .read_format  (p1_fmt),
    .read_layout  (p1_layout)
  );

  // P2 ROW AND LAYOUT
  logic                p2_lookup;
  op_t                 p2_op;
  logic                p2_read;
  logic                p2_write;
  logic [2:0]          p2_slot;
  logic [FMT_BITS-1:0] p2_fmt;
  logic [ROW_BITS-1:0] p2_row;
  layout_t             p2_layout;
  logic [KEY_BITS-1:0] p2_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p2_lookup <= 1'b0;
      p2_op     <= OP_NONE;
      p2_read   <= 1'b0;
      p2_write  <= 1'b0;
    end else begin
      p2_lookup <= p1_lookup_taken;
      p2_op     <= p1_own_op;
      p2_read   <= p1_read;
      p2_write  <= p1_write;
    end
  end

  always_ff @(posedge clk) begin
    p2_slot   <= p1_slot;
    p2_fmt    <= p1_fmt;
    p2_row    <= (p1_op == OP_CLEAR_ROW) ? p1_data[ROW_BITS-1:0] : hash_row;
    p2_layout <= p1_layout;
    p2_data   <= p1_data;
  end

  // Offset and length of the field that a stage operation places
  logic [OFFSET_BITS-1:0] p2_merge_offset;
  logic [KLEN_BITS-1:0]   p2_merge_length;

  logic p2_stage;

  assign p2_stage = p2_op inside {OP_STAGE_KEY, OP_STAGE_ACT, OP_STAGE_CLEAR};

  always_comb begin
    p2_merge_offset = '0;
    p2_merge_length = '0;
    if (p2_stage) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (p2_slot == 3'(s))
          p2_merge_offset = (p2_op == OP_STAGE_ACT) ? p2_layout.aoff[s] : p2_layout.koff[s];
      end
      p2_merge_length = (p2_op == OP_STAGE_ACT) ? p2_layout.alen : p2_layout.klen;
    end
  end

  // BIST OWNERSHIP
  logic bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      bist_hold <= 1'b0;
    else
      bist_hold <= bist_run;
  end

  // SRAM ACCESS
  logic                              sram_ce;
  logic                              sram_we;
  logic [ROW_BITS-1:0]               sram_addr;
  logic [WORD_BITS-1:0]              sram_wd;
  logic [WORD_BITS-1:0]              holding_word;
  logic [ROW_BITS-1:0]               holding_row;
  logic                              bist_ce;
  logic                              bist_we;
  logic [ROW_BITS-1:0]               bist_addr;
  logic [MACRO_BITS-1:0]             bist_wd;
  logic [MACROS-1:0][MACRO_BITS-1:0] read_data;
  logic [WORD_BITS-1:0]              read_word;

  assign sram_ce   = p2_read || p2_write;
  assign sram_we   = p2_write;
  assign sram_addr = (p2_op == OP_COMMIT) ? holding_row : p2_row;
  assign sram_wd   = (p2_op == OP_COMMIT) ? holding_word : '0;

  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    htp_sram u_sram (
      .clk         (clk),
      .ce          (sram_ce),
      .we          (sram_we),
      .addr        (sram_addr),
      .wd          (sram_wd[MACRO_BITS*m +: MACRO_BITS]),
      .bist_enable (bist_hold),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wd     (bist_wd),
      .test_mode   (test_mode),
      .rd          (read_data[m])
    );
  end

  assign read_word = read_data;

  htp_mbist u_mbist (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .run     (bist_hold),
    .invert  (bist_invert),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wd      (bist_wd),
    .rd      (read_data),
    .done    (bist_done),
    .fail    (bist_fail)
  );

  // P3 SRAM CYCLE
  logic                   p3_lookup;
  op_t                    p3_op;
  logic [2:0]             p3_slot;
  logic [FMT_BITS-1:0]    p3_fmt;
  logic [ROW_BITS-1:0]    p3_row;
  layout_t                p3_layout;
  logic [KEY_BITS-1:0]    p3_data;
  logic [OFFSET_BITS-1:0] p3_merge_offset;
  logic [KLEN_BITS-1:0]   p3_merge_length;

  // A slot whose SRAM cycle falls while the BIST holds the macros would read March data, so
  // its read is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p3_lookup <= 1'b0;
      p3_op     <= OP_NONE;
    end else begin
      p3_lookup <= p2_lookup && !bist_hold;
      p3_op     <= (p2_read && bist_hold) ? OP_NONE : p2_op;
    end
  end

  always_ff @(posedge clk) begin
    p3_slot         <= p2_slot;
    p3_fmt          <= p2_fmt;
    p3_row          <= p2_row;
    p3_layout       <= p2_layout;
    p3_data         <= p2_data;
    p3_merge_offset <= p2_merge_offset;
    p3_merge_length <= p2_merge_length;
  end

  // Holding register
  logic p3_stage_key;
  logic p3_stage_action;
  logic p3_stage_clear;

  assign p3_stage_key    = p3_op == OP_STAGE_KEY;
  assign p3_stage_action = p3_op == OP_STAGE_ACT;
  assign p3_stage_clear  = p3_op == OP_STAGE_CLEAR;

  // Merge inputs, isolated outside stage operations
  logic                 p3_stage;
  logic [KEY_BITS-1:0]  p3_stage_source;
  logic [WORD_BITS-1:0] p3_stage_word;

  assign p3_stage = p3_stage_key || p3_stage_action || p3_stage_clear;

  htp_isolate #(.WIDTH(KEY_BITS)) u_stage_source (
    .data   (p3_data),
    .enable (p3_stage),
    .held   (p3_stage_source)
  );

  htp_isolate #(.WIDTH(WORD_BITS)) u_stage_word (
    .data   (read_word),
    .enable (p3_stage),
    .held   (p3_stage_word)
  );

  htp_word_update u_word_update (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_key    (p3_stage_key),
    .stage_action (p3_stage_action),
    .stage_clear  (p3_stage_clear),
    .slot         (p3_slot),
    .format       (p3_fmt),
    .row          (p3_row),
    .source       (p3_stage_source),
    .offset       (p3_merge_offset),
    .length       (p3_merge_length),
    .read_word    (p3_stage_word),
    .word         (holding_word),
    .word_row     (holding_row)
  );

  // Header and layout masks
  logic                 p3_format_match;
  logic [SLOTS-1:0]     p3_valid;
  logic [SLOTS-1:0]     p3_in_use;
  logic [KEY_BYTES-1:0] p3_key_enable;
  logic                 p3_search;

  assign p3_format_match = read_word[FMT_BITS-1:0] == p3_fmt;
  assign p3_valid        = read_word[FMT_BITS +: SLOTS];
  assign p3_in_use       = SLOTS'((8'(1) << p3_layout.used) - 8'(1));
  assign p3_key_enable   = KEY_BYTES'((16'(1) << p3_layout.klen) - 16'(1));
  assign p3_search       = p3_lookup || p3_op == OP_PROBE;

  // Slot alignment, isolated for slots not in use
  logic [SLOTS-1:0][KEY_BITS-1:0] slot_key;

  for (genvar s = 0; s < SLOTS; s++) begin : g_align
    logic [WORD_BITS-1:0] word;

    htp_isolate #(.WIDTH(WORD_BITS)) u_word (
      .data   (read_word),
      .enable (p3_search && p3_in_use[s]),
      .held   (word)
    );

    htp_slot_align u_align (
      .word       (word),
      .key_offset (p3_layout.koff[s]),
      .key        (slot_key[s])
    );
  end

  // P4 GATE ENABLES
  // A gated P4 register keeps stale data while its gate is shut. Each of its uses is then masked
  // by the ungated format match, valid and in-use bits, or by the operation.
  localparam int HALF_BYTES = KEY_BYTES / 2;
  localparam int HALF_BITS  = 8 * HALF_BYTES;

  logic [SLOTS-1:0]       p3_candidate;
  logic                   p3_long_key;
  logic                   p3_word_load;
  logic                   p3_slot_exists;
  logic [OFFSET_BITS-1:0] p3_key_offset;

  assign p3_candidate   = p3_valid & p3_in_use & {SLOTS{p3_search && p3_format_match}};
  assign p3_long_key    = p3_layout.klen > KLEN_BITS'(HALF_BYTES);
  assign p3_word_load   = (|p3_candidate) || (p3_op inside {OP_READ_KEY_LO, OP_READ_KEY_HI, OP_READ_ACT});
  assign p3_slot_exists = p3_slot < 3'(SLOTS);
  assign p3_key_offset  = p3_slot_exists ? p3_layout.koff[p3_slot[SLOT_BITS-1:0]] : '0;

  // P4 ALIGNED KEYS AND HELD WORD
  logic                              p4_lookup;
  op_t                               p4_op;
  logic [2:0]                        p4_slot;
  logic [ROW_BITS-1:0]               p4_row;
  logic                              p4_format_match;
  logic [SLOTS-1:0]                  p4_valid;
  logic [SLOTS-1:0]                  p4_in_use;
  logic [SLOTS-1:0][KEY_BITS-1:0]    p4_slot_key;
  logic [KEY_BITS-1:0]               p4_key;
  logic [KEY_BYTES-1:0]              p4_key_enable;
  logic [WORD_BITS-1:0]              p4_word;
  logic [SLOTS-1:0][OFFSET_BITS-1:0] p4_action_offset;
  logic [OFFSET_BITS-1:0]            p4_key_offset;
  logic                              p4_slot_exists;
  logic [KLEN_BITS-1:0]              p4_key_length;
  logic [ALEN_BITS-1:0]              p4_action_length;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p4_lookup <= 1'b0;
      p4_op     <= OP_NONE;
    end else begin
      p4_lookup <= p3_lookup;
      p4_op     <= p3_op;
    end
  end

  always_ff @(posedge clk) begin
    p4_slot         <= p3_slot;
    p4_row          <= p3_row;
    p4_format_match <= p3_format_match;
    p4_valid        <= p3_valid;
    p4_in_use       <= p3_in_use;
  end

  // Aligned keys, two gated halves a slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_key_gate
    logic [1:0] key_clk;

    htp_icg u_low_gate (
      .clk         (clk),
      .enable      (p3_candidate[s]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[0])
    );

    htp_icg u_high_gate (
      .clk         (clk),
      .enable      (p3_candidate[s] && p3_long_key),
      .test_enable (scan_en),
      .gated_clk   (key_clk[1])
    );

    always_ff @(posedge key_clk[0]) begin
      p4_slot_key[s][HALF_BITS-1:0] <= slot_key[s][HALF_BITS-1:0];
    end

    always_ff @(posedge key_clk[1]) begin
      p4_slot_key[s][KEY_BITS-1:HALF_BITS] <= slot_key[s][KEY_BITS-1:HALF_BITS];
    end
  end

  // Held word, key and field offsets
  logic [MACROS-1:0] word_clk;
  logic              key_high_clk;

  for (genvar m = 0; m < MACROS; m++) begin : g_word_gate
    htp_icg u_gate (
      .clk         (clk),
      .enable      (p3_word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk[m])
    );

    always_ff @(posedge word_clk[m]) begin
      p4_word[MACRO_BITS*m +: MACRO_BITS] <= read_word[MACRO_BITS*m +: MACRO_BITS];
    end
  end

  htp_icg u_key_high_gate (
    .clk         (clk),
    .enable      ((|p3_candidate) && p3_long_key),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  always_ff @(posedge word_clk[0]) begin
    p4_key[HALF_BITS-1:0] <= p3_data[HALF_BITS-1:0];
    p4_key_enable         <= p3_key_enable;
    p4_action_offset      <= p3_layout.aoff;
    p4_key_offset         <= p3_key_offset;
    p4_slot_exists        <= p3_slot_exists;
    p4_key_length         <= p3_layout.klen;
    p4_action_length      <= p3_layout.alen;
  end

  always_ff @(posedge key_high_clk) begin
    p4_key[KEY_BITS-1:HALF_BITS] <= p3_data[KEY_BITS-1:HALF_BITS];
  end

  // Slot compare
  logic [SLOTS-1:0] slot_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    htp_slot_compare u_compare (
      .slot_key     (p4_slot_key[s]),
      .key          (p4_key),
      .key_enable   (p4_key_enable),
      .format_match (p4_format_match),
      .in_use       (p4_in_use[s]),
      .valid        (p4_valid[s]),
      .hit          (slot_hit[s])
    );
  end

  // Candidate select
  // Results are held at zero while the BIST holds the macros.
  logic                 p4_search;
  logic                 p4_probe;
  logic                 p4_read_key_low;
  logic                 p4_read_key_high;
  logic                 p4_read_action;
  logic                 p4_row_shown;
  logic                 select_found;
  logic [SLOT_BITS-1:0] select_slot;
  logic [ACT_BITS-1:0]  select_data;
  logic                 select_free;
  logic                 select_victim;

  assign p4_probe         = !bist_hold && p4_op == OP_PROBE;
  assign p4_search        = !bist_hold && (p4_lookup || p4_op == OP_PROBE);
  assign p4_read_key_low  = !bist_hold && p4_op == OP_READ_KEY_LO;
  assign p4_read_key_high = !bist_hold && p4_op == OP_READ_KEY_HI;
  assign p4_read_action   = !bist_hold && p4_op == OP_READ_ACT;
  assign p4_row_shown     = !bist_hold && (p4_lookup || (p4_op inside {OP_PROBE, OP_READ_KEY_LO,
                            OP_READ_KEY_HI, OP_READ_ACT, OP_STAGE_KEY, OP_STAGE_CLEAR}));

  htp_slot_select u_select (
    .search        (p4_search),
    .probe         (p4_probe),
    .read_key_low  (p4_read_key_low),
    .read_key_high (p4_read_key_high),
    .read_action   (p4_read_action),
    .slot          (p4_slot),
    .slot_hit      (slot_hit),
    .valid         (p4_valid),
    .in_use        (p4_in_use),
    .format_match  (p4_format_match),
    .word          (p4_word),
    .action_offset (p4_action_offset),
    .key_offset    (p4_key_offset),
    .slot_exists   (p4_slot_exists),
    .key_length    (p4_key_length),
    .action_length (p4_action_length),
    .found         (select_found),
    .found_slot    (select_slot),
    .data          (select_data),
    .free          (select_free),
    .victim        (select_victim)
  );

  // P5 CANDIDATE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cand_hit    <= 1'b0;
      cand_free   <= 1'b0;
      cand_victim <= 1'b0;
    end else begin
      cand_hit    <= select_found;
      cand_free   <= select_free;
      cand_victim <= select_victim;
    end
  end

  always_ff @(posedge clk) begin
    cand_slot <= select_slot;
    cand_row  <= p4_row_shown ? p4_row : '0;
    cand_data <= select_data;
  end

  // SCAN
  // The chains leave through a lockup latch each, toward the top's clock tree.
  for (genvar i = 0; i < 2; i++) begin : g_scan
    htp_lockup u_lockup (
      .clk (clk),
      .d   (scan_in[i]),
      .q   (scan_out[i])
    );
  end

endmodule
