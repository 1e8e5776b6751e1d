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
