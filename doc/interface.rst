Trochus-DDE interface specification
===================================

Trochus-DDE removes duplicate 4 KB blocks from the write stream of an
all-flash array controller. You send it blocks on the ingest stream. For each
block the engine computes a CRC-32C, probes an index of stored blocks and, on a
tag hit, reads the stored block back from the DRAM write cache and compares it
byte for byte. A block that equals a stored block is reported as a duplicate
of it. Every other block is unique. The engine passes it through to the flash
translation layer (FTL), the FTL returns the block number at which it stored
it (its placement), and the engine enters that number in the index. A
descriptor for every block leaves in arrival order.

This document specifies what you see at the ports and registers of
``dde_top``. How the engine is built is described in the Trochus-DDE design
specification.

.. list-table:: Interfaces of ``dde_top``
   :header-rows: 1
   :widths: 12 40 12 14

   * - Prefix
     - Interface
     - Clock
     - Port budget
   * - ``ingest_``
     - AXI4-Stream slave, blocks in
     - ``clk``
     - 335 ps
   * - ``pass_``
     - AXI4-Stream master, unique blocks out
     - ``clk``
     - 300 ps
   * - ``place_``
     - placement return, valid/ready, in
     - ``clk``
     - 260 ps
   * - ``desc_``
     - result descriptors, valid/ready, out
     - ``clk``
     - 260 ps
   * - ``rb_ar``
     - AXI4 read address channel, master
     - ``clk``
     - 300 ps
   * - ``rb_r``
     - AXI4 read data channel, master
     - ``clk``
     - 370 ps
   * - ``csr_``
     - AXI4-Lite slave, registers
     - ``axil_clk``
     - 740 ps
   * - ``scan_``
     - scan chains
     - both
     - 2.0 ns in shift

A port budget is the largest input delay and the largest output delay of the
interface, measured from the clock edge at the port, and it applies to both
directions of the handshake (``rb_rready`` has 370 ps, for example). The
smallest input and output delay is 0 ps. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives at least 10 fF. The ``scan_``
budget applies in scan shift, and the functional budgets apply to every other
port in functional mode.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.35 GHz (740.7 ps)
   * - ``axil_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2 (1,481.5 ps)

``axil_clk`` is generated outside the engine by dividing ``clk`` by 2, so the
two clocks are synchronous. Every rising edge of ``axil_clk`` at its port must
lie no more than 50 ps before or after the matching rising edge of ``clk`` at
its port. The engine times every path between the two clocks at one core
period. Both clocks must run whenever a reset is asserted, because every flop
in the engine has a synchronous reset.

In scan shift both clocks are 5 ns (200 MHz).


Ingest
------

.. list-table:: Ingest ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ingest_tvalid``
     - in
     - 1
     - beat valid
   * - ``ingest_tready``
     - out
     - 1
     - beat accepted when high with ``ingest_tvalid``
   * - ``ingest_tdata``
     - in
     - 256
     - block data, 32 bytes a beat
   * - ``ingest_tlast``
     - in
     - 1
     - last beat of a block
   * - ``ingest_tuser``
     - in
     - 48
     - logical block address (LBA), sampled at the first beat

The handshake is AXI4-Stream. A beat transfers in a ``clk`` cycle in which
``ingest_tvalid`` and ``ingest_tready`` are both high. Once you raise
``ingest_tvalid`` you must hold it and the beat until it transfers.

Block format
~~~~~~~~~~~~

A block is 4,096 bytes in 128 beats. ``ingest_tdata[7:0]`` is the first byte
of a beat and ``ingest_tdata[255:248]`` its last, and beat 0 is the first beat
of the block. ``ingest_tlast`` is high on beat 127 and on no other beat. The
LBA is ``ingest_tuser[47:0]`` of beat 0. The other beats' ``ingest_tuser`` is
ignored.

The engine computes the CRC-32C of the 4,096 bytes in that order (Castagnoli
polynomial, reflected form 0x82F63B78, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF). The check value of the ASCII string ``123456789`` is 0xE3069283.
The CRC selects the index bank (``crc[1:0]``) and the bucket within the bank
(``crc[9:2]``), and ``crc[31:10]`` is the 22-bit tag.

