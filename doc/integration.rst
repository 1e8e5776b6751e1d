Integration notes
=================

Gifhorn-HTP is delivered as one hard macro, ``htp_top``, with the eight way
partitions (``htp_way``) inside it. The chip instances it once per match-action
stage, 64 times in all. These notes give what the chip team needs beyond
:doc:`interface`, which specifies the ports and registers.

The table below is of the run in which ``make signoff`` built commit a2c5dc3
from a clean checkout, with the layouts top-14 for the top and way-6 for the
partition. Figures further on name the layout they were measured on; those of
top-10 and way-5 come from the release 1.1 run (commit 07802f0), and a figure
marked "at sign-off" comes from that layout's sign-off. Both levels pass
sign-off, and the macro is signed off. The project's own steps that
follow in ``make signoff`` pass as well (the floorplan checks of both levels, flat
timing on each level's own parasitics and on one extraction of both levels, the
layout figures and the four netlist simulations), and so do the checks of the
hand-off views.

=================================  ===================  ===================
Result                             way-6                top-14
=================================  ===================  ===================
Sign-off                           PASS, 29 checks      PASS, 30 checks
Sign-off with the release bars     PASS, 29 checks      not run; mutants
                                   (241118e)            80% of 85%
Setup at SS                        +67.3 ps             +52.1 ps
Hold at FF                         +9.3 ps              +6.9 ps
Setup at SS, flat                  +62.2 ps             +52.3 ps
Hold at FF, flat                   +9.3 ps              +7.2 ps
Worst slew at SS (at most 320 ps)  221.0 ps             280.6 ps
Static IR drop, worse rail         0.34% (VDD, VSS)     1.14% (VSS)
Power at TT                        19.00 mW             164.76 mW
Routing violations                 0                    0
DRC markers beyond stock rules     0                    0
=================================  ===================  ===================

Every check that applies to a level ran. The frozen, rebuilt and faults checks have
nothing listed at either level, the kit has no antenna rules, and the partition has
no hardened block below it for the levels check. The record check compared the
figures with ``runs/signoff.csv`` and passed at both levels. The top's release bar
on mutants is met only with the extra benches (86.7%), not by the main bench alone
(80%), as the README lists. The flat rows time the top with its eight
partitions, and the partition's column gives the worst path inside them. DRC runs
the deck on a sample of windows (36 of the partition's 126 and 232 of the top's
1,160), and LVS traces metal and vias to the cells' pins, since the kit has no LVS
deck.

Slew is closed at the top. The ECO now makes the drivers of slow nets stronger
(run record "Slew at the top: stronger drivers in the ECO"), and no pin exceeds
the kit's 320 ps at SS, TT or FF in any mode.

Placement and pins
------------------

* The outline is 578.34 by 192.78 um (top-14 at sign-off), three times as wide as
  tall (sizes in :doc:`floorplan`). The parser abuts the west edge, where the key
  ports are. The result ports are on the east edge. AHB-Lite, TAP, scan, clocks
  and resets are on the south edge, with ``clk`` at its middle.
* The macro uses M1 to M7 for signals. M8 and M9 carry the supply grid, and the
  chip's bumps land on M9 (see `Power`_).

Ports and budgets
-----------------

Budgets count from the mean arrival of the port's clock at the macro's own
registers (see `Clocks`_). An input budget is the latest arrival after the clock
edge, and an output budget is how long before the next edge the output is valid.
Every minimum is zero. An input may therefore change at the edge itself, and an
output changes no earlier than the edge. The constraints assume a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output.

=============================================  ===  =====  =========================  =====================
Ports                                          Dir  Clock  ``func`` and ``mbist``     ``shift`` and ``tap``
=============================================  ===  =====  =========================  =====================
``key_valid``, ``key_data``                    in   clk    425 ps after the edge      idle
``res_*``                                      out  clk    valid 380 ps before        idle
``ahb_*`` inputs                               in   hclk   1.25 ns after the edge     idle
``ahb_*`` outputs                              out  hclk   valid 1.25 ns before       idle
``tap_tms``, ``tap_tdi``                       in   tck    8 ns after the edge        8 ns after the edge
``tap_tdo``                                    out  tck    valid 8 ns before          valid 8 ns before
``scan_in``                                    in   clk    idle                       4 ns after the edge
``scan_out``                                   out  clk    idle                       valid 4 ns before
``test_mode``, ``scan_en``                     in   clk    held at 0                  4 ns after the edge
``rst_n``                                      in   async  943 ps to the registers    10 ns
``hresetn``                                    in   async  2.5 ns to the registers    10 ns
``trst_n``                                     in   async  20 ns to the registers     20 ns
=============================================  ===  =====  =========================  =====================

