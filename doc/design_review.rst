Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second reading
of the plan and the requirements later added five cases (S1 to S5). Every
finding below was checked against the plan and the plan fixed, except R16,
which the requirements leave no fix for. Testbench runs are named by their
``+test`` argument (see :doc:`plan`, "Verification"), and "partition bench" runs
are those of the partition's own testbench.

Results at release 1.0 come from the release run, a clean rebuild by
``make signoff`` in a fresh clone at commit af443f8 (layouts way-5 and top-10).
Sign-off gives SIGNOFF PASS at both levels, and every step of the project's own
that follows it passes, from the floorplan checks to the four netlist
simulations. Each level was signed off a second time with the release bars,
again with SIGNOFF PASS at both. A run that
"passes on RTL and netlists" passed in sign-off's ``bench`` check and in its
``gatesim`` check on the synthesized and the final netlist, each from three
random starting states and from all ones.

=====  ========  ===========================================================  ===============================================================  ================================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by, and result at release 1.0
=====  ========  ===========================================================  ===============================================================  ================================================================
R1     high      Ways 4 to 7 went from P5 straight into E1 a cycle ahead of   S3 registers ways 4 to 7 in step with S2; E1 takes S2 ahead      ``ways``, with back-to-back lookups hitting each way in turn and
                 S2, so a key's result merged with the next key's candidate.  of S3.                                                           each result and its latency checked, passes on RTL and netlists.
R2     high      The commit of an eviction wrote the stash at the SRAM stage  Ordering rule: each change lands where lookups read that         ``moving``, with lookups of the moving key in every slot around
                 while lookups read the stash four stages earlier, so the     structure, in the operation's own slot.                          evictions and stash placements, passes on RTL and netlists.
                 moving key missed for four slots.
R3     high      A long-format entry evicted into a word of short-format      Victims only from words of the entry's own format; a word of     ``formats``, in which long-format keys hash onto filled
                 entries and destroyed three of them.                         another format is taken only when empty.                         short-format words and earlier keys must still hit, passes on
                                                                                                                                               RTL and netlists.
R4     medium    A full stash failed every later insert for ever.             Stash space checked only when an eviction is needed; drain       ``stash``, which fills the stash, deletes, inserts again, drains
                                                                              pass after every delete; occupancy in STATUS.                    the stash and reads the occupancy over AHB, passes on RTL and
                                                                                                                                               netlists.
R5     medium    At 5 slots, index 8,192 wrapped to 0 in 13 bits.             Index width ``$clog2(2048 * SLOTS)``: 14 bits at the six slots   ``ways`` and both seeds of ``random``, which check indexes
                                                                              of this build.                                                   against the model over every way, row range and slot, pass on
                                                                                                                                               RTL and netlists.
R6     high      Key formats, K1, K2 and the byte muxes filled 74% of the     Format table in the south strip; only the selected format        The floorplan check in ``make signoff`` finds the rows of
                 10 um west column before scan and repair.                    reaches the west column (registered at K1b since the first       top-10's west column 31.3% filled and those of the south strip
                                                                              top placement).                                                  63.6%, under its 70% limit.
R7     medium    The spine carried the key twice in its west half.            Broadcast east only, one S1 copy per column.                     Top-10's global route has no overflow, and sign-off times K2 to
                                                                                                                                               column 3 at +89.5 ps at SS.
R8     medium    A 2.2% top share of the IR drop was unsafe at 1.6 W/mm2.     Top 2.5%, partition 0.5%; bumps as spread feed points on wide    Sign-off's ``ir`` gives 0.34% (VDD) and 0.40% (VSS) in the
                                                                              M9 straps.                                                       partition against its 0.5%, and 1.29% and 1.28% at the top
                                                                                                                                               against its 2.5%. Both are estimates, as the SRAM's power is.
R9     medium    ``scan_en`` was constant in every mode, so its tree was      ``scan_en`` free in ``tap`` and in the flow's constraints.       Sign-off's ``sdc`` passes in every mode at both levels, and so
                 never timed.                                                                                                                  does ``slack`` in ``tap`` (hold +7.7 ps at the top and +9.6 ps
                                                                                                                                               in the partition, at FF). Sign-off's ``constrained`` check finds
                                                                                                                                               no reset or scan enable held at one value in every mode.
