// SRAM wrapper with the memory BIST mux and the scan bypass of one 256x64 macro.
module htp_sram
  import htp_pkg::*;
(
  input  logic                  clk,

  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_BITS-1:0]   addr,
  input  logic [MACRO_BITS-1:0] wd,

  input  logic                  bist_enable,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ROW_BITS-1:0]   bist_addr,
  input  logic [MACRO_BITS-1:0] bist_wd,

  input  logic                  test_mode,
  output logic [MACRO_BITS-1:0] rd
);

  // MACRO PINS
  logic                  pin_ce;
  logic                  pin_we;
  logic [ROW_BITS-1:0]   pin_addr;
  logic [MACRO_BITS-1:0] pin_wd;
  logic [MACRO_BITS-1:0] macro_rd;

  assign pin_ce   = bist_enable ? bist_ce : ce;
  assign pin_we   = bist_enable ? bist_we : we;
  assign pin_addr = bist_enable ? bist_addr : addr;
  assign pin_wd   = bist_enable ? bist_wd : wd;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rd),
    .addr_in (pin_addr),
    .we_in   (pin_we),
    .wd_in   (pin_wd),
    .clk     (clk),
    .ce_in   (pin_ce)
  );

  // SCAN BYPASS
  // In test mode the read data is replaced by the pin values, so that capture observes the
  // mission path and the BIST mux up to the macro, and the shifters behind it stay controllable.
  logic [MACRO_BITS-1:0] pin_spread;

  assign pin_spread = {{6{pin_ce, pin_we, pin_addr}}, pin_addr[3:0]};
  assign rd         = test_mode ? (pin_wd ^ pin_spread) : macro_rd;

endmodule
