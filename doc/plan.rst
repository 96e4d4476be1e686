Trochus-DDE design specification
================================

Trochus-DDE is the inline block-deduplication engine of an all-flash array
controller. It takes 4 KB blocks on a 256-bit stream, finds each block's
candidate in an index by its CRC-32C, reads the candidate back from the DRAM
write cache and compares it byte for byte. Duplicates are reported against
the stored block, and unique blocks are passed through to the FTL, whose
placement is then entered in the index. The behaviour at the ports and
registers is specified in the Trochus-DDE interface specification. This
document describes how the engine is built, floorplanned, clocked and
powered.

The engine is built in ASAP7 for one core clock of 1.35 GHz (740.7 ps) at the
SS corner, 0.63 V and 100 C, with hold closed at FF as well. It has three
levels.

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 22 50

   * - Module
     - Instances in ``dde_top``
     - Contents
   * - ``dde_top``
     - the engine
     - ingest, CRC, buffer crossbar, index router, pass-through, placement,
       result sequencer, registers
   * - ``dde_bank``
     - ``u_bank0`` to ``u_bank3``
     - one quarter of the index and one quarter of the pending-write buffer
   * - ``dde_verify``
     - ``u_verify``
     - 16 block slots, hold check, index scheduler, read-back and compare

The size parameter is ``WAYS``, the ways per bucket of ``dde_bank``. It is 16,
and the bank accepts 8 to 16. At 16 ways the engine has about 134,000
synthesized cells and 48 SRAM macros, and the index has entries for 64 MB.
At 8 ways a bank has 10,752 cells and 8 macros, which brings the engine to
about 97,000 cells and 32 macros and entries for 32 MB. Every SRAM is a
``fakeram_256x128`` of the ASAP7 platform behind the wrapper
``sram_256x128``. The counts are measured in Sizes below.


Units
-----

Every unit is one module in its own file. Reset synchronizers, clock gates
and SRAMs are used only through the wrappers ``reset_sync``, ``clock_gate``
and ``sram_256x128``.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 60

   * - Unit
     - Function
   * - ingest
     - Takes the lowest free slot and the next seq at a block's first beat,
       writes each beat into the buffer through the ingest stream, counts
       beats, checks framing, discards the beats after an overlong block and
       hands ``{slot, crc, beats, start bank, framing error}`` to
       ``u_verify``
   * - crc32c
     - CRC-32C over 256 bits a cycle, pipelined
   * - buffer crossbar
     - Connects the ingest, compare and pass-through streams to the four
       buffer quarters in a fixed four-phase rotation
   * - index router
     - Sends each index operation of ``u_verify`` to bank ``crc[1:0]`` and
       returns the probe responses
   * - pass-through
     - Reads a slot's beats in order through the pass-through stream into an
       output FIFO of 16 beats, which covers the buffer read latency under
       ``pass_tready`` backpressure
   * - placement
     - Queues up to 16 placement returns, checks each seq against the
       expected block and forwards the block number to ``u_verify``
   * - result sequencer
     - Keeps the slots in seq order and sends each descriptor when its
       slot's result has arrived
   * - csr
     - AXI4-Lite registers on ``axil_clk``, with counters and status in the
       core domain

.. list-table:: Verify units
   :header-rows: 1
   :widths: 18 60

   * - Unit
     - Function
   * - slot table
     - State, CRC, flags and outcome of each of the 16 slots, and the lowest
       free slot
   * - hold check
     - Compares a new block's CRC with every older block in flight and
       applies the hold and re-probe rules
   * - index scheduler
     - Sends at most one index operation per cycle, oldest cause first, and
       keeps each bank's read-modify-write window, so a bank never has to
       refuse an operation
   * - read-back engine
     - Sends one AXI4 burst per tag hit and buffers the returned beats in a
       skid FIFO of at least 8 beats
   * - compare engine
     - Requests the matching buffer beat for each returned beat, compares the
       256 bits and keeps the slot's result until ``rb_rlast``

.. list-table:: Bank units
   :header-rows: 1
   :widths: 18 60

   * - Unit
     - Function
   * - index pipeline
     - Probe, insert and touch on one bucket row, with SEC-DED correction
       and the replacement choice
   * - index clear
     - Writes the invalid codeword into every row after reset, then raises
       ``idx_ready``
   * - buffer quarter
     - 512 rows of 256 bits in four SRAMs, one access per cycle


Block lifecycle
---------------

A block holds one of the 16 slots from its first beat until its slot is free.
On the way it passes these steps.

1. Ingest takes the lowest free slot, which ``u_verify`` offers on
   ``alloc_slot``, and the next seq, and writes the block into the buffer.
2. Within five cycles of the last beat the CRC is known, and ingest reports
   the block on ``blk_valid``. A block with a framing error goes straight to
   step 6.
3. The hold check holds the block behind the youngest older block with the
   same CRC, or lets it go on.
4. The scheduler sends a probe. A hit starts a read-back, whose beats are
   compared with the buffer as they arrive. The outcome is decided at
   ``rb_rlast``. A failed compare can cause one re-probe.
5. A duplicate's way is touched. A unique block is queued for pass-through.
6. The pass-through unit reads the block out of the buffer and reports
   ``pt_done`` after the last beat has been read.
7. For a unique block the placement unit forwards the FTL's placement, and the
   scheduler sends the insert.
8. ``u_verify`` reports the slot's result. A unique block's result follows its
   insert, a duplicate's its touch and a framing-error block's its
   ``pt_done``. The sequencer sends descriptors in seq order.
9. The slot is free once its descriptor is accepted, its read-back has
   returned ``rb_rlast``, its pass-through has read its last beat and its
   index operation has been sent, as far as each applies.

The hold, the re-probe and the outcomes are specified as rules in the
Trochus-DDE interface specification, section Block outcome. They form the
engine's ordering protocol. The hold makes a run of identical blocks probe
after the first block of the run has either hit or been inserted, so the run
is stored once. The re-probe covers blocks that hit a stale entry of their
CRC and fail the compare. Such a block first waits until no older block of
the same CRC is undecided. If an older block of that CRC is then unique and
its insert had not been sent when this block's own first probe was sent, the
block probes again after the insert of the youngest such block and finds the
new entry. Without the rule, and with its earlier forms, identical blocks
were stored more than once in the cases listed in the Trochus-DDE design
review (DR-5, DR-14 and DR-15).

In the slot table the re-probe comes down to two events. When a block sends
its first probe, every older slot of the same CRC that is unique and has not
sent its insert becomes a possible target of it. When a block turns unique,
it becomes a possible target of every younger slot of the same CRC that has
already sent its first probe. The target is the youngest possible target by
seq, and its insert sets a flag in the waiting slot. The target is kept as
slot and seq. Once its insert has been seen only the seq is kept, so the
target's slot can be reused without confusing the waiting block. A slot
that is freed in a cycle takes no part in that cycle's CRC and age
comparisons, and every relation of one slot to another is cleared when
either slot is taken again.

The scheduler serves ready operations oldest cause first. At most 16
operations wait at a time, one per slot, and one bank takes a
read-modify-write at most every 8 cycles, so no operation waits more than
128 cycles for its bank. This bounds the reordering of operations on one
bucket to the 256 cycles stated in the interface specification, section
Requests that meet.

The ordering protocol is checked in two Murphi models, which ``make model``
runs outside CI. The message model has three slots, four blocks, one bank
with one bucket of two ways and two block contents, and treats a message that
a state does not expect as an error. It takes a block's first beat and its
``blk_valid`` as one step and lets the FTL retire one stored block per run.
Reuse of a stored-block number is left out, because the FTL's rule makes it
equal to the stale-entry start states, which are included. The pipeline model
follows the bank's read-modify-write pipeline cycle by cycle, with no stall
and no bypass. Together they check ownership of slots and ways, the data of
every duplicate, descriptor order, deadlock, the read-modify-write gap and
the replacement order. Both pass (see `Verification`_), and they are
described in Ordering protocol models.


Partition interfaces
--------------------

Every partition output comes straight from a flop and every input goes
straight into a flop. Both partitions run on ``clk`` alone and take
``rst_n`` synchronous to it.

``dde_bank``
~~~~~~~~~~~~

