Top sign-off: second full run (top-6)
=====================================

``signoff run signoff/htp_top.toml -j 8`` on a checkout of commit 222a87f, with the
top's layout of top-6 (:doc:`top-channels`) and the partition's of way-4, whose
final DEF, netlist and views the changed flow wrote byte for byte as before. The run
took 92 minutes, 61 of them in DRC. Verdict and checks, as the command printed them
(times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  parasitics   0 of 1 items passed
    PASS  grid         7 of 7 items passed
    OPEN  slack        0 of 1 items passed
    OPEN  clocks       0 of 1 items passed
    OPEN  electrical   0 of 1 items passed
    OPEN  sdc          0 of 1 items passed
    OPEN  constrained  0 of 1 items passed
    OPEN  exceptions   0 of 1 items passed
    OPEN  corners      5 of 6 items passed
    PASS  crossings    17 of 17 items passed
    PASS  macros       7 of 7 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  routing      3 of 44 items passed
    OPEN  lvs          5 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 13 items passed
    FAIL  levels       0 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL htp_top (not signed off): 15 passed; failed: levels; open: routing, power,
      ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
      exceptions, record; not applicable: frozen, antenna, rebuilt, faults

OPEN marks a check that fails with a row in ``signoff/pending``; each such row now
carries this run's figure.

Routing, LVS and DRC
--------------------

Sign-off's routing check finds 11 of 32,383 signal nets open and 68,082 markers
(top-5: 913 open, 89,086 markers). 48,058 of the markers lie in the south strip,
17,195 in the spine. The largest classes are end-of-line keep-outs on M2 and M4
(10,419 and 9,591) and shorts on M6, M2 and M4 (8,802, 6,608 and 5,128)::

    fail opens: 11 of 32383 signal nets open: net12246 (_30758_/A on M1 at 434.997 76.563 um
      does not reach _30558_/B), ...

LVS, traced from the GDS's metal and vias to the cells' pins, finds 469 shorts and 9
open nets (top-5: 123 and 828)::

    fail shorts: 469 shorts: VDD to VSS to _00141_ to _00142_, _01483_ to ahb_hwdata[20], ...

DRC ran on 232 of the 1,160 windows and found ten rule classes beyond a stock
block's: M4.S.2 6,658, V5.S.1-2-3 1,142, V6.S.1-2-3 1,065, M6.S.2 726, V4.S.1-2-3
712, M5.S.2 650, M2.S.6 92, M7.S.2 68, M3.S.6 17 and M7.S.1 4. The V6 markers in the
grid's via arrays of top-5 (52,233) are gone with the 78 nm cut pitch of commit
db92a68: of the 1,363 V6.S.1-2-3 markers in the windows' reports (windows overlap,
so sign-off counts 1,065), all but 3 lie more than 0.35 um from an M7 strap's centre,
among the routes; the markers that sign-off lists for every class lie in the strip's
hot spot (x = 409 to 418 um).

Parasitics and timing
---------------------

The extraction of the shorted layout again writes a net whose connection section is
empty (``SS.spef`` line 1,896,160, ``*D_NET *20525`` with ``*CONN`` and no pins),
which the timer rejects; so slack, clocks, electrical, sdc, constrained, exceptions,
one item of corners, power and IR drop do not run.

Levels
------

``levels`` fails on the partition's sign-off report, which passed at e444328 and
lists among its inputs every RTL file and the top's bench package, since the
partition's mutants and coverage also run the top's bench. The top's candidate merge,
stash and bench changed since, so the partition's sign-off is run again on them.

What passed on this layout: structure, crossings (17 items), the equivalence of the
final and the synthesized netlist, the proof against the RTL, the testbench on the
final netlist from random starts (gatesim), placement, grid, macros, the outline
goal, bench, coverage (lines 98.8%, branches 98.0% by the top's own bench) and
mutants. The mutant check passed at 222a87f with four survivors, 83.3% of the draw
caught by the top's own bench: the three that ``doc/plan.rst`` explains
("Verification") and the stash's group compare stuck at 1. The near-miss lookups that
commit 3fa59c6 adds to the stash run kill the fourth; sign-off's function checks at
3fa59c6 (lock, design, bench, coverage, mutants, run with ``--only``) pass with the
three survivors left, 86.7% by the top's own bench.

The partition's run at 3fa59c6
-------------------------------

``signoff run signoff/htp_way.toml -j 8 --record`` on the working tree of commit
3fa59c6 (documents changed only), on way-4's layout: ``SIGNOFF PASS htp_way: 28
passed``, in 27 minutes, with the 18 figures of ``runs/signoff.csv`` unchanged
(setup +68.9 ps, hold +10.0 ps, 32.96 mW). Coverage by the partition's own bench:
lines 99.6%, branches 98.2%; its own bench alone catches 76.7% of its mutant draw,
one survivor (``p2_read`` stuck at 1) left with every bench. The top's ``levels``
check, run alone on this report, passes.
