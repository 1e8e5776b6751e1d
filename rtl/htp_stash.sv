// Eight-entry stash in flip-flops with its lookup compare and the engine's ports.
module htp_stash
  import htp_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // WRITE PORT
  // A pending write or clear lands at the third edge after K2 takes its
  // operation. The engine holds the write fields while it waits for the result.
  input  logic                      op_taken,
  input  logic                      stash_wr_pending,
  input  logic [2:0]                stash_wr_index,
  input  logic                      stash_wr_valid,
  input  logic [FMT_BITS-1:0]       stash_wr_fmt,
  input  logic [KEY_BITS-1:0]       stash_wr_key,
  input  logic [ACT_BITS-1:0]       stash_wr_act,
  input  logic                      stash_clear_pending,

  // READ PORT
  input  logic                      stash_rd_request,
  input  logic [2:0]                stash_rd_index,
  output logic [STASH_SIZE-1:0]     stash_valid,
  output logic                      stash_rd_valid,
  output logic [FMT_BITS-1:0]       stash_rd_fmt,
  output logic [KEY_BITS-1:0]       stash_rd_key,
  output logic [ACT_BITS-1:0]       stash_rd_act,

  // COMPARE, KEY COPY OF EDGE 4
  input  logic                      search,
  input  logic [FMT_BITS-1:0]       search_fmt,
  input  logic [KEY_BITS-1:0]       search_key,
  output logic                      stash_hit,
  output logic [2:0]                stash_entry,
  output logic [ACT_BITS-1:0]       stash_act
);

  logic [STASH_SIZE-1:0]            valid_q;
  logic                             write_delay_q;
  logic [1:0]                       clear_delay_q;
  logic [STASH_SIZE-1:0]            write_entry;
  logic                             clear;
  logic [FMT_BITS-1:0]              entry_fmt [STASH_SIZE];
  logic [KEY_BITS-1:0]              entry_key [STASH_SIZE];
  logic [ACT_BITS-1:0]              entry_act [STASH_SIZE];

  logic                             search_q;       // the slot compares against the stash
  logic [FMT_BITS-1:0]              search_fmt_q;
  logic [KEY_BITS-1:0]              search_key_q;
  logic [STASH_SIZE-1:0]            match;
  logic [STASH_SIZE-1:0]            match_q;
  logic [STASH_SIZE-1:0]            first;
  logic                             earlier;
  logic                             hit_next;
  logic [2:0]                       entry_next;
  logic [ACT_BITS-1:0]              act_next;
  logic                             hit_q;
  logic [2:0]                       hit_entry_q;
  logic [ACT_BITS-1:0]              hit_act_q;

  // WRITE DELAY
  // Writes and clears land at edge 6 of their slot, the edge after which a
  // searching slot reads the action. The entry enables are decoded into
  // registers, so that the clock gates see flip-flops.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_delay_q <= '0;
      clear_delay_q <= '0;
      write_entry   <= '0;
    end else begin
      write_delay_q <= op_taken & stash_wr_pending;
      clear_delay_q <= {clear_delay_q[0], op_taken & stash_clear_pending};
      for (int entry = 0; entry < STASH_SIZE; entry++) begin
        write_entry[entry] <= write_delay_q & (stash_wr_index == 3'(entry));
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < STASH_SIZE; entry++) begin : g_entry
    logic                           entry_clk;
    logic [FMT_BITS-1:0]            fmt_q;
    logic [KEY_BITS-1:0]            key_q;
    logic [ACT_BITS-1:0]            act_q;

    htp_icg u_icg (
      .clk         (clk),
      .enable      (write_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fmt_q <= stash_wr_fmt;
      key_q <= stash_wr_key;
      act_q <= stash_wr_act;
    end

    assign entry_fmt[entry] = fmt_q;
    assign entry_key[entry] = key_q;
    assign entry_act[entry] = act_q;
  end

  // Clear has priority. The engine never writes in the first sweep slot.
  assign clear = clear_delay_q[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear) begin
      valid_q <= '0;
    end else begin
      for (int entry = 0; entry < STASH_SIZE; entry++) begin
        if (write_entry[entry]) begin
          valid_q[entry] <= stash_wr_valid;
        end
      end
    end
  end

  assign stash_valid = valid_q;

  // READ PORT
  // The engine asks for an entry one cycle before it uses it. The entry index
  // is a copy of the engine's own, one cycle behind it, so that the select of
  // the read mux starts here and not in the engine's fence. The engine waits
  // that cycle before each read.
  logic [2:0] read_index_q;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_index_q <= '0;
    end else begin
      read_index_q <= stash_rd_index;
    end
  end

  htp_icg u_read_icg (
    .clk         (clk),
    .enable      (stash_rd_request),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stash_rd_valid <= valid_q[read_index_q];
    stash_rd_fmt   <= entry_fmt[read_index_q];
    stash_rd_key   <= entry_key[read_index_q];
    stash_rd_act   <= entry_act[read_index_q];
  end

  // KEY COPY
  // The slot's key arrives from the copy of edge 4 and is registered here at
  // edge 5. The key and the valid bits are compared in the cycle after, which
  // sees every write of the slots ahead, and the match is registered at edge 6.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      search_q <= 1'b0;
    end else begin
      search_q <= search;
    end
  end

  always_ff @(posedge clk) begin
    search_fmt_q <= search_fmt;
    search_key_q <= search_key;
  end

  // COMPARE
  // The layout lays the stash out in lanes: lane j holds action bit j and
  // key bits j and j+ACT_BITS of every entry and of the key copy. The key
  // compare is built in groups of COMPARE_LANES lanes, and each group's
  // partial match is kept as a net of its own, so that synthesis compares
  // each group from its own bits alone and the group's compare stays in its
  // lanes; only the partial matches travel to the match registers.
  localparam int COMPARE_LANES  = 4;
  localparam int COMPARE_GROUPS = ACT_BITS / COMPARE_LANES;

  (* keep *) logic [COMPARE_GROUPS-1:0] group_match [STASH_SIZE];

  always_comb begin
    for (int entry = 0; entry < STASH_SIZE; entry++) begin
      for (int group = 0; group < COMPARE_GROUPS; group++) begin
        group_match[entry][group] = 1'b1;
        for (int lane = group * COMPARE_LANES; lane < (group + 1) * COMPARE_LANES; lane++) begin
          for (int key_bit = lane; key_bit < KEY_BITS; key_bit += ACT_BITS) begin
            group_match[entry][group] &= entry_key[entry][key_bit] == search_key_q[key_bit];
          end
        end
      end
      match[entry] = search_q && valid_q[entry] && entry_fmt[entry] == search_fmt_q && &group_match[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= match;
    end
  end

  // Lowest matching entry wins. The action is read after edge 6, when the
  // slot's own write would land, and a slot that searches never writes, so
  // the action belongs to the entry that matched.
  always_comb begin
    earlier = 1'b0;
    entry_next = '0;
    act_next = '0;
    for (int entry = 0; entry < STASH_SIZE; entry++) begin
      first[entry] = match_q[entry] & ~earlier;
      earlier = earlier | match_q[entry];
      if (first[entry]) begin
        entry_next = 3'(entry);
      end
      act_next = act_next | ({ACT_BITS{first[entry]}} & entry_act[entry]);
    end
  end

  assign hit_next = |match_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    hit_entry_q <= entry_next;
    hit_act_q <= act_next;
  end

  assign stash_hit = hit_q;
  assign stash_entry = hit_entry_q;
  assign stash_act = hit_act_q;

endmodule