Every block whose first beat is accepted gets a 16-bit sequence number (seq).
The first block after ``rst_n`` gets seq 0, each later block gets the next
number, and the count wraps from 0xFFFF to 0.

Acceptance
~~~~~~~~~~

The first beat of a block is accepted only while ``CTRL.ENABLE`` is 1,
``STATUS.INDEX_READY`` is 1 and one of the 16 block slots is free. Once all
three hold, a waiting first beat is accepted within 8 ``clk`` cycles, and no
sooner than 7 cycles after the first beat before it. A block whose first
beat has been accepted is accepted to its end, even if
``CTRL.ENABLE`` is cleared meanwhile. With ``ingest_tvalid`` held high, the
beats of a block transfer one per cycle. A cycle with ``ingest_tvalid`` low
inside a block can cost up to 3 more cycles before ``ingest_tready`` is high
again, because each beat must wait for the buffer bank that takes it.

Framing errors
~~~~~~~~~~~~~~

The engine counts beats and checks ``ingest_tlast`` against the count.

* **Short block.** ``ingest_tlast`` on beat *n* with *n* < 127 ends the
  block after *n* + 1 beats. It is flagged SHORT.
* **Overlong block.** A beat 127 without ``ingest_tlast`` ends the block there.
  It is flagged OVERLONG. Every later beat up to and including the next beat
  with ``ingest_tlast`` is discarded. Discarded beats are accepted at once
  (``ingest_tready`` high, also with ``CTRL.ENABLE`` at 0), counted in
  ``DISCARDED_BEATS`` and not passed on. The beat after the discarded beat
  with ``ingest_tlast`` is the first beat of a new block.

A block with a framing error is passed through with exactly the beats it
brought, 128 beats for an overlong block. It is never probed, inserted or
held, and it never holds another block. Its descriptor carries block number 0
and its flag, and no placement is returned for it (see `Placement return`_).


Index behaviour
---------------

The index has four banks of 256 buckets, and a bucket has 16 ways, so it
has room for 1,024 x 16 blocks of 4 KB (64 MB). A way holds a valid bit, a
2-bit age, a 32-bit stored-block number and a 22-bit tag. Every bucket is
clear (every way invalid) after the index has been cleared at reset. The
engine performs three operations on a bucket:

* **Probe.** Reads the bucket. It hits on the first way (lowest way number)
  that is valid, correctable and holds the block's tag, and returns that way
  and its block number. Otherwise it misses. A probe changes nothing.
* **Insert** of a tag and a block number, after a placement. The way taken is
  the first valid, correctable way holding the same tag. Failing that it is the
  first way that is invalid or uncorrectable. Failing that, every valid way's
  age is lowered by the lowest age in the bucket, and the way taken is the
  first way whose age is then 0. The way taken gets the tag, the block number
  and age 3.
* **Touch** of a way, after a duplicate. If the way is still valid,
  correctable and holds the block's tag, its age is set to 3. Otherwise the
  touch changes nothing.

Insert and touch rewrite the whole bucket with every correctable way
corrected and every uncorrectable way left as read.

Because a new way and a touched way both get age 3, and the lowering by the
lowest age returns every way to 0, an age is only ever 0 or 3. A bucket that
has seen no touch and no rewrite (an insert of a tag it already holds) since
the index was cleared keeps its last 16 unique blocks, and its ways leave in
the order in which they were inserted. Only then does the index hold a window
of 64 MB. Under duplicate traffic a touched way looks like a new one, and the
victim search starts again at way 0, so an untouched entry can be replaced
after fewer newer unique blocks. In one case with 16 ways an entry is
replaced by the second unique block inserted after it instead of the 16th.
No data is lost. A later copy of the replaced block is only missed and stored
again as a unique block. A touch never makes a way leave the bucket earlier
than it would have left without the touch.

Each way is stored as a 64-bit SEC-DED codeword. One flipped bit in a codeword
is corrected, and two flipped bits make the way uncorrectable. An
uncorrectable way never hits, and an insert takes it as it takes an invalid
way. A probe whose bucket holds a corrected way counts in ``ECC_CORRECTED``,
and one whose bucket holds an uncorrectable way counts in
``ECC_UNCORRECTABLE`` and sets
``ERROR.ECC_FATAL``. Both can count for one probe. To inject a fault you flip
bits of the macro model at the positions given in the Trochus-DDE design
specification, section Index format.


