Release 1.2: clean rebuild and sign-off
=======================================

Release 1.2 lowers the block's power at full-rate lookups (:doc:`power`). The
partition's RTL changed (commit f6a4d69), the top's sign-off takes its power over
the workload's full-rate window, both levels have a goal on their own cells'
power, the top has a second extra bench, and ``make signoff`` ends with the power
breakdown. The top's RTL, the constraints and the layout scripts are those of
release 1.1, apart from the top's ECO slew target (below). It was judged on a
clean rebuild: a fresh clone of commit 9815a9e with an empty build folder,
beside the specification's locked limits, and one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"

It gave SIGNOFF PASS at both levels (layouts way-6 and top-11) and ended
``make signoff: 1 steps failed``: the flat timing across the levels found one
pin 0.2 ps over the slew limit (320.22 ps at ``rebuffer2116/A``, on a top net
over a corridor, 296.65 ps on the top's own parasitics). The top's ECO made
drivers stronger only above 300 ps, and a corridor net gains up to 24 ps from the
partition's wires below, which the top's own extraction does not hold. The ECO's
target went to 285 ps (commit d2c2a61), and a net that no larger driver mends is
now buffered 12% under the limit, 281.6 ps (commit 241118e; with the old 6% the
net stayed at its largest driver). The same build was then taken on from the
ECO stage, which its stamps redid, to top-12, with the top's sign-off and every
own step after it run again. A fresh clone of 241118e, built from an empty
folder through both layouts, gives way-6 and top-12 again: the same DEF and
netlists byte for byte, and GDS that KLayout's layout compare finds equal.

=========================================================  ===========  =========================================
Step                                                       Time (s)     Result
=========================================================  ===========  =========================================
partition, RTL to GDS and its views                        84           way-6: no marker, +52.2 ps, +9.7 ps
sign-off of ``htp_way``                                    717          SIGNOFF PASS, 28 checks
top, synthesis to GDS                                      1,366        top-11: no marker, +16.0 ps, +9.5 ps
sign-off of ``htp_top`` (top-11)                           2,777        SIGNOFF PASS, 29 checks
floorplan and scan targets, both final layouts             2, 6         pass
flat timing, every mode                                    115          pass
flat timing across the levels, every mode                  372          fail: one pin 0.22 ps over the slew limit
layout figures                                             140          pass
scan shift, scan capture, BIST, unknowns after reset       33           pass
power breakdown                                            36           pass
top, ECO to GDS again at 241118e                           about 150    top-12: no marker, +15.9 ps, +9.5 ps
sign-off of ``htp_top`` (top-12)                           3,382        SIGNOFF PASS, 29 checks
floorplan and scan targets, flat timing, every mode        2, 6, 90     pass
flat timing across the levels, every mode                  596          pass
layout figures, the four netlist benches, power breakdown  167, 41, 49  pass
=========================================================  ===========  =========================================

The flow's figures in the table are the layout tool's own extraction. On
OpenROAD's, which sign-off uses, the ECO ends at +34.1 ps for top-12. The
top's sign-off took longer at top-12 because the partition's release run and CI
ran beside it.

A first clean rebuild at 761d2bc, before the extra bench, gave the same layouts
byte for byte and SIGNOFF PASS at the partition, and failed the top's
``mutants`` check: 83.3% (25 of 30) against the bar of 85%. Its run was stopped
once that was known. An earlier start of that rebuild had been stopped after a
minute to commit the RTL freeze's declaration first, and started again from an
empty build folder.

Clean rebuild at 37f51e9
------------------------

After CI's equivalence proof was mended (commits 0625b3c and 7a45eee, which no
layout stage reads, and records), release 1.2 was built again in one pass: a
fresh clone of 37f51e9 with an empty build folder and one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 11"

It ended ``make signoff: 0 steps failed`` in 6,107 s, and gave way-6 and top-12
again: final DEF, netlists and the top's ECO DEF the same byte for byte as the
build above, and sign-off's figures at both levels equal but for the simulators'
run times. The partition's release run went beside the top's flow, the top's
release run beside the top's sign-off and the own steps, and the hand-off after
them; the times below are taken with those runs beside.

