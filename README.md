# Gifhorn-HTP

Gifhorn-HTP is the exact-match table of one match-action stage: a packed-entry
cuckoo hash table in ASAP7 that takes a 144-bit key in every cycle of a 943 ps
clock and returns hit, a 14-bit entry index and 64 bits of action data eleven
cycles later. Eight way partitions (`htp_way`, four 256x64 SRAMs each, six
entry slots per 256-bit word) sit under a top (`htp_top`) that extracts the key,
keeps an eight-entry stash, runs the cuckoo insert engine behind an AHB-Lite
slave, merges the 48 candidate slots and starts the memory BIST from an IEEE
1149.1 TAP.

![The top after detailed placement](doc/images/htp_top_placed.png)

The top after detailed placement (run top-4, commit 18632e8): eight partitions in
two rows of four, the lower row facing up and the upper row mirrored so that
both face the spine between them, and the top's logic in channels of at most
10 um (red) around them. `doc/images/htp_way_placed.png` shows the partition.
Both pictures are drawn by `scripts/layout_picture.tcl` from the stage's DEF.

## Status

The design is **not signed off**. The RTL is complete and passes its testbench;
the partition is placed at full size and meets the clock at placement; the top
is placed at full size within 2% of the clock, and its global route still
overflows by 10,513 tracks (2.1% of the die) and misses the clock by 101 ps on
the broadcast's longest hop. Clock trees, routing, scan stitching, GDS and a
full sign-off run have not been done.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty, partition | 943 ps | worst slack +47.9 ps at placement, ideal clocks | way-3, c81f71c |
| Clock, top | 943 ps | -15.7 ps after detailed placement, -101.0 ps at global route, ideal clocks | top-4, 18632e8 |
| Top global route | no overflow | 10,513 (2.1% of the die over capacity) | top-4, 18632e8 |
| Latency, key to result | at most 12 cycles, equal for every key | 11 for every key | bench `workload`, 3c8be77 |
| Lookup rate, sustained | one per cycle | 100.0% over 2,400 cycles | bench `workload`, 3c8be77 |
| Partition cells (synthesis) | planned 27,000, at most 54,000 | 24,227 (SLOTS = 6) | sizing, c81f71c |
| Top cells of its own | planned 18,000, at most 36,000 | 26,347 placed | top-4, 18632e8 |
| SLVT share | at most 35% | 2.9% partition, 0.9% top (placed) | way-3, top-4 |
| Partition utilization at start | 54% | 54.5% | way-3, c81f71c |
| Outline | 3:1 rectangle | 578.34 x 192.78 um | floorplan, c81f71c |
| Top channels | at most 10 um | 9.07 to 9.99 um | floorplan, c81f71c |
| Memory BIST, two runs with TAP access | under 50,000 cycles | 41,909 (RTL) | bench `bist`, 3c8be77 |
| Static IR drop | 2.5% top, 0.5% partition | not run | -- |
| Hold at FF, DRC, LVS, antennas | clean | not run | -- |
| Scan chains balanced within 2% | 16 chains | not stitched yet | -- |

Figures from runs before a commit are marked so in `runs/`.

The checks that CI runs pass at both levels: lock, design, the testbenches
(twelve top runs and eleven partition runs) and mutants (top 26 of 30 and 19 of
20 in the last CI-style run; partition 28 of 30 and 17 of 20 with both
benches), and the partition's and the top's early sign-off. No check has
failed under them yet, so `signoff/pending` does not exist; the first full
sign-off run will list its misses there. Known mutant survivors: the scan exit
lockup pass-through (the testbenches leave `scan_out` alone, since stitching
changes it), an aligner bit that only key lengths beyond any legal layout reach,
idle-state logic of the BIST engine, the memory enable held on in idle slots,
the second stage of the core reset synchronizer losing its reset, and one
engine wait condition. Coverage reached 98.7% of lines and 97.9% of branches
in a run outside CI; it joins CI at RTL freeze. The test leg of the AHB clock
mux has no test yet: a test-mode phase slowed every run of the simulator by 1.6
to 2.7 times and was taken out, and a small separate bench is the next step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `htp_pkg.sv` holds the sizes |
| `tb/` | testbench, reference model, behavioural model of the SRAM macro and of the kit cells the RTL instantiates |
| `doc/` | the specification (`plan.rst`), interface, floorplan, integration notes and design review |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`, `tap`) and the flow's own |
| `flow/` | the layout flow: a small Tcl library and each level's setup, floorplan, power, clock and ECO files |
| `tools/` | the command lines of synthesis, place and route, simulation and equivalence, the synthesis script, hooks and tool notes |
| `scripts/` | the floorplan and scan target checker and the layout picture script |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, testbench and mutant checks at both levels,
the partition through global placement with its equivalence proof and
floorplan check, the early sign-off of the partition, and the top's synthesis
with its early sign-off. Other targets:

    make sim                      # every testbench run in the simulator
    make sim-4state               # one run in the four-state simulator
    make place BLOCK=htp_way      # synthesis to detailed placement of a level
    make abstract BLOCK=htp_way   # the partition's LEF and timing views for the top
    make check BLOCK=htp_way      # floorplan and scan targets of a placed level

`flow/README.rst` describes the flow and its results, and `tools/README.rst`
which tool runs each step and their versions.

## Tools needed

- `signoff` (version 1.6d), the project's sign-off, which judges every level.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`.
- Verilator, OpenROAD with its GUI library (layout pictures), Yosys, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
