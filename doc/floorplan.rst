Floorplan
=========

The top, ``htp_top``, is a rectangle of 578.34 x 192.78 um, three times as wide as
tall. It holds the eight way partitions in two rows of four and keeps its own logic
in channels of at most 10 um around and between them: a south strip under the
lower row, a spine between the rows, a column at each end and a gap between
neighbouring partitions. Nothing of the top lies over a partition except wires on
M7, east-west wires on M6 in the partition's corridor (see "Routing over the
partitions") and the supply straps on M7 to M9.

The scripts are ``flow/htp_top/setup.tcl`` (sizes and settings), ``floorplan.tcl``
(partitions, fences and pins) and ``power.tcl`` (grid and bumps). The partition's
own floorplan is described in ``flow/README.rst``.

Partitions
----------

Each partition is 133.056 x 86.4 um, with all its pins on its north edge between
the two macro stacks. Column c (0 to 3, west to east) holds way 2c below the spine
and way 2c+1 above it:

======  =================  =================  =========
Column  Lower row (R0)     Upper row (MX)     x origin
======  =================  =================  =========
0       ``u_way0``         ``u_way1``         9.504
1       ``u_way2``         ``u_way3``         151.632
2       ``u_way4``         ``u_way5``         293.760
3       ``u_way6``         ``u_way7``         435.888
======  =================  =================  =========

The lower row stands at y = 9.99 um, the upper row at y = 106.38 um. The upper row
is mirrored about the x axis, so both rows turn their pin edge to the spine, and
every way of a column reads the same broadcast bus at the same x. The floorplan
script finds the partitions by name, reads their size and pin edge from the LEF and
computes these places from the channel widths. A new partition size needs only the
die and channel sizes of ``setup.tcl`` derived again as below.

The x origins are multiples of 0.432 um (8 sites, 9 M5 tracks), which keeps the
partitions' M5 pins on the top's M5 tracks. The y origins lie on rows.

Derived sizes
-------------

The height is set by the partitions and the two horizontal channels:

* The south strip and the spine have 37 rows each (9.99 um), the most whole rows
  under 10 um.
* The two partitions take 2 x 86.4 = 172.8 um.
* There is no channel north of the upper row, so H = 9.99 + 172.8 + 9.99 =
  192.78 um (714 rows).

The width is then W = 3 H = 578.34 um (10,710 sites). The four columns take
4 x 133.056 = 532.224 um, which leaves 46.116 um for the five vertical channels,
9.2 um on average. On the 0.432 um grid they are 9.504 um (west column),
9.072 um (three gaps) and 9.396 um (east column). A channel north of the upper
row would widen every vertical channel by 0.6 times its own height, so it could be
at most 1.3 um before the gaps passed 10 um, too little to hold anything.

Routing over the partitions
---------------------------

Each partition keeps a corridor, a band 38.88 um tall along its edge away from its
pins, in which its own signals do not use M6 (a routing obstruction in its flow).
Its abstract blocks M1 to M5 over the whole partition and M6 above the corridor,
and shows only the M6 supply straps inside it. Over a partition the top therefore
routes north-south on M7 anywhere and east-west on M6 in the corridor, and uses
nothing else of the partition below M7. The lower row's corridors adjoin the south
strip, so the strip gains a second east-west channel, 39 um tall on one layer. The
upper row is mirrored, and its corridors lie along the north edge, where the top
has little to route. The partition's own wires keep two M6 pitches more from the
corridor, so the wires of the two levels never meet at its edge.

A net of the strip reaches the corridor through a via stack up to M7 in the strip,
runs north on M7 over the partition's edge and drops to M6, and returns the same
way. The top's grid puts nothing below M7 over a partition but the vias that land
on its supply pins, so the corridor's tracks serve signals alone (see "Power
grid").

Until top-8 the abstract blocked M1 to M6 over the whole partition, the top's only
east-west tracks were those of the strip and the spine, and every layout of that
floorplan (top-6 to top-8 and the trials of ``runs/top-rails.rst``) left 50,000 to
157,000 router markers. The strip over the datapath asked for about 140% of what
detailed routing fills there.

East-west track budget
~~~~~~~~~~~~~~~~~~~~~~