.. list-table:: ``dde_bank`` ports
   :header-rows: 1
   :widths: 22 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``idx_req_valid``
     - in
     - 1
     - index operation valid, at most one per cycle
   * - ``idx_req_op``
     - in
     - 2
     - 0 probe, 1 insert, 2 touch
   * - ``idx_req_bucket``
     - in
     - 8
     - bucket, ``crc[9:2]``
   * - ``idx_req_tag``
     - in
     - 22
     - tag, ``crc[31:10]``
   * - ``idx_req_block``
     - in
     - 32
     - stored-block number of an insert
   * - ``idx_req_way``
     - in
     - 4
     - way of a touch
   * - ``idx_rsp_valid``
     - out
     - 1
     - probe response, one pulse per probe
   * - ``idx_rsp_hit``
     - out
     - 1
     - the probe hit
   * - ``idx_rsp_way``
     - out
     - 4
     - way that hit
   * - ``idx_rsp_block``
     - out
     - 32
     - stored-block number of that way
   * - ``idx_rsp_ecc``
     - out
     - 2
     - {an uncorrectable way in the row, a corrected way in the row}
   * - ``idx_ready``
     - out
     - 1
     - the index has been cleared since reset
   * - ``buf_valid``
     - in
     - 1
     - buffer access, one per cycle
   * - ``buf_write``
     - in
     - 1
     - the access is a write
   * - ``buf_row``
     - in
     - 9
     - buffer row
   * - ``buf_write_data``
     - in
     - 256
     - write data
   * - ``buf_read_valid``
     - out
     - 1
     - read data valid
   * - ``buf_read_data``
     - out
     - 256
     - read data

A probe presented at the input pins in cycle *t* has its response at the
output pins in cycle *t* + 6 (input register, SRAM, row, correct, compare,
select). Buffer read data appear at the output pins in cycle *t* + 3 (input
register, SRAM, output register). Insert and touch give no response. An
insert or touch reads its row in cycle *t* + 2 and writes the new row in
cycle *t* + 7, one cycle after select, through the same single-port SRAM. A
probe writes nothing back. ``idx_ready`` rises 257 ``clk`` cycles after
``rst_n`` rises (one reset register and 256 rows).

The bank has no stall and no bypass, so the scheduler in ``u_verify`` spaces
the operations. After an insert or touch, the next operation of any kind to
that bank, probes included, is sent at least 8 cycles later
(``IDX_RMW_GAP``), counted at the ``idx_req`` port of ``u_verify``. Every bank
has the same link registers, so the spacing is the same at its pins. An
operation sent *d* cycles after an insert or touch reads its row in cycle
*t* + *d* + 2 and sees the new row only if *d* is at least 6. At 5 its row
read meets the row write in one cycle, and at 4 it reads the old row, so a
probe misses the new entry and a second insert drops the first. The gap of
8 leaves 2 cycles of margin over the minimum of 6.

``dde_verify``
~~~~~~~~~~~~~~

.. list-table:: ``dde_verify`` ports
   :header-rows: 1
   :widths: 22 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - as for ``dde_bank``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``cfg_cache_base``
     - in
     - 28
     - ``CACHE_BASE[39:12]``, static while enabled
   * - ``alloc_valid``
     - out
     - 1
     - a slot is free
   * - ``alloc_slot``
     - out
     - 4
     - lowest free slot, registered
   * - ``alloc_take``
     - in
     - 1
     - ingest took ``alloc_slot`` in this cycle
   * - ``blk_valid``
     - in
     - 1
     - block report, once per block, after its CRC is known
   * - ``blk_slot``
     - in
     - 4
     - slot of the block
   * - ``blk_crc``
     - in
     - 32
     - CRC-32C of the block
   * - ``blk_beats``
     - in
     - 8
     - beats the block brought
   * - ``blk_start``
     - in
     - 2
     - bank that took beat 0
   * - ``blk_ferr``
     - in
     - 2
     - {OVERLONG, SHORT}
   * - ``buf_cmp_bank``
     - in
     - 2
     - bank that a compare request presented in this cycle reaches
   * - ``cmp_rd_valid``
     - out
     - 1
     - compare read request
   * - ``cmp_rd_row``
     - out
     - 9
     - buffer row of the request
   * - ``cmp_rd_data``
     - in
     - 256
     - buffer data, 7 cycles after the request
   * - ``idx_req_valid``
     - out
     - 1
     - index operation valid
   * - ``idx_req_bank``
     - out
     - 2
     - bank, ``crc[1:0]``
   * - ``idx_req_op``, ``idx_req_bucket``, ``idx_req_tag``,
       ``idx_req_block``, ``idx_req_way``
     - out
     - 2, 8, 22, 32, 4
     - as the bank's inputs
   * - ``idx_rsp_valid``, ``idx_rsp_hit``, ``idx_rsp_way``,
       ``idx_rsp_block``, ``idx_rsp_ecc``
     - in
     - 1, 1, 4, 32, 2
     - as the bank's outputs, 10 cycles after the probe
   * - ``pt_req_valid``
     - out
     - 1
     - pass this slot through (the top queues 16 requests)
   * - ``pt_req_slot``
     - out
     - 4
     - slot
   * - ``pt_req_flags``
     - out
     - 8
     - flags for ``pass_tuser``
   * - ``pt_done_valid``
     - in
     - 1
     - the pass-through has read the slot's last beat
   * - ``pt_done_slot``
     - in
     - 4
     - slot
   * - ``plc_valid``
     - in
     - 1
     - placement for a unique slot, seq already checked
   * - ``plc_slot``
     - in
     - 4
     - slot
   * - ``plc_block``
     - in
     - 32
     - stored-block number
   * - ``res_valid``
     - out
     - 1
     - slot result, once per slot
   * - ``res_slot``
     - out
     - 4
     - slot
   * - ``res_flags``
     - out
     - 16
     - descriptor flags
   * - ``res_block``
     - out
     - 32
     - descriptor block number
   * - ``res_taken_valid``
     - in
     - 1
     - the slot's descriptor was accepted
   * - ``res_taken_slot``
     - in
     - 4
     - slot
   * - ``rb_arvalid``, ``rb_arready``, ``rb_araddr``, ``rb_arlen``,
       ``rb_arsize``, ``rb_arburst``
     - out, in, out, out, out, out
     - 1, 1, 40, 8, 3, 2
     - AXI4 read address, passed to the top ports without registers
   * - ``rb_rvalid``, ``rb_rready``, ``rb_rdata``, ``rb_rresp``,
       ``rb_rlast``
     - in, out, in, in, in
     - 1, 1, 256, 2, 1
     - AXI4 read data, passed to the top ports without registers
   * - ``idle``
     - out
     - 1
     - no slot in use

The index latency at the ports of ``u_verify`` is 10 cycles
(``IDX_LATENCY``), from ``idx_req_valid`` to ``idx_rsp_valid``, and the buffer
latency is 7 cycles (``BUF_LATENCY``), from ``cmp_rd_valid`` to
``cmp_rd_data``. ``rb_rready`` is registered and falls only when the skid FIFO
is nearly full. ECC events are counted by the top from the router.

Probe responses and read-back beats carry no slot. ``u_verify`` routes them
through its own FIFOs of the slots that sent the probes and the read-back
addresses. This is exact because each bank answers its probes in order and
every read-back uses one AXI ID.


Index format
------------

A way is 57 data bits under a (64,57) SEC-DED code, a Hamming (63,57) code
with an overall parity bit. The codeword holds the data in bits 56:0, the six
Hamming check bits in bits 62:57 and the overall parity in bit 63. Check bit
*k* sits at Hamming position 2\ :sup:`k`, and the data bits take the other
positions in order, so data bit 0 is at position 3 and data bits 1, 2, 3 and
4 at positions 5, 6, 7 and 9.

.. list-table:: Codeword bits
   :header-rows: 1
   :widths: 16 20 20

   * - Codeword bits
     - Content
     - Hamming positions
   * - 0
     - data bit 0
     - 3
   * - 3:1
     - data bits 3:1
     - 7:5
   * - 10:4
     - data bits 10:4
     - 15:9
   * - 25:11
     - data bits 25:11
     - 31:17
   * - 56:26
     - data bits 56:26
     - 63:33
   * - 62:57
     - check bits 5:0
     - 32, 16, 8, 4, 2, 1
   * - 63
     - overall parity
     - none

