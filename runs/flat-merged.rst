Flat timing across the levels
=============================

Each level is extracted alone. The partition's extraction sees nothing above its
M5 in the corridor but its own M6 supply straps, and the top's sees nothing
under its corridor wires on M6 or under its M7 wires over the partitions. The
flat timing of release 1.0 read each level's own parasitics, so neither side
held the other's wires (finding F5 of ``doc/design_review.rst``).

``make flat-merged`` closes that gap on the layouts that sign-off judged (top-10
and way-5, design and constraints of af443f8). The figures below come from its
run in the clean rebuild of release 1.1 at commit 07802f0
(:doc:`signoff-release-1-1`), which gave every figure that its first runs on
the release 1.0 builds had given, to the digits shown here:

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

=========================================  ========================================
Figure                                     Value
=========================================  ========================================
Cells of the partitions, flat              1,440,432 (8 copies)
Nets                                       249,736, of which 1,233 cross an edge
Top nets with M6 over a corridor           1,611 (1,594 without clocks)
Partition nets with M5 under a corridor    18,280 (8,940 a row without clocks)
Extraction                                 2,812,869 resistors, 4,118,425
                                           couplings, 365 s and 1.9 GB on 8 threads
One session on the merged SPEF             16 to 21 s, 2.0 to 2.2 GB
=========================================  ========================================

The flat DEF was checked against the levels' own files in two ways. Every
internal net of a lower-row copy (``u_way0``, N) and of an upper-row copy
(``u_way1``, FS) has the same total resistance in the merged SPEF as in the
partition's own, to the last digit, on all 27,093 of them; the 218 port nets are
the ones that join the top's. And the top's wires end on the moved pin shapes:
the top's ``scan_en`` wire to ``u_way1`` ends at (32.652, 106.428) um, inside the
pin's M5 shape at (32.652, 106.422) um after the mirror. The same nets' total
capacitance rises by 0.25% in ``u_way0`` and by 1.42% in ``u_way1``, with a
median change of 0.0% and 1.3%, rises of up to 17% and 33% and falls of up to
18% and 23% on single nets. The top uses the lower row's corridors far more than
the upper row's: 455, 359, 420 and 352 of its nets have an M6 wire over the
corridors of ``u_way0``, ``u_way2``, ``u_way4`` and ``u_way6``, and only 52 over
``u_way5``'s of the upper row, none over ``u_way1``'s.

Position of the extraction
--------------------------

The upper row's gain does not come from the top's wires. ``scripts/rcx_position.py``
extracts the partition as the only copy in a top of its own size, with no wire of
the top, laid flat and extracted as above, and sets each internal net against the
partition's own extraction (run rcx-pos, on the partition's final DEF of the
release 1.1 rebuild):