Block outcome
-------------

A block without a framing error is decided as follows.

1. **Hold.** When its CRC is known, the block is held if an older block in
   flight, without a framing error, has the same CRC. It waits for the
   youngest such block, which is chosen at that moment. The hold ends when
   that block's probe has hit or its insert has been sent. If either has
   already happened when the CRC is known, the block is not held. A block is
   in flight from its first beat until its descriptor is accepted.
2. **Probe.** A miss makes the block unique. A hit starts a read-back of the
   stored block named by the hit (see `Read-back`_), and each returned beat is
   compared with the block's own beat. The outcome is decided at ``rb_rlast``.
   When every beat is equal and every response is OKAY, the block is a
   duplicate of the stored block, and its way is touched. Otherwise the
   compare has failed.
3. **Re-probe.** After a failed compare, the block waits until no older block
   in flight with the same CRC is undecided (its probe, read-back or re-probe
   outcome still pending). If an older block with the same CRC is then unique
   and its insert had not been sent when this block's first probe was sent,
   the block waits for the insert of the youngest such block and then probes
   again, once, and sets REPROBED. A hit starts a second read-back and
   compare, decided as in step 2. A miss or a second failed compare makes the
   block unique. If no older block with the same CRC is in that state, the
   block is unique at once.
4. **Unique block.** It is passed through, its placement is returned by the
   FTL and inserted, and its descriptor carries the placement's block number.

A block turns unique in the cycle in which its outcome becomes unique. That
is a probe miss, a miss or failed compare after its re-probe, or the end of
the wait in step 3 when no re-probe is due. A block is undecided while its
outcome is not known, which includes a held block and a block waiting in
step 3.

A duplicate is reported only when a read-back of the block number in its
descriptor, requested for that block, returned all 128 beats with OKAY and
equal to the block. The testbench can check every duplicate against this rule.

Note that a block whose first probe is sent after an older block of the same
CRC has turned unique, but before that block's insert is sent, hits the old
entry. Its compare fails, and it re-probes after that insert, because the
insert had not been sent when its own probe was.

These rules store a run of identical blocks once, as long as the index keeps
a good entry of their content and the FTL does not retire the stored copy.
Two different contents with one CRC share one index entry, because an insert
of a tag that is present replaces that way's block number. When both contents
are in use, blocks of the content whose entry was replaced can be stored
twice.


Forced unique blocks
~~~~~~~~~~~~~~~~~~~~

While ``CTRL.FORCE_UNIQUE`` is 1, every probe response reaches the verify
partition as a miss, re-probes included. The index still reads the bucket,
so a corrected or uncorrectable way counts in ``ECC_CORRECTED`` or
``ECC_UNCORRECTABLE`` and sets ``ERROR.ECC_FATAL`` as before. A block whose
first probe misses this way is unique, as in step 2 of `Block outcome`_. It
gets no read-back, it is passed through, its placement is returned and
inserted, and its descriptor carries the placement's block number without
flags. It counts in ``UNIQUES`` and never in ``DUPLICATES``,
``MISMATCHES`` or ``READ_ERRORS``.

The hold still applies, and a forced miss never ends it. A younger block of
the same CRC waits for the insert of the older one, then probes, misses and
is unique too. Blocks of one CRC that are in flight together therefore pass
one at a time, each after the insert of the one before. A sustained run of
identical blocks is accepted at one block every 300 cycles or faster when the
FTL returns each placement at the 128-cycle limit of `Throughput`_. Blocks
whose CRC matches no other block in flight keep one block every 128 cycles.

The insert follows the rule of `Index behaviour`_. A tag that is not in the
bucket takes the first invalid or uncorrectable way, or the way chosen by
age when the bucket is full. A tag that is already in a valid, correctable
way keeps that way, which gets the new block number and age 3. A run of
identical blocks with the bit set is therefore stored once per block, and
the bucket's entry for their tag names the latest placement. After the bit
is cleared, a probe of that tag hits that way and reads back the latest
copy.

