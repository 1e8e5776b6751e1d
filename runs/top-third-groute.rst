Top: third placement and first global route stage
=================================================

This run took ``htp_top`` at commit 958d43c through placement and the new
global route stage: the RTL of e0f6ac1 (one-hot format flags at the table, a
local stash read index, the engine's read data on the S2 and S3 registers) and
the floorplan with room for buffers at the die edges, the merge and stash chain
fenced, and ``scan_en`` and ``test_mode`` bounded by their shift allowance in
the flow's merged mode.

=========================  ==========  ==========  ==========
Figure                     top-2       e0f6ac1     top-3
=========================  ==========  ==========  ==========
WNS, global placement      -22.1 ps    -23 ps      -98.3 ps
WNS, detailed placement    -73.1 ps    -172 ps     -53.1 ps
WNS, global route          --          -294 ps     -118.9 ps
TNS, global route          --          -54.9 ns    -9.5 ns
Overflow, global route     57,817      71,407      12,103
Die over capacity          --          11.3%       2.5%
=========================  ==========  ==========  ==========

The middle column is e0f6ac1 on the floorplan of top-2, measured before the
global route was a stage of the flow. Three more placement seeds on the final
floorplan gave overflow from 9,774 to 13,081 and WNS from -16 to -46 ps at global
placement and from -57 to -89 ps at global route, so a single draw moves WNS by
about 40 ps.

Cause of the earlier overflow, from the congestion map: the strip and both end
columns were fenced wall to wall, so the scan enable tree, the pin buffers and
logic that no fence claimed landed far from their loads (result buffers sat in
the spine and routed back over way 7); the operation data register pulled three
input buses into the engine; the select logic of E1, S2 and S3 and the stash
result chain sat unfenced in the spine. After the changes the scan enable tree
drives 5,019 of the strip's 5,944 scan enables from buffers inside the strip, and
pin buffers sit 5 to 30 um from their pins instead of 50 to 205.

From the stage's report::

    overflow           12103 tracks
    over macros        7121 tracks
    over capacity      2.5% of the die
    M2 2840  M3 178  M4 3489  M5 122  M6 5352  M7 122

What remains: the overflow sits in the spine at the west end of each S1 fence,
where the broadcast, the S1 registers' turns to their pins and the previous
column's candidates meet, and in the strip where the datapath meets the engine.
A per-column merge of each column's two candidates before S2 and S3 would halve
about 150 tracks at each spot. The failing paths are one-cycle paths across the
strip: the engine's load selects to about 180 entry registers, K2 to the stash's
key copy (about 530 um), the stash compare, and the core reset to E1. Not run:
clock tree, detailed route.