=========================================================  ===========  =========================================
Step                                                       Time (s)     Result
=========================================================  ===========  =========================================
partition, RTL to GDS and its views                        93           way-6 again
sign-off of ``htp_way``                                    785          SIGNOFF PASS, 29 checks
top, synthesis to GDS                                      1,359        top-12 again
sign-off of ``htp_top``                                    3,210        SIGNOFF PASS, 30 checks
floorplan and scan targets, both final layouts             2, 6         pass
flat timing, every mode                                    96           pass
flat timing across the levels, every mode                  379          pass, worst slew 298.3 ps
layout figures                                             119          pass
scan shift, scan capture, BIST, unknowns after reset       27           pass
power breakdown                                            30           pass
``signoff run --release``, ``htp_way``, 6 jobs             1,242        SIGNOFF PASS, 29 checks
``signoff run --release``, ``htp_top``, 4 jobs             7,005        fails ``mutants`` alone: 80%, 24 of 30
``make handoff``                                           584          seven checks pass
=========================================================  ===========  =========================================

The top's release run found the same six survivors (4, 18, 19, 23, 25 and
29) and passed every other check; its mutant and DRC checks, side by side, took
6,319 s and 6,995 s of it at four jobs. The check counts are one higher than in the build above because ``record``
now has rows for these layouts in ``runs/signoff.csv`` and passes; it had
nothing to judge there. CI passed on the same commit in a fresh clone with no
home folder, in 1,208 s (see "CI").

Sign-off
--------

From the two reports of the final layouts::

    SIGNOFF PASS htp_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS htp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    htp_top  slack       setup/func/SS: 0.034054 ns, u_key_ingress.k2_data[94] to u_column[3].data_q[94]
                         hold/func/FF: 0.008292 ns, u_ahb_slave.hrdata_q[13] to u_ahb_slave.arg_q[3][13]/SI
    htp_top  electrical  slew/func/SS: 0 pins over; worst rebuffer5621/A 0.2803 ns (at most 0.32)
    htp_top  routing     opens: 0 of 30908 signal nets open; rules: 0 violations; shorts: 0 shorts
    htp_top  ir          drop/VDD: 0.98471 % (at most 2.5); drop/VSS: 1.2373 % (at most 2.5)
    htp_top  power       total: 165.3 mW on the run test=workload, mode func, corner TT
    htp_top  goals       own_power_mw: 13.275 (at most 15)
    htp_top  mutants     all: 86.667 %, 26 of 30 caught; control: 100 %, 20 of 20 caught
    htp_top  size        cells: 18938 cells (at most 54000)
    htp_way  slack       setup/func/SS: 0.06727 ns, p4_key[92] to cand_data[12]; hold at FF 0.009316 ns
    htp_way  electrical  slew/func/SS: 0 pins over; worst g_align[3].u_word.g_bit[13].u_cell/A 0.221 ns
    htp_way  routing     opens: 0 of 20676 signal nets open; rules: 0 violations; shorts: 0 shorts
    htp_way  ir          drop/VDD: 0.34243 % (at most 0.5); drop/VSS: 0.33914 % (at most 0.5)
    htp_way  power       total: 19 mW on the run test=workload, mode func, corner TT
    htp_way  goals       own_power_mw: 6.9936 (at most 8)
    htp_way  mutants     all: 93.333 %, 28 of 30 caught; control: 80 %, 16 of 20 caught
    htp_way  coverage    lines: 99.6 %; branches: 98.198 %
    htp_way  size        cells: 17680 cells (at most 81000)

The top's coverage is 98.8% of lines and 98.0% of branches. Power, drop and
paths through the SRAMs rest on the macro's typical-only timing view and its
Liberty power, and are estimates.

Mutants
-------

The partition's changes add logic that only saves power: isolation gates whose
enable held at 1 changes no output, and gate enables that load a register more
often. Such a mutant survives every bench, since nothing at the ports tells it
from the design. Two more survived the locked benches at the top, both in the
new logic but with an effect at the ports: a slot-3 candidate that does not load
the word in way 0, and one input bit of slot 5's aligner in way 3. Neither bench
reaches them: the first needs a word whose only valid slot is slot 3, the second
a key in way 3's slot 5 of a format whose slot 5 covers byte 25 with that bit
set. The benches are locked, so the new extra bench ``tb/htp_gates_tb.sv`` was
written for them (the specification, "Verification"). Each of the two mutants,
planted by hand in every partition copy, makes it fail (30 and 20 errors), and
it passes on the design. In sign-off's own draw it catches the first (mutant 23);
the second as sign-off draws it sits in a later step of the rotator (mutant 25)
and still survives.