An idle pin has no budget in that mode. Its path to or from the registers is
bounded by one core period and has no hold check, since the tester applies it well
ahead of the capture edge. ``tap_tdo`` leaves on the falling edge of ``tck`` and is
taken on the next rising edge. ``test_mode`` is set before the clocks start and
then held, and ``scan_en`` is set between patterns. The reset pins are
asynchronous and each is bounded by one period of its own clock. The bounds in
test are those of ``clk`` at 10 ns. ``hresetn`` resets the AHB slave, which runs
on ``clk`` in test. The sources are the constraints in ``constraints/htp_top`` and
the limits of ``signoff/htp_top.limits.toml``. Per-bit functions are in
:doc:`interface`, "Top ports".

``res_index`` is 14 bits wide in this build (``SLOTS`` = 6), not the 13 bits of a
four-slot table, because the width follows ``SLOTS`` in ``htp_pkg``. A way hit
reports ``(way * 256 + row) * 6 + slot``, 0 to 12,287, and a stash hit reports the
entry number 0 to 7 with ``res_stash`` set.

The result follows its key by exactly eleven cycles of ``clk``, and there is no
backpressure in either direction. The sign-off testbench measured 11 cycles and
a lookup in every cycle (top-10 at sign-off).

Clocks
------

==========  ==============  =============  ===========  ======================  =============================
Mode        ``test_mode``   ``scan_en``    ``clk``      Other clocks            Use
==========  ==============  =============  ===========  ======================  =============================
``func``    0               0              943 ps       hclk 2.5 ns, tck 20 ns  mission
``mbist``   0               0              943 ps       hclk 2.5 ns, tck 20 ns  memory BIST at speed
``shift``   1               1              10 ns        tck 20 ns, hclk low     scan shift
``tap``     1               free           10 ns        tck 20 ns, hclk low     scan capture, TAP
==========  ==============  =============  ===========  ======================  =============================

``clk``, ``hclk`` and ``tck`` are asynchronous to each other, and the chip times
no path between them. Every crossing inside the macro ends in a two-flop
synchronizer or in a held register that is copied only after a synchronized
request, and the macro's constraints bound each crossing to one core period.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock, with 5% OCV
derates.

The clock trees are inside the macro. The latencies below run from the clock port
to the clock pins of the registers, midway between the early and late derated
arrivals. The top's own registers and the partitions' macro pins come from the
top timed alone, and the partitions' registers from the top and its eight
partitions timed flat, both from the sign-off netlists and parasitics of the
release run (``make figures``). Sign-off's own means for the top's registers agree
with these rows within 0.2 ps.

========  ==================================  ========  ===============  ===============  =========
Clock     Registers                           Count     SS (ps)          FF (ps)          Skew SS
========  ==================================  ========  ===============  ===============  =========
``clk``   top's flip-flops                    7,279     345.7 to 377.3   210.6 to 235.2   31.6 ps
``clk``   partitions' flip-flops              27,152    333.3 to 375.2   200.7 to 237.8   41.9 ps
``clk``   partitions' SRAM macros             32        338.9 to 366.0   204.3 to 230.0   27.1 ps
``clk``   ``clk`` pins of the partitions      8         201.3 to 227.8   121.0 to 145.8   26.5 ps
``hclk``  AHB slave                           320       222.3 to 237.1   138.3 to 155.9   14.8 ps
``tck``   TAP                                 55        71.8 to 77.1     42.8 to 45.8     5.3 ps
========  ==================================  ========  ===============  ===============  =========

The mean arrivals that the port budgets count from are, at sign-off, 361.3 ps
(SS), 271.8 ps (TT) and 221.6 ps (FF) for ``clk``, 229.0, 176.2 and 146.4 ps for
``hclk``, and 76.7, 56.9 and 45.3 ps for ``tck``. The registers at the ports lie
within 15.5 ps of the mean for ``clk`` (242 registers), 8.0 ps for ``hclk`` (302)
and 0.4 ps for ``tck`` (10) at SS (top-10 at sign-off). A partition alone sees
``clk`` 149.0 to 164.2 ps after its pin at SS, with 15.2 ps of skew, and 158.4 ps
on average (way-5, the mean also at sign-off). The top's tree reaches the
partitions' pins about that much earlier than its own registers, so both levels'
registers see ``clk`` within 333 to 377 ps of the port at SS.

