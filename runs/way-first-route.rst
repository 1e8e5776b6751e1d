Partition: first pass to GDS (way-4)
====================================

The partition went from synthesis to GDS for the first time, with its scan chains
stitched, a clock tree, detailed routing and fill, and then through one full
sign-off run. Flow and configuration are those of commit e444328; sign-off ran
on that commit's checkout with ``--record``.

Flow
----

=========  ===========  ========  ===========  ===========  ======  ==========
Stage      Setup (ps)   TNS (ps)  Hold SS      Hold FF      Cells   Util.
=========  ===========  ========  ===========  ===========  ======  ==========
4_place    +65.3        0         +3.6         -0.9         25,833  58.0%
5_cts      +37.8        0         +26.3        +7.9         26,539  58.9%
6_groute   +49.4        0         +29.2        +10.2        26,740  59.1%
7_route    +56.4        0         +28.4        +8.8         26,740  59.1%
final      +56.4        0         +28.4        +8.8         26,740  59.1%
=========  ===========  ========  ===========  ===========  ======  ==========

From the clock tree on, slack is timed with propagated clocks; 7_route and final on
extracted wires. The tree reaches 3,400 sinks with 173 to 181 ps of latency and
7.4 ps of skew (the tree builder's figure at the slow corner). Hold repair added
615 buffers after the tree and 201 after global routing, at a 10 ps margin. Global
routing ended without overflow and the router with no marker, so the ECO rounds had
nothing to do. Each stage took under 20 s on 8 threads.

Two faults of the first attempt were mended before this run:

* The two macros of a stack stood 24 nm apart, and the router left two M4 spacing
  markers between them. The floorplan now keeps two M4 pitches (96 nm) between them.
* The chains first ran flop to flop by location only. Taking the flops of each
  clock net in one run cut the top's hold buffers after the tree from 12,092 to
  2,061 (:doc:`top-first-route`); the partition's were not counted before the change.

The two chains hold 1,697 flops each and end in the RTL's lockup latches.

Sign-off
--------

See the excerpt in :doc:`signoff-way-first`.
