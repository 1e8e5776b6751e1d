Top: corridors over the partitions (way-5, corr-1 to corr-2s2, top-9)
======================================================================

Every layout of the old floorplan, top-6 to top-8 and the trials of
:doc:`top-rails`, left 50,000 to 157,000 router markers, and the routability
estimate put the strip over the datapath at about 140% of what detailed routing
fills there. The partition's abstract blocked M1 to M6 over its whole area and M7
runs north-south, so the top's only east-west tracks were those of the strip and
the spine. Packing the strip better could not find 40%.

Change
------

* **Corridor in the partition (659458f).** Each partition keeps M6 free of its own
  signals in a band 38.88 um tall along its south edge, away from its pins, by a
  routing obstruction made after its grid, so its M6 straps stay. Its abstract
  blocks M1 to M5 whole and M6 only above the band. The abstract writer checks the
  database for the blockage and for M6 wires in the band first (1d0f0bc).
* **Formats in the strip (6115490).** With the corridor, the spine over column 0
  became the tightest place (corr-1), most of it the key formats' registers that
  placement had lifted into the spine's bands. The formats keep to the strip now.
* **Grid (9795002).** The top's grid keeps below M7 off the partitions, so nothing
  of it runs through a corridor (:doc:`top-grid`, which also gives the new M7, M8
  and M9 straps).

The partition with the corridor (way-5) routes with no marker, +45.6 ps at SS and
+10.1 ps hold at FF at 659458f, and +82.2 ps and +9.8 ps with the flow's new
constraints (:doc:`top-flow-constraints`). Its sign-off at 6115490 passes every
check but ``record``, whose power and slack were written for way-4: 20.93 mW (the
SRAM's extra 3 mW a macro is gone from the limits), +100.6 ps setup, +9.6 ps hold,
0.39% static drop. It lost M6 in the band (15,733 um of M6 against 32,872 um in
way-4) and took M4 and M2 instead::

    band (um)   M2      M3      M4      M5      M6       way-4 M6
      0-10     1820    2134    4142     943       0       1049
     10-20     3253    5355    6768    4962       0       3354
     20-30     5156    8138    9421    6957       0       4138
     30-40     6004    9160   10565    6995     697       5776

Trials
------

The trials ran on copies of the working tree, each judged at global route by the
layout tool's routability estimate (violations that a first detailed pass would
leave, the tightest gcells and the tracks asked above 115%).

===========  ==========================================  ==========  ========  ===========  ===============
Run          Layout                                      Predicted   Tightest  Above 115%   Worst place
===========  ==========================================  ==========  ========  ===========  ===============
top-8        old abstract (7432e55)                      60,483      143%      23,881       strip, x = 388
corr-1       corridor                                    11,998      132%      5,029        spine, x = 96
corr-2       corridor, formats in the strip              2,485       123%      639          west column,
                                                                                             y = 46
corr-2s2     corr-2, second placement seed               2,452       121%      521          west column,
                                                                                             y = 46
grid-B       top-9's sources but the old grid            2,059       119%      --           west column
top-9        corr-2 with the new grid and constraints    13,761      143%      --           spine, x = 398
===========  ==========================================  ==========  ========  ===========  ===============

Predicted violations by place (corr-1 against top-8), per 40 um of x::

    x     strip top-8  strip corr-1   spine top-8  spine corr-1
    320      4140          438            100           82
    360     10786          666            246          103
    400      9487          464           1588          100
     80       452          158           7429         3151
    120      1740          152           5769         2296

The detailed router closed every signal net of corr-2 in its own rounds. Its final
check then found 4,312 V6 cut spacing faults, all on the grid's M6 strap pairs,
which corr-2's grid still ran through the corridors.

Top-9 (adf723d) routes with no marker: the detailed router ends with 0
violations, the ECO stage's incremental route too, at +36.3 ps setup and +7.5 ps
hold after the ECO, 29,775 cells. Its estimate is far worse than corr-2's
(13,761 predicted, mostly in the spine between x = 240 and 440 um), and grid-B,
the same sources with the old grid, gives 2,059, so the new grid's dense V6 and V7
arrays weigh on the estimate. The detailed router did not find them a problem. Why
the two disagree was not traced.

Routed crossings at x = 400 um in corr-2 (nets with a horizontal wire across the
line): 368 in the strip (102 on M2, 167 on M4, 103 on M6) and 135 on M6 in the
corridor, against 461 in the strip of top-8 (122, 175, 165). The corridor takes a
quarter of the stretch's horizontal wires.

Top-9's sign-off
----------------

Top-9's full sign-off (``signoff run -j 10``, 64 min, on the layout of adf723d)
passes routing, LVS, DRC (no marker beyond the 17 rules that stock blocks break
too), slack (+63.7 ps setup at SS, +4.8 ps hold at FF), IR (1.07%, 7.5 mV) and
power (176.95 mW); its only misses were the stale pending rows of top-8, the
partition's run, which then failed ``record``, and slew::

    fail slew/func/SS: 10 pins over; worst rebuffer892/A 0.4818 ns (at most 0.32),
        load_slew14084/Y 0.3467 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst rebuffer892/A 0.4009 ns (at most 0.32)

The flow saw two of these pins (446 ps and 337 ps at SS): net14084 joins a
buffer at x = 399 um to one at x = 365 um in the spine and was routed 203 um
long, round the spine over columns 2 and 3, whose layers are 75% to 89% full.
Three attempts on top-9's sources each left more:

===========================================  ==================  ==========  ================
Attempt                                      Pins over (flow)    Setup       Run
===========================================  ==================  ==========  ================
none (top-9, two ECO rounds)                 2                   +36.3 ps    top-9
15% slew margin at global route              13                  -16.7 ps    top-9m
ECO rounds to 290 ps, three rounds           19 over 290 ps      -35.9 ps    top-9e
one ECO round for slew alone, to 290 ps      9                   -32.5 ps    top-9s
===========================================  ==================  ==========  ================

Every reroute in that stretch of the spine detours again: after the slew-only
round ``u_column[3].sel_q[1]`` sees 510 ps. The margin was reverted (c1211a5).
What would help is room in the spine, which has no corridor; the key's broadcast
to column 3 and the candidates fill it.

Checks
------

``make check`` on top-9's final layout passes all 35 items, ``partition-abstract``
and ``over-partitions`` among them, and on way-5's all 20, with
``corridor-blockage`` and ``corridor-wires``. Each was seen to fail:

* ``corridor-blockage`` and ``corridor-wires`` on way-4's layout (no blockage,
  1,154 nets on M6 in the band);
* ``partition-abstract`` on top-8 with the old abstract (no layer open);
* ``over-partitions`` on corr-2, whose grid ran M6 straps through the corridors
  (3,241 shapes), and on a copy of top-9's DEF with one corridor wire moved onto a
  partition's VSS strap (1 shape, ``_06063_``);
* the abstract writer on way-4's database (no blockage) and on a copy of way-5's
  with an M6 wire planted in the band.

Not run
-------

* Top-9's estimate was not repeated with a second seed; the acceptance rule of
  the budget (tightest gcells under 100% on two seeds) is not met by any run here,
  and top-9 was routed on the detailed router's own result.
* No extraction of the two levels together: the top's M6 wires in a corridor
  couple to the partition's M5 wires below, which neither level's parasitics hold
  (``doc/design_review.rst``, F5).
