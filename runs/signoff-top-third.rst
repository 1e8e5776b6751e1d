Top sign-off: third and fourth full runs (top-7, top-8)
======================================================

Both runs took the partition of way-4 (sign-off ``SIGNOFF PASS htp_way`` at commit
0aa5519, on the bench of commit e32f7cc, figures as before: +68.9 ps setup, +10.0 ps
hold, 0.40% static drop, 32.96 mW).

Third run: top-7
----------------

``signoff run signoff/htp_top.toml -j 12`` on commit f3876eb, with top-7's layout
(:doc:`top-rails`), in 59 minutes. A first start at 0aa5519 was stopped after nine
minutes: the chain that carries the AHB slave's registers now ended in a read data
register, which the listed chain-end crossing did not name, and f3876eb names it.
Verdict and checks (times left out)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  parasitics   3 of 4 items passed
    OPEN  electrical   13 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  corners      17 of 18 items passed
    OPEN  slack        78 of 84 items passed
    FAIL  power        5 of 6 items passed
    OPEN  routing      4 of 44 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  exceptions   3 of 4 items passed
    FAIL  constrained  33 of 34 items passed
    OPEN  clocks       36 of 38 items passed
    FAIL  sdc          40 of 41 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 14 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL htp_top (not signed off): 16 passed; failed: power, corners, parasitics,
      sdc, constrained, exceptions; open: routing, ir, drc, lvs, slack, clocks,
      electrical, record; not applicable: frozen, antenna, rebuilt, faults

The six failures are the pending rows of top-6, which said that the SPEF could not
be read: it now reads, the six checks pass but for their stale row, and the rows
were removed. For the first time the top was timed, its power computed and its
static drop judged.

* **Routing.** No signal net is open (11 in top-6). Sign-off's checker counts 44,381
  markers (68,082), 34,954 of them shorts, most on M6 (9,779), M2 and M4; the
  largest other classes are end-of-line keep-outs on M2 and M4 (5,370 and 4,975).
* **LVS.** 204 shorts (469), no open (9), from the same routing faults.
* **DRC.** Eleven rule classes beyond a stock block's in the 232 windows that the
  deck checked. Two came from the new grid and are mended in top-8: V6 spacing
  (8,929 markers, in the dense M6 to M7 arrays over the M6 strap pairs) and V1
  corner spacing (236, at the rails' M1 to M3 vias without M2 end caps). The others
  lie among the routes of the strip's and the spine's crowded places: M4.S.2 2,308,
  V5 936, V4 509, M5.S.2 328, M6.S.2 328, M7.S.2 26, M2.S.6 21, M3.S.6 11 and two
  bends on M7.
* **Timing.** ::

      fail setup/func/SS: -0.014345 ns (at least 0), u_stash.search_key_q[34]$_DFF_P_/QN to
        u_stash.match_q[0]$_SDFF_PP0_/D; 2 of 16311 endpoints miss, by 0.01627 ns in all
      fail hold/func/FF: -0.000627 ns (at least 0), format_mask_q[0]$_DFF_P_/QN to
        u_key_ingress.g_format[9].bank_q[70]$_SDFF_PP0_/D; 1 of 16286 endpoints miss

  The same in ``mbist``, and the hold miss in ``shift`` and ``tap``. ``clocks`` misses
  the skew among the port registers of clk at SS by 7 ps (54.1 ps, at most 47.2 ps,
  one of 242 registers), ``electrical`` the slew limit of 320 ps on 36 pins at SS
  (worst 543 ps), on nets that the shorts and detours lengthen.
* **Power and IR.** 273.5 mW, 263.7 of it in the eight partitions at their own
  run's 32.96 mW. The static drop is 12.39% on VDD and 12.37% on VSS, against 2.5%,
  worst at the partitions (86.7 mV at u_way0, which the run's voltage file lists as
  one point at the partition's centre), and the top's M7, M8 and M9 straps carry
  the 376 mA of the eight partitions from the bumps. The top's cells
  see 4% to 11% (0.624 to 0.671 V). The grid from the bumps to the partitions is
  unchanged since top-5; this is the first run that could judge it.
* **Record.** The top has no row in ``runs/signoff.csv`` yet; it is recorded once it
  routes.

Fourth run: top-8
-----------------

``signoff run signoff/htp_top.toml -j 12`` on commit 3a041a1, with top-8's layout
(:doc:`top-rails`), in 53 minutes, after the pending rows were brought up to date
(6e1f47b). Two earlier starts were stopped: top-8's placement ended the AHB slave's
chain in an argument register again, so the chain-end crossing, which named
top-7's read data register, matched nothing; it now takes the unit's registers
by pattern (``u_ahb_slave.*``), still only into the chain ends. Verdict and
checks::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 25 items passed
    PASS  corners      17 of 17 items passed
    OPEN  slack        82 of 84 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    OPEN  routing      4 of 44 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       38 of 38 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    OPEN  lvs          6 of 7 items passed
    OPEN  ir           0 of 2 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 12 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN htp_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
      electrical, record; not applicable: frozen, antenna, rebuilt, faults

Everything that fails stands in ``signoff/pending`` with this run's figure.

* **Routing.** No signal net is open. 44,930 markers (top-7: 44,381), 36,271 of
  them shorts, 11,671 on M6; the crowded places are the strip over the datapath, the
  mouth of gap 3 and the spine above the key formats.
* **LVS.** 271 shorts, no open.
* **DRC.** Nine rule classes beyond a stock block's, all at routed wires and vias
  of the crowded places: M4.S.2 2,514, V5 950, V6 550, V4 529, M6.S.2 348, M5.S.2
  343, M2.S.6 29, M7.S.2 28, M3.S.6 8. The grid's V6 markers at the M6 strap pairs
  and its V1 corner markers are gone.
* **Timing.** ::

      fail setup/func/SS: -0.028565 ns (at least 0), rst_n to
        u_key_ingress.g_format[9].bank_q[116]$_SDFF_PP0_/D; 10 of 16311 endpoints miss,
        by 0.2639 ns in all

  The same in ``mbist``; hold is met in every mode (+4.9 ps at FF), and ``clocks``
  now passes. The ten endpoints are the key formats' bank registers, reached from
  the ``rst_n`` pin through fourteen buffers and inverters under sign-off's
  ``set_max_delay`` of one period. The flow's own constraints, with ``test_mode``
  free, time ``rst_n`` into register data pins at the test period as the
  synchronizers' test bypass, so repair never saw these paths; the slew misses
  (21 pins at SS, worst 440 ps) lie on the strip's detoured nets.
* **Power and IR.** 273.4 mW; the drop is 12.35% on VDD and VSS, the same as
  top-7's, so the channels' new rails play no part in it.
* **Function.** Lines 98.8% and branches 98.0% of the top's RTL; the top's bench
  catches 86.7% of its mutant draw and all of its control draw.