Check bit *k* is the XOR of the data bits whose position has bit *k* set, and
bit 63 is the XOR of bits 62:0, so every codeword has even parity. A single
flipped bit gives odd parity and a syndrome equal to its position (0 for
bit 63), and the decoder corrects it. Two flipped bits give even parity and a
nonzero syndrome, and the way is uncorrectable.

.. list-table:: Way data bits
   :header-rows: 1
   :widths: 14 14 50

   * - Bits
     - Field
     - Meaning
   * - 56
     - valid
     - the way holds an entry
   * - 55:54
     - age
     - 3 after an insert or touch, lowered only by an insert into a full
       bucket, so only 0 or 3 in use
   * - 53:22
     - block
     - stored-block number
   * - 21:0
     - tag
     - ``crc[31:10]``

The all-zero word is a codeword and means an invalid way, so the index clear
writes zeros. Bank *b* holds the buckets with ``crc[1:0]`` = *b*, one bucket
per row at row ``crc[9:2]``. Index SRAM *i* of a bank, for *i* from 0 to
ceil(``WAYS``/2) - 1, holds way 2\ *i* in bits 63:0 and way 2\ *i* + 1 in
bits 127:64 of the row. At 16 ways a bucket is a 1,024-bit row across eight
SRAMs. With an odd ``WAYS`` the upper half of the last SRAM holds zeros,
never hits and is never chosen.

Probe, insert and touch follow the rules in the Trochus-DDE interface
specification, section Index behaviour. An insert into a full bucket first
lowers every valid way's age by the lowest age in the bucket and then takes
the first way of age 0. An insert of a tag that the bucket already holds
rewrites that way with the new block number and age 3 and lowers no ages. A
plain count-down of ages with the first way of lowest age as victim would
cycle through four ways only and freeze the other twelve.

A new way and a touched way both get age 3, and the lowering returns every
way to 0, so ages are only ever 0 or 3. A bucket that has seen no touch and
no rewrite since the index was cleared keeps its last ``WAYS`` unique blocks
and loses them in insertion order, and only then does the index hold a
window of 64 MB at 16 ways. Under duplicate traffic a touched way looks like
a new one and the victim search starts again at way 0, so an untouched entry
can be replaced after fewer newer unique blocks. In the 16-way example of the
protocol models an entry survives one newer unique block instead of 15. No
data is lost, and only later duplicates of the replaced block are missed and
stored again. The replacement rule is kept in this release, because a change
of scheme would need a new review.

An insert or touch reads the row, corrects it, chooses or updates the way and
writes the whole row back. Every correctable way is written back corrected,
so each read-modify-write scrubs its bucket. An uncorrectable way is written
back as read. A probe writes nothing.


Buffer and crossbar
-------------------

The pending-write buffer holds one 4 KB block per slot, 64 KB in all. Each
bank holds a quarter, 512 rows of 256 bits in four SRAMs in two ranks of two.
Rank 0 holds rows 0 to 255 and rank 1 rows 256 to 511, each row split into
bits 127:0 in one SRAM and bits 255:128 in the other. Beat *k* of a slot whose
beat 0 went to bank *S* is in bank (*k* + *S*) mod 4 at row
slot x 32 + *k*/4. The buffer is not cleared after reset, so a row read
before it is written returns unknown data.

Three streams use the buffer: the ingest write, the compare read and the
pass-through read. A free-running 2-bit counter ``phase`` in the top rotates
them. In every cycle stream *s* (0 ingest, 1 compare, 2 pass-through,
3 spare) is at bank (``phase`` + *s*) mod 4 at the crossbar register, so every
bank serves exactly one phase per cycle and every stream meets the banks in
the order 0, 1, 2, 3. Consecutive beats lie in consecutive banks, so a stream
moves one beat per cycle once it is aligned. There is no arbitration, and the
read latency is a constant. Ingest writes beat 0 to whichever bank its stream
is at, which sets the start bank, so a block costs no alignment at its start.
The top tells ``u_verify`` on ``buf_cmp_bank`` which bank a compare request
reaches, and the compare engine waits at most 3 cycles to align. The spare
phase is unused.

In any cycle only one bank is in the ingest phase. Each arm's two banks
therefore share one 256-bit write bus that branches near them.


Latency budgets
---------------

Both latencies are counted in register stages from the request port of
``u_verify`` to the register that takes the result inside it.

.. list-table:: Index probe
   :header-rows: 1
   :widths: 8 26 40

   * - Cycle
     - Stage
     - Place
   * - 1
     - router register
     - top, beside ``u_verify``
   * - 2
     - link register
     - top, halfway to the bank
   * - 3
     - bank input register
     - ``dde_bank``
   * - 4
     - SRAM access
     - ``dde_bank``
   * - 5
     - row register
     - ``dde_bank``
   * - 6
     - correct
     - ``dde_bank``
   * - 7
     - tag compare
     - ``dde_bank``
   * - 8
     - way select, output flops
     - ``dde_bank``
   * - 9
     - link register
     - top
   * - 10
     - router register
     - top, beside ``u_verify``
   * - 11
     - verify input register
     - ``dde_verify``

The probe takes 10 cycles port to port and 11 with the input register of
``u_verify``, within the limit of 12.

.. list-table:: Buffer read
   :header-rows: 1
   :widths: 8 26 40

   * - Cycle
     - Stage
     - Place
   * - 1
     - crossbar register
     - top, beside ``u_verify``
   * - 2
     - link register
     - top, halfway to the bank
   * - 3
     - bank input register
     - ``dde_bank``
   * - 4
     - SRAM access
     - ``dde_bank``
   * - 5
     - bank output register
     - ``dde_bank``
   * - 6
     - link register
     - top
   * - 7
     - crossbar register
     - top, beside ``u_verify``
   * - 8
     - verify input register
     - ``dde_verify``

The buffer read takes 7 cycles port to port and 8 with the input register,
within the limit of 9.

Every bank gets the same registers on every link, one link register each way,
including ``u_bank0`` next to the corner, so both latencies are equal for all
four banks by construction. One cycle of each limit stays spare.

.. list-table:: Stage timing (estimates)
   :header-rows: 1
   :widths: 30 16 40

   * - Stage
     - Logic and wire
     - Basis
   * - link hop
     - about 250 ps
     - at most 250 um of buffered M7 wire at about 1 ps/um
   * - SRAM access to row register
     - about 330 ps
     - 218 ps typical access, 240 ps with the 10% sign-off derate, plus
       wire and setup
   * - correct
     - about 300 ps
     - syndrome of about 32 bits in five XOR levels and the bit flip
   * - way select
     - about 200 ps
     - 16-way priority and a 32-bit multiplexer

Every stage has 740.7 ps less 22 ps setup uncertainty, about 90 ps of flop
overhead and 5% OCV, about 590 ps, for logic and wire. The estimates leave at
least 250 ps in every stage. The SRAM figures rest on the typical-only timing
model of ``fakeram_256x128`` (one typical table, 218 ps access), so they are
estimates until an SS model exists.

The banks at the arm tips stand about 380 um from the corner, but every bank
gathers its ports at its end nearest the corner (see `Floorplan`_). The
farthest ports, those of ``u_bank2``, lie about 250 um from the corner, and
the link register halves that distance.


Throughput
----------

Ingest writes one beat per cycle, so a block takes 128 cycles, and the
throughput conditions in the Trochus-DDE interface specification, section
Throughput, keep every later step from stalling it. The longest slot life
under those conditions is a tag hit that differs at its last beat.

.. list-table:: Longest slot life
   :header-rows: 1
   :widths: 40 14

   * - Step
     - Cycles
   * - ingest
     - 128
   * - CRC and hold check
     - 5
   * - probe, with scheduling
     - 12
   * - read address
     - 2
   * - read-back to ``rb_rlast``
     - 1,500
   * - compare pipeline
     - 10
   * - pass-through, 128 beats and the read latency
     - 137
   * - placement
     - 128
   * - insert
     - 5
   * - total
     - 1,927

At one block per 128 cycles, 1,927 / 128 = 15.1 blocks are in flight, within
the 16 slots with 0.9 slot (about 120 cycles) to spare. A second probe under
the re-probe rule is outside this budget and stalls ingest for its duration.

The other resources have room to spare.

* Each buffer bank serves at most three of its four phases, so each stream
  has one beat per cycle across the four banks.
