Gifhorn-HTP specification
=========================

Gifhorn-HTP is the exact-match table of one match-action stage: a packed-entry
cuckoo hash table of up to 12,288 entries that takes a 144-bit key in every
cycle of a 943 ps clock and returns hit, a 14-bit entry index and 64 bits of
action data eleven cycles later. The switch ASIC places this hard macro 64 times, once
in each of the 16 stages of its four pipelines, so a test escape costs 64 times
over and production test is part of the design.

The ports, registers and commands are specified in :doc:`interface`. The
floorplan and its sizes are in :doc:`floorplan`, the findings of the design
review and what covers each in :doc:`design_review`, and the notes for chip
integration in :doc:`integration`.

Structure
---------

The table is built from eight identical way partitions and a top.

=============  ===========  ======  ===============  =======================
Level          Module       Copies  Planned cells    Macros
=============  ===========  ======  ===============  =======================
partition      ``htp_way``  8       27,000           4 x ``fakeram_256x64``
top            ``htp_top``  1       18,000 own       the eight partitions
=============  ===========  ======  ===============  =======================

Each partition reads its four 256 x 64 macros together as one 256-bit word.
A word holds a header and up to ``SLOTS`` entries (6 in this build). Entries
have variable width, keys of 1 to 14 bytes and actions of 0 to 8 bytes, laid out
by one of 16 word layouts held in flip-flops in every partition. The top
extracts the key, broadcasts it to all eight partitions, compares the stash,
picks the winner among the 32 candidate slots and the stash, and holds the
insert engine, the AHB-Lite slave, the TAP and the BIST control.

``SLOTS`` is a constant of the package ``htp_pkg`` and is never overridden
per instance. The specification allows 3 to 6; the index width is
``$clog2(2048 * SLOTS)``, 13 bits at 3 and 4 slots and 14 at 5 and 6.

Units
~~~~~

==================== ========= ==========================================================
Unit                 Level     Function
==================== ========= ==========================================================
``htp_key_ingress``  top       K1 and K2, key-format table, byte muxes, operation insert
``htp_stash``        top       eight stash entries and their compare at K2
``htp_move_engine``  top       commands, move chains, drain, sweeps, BIST hand-over
``htp_ahb_slave``    top       AHB-Lite registers and the command crossing
``htp_cand_merge``   top       S2, S3 and E1, winner and index
``htp_tap``          top       IEEE 1149.1 TAP with the MBIST data registers
``htp_bist_ctrl``    top       BIST start, run and status across the eight partitions
``htp_way``          partition one way
``htp_hash``         partition CRC-32C row hash with seed and bit selects
``htp_layout_table`` partition 16 word layouts
``htp_sram``         partition macro wrapper with BIST mux and test bypass
``htp_slot_align``   partition byte shifter of one slot's key
``htp_slot_compare`` partition masked compare of the slots
``htp_slot_select``  partition slot priority, free slot and victim flag, candidate data
``htp_word_update``  partition 256-bit holding register for read-modify-write
``htp_mbist``        partition March C- engine for the four macros
``htp_isolate``      both      operand isolation of a bus, kit AND cells
==================== ========= ==========================================================

The wrappers ``htp_sram``, ``htp_icg``, ``htp_isolate``, ``htp_sync``,
``htp_reset_sync``, ``htp_clk_mux`` and ``htp_lockup`` hold every memory, clock
gate, isolation gate, synchronizer, test clock mux and lockup latch, so the rest
of the RTL contains no kit cell.

Pipeline
--------

A key is captured at the west port by K1 and its result leaves the east port
from E1. Each stage holds one slot, valid or empty, and nothing stalls. The
latency is eleven cycles for every key, one inside the specification's bound of
twelve.

====  =================================================================  ====================
Edge  Stage                                                              Place
====  =================================================================  ====================
1     K1 input register; one-hot format flags beside the format table    top, west column and
                                                                         south strip
2     K1b selected key format beside the format table; key copy          top, south strip and
                                                                         west column
3     K2 extracted key and format, or an engine operation                top, west column
4     S1 broadcast register, one copy per column                         top, spine
5     P1 partition input register; stash key copy from column 3's S1     partition, spine edge;
                                                                         top, south strip
