// Result selection over the stash and the eight ways, and the engine's returned candidates.
module htp_cand_merge
  import htp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               res_rst_n,   // the result register's own copy of rst_n
  input  logic                               scan_en,

  // K2 SLOT FLAGS
  input  logic                               k2_lookup,
  input  logic                               k2_miss,
  input  logic                               k2_engine,

  // STASH COMPARE, EDGE 7
  input  logic                               stash_hit,
  input  logic [2:0]                         stash_entry,
  input  logic [ACT_BITS-1:0]                stash_act,

  // WAY CANDIDATES, EDGE 9
  input  logic [WAYS-1:0]                    cand_hit,
  input  logic [WAYS-1:0][SLOT_BITS-1:0]     cand_slot,
  input  logic [WAYS-1:0][ROW_BITS-1:0]      cand_row,
  input  logic [WAYS-1:0][ACT_BITS-1:0]      cand_data,
  input  logic [WAYS-1:0]                    cand_free,
  input  logic [WAYS-1:0]                    cand_victim,

  // RESULT PORT
  output logic                               res_valid,
  output logic                               res_hit,
  output logic                               res_stash,
  output logic [INDEX_BITS-1:0]              res_index,
  output logic [ACT_BITS-1:0]                res_action,

  // ENGINE RETURN
  output logic                               ret_valid,
  output logic                               ret_stash_hit,
  output logic [2:0]                         ret_stash_entry,
  output logic [WAYS-1:0]                    ret_hit,
  output logic [WAYS-1:0][SLOT_BITS-1:0]     ret_slot,
  output logic [WAYS-1:0]                    ret_free,
  output logic [WAYS-1:0]                    ret_victim,
  output logic [ACT_BITS-1:0]                ret_data
);

  localparam int FLAG_STAGES  = 6;   // edges 4 to 9
  localparam int STASH_STAGES = 2;   // edges 8 and 9

  function automatic logic [INDEX_BITS-1:0] entry_index(
    input int                   way,
    input logic [ROW_BITS-1:0]  row,
    input logic [SLOT_BITS-1:0] slot
  );
    return INDEX_BITS'((way * ROWS + int'(row)) * SLOTS + int'(slot));
  endfunction

  // SLOT FLAGS
  // The top keeps its own copy of the slot flags so that res_valid never
  // depends on what the ways return.
  logic [FLAG_STAGES-1:0] lookup_pipe;   // a lookup rides in the slot
  logic [FLAG_STAGES-1:0] enable_pipe;   // the lookup may hit
  logic [FLAG_STAGES-1:0] op_pipe;       // an engine operation rides in the slot
  logic                   lookup_p5;
  logic                   enable_p5;
  logic                   op_p5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pipe <= '0;
      enable_pipe <= '0;
      op_pipe     <= '0;
    end else begin
      lookup_pipe <= {lookup_pipe[FLAG_STAGES-2:0], k2_lookup};
      enable_pipe <= {enable_pipe[FLAG_STAGES-2:0], k2_lookup & ~k2_miss};
      op_pipe     <= {op_pipe[FLAG_STAGES-2:0], k2_engine};
    end
  end

  assign lookup_p5 = lookup_pipe[FLAG_STAGES-1];
  assign enable_p5 = enable_pipe[FLAG_STAGES-1];
  assign op_p5     = op_pipe[FLAG_STAGES-1];

  // STASH DELAY
  logic                stash_hit_pipe   [STASH_STAGES];
  logic [2:0]          stash_entry_pipe [STASH_STAGES];
  logic [ACT_BITS-1:0] stash_act_pipe   [STASH_STAGES];
  logic                stash_hit_p5;
  logic [2:0]          stash_entry_p5;
  logic [ACT_BITS-1:0] stash_act_p5;

  always_ff @(posedge clk) begin
    stash_hit_pipe[0]   <= stash_hit;
    stash_entry_pipe[0] <= stash_entry;
    stash_act_pipe[0]   <= stash_act;
    for (int stage = 1; stage < STASH_STAGES; stage++) begin
      stash_hit_pipe[stage]   <= stash_hit_pipe[stage-1];
      stash_entry_pipe[stage] <= stash_entry_pipe[stage-1];
      stash_act_pipe[stage]   <= stash_act_pipe[stage-1];
    end
  end

  assign stash_hit_p5   = stash_hit_pipe[STASH_STAGES-1];
  assign stash_entry_p5 = stash_entry_pipe[STASH_STAGES-1];
  assign stash_act_p5   = stash_act_pipe[STASH_STAGES-1];

  // COLUMN MERGE
  // The two ways of a column face each other across the spine at the same
  // place, so each column's pair is merged first, way 2c ahead of way 2c+1,
  // and one candidate per column travels along the spine to S2 or S3.
  // Without a hit the data is the OR of both ways' data, as below.
  localparam int COLUMNS = WAYS / 2;

  logic [COLUMNS-1:0]                col_hit;
  logic [COLUMNS-1:0]                col_odd;     // the hit is way 2c+1's
  logic [COLUMNS-1:0][ROW_BITS-1:0]  col_row;
  logic [COLUMNS-1:0][SLOT_BITS-1:0] col_slot;
  logic [COLUMNS-1:0][ACT_BITS-1:0]  col_data;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      col_hit[column]  = cand_hit[2*column] | cand_hit[2*column+1];
      col_odd[column]  = ~cand_hit[2*column];
      col_row[column]  = cand_hit[2*column] ? cand_row[2*column] : cand_row[2*column+1];
      col_slot[column] = cand_hit[2*column] ? cand_slot[2*column] : cand_slot[2*column+1];
      if (cand_hit[2*column]) begin
        col_data[column] = cand_data[2*column];
      end else if (cand_hit[2*column+1]) begin
        col_data[column] = cand_data[2*column+1];
      end else begin
        col_data[column] = cand_data[2*column] | cand_data[2*column+1];
      end
    end
  end

  // S2: STASH AHEAD OF WAYS 0 TO 3
  // An engine read hits no slot and only the addressed way returns data, so
  // without a hit the action field takes the OR of the ways' data. The engine
  // reads its data from S2 and S3 instead of a return bus of its own.
  logic                  s2_hit_next;
  logic                  s2_stash_next;
  logic [INDEX_BITS-1:0] s2_index_next;
  logic [ACT_BITS-1:0]   s2_action_next;

  always_comb begin
    s2_hit_next    = 1'b0;
    s2_stash_next  = 1'b0;
    s2_index_next  = '0;
    s2_action_next = '0;
    for (int column = 0; column < COLUMNS / 2; column++) begin
      s2_action_next = s2_action_next | col_data[column];
    end
    for (int column = COLUMNS / 2 - 1; column >= 0; column--) begin
      if (col_hit[column]) begin
        s2_hit_next    = 1'b1;
        s2_index_next  = entry_index(2 * column + int'(col_odd[column]), col_row[column], col_slot[column]);
        s2_action_next = col_data[column];
      end
    end
    if (stash_hit_p5) begin
      s2_hit_next    = 1'b1;
      s2_stash_next  = 1'b1;
      s2_index_next  = INDEX_BITS'(stash_entry_p5);
      s2_action_next = stash_act_p5;
    end
  end

  logic                  s2_valid;
  logic                  s2_enable;
  logic                  s2_hit;
  logic                  s2_stash;
  logic [INDEX_BITS-1:0] s2_index;
  logic [ACT_BITS-1:0]   s2_action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_enable <= 1'b0;
    end else begin
      s2_valid  <= lookup_p5;
      s2_enable <= enable_p5;
    end
  end

  always_ff @(posedge clk) begin
    s2_hit    <= s2_hit_next;
    s2_stash  <= s2_stash_next;
    s2_index  <= s2_index_next;
    s2_action <= s2_action_next;
  end

  // S3: WAYS 4 TO 7
  logic                  s3_hit_next;
  logic [INDEX_BITS-1:0] s3_index_next;
  logic [ACT_BITS-1:0]   s3_action_next;

  always_comb begin
    s3_hit_next    = 1'b0;
    s3_index_next  = '0;
    s3_action_next = '0;
    for (int column = COLUMNS / 2; column < COLUMNS; column++) begin
      s3_action_next = s3_action_next | col_data[column];
    end
    for (int column = COLUMNS - 1; column >= COLUMNS / 2; column--) begin
      if (col_hit[column]) begin
        s3_hit_next    = 1'b1;
        s3_index_next  = entry_index(2 * column + int'(col_odd[column]), col_row[column], col_slot[column]);
        s3_action_next = col_data[column];
      end
    end
  end

  logic                  s3_hit;
  logic [INDEX_BITS-1:0] s3_index;
  logic [ACT_BITS-1:0]   s3_action;

  always_ff @(posedge clk) begin
    s3_hit    <= s3_hit_next;
    s3_index  <= s3_index_next;
    s3_action <= s3_action_next;
  end

  // E1: S2 AHEAD OF S3
  // Both selects carry s2_enable, so a miss, a forced miss and an empty slot
  // all leave the result fields at zero.
  logic take_s2;
  logic take_s3;

  assign take_s2 = s2_enable & s2_hit;
  assign take_s3 = s2_enable & ~s2_hit & s3_hit;

  always_ff @(posedge clk) begin
    if (!res_rst_n) begin
      res_valid  <= 1'b0;
      res_hit    <= 1'b0;
      res_stash  <= 1'b0;
      res_index  <= '0;
      res_action <= '0;
    end else begin
      res_valid  <= s2_valid;
      res_hit    <= take_s2 | take_s3;
      res_stash  <= take_s2 & s2_stash;
      res_index  <= ({INDEX_BITS{take_s2}} & s2_index) | ({INDEX_BITS{take_s3}} & s3_index);
      res_action <= ({ACT_BITS{take_s2}} & s2_action) | ({ACT_BITS{take_s3}} & s3_action);
    end
  end

  // ENGINE RETURN
  // The return bank is clocked only in operation slots and holds between them.
  // The read data comes from S2 and S3 at the same edge and holds only for the
  // cycle in which the engine takes it.
  logic return_clk;

  htp_icg u_return_icg (
    .clk         (clk),
    .enable      (op_p5),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_stash_hit   <= stash_hit_p5;
    ret_stash_entry <= stash_entry_p5;
    ret_hit         <= cand_hit;
    ret_slot        <= cand_slot;
    ret_free        <= cand_free;
    ret_victim      <= cand_victim;
  end

  assign ret_data = s2_action | s3_action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= op_p5;
    end
  end

endmodule