A write of the bit acts in its cycle *n* (see `Registers`_). A probe response
that reaches the verify partition in cycle *n* + 2 or later sees the new
value, and one in cycle *n* + 1 or earlier sees the old value. Here a cycle is
named by the ``clk`` edge at which it begins. For a block alone in the engine,
with no other block in flight, the probe response reaches the verify partition
in the cycle that begins 20 edges after the edge at which the block's last
beat (with ``ingest_tlast``) is taken. From the ports you can therefore place
a write against the response of such a block.

A block whose probe response arrived before the change finishes as that
response decided. After a hit it reads back and compares, and it can end as
a duplicate. Only its later probes see the new value. A block that waits for
its re-probe (step 3 of `Block outcome`_) while the bit is set gets a miss
from the re-probe and leaves as a unique block. It keeps the flag of its
failed compare (MISMATCH or READ_ERROR) and has REPROBED, so it counts in
``UNIQUES``, ``REPROBES`` and the counter of that flag. If the bit is
cleared before the re-probe's response, the re-probe can hit.

``rst_n`` clears the bit with the rest of CTRL, and ``axil_rst_n`` alone
leaves it as it is. Release 1.1 of the engine has no such bit. It reads 0
there and ignores a write of 1.


Read-back
---------

.. list-table:: Read-back ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rb_arvalid``
     - out
     - 1
     - read address valid
   * - ``rb_arready``
     - in
     - 1
     - read address accepted
   * - ``rb_araddr``
     - out
     - 40
     - byte address of the stored block
   * - ``rb_arlen``
     - out
     - 8
     - always 127 (128 beats)
   * - ``rb_arsize``
     - out
     - 3
     - always 3'b101 (32 bytes)
   * - ``rb_arburst``
     - out
     - 2
     - always 2'b01 (INCR)
   * - ``rb_rvalid``
     - in
     - 1
     - read data valid
   * - ``rb_rready``
     - out
     - 1
     - read data accepted
   * - ``rb_rdata``
     - in
     - 256
     - read data, byte order as ``ingest_tdata``
   * - ``rb_rresp``
     - in
     - 2
     - response, 2'b00 OKAY
   * - ``rb_rlast``
     - in
     - 1
     - last beat of the burst

Every read-back is one INCR burst of 128 beats of 32 bytes. Its address is

``rb_araddr[39:12] = CACHE_BASE[39:12] + block[27:0]`` (modulo 2\ :sup:`28`)
and ``rb_araddr[11:0] = 0``,

where ``block`` is the stored-block number. Bits 31:28 of the number are not
used, so numbers that differ only there read the same address.

The port has no ID signals. Every read-back uses one ID, so you must return
the bursts in the order of their address handshakes and never interleave their
beats. Each burst must bring exactly 128 beats with ``rb_rlast`` on the last.
At most 16 read-backs are outstanding, one per block slot. The engine holds
``rb_arvalid`` and the address until ``rb_arready``.

Any ``rb_rresp`` other than OKAY fails the compare and sets READ_ERROR in the
block's flags. The engine still takes every beat of the burst, the outcome is
decided at ``rb_rlast``, and the block's slot is held until then, even when the
first beat already differs or has an error.

``rb_rready`` does not wait for ``rb_rvalid``. It is low in reset and while the
index clears, and otherwise it is lowered only while the engine's read-data
buffer is nearly full, never for more than 3 cycles running. You must accept
it low in any cycle.


Pass-through
------------

.. list-table:: Pass-through ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``pass_tvalid``
     - out
     - 1
     - beat valid
   * - ``pass_tready``
     - in
     - 1
     - beat accepted
   * - ``pass_tdata``
     - out
     - 256
     - block data, as received at ingest
   * - ``pass_tlast``
     - out
     - 1
     - last beat of the block
   * - ``pass_tuser``
     - out
     - 72
     - ``{flags[7:0], seq[15:0], lba[47:0]}``

Unique blocks and blocks with a framing error are passed through, one block
after another without interleaving. The handshake is AXI4-Stream, and the
engine holds ``pass_tvalid`` and the beat until ``pass_tready``. A block
leaves with the beats it brought, 128 for a block without a framing error,
and ``pass_tlast`` is high on its last beat. ``pass_tuser`` is the same on
every beat of a block.