6     P2 row address and layout; stash match per entry, stash writes     partition; top
7     SRAM read or write; stash result                                   macros; top
8     P4 slot keys aligned by the byte shifters, and the word            partition, centre
9     P5 masked compare, slot priority, action cut, candidate register   partition, spine edge
10    S2 stash and ways 0 to 3, S3 ways 4 to 7, each column's two ways   top, spine
      merged first at the column's pins
11    E1 result register                                                 top, east column
====  =================================================================  ====================

The plan held two cycles in reserve against the bound of twelve. The first top
placement spent one of them on K1b: the format id of K1 selects the format at
the table in the south strip, and only the selected 182 bits travel to the byte
muxes in the west column, each trip with a cycle of its own (see
``runs/top-first-global``). The remaining cycle is held for a register on the
SRAM outputs or a split of compare and select. The broadcast runs east only, so
no spine segment carries the key twice. The stash takes its copy of the key
from the S1 register of column 3, the nearest to it, compares it against every
entry in the next cycle and registers the match of each entry, and its result is
delayed to S2, so the stash ranks ahead of every way.

The insert engine sends its operations down the same broadcast bus in slots
that carry no key. Every change it makes lands where lookups read that
structure, in the operation's own slot: the memories at edge 7 and the stash at
edge 6, the edge that closes the cycle in which lookups compare against it. A lookup therefore sees one
consistent table, and an entry that moves between a way and the stash is found
at every moment.

Timing budget
~~~~~~~~~~~~~

The clock period is 943 ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 28 ps setup uncertainty, so a flip-flop-to-flip-flop path has about
915 ps less setup and clock-to-output. The stages with most logic are these:

* K1 to K1b: the format flags, loaded at K1 from the port's format id beside
  the table, select one of 16 formats (182 bits) by an AND-OR.
* K1b to K2: the 14 byte selects drive 18-to-1 byte muxes, ANDed with the mask.
* P1 to P2: CRC-32C over 116 bits with the seed, an XOR network of depth about
  eight, then the 32-to-1 row bit selects.
* SRAM to P4: 218 ps clock-to-output of the macro, the test bypass mux, the
  isolation gate, then a five-level byte rotator for each slot's key.
* P4 to P5: a 112-bit masked equality, slot priority, the hit slot's action
  offset, and one five-level byte rotator that cuts the action from the word.

The long wires are the broadcast from K2 to the four S1 copies (the longest
about 540 um, to column 3) and the candidate hops from P5 to S2 and S3 (under
320 um). The broadcast has a full cycle with no logic; a candidate hop has only
the merge of its column's two ways, one mux level at the column's pins.

Clocks, resets and modes
------------------------

==========  ==========  =======================  =========================================
Clock       Port        Period                   Domain
==========  ==========  =======================  =========================================
``clk``     ``clk``     0.943 ns; 10 ns in test  pipeline, engine, stash, BIST, partitions
``hclk``    ``hclk``    2.5 ns                   AHB-Lite slave and its registers
``tck``     ``tck``     20 ns                    TAP
==========  ==========  =======================  =========================================

``hclk`` and ``tck`` are asynchronous to ``clk`` and to each other. Each domain
has its own reset (``rst_n``, ``hresetn``, ``trst_n``), asserted asynchronously
and released through a two-flop synchronizer. Flip-flops take the synchronized
reset synchronously, because the kit's scan flip-flops have no asynchronous
reset, and only control state is reset. The TAP, which stays off the scan
chains, takes ``trst_n`` asynchronously.

Crossings:

* AHB commands reach the core by a four-phase request and acknowledge handshake
  on held argument registers. The core copies every field in the cycle after its
  synchronized request and answers with accept or refuse, then holds its
  acknowledge until the command completes, with result and stash count held
  stable. Only the request, acknowledge and flags are reset.
* The AHB side's core-in-reset flag is a reset synchronizer on ``hclk`` driven
  by the raw ``rst_n``, followed by two more flip-flops before any logic uses it.
