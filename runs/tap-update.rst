TAP update edge and BIST status: top-13 and top-14
==================================================

Two faults of the TAP's BIST registers were mended in the top's RTL
(``rtl/htp_tap.sv``, commit 2c54b74), and the top was laid out again from
synthesis. The partition is untouched: way-6, rebuilt from an empty build
folder on a new machine, passed its sign-off again with its figures within 2%
of ``runs/signoff.csv``.

Cause and fix
-------------

* The instruction, the invert bit and the BIST start loaded on the rising edge
  of ``tck`` that leaves Update-IR and Update-DR, half a ``tck`` period (10 ns,
  about 10.6 ``clk`` cycles) after the falling edge at which IEEE 1149.1 updates
  them. Lookups taken 5 to 8 ``clk`` cycles after that edge still hit, a CMD write
  in that time got OKAY, and a ``trst_n`` in the half period cleared the TAP
  before the start was set, so no run took place at all. The three registers now
  load on the falling edge. In the netlist they are flip-flops with asynchronous
  set and clear on the inverted ``tck``, as ``tap_tdo`` already was, and stay off
  the scan chains with the rest of the TAP.
* MBIST_STAT took the fail bits straight from the core and qualified them with
  the synchronized done alone. ``rst_n`` clears done and the fail bits on one
  ``clk`` edge, and for up to two ``tck`` periods a capture paired the old done
  with cleared fail bits, which reads as a pass. The TAP now shows a pair of done
  and running only after the synchronized pair has held for four ``tck`` edges,
  and copies the fail bits at the first edge of the synchronized done; the copy
  clears with the shown done. Sign-off's crossing entry for the fail bits is now
  a qualified crossing into that copy, with the reason that holds across
  ``rst_n``.

With the start on time, a lookup taken less than 2 ``clk`` cycles before the
update edge can miss, since it is still in the pipeline when the run takes the
core. The interface now says so, and that a capture shows a status that the
core had within the 8 ``tck`` cycles before it.

Tests
-----

The main bench gained three tests. Sign-off takes at most 12 runs of a bench and
the bench's watchdog ends a run at 100 us, so they run inside existing runs:
``tap_update`` after ``ahb``, ``tap_reset`` after ``commands`` and
``bist_status`` after ``resets`` (commit af4f35b). Three separate runs had made
sign-off's ``design`` check fail with "15 runs (at most 12)".

=============  ==============================================================  ===================================================
Test           Checks                                                          On the RTL before the mend
=============  ==============================================================  ===================================================
tap_update     keys taken more than 4 ``clk`` cycles after the update edge     fails: "key sampled 4.7 clk cycles after Update-DR
               miss and those more than 2 before it hit; STATUS.ready reads    of a BIST start hit", ready 1 at 16.02 ns, CMD
               0 from 4 ``clk`` + 4 ``hclk`` after it; a CMD write after the   answered OKAY at 6.02 ns
               request reached the core gets ERROR
tap_reset      ``trst_n`` 6 ``clk`` cycles after the update edge leaves the    fails: "STATUS.ready 1 after trst_n", keys hit, the
               run going, with its own fail bits                               previous run's fail bits
bist_status    MBIST_STAT captured 2, 20 and 37 ns after ``rst_n`` falls,      fails at all three: "done 1 running 0 fail bits
               after an inverted run, reads done 1 with every fail bit or      00000000"
               done 0 with none
=============  ==============================================================  ===================================================

All twelve runs pass on the new RTL in Verilator, and the three tests pass alone
in the four-state simulator. The check that keys taken more than 2 cycles
before the edge hit was seen to fail on the new RTL with a bound of 0 cycles
("sampled 1.6 (and 0.6) clk cycles before Update-DR missed"). ``tap_reset``
writes the ``trst_n`` pin from the bench class, because the locked bench module
moves it only just after a falling edge of ``tck``; ``trst_n`` reaches no latch.

Layout
------