A channel 9.99 um tall has 7 M2 tracks a row, of which one lies on the rail, so
222 usable, and 208 on M4 and 156 on M6. The grid's M6 strap pair (two straps
0.16 um wide, each closing its width and the 0.072 um spacing on both sides) takes
about 11 of the M6 tracks, which leaves 145. The corridor has 607 M6 tracks, of
which the partition's 14 supply straps (0.288 um wide, about 7 tracks each) take
about 98, which leaves 509; the top's grid puts nothing there. The budget holds
the wires that cross each stretch to at most 80% of the free tracks of each layer.

The counts below come from top-9 (``runs/top-corridor.rst``): nets whose pins in
the channel lie on both sides of the line after detailed placement, and the share
of each layer's free tracks that routed horizontal wires across the line take
after detailed routing.

=======  ================  =================  =============  =================
x (um)   Crossing, placed  Strip routed       Corridor       Spine routed
         (strip / spine)   (M2 / M4 / M6)     routed (M6)    (M2 / M4 / M6)
=======  ================  =================  =============  =================
80       249 / 161         25% / 61% / 52%    148 (29%)      25% / 31% / 41%
160      272 / 240         30% / 76% / 57%    176 (35%)      51% / 53% / 64%
240      204 / 342         19% / 55% / 37%    90 (18%)       65% / 70% / 79%
320      291 / 424         31% / 70% / 68%    50 (10%)       83% / 84% / 89%
360      326 / 435         34% / 77% / 71%    69 (14%)       77% / 79% / 83%
400      327 / 461         35% / 77% / 70%    123 (24%)      87% / 75% / 85%
440      275 / 425         35% / 71% / 62%    111 (22%)      85% / 87% / 86%
480      283 / 384         31% / 76% / 61%    68 (13%)       70% / 75% / 83%
520      214 / 283         21% / 53% / 52%    46 (9%)        45% / 63% / 51%
=======  ================  =================  =============  =================

The strip and the corridor keep under 80% on every layer. The spine does not: over
columns 2 and 3 (x = 320 to 480 um) its layers are 75% to 89% full, because it
carries the key's broadcast (K2's 112 data bits to every column), the candidates
and S2's and S3's results, and has no corridor, since both rows turn their pin
edge to it. Top-9 still routes there with no marker. The routed counts exceed the
placed ones, since a net that the router takes round a crowded place crosses lines
that its pins do not span.

Counting crossings leaves out pin access and via stacks, and in top-7 it gave 86%
where the router's own estimate asked for 141% to 148%. Per 40 um of the strip,
top-9 has 3,700 to 5,200 pins (M1 to M2 vias) and up to 820 via stacks to M7. A net
that takes the corridor climbs to M7 in the strip, crosses the partition's edge on
M7 and drops to M6. At most 169 M7 wires cross the strip's north edge in 40 um
(259 in corr-2), against about 550 M7 tracks that the grid leaves there.

The budget's acceptance rule is the layout tool's routability estimate at global
route, with the tightest gcells under 100% on two placement seeds, and then the
detailed router. No run met the first part. Corr-2 and its second seed predict
2,485 and 2,452 violations against 60,483 for top-8, with the tightest gcells at
123% and 121% in the west column at y = 46 um, where K1b's key runs north to the
byte muxes. Top-9, with the new grid, predicts 13,761, and the same sources with
the old grid 2,059. The detailed router closed top-9 with no marker, and the floorplan takes
that result (``runs/top-corridor.rst``).

``make groute`` routes the placed top globally, reports the overflow from the
router's own grid and writes the routability estimate (see ``flow/README.rst``).

South strip
-----------

The south strip holds, from west to east:

============  ==================================================  ========  ========  ======================
Fence         Holds                                               Cells     Length    Box x (um)
                                                                  (um2)     (um)
============  ==================================================  ========  ========  ======================
formats       the 16 key formats, their read mux and K1b's        1,144     242.7     0 to 242.7
              format registers
tap           the TAP                                             34        10.7      242.7 to 253.4
engine        the insert engine's control and its operation       126       39.9      253.4 to 293.4
              registers but the operation data
ahb           the AHB slave's control                             17        5.3       293.4 to 298.7
lanes_0..3    lane pairs 0 to 15 of the datapath, four a fence,   about 167 about 35  299.0 to 441.0
              with their read data bits
