Partition sign-off on its own bench
===================================

A release counts only the bench that a design description names. The
partition's named the top's bench, in which the partition stands as
``dut.u_way0``, and by that bench it caught 23 of the 30 mutants of its draw
(76.7%, under the 85% that binds at a release) and 15 of the 20 control mutants
(75.0%). The partition's own bench, which drives the broadcast ports directly,
stood in its sign-off as an extra bench, which a release leaves out.

The partition's own bench became its design bench (commit 48800bc), and the
extra bench entry was dropped, since it named the same bench. The bench gained a
``workload`` run (commit ae4ac0d): the table is filled through the engine with
lookups in the gaps, a key rides in every slot for 2,400 cycles, and then
inserts, removals, victim reads and probes run between lookups. Sign-off takes
the partition's power over that full-rate window alone, where the static drop
is specified. Its new checks were each seen to fail once on a planted fault: a
gap in the window, an entry removed from the table but kept in the bench's list,
and a bench that sends no PROBE.

Function checks
---------------

``signoff run signoff/htp_way.toml -j 3 --only lock,design,bench,coverage,mutants``
at commit 48800bc, the form that CI runs::

    PASS  design       14 of 14 items passed, 36 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 239 s
            note: survivor 104 (control): rtl/htp_mbist.sv:106: u_mbist.element[2] inverted in 'running <= 1'b0;', ...
            note: survivor 107 (control): rtl/htp_mbist.sv:78: u_mbist.running stuck at 1 in 'running && !reading', ...
    SIGNOFF PARTIAL htp_way (not signed off): 4 passed; not applicable: lock; ...

The same run at commit a19e7cb, after the fixes below, passed with the same
figures and survivors (mutants 220 s).

The checkout had no locked limits beside it, so ``lock`` had nothing to compare.
The partition's limits file was compared with the locked one by hand and is
equal. ``--release`` does not combine with ``--only``, so the release bars were
applied in whole runs.

Both survivors lie in the BIST engine, and no test at the ports can tell them
from the design. The specification, "Verification", gives the reasons.

Whole runs with the release bars
--------------------------------

The partition was rebuilt from RTL to GDS from the sources of commit ec12263,
which the later commits leave as they are (layout way-4, with the same stage
figures as before: +37.8 ps after the clock tree, +56.4 ps and +8.8 ps hold
after routing). ``signoff run signoff/htp_way.toml -j 3 --only bench,power
--record`` renewed the bench and power figures in the record first.

The first release run, at commit 48800bc, ended ``SIGNOFF FAIL`` on two checks::

    FAIL  gatesim      23 of 24 items passed, 2720 s
            fail final/test=bypass: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 765:
            candidate of [lookup 0 op 0 sel 0 fmt 15 slot 1 data 4914d9e73ad9b55ba20eab1962ec]
    FAIL  record       17 of 18 items passed, 0 s
            fail measured: 2 recorded figures were not measured: bench_bist_cycles, bench_latency_cycles

This was the first time the partition's own bench ran on its netlists. In the
stitched netlist the scan shift moves the pipeline's registers, and the
``bypass`` run still judged the four idle slots in flight as ``scan_en`` rose.
The RTL has no chains and the synthesized netlist has none yet, so both passed. The
bench now drops those slots (commit 7e30cbe), and the ``bypass`` run passed on
the final netlist from the three random starts and from all ones. The two
figures missing from the record were the top's BIST cycles and latency, which the
top's bench measured; their rows were removed (commit a19e7cb).

The second release run, ``signoff run signoff/htp_way.toml -j 3 --release`` at
commit a19e7cb on the same layout, took 46 minutes::

    PASS  ir           2 of 2 items passed, 2012 s
    PASS  gatesim      24 of 24 items passed, 2649 s
    PASS  mutants      2 of 2 items passed, 2759 s
            note: survivor 104 (control): rtl/htp_mbist.sv:106: u_mbist.element[2] inverted in 'running <= 1'b0;', ...
            note: survivor 107 (control): rtl/htp_mbist.sv:78: u_mbist.running stuck at 1 in 'running && !reading', ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS htp_way: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives the mutant items as "100 % (at least 85), 30 of 30 caught" and
"90 % (at least 70), 18 of 20 caught", and the drop as 0.371% on one rail and
0.418% (2.92 mV) on the other. Setup and hold slack are unchanged at +68.9 ps
and +10.0 ps.

========================================  ==============================  ==============================
Figure                                    Top's bench (before)            Own bench (after)
========================================  ==============================  ==============================
Mutants of the draw, at a release         23 of 30 (76.7%)                30 of 30 (100%)
Control mutants, at a release             15 of 20 (75.0%)                18 of 20 (90%)
Lines covered                             99.6% (both benches)            99.6%
Branches covered                          98.2% (both benches)            99.1%
Power                                     32.96 mW, 24.0 in the macros,   25.25 mW, 12.07 in the macros,
                                          the top's whole workload run    full-rate window
Static drop, worst rail                   0.40%                           0.42%
========================================  ==============================  ==============================

The macros' power now agrees with the 3 mW a macro at a read every cycle that
the specification counts, and the drop stays under the partition's 0.5%.

Not run: the top's sign-off, whose bench and figures this change leaves alone,
and ``make ci`` as a whole. The partition's own checks on its netlists (scan
shift, capture, BIST and unknowns after reset) use their own benches and were
not rerun.