.. list-table:: ``pass_tuser`` layout
   :header-rows: 1
   :widths: 14 14 50

   * - Bits
     - Field
     - Meaning
   * - 71:64
     - flags
     - bits 7:0 of the descriptor flags of the block
   * - 63:48
     - seq
     - the block's sequence number
   * - 47:0
     - lba
     - the block's LBA

The outcome of a unique block is decided before it is passed through, so its
flags in ``pass_tuser`` are final. DUPLICATE is never set there.

Blocks leave in the order in which they are decided, which need not be their
seq order. A unique block after a probe miss can leave before an older block
whose read-back is still running.


Placement return
----------------

.. list-table:: Placement ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``place_valid``
     - in
     - 1
     - placement valid
   * - ``place_ready``
     - out
     - 1
     - placement accepted
   * - ``place_data``
     - in
     - 48
     - ``{seq[15:0], block[31:0]}``

``place_data[47:32]`` is the seq of the block from its ``pass_tuser`` and
``place_data[31:0]`` the number at which the FTL stored it. You must hold
``place_valid`` and ``place_data`` until ``place_ready``.

You return exactly one placement for every unique block that was passed
through without a framing error, in the order in which those blocks were
passed through, and none for a block with a framing error. The engine checks
the seq of each return against the oldest unique block that is waiting for its
placement. A return whose seq does not match sets ``ERROR.PLACE_SEQ`` two
``clk`` cycles after its handshake. The engine applies it to that expected
block anyway. A return that arrives while no block is waiting for a placement
is accepted, sets ``ERROR.PLACE_SEQ`` and is discarded.

``place_ready`` is low in reset and while the index clears. At most 16
placements can be due at a time and the engine queues 16, so while you follow
these rules ``place_ready`` is high at all other times.


Descriptors
-----------

.. list-table:: Descriptor ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``desc_valid``
     - out
     - 1
     - descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - descriptor accepted
   * - ``desc_data``
     - out
     - 96
     - ``{flags[15:0], block[31:0], lba[47:0]}``

Every block whose first beat was accepted gets one descriptor, and the
descriptors leave in seq order. The engine holds ``desc_valid`` and
``desc_data`` until ``desc_ready``.

.. list-table:: ``desc_data`` layout
   :header-rows: 1
   :widths: 14 14 50

   * - Bits
     - Field
     - Meaning
   * - 95:80
     - flags
     - see the flag table
   * - 79:48
     - block
     - duplicate: the stored block number. Unique: the placement's block
       number. Framing error: 0
   * - 47:0
     - lba
     - the block's LBA

.. list-table:: Descriptor flags
   :header-rows: 1
   :widths: 8 16 60

   * - Bit
     - Name
     - Set when
   * - 0
     - DUPLICATE
     - the block equals the stored block named in the descriptor
   * - 1
     - SHORT
     - ``ingest_tlast`` came before beat 127
   * - 2
     - OVERLONG
     - beat 127 came without ``ingest_tlast``
   * - 3
     - MISMATCH
     - a read-back of the block with every response OKAY differed from it
   * - 4
     - READ_ERROR
     - a read-back of the block returned a response other than OKAY
   * - 5
     - REPROBED
     - the block was probed a second time
   * - 15:6
     - reserved
     - always 0

MISMATCH and READ_ERROR can both be set when the block was read back twice.
A duplicate found by a re-probe has DUPLICATE, REPROBED and the flag of its
first failed compare.

The descriptor of a unique block is ready once its insert has been sent, and
that of a duplicate once its touch has been sent. The descriptor of a block
with a framing error is ready once its last beat has been read from the
buffer for the pass-through. It waits for no placement, and it can leave
before that last beat is accepted at ``pass_``.

In every case a descriptor leaves only after the block's last read-back has
returned ``rb_rlast``, its last beat has been read for the pass-through and
its index operation has been sent, as far as each applies. Its slot is
therefore free in the cycle in which the descriptor is accepted.


Registers
---------

