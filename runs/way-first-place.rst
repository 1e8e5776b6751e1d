Partition: first full placement
===============================

The first runs took ``htp_way`` at four slots from RTL through synthesis,
floorplan, scan flip-flop swap, global and detailed placement, with the partition
at 133.056 x 86.4 um. They ran on the working copy before the RTL was first
committed (50f09b4) and before the flow was (c81f71c); the flow's later commit
differs from way-1 in the tie cells and the wire estimates, as below.

* way-1 put one tie cell on every scan-in pin of the swapped flip-flops. Repair
  then sized and copied them, 2,700 tie cells that stitching would only remove.
  way-2 ties all of them to one held tie cell, which took 2,676 cells and
  117 um2 off.
* The wire estimates were then set from the kit's extraction rules, which moved
  the worst slack by 0.2 ps.

No register-to-register path misses. The worst path in the report is the scan
input into the exit lockup latch (+47.9 ps, a half-cycle path by design). The
worst register paths:

=============================================  ========  =====
Path                                           Slack     Cells
=============================================  ========  =====
P1 key through the CRC to the P2 row           +88 ps    15-17
BIST registers, macro bypass, shifters, P4     +110 ps   21
macro read data, shifters, P4                  +145 ps   --
=============================================  ========  =====

Hold at the fast corner is -1.4 ps with ideal clocks and no hold repair, which
the clock tree step will handle. Not run: clock tree, routing, extraction.