* STATUS.ready is a two-flop synchronized copy of the core's ready level.
* The TAP's BIST start is a request level synchronized into ``clk`` and held
  until the core's synchronized acknowledge returns. Done and running return
  through synchronizers, and the TAP shows a new pair only after it has held for
  four ``tck`` edges. The fail bits are copied into ``tck`` registers at the first
  edge of the synchronized done, and those four edges prove that they held around
  the copy, so one capture never mixes two statuses.

==========  =============  ===========  =======================  ============================================
Mode        ``test_mode``  ``scan_en``  Clocks (ns)              Purpose
==========  =============  ===========  =======================  ============================================
``func``    0              0            clk 0.943, hclk 2.5,     mission mode
                                        tck 20
``mbist``   0              0            clk 0.943, hclk 2.5,     at-speed memory BIST
                                        tck 20
``shift``   1              1            clk 10, tck 20           scan shift at 100 MHz on the ``clk`` pin
``tap``     1              free         clk 10, tck 20           TAP operation, scan capture and shift
==========  =============  ===========  =======================  ============================================

In ``test_mode`` the test clock mux ``htp_clk_mux`` puts the AHB flip-flops on
``clk`` and the reset synchronizers pass their reset input straight through.
Clock gates are the kit's ICG cells behind ``htp_icg``, with the test enable
driven by ``scan_en``, so capture observes every functional enable.
``scan_en`` is left free in ``tap`` and in the flow's own constraints, so its
tree is timed and shift paths get hold repair.

Memories
--------

Every partition holds four ``fakeram_256x64`` macros (16.72 x 42 um, single
port, pins on one edge on M4, 218 ps clock to output, 50 ps setup and hold).
Each sits behind ``htp_sram``, which adds the BIST mux and a test bypass. In
``test_mode`` the wrapper returns, in place of the read data, a word formed from
the signals at the macro pins after the BIST mux, so scan observes every mission
input of the mux and the macro, and controls the byte shifters behind it. The
BIST comparator reads after the bypass mux, so its read-data input is tested
by scan too.

The kit's behavioural model of the macro ORs each write into the old word. The
project simulates with its own model, which writes the word and otherwise
follows the kit's.

Test
----

* Full scan. Sixteen chains at the top ports. Each partition has two chains,
  placement-ordered and of equal length, that leave through a lockup latch
  (``htp_lockup``). Top chain ``n`` is chain ``n mod 2`` of way ``n / 2``
  followed by an equal share of the top's flip-flops, so the sixteen chains are
  within 2% of each other.
* Memory BIST. One March C- engine in each partition tests its four macros in
  parallel under seven data backgrounds (solid, then alternating groups of 1, 2,
  4, 8, 16 and 32 bits), 17,920 operations a run. A single background would
  leave a bridge between two bits of a word that always carry the same value
  undetected. The TAP starts all eight engines and reads done, running and a
  fail bit per macro. A control bit inverts the expected data, so a second run
  must report every fail bit set, which tests the result path that scan does
  not reach.
* The production sequence is: start a run, read MBIST_STAT at once (done must
  be 0), wait, read it (done 1, no fail bit); start an inverted run and read it
  (done 1, every fail bit set). It takes about 42,000 core cycles with TAP
  access, inside the specification's 50,000.

Power
-----

Bumps at 50 um pitch over the whole block, VDD and VSS alternating, feed M9
(north-south) and M8 (east-west) straps, which reach the partitions' M6 straps
through M7. Partitions use M1 and M2 rails, M5 and M6 straps, and macro grids that
join the macros' M4 pins on M5. Their M6 straps are their supply pins.

The static drop at full-rate lookups is shared out as 2.5% for the top (bumps
to partition pins and top cells) and 0.5% inside a partition, 3.0% in all,
since the drops of the two levels add. Each SRAM counts what its Liberty view
gives, about 3 mW at a read every cycle (2.69 pJ of clock energy a cycle at
1.06 GHz and 0.13 mW of leakage), which is the specification's estimate; nothing
is added to it.

Currents
~~~~~~~~

The grid was sized for release 1.1's currents, the worst the block has drawn:

* A partition draws 20.96 mW, 29.9 mA at 0.7 V: its last sign-off run gave
  32.96 mW while each macro still counted 3 mW on top of its Liberty power, and
  the four macros' 12 mW come off.