* A block needs one probe and one insert or touch, and a bank sees a quarter
  of the blocks, so each bank has about two operations per 512 cycles
  against a capacity of one read-modify-write per 8 cycles.
* The compare takes one beat per cycle, and the read-backs arrive in order
  without interleaving, so one compare stream is enough. The next burst
  becomes the compare's head in the cycle in which the last beat of the one
  before is taken. At full rate consecutive blocks start in the same bank,
  because their first beats are 128 cycles apart, so back-to-back bursts
  pass at one beat per cycle. A burst that starts in another bank waits up
  to 3 cycles for it, and the 16-beat skid FIFO takes the beats that arrive
  meanwhile.


Clocking
--------

``clk`` is the core clock of every level. ``axil_clk`` is used only by the
registers in ``dde_top``. It is generated outside the engine and enters as a
port. The constraints declare it with
``create_generated_clock -divide_by 2 -source [get_ports clk]`` on the
``axil_clk`` port and model the allowed offset of up to 50 ps either way
between the two ports, because the two ports would otherwise be taken as
aligned. Paths between the two clocks are synchronous and are timed at one
core period.

Clock gates are ``ICGx4_ASAP7_75t_L`` cells in the ``clock_gate`` wrapper,
with SE tied to ``scan_en``. Every SRAM clock is gated by its access, so an
idle SRAM draws no clock power.

Each partition builds its own tree from its ``clk`` pin, the bank as
section Bank clock distribution describes and verify with the tree builder
alone. In release 1.2 their slow views gave the insertion behind the pin at
SS as 117.7 to 208.3 ps in ``dde_bank`` and 171.4 to 223.2 ps in
``dde_verify``. The figures of release 2.0 are in the Trochus-DDE
integration notes.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's distribution is designed from the floorplan rather than left to
the tree builder. In release 1.0 the builder made 13 to 16 levels from the
``clk`` port to the top's registers, which saw the clock from 458 to
654 ps at SS (early and late arrival with the 5% derate), and ``axil_clk``
was delayed by 18 buffers at its port. The 563 clock buffers included one
under each gated net of more than a few registers.

The top has 11,230 registers and 750 clock gates. Of the 1,379 loads on
``clk`` itself, 744 are gates, each of which drives 3 to 17 registers, and
the rest are registers without a gate. They lie in four groups in the
placement of release 1.0.

.. list-table:: Clock loads of the top on ``clk``
   :header-rows: 1
   :widths: 16 12 22 50

   * - Group
     - Loads
     - Centre (um)
     - Contents
   * - north
     - 545
     - 216, 278
     - crossbar, router and the north arm's link registers, between verify
       and C
   * - strip
     - 112
     - 311, 293
     - the east arm's link registers
   * - south
     - 358
     - 158, 108
     - pass-through, placement and sequencer
   * - csr
     - 364
     - 29, 60
     - configuration and status registers at the register interface

Ports
^^^^^

``clk`` and ``axil_clk`` enter side by side on the west edge at
y = 224.8 um, 0.682 of the way up the elbow's edge. The resets stay at 0.36.
The ports are moved there from y = 118.8 um, because the longest runs of the
distribution go to ``u_bank1`` across ``u_bank0`` and to ``u_bank2`` through
the channel under ``u_bank3``, and y = 225 um shortens the longer of the two
from 534 um to 434 um. The two are equal, at 431 um, 3 um lower.

.. list-table:: Manhattan distance from the clock ports to the clock pins
   :header-rows: 1
   :widths: 20 20 20 20

   * - Pin
     - Place (um)
     - From y = 118.8
     - From y = 224.8
   * - ``u_verify/clk``
     - 127.4, 188.0
     - 197
     - 164
   * - ``u_bank0/clk``
     - 182.4, 329.7
     - 393
     - 287
   * - ``u_bank1/clk``
     - 182.4, 470.3
     - 534
     - 428
   * - ``u_bank2/clk``
     - 337.6, 128.7, through the channel
     - 347
     - 434
   * - ``u_bank3/clk``
     - 337.6, 269.4
     - 488
     - 382

Trunk and branches
^^^^^^^^^^^^^^^^^^

A ``BUFx16f`` at the port drives a run of 112 um east to a junction just
west of ``u_verify``. Five more stand there, one for each branch, and each
branch ends in a buffer beside a partition clock pin or in a tap. Every
buffer is placed at a position computed from the ports, the clock pins,
verify's outline and C, and is fixed there. Trunk and branch nets are
clock nets routed on M4 to M7 under a rule of twice the width and twice
the spacing, and repair leaves them alone.

.. list-table:: Designed clock buffers (all ``BUFx16f_ASAP7_75t_L``)
   :header-rows: 1
   :widths: 20 38 36

   * - Buffer
     - Place
     - Drives
   * - ``port``
     - at the ``clk`` port
     - the five junction buffers, 112 um away
   * - ``west_north``
     - junction
     - ``north`` and ``tap_north``
   * - ``west_east``
     - junction
     - ``east_verify``
   * - ``west_bank3``
     - junction
     - ``east``
   * - ``west_south``
     - junction
     - ``south`` and ``tap_south``
   * - ``west``
     - junction
     - ``u_verify/clk`` and ``tap_csr``
   * - ``north``
     - under ``u_bank0/clk``
     - ``u_bank0/clk`` and ``north_channel``
   * - ``north_channel``
     - in the channel under ``u_bank1/clk``
     - ``u_bank1/clk``, across ``u_bank0`` on M7
   * - ``east_verify``
     - over the middle of verify's north edge
     - ``tap_strip``
   * - ``east``
     - inside the strip's mouth, 4 um east of C
     - ``u_bank3/clk``
   * - ``south``
     - south-east of ``u_verify``
     - ``south_channel``
   * - ``south_channel``
     - in the channel over ``u_bank2/clk``
     - ``u_bank2/clk``
   * - ``tap_north``, ``tap_south``
     - beside ``north`` and ``south``
     - the group's leaf tree
   * - ``tap_strip``
     - 20 um east of C, at the strip group's height
     - the strip's leaf tree
   * - ``tap_csr``
     - at the centre of the csr group's loads
     - the csr leaf tree

Every net that enters the strip crosses its mouth at x = 260 um, between
``u_bank3`` and the notch, where the east arm's link nets crowd M2, M4 and
M6. A single run from the junction to the middle of the strip went round
the mouth in 400 um of wire with an edge of 258 ps, so the strip's tap and
bank3's driver each end a branch of their own just inside the mouth.

Leaf trees
^^^^^^^^^^

The tree builder builds only the four tap nets and that of ``axil_clk``,
with clusters of up to 24 loads and 80 um. Gates and ungated registers are
loads of the same leaf tree, and the builder balances the registers behind
each gate against the rest. A gate whose registers spread over 40 um (86
of the 750) drives them through one ``BUFx16f`` at their centre, because an
``ICGx4`` alone left edges of 195 ps at SS on the widest, and a tree under
such a gate took three levels. The builder legalizes its buffers outside
every fence, so the leaf buffers whose loads lie in the strip's fence are
moved into it afterwards. After routing, the ECO stage drives the registers
of any gate whose clock edges are still over 56 ps at SS through one more
buffer, which took one gate of the final layout.

Balance
^^^^^^^

