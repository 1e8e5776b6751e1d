# Gifhorn-HTP

Gifhorn-HTP is the exact-match table of one match-action stage: a packed-entry
cuckoo hash table in ASAP7 that takes a 144-bit key in every cycle of a 943 ps
clock and returns hit, a 14-bit entry index and 64 bits of action data eleven
cycles later. Eight way partitions (`htp_way`, four 256x64 SRAMs each, six
entry slots per 256-bit word) sit under a top (`htp_top`) that extracts the key,
keeps an eight-entry stash, runs the cuckoo insert engine behind an AHB-Lite
slave, merges the 48 candidate slots and starts the memory BIST from an IEEE
1149.1 TAP.

<img src="doc/images/htp_top_final.png" width="720" alt="The routed top">

The top after detailed routing (run top-10, commit af443f8, the same layout at
07802f0), without its M8 and M9
straps: eight partitions in two rows of four, the upper row mirrored so that both
face the spine between them, the top's logic in channels of at most 10 um around
them, and its M7 wires (pink) crossing the partitions north to south, densest
over the lower row where the datapath's lanes in the south strip reach the
spine. `doc/images/htp_way_final.png` shows the routed partition, and
`make picture` draws both from the final DEF.

## Status

Both levels are signed off. A clean rebuild at commit 07802f0 (`make signoff` in
a fresh clone with an empty build folder) gave `SIGNOFF PASS htp_way` and
`SIGNOFF PASS htp_top`, and every script of the project's own passed on the final
netlists and layouts: the floorplan and scan targets, flat timing in every mode on
each level's own parasitics and on one extraction of both levels' wires together,
the layout figures, and scan shift, scan capture, memory BIST and the check for
unknowns after reset in the final netlists. `signoff run --release` passes at both
levels. The partition's layout is way-5 and the top's is top-10, the layouts of
release 1.0 again; the rebuild is recorded in `runs/signoff-release-1-1.rst`, the
flat timing across the levels in `runs/flat-merged.rst`, the hand-off views in
`runs/handoff.rst`, and every layout run in `runs/README.rst`. `signoff/pending`
lists no open item.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps setup uncertainty, partition | 943 ps | +100.6 ps setup, +9.6 ps hold at FF | sign-off of way-5, 07802f0 |
| Clock, top | 943 ps | +70.6 ps setup at SS, +4.8 ps hold at FF; flat with the partitions +70.8 ps and +4.8 ps; flat on one extraction of both levels +69.4 ps and +4.8 ps | sign-off of top-10, `make flat-timing`, `make flat-merged`, 07802f0 |
| Slew and capacitance | the kit's limits, 320 ps | worst slew 299.3 ps at the top, 241.5 ps in the partition; 306.7 ps flat on one extraction of both levels | sign-off of top-10 and way-5, `make flat-merged`, 07802f0 |
| Routing | no marker, no open net | 0 and 0 (30,704 and 27,597 nets) | sign-off of top-10 and way-5, 07802f0 |
| Latency, key to result | at most 12 cycles, equal for every key | 11 for every key | bench `workload` and `make figures`, 07802f0 |
| Lookup rate, sustained | one per cycle | 100.0% | bench `workload`, 07802f0 |
| Partition cells (synthesis) | planned 27,000, at most 54,000 | 24,259 (SLOTS = 6) | sign-off of way-5, 07802f0 |
| Top cells of its own | planned 18,000, at most 36,000 | 18,984 synthesized, 29,776 after layout | sign-off of top-10, 07802f0 |
| SLVT share | at most 35% | 1.51% partition, 4.43% top, 1.86% of the block | `make figures`, 07802f0 |
| Partition utilization at start | 54% | 54.5% at the floorplan, 59.2% routed | way-5, 07802f0 |
| Outline | 3:1 rectangle; at most 111,500 um2 top, 11,500 um2 partition | 578.34 x 192.78 um (111,492 um2); 133.056 x 86.4 um (11,496 um2) | sign-off goals, 07802f0 |
| Top channels | at most 10 um | 9.07 to 9.99 um | `make figures`, 07802f0 |
| Memory BIST, two runs with TAP access | under 50,000 cycles | 41,909 in the final netlists; a planted fault in every macro sets all 32 fail bits | `make bist-sim`, 07802f0 |
| Static IR drop | 2.5% top, 0.5% partition | 1.29% VDD and 1.28% VSS at the top; 0.34% and 0.40% in the partition (estimates) | sign-off of top-10 and way-5, 07802f0 |
| Power at the workload | (estimate) | 211.0 mW for the block at TT; a partition alone 25.19 mW at full rate | sign-off of top-10 and way-5, 07802f0 |
| Scan chains balanced within 2% | 16 chains | 2,171 to 2,172 flops (0.05%), all shift through | `make scan-sim`, 07802f0 |
| DRC and LVS | no error class beyond a stock block's | pass at both levels (258 rules, on the windows that sign-off's deck draws: 232 of the top's 1,160, 36 of the partition's 126) | sign-off of top-10 and way-5, 07802f0 |
| Mutants at a release | 85%, control 70% | top 86.7% and 100%; partition 100% and 90% | sign-off of top-10 and way-5, 07802f0 |
| Coverage | lines and branches at least 90% | top 98.8% and 98.4%; partition 99.6% and 99.1% | sign-off of top-10 and way-5, 07802f0 |

