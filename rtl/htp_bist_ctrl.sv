// Memory BIST run control between the TAP, the insert engine and the eight ways.
module htp_bist_ctrl
  import htp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // TAP
  input  logic                           tap_start,        // tck domain request
  output logic                           start_ack,
  input  logic                           tap_invert,       // tck domain, stable around a start
  output logic                           status_done,
  output logic                           status_running,
  output logic [WAYS*MACROS-1:0]         status_fail,

  // INSERT ENGINE
  output logic                           bist_request,
  output logic                           bist_finished,
  input  logic                           bist_grant,

  // WAYS
  output logic                           bist_run,
  output logic                           bist_invert,
  input  logic [WAYS-1:0]                bist_done,
  input  logic [WAYS-1:0][MACROS-1:0]    bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RUN,
    RELEASE
  } bist_state_t;

  // START DETECTION
  // The synchronized request is also the acknowledge to the TAP. Neither flop
  // has a reset, so that a request still held by the TAP across a core reset is
  // absorbed and never taken as a new start.
  logic start_sync;
  logic start_seen;
  logic start;

  htp_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start     = start_sync & ~start_seen;
  assign start_ack = start_sync;

  // WAY STATUS
  // Registered once here because it comes from all eight partitions.
  logic [WAYS-1:0]              way_done;
  logic [WAYS-1:0][MACROS-1:0]  way_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_done <= '0;
    end else begin
      way_done <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    way_fail <= bist_fail;
  end

  // RUN CONTROL
  bist_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      bist_request   <= 1'b0;
      bist_run       <= 1'b0;
      bist_finished  <= 1'b0;
      status_done    <= 1'b0;
      status_running <= 1'b0;
      status_fail    <= '0;
    end else begin
      bist_finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state          <= REQUEST;
            bist_request   <= 1'b1;
            status_done    <= 1'b0;
            status_running <= 1'b1;
          end
        end
        REQUEST: begin
          if (bist_grant) begin
            state    <= RUN;
            bist_run <= 1'b1;
          end
        end
        RUN: begin
          if (&way_done) begin
            state          <= RELEASE;
            bist_request   <= 1'b0;
            bist_run       <= 1'b0;
            bist_finished  <= 1'b1;
            status_done    <= 1'b1;
            status_running <= 1'b0;
            status_fail    <= way_fail;
          end
        end
        // Wait for the engine to take back the memories, so that a grant left
        // over from this run is never taken for the next one.
        RELEASE: begin
          if (!bist_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The invert bit has been stable in the tck domain since the request rose,
  // so it is sampled directly once the request has passed the synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_invert <= 1'b0;
    end else if (state == IDLE && start) begin
      bist_invert <= tap_invert;
    end
  end

endmodule
