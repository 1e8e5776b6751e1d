// Word layouts of the sixteen formats, one clock-gated register bank each.
module htp_layout_table
  import htp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_enable,
  input  logic [FMT_BITS-1:0] write_format,
  input  layout_t             write_layout,

  input  logic [FMT_BITS-1:0] read_format,
  output layout_t             read_layout
);

  layout_t [FORMATS-1:0] layouts;

  for (genvar f = 0; f < FORMATS; f++) begin : g_entry
    logic    load;
    logic    gated_clk;
    layout_t stored;

    // The gate stays open during reset, or the bank would never see rst_n.
    assign load = !rst_n || (write_enable && write_format == FMT_BITS'(f));

    htp_icg u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= write_layout;
    end

    assign layouts[f] = stored;
  end

  assign read_layout = layouts[read_format];

endmodule
