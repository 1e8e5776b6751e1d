// CRC-32C row hash of a way, with its seed and row bit selects.
module htp_hash
  import htp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write_enable,
  input  logic [SEED_BITS-1:0]          write_seed,
  input  logic [ROW_BITS*HSEL_BITS-1:0] write_select,

  input  logic [FMT_BITS-1:0]           format,
  input  logic [KEY_BITS-1:0]           key,
  output logic [ROW_BITS-1:0]           row
);

  localparam int DATA_BITS = FMT_BITS + KEY_BITS;

  // CRC MATRICES
  function automatic logic [SEED_BITS-1:0] crc_run(
    input logic [SEED_BITS-1:0] start,
    input logic [DATA_BITS-1:0] data
  );
    logic [SEED_BITS-1:0] crc;
    crc = start;
    for (int i = DATA_BITS - 1; i >= 0; i--)
      crc = {crc[SEED_BITS-2:0], 1'b0} ^ (CRC_POLY & {SEED_BITS{crc[SEED_BITS-1] ^ data[i]}});
    return crc;
  endfunction

  function automatic logic [SEED_BITS-1:0][DATA_BITS-1:0] data_matrix();
    logic [SEED_BITS-1:0][DATA_BITS-1:0] matrix;
    logic [SEED_BITS-1:0]                column;
    matrix = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = crc_run('0, DATA_BITS'(1) << i);
      for (int j = 0; j < SEED_BITS; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  function automatic logic [SEED_BITS-1:0][SEED_BITS-1:0] seed_matrix();
    logic [SEED_BITS-1:0][SEED_BITS-1:0] matrix;
    logic [SEED_BITS-1:0]                column;
    matrix = '0;
    for (int i = 0; i < SEED_BITS; i++) begin
      column = crc_run(SEED_BITS'(1) << i, '0);
      for (int j = 0; j < SEED_BITS; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [SEED_BITS-1:0][DATA_BITS-1:0] DATA_MATRIX = data_matrix();
  localparam logic [SEED_BITS-1:0][SEED_BITS-1:0] SEED_MATRIX = seed_matrix();

  // SETTINGS
  // The CRC is linear in seed and data, so the register keeps the seed already run through all
  // data bits. A lookup then adds one term per CRC bit instead of a second XOR tree.
  logic [SEED_BITS-1:0]               seed_term;
  logic [SEED_BITS-1:0]               write_term;
  logic [ROW_BITS-1:0][HSEL_BITS-1:0] select;

  for (genvar j = 0; j < SEED_BITS; j++) begin : g_seed
    assign write_term[j] = ^(SEED_MATRIX[j] & write_seed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_term <= '0;
      for (int j = 0; j < ROW_BITS; j++)
        select[j] <= HSEL_BITS'(j);
    end else if (write_enable) begin
      seed_term <= write_term;
      select    <= write_select;
    end
  end

  // CRC AND ROW BITS
  logic [DATA_BITS-1:0] data;
  logic [SEED_BITS-1:0] crc;

  assign data = {format, key};

  for (genvar j = 0; j < SEED_BITS; j++) begin : g_crc
    assign crc[j] = ^(DATA_MATRIX[j] & data) ^ seed_term[j];
  end

  for (genvar j = 0; j < ROW_BITS; j++) begin : g_row
    assign row[j] = crc[select[j]];
  end

endmodule
