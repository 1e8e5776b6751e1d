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

The top after detailed routing (run top-14, commit af4f35b), without its M8 and
M9
straps: eight partitions in two rows of four, the upper row mirrored so that both
face the spine between them, the top's logic in channels of at most 10 um around
them, and its M7 wires (pink) crossing the partitions north to south, densest
over the lower row where the datapath's lanes in the south strip reach the
spine. `doc/images/htp_way_final.png` shows the routed partition, and
`make picture` draws both from the final DEF.

## Status

The TAP updates its instruction and the BIST start on the falling edge of `tck`
in Update-IR and Update-DR, as IEEE 1149.1 does, and MBIST_STAT shows done,
running and the fail bits of one status of the core, also across `rst_n`
(`runs/tap-update.rst`, `doc/design_review.rst` T1 and T2). The change is in the
top's RTL alone, and the main bench has three tests for it, which fail on the
RTL before it. The top was laid out again as top-14, with a partition halo of
two rows so that no cell pin lies in a gcell that a partition cuts; the
partition's layout is way-6 as in release 1.2. At commit af4f35b, from an empty
build folder: `SIGNOFF PASS htp_way` (29 checks) and `SIGNOFF PASS htp_top`
(29 checks, figures recorded in `runs/signoff.csv`), and every own step passes
(floorplan and scan targets, scan shift and capture, BIST, unknowns after
reset, flat timing on each level's parasitics and on one extraction of both,
layout figures, power breakdown). A fresh clone of a2c5dc3 (those commits
with their records) rebuilt both layouts byte for byte and passed again with
`make signoff: 0 steps failed` in 2,505 s, `make handoff` passed its seven
checks, and `.ci/run` passed with a home folder of its own in 796 s, and again
at 7b82a9f and ee0877d (documents and the pending list since). The table
below gives the figures of the af4f35b build, which the clean rebuild gave
again. The top's release bar on mutants stays
at 80% (open, below); `signoff run --release` was not run at af4f35b.
Commit 72199f1 corrects the interface's bound on the age of a captured
MBIST_STAT status and the reason given for the fail bits' crossing, with a
comment in the TAP's RTL; `make signoff` at 72199f1 gave the same netlists and
layout byte for byte, SIGNOFF PASS at both levels with the same figures, and
every own step passing (`runs/tap-update.rst`).
Commit bb9be1d adds a test that a BIST run takes the invert bit of its start
when MBIST_CTRL is written again before the run begins; a fault in the
controller's load of that bit had passed every run of the main bench, and
fails the new test. `make signoff` at bb9be1d, with the layouts rebuilt from
an empty build folder just before it, gave SIGNOFF PASS at both levels with
the figures below and every own step passing (`runs/tap-update.rst`, "The
run's invert bit").

Release 1.2 lowers the block's power at full-rate lookups outside its SRAM
macros from 118.33 mW to 69.22 mW, 41.5% less, by changes to the partition's
RTL alone (`runs/power.rst`). Both levels are signed off on the layouts way-6 and
top-12 of commit 241118e: `SIGNOFF PASS htp_way` and `SIGNOFF PASS htp_top`, and
every script of the project's own passes on the final netlists and layouts (the
floorplan and scan targets, flat timing in every mode on each level's own
parasitics and on one extraction of both levels' wires, the layout figures,
scan shift, scan capture, memory BIST, the check for unknowns after reset and
the power breakdown). A clean rebuild at 9815a9e gave both layouts and both
sign-offs; one corridor net then missed the slew limit by 0.2 ps in the flat
timing across the levels, so the top's ECO was redone at 241118e with a lower
slew target. A clean rebuild of 37f51e9, after CI's proof was mended, then gave
way-6 and top-12 again byte for byte in one pass, with SIGNOFF PASS at both
levels and every own step passing (`make signoff: 0 steps failed`, 6,107 s;
`runs/signoff-release-1-2.rst`). `signoff run --release` passes at the
partition. At the top it fails on one bar alone: the locked main bench catches 80% of the
mutants against the bar of 85%, since the partition's new logic adds mutants
that only change power or need a slot configuration that bench never makes. The
extra bench written for them counts in sign-off, where the top has 86.7%, but
not at a release. That bar is the open item of release 1.2 (listed below, and
in `signoff/pending` under a key of the project's own, since a row under
sign-off's key would fail the sign-off run, where the item passes). CI passes
at commits 7a45eee, 37f51e9, 6f4c94f and 131b4dd (`runs/signoff-release-1-2.rst`, "CI"): the partition's
equivalence proof had ended without an answer on an unknown value that the RTL
gives for a read past the last slot; the proof now reads that one listed value
as a don't-care, and a property proof on the RTL shows that no run from reset
selects it (`doc/design_review.rst`, P10).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps setup uncertainty, partition | 943 ps | +67.3 ps setup, +9.3 ps hold at FF | sign-off of way-6, 9815a9e |
| Clock, top | 943 ps | +52.1 ps setup at SS, +6.9 ps hold at FF; flat with the partitions +52.3 ps and +7.2 ps; flat on one extraction of both levels +52.7 ps and +7.5 ps | sign-off of top-14, `make flat-timing`, `make flat-merged`, af4f35b |
| Slew and capacitance | the kit's limits, 320 ps | worst slew 280.6 ps at the top, 221.0 ps in the partition; 282.8 ps flat on one extraction of both levels | sign-off of top-14 and way-6, `make flat-merged`, af4f35b |
| Routing | no marker, no open net | 0 and 0 (29,124 and 20,676 nets) | sign-off of top-14 and way-6, af4f35b |
| Latency, key to result | at most 12 cycles, equal for every key | 11 for every key | bench `workload` and `make figures`, 9815a9e |
| Lookup rate, sustained | one per cycle | 100.0% | bench `workload`, 9815a9e |
| Partition cells (synthesis) | planned 27,000, at most 54,000 | 17,680 (SLOTS = 6) | sign-off of way-6, 9815a9e |
| Top cells of its own | planned 18,000, at most 36,000 | 19,204 synthesized, 28,194 after layout | sign-off of top-14, af4f35b |
| SLVT share | at most 35% | 2.30% partition, 4.88% top, 2.68% of the block | `make figures`, af4f35b |
| Partition utilization at start | 54% | 49.0% at the floorplan, 53.5% routed: less logic in the same outline | way-6, 241118e |
| Outline | 3:1 rectangle; at most 111,500 um2 top, 11,500 um2 partition | 578.34 x 192.78 um (111,492 um2); 133.056 x 86.4 um (11,496 um2) | sign-off goals, 9815a9e |
| Top channels | at most 10 um | 9.07 to 9.99 um | `make figures`, af4f35b |
| Memory BIST, two runs with TAP access | under 50,000 cycles | 41,909 in the final netlists; a planted fault in every macro sets all 32 fail bits | `make bist-sim`, af4f35b |
| Static IR drop at full-rate lookups | 2.5% top, 0.5% partition | 0.98% VDD and 1.14% VSS at the top; 0.34% and 0.34% in the partition (estimates) | sign-off of top-14 and way-6, af4f35b |
| Power at full-rate lookups | (estimate) | 164.8 mW for the block at TT, 68.73 mW of it outside the 32 SRAM macros (118.33 mW at release 1.1); a partition alone 19.00 mW, 6.99 mW of its own cells, the top's own cells 12.78 mW; the project's goals 8.0 and 15.0 mW of own cells | sign-off of top-14 and way-6, af4f35b |
| Scan chains balanced within 2% | 16 chains | 2,129 to 2,130 flops (0.05%), all shift through, each partition chain ending in its lockup latch | `make scan-sim`, af4f35b |
| DRC and LVS | no error class beyond a stock block's | pass at both levels (258 rules, on the windows that sign-off's deck draws: 232 of the top's 1,160, 36 of the partition's 126) | sign-off of top-14 and way-6, af4f35b |
| Mutants at a release | 85%, control 70% | top 80.0% by the main bench alone (missed; 86.7% with the extra benches, which sign-off counts) and 100%; partition 93.3% and 80% | sign-off of top-14, af4f35b; release run of way-6, 241118e |
| Coverage | lines and branches at least 90% | top 98.8% and 98.0%; partition 99.6% and 98.2% | sign-off of top-14 and way-6, af4f35b |