Every figure of the table comes from the clean rebuild of release 1.1
(`runs/signoff-release-1-1.rst`), which gave the figures of release 1.0 again,
unless the row names another run. Figures that
rest on the SRAM's typical-only timing view or its Liberty power are estimates.

Closed since the first full pass: the top's east-west routing (an M6 corridor
along each partition's edge, away from its pins, which the top may use, and the
formats kept out of the spine's bands), the top's grid (M7 pairs on every
partition's centre line, M8 pairs every 7.2 um, bumps as the feed points), the
reset paths (the flow's constraints hold each path to the bound of its strictest
mode), slew (the ECO makes each slow net's driver stronger, timed on the
extraction that sign-off uses, `runs/top-drivers.rst`), and the partition's
release bars (its own testbench is its sign-off bench).

Open, none of them a sign-off item:

- The layout tool's routability estimate at global route predicts 13,761
  markers for top-10, and its tightest gcells, in the spine near x = 398 um, ask
  for 143% of what detailed routing fills with ease, against the 100% that the
  floorplan's track budget aimed at (the corridor trials reached 121% and 123%
  on two seeds). The detailed router leaves no marker. The spine over columns 2
  and 3 is 75% to 89% full (`doc/floorplan.rst`, `runs/top-corridor.rst`).
- Each level's sign-off extracts it alone, so neither sees the other's wires.
  The flat timing on one extraction of both levels covers that coupling
  (`make flat-merged`, a step of `make signoff`) and passes, but it grounds the
  couplings as sign-off does: crosstalk as a delay change is not analysed, and
  the partition's own sign-off does not see the top's corridor wires above it.
- OpenRCX's capacitance depends on where a wire lies: the partition extracted
  alone but mirrored, or moved by 1.08 um, has 1.4% more capacitance in total
  and single nets change by tens of percent (`scripts/rcx_position.py`,
  `runs/flat-merged.rst`). The upper row's loss in the flat run across the
  levels comes from that, not from the top's wires.
- Hold at the top has 4.8 ps at FF, on an AHB write-data input.
- The partition's timing views are still written on the layout tool's
  extraction; against a flat run on sign-off's they differ by 1.8 ps at most.
- The SRAM model has a typical timing view only, and its Liberty power (about
  3 mW a macro at a read every cycle) is itself an estimate, so power, IR drop and
  paths through the macros are estimates.
- Mutants survive at both levels, each explained in the specification,
  "Verification": at the top four by the main bench alone, one of them a
  partition chain's lockup latch that the test-mode bench catches, and in the
  partition two control mutants in the BIST engine. The top's release figure,
  86.7%, is one mutant above the 85% bar.

## Release 1.0

Release 1.0 is the design, flow and constraints of commit af443f8. Later
commits add records and documents only. On that commit:

- `make signoff` in a fresh clone, from an empty build folder, gave SIGNOFF PASS
  at `htp_way` (28 checks) and `htp_top` (29 checks), and every script of the
  project's own passed, in 4,802 s (`runs/signoff-release.rst`).
- `signoff run --release` gave SIGNOFF PASS at `htp_way` (29 checks) and
  `htp_top` (30 checks), on the same builds.
- `make handoff` built every view of both levels (GDS, LEF, Liberty at three
  corners, netlists, SPEF at three corners, the SDC of each mode, chain files)
  and passed its checks, in 355 s (`runs/handoff.rst`).
- CI: `.ci/run` passed in a fresh clone of commit 481e40c (records and
  documents on top of af443f8) with no home folder, in 943 s
  (`runs/signoff-release.rst`).

`signoff/pending` is empty. The open points above lie outside sign-off's items
and are listed so that integration can weigh them.

## Release 1.1

Release 1.1 times the block flat across the levels and makes the hand-off's
views agree with that run. It changes no target, no layout and no constraint:
the layouts are way-5 and top-10 as in release 1.0.

