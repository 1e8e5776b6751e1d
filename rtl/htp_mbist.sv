// March C- memory BIST engine for the four macros of a way.
module htp_mbist
  import htp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              run,
  input  logic                              invert,

  output logic                              ce,
  output logic                              we,
  output logic [ROW_BITS-1:0]               addr,
  output logic [MACRO_BITS-1:0]             wd,
  input  logic [MACROS-1:0][MACRO_BITS-1:0] rd,

  output logic                              done,
  output logic [MACROS-1:0]                 fail
);

  localparam logic [2:0] LAST_ELEMENT    = 3'd5;
  localparam logic [2:0] LAST_BACKGROUND = 3'd6;

  // SEQUENCE STATE
  logic                run_seen;
  logic                running;
  logic                inverted;
  logic [2:0]          background;
  logic [2:0]          element;
  logic [ROW_BITS-1:0] count;
  logic                second;          // write half of a read-write pair

  // ELEMENT TABLE
  logic pair;
  logic read_only;
  logic read_one;
  logic write_one;
  logic descending;

  always_comb begin
    case (element)
      3'd0:    {pair, read_only, read_one, write_one, descending} = 5'b00000;   // w0
      3'd1:    {pair, read_only, read_one, write_one, descending} = 5'b10010;   // up r0 w1
      3'd2:    {pair, read_only, read_one, write_one, descending} = 5'b10100;   // up r1 w0
      3'd3:    {pair, read_only, read_one, write_one, descending} = 5'b10011;   // down r0 w1
      3'd4:    {pair, read_only, read_one, write_one, descending} = 5'b10101;   // down r1 w0
      3'd5:    {pair, read_only, read_one, write_one, descending} = 5'b01000;   // r0
      default: {pair, read_only, read_one, write_one, descending} = 5'b00000;
    endcase
  end

  // DATA BACKGROUNDS
  logic [MACRO_BITS-1:0] pattern;

  always_comb begin
    case (background)
      3'd0:    pattern = 64'h0000_0000_0000_0000;
      3'd1:    pattern = 64'h5555_5555_5555_5555;
      3'd2:    pattern = 64'h3333_3333_3333_3333;
      3'd3:    pattern = 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    pattern = 64'h00FF_00FF_00FF_00FF;
      3'd5:    pattern = 64'h0000_FFFF_0000_FFFF;
      3'd6:    pattern = 64'h0000_0000_FFFF_FFFF;
      default: pattern = 64'h0000_0000_0000_0000;
    endcase
  end

  // OPERATION
  logic reading;
  logic address_done;
  logic last_operation;

  assign reading        = read_only || (pair && !second);
  assign address_done   = !pair || second;
  assign last_operation = address_done && (&count) && element == LAST_ELEMENT
                          && background == LAST_BACKGROUND;

  assign ce   = running;
  assign we   = running && !reading;
  assign addr = descending ? ~count : count;
  assign wd   = pattern ^ {MACRO_BITS{write_one}};

  // SEQUENCER
  logic start;

  assign start = run && !run_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen   <= 1'b0;
      running    <= 1'b0;
      inverted   <= 1'b0;
      background <= '0;
      element    <= '0;
      count      <= '0;
      second     <= 1'b0;
    end else begin
      run_seen <= run;
      if (start) begin
        running    <= 1'b1;
        inverted   <= invert;
        background <= '0;
        element    <= '0;
        count      <= '0;
        second     <= 1'b0;
      end else if (!run) begin
        running <= 1'b0;
      end else if (running) begin
        second <= !address_done;
        if (address_done) begin
          count <= count + 1'b1;
          if (&count) begin
            if (element == LAST_ELEMENT) begin
              element    <= '0;
              background <= background + 1'b1;
              if (background == LAST_BACKGROUND)
                running <= 1'b0;
            end else begin
              element <= element + 1'b1;
            end
          end
        end
      end
    end
  end

  // READ CHECK
  // The expected word is registered beside the read, and the compare lands one cycle after the
  // macro edge. A read issued as run falls is not checked, because the macros are back on the
  // mission side by then.
  logic                  check;
  logic                  check_last;
  logic [MACRO_BITS-1:0] expected;
  logic [MACROS-1:0]     mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check      <= running && run && reading;
      check_last <= running && run && last_operation;
    end
  end

  // Expected data, loaded during a run
  logic expected_clk;

  htp_icg u_expected_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= pattern ^ {MACRO_BITS{read_one ^ inverted}};
  end

  // Read data, isolated outside check cycles
  logic [MACROS-1:0][MACRO_BITS-1:0] checked;

  htp_isolate #(.WIDTH(MACROS * MACRO_BITS)) u_checked (
    .data   (rd),
    .enable (check),
    .held   (checked)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    assign mismatch[m] = check && (checked[m] != expected);
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= run && (done || check_last);
      fail <= fail | mismatch;
    end
  end

endmodule
