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

With the floorplan below, the global route of the globally placed top still
finds up to about 510 nets across the strip between x = 320 and 400 um (the AHB
slave and the west end of the datapath, where the argument registers meet the
engine's entry registers), up to about 535 across the spine between x = 320 and
420 um (S2, S1 of column 2 and the candidates of columns 2 and 3) and about 635
at the west end of S1 of column 3. These places hold most of the remaining
overflow. Detailed routing has not been run on this floorplan.

South strip
-----------

The south strip holds, from west to east:

==========  ==================================================  ========  ========  ======================
Fence       Holds                                               Cells     Length    Box x (um)
                                                                (um2)     (um)
==========  ==================================================  ========  ========  ======================
formats     the 16 key formats, their read mux and K1b's        1,138     239.5     0 to 239.5
            format registers
tap         the TAP                                             34        10.6      239.5 to 250.1
engine      the insert engine's control and its operation       195       61.7      250.1 to 311.8
            registers
ahb         the AHB slave's control                             17        5.2       311.8 to 317.0
datapath    the stash with its key copy and read registers,     1,242     261.3     317.0 to 578.34
            the engine's entry registers, the AHB argument
            registers and the AHB read data register
==========  ==================================================  ========  ========  ======================

Cells are those of the synthesized netlist, before the scan flip-flops and
buffers. The strip is shared out in proportion to them, with 1.5 times the share
for the TAP, the engine and the AHB slave, whose control logic is wired more
densely than the register banks. That puts the fences at 49% of their rows after
synthesis and at about 61% after global placement (scan flip-flops and the
timing-driven buffers).

The order follows the buses:

==============================  ======  ===============================================
Bus                             Nets    Path
==============================  ======  ===============================================
selected format (K1b)           182     formats to the byte muxes in the west column
engine operation                134     engine to K2 in the west column, past the
                                        formats, whose mask it writes
format selects and write        75      engine to formats
stash read and write ports      370     inside the datapath
command arguments               261     inside the datapath, and to the engine next
                                        to it
argument read-back              256     inside the datapath
K2 key copy for the stash       116     down from the spine's broadcast on M7
returned candidates             117     down from the spine on M7
stash result                    68      up to the spine on M7
==============================  ======  ===============================================

The key formats lie next to the west column, so the selected format takes the
shortest way to the byte muxes. The engine sits between the formats and the
datapath, next to both. Its entry registers (current and victim key and action)
are fenced with the stash and the argument registers, and global placement lines
their bits up with the stash's, so the stash's two ports and the command
arguments, together over 600 nets, never leave the datapath. The AHB read data
register is fenced there too, so the read mux of the argument registers follows
their bits instead of drawing all 256 of them to the AHB slave. The BIST control
and the core reset synchronizer reach all eight partitions and are left to global
placement, which puts them in the lower gaps 1 and 2.

Each fence takes its registers and every combinational cell whose loads all lie
in the fence, so the read mux of the format table sits with the table and the
byte muxes with K2. The floorplan stops if a register that reads the format table
lies outside the formats fence, which would mean the table's output register is
not named as the script expects.

Other regions
-------------

==========  ============================================  =================================
Fence       Holds                                         Box
==========  ============================================  =================================
key         K1, K1b's key register, the byte muxes and    the west column above the south
            K2, with their logic                          strip
s1_0..3     each column's S1 registers                    spine over the column's ``bc_*``
                                                          pins
s2          S2                                            spine from column 1's ``cand_*``
                                                          pins to column 2's ``bc_*`` pins
s3          S3                                            spine from column 3's ``cand_*``
                                                          pins east
e1          E1                                            the east column, above the south
                                                          strip
==========  ============================================  =================================

After global placement the channels are filled as follows (cells and taps over
the rows, as the floorplan check counts them):

=============  ===========  ===========
Channel        Rows (um2)   Filled
=============  ===========  ===========
south strip    5,633        58%
spine          5,489        11%
west column    1,596        24%
gap 1          1,474        7%
gap 2          1,474        14%
gap 3          1,474        5%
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
