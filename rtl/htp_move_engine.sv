// Insert engine that runs the table commands as operations in free pipeline slots.
module htp_move_engine
  import htp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,

  // COMMAND CROSSING
  input  logic                                   cmd_req_hclk,
  input  logic [3:0]                             cmd_opcode,
  input  logic [255:0]                           cmd_args,
  output logic                                   cmd_ack,
  output logic                                   cmd_refused,
  output logic [2:0]                             cmd_result,
  output logic [3:0]                             cmd_stash,

  // OPERATION INTO K2
  output logic                                   op_valid,
  output op_t                                    op,
  output logic [WAYS-1:0]                        op_sel,
  output logic [FMT_BITS-1:0]                    op_fmt,
  output logic [2:0]                             op_slot,
  output logic [KEY_BITS-1:0]                    op_data,
  output logic                                   op_any_slot,
  output logic                                   force_miss,
  input  logic                                   op_taken,

  // RETURNED RESULTS
  input  logic                                   ret_valid,
  input  logic                                   ret_stash_hit,
  input  logic [2:0]                             ret_stash_entry,
  input  logic [WAYS-1:0]                        ret_hit,
  input  logic [WAYS-1:0][SLOT_BITS-1:0]         ret_slot,
  input  logic [WAYS-1:0]                        ret_free,
  input  logic [WAYS-1:0]                        ret_victim,
  input  logic [ACT_BITS-1:0]                    ret_data,

  // STASH
  input  logic [STASH_SIZE-1:0]                  stash_valid,
  input  logic                                   stash_rd_valid,
  input  logic [FMT_BITS-1:0]                    stash_rd_fmt,
  input  logic [KEY_BITS-1:0]                    stash_rd_key,
  input  logic [ACT_BITS-1:0]                    stash_rd_act,
  output logic                                   stash_rd_request,
  output logic [2:0]                             stash_rd_index,
  output logic                                   stash_wr_pending,
  output logic [2:0]                             stash_wr_index,
  output logic                                   stash_wr_valid,
  output logic [FMT_BITS-1:0]                    stash_wr_fmt,
  output logic [KEY_BITS-1:0]                    stash_wr_key,
  output logic [ACT_BITS-1:0]                    stash_wr_act,
  output logic                                   stash_clear_pending,

  // KEY FORMAT TABLE
  // The mask goes out on op_data.
  output logic                                   fmt_we,
  output logic [FMT_BITS-1:0]                    fmt_index,
  output logic [KEY_BYTES*SEL_BITS-1:0]          fmt_selects,

  // BIST
  input  logic                                   bist_request,
  input  logic                                   bist_finished,
  output logic                                   core_ready,
  output logic                                   bist_grant
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SEND,
    WAIT,
    DECIDE,
    DRAIN_READ,
    DRAIN_SCAN,
    SWEEP,
    SETTLE,
    BIST,
    LOAD,
    DRAIN_INDEX
  } state_t;

  typedef enum logic [1:0] {
    JOB_INSERT,
    JOB_CHAIN,
    JOB_DELETE,
    JOB_DRAIN
  } job_t;

  localparam logic [3:0] CHAIN_MOVES = 4'd8;

  // COMMAND HANDSHAKE
  logic                         req_sync;
  logic                         new_request;
  logic                         accept;
  logic                         ack_q;
  logic                         refused_q;
  logic                         running_q;
  logic [2:0]                   result_q;
  logic [3:0]                   stash_count_q;
  logic [3:0]                   stash_in_use;

  // SEQUENCER
  state_t                       state_q;
  state_t                       state_next;
  job_t                         job_q;
  job_t                         job_next;
  result_t                      outcome_q;
  result_t                      outcome_next;
  logic                         evicting_q;               // the write in flight replaces a victim
  logic                         evicting_next;
  logic                         finish;
  logic                         sweep_start;
  logic                         load_args;
  logic                         load_stash;
  logic                         chain_step;
  logic                         drain_start;
  logic                         drain_step;
  logic                         entry_advance;
  logic                         core_ready_q;

  // NEXT OPERATION
  logic                         send;
  op_t                          send_op;
  logic [2:0]                   send_way;
  logic [2:0]                   send_slot;
  logic                         stash_write;
  logic [2:0]                   stash_write_index;
  logic                         stash_write_valid;
  logic                         stash_write_victim;

  // OPERATION REGISTERS
  logic                         issue_q;                  // the wide operation fields load in this cycle
  logic [WAYS-1:0]              issue_sel;
  logic [KEY_BITS-1:0]          issue_data;
  logic                         op_valid_q;
  op_t                          op_q;
  logic [WAYS-1:0]              op_sel_q;
  logic [FMT_BITS-1:0]          op_fmt_q;
  logic [2:0]                   op_slot_q;
  logic [KEY_BITS-1:0]          op_data_q;
  logic                         op_any_slot_q;
  logic                         stash_clear_q;
  logic                         stash_pending_q;          // a stash write rides with the operation
  logic [2:0]                   stash_index_q;
  logic                         stash_valid_bit_q;
  logic                         stash_from_victim_q;
  logic [2:0]                   target_way_q;

  // ENTRY UNDER WORK
  logic [3:0]                   opcode_q;
  logic [KEY_BITS-1:0]          cur_key_q;
  logic [KEY_BITS-1:0]          cur_key_next;
  logic [FMT_BITS-1:0]          cur_fmt_q;
  logic [FMT_BITS-1:0]          cur_fmt_next;
  logic [ACT_BITS-1:0]          cur_act_q;
  logic [ACT_BITS-1:0]          cur_act_next;
  logic [OFFSET_BITS*SLOTS-1:0] arg7_q;                   // offsets and high selects of ARG7
  logic                         cur_in_stash_q;
  logic [2:0]                   cur_entry_q;
  logic                         entry_load;
  logic [2:0]                   entry_next;
  logic [KEY_BITS-1:0]          victim_key_q;
  logic [ACT_BITS-1:0]          victim_act_q;

  // ENTRY LOADS
  // Decoded one cycle ahead and named with the entry registers, so that
  // they sit in the same fence and drive the wide muxes from nearby.
  logic                         load_args_key_q;          // command arguments
  logic                         load_victim_key_q;        // victim of the move chain
  logic                         load_stash_key_q;         // stash read of the drain
  logic                         take_low_key_q;           // read data of OP_READ_KEY_LO
  logic                         take_high_key_q;          // read data of OP_READ_KEY_HI
  logic                         take_victim_act_q;        // read data of OP_READ_ACT
  logic                         wait_next;

  // MOVE CHAIN
  logic                         exclude_valid_q;
  logic [2:0]                   exclude_way_q;
  logic [3:0]                   move_count_q;
  logic [2:0]                   evict_count_q;            // the eviction counter
  logic [3:0]                   settle_count_q;

  // CAPTURED PROBE ANSWER
  logic                         probe_stash_hit_q;
  logic [2:0]                   probe_stash_entry_q;
  logic [WAYS-1:0]              probe_hit_q;
  logic [WAYS-1:0][SLOT_BITS-1:0] probe_slot_q;
  logic [WAYS-1:0]              probe_free_q;
  logic [WAYS-1:0]              probe_victim_q;

  // LAYOUT COPY
  logic [USED_BITS-1:0]         used_table_q [FORMATS];
  logic [USED_BITS-1:0]         cur_used;

  // PROBE DECODE
  logic [2:0]                   hit_way;
  logic [2:0]                   hit_slot;
  logic [2:0]                   free_way;
  logic [2:0]                   free_slot;
  logic [2:0]                   free_entry;
  logic [WAYS-1:0]              victim_candidates;
  logic                         victim_found;
  logic [2:0]                   victim_way;
  logic [2:0]                   victim_slot;
  logic [2:0]                   rotated_way;

  // CONFIGURATION PAYLOADS
  logic [LAYOUT_BITS-1:0]       layout_word;
  logic [71:0]                  hash_word;

  // COMMAND HANDSHAKE
  htp_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cmd_req_hclk),
    .q     (req_sync)
  );

  assign new_request = req_sync & ~ack_q;
  assign accept = new_request & (state_q == IDLE) & ~bist_request;

  always_comb begin
    stash_in_use = '0;
    for (int entry = 0; entry < STASH_SIZE; entry++) begin
      stash_in_use = stash_in_use + {3'd0, stash_valid[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
      refused_q <= 1'b0;
      running_q <= 1'b0;
      result_q <= '0;
      stash_count_q <= '0;
    end else begin
      if (new_request) begin
        ack_q <= 1'b1;
        refused_q <= ~accept;
      end else if (ack_q && !req_sync && !running_q) begin
        ack_q <= 1'b0;
      end

      if (accept) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end

      if (finish) begin
        result_q <= outcome_next;
        stash_count_q <= stash_in_use;
      end
    end
  end

  assign cmd_ack = ack_q;
  assign cmd_refused = refused_q;
  assign cmd_result = result_q;
  assign cmd_stash = stash_count_q;

  // PROBE DECODE
  assign cur_used = used_table_q[cur_fmt_q];

  always_comb begin
    hit_way = '0;
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (probe_hit_q[way]) begin
        hit_way = 3'(way);
      end
      if (probe_free_q[way]) begin
        free_way = 3'(way);
      end
    end
  end

  assign hit_slot = 3'(probe_slot_q[hit_way]);
  assign free_slot = 3'(probe_slot_q[free_way]);

  always_comb begin
    free_entry = '0;
    for (int entry = STASH_SIZE - 1; entry >= 0; entry--) begin
      if (!stash_valid[entry]) begin
        free_entry = 3'(entry);
      end
    end
  end

  // Victim way, searched upward from the eviction counter
  always_comb begin
    victim_candidates = probe_victim_q;
    if (exclude_valid_q) begin
      victim_candidates[exclude_way_q] = 1'b0;
    end
    victim_found = |victim_candidates;
    victim_way = evict_count_q;
    for (int step = WAYS - 1; step >= 0; step--) begin
      rotated_way = evict_count_q + 3'(step);
      if (victim_candidates[rotated_way]) begin
        victim_way = rotated_way;
      end
    end
  end

  // Victim slot is the eviction counter mod used
  always_comb begin
    case (cur_used)
      3'd2:    victim_slot = {2'd0, evict_count_q[0]};
      3'd3:    victim_slot = evict_count_q % 3'd3;
      3'd4:    victim_slot = {1'd0, evict_count_q[1:0]};
      3'd5:    victim_slot = evict_count_q % 3'd5;
      3'd6:    victim_slot = evict_count_q % 3'd6;
      default: victim_slot = '0;
    endcase
  end

  // SEQUENCER
  always_comb begin
    state_next = state_q;
    job_next = job_q;
    outcome_next = outcome_q;
    evicting_next = evicting_q;
    finish = 1'b0;
    sweep_start = 1'b0;
    load_args = 1'b0;
    load_stash = 1'b0;
    chain_step = 1'b0;
    drain_start = 1'b0;
    drain_step = 1'b0;
    entry_advance = 1'b0;
    send = 1'b0;
    send_op = OP_NONE;
    send_way = target_way_q;
    send_slot = op_slot_q;
    stash_write = 1'b0;
    stash_write_index = stash_index_q;
    stash_write_valid = 1'b0;
    stash_write_victim = 1'b0;

    case (state_q)
      IDLE: begin
        if (bist_request) begin
          state_next = BIST;
        end else if (accept) begin
          load_args = 1'b1;
          state_next = LOAD;
        end
      end

      // The entry registers copy the arguments in this cycle.
      LOAD: begin
        state_next = START;
      end

      START: begin
        job_next = JOB_INSERT;
        evicting_next = 1'b0;
        outcome_next = RES_DONE;
        case (opcode_q)
          CMD_INSERT: begin
            send = 1'b1;
            send_op = OP_PROBE;
          end
          CMD_DELETE: begin
            job_next = JOB_DELETE;
            send = 1'b1;
            send_op = OP_PROBE;
          end
          CMD_CLEAR: begin
            sweep_start = 1'b1;
          end
          CMD_WRITE_FORMAT: begin
            finish = 1'b1;
          end
          CMD_WRITE_LAYOUT: begin
            send = 1'b1;
            send_op = OP_WRITE_LAYOUT;
          end
          CMD_WRITE_HASH: begin
            send = 1'b1;
            send_op = OP_WRITE_HASH;
            send_way = cur_fmt_q[2:0];
          end
          default: begin
            outcome_next = RES_NONE;
            finish = 1'b1;
          end
        endcase
      end

      SEND: begin
        if (op_taken) begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (ret_valid) begin
          state_next = DECIDE;
        end
      end

      DECIDE: begin
        case (op_q)
          OP_PROBE: begin
            case (job_q)
              // insert steps 1 to 5
              JOB_INSERT: begin
                outcome_next = RES_INSERTED;
                if (probe_stash_hit_q) begin
                  outcome_next = RES_UPDATED;
                  stash_write = 1'b1;
                  stash_write_valid = 1'b1;
                  stash_write_index = probe_stash_entry_q;
                  send = 1'b1;
                  send_op = OP_NONE;
                end else if (|probe_hit_q) begin
                  outcome_next = RES_UPDATED;
                  send = 1'b1;
                  send_op = OP_STAGE_KEY;
                  send_way = hit_way;
                  send_slot = hit_slot;
                end else if (|probe_free_q) begin
                  send = 1'b1;
                  send_op = OP_STAGE_KEY;
                  send_way = free_way;
                  send_slot = free_slot;
                end else if (&stash_valid) begin
                  outcome_next = RES_FULL;
                  finish = 1'b1;
                end else if (!victim_found) begin
                  stash_write = 1'b1;
                  stash_write_valid = 1'b1;
                  stash_write_index = free_entry;
                  send = 1'b1;
                  send_op = OP_NONE;
                end else begin
                  job_next = JOB_CHAIN;
                  evicting_next = 1'b1;
                  send = 1'b1;
                  send_op = OP_READ_KEY_LO;
                  send_way = victim_way;
                  send_slot = victim_slot;
                end
              end

              // probe of the last victim
              JOB_CHAIN: begin
                if (|probe_free_q) begin
                  evicting_next = 1'b0;
                  send = 1'b1;
                  send_op = OP_STAGE_KEY;
                  send_way = free_way;
                  send_slot = free_slot;
                end else if (move_count_q == CHAIN_MOVES || !victim_found) begin
                  finish = 1'b1;
                end else begin
                  send = 1'b1;
                  send_op = OP_READ_KEY_LO;
                  send_way = victim_way;
                  send_slot = victim_slot;
                end
              end

              JOB_DELETE: begin
                if (probe_stash_hit_q) begin
                  outcome_next = RES_DELETED;
                  stash_write = 1'b1;
                  stash_write_index = probe_stash_entry_q;
                  send = 1'b1;
                  send_op = OP_NONE;
                end else if (|probe_hit_q) begin
                  outcome_next = RES_DELETED;
                  send = 1'b1;
                  send_op = OP_STAGE_CLEAR;
                  send_way = hit_way;
                  send_slot = hit_slot;
                end else begin
                  outcome_next = RES_NOT_FOUND;
                  drain_start = 1'b1;
                end
              end

              // probe of a stash entry in the drain pass
              default: begin
                if (|probe_free_q) begin
                  send = 1'b1;
                  send_op = OP_STAGE_KEY;
                  send_way = free_way;
                  send_slot = free_slot;
                end else begin
                  drain_step = 1'b1;
                end
              end
            endcase
          end

          OP_READ_KEY_LO: begin
            send = 1'b1;
            send_op = OP_READ_KEY_HI;
          end

          OP_READ_KEY_HI: begin
            send = 1'b1;
            send_op = OP_READ_ACT;
          end

          OP_READ_ACT: begin
            send = 1'b1;
            send_op = OP_STAGE_KEY;
          end

          OP_STAGE_KEY: begin
            send = 1'b1;
            send_op = OP_STAGE_ACT;
          end

          // The stash change rides with the commit so that it lands in the
          // same slot as the word write.
          OP_STAGE_ACT, OP_STAGE_CLEAR: begin
            send = 1'b1;
            send_op = OP_COMMIT;
            if (evicting_q) begin
              stash_write = 1'b1;
              stash_write_valid = 1'b1;
              stash_write_victim = 1'b1;
              stash_write_index = cur_in_stash_q ? cur_entry_q : free_entry;
            end else if (cur_in_stash_q) begin
              stash_write = 1'b1;
              stash_write_index = cur_entry_q;
            end
          end

          OP_COMMIT: begin
            if (job_q == JOB_CHAIN && evicting_q) begin
              chain_step = 1'b1;
              send = 1'b1;
              send_op = OP_PROBE;
            end else if (job_q == JOB_DELETE) begin
              drain_start = 1'b1;
            end else if (job_q == JOB_DRAIN) begin
              drain_step = 1'b1;
            end else begin
              finish = 1'b1;
            end
          end

          OP_NONE: begin
            if (job_q == JOB_DELETE) begin
              drain_start = 1'b1;
            end else begin
              finish = 1'b1;
            end
          end

          default: begin
            finish = 1'b1;
          end
        endcase
      end

      // The stash copies the entry index in this cycle.
      DRAIN_INDEX: begin
        state_next = DRAIN_READ;
      end

      // The stash registers the entry in this cycle.
      DRAIN_READ: begin
        state_next = DRAIN_SCAN;
      end

      DRAIN_SCAN: begin
        if (stash_rd_valid) begin
          load_stash = 1'b1;
          evicting_next = 1'b0;
          send = 1'b1;
          send_op = OP_PROBE;
        end else begin
          drain_step = 1'b1;
        end
      end

      SWEEP: begin
        if (op_data_q[ROW_BITS-1:0] == 8'hFF) begin
          state_next = SETTLE;
        end
      end

      // Wait until the last sweep slot has left the pipeline, so that no
      // returned result of a sweep slot is taken for the next operation.
      SETTLE: begin
        if (&settle_count_q) begin
          state_next = IDLE;
          if (running_q) begin
            outcome_next = RES_DONE;
            finish = 1'b1;
          end
        end
      end

      BIST: begin
        if (bist_finished) begin
          sweep_start = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (drain_start) begin
      job_next = JOB_DRAIN;
      state_next = DRAIN_INDEX;
    end

    if (drain_step) begin
      if (cur_entry_q == 3'(STASH_SIZE - 1)) begin
        finish = 1'b1;
      end else begin
        entry_advance = 1'b1;
        state_next = DRAIN_INDEX;
      end
    end

    if (send) begin
      state_next = SEND;
    end

    if (sweep_start) begin
      state_next = SWEEP;
    end

    if (finish) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= SWEEP;
      job_q <= JOB_INSERT;
      outcome_q <= RES_NONE;
      evicting_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      job_q <= job_next;
      outcome_q <= outcome_next;
      evicting_q <= evicting_next;
      core_ready_q <= !(state_q inside {SWEEP, SETTLE, BIST}) && !bist_request;
    end
  end

  assign core_ready = core_ready_q;
  assign bist_grant = (state_q == BIST);

  // Lookups must miss in sweep slots and while BIST is wanted or running. K2
  // applies this to lookups only, so an engine probe still sees the stash.
  assign force_miss = (state_q == SWEEP) | bist_request | (state_q == BIST);

  // MOVE CHAIN AND DRAIN COUNTERS
  // Entry index, copied by the stash for its read port a cycle later
  assign entry_load = chain_step | drain_start | entry_advance;

  always_comb begin
    if (drain_start) begin
      entry_next = '0;
    end else if (entry_advance) begin
      entry_next = cur_entry_q + 3'd1;
    end else begin
      entry_next = stash_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cur_in_stash_q <= 1'b0;
      cur_entry_q <= '0;
      exclude_valid_q <= 1'b0;
      exclude_way_q <= '0;
      move_count_q <= '0;
      evict_count_q <= '0;
      settle_count_q <= '0;
    end else begin
      if (state_q == START) begin
        cur_in_stash_q <= 1'b0;
        exclude_valid_q <= 1'b0;
        move_count_q <= '0;
      end

      if (chain_step) begin
        cur_in_stash_q <= 1'b1;
        exclude_valid_q <= 1'b1;
        exclude_way_q <= target_way_q;
        move_count_q <= move_count_q + 4'd1;
        evict_count_q <= evict_count_q + 3'd1;
      end

      if (load_stash) begin
        cur_in_stash_q <= 1'b1;
      end

      if (entry_load) begin
        cur_entry_q <= entry_next;
      end

      if (sweep_start) begin
        evict_count_q <= '0;
      end

      if (state_q == SETTLE) begin
        settle_count_q <= settle_count_q + 4'd1;
      end else begin
        settle_count_q <= '0;
      end
    end
  end

  // ENTRY LOADS
  // Each is set in the cycle before the load that it stands for: acceptance
  // before LOAD, the returned commit before DECIDE, DRAIN_READ before
  // DRAIN_SCAN, and the cycle before WAIT for the read data.
  // WAIT is entered only from SEND and left only by a returned result.
  assign wait_next = ((state_q == SEND) && op_taken) || ((state_q == WAIT) && !ret_valid);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_args_key_q <= 1'b0;
      load_victim_key_q <= 1'b0;
      load_stash_key_q <= 1'b0;
      take_low_key_q <= 1'b0;
      take_high_key_q <= 1'b0;
      take_victim_act_q <= 1'b0;
    end else begin
      load_args_key_q <= load_args;
      load_victim_key_q <= (state_q == WAIT) && ret_valid && (op_q == OP_COMMIT) && (job_q == JOB_CHAIN) && evicting_q;
      load_stash_key_q <= (state_q == DRAIN_READ);
      take_low_key_q <= wait_next && (op_q == OP_READ_KEY_LO);
      take_high_key_q <= wait_next && (op_q == OP_READ_KEY_HI);
      take_victim_act_q <= wait_next && (op_q == OP_READ_ACT);
    end
  end

  // ENTRY UNDER WORK
  always_comb begin
    cur_key_next = cur_key_q;
    cur_fmt_next = cur_fmt_q;
    cur_act_next = cur_act_q;
    if (load_args_key_q) begin
      cur_key_next = cmd_args[KEY_BITS-1:0];
      cur_fmt_next = cmd_args[128 +: FMT_BITS];
      cur_act_next = cmd_args[160 +: ACT_BITS];
    end else if (load_victim_key_q) begin
      cur_key_next = victim_key_q;
      cur_act_next = victim_act_q;
    end else if (load_stash_key_q && stash_rd_valid) begin
      cur_key_next = stash_rd_key;
      cur_fmt_next = stash_rd_fmt;
      cur_act_next = stash_rd_act;
    end
  end

  // The arguments are copied in the cycle after acceptance. The AHB side
  // holds them until it has seen the acknowledge through its synchronizer,
  // which takes longer than one core cycle.
  always_ff @(posedge clk) begin
    cur_key_q <= cur_key_next;
    cur_fmt_q <= cur_fmt_next;
    cur_act_q <= cur_act_next;
    if (load_args) begin
      opcode_q <= cmd_opcode;
    end
    if (load_args_key_q) begin
      arg7_q <= cmd_args[224 +: OFFSET_BITS*SLOTS];
    end
  end

  // RETURNED RESULTS
  always_ff @(posedge clk) begin
    if (state_q == WAIT && ret_valid) begin
      probe_stash_hit_q <= ret_stash_hit;
      probe_stash_entry_q <= ret_stash_entry;
      probe_hit_q <= ret_hit;
      probe_slot_q <= ret_slot;
      probe_free_q <= ret_free;
      probe_victim_q <= ret_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && take_low_key_q) begin
      victim_key_q[63:0] <= ret_data;
    end
    if (ret_valid && take_high_key_q) begin
      victim_key_q[KEY_BITS-1:64] <= ret_data[KEY_BITS-65:0];
    end
    if (ret_valid && take_victim_act_q) begin
      victim_act_q <= ret_data;
    end
  end

  // LAYOUT COPY
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int format = 0; format < FORMATS; format++) begin
        used_table_q[format] <= '0;
      end
    end else if (state_q == START && opcode_q == CMD_WRITE_LAYOUT) begin
      used_table_q[cur_fmt_q] <= cur_act_q[2:0];
    end
  end

  // OPERATION REGISTERS
  assign layout_word = {arg7_q,
                        cur_act_q[32 +: OFFSET_BITS*SLOTS],
                        cur_act_q[11:8],
                        cur_act_q[7:4],
                        cur_act_q[2:0]};
  assign hash_word = {arg7_q[9:0], cur_act_q[61:32], cur_act_q[31:0]};

  // The decision loads the operation code, slot and stash write at its edge,
  // and the wide fields follow one cycle later from the entry registers. This
  // keeps the sequencer's decode off the 112-bit payload.
  always_comb begin
    case (op_q)
      OP_STAGE_ACT:    issue_data = {{(KEY_BITS-ACT_BITS){1'b0}}, cur_act_q};
      OP_WRITE_LAYOUT: issue_data = {{(KEY_BITS-LAYOUT_BITS){1'b0}}, layout_word};
      OP_WRITE_HASH:   issue_data = {{(KEY_BITS-72){1'b0}}, hash_word};
      default:         issue_data = cur_key_q;
    endcase
  end

  always_comb begin
    case (op_q)
      OP_PROBE, OP_WRITE_LAYOUT: issue_sel = '1;
      OP_NONE:                   issue_sel = '0;
      default:                   issue_sel = WAYS'(1) << target_way_q;
    endcase
  end

  // The sweep after reset starts with these values, so its first slot is
  // the first one after the reset ends. An operation stays valid, with its
  // stash write or clear pending, until the engine sees that K2 took it.
  always_ff @(posedge clk) begin
    if (!core_rst_n || sweep_start) begin
      issue_q <= 1'b0;
      op_q <= OP_CLEAR_ROW;
      op_slot_q <= '0;
      op_any_slot_q <= 1'b1;
      stash_clear_q <= 1'b1;
      stash_pending_q <= 1'b0;
    end else if (send) begin
      issue_q <= 1'b1;
      op_q <= send_op;
      op_slot_q <= send_slot;
      op_any_slot_q <= 1'b0;
      stash_clear_q <= 1'b0;
      stash_pending_q <= stash_write;
    end else begin
      issue_q <= 1'b0;
      if (state_q == SWEEP && op_taken) begin
        stash_clear_q <= 1'b0;
      end
      if (state_q == SWEEP && op_data_q[ROW_BITS-1:0] == 8'hFF) begin
        op_any_slot_q <= 1'b0;
      end
      if (state_q == SEND && op_taken) begin
        stash_pending_q <= 1'b0;
      end
    end
  end

  // Wide fields, loaded without the sequencer's decode
  always_ff @(posedge clk) begin
    if (!core_rst_n || sweep_start) begin
      op_valid_q <= 1'b1;
      op_sel_q <= '1;
      op_fmt_q <= '0;
      op_data_q <= '0;
    end else if (issue_q) begin
      op_valid_q <= 1'b1;
      op_sel_q <= issue_sel;
      op_fmt_q <= cur_fmt_q;
      op_data_q <= issue_data;
    end else if (load_args_key_q) begin
      // A format's mask reaches the table on the operation bus.
      op_data_q <= cmd_args[KEY_BITS-1:0];
    end else if (state_q == SWEEP) begin
      op_data_q[ROW_BITS-1:0] <= op_data_q[ROW_BITS-1:0] + 8'd1;
      if (op_data_q[ROW_BITS-1:0] == 8'hFF) begin
        op_valid_q <= 1'b0;
      end
    end else if (state_q == SEND && op_taken) begin
      op_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      target_way_q <= send_way;
      stash_index_q <= stash_write_index;
      stash_valid_bit_q <= stash_write_valid;
      stash_from_victim_q <= stash_write_victim;
    end
  end

  assign op_valid = op_valid_q;
  assign op = op_q;
  assign op_sel = op_sel_q;
  assign op_fmt = op_fmt_q;
  assign op_slot = op_slot_q;
  assign op_data = op_data_q;
  assign op_any_slot = op_any_slot_q;

  // STASH AND FORMAT PORTS
  assign stash_rd_request = (state_q == DRAIN_READ);
  assign stash_rd_index = cur_entry_q;
  assign stash_wr_pending = stash_pending_q;
  assign stash_wr_index = stash_index_q;
  assign stash_wr_valid = stash_valid_bit_q;
  assign stash_wr_fmt = cur_fmt_q;
  assign stash_wr_key = stash_from_victim_q ? victim_key_q : cur_key_q;
  assign stash_wr_act = stash_from_victim_q ? victim_act_q : cur_act_q;
  assign stash_clear_pending = stash_clear_q;

  assign fmt_we = (state_q == START) && (opcode_q == CMD_WRITE_FORMAT);
  assign fmt_index = cur_fmt_q;
  assign fmt_selects = {arg7_q[9:0], cur_act_q[61:32], cur_act_q[29:0]};

endmodule