Resets
------

Each domain has its own active-low reset. It may be asserted at any time. The
domain's outputs take their reset values from the first rising edge of its clock
after the reset asserts; the AHB outputs at once. The reset is released through a
two-flop synchronizer inside the macro. In ``test_mode`` the synchronizers pass
the pin straight through. A reset affects only its own domain. What each one
clears is given in :doc:`interface`, "Resets". The testbench's ``resets`` run
applies each reset alone in mid-traffic and in the middle of a command, and makes
an access in the first cycle after it.

``rst_n``
  Keys are ignored until the second rising edge of ``clk`` after ``rst_n`` rises.
  A key presented in the next cycle is taken, and it misses because the table
  then sweeps itself for 256 cycles. The AHB slave keeps working, so registers
  can be read and ARG written at any time, but a CMD write is answered with
  ERROR until the sweep has ended and STATUS.ready reads 1. Because ``rst_n``
  clears the key formats, layouts, hash settings and the stash, software first
  writes the formats, layouts and hash settings again and then inserts the
  entries again. A BIST run is abandoned.
``hresetn``
  While ``hresetn`` is low the slave takes no transfer, drives ``ahb_hreadyout``
  high and ``ahb_hresp`` low. Transfers are ignored until the second rising edge
  of ``hclk`` after ``hresetn`` rises, and a transfer presented in the next cycle
  is taken. Lookups are not affected. Software first reads STATUS. When busy is
  set, a command that the core had copied is still running and completes
  normally, and software waits for busy to fall. A command that had not been
  copied is dropped. The ARG registers keep their values, so the command can be
  given again with a single CMD write (an INSERT that had completed then reports
  UPDATED, and a DELETE reports NOT_FOUND).
``trst_n``
  The TAP goes to Test-Logic-Reset with IDCODE selected, and ``tap_tdo`` reads 0.
  Hold ``tap_tms`` high while ``trst_n`` rises and for two more rising edges of
  ``tck``, so the controller stays in Test-Logic-Reset whichever edge the release
  meets. A BIST run already requested goes on, and its status can be read
  afterwards. The stored invert bit may be cleared, so it is written again with
  the next start. Nothing outside the TAP is affected.

Software rules
--------------

* Give INSERT and DELETE the extracted key: the bus bytes that the format
  selects, ANDed with its mask, zero above the key length. Give actions with
  zero bytes at and above the layout's action length.
* Keep every format's mask zero above its layout's key length, and place key and
  action fields of a layout so that they overlap neither each other nor the
  header.
* Write formats, layouts and hash settings only for formats that hold no entry.
  Clear the table (CLEAR) before changing a way's seed or bit selects.
* Poll STATUS.busy after each command, and read its result and the stash count
  when busy falls. A CMD write answered with ERROR did nothing.
* Choose a different seed and different bit selects for every way, so that the
  ways spread keys differently.

Power
-----

The macro has one supply, VDD and VSS at 0.7 V. Its grid is fed by a bump array
at 50 um pitch over the whole block, which the grid and the drop figures below
assume. The chip must place its bumps exactly there, or check the drop again.

* Bumps: 12 columns and 4 rows, 48 in all, 16 um pads. The array is centred on
  the macro, so bump (i, j) stands at x = 14.17 + 50 i um and y = 21.39 + 50 j um
  from the macro's lower left corner, with i from 0 to 11 and j from 0 to 3.
* Nets: VDD and VSS alternate along both axes. Bump (i, j) is VDD when i + j is
  even, so the south-west bump is VDD. Each net has 24 bumps.
* Landing: every pad covers one or two M9 straps of its own net (2 um wide, in
  pairs 1 um apart). Sign-off feeds each net at four points 4 um apart on every
  such strap, 160 points a net (``signoff/htp_top.bumps.toml``, written by the
  floorplan stage).

Sign-off's power runs at the typical corner on the activity of a testbench's
``workload`` run, and gives these currents at 0.7 V:

==========================  ==========  ===========  ==========================================================
Load                        Power       Per rail     Source
==========================  ==========  ===========  ==========================================================
one partition               25.19 mW    36.0 mA      way-5 at sign-off, at full rate; 12.04 mW of it in the
                                                     four macros
