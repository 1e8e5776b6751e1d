// Eight-entry stash in flip-flops with its lookup compare and the engine's ports.
module htp_stash
  import htp_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // WRITE PORT
  // A pending write or clear lands at the edge after K2 takes its operation.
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
  input  logic                      stash_rd_index_load,
  input  logic [2:0]                stash_rd_index_next,
  output logic [STASH_SIZE-1:0]     stash_valid,
  output logic                      stash_rd_valid,
  output logic [FMT_BITS-1:0]       stash_rd_fmt,
  output logic [KEY_BITS-1:0]       stash_rd_key,
  output logic [ACT_BITS-1:0]       stash_rd_act,

  // COMPARE ON THE K2 BUS
  input  logic                      k2_lookup,
  input  op_t                       k2_op,
  input  logic [FMT_BITS-1:0]       k2_fmt,
  input  logic [KEY_BITS-1:0]       k2_data,
  input  logic                      k2_miss,
  output logic                      stash_hit,
  output logic [2:0]                stash_entry,
  output logic [ACT_BITS-1:0]       stash_act
);

  logic [STASH_SIZE-1:0]            valid_q;
  logic [STASH_SIZE-1:0]            write_entry;
  logic                             clear;
  logic [FMT_BITS-1:0]              entry_fmt [STASH_SIZE];
  logic [KEY_BITS-1:0]              entry_key [STASH_SIZE];
  logic [ACT_BITS-1:0]              entry_act [STASH_SIZE];

  logic                             search_q;       // the slot compares against the stash
  logic [FMT_BITS-1:0]              search_fmt_q;
  logic [KEY_BITS-1:0]              search_key_q;
  logic [STASH_SIZE-1:0]            match;
  logic [STASH_SIZE-1:0]            first;
  logic                             earlier;
  logic                             hit_next;
  logic [2:0]                       entry_next;
  logic [ACT_BITS-1:0]              act_next;
  logic                             hit_q;
  logic [2:0]                       hit_entry_q;
  logic [ACT_BITS-1:0]              hit_act_q;

  // ENTRIES
  for (genvar entry = 0; entry < STASH_SIZE; entry++) begin : g_entry
    logic                           entry_clk;
    logic [FMT_BITS-1:0]            fmt_q;
    logic [KEY_BITS-1:0]            key_q;
    logic [ACT_BITS-1:0]            act_q;

    assign write_entry[entry] = op_taken & stash_wr_pending & (stash_wr_index == 3'(entry));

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
  assign clear = op_taken & stash_clear_pending;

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
  // is a copy of the engine's own, loaded with it, so that the select of the
  // read mux starts here and not in the engine's fence.
  logic [2:0] read_index_q;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_index_q <= '0;
    end else if (stash_rd_index_load) begin
      read_index_q <= stash_rd_index_next;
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
  // The K2 slot is registered here, one edge after K2, and compared in the
  // cycle after. Writes land at that same edge, so every slot sees the stash
  // as the slots ahead of it left it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      search_q <= 1'b0;
    end else begin
      search_q <= (k2_lookup || k2_op == OP_PROBE) && !k2_miss;
    end
  end

  always_ff @(posedge clk) begin
    search_fmt_q <= k2_fmt;
    search_key_q <= k2_data;
  end

  // COMPARE
  always_comb begin
    for (int entry = 0; entry < STASH_SIZE; entry++) begin
      match[entry] = search_q && valid_q[entry] && entry_fmt[entry] == search_fmt_q && entry_key[entry] == search_key_q;
    end
  end

  // Lowest matching entry wins
  always_comb begin
    earlier = 1'b0;
    entry_next = '0;
    act_next = '0;
    for (int entry = 0; entry < STASH_SIZE; entry++) begin
      first[entry] = match[entry] & ~earlier;
      earlier = earlier | match[entry];
      if (first[entry]) begin
        entry_next = 3'(entry);
      end
      act_next = act_next | ({ACT_BITS{first[entry]}} & entry_act[entry]);
    end
  end

  assign hit_next = |match;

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