datapath      the datapath's registers of no lane: the stash's    97        20.6      441.0 to 461.5, and
              formats, valid, match and hit bits, write and                           the spine's bands
              read indexes, the format and ARG7 argument                              above
              words, the engine's current format and ARG7 copy
lanes_4..7    lane pairs 16 to 31                                 about 137 29.2      461.5 to 578.34
============  ==================================================  ========  ========  ======================

Cells are those of the synthesized netlist, before the scan flip-flops and
buffers. The strip is shared out in proportion to them, with 1.5 times the share
for the TAP, the engine and the AHB slave, whose control logic is wired more
densely than the register banks. Every fence leaves the two lowest rows of the strip
free (see "Room for buffers").

Lane j of the datapath holds bit j of every action register and bits j and j+64 of
every key register: the eight stash entries, the stash's key copy, read and hit
registers, the engine's current and victim entry, its operation data, and the AHB
argument bits that load them. Every bus among them then runs inside its lane: the
stash's write and read ports, the command arguments, the operation data's mux and
the returned data, whose bit j loads key bits j and j+64 and action bit j of the
victim. The stash compares the key in groups of four lanes and keeps each group's
partial match as a net of its own (``htp_stash``), so each lane fence takes the
compare of its lanes as the logic that only its cells feed, and only 128 partial
matches travel to the match registers. Lanes i and i+32 hold bit i of every
argument word but the format and ARG7 words, so they share a fence with bit i of
the AHB read data register, and the write data, the read-back mux and the read data
stay within the pair. Slices of four pairs hold whole compare groups. Pairs 16 to 31
have no key bit above 111 in their upper lane and are shorter. The registers of no
lane lie between the two halves, where the match trees of both halves meet.

The fence of the datapath's rest reaches into the spine: it also has the spine's
12 rows along either edge over its stretch of the strip (see "Other regions"), and
global placement lifts what suits it there. Until top-8 the key formats' fence had
such bands too, and placement moved most of the formats' east half up (in top-6 the
strip's rows from x = 200 to 240 um were 3% to 4% filled, the spine's over the
formats 34% to 47%). Once the corridor relieved the strip, the formats' registers
and their selects made the spine over column 0 the tightest part of the top
(5,447 of 11,998 predicted violations between x = 80 and 160 um in run corr-1),
so the formats keep to the strip, which has room there. Lanes with spine bands
split their registers and compares, with the stash entries' gated clocks, between
the two channels, and hold repair then added over 3,000 buffers, so they keep to the
strip (``runs/top-channels.rst``).

The order follows the buses:

==============================  ======  ===============================================
Bus                             Nets    Path
==============================  ======  ===============================================
selected format (K1b)           182     formats to the byte muxes in the west column
engine operation                134     each lane's operation data and the engine's
                                        operation registers to K2 in the west column,
                                        past the formats, whose mask it writes
format selects and write        75      the lanes and the engine to the formats
stash read and write ports      370     inside each lane
command arguments               261     inside each lane, but the format and ARG7
                                        words
argument read-back              256     inside each pair of lanes i and i+32, with the
                                        read data register
K2 key copy for the stash       116     down from the spine's broadcast on M7
returned data                   64      down from S2 and S3 on M7 into each lane
returned flags                  53      down from the spine in gap 2
stash result                    68      up gap 3 to the spine
==============================  ======  ===============================================

The key formats lie next to the west column, so the selected format takes the
shortest way to the byte muxes. The engine sits between the formats and the
datapath, next to both. The BIST control and the core reset synchronizer reach all
eight partitions and are left to global placement.

Each fence takes its registers and every combinational cell whose loads all lie
in the fence, so the read mux of the format table sits with the table and the
byte muxes with K2. The floorplan stops if a register that reads the format table
lies outside the formats fence, which would mean the table's output register is
not named as the script expects.

Room for buffers
----------------

