Floorplan
=========

The top, ``htp_top``, is a rectangle of 578.34 x 192.78 um, three times as wide as
tall. It holds the eight way partitions in two rows of four and keeps its own logic
in channels of at most 10 um around and between them: a south strip under the
lower row, a spine between the rows, a column at each end and a gap between
neighbouring partitions. Nothing of the top lies over a partition except wires on
M7 and the supply straps on M8 and M9.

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

Routing in the channels
-----------------------

A partition's view blocks M1 to M6 over its whole area, so over a partition the top
has only M7, which runs north-south. East-west wires of the top run in the south
strip and the spine alone, and a vertical wire can cross a partition anywhere on
M7. We checked that the global router sees it so: it counts no horizontal track
over a partition, uses M7 across them (about 110 mm of M7 over the partitions in
the first trial) and applies no layer adjustment.

In a channel 9.99 um tall M2, M4 and M6 give 256, 208 and 156 tracks, 620 in all.
The rails on M1 and M2 and the via stacks from the rails to the M7 straps take
about a third of them, and the global router counts 20 to 29 horizontal tracks in
each 0.57 um of channel height, about 430 for the whole channel. Every net of the
top that crosses a given x in the south strip needs one of these 430 tracks, so
the order of the units along the strip is chosen to keep that count low. A net
that does not fit is routed over a partition, where it can only overflow.

``make groute`` routes the placed top globally and reports the overflow from the
router's own grid (see ``flow/README.rst``). With the floorplan below it finds about
12,000 tracks of overflow, with 2.5% of the die over capacity, against 71,000 tracks
and 11% before the room for buffers, the gap fences and the fenced selects. Over
four placements that differ only in their random seed the overflow lies between
9,800 and 13,100 tracks (1.9% to 2.8%). Most of what remains lies in three
places:

* the spine at the west end of each S1 fence (x = 175, 365 and 460 um), where the
  broadcast bus arrives, the S1 registers turn to their pins, and the candidates of
  the column before pass on their way to S2 or S3. The router detours some of these
  nets over the partitions, out on M7 and back, and their short horizontal steps
  there show as narrow bands of overflow across the partitions;
* the strip between x = 320 and 420 um, where the datapath's argument and entry
  registers meet the engine, and the nets that the strip cannot hold above it over
  column 2;
* the entry of the stash chain into gap 3.

Detailed routing has not been run on this floorplan.

South strip
-----------

The south strip holds, from west to east:

==========  ==================================================  ========  ========  ======================
Fence       Holds                                               Cells     Length    Box x (um)
                                                                (um2)     (um)
==========  ==================================================  ========  ========  ======================
formats     the 16 key formats, their read mux and K1b's        1,148     244.0     0 to 244.0
            format registers
tap         the TAP                                             34        10.7      244.0 to 254.7
engine      the insert engine's control and its operation       122       39.0      254.7 to 293.7
            registers but the operation data
ahb         the AHB slave's control                             17        5.3       293.7 to 299.0
datapath    the stash with its key copy and read registers,     1,315     279.4     299.0 to 578.34
            the engine's entry registers and operation data
            register, the AHB argument registers and the AHB
            read data register
==========  ==================================================  ========  ========  ======================

Cells are those of the synthesized netlist, before the scan flip-flops and
buffers. The strip is shared out in proportion to them, with 1.5 times the share
for the TAP, the engine and the AHB slave, whose control logic is wired more
densely than the register banks. Every fence leaves the two lowest rows of the strip
free (see "Room for buffers"). After global placement the formats and the datapath
fill 63% of their rows, the three control fences 35% to 39%.

The order follows the buses:

==============================  ======  ===============================================
Bus                             Nets    Path
==============================  ======  ===============================================
selected format (K1b)           182     formats to the byte muxes in the west column
engine operation                134     engine and the datapath's west end to K2 in
                                        the west column, past the formats, whose
                                        mask it writes
format selects and write        75      engine to formats
stash read and write ports      370     inside the datapath
command arguments               261     inside the datapath
argument read-back              256     inside the datapath
K2 key copy for the stash       116     down from the spine's broadcast on M7
returned candidates             117     down from the spine on M7 and in gap 2
stash result                    68      up gap 3 to the spine
==============================  ======  ===============================================

