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