The taps, the ``axil_clk`` twin and the partitions are balanced by
``BUFx4`` delay cells of about 26 ps each, placed at a tap's input or at a
partition's clock pin, so that the branch above and the tree below stay as
built. Each tap is delayed to the latest tap's mean. Each partition is
delayed until the mean of its registers (its pin plus the middle of its
view's insertion) meets the same mean, because the port budgets into a
partition count from the top's mean, but only while its latest register
stays within 395 ps at SS, 25 ps inside the 420 ps target, since the
clock check reads a view at its pin's own slew. The clock tree stage balances on global routes.
Those price the trunk's double-width wires badly, so the route stage
balances again on extracted wires and adds or takes out cells.

``axil_clk`` reaches its 13 registers and 6 gates through a twin of the
path from the ``clk`` port to the csr tap: the same cells at the same
places, one row apart, with the same wire. Both clocks reach their csr taps
within a few ps at every corner, because the delays come from matching
cells and wires rather than from delay cells sized at SS. The difference
that the two leaf trees leave is made up by the balance at the
``axil_clk`` tap.

Scan lock-up latches stay where the chains change clock, between ``clk``
and ``axil_clk`` registers of the csr group. Both clocks reach that group
together, so a latch keeps its half cycle of hold in shift. The chains
also pass between partitions, whose pins the balance brings within a few
tens of ps of each other, and flat timing in the shift mode times every
such hop.

Estimate at SS
^^^^^^^^^^^^^^

``flow/clock_plan.py`` estimates the trunk from the SS tables of
``BUFx16f``, the platform's resistance and capacitance of M6 and M7 with
the double width taken as half the resistance, and the port's ``BUFx4``
driver. It ends at the partition pins and the tap inputs, since the leaf
trees are the builder's. Its figures are nominal, without the 5% derate.

.. list-table:: Estimated arrival at SS (nominal)
   :header-rows: 1
   :widths: 28 12 16 30

   * - End
     - Levels
     - Arrival (ps)
     - Registers behind it (ps)
   * - ``u_verify/clk``
     - 2
     - 115
     - 286 to 338
   * - ``u_bank0/clk``
     - 3
     - 157
     - 275 to 365
   * - ``u_bank1/clk``
     - 4
     - 197
     - 315 to 406
   * - ``u_bank2/clk``
     - 4
     - 206
     - 324 to 415
   * - ``u_bank3/clk``
     - 3
     - 164
     - 282 to 372
   * - taps (north, south, strip, csr)
     - 2 to 3
     - 118 to 148
     - 
 
The estimate leaves out detours and crowding. On the built trunk it came
within 10 ps at ``u_bank0`` to ``u_bank2`` and ``u_verify``, and 40 ps
short at ``u_bank3``, whose wire crosses the strip's mouth (see the run
record Top clock distribution). It is therefore no bound, and the targets
of the distribution are the specification's:

* at most 420 ps at SS at every register of the engine, the top's own and
  each partition's through its pin and view, counted on the late arrival
  with the 5% derate,
* the top's own registers within 120 ps of each other at SS, from the
  earliest early arrival to the latest late one,
* fewer clock buffers and inverters at the top than the 563 of release 1.0,
  and less clock power at TT than its 8.742 mW, both as the clock check
  counts them.

Port budgets count from the mean arrival at the top's registers. The
pass-through gates of ``u_pass`` hang off the south tap with the other
loads, so their clock comes one gate delay, about 40 ps, before the mean of
their registers.


Bank clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 designs the bank's tree from its registers and its clock pin,
as the top's was designed. In release 1.1 the tree builder made the whole
tree from a pin at 182.4 um on the south edge, beside the data ports. Its
root stood at x = 149 um, and the registers of the west end saw the clock
through a 112 um wire and six levels. Its slow view gave 117.7 to 208.3 ps
behind the pin, and bank3's latest register missed the engine's 420 ps by
6.8 ps.

The bank has 6,036 registers and 12 SRAMs in a band 254 um wide and 42 um
high along the south edge. Of the 6,048 clocked cells, 4,619 registers take
``clk`` directly and 1,429 sit behind 148 clock gates of up to 16 registers
each. The 12 SRAM gates sit under the SRAM row. The gates' registers follow
their data, so a gate's registers spread over up to 90 um.

.. list-table:: Bank clock distribution
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Design
   * - pin
     - ``clk`` on M5 at 46% of the south edge (119.6 um), midway between the
       outer branch points, apart from the data ports' group
   * - roots
     - four ``BUFx16f`` SLVT buffers at the pin, one for each branch, with
       their wires at twice the width and spacing
   * - branches
     - four points, each at the centre of a quarter of the registers
       (k-means from seeds spread evenly along the band), about 35, 93, 148
       and 204 um from the west edge. Each point takes two nets, one for its
       registers and one for its clock gates
   * - leaves
     - the tree builder builds each branch net from its point with
       ``BUFx12f`` and ``BUFx16f`` SLVT buffers, clusters of 24 sinks within
       40 um, and 25 ps of skew, without counting the time behind the gates
   * - clock gates
     - a gate whose registers span more than 25 um (width plus height) gets
       a copy for each cluster of its registers, with the same clock, enable
       and test enable. Every gate is SLVT
   * - SRAM gates
     - lifted one buffer level, as in release 1.1, to give each SRAM its edge
       before the registers that feed it
   * - spare flops
     - join the register net of the branch whose load is nearest, before
       the leaves are built, so that the tree builder balances them with the
       registers

The registers and the gates take nets of their own because, on one net, the
tree builder held every register back to the gated ones, a gate delay
later. The roots stand at the pin because a single root for four branches
gave a 51 ps edge on its 300 um of wire. Each stage costs 25 to 35 ps at SS,
so the plan aims at five stages from the pin to a gated register: a root, the
branch net's own root buffer, one or two levels of leaves and the gate.

The target is 150 ps from the pin to the latest register at SS in the
clock check, against 210.7 ps in release 1.1. The top's branch to each bank
pin moves with the pin. In the north arm it ends 63 um further west, nearer
the junction west of ``u_verify``. In the east arm, whose banks are turned
by 180 degrees, it ends 63 um further from C.

Resets
------

Every flop with a reset uses a synchronous reset, because the ASAP7 scan flops
have no asynchronous reset. The top synchronizes each port reset in a
two-stage ``reset_sync`` on its own clock (``rst_n`` on ``clk``, ``axil_rst_n``
on ``axil_clk``). Without an asynchronous reset the assertion is synchronized
as well, so it also takes two cycles.

The top drives the ``rst_n`` port of all five partition instances from its
synchronized core reset through two pipeline registers, the same for every
instance, so all partitions leave reset in the same cycle. Inside a partition
the reset is registered once more and then fanned out. A core flop therefore
sees the reset at most 5 cycles after the port falls, and the minimum length
of 16 cycles leaves 11 cycles in which the whole core is in reset. The last
port outputs, ``rb_rready`` and ``rb_arvalid``, fall 6 cycles after ``rst_n``
falls, within the 8 cycles that the interface specification states. After
``rst_n`` rises, the release takes 5 cycles to reach the banks and the clear
takes 256 cycles. The ``idx_ready`` flop, two link registers and the status
register add 4, so ``STATUS.INDEX_READY`` rises about 265 cycles after
``rst_n``, within the 300 stated. The reset effects and lengths are specified
in the Trochus-DDE interface specification, section Resets.

``axil_rst_n`` reaches only the AXI4-Lite handshake flops. Configuration
registers and counters are in the core domain and reset with ``rst_n``.


Scan
----

Every level has full scan with 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``
and ``scan_en``). The top joins its chains per index, so chain *i* runs from
``scan_in[i]`` through ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3`` and
``u_verify`` to the top's own segment and ``scan_out[i]``. In the RTL the
partitions' ``scan_out`` are tied to 0, and the chains are stitched in the
layout of each level. Clock gates take SE from ``scan_en``, so every flop is
clocked in shift. A lockup latch is placed wherever a chain changes clock, in
the top segment between ``clk`` and ``axil_clk`` flops.


Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 24 50

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk`` 740.7 ps, ``axil_clk`` 1,481.5 ps
     - functional operation, ``scan_en`` held at 0
   * - ``shift``
     - both 5 ns
     - scan shift, ``scan_en`` held at 1

In ``func`` the scan ports are false paths, because they carry no data in that
mode.


Floorplan
---------

Sizes
~~~~~

Each SRAM is 16.72 x 84 um (1,404.5 um\ :sup:`2`). The outlines were first
planned from estimates of 50,000 cells in each bank, 30,000 in
``dde_verify`` and 30,000 of top logic, about 260,000 in all. Synthesis at
16 ways gives about half of that. The table counts every instance in each
level's synthesized netlist (``build/LEVEL/synth.v``), with SRAMs and
partitions apart. The figures come from the builds of commit 3464a53, whose
RTL is that of the freeze (a8de154). The top's count moves by a few dozen
cells whenever the partitions' timing views change, because its synthesis
times the paths into them (24,997 and 25,036 in the last two builds).

.. list-table:: Synthesized cells at 16 ways
   :header-rows: 1
   :widths: 24 14 14 14 24

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Macros
   * - ``dde_bank``, each of 4
     - 20,117
     - 6,036
     - 160
     - 12 SRAMs
   * - ``dde_verify``
     - 28,930
     - 11,313
     - 623
     - none
   * - ``dde_top`` logic
     - 25,036
     - 11,230
     - 750
     - 4 banks, 1 verify
   * - engine
     - 134,434
     - 46,687
     - 2,013
     - 48 SRAMs

