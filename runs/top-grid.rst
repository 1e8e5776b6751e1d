Top: the supply grid for sign-off's partition load (grid-0, grid-1)
===================================================================

Top-8's full sign-off failed its static drop check at 12.35% against the top's
share of 2.5% (:doc:`signoff-top-third`). This record follows the drop through
sign-off's own files, and judges two changes with sign-off's drop check alone on
top-8's layout: feed points at the bumps (grid-0, commit e56eaea) and a grid sized
for the partitions' centre lines (grid-1, commit 534d80a).

Cause
-----

**Feed at the die edge.** The top's sign-off configuration named no feed points,
so sign-off fed each net at its block pins on their highest layer. With the M9
straps run out to the boundary, those are the strap ends on the north and south
edges, 40 nm tall::

    fail drop/VDD: 12.347 % (at most 2.5), 86.4 mV at u_way0 (76.032, 52.92)
    fail drop/VSS: 12.352 % (at most 2.5), 86.5 mV at u_way7 (502.416, 149.85)
    note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 46 pin shapes on M9

The floorplan stage had written the bumps' feed points all along, but nothing
passed them to sign-off. In sign-off's voltage file the drop of the top's cells
grows from both edges towards the spine:

=====================  ==================  ==================
Band (y)               VDD, top cells      VSS, top cells
=====================  ==================  ==================
south strip (0-10)     41 to 70 mV         32 to 58 mV
lower row (10-96)      40 to 64 mV         31 to 59 mV
spine (96-106)         53 to 75 mV         56 to 75 mV
upper row (106-193)    29 to 63 mV         39 to 59 mV
=====================  ==================  ==================

**Partition load.** The voltage file lists each partition once, at its centre. The
current file shows how that node is tied in: at u_way0, 30 M6 segments meet at
x = 76.032 um, the middle of the partition, two on each of its 15 VDD straps,
carrying 0.87 to 4.44 mA and 47.1 mA in all, the partition's 32.96 mW at 0.7 V.
All of a partition's current therefore enters the top's grid on its vertical
centre line. In top-8's grid the nearest VDD M7 strap there stood 1.728 um west of
that line (the next 5.184 um east) on six-cut V6 arrays, and M8 straps of each net
crossed it every 25 um. At the partition's new current (29.9 mA) these give about
5 mV in M6 and V6 and 13 mV along M7.

**By layer.** Sign-off's files give voltages only at pins, so the layers' shares
come from OpenROAD's analyze_power_grid run by hand on the same DEF, with
sign-off's layer resistances, its cell powers, its way of loading the partitions
and the same feed points. It gave 86.4 mV at u_way0 for top-8 as sign-off did, and
27.8 mV with the bumps' feed points against sign-off's 27.4 mV. Setting one
layer's resistance to nothing in turn:

========================  ==================  ==================
Layer set to nothing      Die edge, 32.96 mW  Bumps, 20.96 mW
========================  ==================  ==================
none                      86.4 mV             27.8 mV
M9                        19.7 mV             16.5 mV
M8 (and V8 at the edge)   68.9 mV             13.5 mV
M7 and V7                 68.4 mV             20.5 mV
========================  ==================  ==================

Fed at the edges, nearly four fifths of the drop lay in M9 on its way from the
edges to the rows. Fed at the bumps, no single layer held most of it: M8 and M9
spread the current from the bumps, and M7 and M6 brought it to the centre line.
The layout tool's own static analysis could not stand in, because it spreads a
partition's current over the partition's strap shapes instead of tying it to their
middles. On top-8's grid, fed at the bumps, it read at most 15.5 mV at the
partitions where sign-off's model gives 27.8 mV.

Fix
---

* **Feed points (e56eaea).** The floorplan stage writes the feed points as a
  ``[power]`` table, sign-off's configuration includes a copy of them
  (``signoff/htp_top.bumps.toml``), and the stage stops when the two differ. It
  was seen to stop on a copy with one point moved::

      FLOW ERROR: the grid's feed points differ from sign-off's copy; copy ../g5/reports/power_sources.toml to signoff/htp_top.bumps.toml