the top's own cells         9.48 mW     13.5 mA      top-10 at sign-off, over the whole ``workload`` run
macro                       211.02 mW   301.5 mA     top-10 at sign-off, the eight partitions at 25.19 mW
one bump                    --          12.6 mA      a net's current over its 24 bumps
==========================  ==========  ===========  ==========================================================

The partition's sign-off takes its power over the full-rate window of its own
testbench's ``workload`` run, from 2,199.1 to 4,461.3 ns, in which a key arrives in
every cycle for about 2,400 cycles. The top's sign-off counts each partition at
that figure. Its configuration names no window for the top's own cells, so they
are averaged over the whole ``workload`` run of the top's testbench (13.54 us), and
their power at full rate has not been measured.

Both figures rest on the SRAM's Liberty view, which gives about 3 mW a macro at
a read every cycle (2.69 pJ of clock energy a cycle and 0.13 mW of leakage). That
is the specification's estimate, and nothing is added to it.

The specification's 3% static drop per rail is shared between the levels,
because their drops add:

=========  =====  ========  ====================================  ====================================
Level      Share  Limit     VDD at sign-off                       VSS at sign-off
=========  =====  ========  ====================================  ====================================
top-10     2.5%   17.5 mV   1.29% (9.04 mV, at ``u_way1``)        1.28% (8.95 mV, at ``u_way6``)
way-5      0.5%   3.5 mV    0.34% (2.39 mV)                       0.40% (2.80 mV)
both       3.0%   21.0 mV   1.63% (11.43 mV)                      1.68% (11.75 mV)
=========  =====  ========  ====================================  ====================================

The top's figure is measured with sign-off's static analysis from the bumps'
feed points to the partitions' M6 straps, each partition loaded with its whole
current on its vertical centre line. The partition's is measured from its own M6
supply pins. The sum adds the worst node of each level, which is an upper bound.
Both are taken at the currents above, with the partitions at full rate and the
top's own cells below it. Because the drop scales with the load currents, the
top stays within its 2.5% while every load stays under 1.9 times its figure
above. The chip's own drop to the bumps comes on top of these figures.

Production test
---------------

Production test has two parts: full scan of the flip-flops in ``test_mode``, and
the memory BIST, which runs at speed in mission mode and is started and read
through the TAP.

Scan
~~~~

For scan the tester sets ``test_mode`` high before starting the clocks and holds
``hclk`` low. ``test_mode`` puts the AHB slave on ``clk``, passes the reset pins
straight to the registers and replaces each SRAM's read data with the test bypass
word, which is formed from the macro pins behind the BIST mux. ``scan_en`` high
shifts every chain at 100 MHz on ``clk``, and ``scan_en`` low gives a capture edge.
Clock gates take their test enable from ``scan_en``, so a capture observes every
functional enable.

There are sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain n
runs through chain ``n mod 2`` of partition ``u_way(n/2)`` (1,697 flip-flops, left
through a lockup latch) and then through 474 or 475 of the top's flip-flops, 2,171
or 2,172 in all. Chain 15 enters the AHB slave's flip-flops behind a lockup latch
of its own. The chain files (``htp_top.chains`` and ``htp_way.chains``, see
`Scan chains`_) give every element in order, each chain's length and its number
of inversions. A bit shifted in at ``scan_in[n]`` appears at ``scan_out[n]`` after
``length`` edges, inverted when the count of inversions is odd. In top-10 and
way-5 the counts equal the lengths, so chains 0 to 6 (2,172) pass a bit unchanged
and chains 7 to 15 (2,171) invert it.

