include = ["signoff/htp_top.limits.toml", "signoff/htp_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/htp_top/synth.v"
def = "build/htp_top/final.def"
gds = "build/htp_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/htp_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "htp_way"
lef = "build/htp_way/htp_way.lef"
gds = "build/htp_way/final.gds"
lib = { slow = "build/htp_way/htp_way_slow.lib", typical = "build/htp_way/htp_way_typical.lib", fast = "build/htp_way/htp_way_fast.lib" }

# The AHB slave on clk in test mode and on hclk again outside it, and every scan chain flushed.
[[extra_bench]]
top = "htp_testmode_tb"
files = ["tb/htp_testmode_tb.sv"]
plusargs = ["+test=clock_mux"]

# The static drop is specified at full-rate lookups, so power is taken over the workload's window of
# a key in every cycle, without the fill before it and the commands after it. Each partition copy
# counts with its own run's power, which is taken over the partition's full-rate window.
[power]
workload = "test=workload"
from_ns = "fullrate_start_ns"
to_ns = "fullrate_end_ns"

# The top's own cells at full-rate lookups, without the partitions: 13.10 mW at release 1.1. With
# the partition's goal, the block outside its SRAM macros stays under 79 mW against 118.33 mW.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 15.0

# Lookups where a partition holds one slot alone behind its deleted neighbours, and a full row with
# every slot of every way; they reach the P4 clock gates and the slot aligners' isolation.
[[extra_bench]]
top = "htp_gates_tb"
files = ["tb/htp_model_pkg.sv", "tb/htp_tb_pkg.sv", "tb/htp_tb_if.sv", "tb/htp_gates_tb.sv"]
plusargs = ["+test=gates"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/htp_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/htp_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htp_top/shift.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/htp_top/tap.sdc"]

# PORTS READ IN PART
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only HTRANS[1], transfer or idle, is read"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that stitching places where a scan chain passes from the core clock tree to the AHB clock mux's tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after synthesis"

# CROSSINGS
# Test modes first: the tester holds the mission pins, and the resets reach the registers through the
# synchronizers' test bypass as the scan patterns drive them.
[[crossing]]
scheme = "other"
from = ["key_valid", "key_data", "ahb_*", "hresetn", "rst_n"]
modes = ["shift", "tap"]
reason = "mission pins and resets are held by the tester in test; scan patterns drive the resets through the test bypass"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q", "u_result_reset.first_q", "u_result_reset.second_q", "u_ahb_slave.u_core_reset_sync.first_q", "u_ahb_slave.u_core_reset_sync.second_q"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, released through two-flop synchronizers on clk, and on hclk for the AHB side's core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_slave.u_hreset_sync.first_q", "u_ahb_slave.u_hreset_sync.second_q"]
modes = ["func", "mbist"]
reason = "asynchronous AHB reset, released through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "reset assertion: a synchronizer's output falls with its pin through the flip-flops' clear and stays low for the whole reset, and the registers it feeds take it at their next edges; release comes two edges after the pin"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP controller and its registers directly; with TMS high, as the standard releases it, the controller stays in Test-Logic-Reset whatever edge the release meets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q", "u_move_engine.ack_q", "u_move_engine.core_ready_q", "u_tap.bist_start", "u_bist_ctrl.status_done", "u_bist_ctrl.status_running", "u_bist_ctrl.u_start_sync.q"]
reason = "request and acknowledge levels of the AHB and BIST four-phase handshakes, the core's ready level and the BIST status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.opcode_q", "u_ahb_slave.arg_q"]
to = ["u_move_engine.opcode_q", "u_move_engine.arg7_q", "u_move_engine.cur_act_q", "u_move_engine.cur_fmt_q", "u_move_engine.cur_key_q", "u_move_engine.op_data_q"]
reason = "command words held in hclk registers, which the core copies only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_move_engine.stash_count_q", "u_move_engine.result_q", "u_move_engine.refused_q"]
to = ["u_ahb_slave.stash_q", "u_ahb_slave.result_q", "u_ahb_slave.refused_q"]
reason = "status held in core registers, which the AHB side copies only after its synchronized acknowledge or ready"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_invert"]
to = ["u_bist_ctrl.bist_invert"]
reason = "the invert bit is held in the TAP and copied by the BIST control with the synchronized start"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.status_fail"]
to = ["u_tap.status_fail"]
reason = "fail bits held in core registers, which change only on the clk edges where done changes, or by rst_n while done is 0; the TAP copies them at the first tck edge of its synchronized done, and shows done and the copy only after the synchronized done has held for three more edges; done rises only at the end of a run, which lasts far longer than a tck cycle, so done was 1, and the bits held, from before the copy to after it"

# Which of the AHB slave's registers ends its chain follows the placement's chain order
# (build/htp_top/htp_top.chains), so the entry names the unit.
[[crossing]]
scheme = "other"
from = ["scan_in", "u_ahb_slave.*"]
to = ["u_way*.scan_in", "scan_out"]
reason = "scan chain ends, which only move in shift, with every register on clk"

