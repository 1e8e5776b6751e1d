Power at full-rate lookups
==========================

The switch ASIC places this macro 64 times, so release 1.2 lowers the block's
power at full-rate lookups, outside its 32 SRAM macros, which the design does
not change. The figure is the top's ``power_mw`` less eight times the
partition's ``macro_power_mw``, both at TT from sign-off's own runs. Every
figure here is sign-off's, read from ``power/instances.tsv`` and the activity of
its run by ``make power-breakdown`` (``scripts/power_split.tcl`` and
``scripts/power_breakdown.py``). The SRAM's power is its typical Liberty view's,
so every figure that includes it is an estimate.

Full-rate window at the top
---------------------------

The partition's sign-off has always taken power over the full-rate window of its
workload run. The top's took the whole workload run (13.54 us with its fill,
inserts and idle cycles), so the block's 211.0 mW of release 1.1 and the top's
static drop of 1.29% were not at full-rate lookups, where the specification
sets the drop. ``signoff/htp_top.toml`` now names the window that the top's
workload run prints (``fullrate_start_ns`` to ``fullrate_end_ns``, 7,673.4 to
9,936.6 ns, 2,400 cycles with a key in each). Each partition copy still counts
with its own run's power, over its own run's full-rate window.

Baseline
--------

Release 1.1's layouts (way-5 and top-10 at 07802f0), measured that way. The
partition's figures are those of its sign-off in the clean rebuild of release
1.1. The top's come from ``signoff run signoff/htp_top.toml --only power,ir``
on the same build with the window added (349 s for power, 654 s for the drop).

=============================  ===========  ===========
Figure (mW, TT)                ``htp_way``  ``htp_top``
=============================  ===========  ===========
``power_mw``                   25.193       214.641
``macro_power_mw``             12.039       201.542
own cells (power less macros)  13.154       13.099
``internal_power_mw``          18.410       7.138
``switching_power_mw``         6.229        5.890
``leakage_power_mw``           0.554        0.071
``clock_power_mw``             1.435        2.774
``sequential_power_mw``        4.286        4.788
``combinational_power_mw``     7.433        5.537
static drop (``ir_drop_pct``)  0.40%        1.30%
=============================  ===========  ===========

The block outside the macros draws 214.641 - 8 x 12.039 = 118.33 mW at
full-rate lookups: 105.23 mW in the eight partitions and 13.10 mW in the top's
own cells. The target of release 1.2, 15% below, is 100.58 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

By kind, each level's own cells (mW). A register's clock-pin share is its
power with every pin but its clock held still; the rest is its data. The tree's
switching power is that of the clock nets, their wires and the clock pins'
capacitance.

=======================================  =============  =============
Kind                                     ``htp_way``    ``htp_top``
=======================================  =============  =============
combinational logic                      7.433          5.538
registers, clock pins                    2.160          3.056
registers, data                          2.125          1.732
clock nets (tree's switching)            0.909          1.593
clock tree buffers                       0.504          1.161
clock gates                              0.022          0.019
leakage, LVT / SLVT (part of the above)  0.033 / 0.005  0.051 / 0.021
=======================================  =============  =============

No cell is RVT. The macros' leakage is 0.516 mW of a partition's 0.554.

By unit, each unit's registers and the logic whose fanout reaches them (a cell
that feeds several units is shared out evenly):

============================================  =====  =========
Unit (``htp_way``)                            logic  registers
============================================  =====  =========
slot byte shifters, P3 to the aligned slots   4.258  2.036
merge of the holding word                     0.819  0.048
compare and slot select, P4 to the candidate  0.654  0.134
hash (P1 to the row)                          0.512  0.020
P3 pipeline registers (key, layout, offsets)  0.059  0.491
memory BIST                                   0.299  0.120
layout table and its read                     0.315  0.441
input register P1 and P2 registers            0.205  0.535
P4 registers other than the aligned slots     0.091  0.361
============================================  =====  =========