Every figure of the table comes from the build of af4f35b
(`runs/tap-update.rst`) unless the row names another run. Figures that
rest on the SRAM's typical-only timing view or its Liberty power are estimates.

Closed since the first full pass: the top's east-west routing (an M6 corridor
along each partition's edge, away from its pins, which the top may use, and the
formats kept out of the spine's bands), the top's grid (M7 pairs on every
partition's centre line, M8 pairs every 7.2 um, bumps as the feed points), the
reset paths (the flow's constraints hold each path to the bound of its strictest
mode), slew (the ECO makes each slow net's driver stronger, timed on the
extraction that sign-off uses, `runs/top-drivers.rst`), and the partition's
release bars (its own testbench is its sign-off bench).

Open:

- The top's release bar on mutants: by the main bench alone 80% (24 of 30)
  against 85%, at top-12 and again at top-14, with the same six survivors. The partition's new logic adds mutants that change
  power only (an isolation gate or a clock gate held open) or need a slot
  configuration that the main bench never makes. The extra bench
  `tb/htp_gates_tb.sv` catches one of the latter, and sign-off counts it (86.7%,
  which passes), but a release does not. No seed from 1 to 100 of the main
  bench's random run catches any of the six survivors, nor any seed from 1 to
  40 of its nine other tests but the workload any of the four that are not
  scan or power alone, and the bench files were locked, so this stays a listed
  miss at its best figure, 80%, after those three attempts. The main bench's
  package (`tb/htp_tb_pkg.sv`) is no longer locked, so tests for the survivors
  could now go there; none has been written yet. It stands in
  `signoff/pending` as `release-mutants`, a key of the project's own: under
  sign-off's key `htp_top:mutants` the row would fail the sign-off run, which
  passes this item.
- The partition's RTL gives an unknown value where a read operation takes a
  slot's action offset past the last slot (P10 in `doc/design_review.rst`).
  The equivalence proof in CI reads that one listed value as a don't-care, and
  `make formal` proves on the RTL that no run from reset selects it. The RTL,
  frozen for release 1.2, keeps it.
- The layout tool's routability estimate at global route predicts 2,359
  markers for top-14 (13,412 for top-11 and top-12), and its tightest gcells, at
  the west edge near (7, 50) um, ask for 129% of what detailed routing fills with
  ease, against the 100% that the floorplan's track budget aimed at (top-12:
  144% in the spine near x = 395 um). The detailed router leaves no marker. The spine
  over columns 2 and 3 is 75% to 89% full (`doc/floorplan.rst`,
  `runs/top-corridor.rst`).