* The top's own cells draw 9.66 mW (13.8 mA), so each net carries 253 mA, about
  10.6 mA for each of its 24 bumps.

At full-rate lookups in release 1.2 a partition draws 19.00 mW (27.1 mA) and the
top's own cells 13.27 mW, so each net carries 236 mA, 9.8 mA a bump.

How sign-off loads the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off feeds each net at the points that the project gives it, four under each bump on
every M9 strap of the bump's net that the 16 um pad covers. It places each
partition's whole current on one node, which it ties to the middle of every M6
supply strap of that partition (15 VDD and 16 VSS straps, 0.288 um wide, 5.4 um
apart, running east-west). The current therefore enters the top's grid along the
partition's vertical centre line, and the grid is sized for that path.

Without feed points sign-off takes a net's block pins on their highest layer,
which for a grid extended to the die edge are the ends of the M9 straps at the
north and south edges. The top's first sign-off drop (12.35%) was measured that
way. The feed points therefore stand in the sign-off configuration, and the
floorplan stage stops if the grid moves them.

Grid
~~~~

* M7 pairs, 0.544 um wide with VDD and VSS 0.8 um apart, one on every partition's
  centre line and one every 11.844 um from it (a twelfth of the column pitch), so
  that each vertical channel also holds a pair at its middle.
* M8 pairs, 2 um wide and 1 um apart, every 7.2 um, so that 12 straps of each
  net cross every partition.
* M9 pairs, 2 um wide and 1 um apart, every 7.896 um (an eighteenth of the
  column pitch), centred on each partition's centre line. Every pad covers one or
  two straps of its own net.
* V6 arrays at 78 nm cut pitch: 28 cuts where M7 crosses a partition strap and
  14 on the channels' M6 pairs. The cuts stand 46 nm apart against the 45 nm of
  the V6 spacing rule. The V6 spacing markers of earlier tops came from the via
  generator's own arrays, whose cuts stood 34 nm apart.
* The bump array stays centred on the die, which puts a column of bumps within
  11.9 um of every centre line. No other offset does better, because the four
  centre lines fall 2.4 to 26.0 um past a multiple of 50 um.
* In the channels, M1 and M2 rails, M3 straps and the M6 strap pairs stay as
  before. They end at the partition outlines, and below M7 the top puts nothing
  over a partition but the vias onto its M6 straps.

Drop budget
~~~~~~~~~~~

The budget follows sign-off's path for the worst partitions, those of the outer
columns, whose nearest bumps are 11.9 um from the centre line. Sheet resistance is
0.380 ohm on M6 and 0.401 ohm on M7 to M9, a V6 or V7 cut 8.2 ohm and a V8 cut
6.3 ohm.

==========================================  ==========  ============  =========
Stretch                                     Resistance  Current       Drop (mV)
==========================================  ==========  ============  =========
M6 strap, 0.4 um to the M7 strap, and V6    0.82 ohm    2.0 mA        1.6
M7 to the nearest M8, at most 3.6 um        2.65 ohm    1.0 mA        2.7
M8 to the M9 pair, 1.1 um                   0.22 ohm    2.5 mA        0.6
M8 and M9 from the bumps, 11.9 um           0.20 ohm    29.9 mA       6.0
Sum                                                                   10.9
==========================================  ==========  ============  =========

The last term carries all of a partition's current across 11.9 um of its net's
twelve M8 straps (24 um of metal), as if it came from one side only. Part of it
comes from bumps on the other side, so the term is an upper bound. The sum leaves
6.6 mV of the 17.5 mV share. In top-8's grid the first two terms alone came to
about 18 mV, because the nearest M7 strap stood 1.7 um from the middle node on a
six-cut array (5 mV) and was drained only at M8 straps 25 um apart (13 mV).

Sign-off's drop check of this grid, on top-8's layout with the partitions at
20.96 mW, reads 7.55 mV (1.08%) on VDD and 7.47 mV (1.07%) on VSS
(``runs/top-grid``).

