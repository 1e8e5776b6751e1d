// Gifhorn-HTP exact-match cuckoo hash table: eight way partitions and the shared top logic.
module htp_top
  import htp_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                  clk,
  input  logic                  rst_n,

  // KEY
  input  logic                  key_valid,
  input  logic [BUS_BITS-1:0]   key_data,

  // RESULT
  output logic                  res_valid,
  output logic                  res_hit,
  output logic                  res_stash,
  output logic [INDEX_BITS-1:0] res_index,
  output logic [ACT_BITS-1:0]   res_action,

  // AHB-LITE
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // TAP
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [2*WAYS-1:0]     scan_in,
  output logic [2*WAYS-1:0]     scan_out
);

  localparam int COLUMNS = WAYS / 2;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic ahb_clk;

  htp_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // E1 lies across the die from the core synchronizer and takes a
  // synchronizer of its own. Both see the same pin and clock, so the two
  // resets are equal.
  logic result_rst_n;

  htp_reset_sync u_result_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (result_rst_n)
  );

  htp_clk_mux u_ahb_clk_mux (
    .sel     (test_mode),
    .clk0    (hclk),
    .clk1    (clk),
    .clk_out (ahb_clk)
  );

  // KEY INGRESS, K1, K1B AND K2
  logic                                   op_valid;
  op_t                                    op;
  logic [WAYS-1:0]                        op_sel;
  logic [FMT_BITS-1:0]                    op_fmt;
  logic [2:0]                             op_slot;
  logic [KEY_BITS-1:0]                    op_data;
  logic                                   op_any_slot;
  logic                                   force_miss;
  logic                                   fmt_we;
  logic [FMT_BITS-1:0]                    fmt_index;
  logic [KEY_BYTES*SEL_BITS-1:0]          fmt_selects;
  logic                                   format_we_q;
  logic [FMT_BITS-1:0]                    format_index_q;
  logic [KEY_BITS-1:0]                    format_mask_q;
  logic [KEY_BYTES*SEL_BITS-1:0]          format_selects_q;

  logic                                   k2_lookup;
  logic                                   k2_engine;
  op_t                                    k2_op;
  logic [WAYS-1:0]                        k2_sel;
  logic [FMT_BITS-1:0]                    k2_fmt;
  logic [2:0]                             k2_slot;
  logic [KEY_BITS-1:0]                    k2_data;
  logic                                   k2_miss;

  htp_key_ingress u_key_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .key_valid   (key_valid),
    .key_data    (key_data),
    .op_valid    (op_valid),
    .op          (op),
    .op_sel      (op_sel),
    .op_fmt      (op_fmt),
    .op_slot     (op_slot),
    .op_data     (op_data),
    .op_any_slot (op_any_slot),
    .force_miss  (force_miss),
    .fmt_we      (format_we_q),
    .fmt_index   (format_index_q),
    .fmt_mask    (format_mask_q),
    .fmt_selects (format_selects_q),
    .k2_lookup   (k2_lookup),
    .k2_engine   (k2_engine),
    .k2_op       (k2_op),
    .k2_sel      (k2_sel),
    .k2_fmt      (k2_fmt),
    .k2_slot     (k2_slot),
    .k2_data     (k2_data),
    .k2_miss     (k2_miss)
  );

  // S1 COLUMN COPIES
  logic                column_lookup [COLUMNS];
  op_t                 column_op     [COLUMNS];
  logic [1:0]          column_sel    [COLUMNS];
  logic [FMT_BITS-1:0] column_fmt    [COLUMNS];
  logic [2:0]          column_slot   [COLUMNS];
  logic [KEY_BITS-1:0] column_data   [COLUMNS];

  // FORMAT WRITE
  // The format write crosses the strip from the engine's entry registers to
  // the table and lands one cycle after the command's decision.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      format_we_q <= 1'b0;
    end else begin
      format_we_q <= fmt_we;
    end
  end

  always_ff @(posedge clk) begin
    format_index_q   <= fmt_index;
    format_mask_q    <= op_data;
    format_selects_q <= fmt_selects;
  end

  // STASH
  logic                  stash_wr_pending;
  logic [2:0]            stash_wr_index;
  logic                  stash_wr_valid;
  logic [FMT_BITS-1:0]   stash_wr_fmt;
  logic [KEY_BITS-1:0]   stash_wr_key;
  logic [ACT_BITS-1:0]   stash_wr_act;
  logic                  stash_clear_pending;
  logic                  stash_rd_request;
  logic [2:0]            stash_rd_index;
  logic [STASH_SIZE-1:0] stash_valid;
  logic                  stash_rd_valid;
  logic [FMT_BITS-1:0]   stash_rd_fmt;
  logic [KEY_BITS-1:0]   stash_rd_key;
  logic [ACT_BITS-1:0]   stash_rd_act;
  logic                  stash_hit;
  logic [2:0]            stash_entry;
  logic [ACT_BITS-1:0]   stash_act;
  logic                  stash_search;

  // The stash takes the slot's key at edge 4 from the S1 copy of column 3,
  // the one nearest to it. A probe never shares its slot with a lookup, so
  // it is never forced to miss.
  assign stash_search = column_lookup[COLUMNS-1] | (column_op[COLUMNS-1] == OP_PROBE);

  htp_stash u_stash (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .op_taken            (k2_engine),
    .stash_wr_pending    (stash_wr_pending),
    .stash_wr_index      (stash_wr_index),
    .stash_wr_valid      (stash_wr_valid),
    .stash_wr_fmt        (stash_wr_fmt),
    .stash_wr_key        (stash_wr_key),
    .stash_wr_act        (stash_wr_act),
    .stash_clear_pending (stash_clear_pending),
    .stash_rd_request    (stash_rd_request),
    .stash_rd_index      (stash_rd_index),
    .stash_valid         (stash_valid),
    .stash_rd_valid      (stash_rd_valid),
    .stash_rd_fmt        (stash_rd_fmt),
    .stash_rd_key        (stash_rd_key),
    .stash_rd_act        (stash_rd_act),
    .search              (stash_search),
    .search_fmt          (column_fmt[COLUMNS-1]),
    .search_key          (column_data[COLUMNS-1]),
    .stash_hit           (stash_hit),
    .stash_entry         (stash_entry),
    .stash_act           (stash_act)
  );

  // AHB SLAVE
  logic                      cmd_req_hclk;
  logic [3:0]                cmd_opcode;
  logic [255:0]              cmd_args;
  logic                      cmd_ack;
  logic                      cmd_refused;
  logic [2:0]                cmd_result;
  logic [3:0]                cmd_stash;
  logic                      core_ready;

  htp_ahb_slave u_ahb_slave (
    .hclk_gated_or_test (ahb_clk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .rst_n_raw          (rst_n),
    .test_mode          (test_mode),
    .cmd_req_hclk       (cmd_req_hclk),
    .cmd_opcode         (cmd_opcode),
    .cmd_args           (cmd_args),
    .cmd_ack            (cmd_ack),
    .cmd_refused        (cmd_refused),
    .cmd_result         (cmd_result),
    .cmd_stash          (cmd_stash),
    .core_ready         (core_ready)
  );

  // INSERT ENGINE
  logic                              ret_valid;
  logic                              ret_stash_hit;
  logic [2:0]                        ret_stash_entry;
  logic [WAYS-1:0]                   ret_hit;
  logic [WAYS-1:0][SLOT_BITS-1:0]    ret_slot;
  logic [WAYS-1:0]                   ret_free;
  logic [WAYS-1:0]                   ret_victim;
  logic [ACT_BITS-1:0]               ret_data;
  logic                              bist_request;
  logic                              bist_finished;
  logic                              bist_grant;

  htp_move_engine u_move_engine (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .cmd_req_hclk        (cmd_req_hclk),
    .cmd_opcode          (cmd_opcode),
    .cmd_args            (cmd_args),
    .ret_valid           (ret_valid),
    .ret_stash_hit       (ret_stash_hit),
    .ret_stash_entry     (ret_stash_entry),
    .ret_hit             (ret_hit),
    .ret_slot            (ret_slot),
    .ret_free            (ret_free),
    .ret_victim          (ret_victim),
    .ret_data            (ret_data),
    .stash_valid         (stash_valid),
    .stash_rd_valid      (stash_rd_valid),
    .stash_rd_fmt        (stash_rd_fmt),
    .stash_rd_key        (stash_rd_key),
    .stash_rd_act        (stash_rd_act),
    .bist_request        (bist_request),
    .bist_finished       (bist_finished),
    .op_valid            (op_valid),
    .op                  (op),
    .op_sel              (op_sel),
    .op_fmt              (op_fmt),
    .op_slot             (op_slot),
    .op_data             (op_data),
    .force_miss          (force_miss),
    .op_any_slot         (op_any_slot),
    .op_taken            (k2_engine),
    .stash_rd_request    (stash_rd_request),
    .stash_rd_index      (stash_rd_index),
    .stash_wr_pending    (stash_wr_pending),
    .stash_wr_index      (stash_wr_index),
    .stash_wr_valid      (stash_wr_valid),
    .stash_wr_fmt        (stash_wr_fmt),
    .stash_wr_key        (stash_wr_key),
    .stash_wr_act        (stash_wr_act),
    .stash_clear_pending (stash_clear_pending),
    .fmt_we              (fmt_we),
    .fmt_index           (fmt_index),
    .fmt_selects         (fmt_selects),
    .cmd_ack             (cmd_ack),
    .cmd_refused         (cmd_refused),
    .cmd_result          (cmd_result),
    .cmd_stash           (cmd_stash),
    .core_ready          (core_ready),
    .bist_grant          (bist_grant)
  );

  // S1 COLUMN REGISTERS
  // One copy of the broadcast register per column, placed at that column's
  // partition pins. Column c feeds way 2c below the spine and way 2c+1 above.
  // The four copies have equal inputs, and synthesis must keep them apart.
  for (genvar column = 0; column < COLUMNS; column++) begin : u_column
    logic                lookup_q;
    op_t                 op_q;
    logic [1:0]          sel_q;
    logic [FMT_BITS-1:0] fmt_q;
    logic [2:0]          slot_q;
    logic [KEY_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        lookup_q <= 1'b0;
        op_q     <= OP_NONE;
      end else begin
        lookup_q <= k2_lookup & ~k2_miss;
        op_q     <= k2_op;
      end
    end

    always_ff @(posedge clk) begin
      sel_q  <= k2_sel[2*column +: 2];
      fmt_q  <= k2_fmt;
      slot_q <= k2_slot;
      data_q <= k2_data;
    end

    assign column_lookup[column] = lookup_q;
    assign column_op[column]     = op_q;
    assign column_sel[column]    = sel_q;
    assign column_fmt[column]    = fmt_q;
    assign column_slot[column]   = slot_q;
    assign column_data[column]   = data_q;
  end

  // WAY PARTITIONS
  logic [WAYS-1:0]                   cand_hit;
  logic [WAYS-1:0][SLOT_BITS-1:0]    cand_slot;
  logic [WAYS-1:0][ROW_BITS-1:0]     cand_row;
  logic [WAYS-1:0][ACT_BITS-1:0]     cand_data;
  logic [WAYS-1:0]                   cand_free;
  logic [WAYS-1:0]                   cand_victim;
  logic                              bist_run;
  logic                              bist_invert;
  logic [WAYS-1:0]                   bist_done;
  logic [WAYS-1:0][MACROS-1:0]       bist_fail;

  htp_way u_way0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[0]),
    .bc_op       (column_op[0]),
    .bc_sel      (column_sel[0][0]),
    .bc_fmt      (column_fmt[0]),
    .bc_slot     (column_slot[0]),
    .bc_data     (column_data[0]),
    .cand_hit    (cand_hit[0]),
    .cand_slot   (cand_slot[0]),
    .cand_row    (cand_row[0]),
    .cand_data   (cand_data[0]),
    .cand_free   (cand_free[0]),
    .cand_victim (cand_victim[0]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[0]),
    .bist_fail   (bist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  htp_way u_way1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[0]),
    .bc_op       (column_op[0]),
    .bc_sel      (column_sel[0][1]),
    .bc_fmt      (column_fmt[0]),
    .bc_slot     (column_slot[0]),
    .bc_data     (column_data[0]),
    .cand_hit    (cand_hit[1]),
    .cand_slot   (cand_slot[1]),
    .cand_row    (cand_row[1]),
    .cand_data   (cand_data[1]),
    .cand_free   (cand_free[1]),
    .cand_victim (cand_victim[1]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[1]),
    .bist_fail   (bist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  htp_way u_way2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[1]),
    .bc_op       (column_op[1]),
    .bc_sel      (column_sel[1][0]),
    .bc_fmt      (column_fmt[1]),
    .bc_slot     (column_slot[1]),
    .bc_data     (column_data[1]),
    .cand_hit    (cand_hit[2]),
    .cand_slot   (cand_slot[2]),
    .cand_row    (cand_row[2]),
    .cand_data   (cand_data[2]),
    .cand_free   (cand_free[2]),
    .cand_victim (cand_victim[2]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[2]),
    .bist_fail   (bist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  htp_way u_way3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[1]),
    .bc_op       (column_op[1]),
    .bc_sel      (column_sel[1][1]),
    .bc_fmt      (column_fmt[1]),
    .bc_slot     (column_slot[1]),
    .bc_data     (column_data[1]),
    .cand_hit    (cand_hit[3]),
    .cand_slot   (cand_slot[3]),
    .cand_row    (cand_row[3]),
    .cand_data   (cand_data[3]),
    .cand_free   (cand_free[3]),
    .cand_victim (cand_victim[3]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[3]),
    .bist_fail   (bist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  htp_way u_way4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[2]),
    .bc_op       (column_op[2]),
    .bc_sel      (column_sel[2][0]),
    .bc_fmt      (column_fmt[2]),
    .bc_slot     (column_slot[2]),
    .bc_data     (column_data[2]),
    .cand_hit    (cand_hit[4]),
    .cand_slot   (cand_slot[4]),
    .cand_row    (cand_row[4]),
    .cand_data   (cand_data[4]),
    .cand_free   (cand_free[4]),
    .cand_victim (cand_victim[4]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[4]),
    .bist_fail   (bist_fail[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  htp_way u_way5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[2]),
    .bc_op       (column_op[2]),
    .bc_sel      (column_sel[2][1]),
    .bc_fmt      (column_fmt[2]),
    .bc_slot     (column_slot[2]),
    .bc_data     (column_data[2]),
    .cand_hit    (cand_hit[5]),
    .cand_slot   (cand_slot[5]),
    .cand_row    (cand_row[5]),
    .cand_data   (cand_data[5]),
    .cand_free   (cand_free[5]),
    .cand_victim (cand_victim[5]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[5]),
    .bist_fail   (bist_fail[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  htp_way u_way6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[3]),
    .bc_op       (column_op[3]),
    .bc_sel      (column_sel[3][0]),
    .bc_fmt      (column_fmt[3]),
    .bc_slot     (column_slot[3]),
    .bc_data     (column_data[3]),
    .cand_hit    (cand_hit[6]),
    .cand_slot   (cand_slot[6]),
    .cand_row    (cand_row[6]),
    .cand_data   (cand_data[6]),
    .cand_free   (cand_free[6]),
    .cand_victim (cand_victim[6]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[6]),
    .bist_fail   (bist_fail[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  htp_way u_way7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_lookup   (column_lookup[3]),
    .bc_op       (column_op[3]),
    .bc_sel      (column_sel[3][1]),
    .bc_fmt      (column_fmt[3]),
    .bc_slot     (column_slot[3]),
    .bc_data     (column_data[3]),
    .cand_hit    (cand_hit[7]),
    .cand_slot   (cand_slot[7]),
    .cand_row    (cand_row[7]),
    .cand_data   (cand_data[7]),
    .cand_free   (cand_free[7]),
    .cand_victim (cand_victim[7]),
    .bist_run    (bist_run),
    .bist_invert (bist_invert),
    .bist_done   (bist_done[7]),
    .bist_fail   (bist_fail[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // CANDIDATE MERGE, S2 S3 AND E1
  htp_cand_merge u_cand_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .res_rst_n       (result_rst_n),
    .scan_en         (scan_en),
    .k2_lookup       (k2_lookup),
    .k2_miss         (k2_miss),
    .k2_engine       (k2_engine),
    .stash_hit       (stash_hit),
    .stash_entry     (stash_entry),
    .stash_act       (stash_act),
    .cand_hit        (cand_hit),
    .cand_slot       (cand_slot),
    .cand_row        (cand_row),
    .cand_data       (cand_data),
    .cand_free       (cand_free),
    .cand_victim     (cand_victim),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_stash       (res_stash),
    .res_index       (res_index),
    .res_action      (res_action),
    .ret_valid       (ret_valid),
    .ret_stash_hit   (ret_stash_hit),
    .ret_stash_entry (ret_stash_entry),
    .ret_hit         (ret_hit),
    .ret_slot        (ret_slot),
    .ret_free        (ret_free),
    .ret_victim      (ret_victim),
    .ret_data        (ret_data)
  );

  // MEMORY BIST
  logic                   tap_start;
  logic                   tap_start_ack;
  logic                   tap_invert;
  logic                   status_done;
  logic                   status_running;
  logic [WAYS*MACROS-1:0] status_fail;

  htp_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .bist_start     (tap_start),
    .bist_start_ack (tap_start_ack),
    .bist_invert    (tap_invert),
    .bist_done      (status_done),
    .bist_running   (status_running),
    .bist_fail      (status_fail)
  );

  htp_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_start      (tap_start),
    .start_ack      (tap_start_ack),
    .tap_invert     (tap_invert),
    .status_done    (status_done),
    .status_running (status_running),
    .status_fail    (status_fail),
    .bist_request   (bist_request),
    .bist_finished  (bist_finished),
    .bist_grant     (bist_grant),
    .bist_run       (bist_run),
    .bist_invert    (bist_invert),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