The key formats lie next to the west column, so the selected format takes the
shortest way to the byte muxes. The engine sits between the formats and the
datapath, next to both. Its entry registers (current and victim key and action)
are fenced with the stash and the argument registers, and global placement lines
their bits up with the stash's, so the stash's two ports and the command
arguments, together over 600 nets, never leave the datapath. The AHB read data
register is fenced there too, so the read mux of the argument registers follows
their bits instead of drawing all 256 of them to the AHB slave. The operation data
register goes with them as well. Its mux reads the current key, the current action
and the command arguments, and in the engine fence it drew all three buses, about
290 nets, across the crowded west end of the datapath, where only its own 112 bits
now cross. Moved back into the engine in a trial, the overflow rose from about
12,500 to about 19,800 tracks (the mean of four seeds each). The BIST control and
the core reset synchronizer reach all eight partitions and are left to global
placement, which puts them in the lower gaps 1 and 2.

Each fence takes its registers and every combinational cell whose loads all lie
in the fence, so the read mux of the format table sits with the table and the
byte muxes with K2. The floorplan stops if a register that reads the format table
lies outside the formats fence, which would mean the table's output register is
not named as the script expects.

Room for buffers
----------------

A fence keeps out every cell that is not its member. The buffers that port
buffering, repair and the clock tree add are members of no fence, and with the
whole strip and both end columns fenced they had nowhere to go near their loads:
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
s1_0..3     each column's S1 registers                    spine over the column's ``bc_*``
                                                          pins
s2          S2, with its selects                          spine from column 1's ``cand_*``
                                                          pins to column 2's ``bc_*`` pins
s3          S3, with its selects                          spine from column 3's ``cand_*``
                                                          pins to the east column
e1          E1, with its selects                          the east column above the south
                                                          strip, but the room at the edge
stash_0..3  one stage each of the stash result's delay    gap 3, a quarter of its height
            chain (action, entry and hit)                 each, stage 0 at the strip
ret         the engine's returned flags and their clock   the lower gap 2
            gate
==========  ============================================  =================================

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
the rows, as the floorplan check counts them):

=============  ===========  ===========
Channel        Rows (um2)   Filled
=============  ===========  ===========
south strip    5,633        59%
spine          5,489        11%
west column    1,596        25%
gap 1          1,474        6%
gap 2          1,474        7%
gap 3          1,474        10%
east column    1,577        4%
=============  ===========  ===========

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
AHB-Lite               ``ahb_*``                              south   from x = 315.2 to 359.2, east of column 2's   M5
                                                                      scan pins, under the AHB slave and the
                                                                      datapath's argument registers
TAP                    ``tck``, ``trst_n``, ``tap_*``         south   from x = 231.2 to 237.2, next to the TAP      M5
=====================  =====================================  ======  ============================================  =====

Keep-outs and layers
--------------------

* Each partition has a halo of 0.27 um (one row) in which the rows are cut, so no
  top cell touches a partition.
* Signals route on M2 to M7, clocks on M4 to M7 (see "Routing in the channels").
* M8 and M9 carry only the supply.

Power grid
----------

* Bumps stand at 50 um pitch over the whole block, 12 columns by 4 rows from
  (14.17, 21.39) um, VDD and VSS alternating along both axes.
* M9 straps run north-south and M8 straps east-west, 1.6 um wide, in VDD and VSS
  pairs whose centres are 8 um apart: one pair under every row and column of bumps
  and one halfway between, so each 16 um pad covers a strap of its own net.
* M7 straps, 0.544 um wide, run north-south every 6.912 um (VDD and VSS 3.456 um
  apart). Every vertical channel holds one of each, and they land on the
  partitions' M6 straps, which are the partitions' supply pins.
* The channels have M1 and M2 rails on their rows, joined to M7 by via stacks.
* Each bump is modelled as four feed points on its strap, 4 um apart under the
  pad. ``power.tcl`` writes them to ``reports/power_sources.toml`` in the build
  folder, in the form that sign-off's power sources take.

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
supply-layers          the supply straps reach the limits' supply layer
=====================  ===================================================================

Global placement leaves cells off the rows, so until every cell stands on a row the
keep-outs and stray cells are printed as notes. Before the chains are stitched, the
chain item is a note too, and with ``CHAINS_EXPECTED=1`` it is a miss. At the top a
chain that passes a partition counts ``PARTITION_CHAIN_LENGTH`` flip-flops for it.