Synthesis flattens each level, so the bank's netlist names only its
registers by unit. To split the combinational cells as well, the bank was
synthesized once more with the same script settings and every module kept
apart. That netlist has 21,237 cells, 1,120 more than the flat one, because
no logic is shared across the module borders. Its registers equal those of
the flat netlist unit by unit (5,499 in the index, 526 in the buffer, 10 in
the clear sequencer and the reset register of the bank).

.. list-table:: Cells of one bank, modules kept apart
   :header-rows: 1
   :widths: 28 12 12 14 14

   * - Unit
     - Copies
     - Cells
     - Registers
     - Clock gates
   * - ``dde_bank_index``, its own logic
     - 1
     - 13,741
     - 5,499
     - 195
   * - ``secded_decode``
     - 16
     - 4,338
     - 
     - 
   * - ``secded_encode``
     - 16
     - 1,589
     - 
     - 
   * - ``dde_bank_buffer``
     - 1
     - 1,332
     - 526
     - 16
   * - ``dde_bank_first_set``
     - 3
     - 105
     - 
     - 
   * - ``dde_bank_victim``
     - 1
     - 62
     - 
     - 
   * - ``dde_bank_clear``
     - 1
     - 45
     - 10
     - 1
   * - ``clock_gate`` in ``sram_256x128``
     - 12
     - 12
     - 
     - 12
   * - ``dde_bank`` itself
     - 1
     - 13
     - 1
     - 
   * - total
     - 
     - 21,237
     - 6,036
     - 224

The flat bank has 148 clock gates on register enables and the 12 of the SRAM
wrappers. Kept apart, each module gates its own registers, which gives 224.
The index, with the decoders, encoders and victim choice below it, holds
about 93% of a bank's cells, and the buffer about 6%.

The floorplan sizes each partition from its synthesized cell area, with
every flop at its scan twin's size. A bank has 3,680 um\ :sup:`2` of cells
and 16,854 um\ :sup:`2` of SRAM. At 63% utilization it needs
(3,680 + 16,854) / 0.63 = 32,594 um\ :sup:`2` of core, and the SRAM row
fixes the width at 260 um, so the bank is 260 x 128.79 um. ``dde_verify``
has no SRAM and 5,958 um\ :sup:`2` of cells. Its outline is a square of
102.3 um, 63% of which is the 6,587 um\ :sup:`2` of cells that the routed
partition needed at RTL freeze, because the synthesized area alone gives a
square too small for the cells that repair adds.

The die is an L of 520.02 x 599.13 um with the north-east notch at
x > 260.008, y > 329.67. Its sizes follow from the partitions' outlines,
with channels of 11.88 um and a strip of 60.21 um, each a whole number of
rows. The notch is 260.012 x 269.46 um (70,063 um\ :sup:`2`, 22.5% of the
bounding box) and holds the DRAM controller. The L covers
241,497 um\ :sup:`2`. C = (260.008, 329.67) is the inside corner. The
partitions take 144,407 um\ :sup:`2` at their outlines, and with the top's
cells and taps the L is 62.2% used.

Placement
~~~~~~~~~

.. list-table:: Placement of the top
   :header-rows: 1
   :widths: 18 28 14 40

   * - Region
     - Place (um)
     - Orientation
     - Notes
   * - elbow, top logic
     - x 0 to 260, y 0 to 329.67
     - 
     - ingest and registers at the west edge, pass-through, placement and
       sequencer at the south edge, crossbar and router at C
   * - ``u_verify``
     - x 127.44 to 229.74, y 155.52 to 257.82
     - N
     - east edge 30 um west of C, north edge 11.64 um under the strip
   * - ``u_bank0``
     - x 0 to 260, y 329.67 to 458.46
     - N
     - ports south, at the east end
   * - ``u_bank1``
     - x 0 to 260, y 470.34 to 599.13
     - N
     - ports south, at the east end
   * - ``u_bank3``
     - x 260 to 520, y 140.67 to 269.46
     - S (R180)
     - ports north, at the west end
   * - ``u_bank2``
     - x 260 to 520, y 0 to 128.79
     - S (R180)
     - ports north, at the west end
   * - strip
     - x 260 to 520, y 269.46 to 329.67
     - 
     - top area with the east arm's link registers, ``rb_`` pins on its
       notch edge next to C

The channels between the two banks of an arm are 11.88 um (y 458.46 to
470.34 and 128.79 to 140.67). Wires to ``u_bank1`` cross ``u_bank0`` on M7.
Wires to ``u_bank2`` reach it through its channel and across ``u_bank3`` on
M7. Every bank's ports then lie within about 250 um of C. The crossbar and
router sit in the elbow beside ``u_verify`` and in the west end of the strip.
The link registers of the north arm sit in the elbow below ``u_bank0``, and
those of the east arm in the strip.

Inside a bank the 12 SRAMs stand in one row along the back edge as six
mirrored pairs. The two SRAMs of a pair face each other with their pin edges
across an 8 um channel, so a pair is 41.4 um wide and the row 248.6 um of the
260 um. The logic band, about 40 um, runs along the port edge. The ports are
gathered at one end of it, and the two buffer pairs stand at that end.

Pins
~~~~

.. list-table:: Die pins
   :header-rows: 1
   :widths: 24 50

   * - Edge
     - Ports
   * - west
     - ``ingest_``, ``csr_``, ``clk``, ``axil_clk``, ``rst_n``,
       ``axil_rst_n``, ``scan_``
   * - south
     - ``pass_``, ``desc_``, ``place_``
   * - notch, strip edge at y = 329.67 next to C
     - ``rb_`` only, 316 pins facing the DRAM controller

The pin orders of the partitions are given in the Trochus-DDE integration
notes, section Pin orders.

Crossing into the east arm
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the elbow and the east arm crosses x = 260 on a horizontal
layer (M2, M4 or M6), through the strip and the channel below ``u_bank3``,
72 um in all. M7 is vertical, M8 and M9 carry power, and the banks block
M1 to M6. The 72 um give about 2,000 M2, 1,500 M4 and 1,125 M6 tracks, about
3,200 after the router's derating. Each east bank has about 650 link nets,
less the 256 of the shared write bus for the second bank, and the ``rb_``
port adds 316, about 1,350 nets in all, or 42% of the tracks. This count is
checked at the first global route of the top (planned), and the strip is made
taller if the crossing overflows.

Inside corner
~~~~~~~~~~~~~

C is where the crossbar, the router's corner registers, ``u_verify``'s
north-east corner and the strip's mouth meet, so the top's densest logic and
every wire between the elbow and the east arm share the same gcells. The
route stage's last global route of release 1.1 left 222 overflowed gcell
edges, 160 of them within about 40 um of C. The overflow is against the
derated capacity, and the detailed route still closed.

Almost all of those edges were taken by the nets of hold buffers, which the
clock tree and route stages add after placement (about 12,000 at the top in
release 1.1, half of them around C). Three things put them there:

* The placement target of 0.60 let the logic at C fill it, and the hold
  buffers then took the local density to about 80%.
* The east arm's corner registers stand west of the mouth at the far end of
  the north tap's tree, while their link registers stand just inside the
  strip, early on the strip's tree. At FF the capture came 47 ps after the
  launch, and each of those paths got two hold buffers.
* The hold repair after the detailed route pads a few thousand more paths,
  and the last global route, being incremental, adds their nets to gcells
  that are already full.

The top is therefore placed at a target of 0.45, and a clock gate whose
registers all take their data from the strip's fence hangs on the strip's
tap. The third cause is still open. You can draw the overflowed edges over
the cell density with ``flow/top_corner_map.py``.

Layers
~~~~~~

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 18 30 30

   * - Level
     - Signals
     - Supply
   * - ``dde_bank``
     - M1 to M6
     - M1 to M6, straps on M6
   * - ``dde_verify``
     - M1 to M5
     - M1 to M5, straps on M5
   * - ``dde_top``
     - M1 to M7
     - M8 and M9

Because ``dde_verify`` stops at M5, the top crosses it on M6 and M7 at the
congested corner.


Power
-----