A fence keeps out every cell that is not its member. The buffers that port
buffering, repair and the clock tree add are members of no fence. Since top-6 the
fences guide global placement only and the place stage drops them, so repair and
the clock tree put their buffers next to their nets; the room below serves the port
buffers and the cells that no fence claims during global placement. Before that,
with the whole strip and both end columns fenced, buffers had nowhere to go near
their loads:
the scan_en tree of the strip's 5,900 scan flip-flops was built entirely in the
gaps and the spine, the key's input buffers stood 52 um from their pins on average
and the result's output buffers 127 to 205 um, most of them in the spine. Each fence
along a die edge therefore stops short of it, and the floorplan script sizes the
room from the cells that it must hold:

* one buffer (``BUFx4``, 0.102 um2) for each port on the edge, and one for every ten
  registers of the fences along it, for the scan_en and clock trees, which take
  about one buffer in 20 loads each;
* at 35% of the room's rows, since the room also takes logic that no fence claims;
* in whole rows along the south edge, in whole sites along the columns, and there at
  least a tap cell and two buffers wide (0.864 um), since placement spreads cells
  poorly into a narrower strip.

==============  =========  =====  ========  ========  ==================
Edge            Registers  Ports  Needed    Room      Filled after
                                  (um)      (um)      detailed placement
==============  =========  =====  ========  ========  ==================
south           6,003      129    0.37      0.54      39%
west            424        145    0.30      0.864     24%
east            81         81     0.14      0.864     21%
==============  =========  =====  ========  ========  ==================

The key, result and AHB buffers now stand 5 to 30 um from their pins on average,
and the scan_en tree drives 5,019 of the strip's 5,944 scan enables from buffers
inside the strip.

Other regions
-------------

==========  ============================================  =================================
Fence       Holds                                         Box
==========  ============================================  =================================
key         K1, K1b's key register, the byte muxes and    the west column above the south
            K2, with their logic                          strip, but the room at the edge
s1_c_0..5   column c's S1 registers, in six slices by     the spine's middle 13 rows over
            the place of the pin each drives              the column's ``bc_*`` pins
merge_0,    the merge of column 0's and column 2's two    the spine's middle rows over the
merge_2     ways, the logic that only their candidate     column's ``cand_*`` pins
            pins feed
s2          S2, with its selects and the merge of         the spine's middle rows from
            column 1                                      column 1's ``cand_*`` pins to
                                                          column 2's ``bc_*`` pins
s3          S3, with its selects and the merge of         the spine's middle rows from
            column 3                                      column 3's ``cand_*`` pins to the
                                                          east column
e1          E1, with its selects                          the east column above the south
                                                          strip, but the room at the edge
stash_0..3  one stage each of the stash result's delay    gap 3, a quarter of its height
            chain (action, entry and hit)                 each, stage 0 at the strip
ret         the engine's returned flags and their clock   the lower gap 2
            gate
==========  ============================================  =================================

Each column's two ways face each other across the spine at the same x, and the RTL
merges them first, way 2c ahead of way 2c+1, so that one candidate per column, 78
nets, runs along the spine to S2 or S3 instead of two. The floorplan finds a
column's merge as the logic that only its candidate pins feed. The 12 rows along
each edge of the spine over the datapath's rest belong to its fence (see
"South strip"); the spine's own units keep to its middle rows, between the pins
that they drive or read on both edges.

The selects of S2, S3 and E1 (the logic that feeds only their registers) are fenced
with them. Left free, global placement spread them along the spine, and E1's landed
between S2 and S3, so that both results and E1's output crossed the spine around
column 3.

The stash result leaves the stash's action bits, which placement puts mostly
between x = 350 and 560 um in the datapath, and joins S2 four cycles later. Its 68 bits must
travel about 150 um west along the strip or the spine. The strip between gaps 2 and
3 is the most crowded stretch of the top, while the spine above it is filled to
about 80%, so the chain climbs gap 3, one stage above the other, and runs west
along the spine only from its last stage. In a trial at gap 2 the chain had to
cross that stretch of the strip, and the overflow grew from about 25,000 to about
34,000 tracks, against about 21,000 in gap 3 (one placement each).

The returned flags take the candidate pins of all eight ways along the spine and
load the engine's probe registers in the strip right below gap 2. Left free, they
were spread from gap 1 to gap 3 before the strip had room, and placement now puts
them in gap 2 on its own, so the fence holds them there.

After global placement the channels are filled as follows (cells and taps over
the rows, as the floorplan check counts them; top-5, top-6 and top-7):