.. list-table:: AXI4-Lite ports
   :header-rows: 1
   :widths: 20 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``csr_awaddr``
     - in
     - 8
     - write byte address
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_wstrb``
     - in
     - 4
     - byte strobes
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``csr_bresp``
     - out
     - 2
     - always 2'b00 (OKAY)
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``csr_araddr``
     - in
     - 8
     - read byte address
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``csr_rdata``
     - out
     - 32
     - read data
   * - ``csr_rresp``
     - out
     - 2
     - always 2'b00 (OKAY)

The registers are an AXI4-Lite slave on ``axil_clk``. The address and data of
a write can come in either order or together. Address bits 1:0 are ignored.
A byte lane whose ``csr_wstrb`` bit is low is not written. A read of an
address not in the map returns 0, and a write to it is ignored. Every
response is OKAY.

The registers, counters and status bits live in the core domain. A write acts
there as a pulse of one ``clk`` cycle, the first ``clk`` cycle in which
``csr_bvalid`` is high for that write (cycle *n*). ``ingest_tready`` follows a
new ``CTRL.ENABLE`` from cycle *n* + 2, so after a clear a first beat can
still be accepted in cycles *n* and *n* + 1, and never later. A read returns
the value that the register held in the ``clk`` cycle before ``csr_rvalid``
rises.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE. New blocks are accepted only while it is 1. Clearing it
       lets the blocks in flight finish. [1] FORCE_UNIQUE. While it is 1, every probe
       response is taken as a miss (see `Forced unique blocks`_)
   * - 0x04
     - STATUS
     - RO
     - 0x2
     - [0] INDEX_READY, every bank has cleared its index. [1] IDLE, no block
       in flight, no beat waiting to leave on ``pass_`` or being discarded,
       and no placement being applied
   * - 0x08
     - ERROR
     - W1C
     - 0x0
     - [0] PLACE_SEQ, a placement's seq did not match. [1] ECC_FATAL, a
       probe saw an uncorrectable way
   * - 0x0C
     - CACHE_BASE_LO
     - RW
     - 0x0
     - [31:12] CACHE_BASE[31:12]. [11:0] read 0
   * - 0x10
     - CACHE_BASE_HI
     - RW
     - 0x0
     - [7:0] CACHE_BASE[39:32]
   * - 0x14
     - COUNTER_CLEAR
     - WO
     - 0x0
     - [0] writing 1 clears every counter. Reads 0
   * - 0x20
     - BLOCKS_IN
     - RO
     - 0x0
     - first beats accepted
   * - 0x24
     - DUPLICATES
     - RO
     - 0x0
     - descriptors with DUPLICATE
   * - 0x28
     - UNIQUES
     - RO
     - 0x0
     - descriptors of unique blocks without a framing error
   * - 0x2C
     - FRAMING_ERRORS
     - RO
     - 0x0
     - descriptors with SHORT or OVERLONG
   * - 0x30
     - DISCARDED_BEATS
     - RO
     - 0x0
     - beats discarded after an overlong block
   * - 0x34
     - READ_ERRORS
     - RO
     - 0x0
     - descriptors with READ_ERROR
   * - 0x38
     - MISMATCHES
     - RO
     - 0x0
     - descriptors with MISMATCH
   * - 0x3C
     - REPROBES
     - RO
     - 0x0
     - descriptors with REPROBED
   * - 0x40
     - ECC_CORRECTED
     - RO
     - 0x0
     - probe responses whose bucket held a corrected way
   * - 0x44
     - ECC_UNCORRECTABLE
     - RO
     - 0x0
     - probe responses whose bucket held an uncorrectable way

Unlisted bits read 0. STATUS reads 0x2 right after ``rst_n``, and
INDEX_READY rises when the index has been cleared (see `Resets`_).

Every counter is 32 bits wide and wraps. It counts in the core domain, once
for each ``clk`` cycle in which its event occurs, so events in consecutive
cycles all count. A counter named after descriptors counts one ``clk`` cycle
after the ``desc_`` handshake, ``DISCARDED_BEATS`` two cycles after the
handshake of a discarded beat and ``BLOCKS_IN`` three cycles after the
handshake of a first beat. Outside the cycles in which a block is in flight,
``BLOCKS_IN`` equals the sum of ``DUPLICATES``, ``UNIQUES`` and
``FRAMING_ERRORS`` since the last clear, if no block was in flight at that
clear.

