include = "signoff/htp_way.limits.toml"
design = "designs/htp_way.json"
patience = 2

[files]
synth = "build/htp_way/synth.v"
def = "build/htp_way/final.def"
gds = "build/htp_way/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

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
# The partition's budgets are its share of the top's register-to-register hops: the top keeps 40% of
# the period for the spine wires from S1 and to S2 and S3, the partition 60% for its own pins.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "bc_*", "bist_run", "bist_invert"]
modes = ["func", "mbist"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["cand_*", "bist_done", "bist_fail*"]
modes = ["func", "mbist"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "tap"]
output_pct = [0.0, 40.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after synthesis"