* **Grid (534d80a).** M7 pairs on every partition's centre line and every
  11.844 um from it, dense V6 arrays (28 cuts at 78 nm pitch), M8 pairs every
  7.2 um and M9 pairs every 7.896 um, both 2 um wide, with an M9 pair over each
  centre line, and every bump fed on each strap of its net under its pad. The
  plan derives the budget (``doc/plan.rst``, "Power"). Blockages over the partitions while
  the grid is built keep every channel strap below M7 out of them. The grid
  rebuilt on top-8 has no wire below M7 over a partition, only the M6 to M7 vias
  on the partitions' straps.

Each run rebuilt the grid on top-8's final database: the supply nets' special
wiring and pins were removed, ``flow/htp_top/power.tcl`` of the commit was run,
and the DEF was written. Signal wiring stays as routed, which the static drop does
not read. Sign-off ran on a copy of ``signoff/htp_top.toml`` whose DEF was that
one and whose ``[power]`` table added ``macro_mw = { htp_way = 20.96 }``: the
partition's last run (32.96 mW) still counted 3 mW more per macro than the present
limits, so 12 mW come off until the partition is signed off again. Each run was
``signoff run COPY --only ir -j 3`` with an output folder of its own, 12 to 15
minutes.

Results
-------

============================  =========  ==========  ==========  ====================  ====================
Grid                          Feed       Partition   Made by     VDD                   VSS
============================  =========  ==========  ==========  ====================  ====================
top-8 (3a041a1)               die edge   32.96 mW    sign-off    12.35%, 86.4 mV       12.35%, 86.5 mV
                                                     (full run)  at u_way0             at u_way7
top-8                         die edge   20.96 mW    estimate    8.00%, 56.0 mV        --
                                                                 at u_way0
grid-0: top-8 (e56eaea)       bumps      20.96 mW    sign-off    3.92%, 27.4 mV        4.11%, 28.8 mV
                                                     (ir alone)  at u_way7             at u_way1
grid-1 (534d80a)              bumps      20.96 mW    sign-off    1.08%, 7.55 mV        1.07%, 7.47 mV
                                                     (ir alone)  at u_way1             at u_way6
grid-1                        bumps      32.96 mW    estimate    1.75%, 12.3 mV        --
                                                                 at u_way1
============================  =========  ==========  ==========  ====================  ====================

"Estimate" is OpenROAD's analyze_power_grid as above. On grid-1, sign-off's
voltage files put the worst top cell at 5.3 mV on VDD (in the spine) and 6.0 mV on
VSS (in the south strip), and the inner columns' partitions at 5.0 to 5.7 mV
against 7.0 to 7.6 mV in the outer ones, whose nearest bumps are 11.9 um from the
centre line. With the resistance of M8, M9 and V8 set to nothing the estimate's
partitions read 2.5 mV, which is what M6, V6 and M7 leave on the centre line. M7
pairs every 23.688 um, half as many, read 8.3 mV and would give another 134 M7
tracks over each partition back to signals (112 closed against 246). They would
leave 18 um at each end of every partition strap without a feed, which sign-off
does not judge, so the grid keeps 11.844 um.

Sign-off's grid check alone (``--only grid``) passes on the grid-1 DEF, 7 of 7
items: both nets are in one piece, fed, and reach every supply pin.

What was not run
----------------

* No layout was placed or routed with grid-1. Its M7 pairs stand where top-8's
  routes have M7 wires, so routing, DRC, LVS and timing were not judged on the
  rebuilt DEF, and the next top must be routed with the grid in place.
* DRC of the new via arrays and of the 2 um M8 and M9 straps was not run. By the
  deck's rules the V6 and V7 cuts stand 46 nm apart (45 nm rule), the V8 cuts
  74 nm (57 nm), and M8 and M9 keep 1 um between straps at their 2 um limit.
* The partitions' 20.96 mW stands in for their next sign-off run under the present
  limits. At the old 32.96 mW the estimate still passes.
* Sign-off's drop check on grid-1 reports that nothing fails under the pending row
  ``htp_top:ir``. The row stays until a routed top with this grid passes sign-off.
