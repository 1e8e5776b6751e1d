Partition sign-off: first full run
==================================

``signoff run signoff/htp_way.toml -j 6 --record`` on the checkout of commit e444328
with the layout of way-4 (:doc:`way-first-route`), 33 minutes. It wrote
``runs/signoff.csv``. Verdict and checks, as the command printed them (times left out)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   25 of 25 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       20 of 20 items passed
    PASS  sdc          38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   rebuilt, frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS htp_way: 27 passed

``goals`` was not applicable because the goal on ``die_area_um2`` came in a later
commit, and ``record`` because this run wrote the file it compares against.

Figures from ``report.json``:

======================================  ===============
Figure                                  Value
======================================  ===============
Setup slack, func at SS                 +68.9 ps
Hold slack, func at FF                  +10.0 ps
Setup slack, shift at SS                +851.3 ps
Clock latency, skew, port skew          169.1, 7.9, 4.2 ps
Clock slew at the registers             23.5 ps
Power, full-rate workload               32.96 mW (24.0 in the macros)
Static IR drop                          0.40% (2.8 mV), limit 0.5%
Placed cells, cell area                 26,740, 3,681.0 um2
Utilization (cells, taps, macros)       81.3%
Signal wire                             220,269 um
======================================  ===============

Notes the command printed that bear on what was judged:

* The macro has a typical timing view only, so paths through it are estimates. Its
  power is what its Liberty states, 24.0 mW for the four, against the 3 mW a macro
  that the specification counts, so power and IR drop are estimates on the high side.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins.
  The DRC deck ran on 36 of the die's 126 windows; 18,706 markers lie in ten rules
  that stock blocks break too and were not judged.
* The proof against the RTL is complete but for 9 of 10,565 points (p2_row bits),
  which rest on 20,000 random cycles.
* Mutant survivors: the exit lockup's D stuck at 0 (the benches leave scan_out
  alone), p2_read stuck at 1, the macro enable held on in idle slots, and two in the
  BIST engine's idle logic. The design's own bench alone catches 76.7% of all and
  75.0% of the control mutants, which binds at a release.
