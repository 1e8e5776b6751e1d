Top: second placement
=====================

This run took ``htp_top`` at commit edebb72 through floorplan, scan swap,
global and detailed placement: the K1b stage, the pipelined stash and the
registered engine hand-over of 550f443, and the floorplan with fenced logic.

==========================  ===========  ===========
Figure                      top-1        top-2
==========================  ===========  ===========
WNS, global placement       -541 ps      -22.1 ps
TNS, global placement       -152 ns      -648 ps
WNS, detailed placement     --           -73.1 ps
Hold at FF, ideal clocks    +1 ps        +2.1 ps
Global-route overflow       625,009      50,687
Die over capacity           41%          10.0%
Top cells (placed)          30,308       26,456
SLVT share                  --           6.2%
==========================  ===========  ===========

The overflow figure comes from a global route of the same floorplan and RTL
before the flow's constraints bound the chain exit; global routing is not yet a
stage of the flow.

The cause of the first overflow was east-west demand of about 888 mm against
about 500 mm of usable capacity in the south strip and spine. Only registers
had been fenced, so the byte-mux decoders spread over the strip and about 450
decoded select nets crossed the format region, and all of the top's logic sat in
the west 340 um while the east 240 um stayed empty. The strip now runs, west to
east, formats with K1b, TAP, engine control, AHB control and one datapath fence
holding the stash, the engine's entry registers and the AHB argument and read
registers, with fence lengths in proportion to cell area.

Worst paths after detailed placement:

===================================================  =========  ================================
Path                                                 Slack      Note
===================================================  =========  ================================
K1 format id to K1b format (west column to table)    -73.1 ps   451 um of wire for 148 um, 21
                                                                buffers on the select fan-out
test_mode to ways 0 and 1                            -40.6 ps   flow's merged mode only; test
                                                                modes time it at 10 ns
engine entry index to the stash read register        -35.3 ps   524 um between two fences
scan_en to the format table's scan enables           -29.6 ps   flow's merged mode only
===================================================  =========  ================================

The partition's chain exit into ``scan_out`` had read -387 ps in the flow's
merged mode. It only moves in shift, at 10 ns, so the flow now bounds it by its
shift budget; the shift and tap modes time it at their own period.

What remains: the K1 to K1b select and the stash read path in the RTL (a
format-id copy at the table and a local read select), the engine's returned
data to be carried along the candidate chain to relieve the spine between
columns 2 and 3, and the remaining overflow in the south strip where the
argument and entry registers meet the engine control. Not run: clock tree,
routing.
