include = "signoff/htp_top.limits.toml"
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

# GOALS
# The outline at RTL freeze (runs/die-area.rst).
[[goal]]
figure = "die_area_um2"
max = 111492.5