=============  ===========  ===========  ===========  ===========
Channel        Rows (um2)   top-5        top-6        top-7
=============  ===========  ===========  ===========  ===========
south strip    5,633        59%          48.6%        48.5%
spine          5,489        11%          23.1%        23.0%
west column    1,596        25%          23.4%        23.2%
gap 1          1,474        6%           5.4%         5.4%
gap 2          1,474        7%           5.0%         4.9%
gap 3          1,474        10%          7.3%         7.1%
east column    1,577        4%           3.8%         3.8%
=============  ===========  ===========  ===========  ===========

On top-7's global placement ``make check BLOCK=htp_top`` misses two of its 70
items, as on top-6's: 368 members of the formats fence and 13 of the datapath's
rest lie outside their boxes, most of them across the edge between a spine band and the middle rows
or the strip's top edge, by part of a row, and a few of the rest's in gap 3. The
place stage legalizes them and drops the fences.

Pins
----

=====================  =====================================  ======  ============================================  =====
Group                  Ports                                  Edge    Place                                         Layer
=====================  =====================================  ======  ============================================  =====
key                    ``key_data[143:0]``, ``key_valid``     west    evenly from y = 11 to 191.8, the format id    M4
                                                                      (``key_data[143:140]``) lowest, next to the
                                                                      key formats, ``key_valid`` highest
result                 ``res_*``                              east    evenly from y = 11 to 191.8                   M4
scan chains            ``scan_in``, ``scan_out`` of a         south   under the column's west end, x + 2 to x + 20  M5
                       column's two ways
clocks, resets, test   ``clk``, ``hclk``, ``hresetn``,        south   ``clk`` at x = 289.17, the middle of the      M5
                       ``rst_n``, ``test_mode``, ``scan_en``          edge, below the middle gap; the others
                                                                      within 4 um of it
AHB-Lite control       ``ahb_*`` but the data                 south   from x = 315.2 to 329.2, east of column 2's   M5
                                                                      scan pins, near the AHB slave
AHB-Lite data          ``ahb_hwdata``, ``ahb_hrdata``         south   bits 4s to 4s+3 of both under the datapath's  M5
                                                                      slice s, which holds their lane pairs
TAP                    ``tck``, ``trst_n``, ``tap_*``         south   from x = 231.2 to 237.2, next to the TAP      M5
=====================  =====================================  ======  ============================================  =====

Keep-outs and layers
--------------------

* Each partition has a halo of 0.54 um (two rows) in which the rows are cut. The
  global router's gcells are 0.57 um, and every partition edge lies 0.01 to
  0.51 um into the gcell that it cuts, counted from the side of the top's cells,
  so no top cell's pin falls in such a gcell. There the router has no track on
  the layers that the partition blocks: with a halo of one row, one cell's pin
  in such a gcell left an overflow of one track (run top-13).
* Signals route on M2 to M7, clocks on M4 to M7 (see "Routing over the partitions").
* M8 and M9 carry only the supply.

Power grid
----------

The grid is sized in :doc:`plan` ("Power") for the path along which sign-off loads
it, from the bumps to each partition's vertical centre line.

* Bumps stand at 50 um pitch over the whole block, 12 columns by 4 rows from
  (14.17, 21.39) um, VDD and VSS alternating along both axes.
* M9 straps run north-south and M8 straps east-west, 2 um wide, in VDD and VSS
  pairs 1 um apart: on M9 every 7.896 um with a pair centred on each partition's
  centre line, on M8 every 7.2 um with a pair centred on the spine.
* M7 straps, 0.544 um wide, run north-south in VDD and VSS pairs 0.8 um apart,
  every 11.844 um with one pair on each partition's centre line, so every vertical
  channel holds a pair at its middle. They land on the partitions' M6 straps,
  which are the partitions' supply pins.
* The channels have M1 and M2 rails on their rows. M3 straps, 0.162 um wide with
  VDD and VSS alternating every 1.728 um, join the rails, and a pair of M6 straps,
  0.16 um wide and 2 um apart, joins the M3 straps to the M7 straps. The pairs
  repeat every 10.71 um, a ninth of the spine's height above the south edge, so one
  lies in the middle of the south strip and one in the middle of the spine, and the
  others remain as short pieces in the vertical channels. A via stack from every
  rail to every M7 strap, as until top-6, took a fifth to a third of the horizontal
  channels' M4 tracks and over half of their M6 tracks from long wires.
  ``runs/top-rails.rst`` compares the channel grids' static drop.