R10    high      A clock gate's test enable tied to ``test_mode`` hid an      Test enable from ``scan_en``.                                    ``make capture-sim`` on the partition's final netlist observes
                 enable stuck at 0.                                                                                                            826 flops, behind closed and open clock gates, with no mismatch.
                                                                                                                                               ``slack`` passes in ``shift`` and ``tap`` at both levels.
R11    high      The mission inputs of the SRAM BIST mux were unobservable.   Test bypass in ``htp_sram``; see S1 for where it taps.           The same capture simulation loads both legs of the SRAM's BIST
                                                                                                                                               mux through the bypass (413 flops observed in each, no
                                                                                                                                               mismatch). The SRAM-to-shifter path has +101.5 ps at SS, an
                                                                                                                                               estimate, since the SRAM's timing views are typical only.
R12    high      After ``rst_n`` SRAM entries survived, after BIST an all-    Sweep of zero headers after ``rst_n`` and after BIST; misses     ``resets`` and ``bist`` pass on RTL and netlists.
                 ones word could hit, lookups compared March data.            during sweep and BIST; commands refused until the sweep ends.
R13    medium    ``hresetn`` between two copies of a command gave an insert   Held data without reset, one copy of every field; four-phase     ``resets``, with pulses of each reset at several cycles of a
                 with action zero; AHB accepted commands after ``rst_n``.     handshake, core-in-reset flag set at once.                       command, passes on RTL and netlists.
R14    medium    A stuck fail-bit synchronizer passed a bad macro.            Inverted-expectation run and an early status read.               ``bist`` passes on RTL and netlists. ``make bist-sim`` passes it
                                                                                                                                               on the final netlists of both levels, with both BIST runs and
                                                                                                                                               the early status read in 41,909 cycles.
R15    medium    An entry (up to 176 bits) exceeded the 112-bit payload.      Key and action staged by separate operations.                    ``formats``, with 14-byte keys and 8-byte actions, passes on RTL
                                                                                                                                               and netlists.
R16    medium    Keys that differ by a multiple of the CRC polynomial share   None: the requirements fix a CRC hash with per-way seeds.        ``collide``, in which the 41st of 41 such keys reports FULL and
                 a row in every way; more than 40 cannot all be stored.       Listed as a known limit.                                         every earlier key still hits, passes on RTL and netlists.
S1     high      The test bypass tapped the mission inputs ahead of the BIST  Bypass word formed from the macro pins after the BIST mux;       Partition bench ``bypass`` passes on RTL and netlists. The
                 mux, so a stuck mission leg of the mux escaped scan and      the BIST comparator reads after the bypass mux.                  capture simulation of R11 finds no mismatch on either leg.
                 BIST.
S2     medium    March C- with one background misses bridges between bits     Seven backgrounds: solid, then groups of 1, 2, 4, 8, 16 and 32   Partition bench ``cell_faults``, with a bridge that only the
                 that always carry the same value.                            bits (17,920 operations).                                        32-bit background finds, passes on RTL and netlists. ``bist``
                                                                                                                                               takes 41,909 cycles for both runs, within the specification's
                                                                                                                                               50,000.
S3     medium    The asynchronously asserted core-in-reset flag fed the AHB   Two more ``hclk`` flip-flops before any use; CMD held in wait    ``resets`` passes on RTL and netlists. The top's ``crossings``
                 response logic directly.                                     states until the core answers or the flag selects ERROR.         check passes all 17 items, with the handshake's synchronizer and
                                                                                                                                               the reset synchronizers listed.
S4     medium    After ``rst_n`` alone, AHB accepted an insert during the     The core itself accepts or refuses each command at its copy,     ``resets``, in which CMD in the first cycles after ``rst_n``
                 sweep on a stale "not sweeping" status.                      and refuses during the sweep.                                    gets ERROR until the sweep ends, passes on RTL and netlists.
