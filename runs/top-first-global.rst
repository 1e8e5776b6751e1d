Top: first global placement
===========================

The first trial took ``htp_top`` through floorplan and global placement with the
partition's views from its placed database. It used a copy of the RTL in which
the test clock mux instantiates kit cells, so that the constraints can name its
output pin, and a copy of the scan step that keeps fence membership.

Results: WNS -541 ps, TNS -152 ns at the slow corner; hold +1 ps at the fast
corner; 30,308 cells, 4,787 um2; global routing overflowed by 625,009 tracks,
with 41% of the die over capacity.

Worst paths:

==========================================  ========
Path                                        Slack
==========================================  ========
K2 key to the stash compare and hit         -541 ps
stash read into the insert engine           -512 ps
K1 through the key-format table to K2       -493 ps
==========================================  ========

All three cross from the west column into the south strip and back within one
cycle, or read a wide register bank across the strip. The overflow is east-west
demand in the 10 um south strip, which holds the key formats, stash, engine,
AHB slave, TAP and BIST control; over the partitions only M7, which runs
north-south, is free.

Two rearrangements were tried at global placement: fencing only the format
table cut overflow to 332,000 tracks but worsened WNS to -782 ps, and moving the
stash into the spine gave -1,358 ps. Neither was kept.

Fix that follows: the specification's reserve stage K1b between K1 and the
format lookup, a registered copy of the K2 key beside the stash with the stash
read and written one edge later, registered hand-over of the engine's
operations to K2, and an ordering of the south strip that keeps each wide bus
short. Latency becomes 11 cycles, within the specification's 12.