The top grid is on M8 and M9 and reaches the partitions' supply straps (M6 in
``dde_bank``, M5 in ``dde_verify``) through via stacks. Static IR drop is at
most 3% per rail, shared out as 2% for the top grid and 1% for each
partition, because the drops of the levels add.

For the analysis each 256x128 macro draws 5 mW when it is accessed every
cycle, scaled by its access rate in the workload.

.. list-table:: Macro power per bank (estimates)
   :header-rows: 1
   :widths: 30 30 14

   * - SRAMs
     - Access rate
     - Power
   * - 4 buffer
     - at most 3 of 4 cycles, one rank of two SRAMs per access, 1.5 SRAM
       accesses per cycle
     - 7.5 mW
   * - 8 index
     - one probe and one read-modify-write per 512 cycles, 24 SRAM accesses
     - 0.2 mW
   * - total
     - 
     - 7.7 mW

The four banks draw about 31 mW in their macros, most of it in the buffer
pairs at each bank's port end. The logic power is taken from the activity of
the workload run (planned).


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Item
     - Figure
   * - cells
     - ``dde_bank`` 50,000, ``dde_verify`` 30,000, top logic 30,000
       (planning estimates, whose double is the sign-off ceiling).
       Synthesis gives 20,117, 28,930 and 25,036 (see Sizes)
   * - SLVT share
     - at most 35% of cells at every level, LVT unrestricted
   * - utilization
     - 63% in each partition at the start, fixing the outlines at RTL freeze
   * - channels
     - at most 12 um between partitions
   * - clock uncertainty
     - 22 ps setup, 8 ps hold
   * - OCV
     - 5%
   * - hold
     - closed at FF and at SS
   * - static IR drop
     - 2% top, 1% each partition
   * - port budgets
     - as in the Trochus-DDE interface specification. Partition port budgets
       are in the Trochus-DDE integration notes

Port budgets
~~~~~~~~~~~~

A partition's port budget is the time that the top may take outside the
port at SS, counted from the mean clock arrival at the partition's
registers. It is set in ``constraints/LEVEL_budgets.sdc`` and in
``signoff/LEVEL.budgets.toml``, which ``flow/budgets.py`` writes together
from the table of ``make flat-timing``, each time rounded up to 10 ps.

Release 2.0 rebudgets once the three levels close with their new trees and
spare cells. Flat timing of the final layouts gives each port's time
outside, and each port gets that time with 30 ps added, rounded up to 10 ps.
The 30 ps cover the top's own change when the partitions are laid out
again against their new budgets. A budget is never cut below its release
1.2 value, since a cut takes time from the top, whose placement would then
have to change to meet it. The partitions are then laid out and signed off
again against the new budgets, and flat timing of the new layouts
(``make check-budgets``) must show every port within its budget.

The top's flow does not see the budgets. It times a path into a partition
against the partition's view, which gives the time that the partition
really needs, so the top's placement and repairs take whatever time the
partition leaves, and its time outside a port moves with every layout of
the partitions. The budgets therefore hold only where their margin covers
that movement.

A second build of release 2.0 (commit 981306e) had the top's route and ECO
stages time setup at SS against budget-bound views of the partitions, in
which every budgeted port takes its whole budget inside the partition, and
wrote verify's budgets once more. It left no port over its budget, but
its top, whose tree it also made SLVT, failed sign-off, so it was not
adopted. The ports that stay over their budgets are listed in
``signoff/pending`` (Port budgets run record).


Verification
------------

The self-checking top testbench is written from the Trochus-DDE interface
specification against a reference model. Its runs are workload, unique,
duplicate, stale_run, rb_errors, framing, backpressure, aging, ecc, csr,
resets and reuse. The workload run is a sustained mixed run at exactly the
worst throughput conditions. It prints ``FIGURE cycles_per_block`` and
``FIGURE readback_cycles`` and gives the activity for the power analysis. The
aging run starts from a cleared index, because only a bucket without touches
and rewrites keeps its last ``WAYS`` unique blocks. The runs late_second_copy,
rmw_gap_probe and touch_storm_short_life come from the protocol models and
are described in Ordering protocol models, section Testbench cases.

The project's own tests cover the bank at ``WAYS`` = 8, 11 and 16, the scan
shift through every chain, a four-state reset simulation, both latencies for
every bank in a netlist simulation, flat timing across the levels and the
floorplan targets.

.. list-table:: Verification status
   :header-rows: 1
   :widths: 36 50

   * - Item
     - Status
   * - Murphi message model
     - passes, 4,808,398 states
   * - Murphi bank pipeline model
     - passes, 36,756 states
   * - bank test
     - passes at ``WAYS`` = 8, 11 and 16
   * - top testbench, its twelve runs
     - written, no recorded result
   * - late_second_copy, rmw_gap_probe, touch_storm_short_life
     - planned
   * - scan shift, four-state reset, netlist latencies, flat timing,
       floorplan targets
     - planned


ECO: forced unique blocks
-------------------------

Release 1.2 adds ``CTRL.FORCE_UNIQUE`` (bit 1 of CTRL) to the released top
as a functional ECO. The Trochus-DDE interface specification, section Forced
unique blocks, gives its behaviour. The partitions stay as released, and the
top's database of release 1.1 is the start. This section derives the change
from that layout. The figures come from the flow's timing of a trial run of
``eco/eco.tcl`` on it, at SS with the flow's extraction.

Register and mask
~~~~~~~~~~~~~~~~~

The new register ``u_csr.force_unique`` (an ``SDFHx1``) is placed in the
register group at the west edge, beside ``u_csr.enable`` at (34.8, 64.3) um.
Its next state comes from a second ``AO32`` that shares the enable's select
of a CTRL write (reset included), the reset branch and the select that keeps
the value, and takes write data bit 1 from the inverter that
``u_csr.write_data[1]`` already drives. Read-back of CTRL bit 1 is one
``NOR3`` of the two halves of the inverted CTRL read decode and the
register's QN, merged by an ``OR2`` into the data of ``u_csr.csr_rdata[1]``
ahead of its hold buffers.

The hit is cleared ahead of the router's four corner registers. An ``AND2``
in front of the D pin of each hit register (``u_router.corner_response``
bits 38, 77, 116 and 155, near C at 207 to 257 um east and 306 to 318 um
north) takes the hit and the register's QN. The corner registers, the merge
of the four banks and the wires into ``u_verify`` keep their cells and
routes.

Path from the register group to the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer beside the register drives the inverted value to C, over 492 um
of routed wire:
east along the register group's row, south of ``u_verify``, then north
across ``u_verify`` at about 206 um east, over which M6 and M7 are free, and
into the corner. The electrical repair places five repeaters on that route. The
path is an ordinary single-cycle path of ``clk``.

.. list-table:: New paths at SS and FF in the trial run
   :header-rows: 1
   :widths: 40 15 15

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``u_csr.force_unique`` to the hit registers
     - +154.7 ps (bank 3) to +273.9 ps
     - +143.8 ps
   * - write registers on ``axil_clk`` to ``u_csr.force_unique``
     - +130.1 ps
     - +45.2 ps
   * - ``u_csr.force_unique`` to ``u_csr.csr_rdata[1]``
     - +275.4 ps
     - +59.5 ps
   * - ``u_csr.enable`` to ``u_csr.force_unique``, scan shift
     - +4,881.8 ps
     - +18.1 ps
   * - ``u_csr.force_unique`` to ``u_csr.error[1]``, scan shift
     - +4,862.6 ps
     - +24.5 ps

The writes reach the new register from ``axil_clk`` registers, as they reach
the enable, so its data needs the same four hold buffers as the enable's
(two ``HB3`` and two ``HB1``). The hold repair places them.

Budget into ``u_verify``
~~~~~~~~~~~~~~~~~~~~~~~~

``idx_rsp_hit`` leaves the corner registers and reaches ``u_verify``
through the merge of the four banks, against the 340 ps of the verify
budgets. The mask lies ahead of the corner registers, so that path keeps its
cells and wires, and its slack (+210.1 ps at SS, +88.4 ps hold at FF in the
flow) is the same before and after. Flat timing of release 1.1 and of the
changed top (``make flat-timing-eco``) both give 346.3 ps from verify's mean
register clock to the pin, with +209.9 ps of flat slack at SS and +88.5 ps
of hold at FF. The figure is 6.3 ps over the budget in both. The path
still meets timing, because verify samples the pin straight into
``rsp_hit_q``. The overrun dates from release 1.1, and the change leaves it
as it was.