S5     medium    An insert whose eight words all hold another format had no   Specified: the entry goes straight to the stash and the insert   ``stash`` passes on RTL and netlists.
                 defined outcome.                                             succeeds; FULL only when the stash is full.
=====  ========  ===========================================================  ===============================================================  ================================================================

Runs on the layout
------------------

The findings whose test needs a layout were first run on the first pass to GDS
(partition way-4, top top-5) and then on each later top layout (see ``runs/``).
Their history and their state in the release run:

* R6: in top-5 the top's channels did not route (a global overflow of 45,285
  tracks), and the layouts of the old floorplan, top-6 to top-8 and their trials,
  left 50,000 to 157,000 router markers, mostly over the datapath. The corridor
  through each partition and the key formats kept to the south strip let top-9
  route with no marker. Top-10 routes with none as well, and the floorplan check
  finds the rows of its west column 31.3% filled and those of the south strip
  63.6%.
* R7: the broadcast runs east once. In top-5 the spine between columns 2 and 3
  also carried the candidates of ways 4 and 5, S2's result and S3's action, about
  700 nets at x = 462 um, and 378 in top-6 with each column's two ways merged at
  its pins. In top-10 global routing has no overflow and the detailed router
  leaves no marker, although the layout tool's estimate still puts its tightest
  place in the spine near x = 398 um (143%). K2 to column 3 has +89.5 ps at SS.
* R8: the partition's static drop was 0.42% on way-4 and is 0.40% on way-5 in the
  release run, under its 0.5%. The top's was first judged on top-7 and top-8, at
  12.39% and 12.35% with the grid fed at the die edge. Feed points at the bumps and the grid of
  :doc:`top-grid` brought it to 1.08% on top-8's layout, and it is 1.29% on
  top-10. Added per rail, the two levels come to 1.63% on VDD and 1.68% on VSS
  against the specification's 3%.
* R9: ``scan_en`` is free in ``tap``. ``slack`` and ``sdc`` passed in ``tap`` in the
  partition from the first pass. At the top ``sdc`` passed from top-7 and ``slack``
  in ``tap`` from top-8. In the release run both pass in every mode at both
  levels.
* R10, R11 and S1: ``make capture-sim`` shifts a state into the partition's chains,
  gives one capture edge and shifts it out. Behind a clock gate whose enable is 0 the
  register keeps its shifted value, and behind an open one it takes its input, so a
  stuck enable shows. The bypass words of both legs of the SRAM's BIST mux reach the
  registers behind them. In the release run 826 flops match, 413 in each of its two
  scenarios. With the gate's test enable moved to ``test_mode`` it failed on 164 of
  them (first pass).
* R14: ``make bist-sim`` runs both BIST runs and the early status read in the final
  netlists of both levels in 41,909 cycles, on top-5 to top-8 and in the release
  run.
* S3: the top's ``crossings`` check passes with the handshake's synchronizers
  listed, all 17 items in the release run.

Corridors and the top's grid
----------------------------

R17 to R20 were found in the plan of the corridors and the grid before the work
began. F1 to F7 were found by a reviewer who read only the requirements, the
specification and the change (the corridor, the floorplan and the track budget
at commit 6115490), looking for faults between the parts. Results are of the
release run (way-5 and top-10, commit af443f8). A figure of an earlier run
(top-8, top-9 or a corr trial) is named with its run, and stands where the
release run did not repeat the measurement.

=====  ========  ===========================================================  ===============================================================  ================================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by, and result at release 1.0
=====  ========  ===========================================================  ===============================================================  ================================================================
R17    high      An abstract of real shapes opened every partition layer to   The abstract blocks M1 to M5 whole and M6 outside the corridor;  ``make signoff`` runs the floorplan check on both final layouts,
                 the top (M5 over the SRAMs beside the read data), and ran    the top's channel straps stop at the partition outlines.         and ``partition-abstract`` and ``over-partitions`` pass on
                 the top's die-wide M3 and M6 straps into the partitions.                                                                      top-10. They were seen to fail on top-8 (no layer open) and on
                                                                                                                                               corr-2 (3,241 grid shapes in the corridors).