The top's survivors in sign-off are the isolation of the merge in ``u_way1`` held
open (power only), the core reset synchronizer's second stage without its reset
and one term of the engine's wait condition (both explained in the
specification, "Verification"), and that aligner bit of ``u_way3``. By the main
bench alone, which is what a release counts, two more survive: mutant 23 and the
lockup latch of a partition chain that the test-mode bench catches. That is 80%
(24 of 30) against 85%. The partition's own bench, its sign-off bench, catches
93.3% (28 of 30) and 80% of the control mutants (16 of 20). Its survivors are an
aligner bit of slot 4, one BIST engine mutant, and four that change power only:
the merge's isolation held open at one cell, the upper key halves' gate held
open, and the merge's isolation enable held on for a stage action or a stage
clear.

The project's own steps
-----------------------

On top-12 and way-6:

* ``make check`` passes all 20 items on the partition's final layout and all 35
  on the top's.
* Flat timing on each level's own parasitics passes every mode: +34.1 ps setup
  at SS and +8.3 ps hold at FF, +62.2 ps within the partitions (5.1 ps under the
  partition's own sign-off).
* Flat timing across the levels passes every mode: +34.0 ps setup and +8.3 ps
  hold, worst slew 298.3 ps against 320 ps, on ``rebuffer5621/A``, a top net
  over a corridor that gains 18.2 ps there; paths within the partitions lose
  2.4 ps. At top-11 the same run had found 320.22 ps.
* The layout figures pass every limit (SLVT 2.30% of the partition's cells,
  2.24% of the top's, 2.29% of the block; channels 9.07 to 9.99 um). The final
  netlists pass scan shift (16 chains of 2,129 to 2,130 flops at the top, two of
  1,655 in the partition), scan capture, memory BIST (41,909 cycles) and the
  check for unknowns after reset.
* The power breakdown of both levels is in :doc:`power`.

Release bars
------------

``signoff run --release`` ran on the same build, each level with its own output
folder:

* ``htp_way``: SIGNOFF PASS, 29 checks, ``record`` among them, in 2,359 s at
  three jobs, beside the top's sign-off. Mutants 93.3% (28 of 30) and control
  mutants 80% (16 of 20), by the partition's own bench, its sign-off bench.
* ``htp_top``, on top-12, at eleven jobs beside the hand-off for its first
  15 minutes, in 3,165 s::

      FAIL  mutants      1 of 2 items passed
              fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
      SIGNOFF FAIL htp_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

  Every other check passed. The six survivors are the four of sign-off and the
  two that only the extra benches catch (see "Mutants"). The main bench is
  locked, so this bar is a listed miss of release 1.2.

Attempts on the top's mutant bar
--------------------------------

A release counts the main bench alone, whose files are locked, and neither the
design nor the draw may change to remove a mutant. What the project can still
set is which runs the bench makes (``design.json``): twelve at most, all in use,
each a test name and a seed, from which the bench seeds its random source
together with the test's name. Three attempts were made:

1. The extra bench ``tb/htp_gates_tb.sv`` (see "Mutants") catches mutant 23 and
   brings sign-off's count to 86.7% (26 of 30), but a release does not count it.
2. The two ``random`` runs name their seeds (1 and 2), and the other tests run
   with the bench's default seed, 1. ``scripts/mutant_seeds.sh`` ran ``random``
   with seeds 1 to 100 on the mutated bench of the top's release run (top-12's
   ``mutants/bench0``, from a checkout of 241118e), clean and with each of the
   six survivors 4, 18, 19, 23, 25 and 29: every seed passed clean, and no seed
   caught any survivor. The script was seen to catch mutants 11, 91 and 93,
   which ``random`` with seed 2 catches in sign-off's run, and to stop on a
   folder without a mutated bench.
3. Every other test takes a seed too. The same script (``TEST=NAME``) ran each
   of the nine other tests but ``workload`` (whose activity gives the power
   figures and stays as the locked bench gives it) with seeds 1 to 40, clean and
   with the four survivors that are not scan or power alone (18, 23, 25 and
   29), on the mutated bench of the clean rebuild's release run (37f51e9): 360
   seeds, every one clean, and none caught any of the four.

Since no seed of any test catches a survivor, no run of ``design.json`` was
changed.

The miss stays at 80% (24 of 30) by the main bench alone, its best figure, and
is listed in ``signoff/pending`` under a key of the project's own (``release-mutants``):
a row under sign-off's key ``htp_top:mutants`` fails every run in which that
item passes, as sign-off's own run does with the extra benches counted.

Hand-off views
--------------

``make handoff`` on the same build, at four threads beside the top's release
run, wrote every view of both levels and passed all seven of its checks
(``hand-off checks: 0 failed``) in 780 s. The top's timing views are written
from the whole block flat on the merged extraction, as at release 1.1.

CI
--

``.ci/run`` in a fresh clone of commit 241118e, without a home folder, failed in
1,685 s. Its function checks passed at both levels (``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``, with the locked limits compared). The
flow line stopped at the partition's equivalence proof through global placement:
the proof ended without an answer after 1,066 s, finding no relation between
the two designs' registers, where release 1.1's took under a minute, so
that line's floorplan check, early sign-offs and the top's synthesis did not run
in CI. Run again by hand on the same job, once with the reset named
(``rst_n`` low for three cycles) and once with registers paired by name, the
proof was inconclusive both times (806 s, and 57 s with the lockup latches and
``bist_done`` unpaired).

The cause, found after the release build on the proof's own report: with
registers paired by name, 64 points differed, the data of ``cand_data``, under
one assignment in which P4 held a read of the action (``OP_READ_ACT``) with
slot 7 and its slot-exists bit set. In that state the RTL reads the six slots'
action offsets past their end and gives an unknown value, which the reference
for the proof keeps; the job held the netlist to every value of it, so the
netlist could not agree. The reference's own findings name that read and no
other. The state is not reached after reset: the slot-exists bit loads behind
the word's clock gate, which a read at P3 opens, in the cycle that P4's slot
takes the same slot. Tried by hand on way-6's build (241118e), each on the same
inputs:

=============================================  ========================  ===========
Netlist and job                                Result                    Time
=============================================  ========================  ===========
after synthesis, as CI's job                   no answer                 589 s
through global placement, clock gates read     no answer                 665 s
as enables
after synthesis, registers paired, scan        no answer, the same 64    44 s
outputs kept                                   points
through global placement against the one       equal, register by        2 s
after synthesis                                register
after synthesis, the unknown as a don't-care   equal                     8 s
through global placement, the same             equal                     7 s
=============================================  ========================  ===========

CI now runs ``make formal`` (a property proof on the RTL, ``make/formal.mk``:
after reset P4 never holds ``OP_READ_ACT`` with the bit set and a slot of 6 or
more; PASS in 11 s, and seen to fail with the reset condition left out and with
``OP_READ_ACT`` taken out of the word gate's enable) ahead of the partition's
global placement, and the proof's job reads the reference's listed unknown
values as don't-cares and stops on any other (``tools/README.rst``; commits
0625b3c and 7a45eee, which no stage of the layout reads).

``.ci/run`` in a fresh clone of 7a45eee, without a home folder, passed in
1,126 s, and in fresh clones of 37f51e9 (the pending list's new row and
records), 6f4c94f (a comment of the property proof) and 131b4dd (the mutant
seed script and records) in 1,208 s, 1,082 s and 990 s. Excerpts of the
first::

    CI done in 40 s: make --no-print-directory formal global equiv check BLOCK=htp_way ...
    (the proof of the partition's netlist through global placement: equal, with the one listed unknown as a don't-care)
    CI done in 217 s: make --no-print-directory early BLOCK=htp_way ...
    CI done in 72 s: make --no-print-directory synth BLOCK=htp_top ...
    CI done in 151 s: signoff run signoff/htp_top.toml -j 4 --early build/htp_top/synth.v
    CI done in 160 s: signoff run signoff/htp_way.toml -j 4 --only lock,design,bench,coverage,mutants ...
    PASS  mutants      2 of 2 items passed, 1122 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    CI done in 1123 s: signoff run signoff/htp_top.toml -j 4 --only lock,design,bench,coverage,mutants ...
    ci: passed in 1124 s

Not run
-------

* Sign-off's DRC deck ran on the windows it draws; other windows were not
  checked.
* The reviewer's differential run of the old and the new partition RTL is not
  kept in the repository, and did not reach a March read.
