// AHB-Lite slave with the command registers and the command handshake to the core.
module htp_ahb_slave
  import htp_pkg::*;
(
  input  logic          hclk_gated_or_test,
  input  logic          hresetn,
  input  logic          rst_n_raw,
  input  logic          test_mode,

  // AHB-LITE
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // COMMAND CROSSING
  output logic          cmd_req_hclk,
  output logic [3:0]    cmd_opcode,
  output logic [255:0]  cmd_args,
  input  logic          cmd_ack,
  input  logic          cmd_refused,
  input  logic [2:0]    cmd_result,
  input  logic [3:0]    cmd_stash,
  input  logic          core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    ARG_WRITE,
    CMD_CHECK,
    CMD_HANDOFF,
    CMD_WAIT,
    CMD_ANSWER,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  localparam logic [31:0] ID_VALUE = 32'h4854_5001;
  localparam int          ARGS = 8;

  // RESETS
  logic                 hrst_n;
  logic                 core_rst_sync_n;
  logic                 core_up_meta_q;
  logic                 core_up_q;                 // core out of reset, as seen on hclk

  // TRANSFER
  phase_t               phase_q;
  phase_t               phase_next;
  logic                 open_phase;                // a new address phase may be taken
  logic                 take;
  logic                 size_ok;
  logic                 aligned;
  logic                 is_id;
  logic                 is_status;
  logic                 is_cmd;
  logic                 is_arg;
  logic [2:0]           arg_index;
  logic [2:0]           arg_index_q;
  logic                 take_read;
  logic [31:0]          read_value;
  logic                 hreadyout_q;
  logic                 hresp_q;
  logic [31:0]          hrdata_q;

  // REGISTERS
  logic [31:0]          arg_q [ARGS];
  logic [3:0]           opcode_q;
  logic                 opcode_ok;
  logic [31:0]          status;

  // HANDSHAKE
  logic                 req_q;
  logic                 raise_req;
  logic                 drop_req;
  logic                 ack_sync;
  logic                 ack_seen_q;
  logic                 refused_q;
  logic                 ready_sync;
  logic                 busy;
  logic [2:0]           result_q;
  logic [3:0]           stash_q;

  // RESETS
  htp_reset_sync u_hreset_sync (
    .clk       (hclk_gated_or_test),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // The core-in-reset flag asserts at once from the raw pin. Two more flops
  // make it an ordinary hclk signal before any logic reads it.
  htp_reset_sync u_core_reset_sync (
    .clk       (hclk_gated_or_test),
    .arst_n    (rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  always_ff @(posedge hclk_gated_or_test) begin
    core_up_meta_q <= core_rst_sync_n;
    core_up_q <= core_up_meta_q;
  end

  // HANDSHAKE
  htp_sync u_ack_sync (
    .clk   (hclk_gated_or_test),
    .rst_n (core_up_q),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  htp_sync u_ready_sync (
    .clk   (hclk_gated_or_test),
    .rst_n (core_up_q),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // The acknowledge side belongs to the core, so hresetn leaves it alone and
  // a command that the core copied still shows as busy until it completes.
  always_ff @(posedge hclk_gated_or_test) begin
    if (!core_up_q) begin
      ack_seen_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync;
      if (ack_sync && !ack_seen_q) begin
        refused_q <= cmd_refused;
      end
    end
  end

  always_ff @(posedge hclk_gated_or_test) begin
    if (!hrst_n || !core_up_q) begin
      req_q <= 1'b0;
      result_q <= '0;
      stash_q <= '0;
    end else begin
      if (raise_req) begin
        req_q <= 1'b1;
      end else if (drop_req) begin
        req_q <= 1'b0;
      end

      if (ack_seen_q && !ack_sync && !refused_q) begin
        result_q <= cmd_result;
        stash_q <= cmd_stash;
      end
    end
  end

  assign busy = req_q | (ack_seen_q & ~refused_q);
  assign status = {20'd0, stash_q, 1'b0, result_q, 2'd0, ready_sync, busy};

  assign cmd_req_hclk = req_q;
  assign cmd_opcode = opcode_q;

  // ADDRESS DECODE
  assign open_phase = (phase_q == IDLE) || (phase_q == ARG_WRITE) || (phase_q == ERROR_LAST);
  assign take = open_phase && ahb_hsel && ahb_hready && ahb_htrans[1];

  assign size_ok = (ahb_hsize == 3'b010);
  assign aligned = (ahb_haddr[1:0] == 2'b00);
  assign is_id = aligned && (ahb_haddr[11:2] == 10'd0);
  assign is_status = aligned && (ahb_haddr[11:2] == 10'd1);
  assign is_cmd = aligned && (ahb_haddr[11:2] == 10'd2);
  assign is_arg = aligned && (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[5:4] != 2'd0) && (ahb_haddr[5:2] < 4'd12);
  assign arg_index = 3'(ahb_haddr[5:2] - 4'd4);

  assign take_read = take && !ahb_hwrite && size_ok && (is_id || is_status || is_cmd || is_arg);
  assign opcode_ok = (ahb_hwdata[3:0] >= 4'd1) && (ahb_hwdata[3:0] <= 4'd6);

  // A read that follows an ARG write to the same register gets the new word.
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_status) begin
      read_value = status;
    end else if (is_arg) begin
      read_value = arg_q[arg_index];
      if (phase_q == ARG_WRITE && arg_index_q == arg_index) begin
        read_value = ahb_hwdata;
      end
    end
  end

  // TRANSFER PHASES
  always_comb begin
    phase_next = phase_q;
    raise_req = 1'b0;
    drop_req = 1'b0;

    case (phase_q)
      // A CMD write waits one cycle for its write data before it is answered.
      CMD_CHECK: begin
        if (!opcode_ok || busy || !core_up_q) begin
          phase_next = ERROR_FIRST;
        end else if (ack_sync) begin
          phase_next = CMD_HANDOFF;
        end else begin
          raise_req = 1'b1;
          phase_next = CMD_WAIT;
        end
      end

      // The last refused request has not finished its handshake yet.
      CMD_HANDOFF: begin
        if (!core_up_q) begin
          phase_next = ERROR_FIRST;
        end else if (!ack_sync) begin
          raise_req = 1'b1;
          phase_next = CMD_WAIT;
        end
      end

      CMD_WAIT: begin
        if (!core_up_q) begin
          phase_next = ERROR_FIRST;
        end else if (ack_sync) begin
          drop_req = 1'b1;
          phase_next = CMD_ANSWER;
        end
      end

      CMD_ANSWER: begin
        if (!core_up_q || refused_q) begin
          phase_next = ERROR_FIRST;
        end else begin
          phase_next = IDLE;
        end
      end

      ERROR_FIRST: begin
        phase_next = ERROR_LAST;
      end

      default: begin
        phase_next = IDLE;
        if (take) begin
          if (!size_ok) begin
            phase_next = ERROR_FIRST;
          end else if (ahb_hwrite && is_arg) begin
            phase_next = ARG_WRITE;
          end else if (ahb_hwrite && is_cmd) begin
            phase_next = CMD_CHECK;
          end else if (ahb_hwrite || !take_read) begin
            phase_next = ERROR_FIRST;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk_gated_or_test) begin
    if (!hrst_n) begin
      phase_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      phase_q <= phase_next;
      hreadyout_q <= phase_next inside {IDLE, ARG_WRITE, ERROR_LAST};
      hresp_q <= phase_next inside {ERROR_FIRST, ERROR_LAST};
      hrdata_q <= take_read ? read_value : '0;
    end
  end

  // Outputs take their reset values as soon as hresetn falls.
  assign ahb_hreadyout = hreadyout_q | ~hrst_n;
  assign ahb_hresp = hresp_q & hrst_n;
  assign ahb_hrdata = hrdata_q & {32{hrst_n}};

  // HELD REGISTERS
  // No reset: the core may be copying them while hresetn is low.
  always_ff @(posedge hclk_gated_or_test) begin
    if (take && ahb_hwrite && is_arg && size_ok) begin
      arg_index_q <= arg_index;
    end
    if (phase_q == ARG_WRITE && hrst_n) begin
      arg_q[arg_index_q] <= ahb_hwdata;
    end
    if (phase_q == CMD_CHECK && phase_next != ERROR_FIRST) begin
      opcode_q <= ahb_hwdata[3:0];
    end
  end

  for (genvar index = 0; index < ARGS; index++) begin : g_args
    assign cmd_args[32*index +: 32] = arg_q[index];
  end

endmodule