=================================================  =====  =========
Unit (``htp_top``)                                 logic  registers
=================================================  =====  =========
key ingress (format select, byte muxes, K1 to K2)  2.082  1.343
broadcast buffers and column registers             1.220  0.915
candidate merge                                    0.900  0.659
stash                                              0.770  0.434
move engine                                        0.227  0.908
key-format table, AHB slave, BIST control          0.006  0.521
=================================================  =====  =========

Registers clocked and changing in a full-rate cycle, from the clock and output
toggle densities of sign-off's activity:

===========  =========  ==================  ===================
Level        registers  clocked in a cycle  changing in a cycle
===========  =========  ==================  ===================
``htp_way``  3,396      1,996               506
``htp_top``  7,655      2,817               451
===========  =========  ==================  ===================

The largest consumers are the partition's slot byte shifters and the aligned
slots they load, 6.29 mW of its 13.15, which every cycle rotate the whole word
six times for the keys and six times for the actions, whatever the format uses.
The top's workload formats use at most four slots (format 2: four slots of 4
key bytes, format 5: one of 14, format 9: three of 7, format 12: none), and a
lookup can hit only where the word read has its format and a valid slot in use.
The action of a slot is needed only after the compare, for the one slot that
hit. Next come the merge, whose rotator and byte muxes follow every key and
every word read although only a stage operation uses them, and the top's key
ingress. At the top, about 600 of the move engine's registers (the held keys,
actions and operation data) are clocked every cycle and do not change at full
rate.

Measures
--------

Each measure works at a cause that the breakdown names. All of them are in the
partition's RTL, so the RTL freeze was lifted for them and declared again at
commit f6a4d69; the microarchitecture change was read by a fresh reviewer
(``doc/design_review.rst``, P1 to P9). Latency, throughput, the interface and
the test modes are those of release 1.1, and the locked benches pass unchanged.

* The action is cut after the compare. Only the slot that hit, or the slot that a
  read names, needs its action, so the six action aligners at P3 and their 384
  P4 registers go. One rotator at P4 cuts the hit slot's action, or the chosen
  slot's key half or action, from a held copy of the word.
* The P4 registers load only for a candidate. A slot can hit only when the word
  read has the lookup's format and the slot is valid and in use, so its aligned
  key loads only then, the bytes from 7 up only for a key longer than seven
  bytes. The key, the key mask, the offsets and the word load for such a
  candidate and for a read. These are clock gates (``htp_icg``) with
  ``scan_en`` as test enable.
* The merge is isolated outside stage operations. Its source and the read word
  are held at zero by kit AND cells (``htp_isolate``), and its offset and length
  stay zero, since only a stage operation loads the holding word.
* Each slot aligner's input is isolated while the lookup's format leaves the
  slot unused.
* The BIST compare's read data are isolated outside check cycles, and its
  expected data are gated by ``running``.

Way-6a was a first trial with the first two measures, the merge's source held
by plain logic and the BIST's gate. Way-6 is the design of release 1.2. Plain
AND gates were not enough for isolation: synthesis may move them to the far
side of the logic they isolate, where the function is the same and the toggling
comes back, so the isolation uses kit cells that synthesis keeps.

================================  ======  ======  =====
Partition, own cells (mW)         way-5   way-6a  way-6
================================  ======  ======  =====
own cells in all                  13.154  8.363   6.994
combinational logic               7.433   4.855   3.617
registers, clock pins             2.160   1.070   1.070
registers, data                   2.125   1.385   1.280
clock nets                        0.909   0.622   0.617
clock tree buffers                0.504   0.371   0.352
clock gates                       0.022   0.060   0.059
slot aligners, logic              4.258   2.326   1.337
slot aligners, registers          2.036   0.189   0.118
compare and select, logic         0.654   0.320   0.438
held word, logic                  --      0.154   0.161
held word, registers              --      0.278   0.266
merge, logic and registers        0.867   0.262   0.133
memory BIST, logic and registers  0.419   0.267   0.180
registers clocked in a cycle      1,996   983     983
registers changing in a cycle     506     305     305
================================  ======  ======  =====

