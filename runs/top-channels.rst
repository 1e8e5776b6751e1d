Top: the channels' load (top-6)
================================

Top-5 overflowed global routing by 45,285 tracks (``top-first-route``). This record
follows the causes that the placed layouts showed and the changes that answer them,
each judged at global route on the routed partition's views, and then the run of the
resulting commit through detailed routing. The trials ran on the working tree
before the commit; each row says what it changed against the row it names.

How the load was read
---------------------

Two measures were taken on each trial's layout after the clock tree, by scripts run
by hand and not kept in the repository:

* the nets that cross a given x within the south strip or the spine, each followed
  back through buffers to the register or pin that drives it, so that a bus shows as
  one group however repair cut it into segments;
* the cells' area over the rows of each 20 um of the strip and the spine.

The global router's own grid gives the capacity: across the strip's 9.99 um it counts
265, 214 and 161 tracks on M2, M4 and M6, nearly their nominal number (top-5's global
route, at x = 350 um), so it does not discount the rails' via stacks to the M7
straps. A channel that the global router fills is therefore already past what the
detailed router finds there.

Causes
------

In top-5, after the clock tree, 595 nets crossed the strip at x = 350 um and 695 the
spine at column 3's S1 registers (x = 462 um), against about 640 horizontal tracks
that the global router counts across either channel. In top-6 the same cuts carry
371 and 378 nets; of the strip's cuts measured the busiest, 408 nets, lies at x = 405 um.

* **Candidates.** S3 took the four ways 4 to 7 one by one, so the candidates of ways 4
  and 5, 2 x 78 nets, ran from column 2's pins along the spine to S3, past column 3's
  S1 registers, beside the key to column 3 (126), S2's result to E1 (80) and S3's
  action back west to the engine's return OR (64). Ways 0 and 1 ran to S2 the same way.
* **Datapath.** Placement ordered the stash's bits by the structure that synthesis
  gave its 112-bit key compare, which pairs bits freely, and not by the engine's entry
  registers, operation data and the AHB argument words, which load and read the stash
  bit for bit. Those buses crossed the datapath.
* **Fences after global placement.** A fence keeps out every cell that is not its
  member, and the buffers that repair adds are members of none. With the whole strip
  fenced they were legalized outside it: a stash bit's load buffers ran from x = 300 um
  out to gap 1, up to the spine and back down to x = 431 um.
* **Crosstalk repair.** Once buffers could stand near their nets, repair on global
  routes put 22,936 buffers on 16,824 nets against switching neighbours
  over and into the partitions, which no limit of sign-off asks for.
* **The strip's fill.** With the above mended the strip's rows were 60% to 71% filled
  with cells and the spine's 2% to 21%; the overflow sat where the strip was fullest.

Changes
-------

* **Column merge (RTL).** ``htp_cand_merge`` merges each column's two ways first, way
  2c ahead of way 2c+1, and S2 and S3 take one candidate per column. The function is
  unchanged: a Yosys equivalence run (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``, registers matched by name) proved the module equal to that of
  commit 10bcb69, and failed on a copy whose merge picks the wrong way when both hit.
  The floorplan fences the logic that only a column's candidate pins feed (96 cells for
  column 0, 79 for column 2) over those pins; that of columns 1 and 3 lies in S2 and
  S3.
* **Stash compare by lanes (RTL).** ``htp_stash`` compares the key in 16 groups of
  four lanes, lane j being action bit j and key bits j and j+64, and keeps each
  group's partial match as a net of its own (``keep``), so that synthesis builds each
  group from its own bits. Proved equal to the module of 10bcb69 the same way, and the
  proof failed on a copy that leaves out key bits 64 to 111.
* **Lanes (floorplan).** The datapath is fenced in 16 slices of four lanes, each with
  the stash entries', key copy's, read and hit registers' bits of its lanes, the
  engine's entry and operation data bits, and the argument bits that load them, the
  logic feeding only them, and the logic that only they feed (the group compares). The
  registers of no lane sit in a fence between the two halves.
* **Fences end with global placement (flow).** The place stage drops them.
* **No crosstalk repair (flow).** The top's repair keeps to slew, load, fanout and
  timing.
* **Spine bands (floorplan).** The spine's own units (S1, the merges, S2, S3) take its
  middle 13 rows; the 12 rows along each of its edges belong to the strip's fences
  named in ``spine_band_fences``, whose cells global placement may lift there.
* **Scan ends (flow).** Global placement can now put an inverter pair on a scan
  output's port path; the chain tracer passes inverters and counts them.

Trials at global route
----------------------

Overflow and cells are after repair on global routes; setup is the worst slack at the
slow corner, hold the worst at the fast corner, both on global-route estimates.

=====  ==================================================  =========  =========  =====  ========  =======  ======
Trial  Change                                              Overflow   Over       Die    Setup     Hold     Cells
                                                                      parts.     over   (ps)      (ps)