Top-13, the new RTL with the flow unchanged, stopped at global route with one
track of overflow::

    hottest squares of 5.0 um, by their lower left corner in um
      (   5.0,   55.0)       1 tracks
    violation type: Horizontal congestion
        srcs: net:net8444
        comment: capacity:0 usage:1 congestion:1
        bbox = (9.1200, 56.4300) - (9.6900, 57.0000) on Layer -

Net8444 runs from a repair buffer south of way 0 to an OA33 cell placed against
way 0's west edge (x = 9.504 um), with its inputs in the 0.57 um gcell that the
edge cuts. The router has no horizontal track in such a gcell on the layers the
partition blocks. The release 1.2 top, run again on this machine from commit
b30df4c, gave top-12's figures at every stage and routed with no overflow, so the
cause is where the new placement put one cell. Every partition edge lies 0.01 to 0.51 um into the gcell that it
cuts, counted from the top's side, so a halo of two rows (0.54 um, commit
f778be1) keeps every cell out of those gcells. Top-13 taken on by hand with the
overflow limit at 1 routed with no marker and ended at +81.3 ps; it was only a
trial. Top-14, with the halo, has no overflow and no marker.

=========================================  ============  ============
Figure                                     top-12        top-14
=========================================  ============  ============
Synthesized cells of the top               18,940        19,204
Cells after layout                         29,979        28,194
Cell area (um2)                            5,064         4,855
Global route overflow                      0             0
Detailed route markers                     0             0
Setup at SS, sign-off                      +34.1 ps      +52.1 ps
Hold at FF, sign-off                       +8.3 ps       +6.9 ps
Worst slew, sign-off                       280.3 ps      280.6 ps
Flat setup and hold, own parasitics        +34.1, +8.3   +52.3, +7.2
Flat on the merged extraction              +34.0, +8.3   +52.7, +7.5
Worst slew, merged extraction              298.3 ps      282.8 ps
Static drop, VDD and VSS                   0.98%, 1.24%  0.98%, 1.14%
Power of the block, TT                     165.26 mW     164.76 mW
Top's own cells                            13.27 mW      12.78 mW
SLVT share of the top's cells              2.24%         4.88%
Mutants, own bench alone                   80.0%         80.0%
Mutants with the extra benches             86.7%         86.7%
=========================================  ============  ============

The top's worst setup path is now ``u_move_engine.op_data_q[30]`` to
``u_key_ingress.k2_data[30]``, and its hold ``ahb_hwdata[29]`` into the AHB
slave's ARG register. The flow's SLVT share rose with the new placement; the
block's is 2.68% against the limit of 35%.

Runs
----

On a new machine with an empty build folder, at commit af4f35b (the top's
layout from f778be1, whose layout inputs are the same):

=========================================================  ===========  =========================================
Step                                                       Time (s)     Result
=========================================================  ===========  =========================================
partition, RTL to GDS and its views                        46           way-6, no marker
sign-off of ``htp_way``                                    517          SIGNOFF PASS, 29 checks
top, synthesis to GDS (top-14)                             216          no overflow, no marker, +72.4 ps, +8.9 ps
sign-off of ``htp_top`` with ``--record``                  1,445        SIGNOFF PASS, 29 checks
floorplan and scan targets, both final layouts             2, 4         pass
scan shift, scan capture, BIST, unknowns after reset       6, 3, 10, 7  pass (41,909 BIST cycles)
flat timing, every mode                                    54           pass
flat timing across the levels, every mode                  206          pass
layout figures, power breakdown                            79, 17       pass
=========================================================  ===========  =========================================

The flow's figures are the layout tool's own extraction. The first sign-off
run of top-14, with the tests as three runs of their own, failed ``design`` on
the run count and was stopped; a run of the layout checks alone on top-14
(``--only logic,layout,timing,decks``) had passed before it. Mutant 23 is caught
by the extra bench only, as before; the release bar of the top stays at 80% by
the main bench alone (README, "Open").

