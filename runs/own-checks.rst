The project's own checks: first runs
====================================

Sign-off does not time the levels flat, follow scan chains, simulate the final
netlists or measure some of the specification's targets. The project's own
scripts do, each run by make and each seen to fail on a bad input before it was
trusted. The figures below come from the final layouts of way-4 and top-5 at
commit 85430b8, run after the top's sign-off in the order of ``make signoff``.

Netlist simulations
-------------------

All four run in the four-state simulator on the final netlists, with the kit's
cell models and the project's model of the SRAM macro.

* ``scan-sim``: every chain shifts through in its length, 1,697 cycles in the
  partition and 2,171 or 2,172 at the top, with the polarity that its inversion
  count gives. With one flop taken out of the top's chain file for chain 5 it
  printed ``ERROR chain 5: comes out after 2172 cycles, not inverted; the chain
  file gives length 2171``.
* ``capture-sim``: 826 flops behind clock gates and behind both legs of the SRAM
  test bypass capture as the RTL's function gives. With the holding register's gate
  taking its test enable from ``test_mode`` (finding R10) it printed ``SCAN CAPTURE
  FAIL: 164 of 826``.
* ``bist-sim``: both BIST runs and the early status read take 41,909 cycles, and
  the third run, with faults in every macro, sets all 32 fail bits. With bit 63 of
  macro 2's write data tied to 0 it printed ``fail bits 44444444 after a run with
  invert 0`` and ``BENCH FAIL``.
* ``xcheck-sim``: no control output is unknown after the resets with every flop
  starting unknown, over 6,354 clk, 2,399 hclk and 300 tck cycles at the top and
  800 in the partition. With the partition's reset input register tied to 1 it
  printed ``bist_fail is 0000xxxx after reset`` and ``XCHECK FAIL``.

The chain files are traced again in the final layout, since repair after
stitching puts inverter pairs on scan nets (the partition's chains have 1,717 and
1,705 inversions where stitching counted 1,697); the scan simulation found each
polarity as the traced file gives it.

Flat timing and layout figures
------------------------------

``make flat-timing`` times the top with its eight partitions from sign-off's
final netlists and parasitics of both levels, every mode, setup at SS and hold at
FF. It fails on a truncated SPEF (41,522 loaded nets without parasitics), on a
missing file, on a constraint that names nothing, on derates under 5% and on a
negative slack. ``make figures`` gives the SLVT share, the utilization of the
partition and of each top region, the channel widths, the clock arrival and skew
alone and flat, and the register stages from key to result. It fails on an SLVT
share over 35% (all cells swapped to SLVT: 100% in the partition), on a channel
over 10 um (two partitions moved 2.9 um west: 12.3 um) and on a missing DEF.

Their results on this pass are in :doc:`signoff-top-first`.

Second runs: top-6
------------------

On the final netlists and layouts of way-4 and top-6: the netlist simulations at
commit 222a87f, before the top's sign-off run of :doc:`signoff-top-second`; flat
timing and the figures at commit 3fa59c6, after it and after the partition's
sign-off run at 3fa59c6, whose parasitics they read:

* ``scan-sim``: all sixteen chains of the top shift through in 2,171 or 2,172 cycles
  with the polarity of the traced chain file, and the partition's two.
* ``capture-sim``, ``bist-sim`` (41,909 cycles) and ``xcheck-sim`` pass as before.
* ``make flat-timing`` fails in every mode. The top's parasitics, as sign-off
  extracts them from the shorted layout, leave 11 loaded nets without wires. On
  that layout the top's worst setup path misses by 65.0 ps (the engine's operation
  data from the lanes to K2, 14 endpoints) and its worst hold path at FF by 104.0 ps
  (in the key formats, 131 endpoints). Within the partitions it reads +66.5 ps
  setup and +10.0 ps hold, as sign-off does for the partition alone; across their
  pins +109.3 ps and +15.6 ps.
* ``make figures`` passes the SLVT share (0.78%, 6.57% and 1.52% of the block),
  the channel widths and the latency (11 register stages on every path from the
  key to the result). The top's own clock and timing figures are missing, for the
  same 11 nets. Flat, the top's flip-flops see clk 377 to 578 ps after the port at
  SS (200.6 ps of skew), the partitions' 420 to 443 ps.

Third runs: top-7
-----------------

On the final netlists and layouts of way-4 and top-7 (commit 0aa5519): the netlist
simulations before the top's sign-off run of :doc:`signoff-top-third`, flat timing
and the figures from that run's netlists and parasitics. The top's parasitics now
read in full, so every figure could be computed.

* ``scan-sim``: all sixteen chains of the top shift through in 2,171 (nine chains)
  or 2,172 cycles (seven) with the polarity of the traced chain file, and the
  partition's two in 1,697.