- `make flat-merged` lays every partition copy into the top's DEF, extracts
  both levels' wires together as sign-off extracts each level, and times the
  block flat in every mode with the slew and capacitance limits, beside the same
  run on each level's own parasitics. It passes: +69.4 ps setup and +4.8 ps hold,
  worst slew 306.7 ps on a corridor net (1.4 ps of setup and 7.0 ps of slew
  taken by the other level's wires), and the partitions' paths within lose
  1.6 ps, in the upper row, from the extraction's dependence on position rather
  than from the top's wires (`runs/flat-merged.rst`). The partition's sign-off
  model and the corridor stay as they were.
- The top's timing views were up to 18.2 ps looser than that run. They are now
  written from the whole block flat on the merged extraction and agree with it
  within 0.3 ps; the hand-off's SPEF is sign-off's own extraction, and the top
  adds `htp_top_flat.spef` (`runs/handoff.rst`).
- The top's hold arc of `scan_en` was 175.4 ps tighter than the views check's
  flat figure. The view was right: the check kept the first of a port's path
  groups, the AHB slave's, in place of the worst, and now keeps the worst:
  136.1 ps in both on the top's own parasitics, and 139.9 ps in both in the
  views of release 1.1, which are written and checked on the merged extraction.

Release 1.1 is the design, flow and constraints of commit 07802f0. Later
commits add records, documents and two analysis scripts that no make target
runs (`scripts/rcx_position.py`, `scripts/flat_rows.sh`), and one clean-up of
the flat DEF writer and the comparison of `make flat-merged`, which, run again
on the release 1.1 build, wrote the same flat DEF and comparison byte for byte.
On commit 07802f0:

- `make signoff` in a fresh clone, from an empty build folder, gave SIGNOFF PASS
  at `htp_way` (28 checks) and `htp_top` (29 checks), and every script of the
  project's own passed, in 6,236 s (`runs/signoff-release-1-1.rst`).
- `signoff run --release` gave SIGNOFF PASS at `htp_way` (29 checks) and
  `htp_top` (30 checks), each with its own output folder, on the same builds.
- `make handoff` built every view of both levels and passed its seven checks
  (`runs/handoff.rst`, "Release 1.1 build").
- CI: `.ci/run` passed in a fresh clone of commit e59ba52 (records and the
  two analysis scripts on top of 07802f0) with no home folder, in 962 s
  (`runs/signoff-release-1-1.rst`).

## RTL freeze

The RTL is frozen at both levels at commit f6a4d69. Release 1.2 lifted the
freeze of release 1.1 for the partition's power changes alone (`htp_way`,
`htp_slot_select`, `htp_slot_align`, `htp_mbist`, the new `htp_isolate` and the
rotator that `htp_pkg` now holds for both), each with its reason from the power
breakdown in `runs/power.rst`, and declared it again at that commit before the
clean rebuild of release 1.2. The top's own modules are those of release 1.1.
Release 1.1's freeze stood at commit 85430b8 for the partition and 54d6a92 for
the top. Coverage runs in CI at both levels. A change to the RTL now goes
through an ECO, with its equivalence proved against the frozen RTL. The outline
that the frozen RTL gives is in `runs/die-area.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `htp_pkg.sv` holds the sizes |
| `tb/` | testbenches (top, partition, test mode, netlist scan, capture and unknowns), reference model, behavioural model of the SRAM macro and of the kit cells the RTL instantiates |
| `doc/` | the specification (`plan.rst`), interface, floorplan, integration notes and design review |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`, `tap`), the flow's own and the hand-off views' |
| `flow/` | the layout flow: a small Tcl library and each level's setup, floorplan, power, clock and ECO files |
| `tools/` | the command lines of synthesis, place and route, simulation and equivalence, the synthesis script, hooks and tool notes |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, layout figures, hand-off view checks, chain files for the netlist benches, cell models for netlist runs, and the layout picture |
| `make/` | make rules of the flat timing, layout figures, netlist simulations and hand-off views |
| `signoff/` | sign-off configuration of each level, the specification's limits, the bump map and the list of open items (`pending`) |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, testbench, coverage and mutant checks of each
level, and the partition through global placement with its equivalence proof,
floorplan check and early sign-off, then the top's synthesis (which builds the
partition to its views) with its early sign-off; the three lines run side by
side. Other targets:

    make signoff                  # both levels to GDS, both sign-off runs, the own scripts
    make handoff                  # the hand-off views of both levels and their checks
    make final BLOCK=htp_way      # a level from RTL to GDS
    make abstract BLOCK=htp_way   # the partition's LEF and timing views for the top
    make flat-timing              # the top and eight partitions timed flat, every mode
    make flat-merged              # the same on one extraction of both levels' wires
    make figures                  # SLVT share, utilization, channels, clocks, latency
    make scan-sim capture-sim     # scan shift and capture in the final netlists
    make bist-sim xcheck-sim      # memory BIST, and unknowns after reset, in the final netlists
    make sim                      # every testbench run in the simulator
    make check BLOCK=htp_way      # floorplan and scan targets of a placed level
    make picture BLOCK=htp_top    # a picture of a level's final DEF

`build/` holds every product; a clean rebuild starts from an empty one.
`flow/README.rst` describes the flow, and `tools/README.rst` which tool runs
each step and their versions.

## Tools needed

- `signoff` (version 1.6d), the project's sign-off, which judges every level.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`.
- Verilator, OpenROAD (the ECO's slew extraction, the extraction of both levels
  together and the hand-off's SPEF, and with its GUI library the layout pictures), Yosys, KLayout's Python module (the GDS merge, `$PYTHON_EXE`),
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
