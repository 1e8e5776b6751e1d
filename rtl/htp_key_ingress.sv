// Key input register, key format table, key extraction and the K2 slot register.
module htp_key_ingress
  import htp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // KEY PORT
  input  logic                          key_valid,
  input  logic [BUS_BITS-1:0]           key_data,

  // ENGINE OPERATION
  input  logic                          op_valid,
  input  op_t                           op,
  input  logic [WAYS-1:0]               op_sel,
  input  logic [FMT_BITS-1:0]           op_fmt,
  input  logic [2:0]                    op_slot,
  input  logic [KEY_BITS-1:0]           op_data,
  input  logic                          op_any_slot,
  input  logic                          force_miss,

  // FORMAT TABLE WRITE
  input  logic                          fmt_we,
  input  logic [FMT_BITS-1:0]           fmt_index,
  input  logic [KEY_BITS-1:0]           fmt_mask,
  input  logic [KEY_BYTES*SEL_BITS-1:0] fmt_selects,

  // K2 SLOT
  output logic                          k2_lookup,
  output logic                          k2_engine,   // the slot took the engine's operation
  output op_t                           k2_op,
  output logic [WAYS-1:0]               k2_sel,
  output logic [FMT_BITS-1:0]           k2_fmt,
  output logic [2:0]                    k2_slot,
  output logic [KEY_BITS-1:0]           k2_data,
  output logic                          k2_miss
);

  localparam int FORMAT_BITS = KEY_BITS + KEY_BYTES * SEL_BITS;   // {mask, sel13 .. sel0}
  localparam int SEL_CODES   = 1 << SEL_BITS;

  // K1
  logic                k1_valid;
  logic [BUS_BITS-1:0] k1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    k1_data <= key_data;
  end

  // KEY FORMAT TABLE
  logic [FORMAT_BITS-1:0] format_write_data;
  logic [FORMAT_BITS-1:0] format_table [FORMATS];
  logic [FORMATS-1:0]     format_chosen;             // K1, one-hot

  // The core reset opens every bank and writes zeros through the shared data
  // input, so the 2,912 table flops need no reset of their own.
  assign format_write_data = rst_n ? {fmt_mask, fmt_selects} : '0;

  for (genvar f = 0; f < FORMATS; f++) begin : g_format
    logic                   bank_enable;
    logic                   bank_clk;
    logic [FORMAT_BITS-1:0] bank_q;
    logic                   chosen_q;

    assign bank_enable = ~rst_n | (fmt_we & (fmt_index == FMT_BITS'(f)));

    htp_icg u_icg (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= format_write_data;
    end

    assign format_table[f] = bank_q;

    // Each bank takes its own K1 flag from the format id at the port, so the
    // select starts at the table and not at K1 in the west column.
    always_ff @(posedge clk) begin
      chosen_q <= key_data[BUS_BITS-1 -: FMT_BITS] == FMT_BITS'(f);
    end

    assign format_chosen[f] = chosen_q;
  end

  // K1B
  // The format is read at the table and registered beside it, while the key
  // moves on to a second register in the west column.
  logic                   k1b_valid;
  logic [BUS_BITS-1:0]    k1b_key;
  logic [FORMAT_BITS-1:0] k1b_format;
  logic [FORMAT_BITS-1:0] format_read;

  always_comb begin
    format_read = '0;
    for (int f = 0; f < FORMATS; f++) begin
      format_read = format_read | (format_table[f] & {FORMAT_BITS{format_chosen[f]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1b_valid <= 1'b0;
    end else begin
      k1b_valid <= k1_valid;
    end
  end

  always_ff @(posedge clk) begin
    k1b_key    <= k1_data;
    k1b_format <= format_read;
  end

  // EXTRACTION
  logic [KEY_BITS-1:0] mask;
  logic [7:0]          bus_byte [SEL_CODES];
  logic [KEY_BITS-1:0] extracted;

  assign mask = k1b_format[FORMAT_BITS-1 -: KEY_BITS];

  // Selects of 18 and above pick a zero byte.
  for (genvar b = 0; b < SEL_CODES; b++) begin : g_bus_byte
    if (b < BUS_BYTES) begin : g_byte
      assign bus_byte[b] = k1b_key[8*b +: 8];
    end else begin : g_zero
      assign bus_byte[b] = 8'd0;
    end
  end

  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_key_byte
    logic [SEL_BITS-1:0] select;

    assign select              = k1b_format[SEL_BITS*i +: SEL_BITS];
    assign extracted[8*i +: 8] = bus_byte[select] & mask[8*i +: 8];
  end

  // K2
  // An operation is taken in a slot that K1b leaves empty, or in any slot of a
  // sweep. k2_engine tells the engine that it was taken, and blocks a second
  // take of the same operation in the cycle before the engine drops it.
  logic take_op;

  assign take_op = op_valid & (op_any_slot | (~k1b_valid & ~k2_engine));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_lookup <= 1'b0;
      k2_engine <= 1'b0;
      k2_op     <= OP_NONE;
      k2_miss   <= 1'b0;
    end else begin
      k2_lookup <= k1b_valid;
      k2_engine <= take_op;
      k2_op     <= take_op ? op : OP_NONE;
      k2_miss   <= force_miss & k1b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_op) begin
      k2_sel  <= op_sel;
      k2_fmt  <= op_fmt;
      k2_slot <= op_slot;
      k2_data <= op_data;
    end else begin
      k2_sel  <= '0;
      k2_fmt  <= k1b_key[BUS_BITS-1 -: FMT_BITS];
      k2_slot <= '0;
      k2_data <= extracted;
    end
  end

endmodule
