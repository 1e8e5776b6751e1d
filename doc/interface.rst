Gifhorn-HTP interface
=====================

Gifhorn-HTP is an exact-match cuckoo hash table. Every ``clk`` cycle it can take one
144-bit key and, exactly eleven cycles later, return hit, entry index and 64 bits of
action data. Entries live in eight ways of 256 words; every way word holds up to
``SLOTS`` entries (6 in this build). A stash of eight entries in flip-flops holds
entries that found no room in their ways. Software configures the table and
inserts and deletes entries through commands written over AHB-Lite. A TAP starts
the memory BIST.

This document gives what is seen at the ports and registers. Everything a
testbench needs to predict an output is stated here, and where requests can meet
on one resource it says which outcome is produced or that the order is free.

Top ports
---------

All ports are on ``htp_top``. Outputs are registered, and every output named
below but ``scan_out`` is driven to zero while its domain is in reset, from the
first rising edge of its clock after the reset asserts; the AHB outputs at once.

======================  =====  =========  ===============================================
Port                    Dir    Clock      Function
======================  =====  =========  ===============================================
``clk``                 in     --         core clock, 943 ps; 10 ns in test
``rst_n``               in     async      core reset, active low
``key_valid``           in     clk        a key is presented
``key_data[143:0]``     in     clk        key bus, 18 bytes; bits [143:140] are the format id
``res_valid``           out    clk        a result is presented
``res_hit``             out    clk        the key was found
``res_stash``           out    clk        the key was found in the stash
``res_index[13:0]``     out    clk        entry index (stash entry number when ``res_stash``)
``res_action[63:0]``    out    clk        action data of the entry
``hclk``                in     --         AHB clock, 2.5 ns
``hresetn``             in     async      AHB reset, active low
``ahb_hsel``            in     hclk       slave select
``ahb_haddr[11:0]``     in     hclk       byte address
``ahb_htrans[1:0]``     in     hclk       transfer type; only bit 1 is read, since SEQ and
                                           NONSEQ are taken alike
``ahb_hwrite``          in     hclk       write
``ahb_hsize[2:0]``      in     hclk       transfer size; only 3'b010 (word) is accepted
``ahb_hwdata[31:0]``    in     hclk       write data
``ahb_hready``          in     hclk       the previous transfer has ended
``ahb_hreadyout``       out    hclk       this slave's ready
``ahb_hresp``           out    hclk       1 for ERROR
``ahb_hrdata[31:0]``    out    hclk       read data
``tck``                 in     --         TAP clock, 20 ns
``trst_n``              in     async      TAP reset, active low
``tap_tms``             in     tck        test mode select
``tap_tdi``             in     tck        test data in
``tap_tdo``             out    tck        test data out, from the falling edge; 0 outside Shift-IR
                                           and Shift-DR
``test_mode``           in     static     1 in scan and TAP test (AHB slave on ``clk``, memory read data bypassed); 0 in mission mode and BIST
``scan_en``             in     clk        scan shift enable
``scan_in[15:0]``       in     clk        scan chain inputs
``scan_out[15:0]``      out    clk        scan chain outputs
======================  =====  =========  ===============================================

``res_index`` is ``INDEX_BITS`` wide, which is 14 bits at the six slots of this
build (13 at 3 and 4 slots). Until the scan chains are stitched, ``scan_out[n]`` follows ``scan_in[n]``
through the lockup latch at the exit of chain ``n mod 2`` of way ``n / 2``, so
the RTL carries the chains' entry and exit points.

Lookups
-------

Key extraction
~~~~~~~~~~~~~~

The format id ``f`` is ``key_data[143:140]``. Key format ``f`` (see `Key formats`_)
gives 14 byte selects ``sel[i]`` and a 112-bit mask. Extracted key byte ``i``
(bits ``[8i+7:8i]``) is bus byte ``sel[i]`` ANDed with mask bits ``[8i+7:8i]``, where bus
byte ``b`` is ``key_data[8b+7:8b]``. A select of 18 or more gives a zero byte. The
lookup key is the pair of ``f`` and the 112-bit extracted key.

Hash
~~~~

