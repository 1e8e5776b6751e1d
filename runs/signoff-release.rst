Release 1.0: clean rebuild and sign-off
=======================================

The release was judged on a clean rebuild: a fresh clone of commit af443f8 with an
empty build folder, beside the specification's locked limits, and one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"

It took 4,802 s (80 min) on 15 cores and ended ``make signoff: 0 steps failed``.
The partition's layout is way-5 again, with the figures of its earlier runs, and
the top's is top-10, which the ECO's stronger drivers (:doc:`top-drivers`) took
from top-9's slew misses to none.

=====================================================  ========  ==========================================
Step                                                   Time (s)  Result
=====================================================  ========  ==========================================
partition, RTL to GDS and its views                    96        way-5: no marker, +82.2 ps, +9.8 ps
sign-off of ``htp_way``                                619       SIGNOFF PASS, 28 checks
top, synthesis to GDS                                  620       top-10: no marker, +81.6 ps, +7.5 ps
sign-off of ``htp_top``                                3,103     SIGNOFF PASS, 29 checks
floorplan and scan targets, both final layouts         3, 8      pass
flat timing, every mode                                126       pass
layout figures                                         187       pass
scan shift, scan capture, BIST, unknowns after reset   39        pass
=====================================================  ========  ==========================================

Sign-off
--------

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). From the two
reports::

    SIGNOFF PASS htp_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS htp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    htp_top  slack       setup/func/SS: 0.070615 ns, u_stash.match_q[1] to u_stash.hit_act_q[7]
                         hold/func/FF: 0.004828 ns, ahb_hwdata[23] to u_ahb_slave.arg_q[6][23]
    htp_top  electrical  slew/func/SS: 0 pins over; worst rebuffer2400/A 0.2993 ns (at most 0.32)
    htp_top  routing     opens: 0 of 30704 signal nets open; rules: 0 violations; shorts: 0 shorts
    htp_top  ir          drop/VDD: 1.291 % (at most 2.5), 9.04 mV at u_way1
                         drop/VSS: 1.2791 % (at most 2.5), 8.95 mV at u_way6
    htp_top  power       total: 211 mW on the run test=workload, mode func, corner TT
    htp_top  drc         deck: ran 258 rules
    htp_top  mutants     all: 86.7% by the design's own bench alone; control: 100.0%
    htp_top  levels      htp_way: build/signoff/htp_way/report.json says PASS
    htp_way  slack       setup/func/SS: 0.1006 ns; hold at FF 0.009562 ns
    htp_way  ir          drop/VDD: 0.34171 % (at most 0.5); drop/VSS: 0.4 % (at most 0.5)
    htp_way  power       total: 25.19 mW on the run test=workload, mode func, corner TT
    htp_way  mutants     all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught

Power, drop and paths through the SRAMs rest on the macro's typical-only timing
view and its Liberty power, and are estimates.

The project's own steps
-----------------------

* ``make check`` passes all 20 items on the partition's final layout and all 35
  on the top's, the corridor's blockage and wires and the top's shapes over the
  partitions among them.
* Flat timing of the top with its eight partitions passes every mode: setup
  +70.8 ps at SS and hold +4.8 ps at FF in ``func`` and ``mbist``, within 0.2 ps of
  the top's sign-off; +96.1 ps within the partitions, 4.5 ps under the partition's
  own sign-off; ``shift`` and ``tap`` +673.2 ps and +7.7 ps.
* The layout figures pass every limit: SLVT 1.51% of the partition's cells, 4.43%
  of the top's and 1.86% of the whole block's; channels 9.07 to 9.99 um; 11
  register stages from key to result; the top's flops see ``clk`` 345.7 to
  377.3 ps after the port at SS (31.6 ps of skew).
* In the final netlists: scan shift through all 16 chains of the top (2,171 or
  2,172 flops) and both of the partition (1,697); scan capture of 826 flops behind
  clock gates and the SRAM test bypass; both BIST runs from the TAP in 41,909
  cycles, with a third run, a coupling fault planted in every macro, setting all
  32 fail bits; no control output unknown after the resets, over 6,354 ``clk``,
  2,399 ``hclk`` and 300 ``tck`` cycles at the top and 800 in the partition.

Release bars
------------

``signoff run --release`` ran on the same builds, each level with its own output
folder, after the rebuild, and passed at both levels:

* ``htp_way``: SIGNOFF PASS, 29 checks, ``record`` among them, in 1,817 s at four
  jobs. Mutants 100% (30 of 30) and control mutants 90% (18 of 20), against the
  85% and 70% that bind at a release. The two survivors are the BIST engine's,
  explained in the specification, "Verification".
* ``htp_top``: SIGNOFF PASS, 30 checks, ``record`` and ``levels`` (which read the
  partition's release report) among them, in 3,026 s at 12 jobs. Mutants by the
  main bench alone 86.7% (26 of 30), control mutants 100% (20 of 20). The
  survivors are the four that the specification explains in "Verification",
  among them the lockup latch of ``u_way1``'s chain, which only the test-mode
  bench reaches and which a release does not count. One more survivor would
  take the top under the bar.

CI
--

``.ci/run`` passed in a fresh clone of commit 481e40c, which adds only records and
documents to af443f8, run without a home folder: ``ci: passed in 943 s``, with
the specification's locked limits compared (``PASS  lock``) in each of its four
sign-off runs.

Hand-off views
--------------

``make handoff`` on the same builds wrote every view and passed its checks
(:doc:`handoff`, "Release build").

Not run
-------

* Sign-off's DRC deck ran on the windows it draws, 232 of the top's 1,160 and 36
  of the partition's 126; other windows were not checked in this run. Markers in
  rules that stock blocks break too (205,183 at the top, 15,918 in the partition)
  are not judged.
* The top's extra testbench (``htp_testmode_tb``, run ``clock_mux``) gets no item of
  its own in sign-off's ``bench`` check; its unmutated run passes in the mutant
  check's log, and it counts in coverage and the mutant figures.

* The routability estimate of the top was not repeated on a second placement
  seed. On top-10 it predicts 13,761 markers with its tightest gcells at 143%, as
  on top-9, so the budget's acceptance rule (under 100% on two seeds) is not met
  (:doc:`top-corridor`), though the detailed router leaves no marker.
* No extraction of the merged layout: the coupling between the top's M6 wires in
  a corridor and the partition's M5 wires below is in no view (finding F5 of the
  design review).