=====  ==================================================  =========  =========  =====  ========  =======  ======
top-5  (a627cf7)                                           45,285     25,866     8.2%   -367.5    -86.6    33,536
a      column merge, lanes (the whole compare with the     --         --         43%    --        --       --
       rest), fences kept
b      a, fences dropped after global placement            --         --         19%    --        --       --
c0     b, compare by lane groups                           47,501     21,520     7.7%   -955.4    --       --
c      c0, no crosstalk repair                             22,317     14,051     4.4%   -101.8    +8.1     30,051
d      c, spine bands for formats, lanes and the rest,     31,690     22,266     6.5%   -136.2    +6.6     34,258
       placement density 0.45
e      c, spine bands for the formats                      8,170      2,457      1.3%   -132.5    +2.9     31,119
f      c, spine bands for formats, lanes and the rest      36,004     26,184     7.7%   -139.9    -4.0     33,619
g      c, spine bands for formats and the rest             7,581      2,497      1.3%   -109.2    +6.2     31,453
h      g, formats' strip length cut to 0.6                 37,770     27,302     8.3%   -167.8    +10.0    33,015
i      g, formats' strip length cut to 0.4                 20,698     13,218     4.7%   -76.2     +9.9     31,972
=====  ==================================================  =========  =========  =====  ========  =======  ======

Trials a and b were stopped after the first global route, whose share of the die
over capacity the table gives; c0 after its repair. "--" marks a figure that the
trial did not reach.

With the formats' and the rest's cells free to rise into the spine, the strip's fill
fell to 3% to 64% west of the engine and stayed at 55% to 72% over the lanes, the
spine's rose to 34% to 47% over the formats (g, after global route). The lanes did
not gain from bands: their registers and compares split between the two channels,
the stash entries' gated clocks with them, and hold repair added 3,100 to 3,742
buffers (d, f). Trials h and i, which gave the formats less of the strip, and d,
which lowered the density, came out worse, so the fill alone does not decide it; the
spread from c to i shows how much one placement differs from the next.

Trial g became commit 222a87f. A further trial on it (the formats' strip length cut
to 0.8, the datapath's rest given twice its share) overflowed by 6,869 tracks but
left 112,574 markers after the detailed router's second round, against 81,238, and was
not kept.

Top-6: the commit through detailed routing
------------------------------------------

``make final BLOCK=htp_top`` at commit 222a87f, with the overflow and marker limits
raised as for top-5, on the partition of way-4 (its final DEF, netlist and views are
byte for byte those of the earlier flow). Global route gave the same 7,581 tracks as
trial g.

=============================  ============  ============
Figure                         top-5         top-6
=============================  ============  ============
Cells, synthesis               19,295        19,015
Setup after the clock tree     +22.3 ps      +19.2 ps
Hold at FF after the tree      +8.4 ps       +3.8 ps
Overflow, global route         45,285        7,581
Over partitions                25,866        2,497
Setup on global routes         -367.5 ps     -109.2 ps
Cells after repair             33,536        31,453
Router markers                 227,527       81,238
=============================  ============  ============

The detailed router stopped after three rounds, judging that the layout would not
close. Of its 80,757 markers with a place, 59,541 lie in the strip, 49,569 of them
between x = 320 and 480 um over the west lanes and the datapath's rest; 18,313 lie in the spine, two thirds of them
over the formats' bands (x = 80 to 200 um) and above the lanes (x = 400 to 440 um). Shorts
(34,485) and end-of-line rules (34,403) make most of them, on M2, M4 and M6. The
global router sees the strip's tracks in full, so its 7,581 tracks understate what
the detailed router meets; by the count of rails, their via stacks to the M7 straps
take a quarter to a third of M4 and M6 for long wires (an estimate, not measured).

Hold repair put 1,354 buffers in after the tree and 1,706 on global routes. In the
final layout 988 of them stand in the west column, where K1, the byte muxes and K2
lie, and 1,959 in the strip; by the pins that they drive, 1,174 pad D inputs and 345
scan inputs, the others drive further hold buffers.

Next
----

* The strip over the west lanes still holds more wire than the detailed router finds:
  its cells fill 62% to 72% of the rows, and about 410 nets cross it. Fewer via stacks
  in the channels (the rails joined on M3 and only a few stacks a strap) would return
  most of the blocked M4 and M6 tracks; that needs a power-grid change and an IR
  judgement.
* The top's clock tree: flat timing (``runs/own-checks.rst``) finds the top's
  flip-flops clocked 377 to 578 ps after the port at SS, 200.6 ps apart, and hold
  misses of up to 104 ps in the key formats, whose cells now stand in both the strip
  and the spine. That skew also costs the 3,060 hold buffers.
* Two more global placements of the commit's configuration, with the placer's random
  seed set to 2 and 3 in a copy of the flow, overflowed by 7,555 and 8,620 tracks
  (1.3% and 1.6% of the die), so the configuration holds across seeds within about
  15%. The trials' differences from g are larger than that, but the detailed
  router's count moved the other way from the global router's in the trial after g;
  the next judgement should run candidates through detailed routing.