No ECO script or patch was written for this change: the top was laid out anew,
so nothing is kept outside the build for it.

Clean rebuild and CI
--------------------

A fresh clone of a2c5dc3 (af4f35b with these records) with an empty build
folder, and one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 11"

ended ``make signoff: 0 steps failed`` in 2,505 s: SIGNOFF PASS at ``htp_way``
(29 checks, 351 s) and ``htp_top`` (30 checks with ``record`` now passing,
1,524 s), and every own step passed. The final DEF and netlists of both levels,
and the top's ECO DEF, are the same byte for byte as those of the build above,
and every sign-off figure of the top is equal but the simulator's run time.
``make handoff`` on that build wrote every view of both levels and passed its
seven checks in 328 s. Lines of the top's sign-off in that run (times left
out)::

    PASS  bench        17 of 17 items passed
    PASS  slack        84 of 84 items passed
    PASS  crossings    17 of 17 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS htp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` in another fresh clone of a2c5dc3, with a
home folder of its own, passed in 796 s (``ci: passed in 795 s``). Later
commits change documents and the pending list; ``.ci/run`` passed on fresh
clones of 7b82a9f in 810 s and of ee0877d in 769 s.

``signoff run --release`` was not run at af4f35b. The top's sign-off note gives
the figure that binds there, "80.0% by the design's own bench alone", with the
same survivors as release 1.2; the partition is the layout whose release run
passed at 241118e.


MBIST_STAT's bound and the fail bits' crossing reason
-----------------------------------------------------

Two statements made with the change above were untrue in one case each.
Commit 72199f1 corrects them; no logic changed.

* The interface gave 8 ``tck`` cycles as the most by which a captured status
  can be older than its capture. The first stage of each synchronizer samples
  done and running at every rising edge of ``tck``. The sample taken at edge
  *n* is shown from edge *n* + 2 on if it equals the three before it, and a
  capture at edge *c* loads the status shown after edge *c* - 1. If the core
  leaves status A after the sample at edge *k* - 1 and holds status B for the
  samples at *k*, *k* + 1 and *k* + 2 only, B is never shown, and A stays shown
  until the samples at *k* + 3 to *k* + 6 agree. A capture at edge *k* + 8
  still shows A, up to 9 ``tck`` periods after A ended, and one period more
  with a synchronizer that resolves a sample late. Two changes come that close
  only where ``rst_n`` follows a run's end or a start, or a start follows a
  run's end; in the last case the status shown, running, is the core's again.
  A third change in that span would need a start within it, since a run lasts
  far longer and ``rst_n`` changes nothing once done and running are 0.
  MBIST_STAT is captured at the earliest 11.5 ``tck`` periods after a start's
  update edge, since an instruction scan lies between, and the status after
  the last change is shown by then. The interface now says 10 ``tck`` cycles,
  and the README's open list refers to it instead of giving a figure.
* Sign-off's crossing reason for the fail bits, and the STATUS comment in
  ``rtl/htp_tap.sv``, said that the core's fail bits change only on the
  ``clk`` edges where done changes. They also change by ``rst_n`` while done is
  0: a second run clears done and keeps the first run's bits, and ``rst_n``
  during it clears them. Both texts now name that case. A copy is shown only
  after the synchronized done has held for three edges after it, and done
  rises only at the end of a run, so a shown copy was taken while done was 1
  and the bits held. The comment kept its line count.

No test was added: the design behaves as before, and no capture mixes two
statuses. ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 11"`` at 72199f1, in the
build folder of the runs above, synthesized the top again because
``rtl/htp_tap.sv`` changed. The synthesized netlist, the final netlist, DEF and
SPEF were the same byte for byte as before; the GDS differed only in the dates
of its 198 library and structure headers. The run ended ``make signoff: 0
steps failed`` in 2,649 s, with ``SIGNOFF PASS htp_way`` (29 checks) and
``SIGNOFF PASS htp_top`` (30 checks, ``crossings`` 17 of 17 with the new
reason), and the top's sign-off figures equal those of af4f35b (setup
+52.1 ps, hold +6.9 ps, 164.76 mW). It was run without ``--record``, so
``runs/signoff.csv`` stays af4f35b's.

The run's invert bit (bb9be1d)
------------------------------

A fault in the BIST controller that loads the run's invert bit in every
``clk`` cycle except the start's (the condition of that load inverted, line
130 of ``rtl/htp_bist_ctrl.sv``) passed all twelve runs of the main bench at
54684fd. No test wrote MBIST_CTRL between a start and the beginning of its
run, so the invert bit at the grant was always the start's. The interface
gives a run the invert bit of its start ("TAP").

``test_bist_invert`` (commit bb9be1d, in the ``moving`` run, and alone as
``bist_invert``) makes two runs, the first started with invert 1 and the
second with invert 0. For each it shifts the start into MBIST_CTRL and waits
in Pause-DR, pulses ``rst_n`` for three cycles, and 8 cycles later goes
through Exit2-DR to Update-DR. From there it goes straight to Select-DR for a
second scan of MBIST_CTRL with the other invert bit and no start. The runs
printed::

    BIST start with invert 1 70 cycles after rst_n rose, invert 0 written 128 cycles later
    BIST start with invert 0 70 cycles after rst_n rose, invert 1 written 127 cycles later

By the bench's count, the sweep after ``rst_n`` writes its rows in the
cycles 2 to 257 after the one in which ``rst_n`` rises, and the engine gives the memories to the run only after the sweep, so
the second update comes before the run begins. The test fails if that update
comes 258 or more cycles after ``rst_n`` rose. The run's fail bits must follow
the start's invert bit: all 32 set for invert 1, none for invert 0.

===========================================  ==================  ============================================================
Bench and RTL                                Simulator           Result
===========================================  ==================  ============================================================
all twelve runs, RTL of bb9be1d              Verilator           all pass; ``moving`` ends at 45 us (8 us before)
all twelve runs, RTL with the fault planted  Verilator           ``moving`` fails at both runs, "fail bits 00000000 after a
                                                                 run started with invert 1 and invert 0 written before the
                                                                 run began" and "fail bits ffffffff ... invert 0 ... invert
                                                                 1"; the other eleven pass
the same twelve runs on the bench of         Verilator           all pass
54684fd, RTL with the fault planted
``bist_invert``, RTL of bb9be1d              four-state          passes
``bist_invert``, RTL with the fault planted  four-state          fails with the same two errors
``bist_invert`` with the start 200 cycles    four-state          fails: "second MBIST_CTRL update 389 cycles after rst_n
later, RTL of bb9be1d                                            rose, after the sweep's last row" (388 at the second run)
===========================================  ==================  ============================================================

The fault was planted by hand in a copy of the checkout; no RTL of the
project changed. Sign-off's draw of mutants for the top holds no mutant of
that line, so its figure stays as before.

The build folder was empty at the start of this work. Both levels were laid
out in it at 54684fd (``make final abstract`` of the partition, then ``make
final`` of the top, eight threads); bb9be1d changes no input of the flow, and
``make signoff THREADS=8 SIGNOFF_FLAGS="-j 11"`` at bb9be1d found both layouts
up to date and ended ``make signoff: 0 steps failed`` in 1,935 s::

    SIGNOFF PASS htp_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS htp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of af4f35b: setup +52.1 ps at SS, hold +6.9 ps
at FF, 164.76 mW, coverage 98.8% of lines and 98.0% of branches, mutants
86.7% (26 of 30; survivors 4, 18, 25 and 29) and control mutants 100%; the
partition's too (+67.3 ps, +9.3 ps, mutants 93.3%). The run was made without
``--record``, so ``runs/signoff.csv`` stays af4f35b's. ``signoff run
--release`` was not run.
