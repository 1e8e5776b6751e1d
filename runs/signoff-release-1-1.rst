Release 1.1: clean rebuild and sign-off
=======================================

Release 1.1 adds the flat timing across the levels (``make flat-merged``, a step
of ``make signoff``), writes the top's timing views from the whole block flat
and the hand-off's SPEF with sign-off's extraction, and mends the views check's
port figures. The design, constraints, floorplan and layout scripts are those of
release 1.0. It was judged on a clean rebuild: a fresh clone of commit 07802f0
with an empty build folder, beside the specification's locked limits, and one
command::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"

It took 6,236 s (104 min) on 15 cores and ended ``make signoff: 0 steps failed``.
Both layouts came out as in release 1.0, way-5 and top-10, with the same figures
at every stage, and ``--record`` wrote ``runs/signoff.csv`` with the same values
as before.

=====================================================  ========  ==========================================
Step                                                   Time (s)  Result
=====================================================  ========  ==========================================
partition, RTL to GDS and its views                    129       way-5: no marker, +82.2 ps, +9.8 ps
sign-off of ``htp_way``                                848       SIGNOFF PASS, 28 checks
top, synthesis to GDS                                  747       top-10: no marker, +81.6 ps, +7.5 ps
sign-off of ``htp_top``                                3,566     SIGNOFF PASS, 29 checks
floorplan and scan targets, both final layouts         3, 9      pass
flat timing, every mode                                123       pass
flat timing across the levels, every mode              575       pass
layout figures                                         193       pass
scan shift, scan capture, BIST, unknowns after reset   43        pass
=====================================================  ========  ==========================================

The top's sign-off took 463 s longer than at release 1.0, with the partition's
release run (three jobs) beside it for its first 40 minutes.

Sign-off
--------

From the two reports::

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
    htp_top  mutants     all: 90 %, 27 of 30 caught; control: 100 %, 20 of 20 caught
    htp_top  levels      htp_way: build/signoff/htp_way/report.json says PASS
    htp_way  slack       setup/func/SS: 0.1006 ns; hold at FF 0.009562 ns
    htp_way  electrical  slew/func/SS: 0 pins over; worst rebuffer2042/A 0.2415 ns (at most 0.32)
    htp_way  routing     opens: 0 of 27597 signal nets open; rules: 0 violations; shorts: 0 shorts
    htp_way  ir          drop/VDD: 0.34171 % (at most 0.5); drop/VSS: 0.4 % (at most 0.5)
    htp_way  power       total: 25.19 mW on the run test=workload, mode func, corner TT
    htp_way  mutants     all: 100 %, 30 of 30 caught; control: 90 %, 18 of 20 caught

The top's sign-off counts 18,984 synthesized cells of its own
(``synth_cells``), as ``runs/signoff.csv`` gives. Power, drop and paths through
the SRAMs rest on the macro's typical-only timing view and its Liberty power,
and are estimates.

The project's own steps
-----------------------

* ``make check`` passes all 20 items on the partition's final layout and all 35
  on the top's, as at release 1.0.
* Flat timing on each level's own parasitics passes every mode, with the
  figures of release 1.0: +70.8 ps setup at SS and +4.8 ps hold at FF, +96.1 ps
  within the partitions.
* Flat timing across the levels passes every mode: +69.4 ps setup and +4.8 ps
  hold, worst slew 306.7 ps against 320 ps, the figures of :doc:`flat-merged`.
  The merged extraction took 365 s on eight threads (1.9 GB), each session 16 to
  21 s.
* The layout figures pass every limit, and the final netlists pass scan shift,
  scan capture, memory BIST and the check for unknowns after reset, as at
  release 1.0.

Release bars
------------

``signoff run --release`` ran on the same builds, each level with its own output
folder:

* ``htp_way``: SIGNOFF PASS, 29 checks, ``record`` among them, in 2,945 s at three
  jobs, beside the top's sign-off. Mutants 100% (30 of 30) and control mutants
  90% (18 of 20).
* ``htp_top``: SIGNOFF PASS, 30 checks, ``record`` and ``levels`` (which read the
  partition's release report) among them, in 3,341 s at eleven jobs, beside
  ``make handoff`` for its first 15 minutes. Mutants by the main bench alone
  86.7% (26 of 30), control mutants 100% (20 of 20), as at release 1.0: the
  four survivors are those that the specification explains in "Verification",
  and one more would take the top under the bar. ``record`` finds every figure
  of ``runs/signoff.csv`` measured again with the same value.

Hand-off views
--------------

``make handoff`` on the same builds, at four threads, wrote every view and
passed its checks (:doc:`handoff`, "Release 1.1 build").

CI
--

``.ci/run`` passed in a fresh clone of commit e59ba52, which adds records and the
two analysis scripts to 07802f0, run without a home folder: ``ci: passed in
962 s``, with the specification's locked limits compared (``PASS  lock``) in each
of its four sign-off runs.

Not run
-------

* Sign-off's DRC deck ran on the windows it draws, 232 of the top's 1,160, as
  at release 1.0; other windows were not checked.
* The routability estimate of the top was not repeated on a second placement
  seed (:doc:`top-corridor`).