R18    high      A 25 um corridor held about 300 free M6 tracks against       Corridor of 38.88 um (509 free tracks), sized from the budget;   Budget in :doc:`floorplan`. Way-5 routes with no marker at
                 868 asked over the stash datapath, 94%.                      the partition must still route with it.                          +100.6 ps. Top-9's corridor carried at most 176 wires (35%), a
                                                                                                                                               count not repeated on top-10.
R19    high      Counting crossing nets gave 86% where the estimate asked     Acceptance by the estimate on two seeds, then the detailed       Top-10 routes with no marker, but no run meets the acceptance
                 141% to 148%; pins, via stacks and the corridor's own        router; the budget counts pins and via stacks.                   rule (open). Top-10's estimate predicts 13,761 violations and
                 stacks were left out.                                                                                                         143% at the tightest place, as top-9's did. Corr-2 and corr-2s2
                                                                                                                                               predicted 2,485 and 2,452 (123% and 121%).
R20    high      Wider M8 and M9 could not meet 2.5%: sign-off's partition    M7 pairs on every partition's centre line, M8 pairs every        Sign-off's ``ir`` on top-10 gives 1.29% on VDD and 1.28% on VSS
                 load enters on the centre line, and the M6 and M7 terms      7.2 um, dense V6 arrays, feed points at the bumps; budget in     (9.04 mV and 8.95 mV), with each partition at its own 25.19 mW.
                 alone came to 18 mV against 17.5 mV.                         :doc:`plan`, "Power".                                            Budget in :doc:`plan`, "Power". Top-8's layout with the new grid
                                                                                                                                               gave 1.08% and 1.07% (:doc:`top-grid`).
F1     high      The top's grid still ran its M6 strap pairs and V6 arrays    Blockages over the partitions on M1 to M6 while pdngen runs,     Top-10 has no router marker and ``over-partitions`` passes.
                 through every corridor (56 pieces); corr-2's 4,312 V6 cut    removed after it; the check lets supply shapes onto partition    Sign-off's DRC finds no marker beyond the 17 rules that stock
                 spacing faults were these.                                   pins of their net only.                                          blocks break, on 232 of the die's 1,160 windows. Corr-2 had
                                                                                                                                               4,312 V6 cut spacing faults.
F2     high      No run showed that the partition closes with the corridor,   The partition was run with the corridor before the top used it.  Way-5 has no router marker, +100.6 ps setup at SS and +9.6 ps
                 which takes M6 from half of the lower macros' data pins.     The smaller corridor proposed (17.28 um) was not taken, since    hold at FF, and gives SIGNOFF PASS, also with the release bars
                                                                              way-5 closes and the corridor keeps the strip at margin.         (``record`` passes all 18 items).
F3     medium    The abstract opened the band from the settings alone, so a   The abstract writer checks the database for the blockage and     ``corridor-blockage`` and ``corridor-wires`` pass on way-5 and
                 database without the blockage would get an open corridor;    for M6 wires in the band; ``over-partitions`` fails a corridor   ``over-partitions`` on top-10. The failing cases ran on earlier
                 a top wire on a partition strap passed the check; the band   wire on another net's pin; ``partition-abstract`` wants the      layouts only. The abstract writer failed on way-4's database and
                 was not tied to the edge away from the pins.                 band away from the pins; ``make signoff`` runs the check on      on a copy of way-5's with a planted M6 wire, ``over-partitions``
                                                                              both final layouts.                                              on a copy of top-9's DEF with one corridor wire moved onto a VSS
                                                                                                                                               strap.
