Top sign-off: first full run
============================

``signoff run signoff/htp_top.toml -j 8`` on the checkout of commit 85430b8, with
the top's layout of top-5 (:doc:`top-first-route`) and the partition's of way-4.
The pass began as ``make signoff`` at commit e34c55a, whose partition step and full
sign-off run passed again with every figure within 2% of ``runs/signoff.csv``. Its
top step ran in the partition's build folder, which the make variable of the level
carried into it; 85430b8 mends that and changes nothing else, and the top's steps,
this run and the project's own checks were then run one by one at 85430b8. The top's run took 79 minutes,
most of it in DRC. Verdict and checks, as the command printed them (times left
out)::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  crossings    17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        17 of 17 items passed
    ERROR parasitics   0 of 1 items passed
    ERROR slack        0 of 1 items passed
    ERROR clocks       0 of 1 items passed
    ERROR electrical   0 of 1 items passed
    ERROR sdc          0 of 1 items passed
    ERROR constrained  0 of 1 items passed
    ERROR exceptions   0 of 1 items passed
    ERROR corners      5 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  routing      3 of 50 items passed
    FAIL  lvs          5 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 14 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL htp_top (not signed off): 16 passed; failed: routing, power, ir, drc, lvs,
      corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

Every failure follows from the routing: the layout has 913 open signal nets and
123 shorts, its extraction writes a net without connections that the timer
rejects (``SS.spef`` line 2,482,036), and so no timing, power or IR drop check
can run. The one failure of its own is DRC's 52,233 V6 spacing markers in the
power grid's via arrays, mended in commit db92a68 and not yet run. Each miss
stands in ``signoff/pending``.

What passed on this layout: structure (with the latch and the unread
``ahb_htrans[0]`` listed), crossings (17 items: reset synchronizers, the
handshake's and BIST's synchronizers and the held words they qualify; reset
assertion, TRST, the BIST fail bits and the scan ends are taken on their reason
and printed as not verified), equivalence with the synthesized netlist, the
proof against the RTL, the testbench on the final netlist from random starts
(gatesim), placement, grid, macros, levels (the partition's pass on the same GDS
and RTL) and the outline goal. The top's bench alone catches 86.7% of its
mutants, and lines 98.8% and branches 98.0% of its RTL.

The project's own checks in the same pass (:doc:`own-checks`):

* ``make scan-sim``, ``capture-sim``, ``bist-sim`` and ``xcheck-sim`` pass on the final
  netlists of both levels.
* ``make flat-timing`` fails in every mode, since the top's parasitics leave nets
  without wires and its paths miss on the faulty layout (up to -946 ps setup,
  -99.8 ps hold). Within the partitions it reads +66.5 ps setup and +10.0 ps hold,
  against sign-off's +68.9 and +10.0 for the partition alone; across their pins
  +72.7 ps and +3.1 ps. It also counts against the run that the partition's SPEF,
  as sign-off extracts it, leaves 75 loads of 37 nets without a resistor to their
  driver.
* ``make figures`` passes the SLVT share (0.78% of the partition's cells, 6.68%
  of the top's, 1.58% of the whole block's 247,456), the channel widths (9.07 to
  9.99 um) and the region fills (south strip 69.5% of its free area, spine 12.5%,
  west column 30.2%), but cannot give the top's and the flat clock figures or the
  latency walk, which need the top's parasitics.
