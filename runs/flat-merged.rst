Flat timing across the levels
=============================

Each level is extracted alone. The partition's extraction sees nothing above its
M5 in the corridor but its own M6 supply straps, and the top's sees nothing
under its corridor wires on M6 or under its M7 wires over the partitions. The
flat timing of release 1.0 read each level's own parasitics, so neither side
held the other's wires (finding F5 of ``doc/design_review.rst``).

``make flat-merged`` closes that gap on the layouts that sign-off judged (top-10
and way-5, design, flow and constraints of af443f8):

* ``scripts/flat_def.py`` writes the top's DEF with every partition copy laid in
  flat. Each copy's cells, signal wires and supply wiring are moved and mirrored
  as the top places it (the lower row N, the upper row FS) and named under the
  copy's instance. Each net that crosses a partition's edge becomes one net under
  the top's name, joined at the partition's pin shape. The script fails on a via
  that a mirrored copy would have to mirror, on a turned cell, on a port that
  meets two nets and on a rule that differs between the levels.
* OpenROAD extracts that DEF once, from the kit's rules, with the cut resistances
  that sign-off gives (``flow/lib/rcx.tcl``). On the top alone the same script
  writes sign-off's own SPEF byte for byte, apart from the date. Sign-off's
  extraction is the same at every corner, so one file serves SS, TT and FF.
* The flat timing sessions of ``make flat-timing`` then run on that file, every
  mode, setup at SS and hold at FF, now also with the kit's slew and capacitance
  limits. The same sessions run on each level's own parasitics beside them, and
  ``scripts/flat_compare.py`` sets the two side by side for three groups of nets
  that the flat DEF names: the top's nets with an M6 wire over a corridor, the
  partitions' nets with an M5 wire under a corridor (by row), and the nets across
  a partition's edge. Clock nets are left out of the groups, since a clock pin
  carries the slack of every path of its register.

The step is part of ``make signoff``, after ``make flat-timing``.

Extraction
----------

======================================  =====================================
Figure                                  Value
======================================  =====================================
Cells of the partitions, flat           1,440,432 (8 copies)
Nets                                    249,736, of which 1,233 cross an edge
Top nets with M6 over a corridor        1,611 (1,594 without clocks)
Partition nets with M5 under a corridor 18,280 (8,940 a row without clocks)
Extraction                              2,812,869 resistors, 4,118,425
                                        couplings, 313 s and 1.9 GB on 4 threads
One session on the merged SPEF          28 to 30 s, 2.2 GB
======================================  =====================================

Results
-------

Every session passes on the merged parasitics: no negative slack, no pin over
the slew or capacitance limit, every loaded net with parasitics. Against each
level's own parasitics (functional mode; mbist gives the same figures):

==========================================  ==========  ==========  ========
Figure                                      Own         Merged      Change
==========================================  ==========  ==========  ========
Setup at SS, whole block                    +70.8 ps    +69.4 ps    -1.4 ps
Setup, paths out of a partition             +145.9 ps   +135.0 ps   -10.9 ps
Setup, paths within the partitions          +96.1 ps    +94.5 ps    -1.6 ps
Hold at FF, whole block                     +4.8 ps     +4.8 ps     0.0 ps
Hold, paths into a partition                +39.2 ps    +38.3 ps    -0.9 ps
Hold, nets across an edge                   +31.4 ps    +31.6 ps    +0.2 ps
Worst slew at SS (``rebuffer3083/A``)       299.7 ps    306.7 ps    +7.0 ps
Slew of the top's corridor nets, mean rise              +6.3 ps
Setup under a corridor, lower row           +102.8 ps   +101.8 ps   -1.0 ps
Setup under a corridor, upper row           +102.8 ps   +100.5 ps   -2.3 ps
Hold under a corridor, both rows            +13.1 ps    +13.1 ps    -0.1 ps
==========================================  ==========  ==========  ========

In shift and tap the worst setup slack goes from +673.2 to +669.1 ps and the
worst hold stays at +7.7 ps.

The top's corridor nets gain most. Their slew rises by 6.3 ps on average and by
up to 51 ps on a single net (``_12524_``, 176.9 to 227.8 ps), and the worst pin
of the design, on the corridor net ``net3084``, goes from 299.7 to 306.7 ps
against the limit of 320 ps. The setup loss on the paths out of a partition is
on the link of ``u_way2/cand_slot[1]``: its output buffer ``output213`` sees
27.8 fF in place of 24.8 fF and the wire to the top's first gate 101.3 ps in
place of 94.2 ps. The partitions' own nets under a corridor change little: the
upper row, whose corridor lies over the partition's data path, loses 2.3 ps of
setup at most, the lower row 1.0 ps, and hold does not move.

Decision
--------

No margin that the partition's sign-off promises is taken: its worst path
within loses 1.6 ps of its +96.1 ps, and hold inside it does not move. On the
worst link the partition's output buffer is 2.1 ps slower, for the 3 fF that the
top's wire gains over the partitions' wires. The partition's view gives that
arc as a table over the load, so the difference lies in the load that the top's
extraction gave, not in the view. The top's worst setup, hold and slew stay
inside their limits with 69.4 ps, 4.8 ps and 13.3 ps to spare. So neither the partition's sign-off model nor the corridor
nets' spacing, layer or drivers were changed. Since the step is part of
``make signoff``, any later top that routes more in a corridor is timed the same
way.

The top's own timing views did take margin. They were written from the top's
database, with each partition by its view and laypnr's extraction of the top
alone. Set against a flat run of the views mode on the merged parasitics, 186 of
their arcs were looser than the flat figure beyond the check's tolerance (5 ps
and 2%), by up to 18.2 ps (late clock-to-output of ``res_hit`` at SS), most of
them hold arcs at FF: the key inputs by about 9 ps, the AHB write data by about
11 ps. Against a flat run on sign-off's own parasitics of each level it was 54
arcs, so part of the gap is laypnr's extraction and part the other level's
wires. The cause is mended in the views' source: the top's views are now written
by ``write_timing_model`` from the whole block flat, both levels' netlists with
the merged parasitics (``flow/lib/flat_views.tcl``), with the supply pins of the
top's LEF added. Against the same flat run they differ by 0.3 ps looser and
1.3 ps tighter at most, and the budget check keeps 10.8 ps of room. The
hand-off's SPEF of each level is now OpenROAD's extraction, the file that
sign-off reads, and the hand-off adds the merged SPEF (``runs/handoff.rst``).

Checks seen to fail
-------------------

==========================================  ==================================================================
Planted fault                               Report
==========================================  ==================================================================
The merged SPEF without ``u_way3``'s nets   ``FLAT ERROR: 27093 loaded nets without parasitics, such as
                                            u_way3/_24717_/Y (u_way3/net204), ...`` (func SS fails)
Capacitance of ``net3084`` four times over  ``FLAT MISS: func SS 2 pins over the slew limit, worst 548.78 at
                                            rebuffer3083/A``
One via of the partition made asymmetric    ``MISS  via VIA23_1_3_36_36 of htp_way is not symmetric, so a
                                            mirrored copy would need its own``
One figure file of the own run removed      ``MISS  tap FF: the two runs follow different nets (0 only on own,
                                            21124 only on merged)``
==========================================  ==================================================================

Not run or not checked
----------------------

* The typical corner, whose slews and delays lie between SS and FF. Sign-off
  times every corner on each level's own parasitics.
* Crosstalk as a delay change: the timer grounds the coupling capacitances, as
  sign-off's does. The coupling is counted once, at its full value, on both
  nets.
* The merged SPEF was not compared net by net with the levels' own files, only
  through the timing above.
