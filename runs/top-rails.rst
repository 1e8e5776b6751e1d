Top: the channels' rails and lane pairs (top-7)
===============================================

Top-6 left 81,238 markers after detailed routing (``top-channels``), most of them
over the datapath's west lanes in the south strip, while global routing saw only
7,581 tracks of overflow there. This record follows what the detailed router met in
the strip, the changes that answer it and the run of the resulting commit, top-7 at
0aa5519. The trials ran on copies of the working tree with the routed partition of
way-4.

Causes
------

* **Via stacks of the rails.** The old grid joined every M1 and M2 rail to every M7
  strap it crossed with a stack of vias. By their pads each stack took one or two M4
  tracks and two or three M6 tracks (the M6 pad is 54 nm tall and wider than the
  spacing table's first width), so under every strap, every 6.912 um, a fifth to a
  third of the strip's M4 tracks and over half of its M6 tracks were closed to a wire
  that runs along the strip. The global router does not see these pads and counted
  the tracks as free.
* **Shorts at the strip's edges.** Most markers of the first trial below were shorts
  on M6 (37,450 of 72,093), and two thirds of those sat on the three or four M6 tracks
  nearest the strip's north edge and its south edge, where the detailed router
  stacked wires over one another between x = 340 and 480 um.
* **Buses through the hot stretch.** At x = 400 um 535 routed nets crossed the
  strip. By the register or port that drives them (followed back through buffers),
  the largest groups were the argument read-back (69 nets, each lane's argument bits
  to the read mux between the two halves of the lanes), the engine's operation data
  on its way to K2 (49), column 3's S1 copy of the key for the stash (37), the write
  data (27) and the read data, whose 32 pins stood west of the hot stretch and its
  register east of it.

Changes
-------

* **Rails joined on M3 and M6 (grid).** The rails have no stacks of their own: M3
  straps 0.162 um wide, the two nets alternating every 1.728 um, join the M1 rails,
  and one pair of 0.16 um M6 straps in each horizontal channel, and short pieces of
  them in the vertical channels every 10.71 um, joins the M3 straps to the M7
  straps. The M2 rails are gone, which gives the track over every row boundary to
  signals.
* **Lane pairs (floorplan).** Lanes i and i+32 hold bit i of every argument word but
  the format and ARG7 words, so they share a fence, with bit i of the AHB read data
  register. The read-back mux, the write data and the read data then stay within a
  pair, and the slices are fenced four pairs at a time, which keeps whole stash
  compare groups together.
* **AHB data pins (floorplan).** Write data and read data bit i leave the south
  edge under the slice of pair i; the AHB slave's control pins stay beside it.

Trials
------

Overflow, setup and cells are after repair on global routes. The routability
estimate is the layout tool's own: it routes a copy of the global-route database in
detail once and reports the markers left and the tracks asked for beyond 115% of
what detailed routing fills with ease (``tools/README.rst``). It takes about two
minutes against eight to fifteen for the detailed router, and two placements of the
same configuration (u and u2) differ by more than two to one in its marker count, so
only large steps in it count.

=====  ============================================  ========  ======  =======  ===========  ==========  ========
Trial  Change                                        Overflow  Setup   Cells    Estimate:    Estimate:   Router
                                                                (ps)             markers      tracks      markers
                                                                                              over 115%
=====  ============================================  ========  ======  =======  ===========  ==========  ========
top-6  (222a87f)                                     7,581     -109.2  31,453   --           --          81,238
p      rails joined on M3 and M6, M2 rails kept,     2,141     -141.1  32,614   --           --          78,467
       M3 straps 0.09 um every 3.456 um
q      p without M2 rails                            436       -29.6   31,814   93,658       25,481      72,093
r      q, read data pins over the datapath's rest    79        +79.2   31,202   42,567       22,219      57,498
s      r, argument read-back muxed in each lane      316       +68.3   31,164   92,086       23,897      --
       first (RTL)
u      q, lane pairs, data pins under their pairs    38        +41.7   30,796   74,855       16,874      50,094
u2     u, placement seed 2                           144       +74.1   29,871   31,071       13,507      --
v      u, two slices up gap 3                        54        +53.3   31,067   27,526       19,112      --
top-7  u, M3 straps 0.162 um every 1.728 um          30        -62.4   30,660   101,426      17,374      69,072
       (0aa5519)
w2     top-7, placement seed 2                       201       +42.0   30,470   --           --          156,960
=====  ============================================  ========  ======  =======  ===========  ==========  ========

Further trials on top-7's configuration, judged at global route alone:

=====  ============================================  ========  ======  =======  ===========  ==========
Trial  Change                                        Overflow  Setup   Cells    Estimate:    Estimate:
                                                                (ps)             markers      tracks
                                                                                              over 115%
=====  ============================================  ========  ======  =======  ===========  ==========
c1     formats' strip length cut to 0.8, their       88        -7.2    30,773   55,609       19,379
       spine bands kept over the whole length
c3     the engine's control in the lower half of     0         +69.8   31,494   32,280       14,177
       gap 2, the returned flags in its upper half
c3s2   c3, placement seed 2                          0         +75.6   30,791   88,406       16,382
c4     c3, formats' strip length kept                0         -26.9   30,960   35,186       16,040
g1     c3, the global router's capacity in the       29,317    +20.2   31,423   30,827       14,883
       strip east of x = 240 um cut by 30% on M2
       and 25% on M4 and M6
h1     c3, every other slice in the spine's bands    20,096    -416.2  34,085   214,986      88,061
       over its neighbour, none split
h1s2   h1, placement seed 2                          45,163    -223.3  31,732   228,120      94,229
=====  ============================================  ========  ======  =======  ===========  ==========

None of c1 to g1 stands out of the spread between two seeds of one configuration,
so none was kept. Cutting the global router's capacity in the strip did not move nets
into the spine; it only showed the overflow. Whole slices in the spine's bands
crowded the spine over the datapath, where the partitions' pins, S1 and the column
merges already take the middle rows, far beyond what the strip had been.

"--" marks a figure not taken. The router stopped by itself after one to four rounds
in every trial, judging that the layout would not close; trial p was stopped by hand
after eight rounds. Trial s was not kept: with pairs the read-back mux lies within
each pair anyway, and the RTL stays as it was. Trial v moved the crowding from the
strip into the mouth of gap 3, where 11,657 of its estimated markers lie.

IR drop of the grids
--------------------

The grid change trades rail resistance for tracks. The top's static drop is sign-off's
to judge, and its power run has not yet read a routed top (``signoff/pending``), so
the grids were compared by a static IR analysis of the layout tool (OpenROAD's
analyze_power_grid at the typical corner, fed at the bumps' feed points), run by hand
and not kept, on one placed layout (q after its clock tree) with each grid built in
its place:

=====================================================  ==========  ==========
Grid                                                   VDD worst   VSS worst
=====================================================  ==========  ==========
Stacks at every rail (top-6)                           1.89%       1.33%
M1 and M2 rails, M3 0.09 um every 3.456 um (p)         3.00%       3.17%
M1 rails, M3 0.09 um every 3.456 um (q)                3.35%       3.55%
M1 rails, M3 0.162 um every 3.456 um                   2.43%       2.45%
M1 rails, M3 0.162 um every 3.456 um, two M6 pairs     2.09%       2.00%
M1 rails, M3 0.162 um every 1.728 um (top-7)           1.84%       1.70%
M1 rails, M3 0.162 um every 1.728 um, two M6 pairs     1.51%       1.32%
=====================================================  ==========  ==========

The drops are the analysis's own, with the cells' powers of its default activity,
and are no measure of sign-off's figure; they only rank the grids. The worst cells of
q stood in the strip's top rows, farthest from the M6 pair. The commit takes the
denser M3 straps and one M6 pair, whose drop is that of the old grid, and keeps the
strip's M6 tracks.

Top-7: the commit through detailed routing
------------------------------------------

=============================  ============  ============
Figure                         top-6         top-7
=============================  ============  ============
Setup after the clock tree     +19.2 ps      +19.9 ps
Hold at FF after the tree      +3.8 ps       +7.1 ps
Overflow, global route         7,581         30
Setup on global routes         -109.2 ps     -62.4 ps
Cells after repair             31,453        30,660
Router markers                 81,238        69,072
Setup, routed and extracted    -95.0 ps      -31.8 ps
Hold at FF, same               -101.9 ps     +7.7 ps
=============================  ============  ============

The last two rows come from a layout with shorts. Of the router's markers 28,819 are
shorts on M6 and 5,291 and 5,273 shorts on M2 and M4; the worst place is the strip's
top edge at the mouth of gap 3 (x = 425 to 428 um), where more nets than tracks meet.

Top-8: the grid's vias mended
-----------------------------

Sign-off's DRC of top-7 (:doc:`signoff-top-third`) found the new grid at fault in
two places. The M6 to M7 via arrays over the M6 strap pairs, two rows of cuts 66 nm
apart, broke the spacing of V6 cuts with many neighbours 8,929 times in the windows
that the deck checked, over both pairs in the strip and in the spine. The M1 to M3
vias at the rails had M2 pads no longer than their cuts, and 236 of them broke the V1
corner spacing to the cells' own vias, which needs an M2 end cap on one side.

Commit 7432e55 gives the M6 to M7 vias the partitions' sparse arrays (two by two
cuts, 0.34 um by 0.08 um apart) and brings the M2 rails back, so the rails' V1 and V2
arrays lie on continuous M2 again. Top-8 is its run:

=============================  ============  ============
Figure                         top-7         top-8
=============================  ============  ============
Setup after the clock tree     +19.9 ps      +46.0 ps
Hold at FF after the tree      +7.1 ps      +8.4 ps
Overflow, global route         30            199
Setup on global routes         -62.4 ps      +85.8 ps
Estimate: markers              101,426       60,483
Estimate: tracks over 115%     17,374        23,881
Cells after repair             30,660        29,760
Router markers                 69,072        69,206
Setup, routed and extracted    -31.8 ps      +46.9 ps
Hold at FF, same               +7.7 ps       +8.3 ps
=============================  ============  ============

The M2 rails cost the tracks over the row boundaries again, and the detailed router's
count did not move. The timing figures differ by placement as much as by the grid.

What is left
------------

* The same floorplan ends between 50,094 and 156,960 markers with the placement
  seed and the grid's M3 pitch, and 69,206 with top-8's grid, so the strip between x = 320 and 480 um still asks
  for about 40% more than the detailed router can give (the estimate's tightest
  gcells ask for 141% to 148%). The buses that still cross it are the engine's
  operation data to K2 (58 nets at x = 400 um after placement), the engine's current
  action (25), the entries' gated clocks (18) and the argument words that stay in the
  datapath's rest.
* The global router's overflow no longer tells anything about the strip: it fell from
  7,581 to 30 tracks while the markers fell by 15%. Candidates are to be judged by
  the routability estimate over two or more placement seeds and then by the detailed
  router.
