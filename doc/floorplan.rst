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

Regions
-------

The area estimate is taken from the synthesized netlist: each register with the
logic in its fan-in cone, scan flip-flops a quarter larger than the plain ones
(the TAP and the reset synchronizers stay plain), before buffering and the clock
tree. Rows are the placeable area after the 0.27 um halos.

============  ================================  ======  ==========================================  =========  =====  ========
Region        Box (um)                          Width   Holds                                       Cells um2  Rows   Estimate
============  ================================  ======  ==========================================  =========  =====  ========
south strip   (0, 0) to (578.34, 9.99)          9.99    key formats and their read mux, stash,      2,960      5,633  52%
                                                        insert engine, AHB slave, TAP and BIST
                                                        control
spine         (0, 96.39) to (578.34, 106.38)    9.99    S1 of each column, S2, S3, stash and flag   540        5,489  10%
                                                        delay lines, repeaters
west column   (0, 9.99) to (9.504, 192.78)      9.504   K1, byte muxes, K2                          300        1,596  19%
gaps 1 to 3   both rows between the columns     9.072   clock trunk, repeaters                      --         1,474  --
east column   (568.944, 9.99) to (578.34, top)  9.396   E1                                          40         1,577  3%
============  ================================  ======  ==========================================  =========  =====  ========

The key-format table alone (2,912 flip-flops) needs about 1,060 um2 as scan
flip-flops, which is why it sits in the south strip: in the west column it would
fill 73% of the rows before the byte muxes, and 85% with them. The top has 18,600 cells and
3,280 um2 after synthesis, 7,100 of them registers.

Fences
------

The registers of each unit are fenced into their region with placement regions
(inclusive: other cells may use the space too). Their logic and the buffers that
later steps add are not members and follow them by wire length. The south strip
fences are sized for their registers at half the rows, from the west end.

=========  ===========================================  ==========================================
Fence      Members                                      Box
=========  ===========================================  ==========================================
key        K1 and K2 registers                          the west column, above the south strip
formats    the 16 key formats and their clock gates     south strip from x = 0, sized by area
stash      the stash                                    south strip east of the formats, by area
control    insert engine, AHB slave, TAP, BIST          south strip east of the stash, by area
           control, reset synchronizers
s1_0..3    each column's S1 registers                   spine over the column's ``bc_*`` pins
s2         S2                                           spine from column 1's ``cand_*`` pins to
                                                        column 2's ``bc_*`` pins
s3         S3                                           spine from column 3's ``cand_*`` pins east
e1         E1                                           the east column, above the south strip
=========  ===========================================  ==========================================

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
AHB-Lite               ``ahb_*``                              south   under column 1, x + 24 to x + 125             M5
clocks, resets, test   ``clk``, ``hclk``, ``hresetn``,        south   ``clk`` at x = 289.17, the middle of the      M5
                       ``rst_n``, ``test_mode``, ``scan_en``          edge, below the middle gap; the others
                                                                      within 4 um of it
TAP                    ``tck``, ``trst_n``, ``tap_*``         south   under column 2, x + 24 to x + 32              M5
=====================  =====================================  ======  ============================================  =====

Keep-outs and layers
--------------------

* Each partition has a halo of 0.27 um (one row) in which the rows are cut, so no
  top cell touches a partition.
* Signals route on M2 to M7, clocks on M4 to M7. Over a partition only M7 is
  free, and M7 runs north-south, so every east-west net of the top runs in the
  south strip or the spine, on M2, M4 and M6.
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
``Makefile`` exports, or the layout tool's database, and runs from the project's
root::

    BLOCK=htp_top DESIGN=build/htp_top/3_global.def openroad -exit scripts/check_floorplan.tcl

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
fence NAME             every member of a fence inside it
pin-sides              partition: all pins on the north edge between the stacks; top:
                       key west, result east, all else south
clock-pin              top: ``clk`` within 1 um of the middle of the south edge
scan-flops             every flip-flop a scan flip-flop, but for ``scan_exempt``
off-chain              no scan flip-flop among ``scan_exempt_instances`` (the TAP)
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
