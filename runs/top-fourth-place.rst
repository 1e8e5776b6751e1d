Top: fourth placement
=====================

This run took ``htp_top`` at commit 18632e8 through placement and global route: the
RTL of 3c8be77 (engine load selects registered beside the entry registers, the
stash compare in two stages fed from column 3's S1 copy, E1 with its own reset
synchronizer, a register stage on the format-table write) and the floorplan of
958d43c with E1's reset synchronizer fenced in the east column.

=========================  ==========  ==========
Figure                     top-3       top-4
=========================  ==========  ==========
WNS, global placement      -98.3 ps    +18.2 ps
WNS, detailed placement    -53.1 ps    -15.7 ps
TNS, detailed placement    -1,237 ps   -176 ps
WNS, global route          -118.9 ps   -101.0 ps
TNS, global route          -9,540 ps   -310 ps
Overflow, global route     12,103      10,513
Die over capacity          2.5%        2.1%
=========================  ==========  ==========

Placed timing is now within the specification's 5% of the period at both levels
(partition +47.9 ps, top -15.7 ps, ideal clocks). With global-route wires the
worst paths are:

=========================================================  ========  =========  ========
Path                                                       Slack     Distance   Wire
=========================================================  ========  =========  ========
K2 select to S1 of column 3                                -101.0    535 um     608 um
K2 data to S1 of column 3                                  -91.5     529 um     541 um
engine operation data to K2                                -22.8     484 um     510 um
engine operation code to its state                         -20.0     7 um       127 um
core reset to S1 of column 3                               -11.7     349 um     554 um
=========================================================  ========  =========  ========

The first two are the broadcast's longest hop, which the design review named
(R7): 535 um of spine with no logic, short by 100 ps once the wires are routed.
The flow does not yet repair timing after global route; that, and the clock
tree, come with the first full pass. ``make check`` passes its 42 items on the
placed top. Not run: clock tree, detailed route.
