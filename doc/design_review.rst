Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second reading
of the plan and the requirements later added five cases (S1 to S5). Every
finding below was checked against the plan and the plan fixed, except R16,
which the requirements leave no fix for. Testbench runs are named by their
``+test`` argument (see :doc:`plan`, "Verification"); "partition bench" runs are
those of the partition's own testbench.

=====  ========  ===========================================================  ===============================================================  ==================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by
=====  ========  ===========================================================  ===============================================================  ==================================================
R1     high      Ways 4 to 7 went from P5 straight into E1 a cycle ahead of   S3 registers ways 4 to 7 in step with S2; E1 takes S2 ahead      ``ways``: back-to-back lookups hitting each way in
                 S2, so a key's result merged with the next key's candidate.  of S3.                                                           turn, each result and its latency checked
R2     high      The commit of an eviction wrote the stash at the SRAM stage  Ordering rule: each change lands where lookups read that         ``moving``: lookups of the moving key in every slot
                 while lookups read the stash four stages earlier, so the     structure, in the operation's own slot.                          around evictions and stash placements
                 moving key missed for four slots.
R3     high      A long-format entry evicted into a word of short-format      Victims only from words of the entry's own format; a word of     ``formats``: short-format words filled, long-format
                 entries and destroyed three of them.                         another format is taken only when empty.                         keys hashed onto them, earlier keys still hit
R4     medium    A full stash failed every later insert for ever.             Stash space checked only when an eviction is needed; drain       ``stash``: stash filled, deletes, inserts succeed,
                                                                              pass after every delete; occupancy in STATUS.                    stash drains, occupancy read over AHB
R5     medium    At 5 slots, index 8,192 wrapped to 0 in 13 bits.             Index width ``$clog2(2048 * SLOTS)``: 14 bits at the six slots   ``ways`` and ``random``: indexes against the model
                                                                              of this build.                                                   over every way, row range and slot
R6     high      Key formats, K1, K2 and the byte muxes filled 74% of the     Format table in the south strip; only the selected format        top placement, region utilization
                 10 um west column before scan and repair.                    reaches the west column (registered at K1b since the first       (``runs/top-first-global``)
                                                                              top placement).
R7     medium    The spine carried the key twice in its west half.            Broadcast east only, one S1 copy per column.                     top global route: overflow and the K2 to column 3
                                                                                                                                               slack
R8     medium    A 2.2% top share of the IR drop was unsafe at 1.6 W/mm2.     Top 2.5%, partition 0.5%; bumps as spread feed points on wide    sign-off ``ir`` at both levels (after routing)
                                                                              M9 straps.
R9     medium    ``scan_en`` was constant in every mode, so its tree was      ``scan_en`` free in ``tap`` and in the flow's constraints.       sign-off ``slack`` and ``sdc`` in ``tap``
                 never timed.
R10    high      A clock gate's test enable tied to ``test_mode`` hid an      Test enable from ``scan_en``.                                    scan capture simulation through a gated register
                 enable stuck at 0.                                                                                                            (after stitching); ``slack`` in ``shift``, ``tap``
R11    high      The mission inputs of the SRAM BIST mux were unobservable.   Test bypass in ``htp_sram``; see S1 for where it taps.           scan capture simulation through the bypass (after
                                                                                                                                               stitching); slack of the SRAM-to-shifter path
R12    high      After ``rst_n`` SRAM entries survived, after BIST an all-    Sweep of zero headers after ``rst_n`` and after BIST; misses     ``resets`` and ``bist``
                 ones word could hit, lookups compared March data.            during sweep and BIST; commands refused until the sweep ends.
R13    medium    ``hresetn`` between two copies of a command gave an insert   Held data without reset, one copy of every field; four-phase     ``resets``: pulses of each reset at several cycles
                 with action zero; AHB accepted commands after ``rst_n``.     handshake, core-in-reset flag set at once.                       of a command
R14    medium    A stuck fail-bit synchronizer passed a bad macro.            Inverted-expectation run and an early status read.               ``bist`` (RTL); netlist BIST simulation (after
                                                                                                                                               routing)
R15    medium    An entry (up to 176 bits) exceeded the 112-bit payload.      Key and action staged by separate operations.                    ``formats``: 14-byte keys with 8-byte actions
R16    medium    Keys that differ by a multiple of the CRC polynomial share   None: the requirements fix a CRC hash with per-way seeds.        ``collide``: 41 such keys, the 41st reports FULL
                 a row in every way; more than 40 cannot all be stored.       Listed as a known limit.                                         and every earlier key still hits