F4     medium    The budget overstated free tracks (M2 on the rail, the       Capacities recounted; shares per layer and channel; M7 entries   Budget in :doc:`floorplan`, with the strip and corridor under
                 pair's spacing), pooled layers, left out M7 entries, and     counted; the unmet acceptance rule is written down.              80% and the spine at 75% to 89% over columns 2 and 3. Top-10
                 the acceptance rule was not met.                                                                                              routes there with no marker, but the acceptance rule is still
                                                                                                                                               unmet (open).
F5     medium    No view holds the coupling between the top's M6 wires in a   ``make flat-merged``, a step of ``make signoff``: the top with   Top-10 and way-5 pass on the merged extraction in every mode, in
                 corridor and the partition's M5 wires below.                 every partition copy laid in flat, extracted once as sign-off    the clean rebuild of release 1.1: +69.4 ps setup (-1.4 ps
                                                                              extracts, timed flat in every mode with the slew and             against each level's own parasitics), +4.8 ps hold, worst slew
                                                                              capacitance limits. The top's timing views are written from      306.7 ps (+7.0 ps, on a corridor net), paths within partitions
                                                                              the whole block flat on that extraction.                         -1.6 ps, all of it in the upper row, where the top has almost no
                                                                                                                                               corridor wire: the extraction's capacitance depends on position
                                                                                                                                               (the partition alone, mirrored, gains 1.36%), which
                                                                                                                                               ``scripts/rcx_position.py`` shows. The top's old views were up
                                                                                                                                               to 18.2 ps looser than the merged flat run, the new ones 0.3 ps
                                                                                                                                               (:doc:`flat-merged`).
F6     low       The partition's M4 and M6 tracks do not line up with the     The setup comment says so; the track counts allow for it.        Checked by reading, with no run of its own.
                 top's (6 nm lower row, 44 nm upper row).
F7     low       Text in the documents and scripts still described the old    Updated.                                                         Checked by reading.
                 abstract and checks.
=====  ========  ===========================================================  ===============================================================  ================================================================

Release 1.2 changed the partition's microarchitecture to lower its power at
full-rate lookups (:doc:`power`). The change was read by one fresh reviewer
with the specification, the plan, the requirements and the change alone. The
reviewer also ran a bench of its own in the simulator (kept outside the
repository) that drove the old and the new partition RTL side by side with one
random stream of lookups, probes, stage and commit operations, reads of slots 0
to 7, layout writes with wrapping and overlapping fields, klen 0 and 15, used 7,
resets and BIST holds, and compared every ``cand_*`` output, the BIST outputs and
the macro pins in every cycle: 327,586 cycles with 5,069 hits and no difference.
That run is two-state from zero and reached no March read. Results are those of
release 1.2's build (:doc:`signoff-release-1-2`): the clean rebuild at commit
9815a9e, with the top's ECO redone at 241118e.

=====  ========  ===========================================================  ===============================================================  ================================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by, and result at release 1.2
=====  ========  ===========================================================  ===============================================================  ================================================================
P1     note      A gated P4 register (aligned key, key, key mask, word,       None needed: each use of a gated register is masked by the       The partition bench (every run, ``layouts`` with fields that
                 offsets) holds stale data while its gate is shut; a use of   ungated format match, valid and in-use bits of the same cycle,   wrap and overlap among them) and the top bench pass on RTL and
                 it in that cycle would change a candidate.                   which equal the gate's enable one cycle on, or by the            netlists; the reviewer's differential run found no difference.
                                                                              operation; the upper halves are read only for klen above 7.
P2     risk      P4 to P5 is longer: compare, slot priority, the hit slot's   Kept, since it closes with margin; the plan's timing budget      The partition's worst setup path is now p4_key to cand_data,
                 action offset, then a five-level rotator into cand_data.     names the new stage.                                             +67.3 ps at SS (+100.6 ps at release 1.1, on the hash).
P3     risk      The gated registers have no reset and stay unknown after     None in the RTL: every control output is masked by a reset       ``make xcheck-sim`` (no control output unknown after the resets,
                 reset until the first candidate; so does the BIST's          register or by ``check``; the netlist's four-state run is the    every flop starting unknown) and sign-off's ``gatesim`` from
                 expected data until the first run.                           test.                                                            random and all-ones starts pass on the final netlists.
P4     note      Scan shift and capture through 18 new clock gates.           Every gate takes ``scan_en`` as its test enable.                 ``make scan-sim`` and ``make capture-sim`` pass on the final
                                                                                                                                               netlists; sign-off's hold in ``shift`` and ``tap`` passes.
P5     note      The BIST compare is isolated outside check cycles and its    ``check`` needs ``running`` in the cycle of the read, when the   The partition bench's ``bist`` and ``make bist-sim`` (41,909
                 expected data gated by ``running``.                          expected data load.                                              cycles, a planted fault in every macro) pass.