* The M6 to M7 vias are arrays at 78 nm cut pitch, on the partitions' straps and on
  the channels' pairs alike.
* Below M7 the grid keeps off the partitions. The channel straps end at the
  partition outlines, because blockages over the outlines hold them back while the
  grid is built, and only the vias onto the partitions' M6 straps stand inside.
* Each bump is modelled as four feed points, 4 um apart, on every strap of its net
  under the pad. ``power.tcl`` writes them to ``reports/power_sources.toml`` in the
  build folder, and sign-off reads the same points from
  ``signoff/htp_top.bumps.toml``. The floorplan stage stops when the two differ.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed layout and the flow's settings to
this floorplan and to the scan targets. It reads a DEF, with the LEFs that the
``Makefile`` exports, or the layout tool's database. ``make check`` runs it on the
level's globally placed DEF (``CHECK_STAGE=4_place`` for the legalized one)::

    make check BLOCK=htp_top

To see it fail, move the west edge's pins to the east edge of a copy of the DEF and
check that copy, which misses ``pin-sides`` and ``pin-spacing`` and ends with 1::

    sed 's/+ FIXED ( 42 /+ FIXED ( 578298 /' build/htp_top/3_global.def > /tmp/west_pins_east.def
    DESIGN=/tmp/west_pins_east.def make layout-script BLOCK=htp_top SCRIPT=scripts/check_floorplan.tcl

It prints one line per item and ends with 1 if any item is missed:

=====================  ===================================================================
Item                   Held to
=====================  ===================================================================
outline                the die of ``setup.tcl``
outline-ratio          top: width three times the height
utilization            partition: cells, taps and macros between 50% and 70% of the core,
                       as sign-off counts it (54% at the floorplan)
halo-rows              no row reaches into a macro's halo
keep-outs              no cell in a macro's halo
macro-orientation      every macro as ``macro_orients`` gives it
macro-stacks           partition: two stacks of two against the west and east edges,
                       pins facing the centre
partitions             top: way 2c below and way 2c+1 above the spine in column c, pin
                       edges facing the spine
channels               top: every region at most 10 um wide
region NAME            top: cells and taps at most 70% of the region's rows
fence NAME             every member of a fence inside it, and the cells in the fence at
                       most 70% of its rows
room EDGE              top: the fences leave room along the south edge and along the
                       west and east edges above the strip, filled at most 70%
pin-sides              partition: all pins on the north edge between the stacks; top:
                       key west, result east, all else south
pin-spacing            top: pins on one edge and layer at least the layer's spacing apart
clock-pin              top: ``clk`` within 1 um of the middle of the south edge
scan-flops             every flip-flop a scan flip-flop, but for ``scan_exempt``
off-chain              no scan flip-flop among ``scan_exempt_instances`` (the TAP and the
                       reset synchronizers)
chains, chain-balance  each ``scan_in[n]`` reaches ``scan_out[n]``, lengths within 2%
layer-settings         the flow's signal and clock layers against the limits' top layer
pin-layers             no pin above the top layer
signal-wires           no signal wire above the top layer, once nets are routed
corridor-blockage      partition: a routing blockage of M6 over the corridor and its
                       margin
corridor-wires         partition: no signal wire or via on M6 in the corridor, once
                       nets are routed
partition-abstract     top: the partition's abstract blocks M1 to M5 whole and M6 but
                       for one band along the edge away from its pins
over-partitions        top: no shape below M7 over a partition, but signal wires on M6
                       in a corridor that touch no pin of another net, and shapes on a
                       partition pin of their own net
supply-layers          the supply straps reach the limits' supply layer
=====================  ===================================================================

Global placement leaves cells off the rows, so until every cell stands on a row the
keep-outs and stray cells are printed as notes. Before the chains are stitched, the
chain item is a note too, and with ``CHAINS_EXPECTED=1`` it is a miss. At the top a
chain that passes a partition counts ``PARTITION_CHAIN_LENGTH`` flip-flops for it.