S1     high      The test bypass tapped the mission inputs ahead of the BIST  Bypass word formed from the macro pins after the BIST mux;       partition bench ``bypass``; scan capture simulation
                 mux, so a stuck mission leg of the mux escaped scan and      the BIST comparator reads after the bypass mux.                  (after stitching)
                 BIST.
S2     medium    March C- with one background misses bridges between bits     Seven backgrounds: solid, then groups of 1, 2, 4, 8, 16 and 32   partition bench ``cell_faults`` (a bridge found only
                 that always carry the same value.                            bits (17,920 operations).                                        by the 32-bit background); ``bist``: both runs
                                                                                                                                               within 50,000 cycles
S3     medium    The asynchronously asserted core-in-reset flag fed the AHB   Two more ``hclk`` flip-flops before any use; CMD held in wait    ``resets`` (RTL); crossing check after layout
                 response logic directly.                                     states until the core answers or the flag selects ERROR.
S4     medium    After ``rst_n`` alone, AHB accepted an insert during the     The core itself accepts or refuses each command at its copy,     ``resets``: CMD in the first cycles after ``rst_n``
                 sweep on a stale "not sweeping" status.                      and refuses during the sweep.                                    gets ERROR until the sweep ends
S5     medium    An insert whose eight words all hold another format had no   Specified: the entry goes straight to the stash and the insert   ``stash``
                 defined outcome.                                             succeeds; FULL only when the stash is full.
=====  ========  ===========================================================  ===============================================================  ==================================================

Runs on the layout
------------------

The findings whose test needs a layout were run on the first pass to GDS (partition
way-4, top top-5) and, for the top, again on top-6 (commit 222a87f) and top-7 (commit
0aa5519; see ``runs/``):

* R6: the south strip was 79% full and the west column held K1, K1b's copy and K2 at
  placement (``make figures``). In top-5 the top's channels as a whole did not route:
  global routing overflowed by 45,285 tracks. Top-6 lays the datapath out in lanes,
  lets the key formats and the datapath's rest rise into the spine's edge rows and
  drops the fences after global placement: 7,581 tracks, but the strip over the west
  lanes is still 62% to 72% filled and the detailed router leaves 81,238 markers
  (``runs/top-channels.rst``). Top-7 joins the channels' rails without a via stack
  at every rail and pairs the lanes: 69,072 markers, still mostly over the datapath
  (``runs/top-rails.rst``). Open.
* R7: the broadcast runs east once. In top-5 the spine between columns 2 and 3 also
  carried the candidates of ways 4 and 5, S2's result and S3's action, about 700 nets
  at x = 462 um; with each column's two ways merged at its pins 378 cross there
  in top-6, and the spine's global route is within capacity but for the rows above
  the lanes (x = 395 to 420 um). Open until the top routes.
* R8: the partition's static drop is 0.42% over its bench's full-rate window,
  under its 0.5%. The top's was not judged, since its layout has shorts. Top-7's
  grid of M3 and M6 straps has about the old grid's drop by the layout tool's own
  static analysis at the typical corner (1.84% and 1.70% against 1.89% and 1.33%,
  one placed layout), which only ranks the grids (``runs/top-rails.rst``).
* R9: ``slack`` and ``sdc`` pass in ``tap`` in the partition. At the top, first timed
  on top-7, ``sdc`` passes and so does ``slack`` in ``tap`` on top-8 (``scan_en`` is free
  there); its misses lie in ``func`` and ``mbist``.
* R10, R11 and S1: ``make capture-sim`` shifts a state into the partition's chains,
  gives one capture edge and shifts it out. Behind a clock gate whose enable is 0 the
  register keeps its shifted value, and behind an open one it takes its input, so a
  stuck enable shows; the bypass words of both legs of the SRAM's BIST mux reach the
  registers behind them. 826 flops match. With the gate's test enable moved to
  ``test_mode`` it fails on 164 of them.
* R14: ``make bist-sim`` runs both BIST runs and the early status read in the final
  netlists in 41,909 cycles.
* S3: the top's ``crossings`` check passes with the handshake's synchronizers listed.

Corridors and the top's grid
----------------------------

R17 to R20 were found in the plan of the corridors and the grid before the work
began. F1 to F7 were found by a reviewer who read only the requirements, the
specification and the change (the corridor, the floorplan and the track budget
at commit 6115490), looking for faults between the parts. Results are of top-9
(commit adf723d) and way-5 (commit 6115490) unless a row says otherwise.

