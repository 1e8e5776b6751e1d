// IEEE 1149.1 test access port with the memory BIST control and status registers.
module htp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MEMORY BIST
  output logic        bist_start,     // start request, held until acknowledged
  input  logic        bist_start_ack, // core clock domain
  output logic        bist_invert,
  input  logic        bist_done,      // core clock domain
  input  logic        bist_running,   // core clock domain
  input  logic [31:0] bist_fail       // core clock domain, stable while done
);

  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [3:0]  IR_IDCODE     = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1485_4001;
  localparam int          DR_BITS       = 34;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction takes effect on the falling edge of tck in Update-IR, as
  // IEEE 1149.1 updates it, and on the falling edges in Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // STATUS SYNCHRONIZERS
  // Synchronizers into tck have no reset, because trst_n is an asynchronous
  // reset everywhere else in the TAP. They follow the core side within two cycles.
  logic done_sync;
  logic running_sync;

  htp_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  htp_sync u_running_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_running),
    .q     (running_sync)
  );

  // STATUS
  // A capture shows done, running and the fail bits of one status of the core.
  // The status shown changes only to a pair of done and running that the
  // synchronizers have given at four edges in a row, so a capture never pairs
  // bits of two statuses. The fail bits are copied at the first edge that sees
  // done. On the core side they change only where done changes or while done
  // is 0, so the four edges from that first one, which done must pass before it
  // is shown, prove that done and the bits held from one edge before a shown
  // copy to one edge after it. The copy clears when the shown done does.
  logic [2:0]  done_seen;       // done_sync one, two and three edges ago
  logic [2:0]  running_seen;
  logic        status_steady;
  logic        status_done;
  logic        status_running;
  logic [31:0] status_fail;

  always_ff @(posedge tck) begin
    done_seen    <= {done_seen[1:0], done_sync};
    running_seen <= {running_seen[1:0], running_sync};
  end

  assign status_steady = (done_seen == {3{done_sync}}) && (running_seen == {3{running_sync}});

  always_ff @(posedge tck) begin
    if (status_steady) begin
      status_done    <= done_sync;
      status_running <= running_sync;
    end
  end

  always_ff @(posedge tck) begin
    if (done_sync && !done_seen[0]) begin
      status_fail <= bist_fail;
    end else if (status_steady && !done_sync) begin
      status_fail <= '0;
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction. tdi enters at the top bit of
  // the selected register, and tdo always reads bit 0.
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_capture;
  logic [DR_BITS-1:0] dr_shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE:     dr_capture = {2'b00, IDCODE_VALUE};
      IR_MBIST_CTRL: dr_capture = {32'd0, bist_invert, 1'b0};
      IR_MBIST_STAT: dr_capture = {status_done ? status_fail : 32'd0, status_running, status_done};
      default:       dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[DR_BITS-1:1]};
    case (instruction)
      IR_IDCODE:     dr_shifted[31] = tdi;
      IR_MBIST_CTRL: dr_shifted[1] = tdi;
      IR_MBIST_STAT: dr_shifted[DR_BITS-1] = tdi;
      default:       dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST CONTROL
  logic ctrl_update;

  assign ctrl_update = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL);

  // The invert bit and the start request are updated on the falling edge of
  // tck in Update-DR, as IEEE 1149.1 updates a data register.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_invert <= 1'b0;
    end else if (ctrl_update) begin
      bist_invert <= dr_shift[1];
    end
  end

  // The start request is a four-phase handshake with the core side, so that
  // neither reset can make the other domain see a start that was never asked for.
  // A start is ignored until the previous handshake has completed.
  logic ack_sync;

  htp_sync u_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_start_ack),
    .q     (ack_sync)
  );

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || ack_sync) begin
      bist_start <= 1'b0;
    end else if (ctrl_update && dr_shift[0]) begin
      bist_start <= 1'b1;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