Clock and scan
~~~~~~~~~~~~~~

Synthesis gives the new register the free-running ``clk``, as it gives the
enable, so it hangs from no clock gate. Its clock pin joins the enable's
leaf ``clkbuf_leaf_11_clock_net_tap_csr`` (a ``BUFx6f`` at (34.4, 62.9) um,
fed by ``clkbuf_2_1__f_clock_net_tap_csr``), which then drives 20 registers
instead of 19. Its insertion is that of the enable within the wire of one
more sink, in the middle of the register group's spread.

The register joins scan chain 0 between ``u_csr.enable`` and
``u_csr.error[1]``, which share its leaf, so no lock-up latch is needed.
Chain 0 grows from 5,833 to 5,834 flops and turns from inverting to
non-inverting. The other seven chains keep their 5,833 to 5,839 flops.

Cells and wires
~~~~~~~~~~~~~~~

Every start cell is locked in place, and the start's cells and nets are
kept from the repairs. The fill cells are taken out and put back, and only
the gaps where the new cells stand change.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 50 10

   * - Cells
     - Count
   * - register, ``AO32``, inverter, ``NOR3``, ``OR2``, drive buffer,
       four ``AND2``
     - 10
   * - repeaters from the electrical repair
     - 5
   * - hold buffers on the register's data
     - 4
   * - added in all
     - 19
   * - start cells removed, resized or moved
     - 0

Fourteen start nets get new pins and are routed again: the enable's select,
kept-value select, reset branch and scan output, write data bit 1, the two
halves of the CTRL read decode, the data of ``u_csr.csr_rdata[1]``, the four
hits, the register group's clock leaf and its scan enable branch. With the
19 new nets, 33 nets are routed, and the router touches no other net.


Spare cells
-----------

Release 2.0 places spare cells in every level, so that a later functional
change like release 1.2's can be made in the metal layers alone. The cells
stand in groups of one fixed mix, placed and tied off in the floorplan of
each level before any other cell is placed.

Group mix
~~~~~~~~~

Release 1.2's change took ten cells by hand at three places (a scan flop
with its ``AO32``, inverter, ``NOR3`` and ``OR2`` at the register group, a
``BUFx4`` drive buffer and four ``AND2`` at C), five repeaters from the
electrical repair on the 492 um wire between them and four hold buffers on
the new register's data. A group holds the same kinds, with the ``AO32``
built from two ``AOI22`` and an inverter, and ``NOR3`` or ``OR2`` from
``NOR2`` and ``NAND2`` with inverters. A fix of that size takes the cells of
two to three groups near each place it touches.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 14 30 8 40

   * - Kind
     - Cell
     - Count
     - Use
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a new register, as the change's ``u_csr.force_unique``
   * - nand
     - ``NAND2x1_ASAP7_75t_L``
     - 3
     - decode, and ``OR`` with inverters
   * - nor
     - ``NOR2x1_ASAP7_75t_L``
     - 3
     - read-back merges, and ``AND`` with inverters
   * - aoi
     - ``AOI22x1_ASAP7_75t_L``
     - 2
     - a next-state mux, two of them and an inverter for an ``AO32``
   * - and
     - ``AND2x2_ASAP7_75t_L``
     - 2
     - masks, as the four hit masks at C
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 3
     - polarity, and the flop's ``QN``
   * - buffer
     - ``BUFx4_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``
     - 1 each
     - a drive buffer and a repeater of the flow's own repeater cell
   * - hold
     - ``HB1xp67_ASAP7_75t_L``, ``HB3xp67_ASAP7_75t_L``
     - 1 each
     - hold repair on a new path
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives every input of the group

A group is 19 cells, 7.56 um of one row (2.04 um\ :sup:`2`). The cells are
LVT, the threshold that synthesis maps the registers and most logic to.
The hold buffers are barred from repair, and spares may still instantiate
them.

Pitch and placement
~~~~~~~~~~~~~~~~~~~

The floorplan places the groups once the rows, taps, pins and power grid
exist. A grid of at most 90 um in each direction is laid over the box of
the level's rows, and each grid point gets a group on the nearest run of
free sites (Manhattan), unless no row lies within 45 um of it, as over an
SRAM, a partition or the notch. Groups are then added at the row point
farthest from every group until every row point lies within 95 um of a
group's centre. The layout check holds every row point, sampled every
5 um, to 100 um from a complete group, so the 5 um between the two covers
the sampling.

Every cell is placed ``FIRM`` on the row's sites, clear of taps and macro
halos, which the placer, legalizer and repairs keep. The names share the
prefix ``spare_gNN_`` with the group number and the kind, for example
``spare_g03_nand_1`` and ``spare_g03_tie``.

Ties and outputs
~~~~~~~~~~~~~~~~

The group's tie cell drives every input of the group, 35 pins, on a net of
its own (``spare_gNN_low``). A tie cell keeps the gates off the supply
rails, and a change cuts a spare from the net in metal without touching any
other group. Every input is low, so each output sits at a fixed level.
Outputs are left open, so no spare loads a functional net. The tie net and
every spare but the flop is ``dont_touch``, which keeps repair from
buffering the tie net or resizing, moving or removing a spare, and keeps
the dead-driver removal of the scan step from taking the buffers and the tie
cell.

Spare flop
~~~~~~~~~~

.. list-table:: Pins of a spare flop
   :header-rows: 1
   :widths: 10 22 56

   * - Pin
     - Held by
     - Reason
   * - ``CLK``
     - an ungated net of ``clk``
     - A flop with its clock tied low is an unclocked register.
       ``check_setup`` on the final bank with one such flop added reported
       ``There is 1 unclocked register/latch pin`` and named it, and
       sign-off's constrained check requires ``check_setup`` to be clean.
       With the clock on a leaf the report was as without the flop. The
       clock costs one clock pin per group. The flop leaves ``clk`` before
       the clock tree is built, so that it pulls no group of a designed
       distribution towards it. In the bank it then joins the register net
       of the branch whose load is nearest, and the tree builder gives it a
       leaf with the registers. At the top, whose groups stand up to 260 um
       from any register, it joins the leaf of the nearest register that no
       clock gate stands before, once the tree stands.
   * - ``D``
     - tie net
     - A constant input starts no path, so the flop adds no timing
       endpoint to repair or sign-off.
   * - ``SE``
     - tie net
     - The flop stays in capture in both modes, whatever ``scan_en`` does.
   * - ``SI``
     - tie net
     - The flop is in no chain. The stitching passes over flops named
       ``spare_g*``, so the chains keep their count and lengths.

The flop is the one spare that is not ``dont_touch``, because the tree
builder stops (ODB-0370) on a held instance whose clock pin it must move to
a leaf. A spare flop put to use keeps ``SE`` and ``SI`` tied, so it stays
out of the scan chains unless the change wires them as well (``SE`` to
``scan_en``, ``SI`` from a flop on the same clock, and a lock-up latch where
the clock differs). Its ``QN`` is open, so no path runs through it for repair to size,
and its ``FIRM`` place keeps it where the floorplan put it. The equivalence
checker matches registers freely and compares the outputs, so a flop that
feeds nothing does not change the verdict.

Counts and leakage
~~~~~~~~~~~~~~~~~~

The leakage of a group is 26.6 nW at TT, the sum of its cells' leakage
entries without a state condition in the platform's TT LVT Liberty files.
The ``BUFx12f`` (8.0 nW) and the flop (2.6 nW) make up 40% of it. The
farthest row point is measured by the layout check on the placed DEF,
5 um grid.

.. list-table:: Spare cells of each level (make gds-LEVEL at commit b1d7ebd)
   :header-rows: 1
   :widths: 22 10 10 16 22

   * - Level
     - Groups
     - Cells
     - Leakage at TT
     - Farthest row point
   * - ``dde_bank``, each of 4
     - 3
     - 57
     - 80 nW
     - 60.3 um
   * - ``dde_verify``
     - 4
     - 76
     - 106 nW
     - 45.4 um
   * - ``dde_top``
     - 27
     - 513
     - 718 nW
     - 81.0 um
   * - engine
     - 43
     - 817
     - 1.14 uW
     - 
