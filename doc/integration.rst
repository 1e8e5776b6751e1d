Integration notes
=================

Gifhorn-HTP is delivered as one hard macro, ``htp_top``, with the eight way
partitions inside it. The chip instances it once per match-action stage. These
notes give what the chip team needs beyond :doc:`interface`.

Placement and pins
------------------

* The outline is a rectangle three times as wide as tall (sizes in
  :doc:`floorplan`). The parser abuts the west edge, where the key ports are;
  the result ports are on the east edge; AHB-Lite, TAP, scan, clocks and
  resets are on the south edge, with ``clk`` at its middle.
* The macro uses M1 to M7 for signals. M8 and M9 carry power straps, and the
  chip's bumps at 50 um pitch land on M9 over the whole block.

Clocks and timing
-----------------

* ``clk`` at 943 ps in mission mode and BIST, 10 ns in scan; ``hclk`` at 2.5 ns;
  ``tck`` at 20 ns. The three are asynchronous to each other.
* Port budgets are counted from the mean clock arrival at the registers behind
  the ports: the key input may arrive 425 ps after the clock edge, the result
  is valid 380 ps before the next one, and AHB-Lite has 1.25 ns each way. Scan
  and TAP ports take 40% of their period.
* The result follows its key by exactly eleven cycles of ``clk``. There is no
  backpressure in either direction.

Resets
------

Each domain has its own active-low reset, which may be asserted at any time
and is released through a synchronizer inside the macro. The effect of each
reset alone is given in :doc:`interface`. After ``rst_n`` the table sweeps
itself for 256 cycles; software then writes key formats, layouts and hash
settings again, since ``rst_n`` clears them.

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
* Poll STATUS.busy after each command; read its result and the stash count when
  busy falls. A CMD write answered with ERROR did nothing.
* Choose a different seed and different bit selects for every way, so the ways
  spread keys differently.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/``. It first
brings each level up to date through its own targets (``make final`` and ``make
abstract``, the top with the partition's views), then copies or writes every view
from the final database, and runs the checks below. A view that is up to date is
not written again. A top routed with markers needs the limits it was built with
(``TOP_GROUTE_OVERFLOW_LIMIT``, ``TOP_ROUTE_VIOLATION_LIMIT``), or its stages are
redone.

===========  =================================================  ===================================================
View         Files, for ``htp_top`` and ``htp_way``              Made from
===========  =================================================  ===================================================
Layout       ``htp_top.gds``                                     final DEF merged with the cells' layouts; the top's
                                                                 GDS holds the partition's
Abstract     ``htp_top.lef``                                     final database, pins as placed, used layers blocked
Timing       ``htp_top_slow.lib``, ``_typical``, ``_fast``       final database and its parasitics, one session a corner
Netlist      ``htp_top.v``                                       final database, with the scan chains stitched
Parasitics   ``htp_top_slow.spef``, ``_typical``, ``_fast``      final database, one extraction a corner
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
* The partition's views carry its clock insertion delay (about 170 ps at the slow
  corner), and the top's clock tree reaches the partitions' ``clk`` pins about
  that much earlier than its own registers. The top's view gives ``clk`` 325 to
  431 ps of insertion delay at the slow corner and 202 to 294 ps at the fast one,
  from the earliest register to the latest. Port budgets count from the mean.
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
``P flop NAME CELL CLOCK``                                        element P, a scan flop (``SDFHx1`` drives
                                                                  only QN, so each inverts)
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
                 at zero slew against a flat run of the hand-off's netlists and   0.9 ns
                 parasitics in the views mode (setup and late clock-to-output at
                 SS, hold and early at FF)
``spef_*``       every SPEF net is a net of the netlist with the same instance    one load of a net dropped
                 pins and ports, and every net with two connections has one
``chains_*``     each chain's elements in order through the netlist's buffers     two flops swapped; the top's
                 and inverters, the partitions' chains and the inversion counts   chain 0 sent through ``u_way1``
===============  ===============================================================  =================================

An arc that promises more than the flat run gives, by over 5 ps and 2%, fails. A
tighter arc only costs the chip margin and is noted. Ports whose worst path ends
in an exception are not compared.

Index width
-----------

``res_index`` is 14 bits wide in this build (``SLOTS`` = 6), not the 13 bits of a
four-slot table; the width follows ``SLOTS`` in ``htp_pkg``. A way hit reports
``(way * 256 + row) * 6 + slot``, 0 to 12,287, and a stash hit the entry number
0 to 7 with ``res_stash`` set.

Production test
---------------

* Scan: sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
  100 MHz on ``clk`` with ``test_mode`` and ``scan_en`` high. Chain n runs through
  chain ``n mod 2`` of partition ``u_way(n/2)`` (1,697 flops, ending in a lockup
  latch) and then 474 or 475 of the top's flops, 2,171 or 2,172 in all; one
  chain enters the AHB slave's flops behind a lockup latch. The chain definitions
  (``htp_top.chains`` and ``htp_way.chains``, written by the flow and traced again
  in the final layout) give every element in order, each chain's length and its
  number of inversions: a bit appears at ``scan_out[n]`` after ``length`` edges,
  inverted when the count is odd.
* Memory BIST from the TAP: shift MBIST_CTRL with start set, read MBIST_STAT at
  once (done 0), then after 19,000 ``clk`` cycles or more (done 1, no fail bit),
  then repeat with invert set (done 1, every fail bit set). A failing macro is
  macro ``m`` of way ``w`` for fail bit ``4w + m``. BIST overwrites the table,
  which is swept empty after every run.