P6     risk      The clock gates' enables come from the macro outputs at P3,  Kept: the enable path is shorter than the aligner path.          Sign-off's ``slack`` passes its gating checks at every corner.
                 and a gate's setup counts at its clock pin, ahead of its
                 registers.
P7     risk      2,160 isolation cells stand behind the macro outputs, where  Kept: the partition places and routes with no overflow or        Way-6 routes with no marker; 53.5% utilization routed against
                 the hold buffers sit.                                        marker.                                                          59.2% at release 1.1 (the removed registers and aligners more
                                                                                                                                               than make up for them).
P8     note      The plan described aligned actions and named no isolation    Plan updated (stage table, wrappers, timing budget, units).      Checked by reading.
                 wrapper.
P9     note      At full rate with a filled table the word loads on most      None: the gate saves what the format leaves unused, and the      The power breakdown of way-6: the held word's registers draw
                 lookups, so most of the saving comes from the removed        breakdown records where the saving came from.                    0.27 mW (:doc:`power`).
                 aligners and registers.
P10    risk      The read of a slot's action offset for a read operation      None in the RTL, which stays frozen: P4's slot-exists bit        ``make formal`` proves on the RTL that after reset P4 never
                 indexes the six offsets by P4's slot, which can hold 6 or    guards the read, and it loads behind the word's gate in the      holds OP_READ_ACT with the bit set and a slot of 6 or more (PASS
                 7: past the end the RTL gives an unknown value and the       cycle that P4's slot takes the same slot, since a read at P3     in 11 s; it fails with the reset condition left out, and with
                 netlist some value, so the proof against the RTL has no      opens that gate. The equivalence proof reads this one listed     OP_READ_ACT taken out of the word gate's enable). With that,
                 answer while it takes every value of that unknown.           unknown as a don't-care; any other stops it.                     CI's equivalence proof of the partition's netlist through global
                                                                                                                                               placement passes in 7 s, where it had ended with no answer.
=====  ========  ===========================================================  ===============================================================  ================================================================

P10 was not among the reviewer's findings: CI's equivalence proof of release 1.2 found
it after the release build, and the proof on the RTL and the listed unknown
followed on the same RTL (commit f6a4d69).

T1 and T2 were not among the reviewers' findings either. They were found on the
released design after release 1.2, and mended in the top's RTL at commit
2c54b74 with the top laid out again as top-14 (:doc:`tap-update`).

=====  ========  ===========================================================  ===============================================================  ================================================================
ID     Severity  Failing case                                                 Fix, or reason for none                                          Covered by, and result at af4f35b
=====  ========  ===========================================================  ===============================================================  ================================================================
T1     high      The TAP updated the instruction, the invert bit and the      The three registers load on the falling edge of tck in           ``tap_update`` (in the ``ahb`` run) and ``tap_reset`` (in the
                 BIST start on the rising edge of tck that leaves Update-IR   Update-IR and Update-DR. A lookup taken less than 2 clk cycles   ``commands`` run) fail on the RTL before the fix and pass on RTL
                 and Update-DR, half a tck period after IEEE 1149.1's update  before that edge can now miss, which the interface states.       and netlists.
                 edge. Lookups hit and CMD writes were taken 5 to 8 clk
                 cycles after that edge, and a trst_n in the half period
                 cancelled the run.
T2     high      MBIST_STAT qualified the core's fail bits by the             The TAP shows a done and running pair only after it has held     ``bist_status`` (in the ``resets`` run) captures 2, 20 and 37 ns
                 synchronized done alone, so for up to two tck periods after  for four tck edges, and copies the fail bits at the first edge   after rst_n falls; it fails on the RTL before the fix and passes
                 rst_n fell a capture read done 1 with no fail bit, which is  of the synchronized done; the copy clears with the shown done.   on RTL and netlists. Sign-off's ``crossings`` passes with the
                 a pass.                                                                                                                       fail bits as a qualified crossing.
=====  ========  ===========================================================  ===============================================================  ================================================================