- Each level's sign-off extracts it alone, so neither sees the other's wires.
  The flat timing on one extraction of both levels covers that coupling
  (`make flat-merged`, a step of `make signoff`) and passes, but it grounds the
  couplings as sign-off does: crosstalk as a delay change is not analysed, and
  the partition's own sign-off does not see the top's corridor wires above it.
  The top's ECO keeps 35 ps of slew in hand for the corridor nets.
- OpenRCX's capacitance depends on where a wire lies: the partition extracted
  alone but mirrored, or moved by 1.08 um, has 1.4% more capacitance in total
  and single nets change by tens of percent (`scripts/rcx_position.py`,
  `runs/flat-merged.rst`, measured on way-5).
- The top's setup margin is 52.1 ps at SS, from the engine's operation data to
  K2's key register (34.1 ps for top-12, 70.6 ps at release 1.1). Hold at the top
  has 6.9 ps, on an AHB data input into an ARG register at FF.
- With the BIST start on the update edge, a lookup taken less than 2 `clk`
  cycles before the falling edge of `tck` in Update-DR can miss, and a capture
  of MBIST_STAT can show a status that the core has left a few `tck` cycles
  before, within the bound that `doc/interface.rst` gives.
- The bench's `tap_reset` test writes the `trst_n` pin from the bench class,
  because the locked bench module moves it only just after a falling edge of
  `tck`. `trst_n` reaches flip-flops alone, which take a write from the class
  as they take one from the module.