* ``capture-sim``, ``bist-sim`` (41,909 cycles) and ``xcheck-sim`` pass as before.
* ``make flat-timing`` fails in ``func`` and ``mbist`` at SS and in every mode at FF,
  by little: setup -15.1 ps (two endpoints, the stash's search key to its match
  register) and hold -0.6 ps (one endpoint, the format mask into format 9's bank),
  both in the top, 0.8 ps and 0.0 ps from sign-off's own figures. Within the
  partitions it reads +66.5 ps and +10.0 ps, as the partition's sign-off does;
  across their pins +89.5 ps and +22.1 ps. ``shift`` and ``tap`` pass at SS.
* ``make figures`` passes every limit and misses no figure: SLVT 0.78% of the
  partition's cells, 5.71% of the top's and 1.40% of the block's; channels 9.07 to
  9.99 um; 11 register stages from key to result on every path. The top's flops see
  clk 319 to 433 ps after the port at SS, 113.7 ps apart (200.6 ps in top-6), the
  partitions' flops 330 to 393 ps.

Fourth runs: top-8
------------------

Flat timing and the figures from the netlists and parasitics of the top's sign-off
run at commit 3a041a1 (layout top-8), and of the partition's at 0aa5519; the
netlist simulations on top-8's final netlists at the same commit.

* ``scan-sim``: all sixteen chains shift through in 2,171 (nine) or 2,172 cycles
  (seven); ``capture-sim``, ``bist-sim`` (41,909 cycles) and ``xcheck-sim`` pass.

* ``make flat-timing`` fails in ``func`` and ``mbist`` at SS: setup -33.0 ps on the
  ten paths from ``rst_n`` into the key formats' banks that sign-off reports at
  -28.6 ps. Hold passes in every mode at FF (+4.9 ps, as sign-off), ``shift`` and
  ``tap`` pass at SS. Within the partitions +66.5 ps and +10.0 ps; across their pins
  +128.4 ps setup and +40.3 ps hold.
* ``make figures`` passes every limit and misses no figure: SLVT 0.78% of the
  partition's cells, 4.63% of the top's and 1.25% of the block's; channels 9.07 to
  9.99 um; 11 register stages from key to result on every path. The top's flops see
  clk 374 to 451 ps after the port at SS, 77.1 ps apart, the partitions' flops 374
  to 402 ps.

Fifth runs: top-9
-----------------

``make figures`` on the final DEF files of top-9 (commit adf723d) and way-5 (commit
6115490) and on the netlists and parasitics of their sign-off runs, with
``FIGURES_BUILD`` and ``SIGNOFF_OUT`` pointed at those builds. It passes every
limit and misses no figure, in 4 min 43 s on two threads:

* SLVT 1.51% of the partition's cells, 4.39% of the top's and 1.86% of the
  block's; channels 9.07 to 9.99 um; 11 register stages from key to result on
  every path.
* Clock arrival after the ``clk`` port, midway between early and late:

  ===============================  ========  ===============  ===============
  Registers                        Count     SS (ps)          FF (ps)
  ===============================  ========  ===============  ===============
  top's flip-flops                 7,279     345.7 to 377.3   210.5 to 235.2
  partitions' flip-flops, flat     27,152    333.3 to 375.2   200.7 to 237.8
  partitions' SRAMs, flat          32        338.9 to 366.0   204.3 to 230.0
  partitions' ``clk`` pins         8         201.3 to 227.8   120.9 to 145.8
  partition alone, flip-flops      3,394     149.0 to 164.2   87.2 to 99.4
  ===============================  ========  ===============  ===============

  ``hclk`` reaches the AHB slave's 320 flip-flops 222.3 to 237.1 ps after its
  port at SS, and ``tck`` the TAP's 55 in 71.8 to 77.1 ps.

``make flat-timing`` was not rerun, since its reports on the same netlists and
parasitics were at hand (+63.9 ps setup at SS and +4.8 ps hold at FF in ``func``). The
netlist simulations (``scan-sim``, ``capture-sim``, ``bist-sim`` and
``xcheck-sim``) were not run on top-9 and way-5.

Sixth runs: the release rebuild
-------------------------------

Every script ran as a step of ``make signoff`` in the clean rebuild at commit
af443f8, on the final netlists and layouts of way-5 and top-10 and on the
netlists and parasitics of their sign-off runs, and every one passed
(:doc:`signoff-release`):

* ``make check``: 20 of 20 items on the partition, 35 of 35 on the top.
* ``make flat-timing``: every mode passes, setup +70.8 ps at SS and hold +4.8 ps
  at FF in ``func`` and ``mbist``, 0.2 ps and 0.0 ps from the top's sign-off; within
  the partitions +96.1 ps and +9.6 ps.
* ``make figures``: SLVT 1.51%, 4.43% and 1.86% of the block; channels 9.07 to
  9.99 um; 11 register stages from key to result; clock arrivals as in the table
  above, within 0.1 ps.
* ``scan-sim``: 16 chains of 2,171 or 2,172 flops at the top and 2 of 1,697 in the
  partition shift through with the polarity of the traced chain files.
* ``capture-sim``: 826 flops observed in 2 scenarios.
* ``bist-sim``: 41,909 cycles for both runs from the TAP; the run with a coupling
  fault in every macro sets all 32 fail bits.
* ``xcheck-sim``: no control output unknown after the resets, in the RTL and in
  the final netlists of both levels.
