Top: first pass through routing (top-5)
=======================================

The top went through its clock trees, global and detailed routing for the first
time, on the routed partition's views (way-4). Global routing overflows far beyond
what the detailed router can mend, so this pass ran with the overflow and marker
limits raised (``GROUTE_OVERFLOW_LIMIT`` and ``ROUTE_VIOLATION_LIMIT``) to reach a
GDS and a sign-off run at all. Flow of commit a627cf7.

Clock tree
----------

The first attempt ended in hold repair with RSZ-0060 (maximum buffer count) after
7,140 buffers, and setup repair stopped at -430 ps. Two causes, both mended:

* In the flow's own mode ``test_mode`` is free, so ``rst_n`` reaches the clock gates'
  enables through the reset synchronizers' test bypass. The SDC bounded that path by
  the test period for register inputs only, and the gates' enables kept one core
  period: 20 paths at -260 ps that repair could not touch and that hid everything
  else. The bound now covers the enables too. The path exists in test only, where
  the period is 10 ns.
* 4,087 of the hold misses were shift hops between flops under different clock gates
  (2,702 in the key formats, 1,385 in the stash), whose branches lie up to 50 ps
  apart. Stitching now takes each clock net's flops in one run.

=============================  ============  ============
After the clock tree           First         Now
=============================  ============  ============
Setup (ps)                     -345.1        +22.3
Hold at FF (ps)                +1.7          +8.4
Hold buffers                   12,092        2,543
Cells                          40,322        30,950
=============================  ============  ============

The tree reaches 7,608 sinks of clk, the eight partitions among them with the
insertion delay of their views; the partitions' clk pins get the clock 215 to
275 ps after the port, and the top's flops 380 to 470 ps after it.

Global route
------------

========================  =========  =========
                          top-4      top-5
========================  =========  =========
Overflow (tracks)         10,513     45,285
Over partitions           --         25,866
Die over capacity         2.1%       8.2%
Setup after repair (ps)   -101.0     -367.5
Hold at FF (ps)           -0.2       -86.6
Cells                     26,347     33,536
========================  =========  =========

Top-4 was routed globally without clock trees or repair. Most of the overflow is
horizontal. It sits in the spine at the west end of column 3's S1 registers
(x = 460 um) and between column 2's broadcast and candidate pins (x = 365 um), where
the key to column 3, the S2 result and the candidates of ways 4 and 5 all run east,
and in the south strip under the datapath (x = 345 to 410 um). Where the channels are
full the router lays horizontal wire over the partitions on M2, M4 and M6, which
their views block; that is the overflow over partitions (x = 340 to 365 um over
``u_way4`` and 435 to 480 um over ``u_way6``). Placing each column's S1 registers in
six slices along their pins took the worst 5 um square from 471 to 402 tracks at
column 3 but did not change the total.

Two changes were tried from the same commit and judged at global route; neither
was kept:

======================================================  =========  ===============
Change                                                  Overflow   Over partitions
======================================================  =========  ===============
none (top-5)                                            45,285     25,866
no non-default rule on the clock tree's upper levels    58,705     43,191
S2 and S3 fences holding their registers alone, so      66,784     51,398
that the candidate merge could spread along the spine
======================================================  =========  ===============

The clock wires' double spacing is not what fills the channels. Letting the merge
logic out of its fences spread it over the spine and made the crowding worse.

Detailed route
--------------

The router left 227,527 markers and stopped, counting 34,482 nets that meet in more
places than its rounds can part, mostly shorts and dead ends on M2, M4 and M6. The
layout was extracted with those faults kept, so its timing in sign-off is an
estimate on a layout that is not manufacturable.

Next
----

The spine and the south strip need fewer horizontal wires or more room. The
candidates of ways 4 and 5 can be merged at column 2's pins before they travel to
S3, which halves that bus in the busiest segment; the engine's and stash's buses in
the strip need the same look. These are RTL and floorplan changes, left open here.