=====  ========  ===========================================================  ===============================================================  ==================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by, and result
=====  ========  ===========================================================  ===============================================================  ==================================================
R17    high      An abstract of real shapes opened every partition layer to   The abstract blocks M1 to M5 whole and M6 outside the corridor;  ``make check``: ``partition-abstract`` and
                 the top (M5 over the SRAMs beside the read data), and ran    the top's channel straps stop at the partition outlines.         ``over-partitions`` pass on top-9; seen to fail on
                 the top's die-wide M3 and M6 straps into the partitions.                                                                      top-8 (no layer open) and on corr-2 (3,241 grid
                                                                                                                                               shapes in the corridors)
R18    high      A 25 um corridor held about 300 free M6 tracks against       Corridor of 38.88 um (509 free tracks), sized from the budget;   budget in :doc:`floorplan`; way-5 routes with no
                 868 asked over the stash datapath, 94%.                      the partition must still route with it.                          marker at +100.6 ps; top-9's corridor carries at
                                                                                                                                               most 176 wires (35%)
R19    high      Counting crossing nets gave 86% where the estimate asked     Acceptance by the estimate on two seeds, then the detailed       corr-2 and corr-2s2: 2,485 and 2,452 predicted,
                 141% to 148%; pins, via stacks and the corridor's own        router; the budget counts pins and via stacks.                   tightest 123% and 121%, above the 100% aimed at
                 stacks were left out.                                                                                                         (open); top-9 routes with no marker
R20    high      Wider M8 and M9 could not meet 2.5%: sign-off's partition    M7 pairs on every partition's centre line, M8 pairs every        sign-off ``ir`` on top-8's layout with the new grid:
                 load enters on the centre line, and the M6 and M7 terms      7.2 um, dense V6 arrays, feed points at the bumps; budget in     1.08% VDD, 1.07% VSS (:doc:`top-grid`); top-9's full
                 alone came to 18 mV against 17.5 mV.                         :doc:`plan`, "Power".                                            sign-off below
F1     high      The top's grid still ran its M6 strap pairs and V6 arrays    Blockages over the partitions on M1 to M6 while pdngen runs,     corr-2: 4,312 V6 cut spacing faults; top-9: 0
                 through every corridor (56 pieces); corr-2's 4,312 V6 cut    removed after it; the check lets supply shapes onto partition    router markers, ``over-partitions`` passes
                 spacing faults were these.                                   pins of their net only.
F2     high      No run showed that the partition closes with the corridor,   The partition was run with the corridor before the top used it.  way-5: no router marker, +100.6 ps setup, +9.6 ps
                 which takes M6 from half of the lower macros' data pins.     The smaller corridor proposed (17.28 um) was not taken, since    hold, every sign-off check passes but ``record``
                                                                              way-5 closes and the corridor keeps the strip at margin.         (figures of way-4)
F3     medium    The abstract opened the band from the settings alone, so a   The abstract writer checks the database for the blockage and     abstract writer fails on way-4's database and on a
                 database without the blockage would get an open corridor;    for M6 wires in the band; ``over-partitions`` fails a corridor   copy of way-5's with a planted M6 wire;
                 a top wire on a partition strap passed the check; the band   wire on another net's pin; ``partition-abstract`` wants the      ``over-partitions`` fails a copy of top-9's DEF with
                 was not tied to the edge away from the pins.                 band away from the pins; ``make signoff`` runs the check on      one corridor wire moved onto a VSS strap
                                                                              both final layouts.
F4     medium    The budget overstated free tracks (M2 on the rail, the       Capacities recounted; shares per layer and channel; M7 entries   budget in :doc:`floorplan`: strip and corridor
                 pair's spacing), pooled layers, left out M7 entries, and     counted; the unmet acceptance rule is written down.              under 80%, the spine 75% to 89% over columns 2 and
                 the acceptance rule was not met.                                                                                              3 (open; top-9 routes there)
F5     medium    No view holds the coupling between the top's M6 wires in a  None yet: the flat timing run reads each level's own             not run (open)
                 corridor and the partition's M5 wires below.                 parasitics; an extraction of the merged layout is needed.
F6     low       The partition's M4 and M6 tracks do not line up with the     The setup comment says so; the track counts allow for it.        read
                 top's (6 nm lower row, 44 nm upper row).
F7     low       Text in the documents and scripts still described the old    Updated.                                                         read
                 abstract and checks.
=====  ========  ===========================================================  ===============================================================  ==================================================
