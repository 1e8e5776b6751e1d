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

=====================================  ==========  ==========
Figure (mW, TT)                        ``htp_way`` ``htp_top``
=====================================  ==========  ==========
``power_mw``                           25.193      214.641
``macro_power_mw``                     12.039      201.542
own cells (power less macros)          13.154      13.099
``internal_power_mw``                  18.410      7.138
``switching_power_mw``                 6.229       5.890
``leakage_power_mw``                   0.554       0.071
``clock_power_mw``                     1.435       2.774
``sequential_power_mw``                4.286       4.788
``combinational_power_mw``             7.433       5.537
static drop (``ir_drop_pct``)          0.40%       1.30%
=====================================  ==========  ==========

The block outside the macros draws 214.641 - 8 x 12.039 = 118.33 mW at
full-rate lookups: 105.23 mW in the eight partitions and 13.10 mW in the top's
own cells. The target of release 1.2, 15% below, is 100.58 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

By kind, each level's own cells (mW). A register's clock-pin share is its
power with every pin but its clock held still; the rest is its data. The tree's
switching power is that of the clock nets, their wires and the clock pins'
capacitance.

=========================================  ==========  ==========
Kind                                       ``htp_way`` ``htp_top``
=========================================  ==========  ==========
combinational logic                        7.433       5.538
registers, clock pins                      2.160       3.056
registers, data                            2.125       1.732
clock nets (tree's switching)              0.909       1.593
clock tree buffers                         0.504       1.161
clock gates                                0.022       0.019
leakage, LVT / SLVT (part of the above)    0.033 / 0.005  0.051 / 0.021
=========================================  ==========  ==========

No cell is RVT. The macros' leakage is 0.516 mW of a partition's 0.554.

By unit, each unit's registers and the logic whose fanout reaches them (a cell
that feeds several units is shared out evenly):

=================================================  =====  =========
Unit (``htp_way``)                                 logic  registers
=================================================  =====  =========
slot byte shifters, P3 to the aligned slots        4.258  2.036
merge of the holding word                          0.819  0.048
compare and slot select, P4 to the candidate       0.654  0.134
hash (P1 to the row)                               0.512  0.020
P3 pipeline registers (key, layout, offsets)       0.059  0.491
memory BIST                                        0.299  0.120
layout table and its read                          0.315  0.441
input register P1 and P2 registers                 0.205  0.535
P4 registers other than the aligned slots          0.091  0.361
=================================================  =====  =========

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

=============  =========  =======================  ======================
Level          registers  clocked in a cycle       changing in a cycle
=============  =========  =======================  ======================
``htp_way``    3,396      1,996                    506
``htp_top``    7,655      2,817                    451
=============  =========  =======================  ======================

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
