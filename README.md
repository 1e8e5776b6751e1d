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

The top after detailed routing (run top-6, commit 222a87f): eight partitions in two
rows of four, the lower row facing up and the upper row mirrored so that both face
the spine between them, the top's logic in channels of at most 10 um around them,
its M7 wires (pink) crossing the partitions north to south, densest over the lower
row where the datapath's lanes in the south strip reach the spine, and the M8 and
M9 straps and bumps over everything. `doc/images/htp_way_final.png` shows the
routed partition. `make picture` draws both from the final DEF.

## Status

The design is **not signed off**. The partition `htp_way` is: it went from RTL to
GDS and passed every check of a full sign-off run (`SIGNOFF PASS htp_way`, layout
way-4, at commit e444328, again in the `make signoff` order at commit e34c55a,
whose flow and configuration equal those of 85430b8, and at commit 3fa59c6 on the
changed top RTL and bench, with the same figures; the changed flow writes its
layout byte for byte as before).
The top `htp_top` goes through its clock trees and both routing steps to a GDS,
but its channels are still too crowded to route. In its second pass (top-6,
commit 222a87f) each column's two ways are merged at the column's pins, the
datapath is laid out in bit lanes, the key formats rise partly into the spine, the
fences end with global placement and repair adds no buffers against crosstalk:
global routing overflows by 7,581 tracks (1.3% of the die, against 45,285 and 8.2%
in top-5), and the detailed router leaves 81,238 markers (227,527 in top-5), most
of them in the south strip over the datapath's west lanes. Its full sign-off run
at 222a87f passes 15 checks and fails on routing, LVS, DRC and every check
that needs parasitics, since the extraction of the shorted layout again writes a
SPEF that the timer rejects; each miss stands in `signoff/pending` with its figure.
The causes, the trials and the next steps are in `runs/top-channels.rst`, the
sign-off excerpts in `runs/signoff-way-first.rst` and `runs/signoff-top-second.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty, partition | 943 ps | +68.9 ps setup, +10.0 ps hold at FF, extracted | sign-off of way-4, e444328 |
| Clock, top | 943 ps | +19.2 ps after the clock tree; -109.2 ps on global routes; not timed on the routed layout | top-6, 222a87f |
| Top global route | no overflow | 7,581 tracks (1.3% of the die over capacity) | top-6, 222a87f |
| Routing markers, partition / top | none | 0 / 81,238 | way-4 / top-6 |
| Latency, key to result | at most 12 cycles, equal for every key | 11 for every key | bench `workload` (RTL and final netlists) |
| Lookup rate, sustained | one per cycle | 100.0% | bench `workload` |
| Partition cells (synthesis) | planned 27,000, at most 54,000 | 24,223 (SLOTS = 6) | sign-off of way-4 |
| Top cells of its own | planned 18,000, at most 36,000 | 19,015 synthesized; 31,453 placed after repair | top-6, 222a87f |
| SLVT share | at most 35% | 0.78% partition, 6.57% top, 1.52% of the block | `make figures`, 3fa59c6 |
| Partition utilization at start | 54% | 54.5% at the floorplan, 59.1% routed | way-4 |
| Outline | 3:1 rectangle | 578.34 x 192.78 um (111,492 um2) | `runs/die-area.rst` |
| Top channels | at most 10 um | 9.07 to 9.99 um | `make figures`, 3fa59c6 |
| Memory BIST, two runs with TAP access | under 50,000 cycles | 41,909 in the final netlists | `make bist-sim`, 222a87f (layout top-6) |
| Static IR drop | 2.5% top, 0.5% partition | 0.40% partition; top not judged | sign-off of way-4 |
| Scan chains balanced within 2% | 16 chains | 2,171 to 2,172 flops (0.05%), all shift through | top-6; `make scan-sim`, 222a87f |
| DRC and LVS | no error class beyond a stock block's | partition clean; top: 10 rule classes and 469 shorts, all from the routing (the grid's V6 markers gone) | sign-off, 222a87f |

Figures from runs before a commit are marked so in `runs/`.

Closed at the partition: every sign-off check, including its crossings, power,
IR drop, DRC and LVS (traced, since the kit has no LVS deck), and its own
benches. The project's own scripts pass on the final netlists of both levels:
scan shift through all sixteen chains (2,172 cycles at the top), scan capture
through clock gates and the SRAM test bypass (826 flops), memory BIST (41,909
cycles) and the four-state check that no control output is unknown after reset.

Open:

- The top's routing. The south strip over the datapath's west lanes still carries
  more east-west wire than the detailed router finds room for (its cells fill 62%
  to 72% of the rows, and the rails' via stacks to the M7 straps block part of M4
  and M6), and the detailed router leaves 81,238 markers. `runs/top-channels.rst`
  names the next steps: fewer via stacks in the channels, and candidates judged
  through detailed routing.
- RTL freeze is declared for the partition only (below). The top's RTL changed
  for its routing at commit 54d6a92 (each column's two ways merged first, the
  stash's key compare in lane groups, both proved equal to the previous RTL) and
  stays open until the top routes.
- The partition's sign-off lists the top's RTL and bench among its inputs, since
  its mutants and coverage run the top's bench too. The top's full run at 222a87f
  therefore failed `levels` on the partition's report of e444328; the partition's
  run at 3fa59c6 passes, and so does `levels` run alone (`--only levels`) on it.
- Flat timing across the hierarchy runs but fails, since the top's parasitics
  come from a layout with shorts and leave 11 nets without wires. On that layout
  the top misses by 65.0 ps setup (the engine's operation data to K2) and 104.0 ps
  hold (in the key formats); within the partitions it agrees with sign-off (+66.5
  ps setup, +10.0 ps hold), and across their pins it reads +109.3 ps and +15.6 ps.
  The top's flip-flops see the clock over 200.6 ps at SS, far more than the
  partitions' 23 ps (`make figures`, commit 3fa59c6).
- Mutants: the partition's own bench alone catches 76.7% of the draw, under the
  85% that binds at a release; with the top's bench, which reaches every copy, it
  catches 29 of 30. The top's own bench catches 86.7% of its draw at commit
  3fa59c6. Survivors that no bench can catch by the specification are explained in
  `doc/plan.rst`, "Verification".
- The SRAM model has a typical timing view only, and its Liberty power (6 mW a
  macro) stands in for the specification's 3 mW, so power, IR drop and paths
  through the macros are estimates.

## RTL freeze

The partition's RTL (`htp_way` and the units and wrappers it instantiates) is
frozen at commit 85430b8. Coverage runs in CI at both levels from then on:
lines 99.6% and branches 98.2% in the partition, 98.8% and 98.0% at the top
(commit 3fa59c6). A
change to the partition's RTL now goes through an ECO.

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