- `doc/integration.rst` gives top-14 and way-6 in its results table, but its
  later figures (clock arrival, power and current, drop by rail, chain
  inversions) are still those of top-10 and way-5 from release 1.1, each naming
  its layout.
- The partition starts at 49.0% utilization at the floorplan, under the 54% of
  the plan, because its logic shrank inside the same outline.
- The partition's timing views are still written on the layout tool's
  extraction.
- The SRAM model has a typical timing view only, and its Liberty power (about
  3 mW a macro at a read every cycle) is itself an estimate, so power, IR drop and
  paths through the macros are estimates.
- Mutants survive at both levels (`runs/signoff-release-1-2.rst`): power-only
  mutants of the new gates, an aligner bit of a rarely used slot, and those the
  specification explains in "Verification".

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

## Release 1.2

Release 1.2 lowers the block's power at full-rate lookups. The top's sign-off now
takes its power and static drop over the workload's full-rate window, as the
partition's always did, so release 1.1 is measured again that way as the
baseline. The partition's own cells drew 13.15 of its 25.19 mW, and half of that
went into the slot byte shifters and the aligned slots they load, which rotated
the whole word twelve times a cycle whatever the lookup's format used
(`runs/power.rst`). The partition's RTL now cuts the action after the compare,
loads its P4 registers only for a candidate slot behind clock gates, and
isolates the aligners, the merge and the BIST compare while they are unused.
The top's RTL is that of release 1.1. No target of the specification changed.
Figures are sign-off's at TT on way-6 and top-12; the SRAMs' figures, and all
that include them, rest on their typical Liberty view and are estimates.

| Power at full-rate lookups, TT (mW) | Release 1.1 | Release 1.2 |
|---|---|---|
| Block outside its 32 SRAM macros | 118.33 | 69.22 (-41.5%) |
| of which the eight partitions' own cells | 105.23 | 55.95 |
| of which the top's own cells | 13.10 | 13.27 |
| A partition, own cells: logic | 7.43 | 3.62 |
| registers (clock pins and data) | 4.29 | 2.35 |
| clock nets, tree buffers and gates | 1.44 | 1.03 |
| leakage (part of the above) | 0.04 | 0.04 |
| The top, own cells: logic | 5.54 | 5.65 |
| registers (clock pins and data) | 4.79 | 4.79 |
| clock nets, tree buffers and gates | 2.77 | 2.84 |
| The 32 SRAM macros (Liberty, estimate) | 96.31 | 96.03 |
| Block, `power_mw` of the top | 214.64 | 165.26 |
| Static drop, top and partition | 1.30% and 0.40% | 1.24% and 0.34% |

Release 1.2 is the design, flow and constraints of commit 241118e. Later
commits add records and documents, and two changes to CI's own checks that no
stage of the layout reads (0625b3c, 7a45eee: the equivalence job's reading of
the RTL's one listed unknown value, and the property proof). Its build:

- `make signoff` in a fresh clone of 9815a9e, from an empty build folder, gave
  SIGNOFF PASS at `htp_way` (28 checks) and `htp_top` (29 checks) and every own
  step but the flat timing across the levels, which found one corridor net
  0.2 ps over the slew limit. With the ECO's slew target lowered (d2c2a61,
  241118e), the same build redid the top from its ECO stage to top-12, whose
  sign-off gave SIGNOFF PASS (29 checks), and every own step passed
  (`runs/signoff-release-1-2.rst`). A fresh clone of 241118e gives way-6 and
  top-12 again, byte for byte in DEF and netlists.
- `signoff run --release`: SIGNOFF PASS at `htp_way` (29 checks); at `htp_top`
  every check passed but `mutants`, 80% by the main bench alone against 85%
  (open, below).
