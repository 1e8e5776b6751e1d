// Property of the partition for the equivalence proof: the read of a slot's action offset past the
// last slot, which the RTL leaves unknown (rtl/htp_slot_select.sv, read_action), is never selected
// in a state reached from reset. With P4 on OP_READ_ACT, P4's slot-exists bit, loaded behind the
// word's clock gate, is 1 only for a slot below SLOTS: a read at P3 opens that gate in the cycle that
// P4's slot, loaded in every cycle, takes the same slot. Functional mode: scan_en held at 0, as in
// the equivalence proof. The bind at the end puts the check into htp_way; make formal proves it.
module htp_way_read_slot_check
  import htp_pkg::*;
(
  input logic       clk,
  input logic       rst_n_q,
  input logic       scan_en,
  input op_t        p4_op,
  input logic [2:0] p4_slot,
  input logic       p4_slot_exists
);

  // Set once the partition's own reset register has been low at a clock edge, which resets P4's op.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      reset_seen <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (reset_seen)
      assert (!(p4_op == OP_READ_ACT && p4_slot_exists && p4_slot >= 3'(SLOTS)));
  end

endmodule

bind htp_way htp_way_read_slot_check u_read_slot_check (.*);