Each way hashes the 116-bit vector ``d = {f, key}`` with CRC-32C (polynomial
``0x1EDC6F41``), most significant bit first, starting from the way's 32-bit seed,
with no final inversion::

    crc = seed
    for i = 115 downto 0:
        feedback = crc[31] ^ d[i]
        crc = (crc << 1) ^ (feedback ? 0x1EDC6F41 : 0)

Row bit ``j`` (0 to 7) is ``crc[hsel[j]]``, where ``hsel[j]`` is the way's 5-bit
select for that bit. After ``rst_n``, every seed is 0 and ``hsel[j] = j``.

Word format
~~~~~~~~~~~

A way word is 256 bits, bytes 0 to 31, where byte ``b`` is bits ``[8b+7:8b]``. Macro
``m`` of the way holds bits ``[64m+63:64m]``. The header is at the bottom of the word:

=============================  ==============================================
Bits                           Field
=============================  ==============================================
``[3:0]``                      format id of the word
``[4+SLOTS-1:4]``              valid bit of each slot
=============================  ==============================================

Layout ``f`` of the way (see `Word layouts`_) gives ``used`` (slots in use, 0 to
``SLOTS``), ``klen`` (key bytes, 1 to 14), ``alen`` (action bytes, 0 to 8) and, for every
slot ``s``, a key offset ``koff[s]`` and an action offset ``aoff[s]`` in bytes. Key
byte ``i`` of slot ``s`` is word byte ``(koff[s] + i) mod 32`` for ``i < klen``, and action
byte ``j`` is word byte ``(aoff[s] + j) mod 32`` for ``j < alen``. Software places the
fields so that they overlap neither each other nor the header.

A word is empty when none of its valid bits is set.

Hit rule
~~~~~~~~

Slot ``s`` of the word at the key's row in way ``w`` hits when all of these hold:

* the word's format id equals ``f``;
* ``s < used`` of layout ``f`` and valid bit ``s`` is set;
* key bytes 0 to ``klen - 1`` of the slot equal extracted key bytes 0 to ``klen - 1``.

Stash entry ``e`` hits when it is valid, its format equals ``f`` and all 112 of its key
bits equal the extracted key. Because keys are stored masked, the two rules agree
when the format's mask is zero above ``klen`` bytes, which software keeps.

Result
~~~~~~

A key presented with ``key_valid`` high in cycle ``c`` (sampled by the rising edge at
its end) gives ``res_valid`` high in cycle ``c + 11``, for every key. The winner is the
first hit in this order: stash entries 0 to 7, then way 0 to way 7, inside a way the
lowest slot.

=================  ==========================================================
Output             Value when ``res_valid`` is high
=================  ==========================================================
``res_hit``        1 on any hit
``res_stash``      1 when the winner is a stash entry
``res_index``      stash hit: entry number; way hit: ``(way * 256 + row) * SLOTS + slot``
``res_action``     the winner's action: bytes 0 to ``alen - 1``, zero above (stash: the 64 stored bits)
=================  ==========================================================

On a miss ``res_hit``, ``res_stash``, ``res_index`` and ``res_action`` are zero. When
``res_valid`` is low all result outputs are zero.

A lookup returns a miss, at the same latency, when its slot falls in a sweep or
while BIST holds the memories (see `Sweeps`_ and `Memory BIST`_).

Table ordering
~~~~~~~~~~~~~~

A lookup sees the table exactly as it stands after every operation that the core
took in earlier cycles, and before every later one. Each change that a command
makes lands in one cycle, so a lookup never sees half of a change. While an entry
moves between places (a way, another way, the stash), every lookup of its key
hits. It may hit the old or the new place, with the same action, and reports the
index of the place it hit. The testbench therefore checks the index of a moving
entry against either place.

Commands
--------

AHB-Lite register map
~~~~~~~~~~~~~~~~~~~~~