- `make handoff` on the same build wrote every view of both levels and passed
  its seven checks (`runs/signoff-release-1-2.rst`).
- CI: `.ci/run` in a fresh clone of 241118e with no home folder failed in
  1,685 s: the partition's equivalence proof through global placement ended
  without an answer, so the rest of the flow line did not run. Its cause was an
  unknown value of the RTL (see "Status"). With the proof's job and the property
  proof changed (0625b3c, 7a45eee), `.ci/run` passed in a fresh clone of 7a45eee
  with no home folder in 1,126 s, every line of it, and in fresh clones of
  37f51e9, 6f4c94f and 131b4dd in 1,208 s, 1,082 s and 990 s; later commits
  change records and documents only (`runs/signoff-release-1-2.rst`).
- A clean rebuild of 37f51e9 (a fresh clone, an empty build folder,
  `make signoff THREADS=8 SIGNOFF_FLAGS="-j 11"`) gave way-6 and top-12 again
  byte for byte, SIGNOFF PASS at `htp_way` (29 checks) and `htp_top` (30
  checks, `record` now among them) and every own step, in 6,107 s. On it,
  `signoff run --release` gave SIGNOFF PASS at `htp_way` (29 checks) and
  SIGNOFF FAIL at `htp_top` on `mutants` alone (80%, the same six survivors), and `make handoff` passed its seven checks.

Release 1.1 is built from its own commit: in a fresh clone, `git checkout
07802f0` and `make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"` with an empty build
folder give its layouts way-5 and top-10 and its figures.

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
| `tb/` | testbenches (top, partition, test mode, the partition's gates and isolation, netlist scan, capture and unknowns), reference model, behavioural model of the SRAM macro and of the kit cells the RTL instantiates |
| `doc/` | the specification (`plan.rst`), interface, floorplan, integration notes and design review |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`, `tap`), the flow's own and the hand-off views' |
| `flow/` | the layout flow: a small Tcl library and each level's setup, floorplan, power, clock and ECO files |
| `tools/` | the command lines of synthesis, place and route, simulation and equivalence, the synthesis script, hooks and tool notes |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, layout figures, hand-off view checks, chain files for the netlist benches, cell models for netlist runs, and the layout picture |
| `formal/` | properties of the RTL that other checks rest on, with the SRAM stand-in their proofs use |
| `make/` | make rules of the flat timing, layout figures, netlist simulations, property proofs and hand-off views |
| `signoff/` | sign-off configuration of each level, the specification's limits, the bump map and the list of open items (`pending`) |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, testbench, coverage and mutant checks of each
level, and the partition's property proof on the RTL, then the partition
through global placement with its equivalence proof, floorplan check and early
sign-off, then the top's synthesis (which builds the partition to its views)
with its early sign-off; the three lines run side by side. Other targets:

    make signoff                  # both levels to GDS, both sign-off runs, the own scripts
    make handoff                  # the hand-off views of both levels and their checks
    make final BLOCK=htp_way      # a level from RTL to GDS
    make abstract BLOCK=htp_way   # the partition's LEF and timing views for the top
    make flat-timing              # the top and eight partitions timed flat, every mode
    make flat-merged              # the same on one extraction of both levels' wires
    make figures                  # SLVT share, utilization, channels, clocks, latency
    make power-breakdown          # both sign-off runs' power by kind and by unit
    make scan-sim capture-sim     # scan shift and capture in the final netlists
    make bist-sim xcheck-sim      # memory BIST, and unknowns after reset, in the final netlists
    make sim                      # every testbench run in the simulator
    make formal                   # the partition's property proof on the RTL
    make equiv BLOCK=htp_way      # the partition's netlist through global placement against the RTL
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
  together and the hand-off's SPEF, and with its GUI library the layout pictures), Yosys with its SystemVerilog reader and SymbiYosys (`sby`, the property proof), KLayout's Python module (the GDS merge, `$PYTHON_EXE`),
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
