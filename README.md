# Gifhorn-HTP

Gifhorn-HTP is the exact-match table of one match-action stage: a packed-entry
cuckoo hash table in ASAP7 that takes a 144-bit key in every cycle of a 943 ps
clock and returns hit, a 14-bit entry index and 64 bits of action data eleven
cycles later. Eight way partitions (`htp_way`, four 256x64 SRAMs each, six
entry slots per 256-bit word) sit under a top (`htp_top`) that extracts the key,
keeps an eight-entry stash, runs the cuckoo insert engine behind an AHB-Lite
slave, merges the 48 candidate slots and starts the memory BIST from an IEEE
1149.1 TAP.

![The top after routing](doc/images/htp_top_final.png)

The top after detailed routing (run top-8, commit 7432e55): eight partitions in two
rows of four, the lower row facing up and the upper row mirrored so that both face
the spine between them, the top's logic in channels of at most 10 um around them,
its M7 wires (pink) crossing the partitions north to south, densest over the lower
row where the datapath's lanes in the south strip reach the spine, the pair of M6
supply straps along the middle of the strip and of the spine, and the M8 and M9
straps and bumps over everything. `doc/images/htp_way_final.png` shows the routed
partition. `make picture` draws both from the final DEF.

## Status

The design is **not signed off**. The partition `htp_way` is: it went from RTL to
GDS and passed every check of a full sign-off run (`SIGNOFF PASS htp_way`, layout
way-4, first at commit e444328 and last at commit 0aa5519, with the same figures;
its layout has not changed since 85430b8). With its own testbench as its sign-off
bench, a run with the release bars (`--release`) at commit a19e7cb passes as well;
the runs are in the record "Partition sign-off on its own bench".
The top `htp_top` goes through its clock trees and both routing steps to a GDS,
but its south strip is still too crowded to route. Since top-7 (commit 0aa5519)
the channels' rails reach M7 through M3 and M6 straps instead of a via stack at
every rail, which took a fifth to a third of the strip's M4 tracks and over half
of its M6 tracks from long wires, and the datapath's lanes are fenced in pairs
that keep the AHB argument words, write data and read data together. Top-8
(commit 7432e55) mends the DRC faults of top-7's new vias. The detailed router
leaves 69,206 markers (81,238 in top-6, 227,527 in top-5), most of them still over
the datapath between x = 320 and 480 um, but no net is open, the parasitics now
read in full, and the top was timed, its power computed and its static drop
judged for the first time: setup misses by 28.6 ps on ten endpoints, hold is met,
and the drop is 12.35%, five times its 2.5%, from the grid that carries the
partitions' current. The full sign-off run at commit 3a041a1 ends `SIGNOFF OPEN`:
23 checks pass, and routing, LVS, DRC, slack, slew, IR drop and the record stand
in `signoff/pending` with their figures. The causes, the trials and what is left
are in `runs/top-rails.rst` and `runs/top-channels.rst`, the sign-off excerpts in
`runs/signoff-top-third.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty, partition | 943 ps | +68.9 ps setup, +10.0 ps hold at FF, extracted | sign-off of way-4, 0aa5519 |
| Clock, top | 943 ps | -28.6 ps setup at SS (10 endpoints from `rst_n`), +4.9 ps hold at FF, extracted from the layout with shorts | sign-off of top-8, 3a041a1 |
| Top global route | no overflow | 199 tracks (0.0% of the die over capacity) | top-8, 7432e55 |
| Routing markers, partition / top | none | 0 / 44,930 (sign-off's check; 69,206 by the router), no open net | way-4 / sign-off of top-8, 3a041a1 |
| Latency, key to result | at most 12 cycles, equal for every key | 11 for every key | bench `workload` (RTL and final netlists) |
| Lookup rate, sustained | one per cycle | 100.0% | bench `workload` |
| Partition cells (synthesis) | planned 27,000, at most 54,000 | 24,223 (SLOTS = 6) | sign-off of way-4 |
| Top cells of its own | planned 18,000, at most 36,000 | 19,007 synthesized; 29,760 placed after repair | top-8, 7432e55 |
| SLVT share | at most 35% | 0.78% partition, 4.63% top, 1.25% of the block | `make figures`, top-8 at 3a041a1 |
| Partition utilization at start | 54% | 54.5% at the floorplan, 59.1% routed | way-4 |
| Outline | 3:1 rectangle | 578.34 x 192.78 um (111,492 um2) | `runs/die-area.rst` |
| Top channels | at most 10 um | 9.07 to 9.99 um | `make figures`, top-8 at 3a041a1 |
| Memory BIST, two runs with TAP access | under 50,000 cycles | 41,909 in the final netlists | `make bist-sim`, top-8 at 3a041a1 |
| Static IR drop | 2.5% top, 0.5% partition | 0.42% partition; 12.35% top | release run of way-4, a19e7cb; sign-off of top-8, 3a041a1 |
| Power at the workload | (estimate) | 273.4 mW, 263.7 mW of it in the partitions; a partition alone 25.25 mW at full rate | sign-off of top-8, 3a041a1; release run of way-4, a19e7cb |
| Scan chains balanced within 2% | 16 chains | 2,171 to 2,172 flops (0.05%), all shift through | top-8; `make scan-sim`, 3a041a1 |
| DRC and LVS | no error class beyond a stock block's | partition clean; top: 9 rule classes and 271 shorts, all from the routing | sign-off of top-8, 3a041a1 |

Figures from runs before a commit are marked so in `runs/`.

Closed at the partition: every sign-off check, including its crossings, power,
IR drop, DRC and LVS (traced, since the kit has no LVS deck), and the release
bars. Its own testbench, which drives the broadcast ports as the top does, is
its sign-off bench: it catches all 30 mutants of the partition's draw and 18 of
the 20 control mutants in the release run at a19e7cb, where a release asks for
85% and 70%, and its workload run's full-rate window gives the partition's
power. The two survivors lie in the BIST engine and are explained in the
specification, "Verification". The top's bench still runs all eight partitions
where they stand, and catches 86.7% of the top's draw and all of its control
draw. Closed at the top: the function checks, crossings, equivalence, the grid,
the macros, power, the SDC and clock checks and the hierarchy (`levels`). The
project's own scripts pass on the final netlists of both levels: scan shift
through all sixteen chains (2,172 cycles at the top), scan capture through clock
gates and the SRAM test bypass (826 flops), memory BIST (41,909 cycles), the
four-state check that no control output is unknown after reset, and the layout
figures (`make figures`), all on top-8; flat timing runs and misses by the top's
own setup figure.

Open:

- The top's routing. The south strip over the datapath still carries more
  east-west wire than the detailed router finds room for: its cells fill 58% to
  73% of the rows between x = 300 and 560 um (top-7), and the layout tool's own estimate
  finds the tightest gcells there asking for 140% to 148% of what detailed routing
  fills with ease in every trial. Moving whole slices of the datapath into the
  spine or up gap 3, giving it more of the strip, and cutting the global router's
  capacity there did not help (`runs/top-rails.rst`). What still crosses the hot
  stretch is mostly the engine's operation data on its way to K2, the engine's
  current action and the stash entries' gated clocks.
- The top's static drop, 12.35% against 2.5%, first judged at top-7. The drop lies
  in the grid from the bumps to the partitions (M9, M8 and M7), which carries the
  partitions' 376 mA and has not changed since top-5; the channels' own rails and
  straps changed at top-7, and the layout tool's estimate gives them about the
  old grid's drop.
- The top's timing on its shorted layout: setup misses by 28.6 ps on ten
  endpoints at SS, all from `rst_n` into the key formats' banks, which the flow's
  own constraints time at the test period (with `test_mode` free, as the
  synchronizers' test bypass), so repair never saw them; slew exceeds 320 ps on
  21 pins. Hold is met. Flat timing agrees with sign-off within 4.4 ps.
- The SRAM model has a typical timing view only, and its Liberty power (about
  3 mW a macro at a read every cycle, the specification's estimate, with nothing
  added since the limits of 2026-12-21) is itself an estimate, so power, IR drop
  and paths through the macros are estimates.

## RTL freeze

The RTL is frozen at both levels: the partition's (`htp_way` and the units and
wrappers it instantiates) at commit 85430b8, the top's at commit 54d6a92, where
each column's two ways were merged at its pins and the stash's key compare was
split into lane groups for the top's routing. The top's third pass (top-7)
needed no further RTL change: a read-back mux in each lane, tried on the way,
was not kept, since the lane pairs of its floorplan keep that mux local anyway
(`runs/top-rails.rst`). The freeze is declared at the commit that adds this
section. Coverage runs in CI at both levels: lines 99.6% and branches 99.1% in
the partition (its own bench, at a19e7cb), 98.8% and 98.0% at the top. A change
to the RTL now goes through an ECO, with its equivalence proved against the
frozen RTL. The outline that the frozen RTL gives is in `runs/die-area.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `htp_pkg.sv` holds the sizes |
| `tb/` | testbenches (top, partition, test mode, netlist scan, capture and unknowns), reference model, behavioural model of the SRAM macro and of the kit cells the RTL instantiates |
| `doc/` | the specification (`plan.rst`), interface, floorplan, integration notes and design review |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`, `tap`) and the flow's own |
| `flow/` | the layout flow: a small Tcl library and each level's setup, floorplan, power, clock and ECO files |
| `tools/` | the command lines of synthesis, place and route, simulation and equivalence, the synthesis script, hooks and tool notes |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, layout figures, chain files for the netlist benches, cell models for netlist runs, and the layout picture |
| `make/` | make rules of the flat timing, layout figures and netlist simulations |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, testbench, coverage and mutant checks of each
level, and the partition through global placement with its equivalence proof,
floorplan check and early sign-off, then the top's synthesis (which builds the
partition to its views) with its early sign-off; the three lines run side by
side. Other targets:

    make final BLOCK=htp_way      # a level from RTL to GDS and its hand-off views
    make abstract BLOCK=htp_way   # the partition's LEF and timing views for the top
    make signoff                  # both levels to GDS, both sign-off runs, the own scripts
    make flat-timing              # the top and eight partitions timed flat, every mode
    make figures                  # SLVT share, utilization, channels, clocks, latency
    make scan-sim capture-sim     # scan shift and capture in the final netlists
    make bist-sim xcheck-sim      # memory BIST, and unknowns after reset, in the final netlists
    make sim                      # every testbench run in the simulator
    make check BLOCK=htp_way      # floorplan and scan targets of a placed level
    make picture BLOCK=htp_top    # a picture of a level's final DEF

Until the top's route closes, a pass through it to sign-off needs the limits
raised: `make signoff TOP_GROUTE_OVERFLOW_LIMIT=1000000
TOP_ROUTE_VIOLATION_LIMIT=1000000`.

`flow/README.rst` describes the flow and its results, and `tools/README.rst`
which tool runs each step and their versions.

## Tools needed

- `signoff` (version 1.6d), the project's sign-off, which judges every level.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`.
- Verilator, OpenROAD with its GUI library (layout pictures), Yosys, KLayout's
  Python module (the GDS merge, `$PYTHON_EXE`), and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.