Only word transfers (``ahb_hsize`` = 3'b010) to the addresses below are accepted.
Any other size, an address not listed, a write to a read-only register, and the
cases given under ``CMD`` get a two-cycle ERROR response and change nothing. IDLE
and BUSY transfers get a zero-wait OKAY. Reads and accepted writes of registers
other than ``CMD`` take no wait state.

=========  ========  ======  =======================================================
Address    Name      Access  Content
=========  ========  ======  =======================================================
0x000      ID        RO      32'h4854_5001
0x004      STATUS    RO      see below
0x008      CMD       WO      [3:0] opcode; reads as zero
0x010      ARG0      RW      command argument word 0
0x014      ARG1      RW      command argument word 1
0x018      ARG2      RW      command argument word 2
0x01C      ARG3      RW      command argument word 3
0x020      ARG4      RW      command argument word 4
0x024      ARG5      RW      command argument word 5
0x028      ARG6      RW      command argument word 6
0x02C      ARG7      RW      command argument word 7
=========  ========  ======  =======================================================

ARG registers have no reset. They keep their value through ``hresetn`` and are
unknown after power-up.

STATUS fields:

=========  =========  =================================================================
Bits       Name       Meaning
=========  =========  =================================================================
[0]        busy       a command was accepted and has not completed
[1]        ready      the core takes commands (out of reset, no sweep, no BIST); a live copy that trails the core by up to 4 ``hclk`` cycles
[6:4]      result     result code of the last completed command (0 after ``hresetn`` and after ``rst_n``)
[11:8]     stash      stash entries in use when the last command completed (0 after either reset)
others     --         zero
=========  =========  =================================================================

A write to ``CMD`` is answered as follows:

* ERROR after one wait state when the opcode is not one of those listed below, when
  STATUS.busy is set, or while the core is in reset;
* otherwise the transfer is held in wait states until the core either takes a copy
  of the opcode and all eight ARG words (OKAY) or refuses the command (ERROR). The
  core refuses while it sweeps or while a BIST run is requested or running. When
  ``rst_n`` falls during the wait, the answer is ERROR, or OKAY within 4 ``hclk``
  cycles of the fall for a command that the core had already copied, which the
  reset then discards.

After an OKAY, STATUS.busy reads 1 until the command completes. The result code and
the stash count then appear together as busy falls. Only one command is executed at
a time. The ARG registers can be written again as soon as CMD has been answered.

Command set
~~~~~~~~~~~

=======  ==============  =============================================  =====================
Opcode   Command         Arguments                                      Results
=======  ==============  =============================================  =====================
1        INSERT          ARG0-ARG3 key[111:0], ARG4[3:0] format,         INSERTED, UPDATED, FULL
                         ARG5-ARG6 action[63:0]
2        DELETE          ARG0-ARG3 key, ARG4[3:0] format                 DELETED, NOT_FOUND
3        CLEAR           none                                           DONE
4        WRITE_FORMAT    ARG4[3:0] format id, ARG0-ARG3 mask[111:0],     DONE
                         ARG5-ARG7 byte selects
5        WRITE_LAYOUT    ARG4[3:0] format id, ARG5 sizes,                DONE
                         ARG6 key offsets, ARG7 action offsets
6        WRITE_HASH      ARG4[2:0] way, ARG5 seed, ARG6-ARG7 selects     DONE
=======  ==============  =============================================  =====================

A 112-bit value in ARG0 to ARG3 is ``{ARG3[15:0], ARG2, ARG1, ARG0}``; ARG3[31:16]
is not used. The action is ``{ARG6, ARG5}``. The key of INSERT and DELETE is the
extracted key: software applies the format's selects and mask itself, and gives an
action whose bytes at and above ``alen`` are zero.

Result codes: 1 INSERTED, 2 UPDATED, 3 DELETED, 4 NOT_FOUND, 5 FULL, 6 DONE.

Key formats
~~~~~~~~~~~

WRITE_FORMAT sets key format ``ARG4[3:0]``: the mask is ARG0 to ARG3, and byte select
``i`` (0 to 13) is taken from ARGn bits ``[5k+4:5k]`` with ``n = 5 + i / 6`` and
``k = i mod 6``. ``rst_n`` clears every format (selects 0, mask 0).

Word layouts
~~~~~~~~~~~~

WRITE_LAYOUT sets layout ``ARG4[3:0]`` in all eight ways: ARG5[2:0] ``used``, ARG5[7:4]
``klen``, ARG5[11:8] ``alen``; ``koff[s]`` is ARG6 ``[5s+4:5s]`` and ``aoff[s]`` is ARG7
``[5s+4:5s]``, for ``s < SLOTS``. ``used`` above ``SLOTS``, ``klen`` of 0 or above 14 and
``alen`` above 8 are not allowed, and the table's behaviour is then unspecified.
``rst_n`` clears every layout, so a format with ``used`` = 0 has no slot in any way and
all of its entries go to the stash.

Hash settings
~~~~~~~~~~~~~

WRITE_HASH sets way ``ARG4[2:0]``: the seed is ARG5 and ``hsel[j]`` is ARG6 ``[5j+4:5j]`` for
``j`` 0 to 5 and ARG7 ``[5(j-6)+4:5(j-6)]`` for ``j`` 6 and 7.

Configuration changes are for a table that holds no entry of the format concerned.
The order of a configuration change against lookups in flight is free: a lookup
presented while WRITE_FORMAT, WRITE_LAYOUT or WRITE_HASH runs uses the old or the
new setting. Keys presented after the command has completed use the new one.

Insert
~~~~~~

The engine works on the entry E = (format, key, action) as follows. "Probe" means
looking up the key in all eight ways and the stash. A way has a *free slot* for
format ``f`` when the word at the key's row is empty and ``used`` of ``f`` is at least 1
(free slot 0), or when the word's format is ``f`` and some slot ``s < used`` has its valid
bit clear (the lowest such ``s``). A way is a *victim way* when its word at the key's
row has format ``f``, is not empty and has no free slot.

1. Probe E. If the key is in the stash, the stash entry's action is replaced: result
   UPDATED. If it is in a way, the action is rewritten in place: UPDATED.
2. If any way has a free slot, E goes to the lowest such way, at its free slot: INSERTED.
3. Otherwise, if all eight stash entries are in use: FULL, and nothing changes.
4. Otherwise, if no way is a victim way, E goes into the lowest free stash entry:
   INSERTED.
5. Otherwise a move chain starts with ``cur = E`` and no excluded way. Each move:

   a. The victim way is the first victim way of ``cur`` in the order ``p, p+1, ..., 7, 0,
      ..., p-1`` that is not the excluded way, with ``p`` the eviction counter. When no
      victim way is left, the chain ends and ``cur`` stays in the stash.
   b. The victim slot is ``counter mod used``, and the entry there is the victim V.
   c. In one operation ``cur`` is written over V, and V enters the stash. At the first
      move V takes the lowest free stash entry; at later moves V takes the stash entry
      that ``cur`` held, which ``cur`` leaves. The eviction counter (3 bits) then
      increments.
   d. V is probed. If a way has a free slot for V, V is written there (the lowest such
      way, at its free slot) and leaves the stash, and the chain ends. Otherwise, after
      fewer than 8 moves, the next move starts with ``cur = V`` and the way V came
      from excluded. After the eighth move V stays in the stash.

   The result is INSERTED.

The eviction counter is cleared by every sweep.

Delete
~~~~~~

DELETE probes the key. An entry in the stash is removed from it; an entry in a way
has its valid bit cleared: DELETED. Otherwise NOT_FOUND. After either result the
engine runs one drain pass: for each stash entry in use, from entry 0 to 7, it probes
the entry and, if some way has a free slot, moves it there (lowest way, its free
slot). The command completes after the drain pass.

Clear
~~~~~

CLEAR runs a sweep (below) and completes when the sweep ends.

Sweeps
~~~~~~

A sweep writes zero to all 256 rows of every way, one row per cycle, in 256
consecutive cycles, and empties the stash in its first cycle. Every slot in the
sweep carries the row write, whether or not a key is presented in it; lookups in
those slots return a miss. A sweep runs after the core reset ends, after CLEAR and
after every BIST run. The sweep after the core reset starts in the first cycle in
which keys are accepted, so those keys miss too. The core takes commands again
within 20 cycles of the sweep's last row.

Command timing
~~~~~~~~~~~~~~

The engine uses only cycles in which no key is presented (``key_valid`` low). It has
one operation in flight at a time. A command therefore waits, without a time limit,
while keys arrive in every cycle. Its duration depends on the free cycles and is
not specified.

Memory BIST
-----------

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which
captures 4'b0001. ``trst_n`` and the Test-Logic-Reset state select IDCODE. Data
registers shift in at ``tap_tdi`` and out at ``tap_tdo``, least significant bit first;
``tap_tdo`` changes on the falling edge of ``tck``. The instruction and the MBIST_CTRL
bits are updated on the falling edge of ``tck`` in Update-IR and Update-DR.

===========  ============  =======  ============================================================
Instruction  Code          Length   Data register
===========  ============  =======  ============================================================
IDCODE       4'b0010       32       32'h1485_4001 (version 1, part 16'h4854, manufacturer field zero)
BYPASS       4'b1111       1        captures 0; every code not listed selects it too
MBIST_CTRL   4'b1000       2        [0] start, [1] invert
MBIST_STAT   4'b1001       34       [0] done, [1] running, [33:2] fail bits (zero while done is 0)
===========  ============  =======  ============================================================

MBIST_CTRL captures ``{invert, 0}``, where ``invert`` is the value last updated. At
Update-DR the invert bit is stored, and a start bit of 1 requests a BIST run with
that invert setting. MBIST_STAT captures at Capture-DR a status that the core had
within the 10 ``tck`` cycles before, with done, running and the fail bits of one
capture from the same status. Fail bit ``4w + m`` belongs to macro ``m`` of way
``w``.

Run
~~~

A request reaches the core within 4 ``clk`` cycles of the falling edge of ``tck`` in
Update-DR. From then on the core refuses commands, and lookups miss. A lookup
taken less than 2 ``clk`` cycles before that edge can miss too, and an earlier one
returns its result. The run waits until the command under
way, if any, has completed; the engine then gives the memories to the BIST. Every
way tests its four macros in parallel with March C- (w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; r0) under seven data backgrounds in turn: all zeros, then
alternating groups of 1, 2, 4, 8, 16 and 32 bits (64'h5555..., 64'h3333...,
64'h0F0F..., 64'h00FF..., 64'h0000FFFF0000FFFF, 64'h00000000FFFFFFFF), where "0" is the
background and "1" its inverse. A run is 17,920 memory operations.

A fail bit is set when any read of its macro differs from the expected word. With
``invert`` set, the expected word is inverted, so a run on good memories sets every
fail bit. At the end, ``done`` rises, ``running`` falls, the fail bits hold until the
next start, and a sweep follows. ``running`` rises when the request reaches the
core and ``done`` falls at the same time. A run lasts under 19,000 ``clk`` cycles.

A start request while a run is requested or running is ignored.

Resets
------

Each domain has its own reset, asserted asynchronously and released by a two-flop
synchronizer. No port takes a transfer while the logic behind it is in reset.

``rst_n`` alone
  Everything on ``clk`` is reset: the pipeline (results in flight are lost and
  ``res_valid`` stays low), the engine and a command in progress, the stash, key
  formats, layouts, hash settings, the eviction counter and the BIST controller
  (a run is abandoned; done and fail bits clear). The SRAM contents survive and are
  cleared by the sweep that follows. Keys are ignored until the second rising edge
  of ``clk`` after ``rst_n`` rises; a key presented in the cycle after that edge is
  taken and misses (it falls in the sweep). On the AHB side the core-in-reset
  state is seen within 4 ``hclk`` cycles of ``rst_n`` falling: a waiting CMD write
  ends with ERROR, busy clears, result and stash count read 0, and further CMD
  writes get ERROR until the core has finished its sweep and reports ready.
``hresetn`` alone
  The AHB slave is reset; during reset it drives ``ahb_hreadyout`` high and
  ``ahb_hresp`` low and takes no transfer. A command that the core had already
  copied completes normally, and STATUS.busy reads 1 until it does. A command
  not yet copied is dropped. ARG registers keep their values. Lookups are not
  affected.
``trst_n`` alone
  The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run already
  requested continues; its status can be read afterwards. Nothing else is affected.

Partition interface
-------------------

``htp_way`` is one way: four macros behind their wrappers, the way's hash settings
and layouts, the aligners and compare, and its BIST engine. The top drives all
eight copies from the same broadcast bus and gives each a select bit of its own;
the partition has no way number. A partition samples its ``bc_*`` inputs at edge
``n`` and presents the ``cand_*`` outputs for that slot in the cycle after edge
``n + 4``.

=====================  =====  ====================================================================
Port                   Dir    Function
=====================  =====  ====================================================================
``clk``, ``rst_n``     in     core clock; the top's synchronized core reset
``bc_lookup``          in     a lookup rides in this slot
``bc_op[3:0]``         in     engine operation in this slot (codes below)
``bc_sel``             in     this way is the operation's target
``bc_fmt[3:0]``        in     format id of the lookup or operation
``bc_slot[2:0]``       in     slot number of the operation
``bc_data[111:0]``     in     extracted key, or the operation's payload
``cand_hit``           out    a slot matched (lookup or PROBE)
``cand_slot[2:0]``      out    matching slot; else, for PROBE, the free slot
``cand_row[7:0]``      out    row that was read
``cand_data[63:0]``    out    action of the matching slot, or data of a READ operation
``cand_free``          out    PROBE: the way has a free slot
``cand_victim``        out    PROBE: the way is a victim way
``bist_run``           in     BIST holds the memories while high; a rise starts a run
``bist_invert``        in     invert the expected data
``bist_done``          out    run complete; holds until ``bist_run`` falls
``bist_fail[3:0]``     out    a macro failed; holds until the next run
``test_mode``          in     test clocking and SRAM bypass
``scan_en``            in     scan shift enable
``scan_in[1:0]``       in     scan chain inputs
``scan_out[1:0]``      out    scan chain outputs
=====================  =====  ====================================================================

Every ``cand_*`` output is zero in a slot that carries neither a lookup nor an
operation that returns a value. ``cand_hit`` is zero in a slot that carries an
operation other than PROBE and while ``bist_run`` is high; the top forces the miss of
a lookup in a sweep or BIST slot for the stash as well.
The row of an operation is always the key's row computed from ``bc_fmt`` and
``bc_data``, except for CLEAR_ROW.

==  ================  ======  =========================================================
Op  Name              Target  Effect
==  ================  ======  =========================================================
0   NONE              --      none
1   PROBE             all     read the key's row; ``cand_hit``, ``cand_slot``, ``cand_free``, ``cand_victim``
2   READ_KEY_LO       sel     ``cand_data`` = key bytes 0 to 7 of slot ``bc_slot``, zero from ``klen`` on
3   READ_KEY_HI       sel     ``cand_data`` = key bytes 8 to 13 of slot ``bc_slot``, zero from ``klen`` on
4   READ_ACT          sel     ``cand_data`` = action of slot ``bc_slot`` (``alen`` bytes, zero above)
5   STAGE_KEY         sel     read the key's row into the holding register; set the header's
                              format to ``bc_fmt`` and valid bit ``bc_slot`` (the other valid bits
                              clear when the word held another format); write the key bytes
6   STAGE_ACT         sel     ``bc_data[63:0]`` is the action; write its bytes into the holding
                              register at the action offset of ``bc_slot``
7   STAGE_CLEAR       sel     read the key's row into the holding register and clear valid bit
                              ``bc_slot``; the slot's key bytes are written from ``bc_data`` too
8   COMMIT            sel     write the holding register to the row it was read from
9   CLEAR_ROW         all     write zero to row ``bc_data[7:0]``
10  WRITE_LAYOUT      all     layout ``bc_fmt`` = ``bc_data[LAYOUT_BITS-1:0]``, packed as
                              ``{aoff[SLOTS-1..0], koff[SLOTS-1..0], alen, klen, used}``
11  WRITE_HASH        sel     ``hsel`` = ``bc_data[71:32]`` (``hsel[j]`` at ``[5j+36:5j+32]``), seed = ``bc_data[31:0]``
==  ================  ======  =========================================================

``cand_row`` is the row read for every operation that reads. A STAGE or COMMIT
operation writes the memories in the slot's SRAM cycle, so a lookup in the next slot
sees it. The engine waits for one operation's candidate before it sends the next.