A write of 1 to an ERROR bit clears it, but an event that sets the bit in the
same ``clk`` cycle keeps it set. A counter clear acts in cycle *n*, and a
counter that counts in that cycle reads 1 afterwards.

You must change ``CACHE_BASE`` only while ``CTRL.ENABLE`` is 0 and
``STATUS.IDLE`` is 1. Otherwise a read-back in progress can use either the old
or the new value.


Throughput
----------

The engine accepts one block every 128 ``clk`` cycles on average, unique or
duplicate, measured as the mean number of cycles between accepted first beats
over a sustained run. This holds while all of the following are true:

* ``ingest_tvalid`` is high whenever the engine can take a beat,
* ``pass_tready`` and ``desc_ready`` stay high,
* every read-back's ``rb_rlast`` arrives within 1,500 ``clk`` cycles of its
  address handshake,
* every placement is returned within 128 ``clk`` cycles of the handshake of
  its block's last ``pass_`` beat.

A second probe under the re-probe rule is outside this figure. So is a run
of blocks with one CRC in flight together while ``CTRL.FORCE_UNIQUE`` is 1
(see `Forced unique blocks`_). The derivation
is in the Trochus-DDE design specification, section Throughput.


Resets
------

.. list-table:: Reset and scan ports
   :header-rows: 1
   :widths: 16 10 8 50

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Both resets can be asserted at any time, without regard to the clocks. Each
passes through a two-stage synchronizer on its own clock (``rst_n`` on
``clk``, ``axil_rst_n`` on ``axil_clk``), so both its assertion and its
release take effect inside the engine a few cycles after the port changes.

.. list-table:: Reset effects
   :header-rows: 1
   :widths: 14 18 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears the whole core domain: every block in flight, the slots, the
       seq count, CTRL, CACHE_BASE, ERROR, every counter and the index. The
       transfers in progress on ``ingest_``, ``pass_``, ``place_``,
       ``desc_``, ``rb_ar`` and ``rb_r`` are lost. Keeps the AXI4-Lite
       handshake state
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - Clears only the AXI4-Lite handshake state. A transaction in progress
       on ``csr_`` gets no response, and a write whose address and data were
       already accepted may or may not have taken effect. Every register,
       counter and core-domain port is unchanged

The partners on ``ingest_``, ``pass_``, ``place_``, ``desc_`` and ``rb_``
must be reset together with ``rst_n``, as AXI4 requires of the read port. You
can assert either reset alone or both together.

While ``rst_n`` is asserted:

* ``ingest_tready``, ``place_ready`` and ``rb_rready`` fall within 8 ``clk``
  cycles of the falling edge of ``rst_n``, and ``pass_tvalid``,
  ``desc_valid`` and ``rb_arvalid`` fall within the same 8 cycles,
* ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low from the same
  8 cycles on. A transaction
  accepted before the reset still gets its OKAY response. Its write may be
  lost to the reset, and its read returns the value before the reset or the
  reset value.