====================================  ===========  ======  ================  ==========
Copy                                  Capacitance  Median  Single nets       Nets apart
====================================  ===========  ======  ================  ==========
At the origin, N (the partition)      0.00%        0.00%   -0.0% to +0.0%    10
At the origin, FS (the upper row's)   +1.36%       +1.24%  -23.0% to +31.3%  26,936
1.08 um higher, N                     +1.39%       +1.09%  -13.1% to +20.2%  22,633
18 nm higher, N                       -0.03%       0.00%   -18.1% to +17.8%  23,522
====================================  ===========  ======  ================  ==========

Resistance is the same on all 27,093 nets in every case; at the origin, N, ten
nets beside a port's pin shape differ by a trace, which the script allows. So
OpenRCX's capacitance of the same wires changes with where they lie on the die:
the mirror alone gives the upper row 1.36% of its 1.42%, and a move of 18 nm,
half the M2 pitch, changes single nets by up to 18% either way while the total
stays. The merged run carries that change into the upper row's nets and into the top's views, and the
partition's own sign-off carries the one position at the origin. Neither is the
more right; the spread is a limit of the extraction, listed below. The script
fails where the copy at the origin, N, does not give the partition's own file
again; it was seen to fail on a copy of the flat DEF writer that moved every point
18 nm up (23,522 nets apart, up to 18.1%).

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
upper row loses 2.3 ps of setup at most, from the extraction's position (above)
rather than from the top's wires, the lower row, under most of the top's
corridor wires, 1.0 ps, and hold does not move.

Decision
--------

The partitions' paths within lose 1.6 ps on the merged extraction, from +96.1 to
+94.5 ps flat, and none of their hold. The partition's sign-off, which times it
alone with its port budgets, gives +100.6 ps; the flat run on each level's own
parasitics already gives 4.5 ps less, from the clock that the top brings, and
the merged run takes 1.6 ps more. That loss lies in the upper row:
``scripts/flat_rows.sh`` (run rows, in the same rebuild) gives +94.5 ps within
each of ``u_way1``, ``u_way3``, ``u_way5`` and ``u_way7`` and +96.0 or +95.9 ps
within the lower row's copies, against +96.1 ps in every copy on each level's
own parasitics, on the same path (to ``p2_row[2]``) in all sixteen. The top has
no wire over ``u_way1`` but the M5 ends on its pins, and only 52 corridor nets
over ``u_way5``, yet all four upper copies lose the same, while the lower row,
under most of the top's corridor wires, loses 0.1 to 0.2 ps. So the loss is the
extraction's position, not the top's coupling. Those paths are in no view. On
the worst link the partition's output buffer is 2.1 ps slower, for the 3 fF that the top's wire gains over the
partitions' wires. The partition's view gives that arc as a table over the load,
so the difference lies in the load that the top's extraction gave, not in the
view. The top's worst setup, hold and slew stay inside their limits with
69.4 ps, 4.8 ps and 13.3 ps to spare. So neither the partition's sign-off model
nor the corridor nets' spacing, layer or drivers were changed. Since the step is
part of ``make signoff``, any later top that routes more in a corridor is timed
the same way.

The top's own timing views did take margin. They were written from the top's
database, with each partition by its view and the layout tool's extraction of the top
alone. Set against a flat run of the views mode on the merged parasitics, 186 of
their arcs were looser than the flat figure beyond the check's tolerance (5 ps
and 2%), by up to 18.2 ps (late clock-to-output of ``res_hit`` at SS), most of
them hold arcs at FF: the key inputs by about 9 ps, the AHB write data by about
11 ps. Against a flat run on sign-off's own parasitics of each level it was 54
arcs, so part of the gap is the layout tool's extraction and part the other level's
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
* The merged SPEF was compared net by net with the partition's own file for the
  internal nets of ``u_way0`` and ``u_way1`` (resistance and total capacitance,
  above), not for the other six copies, the port nets or the top's nets, which
  only the timing above follows.
* Extraction depends on position (above): the same partition, moved or
  mirrored, changes its total capacitance by up to 1.4% and single nets by tens
  of percent. Neither level's sign-off nor this run allows for that spread.

Weaknesses of the step
----------------------

Found by reading the scripts and their output; none of them changes a figure
above, and none is mended in this release:

* ``scripts/flat_compare.py`` gives for each group the figure at the pin of
  least slack in each run, and the two runs may find it at different pins. The
  worst capacitance, for one, lies in ``u_way0`` on own parasitics and in
  ``u_way1`` on the merged ones.
* The group of nets across an edge follows only the top's side of each net:
  the pins inside the partition are not in the group. The partition's port nets
  are in neither corridor group.
* ``scripts/flat_def.py`` handles the DEF that the layout tool writes for these
  two layouts, and not all of DEF: a pin with several ports takes the first
  port's place for all its shapes; via arrays (``DO ... BY ... STEP``) and via
  orientations in supply wiring are moved as points, without their step or
  orientation mirrored; vias defined by a rule or in the LEF are not checked for
  symmetry, only those drawn as rectangles (the partition's wires use
  ``VIA12`` to ``VIA56`` of the technology LEF, which are symmetric as the LEF
  gives them); a supply net that only the partition
  has is left out without a fault; sections other than those it rewrites (such
  as blockages, regions or fill of the partition) are dropped; and a net
  property written after its routing would be carried into the joined net's
  wiring. The two final DEFs have none of these, as read from them: one port a pin,
  no via array or turned via in the supply wiring, the same two supply nets, no
  fill and no property after routing; the partition's blockages, which the flat
  DEF leaves out, hold no metal.
* The top's views check now reads the merged SPEF that the views were written
  from, so a fault of the flat DEF or of the merged extraction would show in
  neither; the flat run on the merged SPEF, beside the run on each level's own,
  is where such a fault shows.