Over a partition the top routes north-south on M7 alone, on 2,079 tracks across
each partition. A pair with its spacing closes 22 or 23 of them, and eleven pairs
stand over each partition, so the grid takes 246 tracks (11.8%), 22 of them for
the pair on the centre line. Top-8's grid, a strap every 3.456 um, took 418
(20.1%).

Known limits
------------

* Two keys whose ``{format, key}`` vectors differ by a multiple of the CRC-32C
  polynomial have equal CRCs, so they share a row in every way whatever the
  seeds and bit selects. More than ``8 * used + 8`` such keys of one format
  (eight ways of ``used`` slots and the stash, 40 for a four-slot layout) cannot
  all be inserted. For random keys this is a 2^-32 chance per
  pair. The insert that finds no room reports FULL and changes nothing.
* The engine uses only slots that carry no key, so under a key in every cycle a
  command waits without limit.
* Timing figures that rest on the macro's typical-only Liberty view are
  estimates.

Verification
------------

The reference model (``tb/htp_model_pkg.sv``) holds the table, the stash, the
configuration and the eviction counter and predicts every lookup, command result
and stash count from :doc:`interface`. Where the interface leaves an order free
(a lookup of a moving entry, configuration writes against lookups in flight, the
cycles around a BIST request), the model accepts each allowed outcome and no
other. The top-level testbench (``tb/htp_tb.sv``) drives the ports only and
checks every result against the model, with assertions on the per-cycle rules
(result outputs zero while ``res_valid`` is low, no unknown control output after
reset, a result exactly eleven cycles after each accepted key).

===============  ==============================================================
Run              Covers
===============  ==============================================================
``workload``     sustained full-rate lookups over a populated table, then inserts
                 in the gaps; prints the lookup rate and latency figures
``ways``         back-to-back hits in every way, indexes over every way, row
                 range and slot, five- and six-slot layouts that fill the word
``moving``       lookups of moving keys around evictions and stash placements,
                 eight-move chains; then two BIST runs, each started early in
                 the sweep after ``rst_n`` and with MBIST_CTRL written again,
                 with the other invert bit and no start, before the run begins
``formats``      every key format and layout, keys of 1 to 14 bytes, one-byte
                 variants below and above the key length, longest entries
``stash``        stash fill and drain, inserts straight to the stash, every
                 format-table bit at both values; then a full stash of 14-byte
                 keys, each looked up with every one of its 112 key bits flipped
                 in turn, so that every compare bit and group must miss
``resets``       each reset alone in mid-traffic and mid-command, an access in the
                 first cycle after each, layouts and formats cleared by ``rst_n``
``ahb``          error responses, IDLE transfers, argument read-back
``bist``         every TAP transition, IDCODE, BYPASS, both BIST runs and the
                 early status read, lookups missing during BIST, a run with a
                 coupling fault planted in every macro
``commands``     delete, clear, NOT_FOUND, updates in a way and in the stash
``collide``      keys with equal CRCs, the insert after the last that fits
``random``       random mixes under two seeds
===============  ==============================================================

The sustained workload keeps a key in every cycle for 2,400 cycles, so all 32
macros read in every cycle; it gives the activity for power.

The partition has a testbench of its own (``tb/htp_way_tb.sv``), which drives
the broadcast ports as the top does and checks every candidate against a model
of one way (``tb/htp_way_tb_model_pkg.sv``). It is the partition's bench in
sign-off, so its runs alone give the partition's coverage, mutant and power
figures. The top's testbench still runs all eight partitions where they stand.

=====================  ========================================================
Partition run          Covers
=====================  ========================================================
``workload``           a table filled through the engine, a key in every slot for
                       2,400 cycles, then inserts, removals, victim reads and
                       probes between lookups; prints the window and lookup rate
``operations``         every operation with ``bc_sel`` high and low, every PROBE
                       outcome, the hit rule byte by byte, row clears
``layouts``            sixteen layouts filled and read back, fields that wrap past
                       byte 31, every layout bit at both values, every shifter
                       offset
``hash``               row bits from every CRC bit under several seeds
``reset``              reset in mid-traffic and for one cycle, layouts and hash
                       settings cleared, memories kept
``bist``               both BIST runs, lookups during a run and in flight as it
                       starts, runs abandoned by ``bist_run`` and by reset
