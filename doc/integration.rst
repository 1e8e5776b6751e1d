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

``make final`` writes for each level the GDS, the DEF, the scan-inserted netlist,
the SDC and the SPEF of the routed layout; ``make abstract`` writes the partition's
LEF and one Liberty view for each corner. Each view is written in a session of
its own corner, from the partition's constraints without their driving cells,
so that no driver's delay is counted into its arcs. The views carry the
partition's clock insertion delay (about 170 ps at the slow corner), and the top's
clock tree reaches the partitions' ``clk`` pins about that much earlier than its own
registers.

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
