include = "signoff/htp_way.limits.toml"
design = "designs/htp_way.json"
patience = 2

[files]
synth = "build/htp_way/synth.v"
def = "build/htp_way/final.def"
gds = "build/htp_way/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/htp_fault_pkg.sv", "tb/fakeram_256x64.sv"]

# The static drop is specified at full-rate lookups, so power is taken over the workload's window of
# a key in every slot, without the fill before it and the commands after it.
[power]
workload = "test=workload"
from_ns = "fullrate_start_ns"
to_ns = "fullrate_end_ns"

# The partition's own cells at full-rate lookups, without the macros: 13.15 mW at release 1.1.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 8.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/htp_way/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/htp_way/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htp_way/shift.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/htp_way/tap.sdc"]

# PORTS
# The partition's budgets are its share of the top's register-to-register hops: the top takes 60% of
# the period for its S1, S2 and S3 registers and the spine wires, the partition 40% for its own pins.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "bc_*", "bist_run", "bist_invert"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["cand_*", "bist_done", "bist_fail*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 40.0]

# test_mode is held through a test; at speed its budget only bounds the bypass select tree. scan_out
# leaves a lockup latch that opens on the falling edge, so at speed half the period is shared.
[[timing.port]]
name = ["test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["test_mode"]
modes = ["shift", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "tap"]
output_pct = [0.0, 40.0]

# SCAN
[[allow]]
what = "latch"
names = ["g_scan*u_lockup.u_cell"]
reason = "lockup latches at the exits of the scan chains, where they pass to the top's clock tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after synthesis"