While ``axil_rst_n`` is asserted, ``csr_awready``, ``csr_wready``,
``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` fall within 3
``axil_clk`` cycles of its falling edge and stay low.

After power-up, every valid and ready output is low once ``rst_n`` has been
low for 8 ``clk`` cycles and ``axil_rst_n`` for 4 ``axil_clk`` cycles. Data
outputs can be unknown while their valid is low.

After ``rst_n`` rises, the engine clears its index. ``ingest_tready``,
``place_ready`` and ``rb_rready`` stay low and no valid output rises until
``STATUS.INDEX_READY`` is 1, which happens between 256 and 300 ``clk`` cycles
after ``rst_n`` rises. ``place_ready`` and ``rb_rready`` are high by 300
``clk`` cycles after ``rst_n`` rises. A beat, placement or read data presented
in the first cycle after a reset ends is therefore held off, not lost. Because
CTRL resets to 0, ingest then accepts no block until you set ``CTRL.ENABLE``.

After the later of the two resets rises, ``csr_awready``, ``csr_wready`` and
``csr_arready`` rise within 8 ``axil_clk`` cycles. A CSR access presented in
the first cycle after a reset ends waits for them and then completes
normally. The registers can be read and written while the index clears.


Scan
----

In scan shift you hold ``scan_en`` high and clock both clocks at 5 ns. Eight
chains run from ``scan_in[i]`` to ``scan_out[i]``, and every chain can mix
both clock domains, with a lockup latch where it changes clocks. In
functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and
``scan_out`` has no meaning.


Requirements on the partners
----------------------------

The FTL and the memory behind ``rb_`` must keep the following rules. The
engine's results are correct only while they hold.

1. **Placement after the data are readable.** You return a placement only
   once a read-back of its block number returns the new data, so that every
   read-back of that number requested after the placement handshake returns the
   block that was passed through.
2. **Reuse of a stored-block number.** Before you store a different block at
   a number that is in use, you make every read-back of that number return a
   response other than OKAY (SLVERR) on every beat. You then wait until 16
   more descriptors have been accepted or ``STATUS.IDLE`` is 1, and only then
   store the new block and return its placement. A duplicate descriptor
   naming the number in that time cancels the reuse, because a block now
   refers to the old data. You may start the procedure again later. Retire a
   number this way before you give it to a block, because a placement must
   not wait for a descriptor (rule 5).
3. **One placement per unique block.** You return exactly the placements
   described in `Placement return`_, each eventually.
4. **In-order read data.** You return every burst complete and in order, as
   described in `Read-back`_.
5. **No circular wait.** ``pass_tready`` and ``desc_ready`` must not wait for
   a transfer on another port of the engine, and a placement must not wait
   for a descriptor.

Rule 2 exists because a number reused while a read-back of it is in flight
could compare a block against the new data, report it as a duplicate of the
old data and lose it.


Requests that meet
------------------

Where two requests meet on one address or resource, the table gives the
outcome or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Case
     - Outcome
   * - Blocks with one CRC in flight together
     - The younger is held behind the youngest older one, and a failed
       compare can cause one re-probe, as in `Block outcome`_
   * - Index operations on one bucket
     - They take effect in the order in which they are sent to the bank, with no
       bypass. Each sees the result of every earlier one. Between blocks that
       the hold does not order, the order is free. Operations whose
       causes (a block's last ingest beat or the end of its hold, a
       placement handshake, the ``rb_rlast`` of a duplicate) are at least 256
       ``clk`` cycles apart are sent in the order of their causes
   * - Touch of a way that an insert has since replaced
     - The touch changes nothing
   * - Slot reuse
     - A block takes the lowest free slot. A slot is free once its
       descriptor has been accepted, because the descriptor leaves only
       after the block's ``rb_rlast``, its last pass-through read and its
       index operation, as far as each applies
   * - Read-back completion
     - The outcome is decided at ``rb_rlast``, and the slot is held until
       then
   * - Outstanding read-backs
     - Returned in the order of their address handshakes, never interleaved
   * - Placement order and seq mismatch
     - Returns are applied in pass-through order. A mismatch sets
       ``ERROR.PLACE_SEQ`` and the return goes to the expected block
   * - Block with a framing error
     - No placement. Its descriptor can leave before its last ``pass_``
       beat is accepted
   * - ERROR write against a new error
     - The bit stays set
   * - Counter clear against an event
     - The counter reads 1 afterwards
   * - CSR read and write to one register in one cycle
     - The order is free. A read whose address handshake follows the
       write's response returns the new value
   * - Clearing ``CTRL.ENABLE`` against a first beat
     - No first beat is accepted after cycle *n* + 1 of the write. A block
       already started is accepted to its end
   * - Write of ``CTRL.FORCE_UNIQUE`` against a probe response
     - A response that reaches the verify partition two or more ``clk``
       cycles after the write acts sees the new value. For a lone block
       that is 20 cycles after its last beat is taken
   * - Changing ``CACHE_BASE`` while enabled
     - Not allowed. A read-back in progress uses either value
   * - Reuse of a stored-block number by the FTL
     - Allowed only as in rule 2 of `Requirements on the partners`_