==========================  ======  ======  ======
Cost                        way-5   way-6a  way-6
==========================  ======  ======  ======
setup at SS, sign-off (ps)  +100.6  +71.1   +67.3
hold at FF, sign-off (ps)   +9.6    +8.3    +9.3
cells, synthesis            24,259  18,910  17,680
cell area, routed (um2)     3,684   3,106   3,063
utilization, routed         59.2%   53.9%   53.5%
==========================  ======  ======  ======

By measure, from the unit rows (the first two measures ran together):

=============================================  =========  ======================================  ===========
Measure                                        Saving     Cost                                    RTL change
=============================================  =========  ======================================  ===========
action cut after the compare, and the P4       about      the worst setup path moves to P4 to     yes
registers loaded for a candidate only          4.0 mW     P5 (+67.3 ps); 384 registers fewer,
                                                          16 clock gates more
merge isolated outside stage operations        0.73 mW    368 isolation cells                     yes
slot aligners isolated for unused slots        1.06 mW    1,536 isolation cells, one gate on      yes
                                                          the macro-to-aligner path
BIST compare isolated, expected data gated     0.24 mW    256 isolation cells, one clock gate     yes
=============================================  =========  ======================================  ===========

Each partition copy counts with its own run's power, so the eight copies give
8 x 6.994 = 55.95 mW in place of 105.23 mW.

Weighed and not taken:

* The top's registers that are clocked every cycle and do not change at full
  rate: about 600 of the move engine's (0.9 mW), the key-format table's selects
  and masks (0.24 mW), the candidate merge's stash action pipe (0.19 mW), the
  BIST control's status (0.09 mW) and the AHB slave's arguments (0.13 mW, on
  ``hclk``). Gating them needs the top's RTL, its review and a new top layout
  for at most 1.5 mW, 1.3% of the baseline. The partition alone takes the block
  far below the target, so the top's RTL stays frozen.
* The clock trees' buffers (leaf clusters of 24 sinks on BUFx8 and BUFx12f) and
  recovery of power from oversized cells: both give slack away, and the top
  keeps 34 ps where it kept 70.6 ps at release 1.1. Not tried.
* Threshold voltage: the own cells' leakage is 0.04 mW in a partition and
  0.07 mW at the top, so there is nothing to gain.
* Clock gates inferred by synthesis: the test enable that scan capture and the
  BIST need is not under the project's control there, so the gates stay in the
  RTL.

Release 1.2
-----------

Measured in release 1.2's build (:doc:`signoff-release-1-2`), on layouts way-6
and top-12, by the same sign-off runs and breakdown:

======================================  ===========  =============  ======
Power at full-rate lookups, TT (mW)     Release 1.1  Release 1.2    Change
======================================  ===========  =============  ======
block outside its 32 SRAM macros        118.33       69.22          -41.5%
the eight partitions' own cells         105.23       55.95          -46.8%
the top's own cells                     13.10        13.27          +1.3%
a partition's own cells                 13.154       6.994          -46.8%
partition: logic                        7.433        3.617
partition: registers                    4.285        2.350
partition: clock nets, tree and gates   1.435        1.028
top: logic                              5.538        5.650
top: registers                          4.788        4.790
top: clock nets, tree and gates         2.773        2.835
the 32 SRAM macros (Liberty, estimate)  96.31        96.03
block, the top's ``power_mw``           214.64       165.26         -23.0%
static drop, top (VDD / VSS)            1.30%        0.98% / 1.24%
static drop, partition (VDD / VSS)      0.40%        0.34% / 0.34%
======================================  ===========  =============  ======

The target, 100.58 mW, is met with 31.36 mW to spare, by the partition alone.
The top's own cells drew 0.18 mW more than at release 1.1: its layout changed
with the partition's views (top-11, then top-12 after the ECO's slew target, see
:doc:`signoff-release-1-2`), and its RTL did not. Every figure that includes
the SRAMs rests on their typical Liberty view and is an estimate.