The netlist benches check this on the final netlists (run records "The
project's own checks: first runs" and "Partition sign-off on its own bench"), and
each passes on those of the release run:

* ``scan-sim`` shifts every chain through in its length with the polarity of the
  chain file, 1,697 cycles in the partition and 2,171 or 2,172 at the top.
* ``capture-sim`` gives one capture edge and finds 826 flip-flops behind clock
  gates and behind both legs of the SRAM test bypass as the RTL gives them.
* The partition's ``bypass`` run reads through the test bypass and flushes both
  chains, on way-5's final netlist at sign-off.

Scan does not reach everything. The following are off the chains or are no
flip-flops, and are covered as the table gives:

==================================  ======  ==========================================================
Not on a chain                      Count   Covered by
==================================  ======  ==========================================================
SRAM macros                         32      the BIST (March C-, seven backgrounds); their address,
                                            data and enable inputs, both legs of the BIST mux and the
                                            comparator's read-data input by scan through the test
                                            bypass
TAP (``u_tap``)                     55      the BIST sequence below, which shifts IR and DR, reads
                                            IDCODE, and sees done and every fail bit at both values;
                                            of the TAP's three synchronizers into ``tck`` it
                                            exercises the start acknowledge and done, and it does
                                            not check running
reset synchronizers                 8       not covered; ``test_mode`` bypasses them, so scan
                                            controls the resets behind them, but no production step
                                            tests their own flip-flops (``u_core_reset``,
                                            ``u_result_reset``, and ``u_hreset_sync`` and
                                            ``u_core_reset_sync`` in the AHB slave)
clock gates                         162     scan capture, since their test enable is ``scan_en``
                                            (26 at the top, 17 in each partition)
==================================  ======  ==========================================================

The synchronizers into ``clk`` and ``hclk``, first stages included, are scan
flip-flops on the chains. In test every register but the TAP's runs on ``clk``,
so they shift and capture like any other. The BIST status path from the
partitions to the TAP is tested by the inverted BIST run, which must set every
fail bit.

Memory BIST
~~~~~~~~~~~

BIST runs in mission mode (``test_mode`` and ``scan_en`` low) with ``clk`` at
943 ps and ``tck`` at 20 ns, which is the ``mbist`` mode. The TAP is an IEEE
1149.1 controller with a 4-bit instruction register. Registers shift least
significant bit first, and :doc:`interface`, "Memory BIST", gives them in full.

===========  =======  ======  ===============================================================
Instruction  Code     Length  Use
===========  =======  ======  ===============================================================
IDCODE       4'b0010  32      reads 32'h1485_4001; selected after ``trst_n``
BYPASS       4'b1111  1       every code not listed
MBIST_CTRL   4'b1000  2       [0] start, [1] invert
MBIST_STAT   4'b1001  34      [0] done, [1] running, [33:2] fail bits, fail bit ``4w + m``
                              for macro ``m`` of way ``w``
===========  =======  ======  ===============================================================

A run of the eight engines is 17,920 memory operations and lasts under 19,000
``clk`` cycles. The production sequence is:

1. Read IDCODE. The BIST does not need it, but it tests the TAP's capture path.
2. Shift MBIST_CTRL with start 1 and invert 0, then read MBIST_STAT at once. Done
   must read 0.
3. After at least 19,000 ``clk`` cycles, read MBIST_STAT. Done must read 1 and no
   fail bit may be set.
4. Shift MBIST_CTRL with start 1 and invert 1, wait as before and read MBIST_STAT.
   Done must read 1 and every fail bit must be set.

Steps 2 to 4 took 41,909 ``clk`` cycles with TAP access in the final netlists of
the release run (``bist-sim``, and the ``bist`` run at sign-off), within the
specification's 50,000. A run overwrites the table, which is swept empty after
every run, and lookups miss during it. The testbench's ``bist`` run also plants a
coupling fault in every macro and sees every fail bit set by a normal run.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/``. It first
brings each level up to date through its own targets (``make final`` and ``make
abstract``, the top with the partition's views), then copies or writes every view
from the final database, and runs the checks below. A view that is up to date is
not written again. A top routed with markers needs the limits it was built with
(``TOP_GROUTE_OVERFLOW_LIMIT``, ``TOP_ROUTE_VIOLATION_LIMIT``), or its stages are
redone. The first build of the views came from way-4 and top-8 (run record
"Hand-off views: first build"). The views handed over now come from the release
1.1 run. ``make handoff`` wrote them in its build folder from the final databases of
way-5 and top-10 that sign-off judged, and every check below passes on them.

===========  =================================================  ===================================================
View         Files, for ``htp_top`` and ``htp_way``              Made from
===========  =================================================  ===================================================
Layout       ``htp_top.gds``                                     final DEF merged with the cells' layouts; the top's
                                                                 GDS holds the partition's
Abstract     ``htp_top.lef``                                     final database, pins as placed, used layers blocked
Timing       ``htp_top_slow.lib``, ``_typical``, ``_fast``       the top's: the whole block flat, both levels' netlists
                                                                 with one extraction of both levels' wires; the
                                                                 partition's: its final database and its parasitics;
                                                                 one session a corner
Netlist      ``htp_top.v``                                       final database, with the scan chains stitched
Parasitics   ``htp_top_slow.spef``, ``_typical``, ``_fast``      final DEF, extracted as sign-off extracts; the top
                                                                 adds ``htp_top_flat.spef``, both levels' wires
                                                                 extracted together
Constraints  ``htp_top_func.sdc``, ``_mbist``, ``_shift``,       the mode's sources, read with the parasitics of all
             ``_tap``                                            three corners and written out
Scan chains  ``htp_top.chains``                                  stitching, traced again in the final layout
===========  =================================================  ===================================================

Each level has the same set under its own name. Note the following about them:

* The timing views are written from each level's views mode, which is the flow's
  mode (``test_mode`` and ``scan_en`` free) without the driving cells at the
  inputs, since a driver would be counted into every arc. They hold mission and
  test arcs together and no clock uncertainty. Their setup and hold arcs carry the
  constraints' 5% derates and their clock-to-output arcs none, so the level above
  derates only the latter.
* When it writes a view, the layout tool leaves out exceptions given with ``-to``
  or ``-through``. The arcs from the reset pins, ``test_mode`` and ``scan_en``,
  and those to ``scan_out``, are therefore timed as single-cycle paths and are
  tighter than the constraints.
* The timing views carry the clock insertion delay from ``clk`` to the registers
  given under `Clocks`_. The partition's slow view gives 124 to 195 ps for its
  own tree, depending on the slew at its pin (way-5, release run). Port budgets
  count from the mean.
* The constraints are handed over as written files, not as the sources in
  ``constraints/``. The sources take their port budgets from the mean clock
  arrival at the block's own registers through procedures that sign-off provides,
  which are no part of the hand-off, and in a chip's session those would average
  over the chip's registers. A written file names its reference register, one near
  the mean at all three corners, and needs only the level's netlist. The reasons
  for each exception stay in the sources.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
  the same parasitics under the names of the corners they go with. The
  partition's file is read once for each of the eight instances.
* The top's corridor wires on M6 run over the partitions' M5, and its M7 wires
  over their M6. The per-level files see only their own level's wires;
  ``htp_top_flat.spef`` holds both levels in one file, with each partition's nets
  under its instance's name and each net across a partition's edge as one net
  under the top's name. A flat run of the block should read that file. The top's
  timing views are written from it, so they hold the coupling between the
  levels (run record "Flat timing across the levels").

Scan chains
~~~~~~~~~~~

The chain files that the flow writes serve as they are: they give every chain's
ports, length, elements in order and inversions, and the top's file refers to the
partition's chains instead of repeating them eight times. A line that starts with
``#`` is a comment.

================================================================  ==========================================
Line                                                              Meaning
================================================================  ==========================================
``chain N in scan_in[N] out scan_out[N] length L inversions I``   starts chain N, with L flops and I inverting
                                                                  stages from ``scan_in`` to ``scan_out``
``P flop NAME CELL CLOCK``                                        element P, a scan flop (the kit's ``SDFH``
                                                                  cells drive only QN, so each inverts);
                                                                  CLOCK ``clk/ahb`` marks the AHB slave's
                                                                  flops behind the clock mux
``P lockup NAME CELL CLOCK``                                      element P, a lockup latch, not counted in L
``P partition INSTANCE chain K length L inversions I``            element P, chain K of the partition
                                                                  instance, as its own file gives it
``end``                                                           ends the chain
================================================================  ==========================================

The value at a flop follows from the inverting stages between ``scan_in`` and its
``SI`` pin, which the netlist gives.

Checks
~~~~~~

Each view is checked against the layout it came from where sign-off does not
judge it already. Sign-off judges the GDS (drc, lvs), the partition's LEF at the
top (macros, lvs), the netlists (equiv, rtl) and the constraints' sources. Each
check below was seen to fail on the bad input in its last column.

===============  ===============================================================  =================================
Check            Compares                                                         Failed on
===============  ===============================================================  =================================
``lef_htp_top``  size, and every pin's direction, use, layers and rectangles,     ``key_valid`` moved 96 nm
                 with the final DEF
``liberty_*``    every LEF pin in each view; the arcs of every port that the      ``key_valid``'s setup arc
                 level's limits or configuration give a budget; those arcs with   dropped; ``res_valid`` 30 ps
                 the view's mean insertion delay against the budgets; each arc    faster; the key budget at
                 at zero slew against a flat run of the hand-off's netlists and   0.9 ns; the top's 1.0 views
                 parasitics in the views mode (setup and late clock-to-output at  against the merged flat run
                 SS, hold and early at FF), the top's on ``htp_top_flat.spef``
``spef_*``       every SPEF net is a net of the netlist with the same instance    one load of a net dropped
                 pins and ports, and every net with two connections has one
``chains_*``     each chain's elements in order through the netlist's buffers     two flops swapped; the top's
                 and inverters, the partitions' chains and the inversion counts   chain 0 sent through ``u_way1``
===============  ===============================================================  =================================

An arc that promises more than the flat run gives, by over 5 ps and 2%, fails. A
tighter arc only costs the chip margin and is noted. Ports whose worst path ends
in an exception are not compared.

The views of release 1.1 pass every check:

======================  ======================================================================  ======
Check                   Figures                                                                 Result
======================  ======================================================================  ======
``lef_htp_top``         357 pins and 3,879 shapes, size 578.34 by 192.78 um                     PASS
``liberty_htp_way``     218 pins, 1,736 budget checks (least room 17.2 ps, hold of              PASS
                        ``bc_data[8]`` at FF), 434 arcs, looser than flat by at most 1.8 ps
``liberty_htp_top``     355 pins, 1,404 budget checks (least room 10.8 ps, hold of              PASS
                        ``tap_tms`` at FF), 678 arcs, looser than flat by at most 0.3 ps
``spef_htp_way``        27,311 nets and 117,108 connections at each corner                      PASS
``spef_htp_top``        30,703 nets and 116,361 connections at each corner                      PASS
``chains_htp_way``      2 chains of 1,697 flops, 1,697 inversions each, 2 lockup latches        PASS
``chains_htp_top``      16 chains of 2,171 or 2,172 flops, 1 lockup latch of its own            PASS
======================  ======================================================================  ======

The top's hold arc of ``scan_en`` at FF is 139.9 ps, and the flat run on the
merged extraction gives the same (136.1 ps in both on the top's own
parasitics). It is set by the key ingress registers on ``clk``. The AHB slave's
registers, which ``clk`` reaches through the clock mux in test, need less
(-39.4 ps), and the check once took that path group's figure in place of the
worst of all (run record "Hand-off views", "The hold arc of scan_en").

Known limits
------------

* Keys whose ``{format, key}`` vectors differ by a multiple of the CRC-32C
  polynomial have equal CRCs in every way, whatever the seeds and bit selects.
  More than ``8 * used + 8`` such keys of one format (40 for a four-slot layout)
  cannot all be stored, and the insert that finds no room reports FULL and
  changes nothing. For random keys the chance is 2^-32 per pair.
* The engine uses only cycles without a key, so under a key in every cycle a
  command waits without limit.
* The SRAM macro (``fakeram_256x64``) has a Liberty view at the typical corner
  only. Every path into or out of a macro is therefore an estimate at SS and FF,
  and so are the arcs of the partition's timing views that pass through one.
  The power and static drop figures above rest on its power and are estimates
  too, as sign-off notes in the release run. The top's sign-off times the
  partitions through their timing views, and the flat timing reads the same
  SRAM view, so the paths through the macros are estimates at both levels.
* The top's M6 wires in a partition's corridor couple to the partition's M5
  wires below. Each level's sign-off extracts it alone and misses that coupling.
  The flat timing on one extraction of both levels passes in every mode:
  +69.4 ps setup (1.4 ps less than on each level's own parasitics), +4.8 ps hold,
  and a worst slew of 306.7 ps on a corridor net, 7.0 ps above its figure alone
  (:doc:`design_review`, F5). The timer grounds the couplings, so crosstalk as a
  delay change is not analysed.
* The extraction's capacitance depends on where a wire lies on the die: the
  partition alone, mirrored as the upper row lies or moved by 1.08 um, has 1.4%
  more capacitance in total, and single nets change by tens of percent. The
  upper row's copies in ``htp_top_flat.spef``, and the top's views written from
  it, carry that change; the partition's own SPEF carries its place at the
  origin (run record "Flat timing across the levels", "Position of the
  extraction").
* The top's own cells have not been measured at full rate (see `Power`_), so
  their share of the power and of the drop is below full rate.