``cell_faults``        stuck-at, transition and bridge faults, each reported by
                       its own macro's fail bit
``rising_couplings``   a decoder fault and coupling faults that only one March
                       element finds
``falling_couplings``  the same for falling aggressors
``bypass``             reads through the test bypass, the memory enable, a flush
                       of both scan chains
``stream``             random operations between lookups under two seeds
=====================  ========================================================

The partition's workload is the top's as one way sees it. Keys held in this way
hit, keys held elsewhere and changed keys miss, and format 12 has no slot here.
Sign-off takes the partition's power over its full-rate window alone, since the
static drop is specified at full-rate lookups. The fault runs plant memory
faults through the project's model of the macro to show that the BIST finds
them.

Test mode has a bench of its own (``tb/htp_testmode_tb.sv``, one run), because
driving ``test_mode`` in the main bench slowed every run. It checks that the AHB
slave answers on ``clk`` with ``hclk`` stopped in test mode and on ``hclk`` with
``clk`` stopped outside it, and that it stays still on the other clock. It then
shifts a random stream through all sixteen scan chains. Before stitching each
chain is its exit latch alone, and a stitched chain must repeat the stream after
a fixed number of shifts, up to 4,096. The partition bench's ``bypass`` run
reads one word in test mode once amid idle slots and once amid lookups of its
row, which tells a memory enable held on in idle slots by the bypassed read
data, and ends with the same flush of its two chains. Its ``reset`` run gives
every other format a layout before each reset and probes an empty word of each
format after it, and its ``bist`` run checks the lookups in flight as
``bist_run`` rises, each of which returns its candidate or a miss. The test-mode
bench is an extra bench of the top's sign-off, which its coverage and mutant
checks run but its bench check and a release do not count.

A second extra bench of the top (``tb/htp_gates_tb.sv``, one run) reuses the
main bench's class for lookups that reach the partition's P4 clock gates and
aligner isolation of release 1.2. It lays out six slots of four key bytes, fills
one row in every slot of every way and looks each key up, and it leaves one slot
of a word alone in way 0 behind deleted neighbours, then looks that key up right
after a hit on another word, so that its action must come from its own word.

The netlists are checked by benches of their own (``make scan-sim``,
``capture-sim``, ``bist-sim`` and ``xcheck-sim``), which run in the four-state
simulator with the kit's cell models: a flush of every chain against the chain
files, one capture edge through clock gates and the SRAM test bypass, the
``bist`` test of the main bench, and a check that no control output is unknown
after the resets with every flop starting unknown.

Some mutants survive every bench because nothing at the ports can tell them from
the design. The partition's clock gates and isolation gates of release 1.2 only
save power, so a mutant that holds one of them open changes no output. In
release 1.2's draw at the top (30 mutants, 26 caught in sign-off):

* the merge's isolation held open at one cell of ``u_way1``, which changes power
  only;
* the core reset synchronizer's second stage without its reset, which asserts
  the core reset one edge later; every register it drives resets synchronously,
  and the sweep after reset clears what that edge may have written;
* one bit inside slot 5's key aligner of ``u_way3``, which only a key in that
  slot of a six-slot format, with its field over that byte, reaches;
* one term of the engine's wait condition, which raises the read-data capture one
  cycle before any result can arrive.

A release counts the main bench alone, and there two more survive: a slot-3
candidate of ``u_way0`` that does not load the held word, which the extra bench
``tb/htp_gates_tb.sv`` catches, and the lockup latch at the end of a partition's
scan chain with its data stuck at 1, which the test-mode bench catches. That is
80%, under the release bar of 85%.

In the partition, judged by its own bench alone, 28 of 30 mutants and 16 of 20
control mutants are caught. The survivors are one aligner bit of slot 4, the
merge's isolation held open at one cell, the upper key halves' gate held open,
the merge's isolation enable held on for a stage action or a stage clear (these
four change power only), and in the BIST engine the March element register
changing while ``bist_run`` is low. The macros then take the mission inputs and
the comparator is idle, and the rise of ``bist_run`` restarts the sequence from
its first element, so the change never reaches a port.
