Top-level testbench
===================

The testbench ``dde_top_tb`` checks ``dde_top`` at its ports against a
reference model written from the Trochus-DDE interface specification. It
instantiates the design once as ``dut`` with its default parameters, drives
every port from models of the partners that the specification names, and
predicts each descriptor, pass-through beat, read-back request and register
value before the design produces it. It uses no DPI, writes no files and
reaches into no design instance. One plusarg, ``+test=NAME``, selects one of
twelve runs.

Structure
---------

.. list-table:: Testbench files
   :header-rows: 1
   :widths: 28 60

   * - File
     - Contents
   * - ``tb/dde_top_tb.sv``
     - Clocks, resets, the design, the partner models, the reset and
       handshake monitors, the runs and the watchdog
   * - ``tb/dde_ref_pkg.sv``
     - Reference model: CRC-32C, block contents, index, outcome prediction,
       stored blocks, expected read-backs, counters and the scoreboard
   * - ``tb/dde_stream_source.sv``
     - AXI4-Stream source on ``ingest_``, with gaps, framing errors and single
       beats at chosen cycles
   * - ``tb/dde_pass_sink.sv``
     - Sink on ``pass_`` with random ``pass_tready``, checks every beat
   * - ``tb/dde_ftl_model.sv``
     - FTL placement model on ``place_``: stores each passed block, then
       returns its number after a set latency, or holds the returns until a
       chosen cycle and then returns them back to back
   * - ``tb/dde_readback_memory.sv``
     - AXI4 read-back memory on ``rb_``, with latency, ``rb_rvalid`` gaps,
       error responses, corrupted beats and a late burst tail
   * - ``tb/dde_desc_sink.sv``
     - Sink on ``desc_`` with random or held ``desc_ready``
   * - ``tb/dde_axil_master.sv``
     - AXI4-Lite master on ``csr_``, serving requests from the runs
   * - ``tb/icg_cell_model.sv``
     - Behavioural model of the clock-gate cell for the project's own
       simulations. The sign-off command brings its own kit cells, so it is
       not part of the bench's file list there
   * - ``tb/files.f``
     - File list: the RTL list, the SRAM macro model and the files above
   * - ``tb/bench.mk``
     - Make targets ``bench`` and ``bench-verilator``

``clk`` takes its period from ``+period_ns`` (0.7407 ns by default).
``axil_clk`` is ``clk`` divided by 2, with every rising edge on a rising edge
of ``clk``. ``+axil_late`` and ``+axil_early`` move it by 4 ps. Every model
drives its outputs 10% of a period after a rising edge and samples 13% after
it, so a transfer is counted at the edge that follows the sample. Each model
draws from its own random stream, seeded from the run name or from
``+seed=N``, and the two simulators give the same stimulus and the same
cycle counts.

Reference model
---------------

A block's data is a function of a 32-bit seed. Two edits keep the CRC known.
A forced tail sets bytes 4,092 to 4,095 so that the block gets any chosen
CRC, which places blocks in one bank and bucket with chosen tags. A
difference pattern of five bytes, a byte followed by the CRC register that it
leaves, changes the data without changing the CRC-32C. XORed into bytes 4,091
to 4,095 it gives a tag hit that differs at the last beat, and XORed into
bytes 0 to 4 one that differs at beat 0. At start-up the bench checks the
CRC-32C check value of ``123456789`` and that both patterns keep the CRC.

The index model holds four banks of 256 buckets of 16 ways with valid bit,
age, block number, tag and a count of flipped bits. Probe, insert and touch
follow the Index behaviour section of the interface specification exactly,
including the order in which an insert chooses its way, the lowering of ages,
the rewrite of correctable ways and the ECC counters.

The model predicts a block's outcome when its first beat is accepted. A block
without a framing error that has no older block with the same CRC in flight
is probed against the model index. A hit expects a read-back of the stored
block, and the outcome follows from the stored data, the response the memory
will give and the Block outcome rules. A unique block gets its block number
from the FTL model at once, and the model enters it in the index.

Blocks with one CRC in flight together form a group. A group that starts on a
stored entry (a hit) is used only where the read-back latency keeps every
first probe of the group ahead of the group's first insert. Every member's
first probe then hits the entry the group started with. A member whose compare
fails re-probes when an older member has turned unique, and the re-probe hits
the youngest such member's block. A group that starts with a miss contains
only copies of its first block. Each copy is held until the insert of that
block, or probes after it, so it is a duplicate of the first block's
placement. The source holds back any other block whose CRC is in flight until
its descriptor has been accepted, so that all other outcomes are independent
of timing.

The order of index operations of different blocks on one bucket is free. A
block can therefore be marked to wait at the source while another block of
its bank and bucket is in flight. Its descriptor leaves only after its index
operation has been sent, so the operations of one bucket then reach the bank
in seq order, while blocks of other buckets keep the stream full. ``aging``
and ``ecc`` use this mark, or send each block only after the previous
descriptor has been accepted.

.. list-table:: Checks
   :header-rows: 1
   :widths: 24 60

   * - Port or item
     - Check
   * - ``desc_``
     - Every descriptor in seq order with its flags, block and LBA. A unique
       block's descriptor only after its pass-through and placement. Every
       duplicate against a clean read-back of its number, with its own data,
       completed before the descriptor
   * - ``pass_``
     - Every beat's data, ``pass_tlast`` and ``pass_tuser``, blocks not
       interleaved, only blocks predicted unique or with a framing error,
       beat and valid held under ``pass_tready``. In the cases that decide
       two blocks in a known order, the block decided first must leave first
   * - ``rb_ar``
     - Every request against the expected read-backs, address from the cache
       base and the low 28 bits of the number modulo 2\ :sup:`28`, ``arlen``
       127, ``arsize`` 5, ``arburst`` INCR, request held until ``rb_arready``
   * - ``place_``
     - ``place_ready`` high from 300 cycles after ``rst_n`` rises
   * - ``csr_``
     - OKAY on every response, no response without a request, data held under
       ``csr_rready``, and register values against the model
   * - Resets
     - Core readies and valids low from 8 ``clk`` cycles after ``rst_n``
       falls until 256 cycles after it rises. ``csr_awready``,
       ``csr_wready`` and ``csr_arready`` low from 8 ``clk`` cycles after
       ``rst_n`` falls, and every register handshake low from 3
       ``axil_clk`` cycles after ``axil_rst_n`` falls, while each is
       asserted. No unknown handshake signal after the first reset
   * - End of run
     - Nothing left in flight or expected, every counter, ERROR, STATUS and
       the other registers against the model

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 52 30

   * - Run
     - Stimulus and checks
     - Cases covered
   * - ``workload``
     - 192 blocks, 40% new, 35% duplicates of stored blocks and 25% tag hits
       that differ at the last beat. Every read-back's ``rb_rlast`` comes
       exactly 1,500 cycles after its address handshake (the memory holds
       ``rb_arready`` low when a burst could not end on time), with a few
       ``rb_rvalid`` gaps. Every placement comes exactly 128 cycles after its
       last pass-through beat, ``pass_tready`` and ``desc_ready`` stay high.
       Prints ``FIGURE cycles_per_block`` over blocks 32 to 191,
       ``FIGURE readback_cycles`` (the shortest read-back) and the start and
       end of that window in ns for the power activity
     - Throughput, DR-3, DR-4
   * - ``unique``
     - 48 new blocks, placements after 1 to 200 cycles, LBAs of all zeros and
       all ones, one placement with a wrong seq. Then ``pass_tready`` held
       low while 16 new blocks fill every slot, and again with slot 0 taken
       after the two blocks that the pass-through holds. A copy of each of
       the first 16 with descriptors held, so the copies take all slots.
       Last, two blocks that turn unique after a failed compare wait behind
       two blocks in the stalled pass-through, in slots 0 and 2 and then in
       slots 2 and 4
     - Pass-through, placement order, ERROR.PLACE_SEQ, pass-through order
       by age in every slot
   * - ``duplicate``
     - 16 stored blocks, then 64 duplicates, a quarter of them copies of the
       block before and so in flight together. Read-backs of 48 to 600
       cycles, 15% ``rb_rvalid`` gaps, 70% ``rb_arready``, a cache base near
       2\ :sup:`40` so that the address wraps. Then six new blocks, each
       followed at once by two copies, which are held until its insert
     - DR-3, hold of equal blocks, address formula
   * - ``stale_run``
     - Eight equal blocks whose CRC hits a stored block with other data.
       Three blocks P, Q and Q against a stored block. C', C and C' against
       a stored C. Read-backs at 1,500 cycles. Then 15 pairs of equal blocks
       against stale entries in two passes with descriptors held, so that
       every slot holds a re-probing block, with placements 300 cycles late
       so that each second block waits for the first one's insert. A copy
       whose first probe falls between the older block's outcome and its
       insert. A pair whose older block is in slot 15 and whose younger
       block is in slot 9
     - DR-5: one pass-through and seven duplicates of its placement, the
       re-probe rule with the youngest unique block, in every slot and with
       slot numbers out of age order
   * - ``rb_errors``
     - SLVERR on beat 0 and a difference in beat 0, each with beats 1 to 127
       1,400 cycles late while 24 more blocks turn slots over. SLVERR on beat
       64 and 127, a corrupted beat 0, and both. A read error followed by a
       re-probe that differs
     - DR-2, READ_ERROR and MISMATCH together
   * - ``framing``
     - Short blocks of 1, 2, 50 and 127 beats, overlong blocks with 1, 3 and
       37 discarded beats (one with gaps), an overlong copy of a stored block
       that must not be read back, discarded beats with CTRL.ENABLE at 0, and
       no block accepted while disabled
     - DR-7, DISCARDED_BEATS, FRAMING_ERRORS
   * - ``backpressure``
     - 96 mixed blocks with framing errors and read errors. Random
       ``pass_tready``, ``desc_ready``, ``rb_arready``, ``rb_rvalid`` gaps,
       ingest gaps, read-backs of 20 to 900 cycles, placements after up to
       400 cycles, descriptors held for 600 cycles and then released
     - Ordering under stalls
   * - ``aging``
     - Two buckets in each bank, filled in way order. Way k of the second
       bucket holds the complement of the first one's tag and block number,
       so every bit of every way is seen at both values. A copy of every way,
       so every way hits and is touched, the first tag after 15 other
       inserts included. Then in the first bucket of each bank one more
       insert, which must remove the first tag, touches of way 1 and two
       random ways, 12 inserts, and a copy of every first tag: the touched
       ways must hit and the others miss. Last, in each bank 14 placements
       held and then returned in consecutive cycles around the last beat of
       a copy whose entry is in way 4, so that its probe goes between two
       inserts of other buckets in consecutive cycles
     - DR-1, every way of every bank, back-to-back operations on one bank
   * - ``ecc``
     - One bucket filled in all four banks first, and each index SRAM
       model takes the bank and SRAM number whose row it holds, so that a
       flip finds its SRAM alike in the RTL and in a netlist. A flip that no
       SRAM takes fails the run. Flips of one and two bits in chosen ways of
       one bucket: a corrected hit and its rewrite, an uncorrectable way that
       misses and is replaced first, both kinds in one bucket, an invalid
       way made uncorrectable, an odd way. Every tag bit of every way flipped
       once, with the other ways one bit from way 15's tag, so that a missed
       correction hits the wrong way. Then two flipped bits in every way, a
       touch while a lower way gains the same tag, inserts into a full
       bucket with planted ages, and a new tag that takes way 0 while ways 1
       to 15 are written back as read, with its copy
     - ECC_CORRECTED, ECC_UNCORRECTABLE, ERROR.ECC_FATAL
   * - ``csr``
     - Reset values of every register and unmapped addresses, field widths,
       byte strobes, the three write orders, ignored address bits, writes to
       read-only addresses, STATUS.IDLE with a block in flight, CTRL.ENABLE
       cleared and set against a waiting first beat, held descriptors
       released, COUNTER_CLEAR with 0 and 1, a write-1-to-clear and a counter
       clear against single events at offsets of -24 to +40 cycles from the W
       handshake, 40 discarded beats in consecutive cycles
     - DR-6, clears against events, CTRL.ENABLE against a first beat
   * - ``resets``
     - Power-up with both resets at their minimum lengths, ``rst_n`` alone,
       ``axil_rst_n`` alone and both together at random points of random
       traffic, each at its minimum length. After each, a block, a
       placement no block waits for and a register access in the first
       cycle. After each core reset, copies of up to two blocks per bank
       that were stored before it, which must be new because the reset
       clears the index. A reset in each cycle of a register write (each
       reset alone and both) and of a register read
     - Resets section of the interface specification
   * - ``reuse``
     - A number reused after 16 descriptors, one reused once STATUS.IDLE with
       its old entry still in the index, and a reuse cancelled by a
       duplicate whose read-back began before the retire, then done again
     - Rule 2 of the partner requirements, no false duplicate

Directed slot cases
~~~~~~~~~~~~~~~~~~~

Nine runs end, after their own stimulus and before the final drain, with a
directed sequence that puts each case in every slot or every pair of slots
of the verify partition. Each sequence is checked by the same reference
model as the rest of its run.

.. list-table:: Directed slot cases
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Sequence
   * - ``workload``
     - The mean spacing of blocks 32 to 191 must be at most 128 cycles, or
       the run fails
   * - ``duplicate``
     - A copy held behind a new block in every slot, and a second layout
       with the last new block in slot 15 and its copy in slot 0
   * - ``stale_run``
     - Pairs of equal blocks against stale entries with every slot filled
       before the first compare ends, from slot 0 and from slot 1. Then one
       block against a stale entry in each slot with copies of it in every
       other slot, the lower slots refilled so that their copies are younger.
       Last, a new block is decided while a failed compare waits for an
       older block's re-probe, because the FTL model holds a placement that
       the re-probe needs. The new block takes each slot in turn and must
       leave before the re-probed block, which is decided only after the hold
   * - ``rb_errors``
     - Pairs of equal blocks against stale entries in every pair of slots,
       laid out as the rounds of a round-robin pairing of the 16 slots
   * - ``reuse``
     - Two unique blocks of one CRC ahead of a copy of the younger one, for
       every first slot below every second slot up to slot 14, with the
       descriptors held until every outcome is known, so that the copy has
       two possible targets and must wait for the younger
   * - ``unique``
     - Failed compares with no older block of their CRC, in the slots with
       one value of one slot-number bit, so that every ordered pair of slots
       has one of each in some layout, while unrelated new blocks wait. Then
       two blocks that turn unique at their compares wait behind two new
       blocks in the stalled pass-through, with the older one in each slot in
       turn. Its read-back ends first, so it must leave first
   * - ``framing``
     - A block with a framing error in every slot, held before its
       pass-through while every other slot is taken again
   * - ``aging``
     - Touches from every slot to an aged bucket, in way order from slot 0
       and in reverse from slot 1. The next insert takes way 0 only if every
       touch was applied
   * - ``backpressure``
     - Two inserts of one bank queued behind a third, the older in slot 0 and
       the younger in slot K, so that both wait for the same free cycle of
       the bank, with the three placements returned back to back

Each run has a watchdog and prints its progress every 4,096 cycles. It ends
with ``BENCH PASS`` or stops at the first failed check with ``BENCH FAIL``,
the cycle and the check.

Resets and test
---------------

The table maps each requirement on resets and test to the run or the check
that covers it. The top testbench runs also go through gate-level
simulation in the sign-off command. The other checks are the project's own
(``tests/xcheck``, ``tests/latency`` and ``tests/scan``), which are
described in Trochus-DDE own checks.

.. list-table:: Reset and test requirements
   :header-rows: 1
   :widths: 20 56 24

   * - Requirement
     - Run or check
     - Coverage
   * - Each reset alone in mid-traffic
     - ``resets``. ``rst_n`` falls 800 to 2,500 cycles into 24 mixed
       blocks, at a random phase of ``clk``. ``axil_rst_n`` falls 600 to
       1,500 cycles into another 24 blocks, during two register reads. The
       reset monitors check every port in both. After ``rst_n`` the copies of
       up to two stored blocks per bank must come out new, since the index
       was cleared. After ``axil_rst_n`` the traffic must drain and every
       register must match the model
     - Covered
   * - An access in the first cycle after each reset ends
     - ``resets``, after power-up, after ``rst_n`` alone and after both
       together. A block queued during the reset, a placement that no block
       waits for and a register write are presented in the first cycle. The
       block must be taken, and only once the index has cleared. The
       placement must be taken and set ``ERROR.PLACE_SEQ``. The write must
       be accepted within 18 ``clk`` cycles. After ``axil_rst_n`` alone a
       STATUS read is presented in the first cycle and must be accepted
       within 18 ``clk`` cycles
     - Partly. No read data is presented on ``rb_r`` in the first cycle
       after ``rst_n``, because no read-back can be outstanding then
   * - Minimum reset length
     - Every reset in ``resets`` and in the four-state checks is held for
       exactly its minimum length, ``rst_n`` for 16 ``clk`` cycles and
       ``axil_rst_n`` for 4 ``axil_clk`` cycles. The checks that follow each
       reset (readies and valids, register values, the cleared index) show
       that the length is enough
     - Covered. No run tries a shorter reset
   * - Both resets together
     - ``resets``. Power-up with both resets at their minimum lengths, both
       together in mid-traffic with the first-cycle accesses and the copies
       of stored blocks, and both together in the register write sweep
     - Covered
   * - A random start state
     - The sign-off command's gate-level simulation runs all twelve runs,
       ``resets`` among them, on the synthesized and the final netlist from
       three random start states and from all ones. ``tests/xcheck`` holds
       both resets for their minimum lengths from an unknown state at every
       level, on the RTL, the synthesized and the latest layout netlist
       (``make check-netlist``). No control output, and no data under a
       valid, may then be unknown, and every index SRAM row must have been
       written by the clear
     - Covered
   * - A reset in each cycle of a transfer between the clocks
     - ``resets``. A write to CACHE_BASE_LO, from its start to 4 cycles
       after its response, with a reset starting in one of its ``clk``
       cycles at a random phase each time: ``axil_rst_n`` alone and
       ``rst_n`` alone in every cycle, and both together in every second
       cycle. A read of the same register with each reset alone in every
       second cycle. The write keeps its response under ``rst_n`` alone,
       and the register then reads its old or new value (0 or the new value
       after ``rst_n``). A read under ``rst_n`` returns its data, with the
       old value or 0
     - Partly. Both resets together and the read sweeps start only in
       every second ``clk`` cycle, that is once per ``axil_clk`` cycle.
       Register accesses are the only transfers between the clocks
   * - Sustained workload for throughput and power
     - ``workload``, at the worst cases of the throughput conditions. It
       prints ``FIGURE cycles_per_block`` over blocks 32 to 191 and fails
       above 128, ``FIGURE readback_cycles``, and the start and end of that
       window, which the sign-off command takes for the power activity
       (3,255 to 18,330 ns)
     - Covered. 128 cycles per block and 1,500-cycle read-backs in the
       release run
   * - Both latencies on every bank instance
     - ``tests/latency``, by ``make check-latency`` on the RTL and ``make
       check-latency-final`` on the last netlists of every level. Each bank
       gets a block and a copy of it, so that the copy is probed and read
       back. The buffer read and the index probe are measured at the ports
       of ``u_verify`` for all four banks, and each must be equal in every
       bank and within 9 and 12 cycles
     - Covered. 8 and 11 cycles on all four banks in the release run
   * - Scan shift through every chain
     - ``tests/scan``, by ``make check-netlist`` at every level.
       ``chains.py`` traces each of the 8 chains in the layout netlists, the
       top's through its partitions, and the shift simulation at 5 ns
       flushes every chain, measures its length and inversion against the
       trace, and shifts alternating, walking-zero and random patterns
       through it
     - Covered for shift. The top testbench does not exercise scan

Forced unique phases of release 1.2
-----------------------------------

The released testbench in ``tb/`` is frozen with release 1.1. The changes
for ``CTRL.FORCE_UNIQUE`` are the patch ``eco/tb.patch``, which make
applies to a copy in ``build/eco/src/tb`` (``make eco-source``), and the
sign-off configuration ``signoff/dde_top_eco.toml`` runs that copy on the
patched RTL. The reference model holds CTRL bit 1. Seven of the twelve runs
end with a phase for the bit. A phase starts with a power-up after the last
check of its run, so every check that the run made before stays as it was.
The workload run has no phase.

.. list-table:: Phases for ``CTRL.FORCE_UNIQUE``
   :header-rows: 1
   :widths: 16 70

   * - Run
     - Phase
   * - unique
     - a sustained mix with the bit set, at most 128 cycles per block
   * - duplicate
     - the bit set and cleared in mid-traffic with duplicates in flight,
       then a write placed against the response of a lone block at
       *n* + 1 and *n* + 2 and swept either side of them
   * - stale_run
     - re-probes held while the bit is set, and the bit set between a
       block's two probes
   * - aging
     - buckets filling by age with the bit set, and the doubled tags probed
       after the bit is cleared
   * - ecc
     - corrected and uncorrectable ECC counts with the bit set
   * - csr
     - the bit written and read back, with byte strobes and in both orders
   * - resets
     - ``axil_rst_n`` alone keeps the bit, ``rst_n`` in mid-traffic clears
       it

The testbench sees the ports alone. It places a write against a lone
block's probe response by the 20 cycles that the interface specification
gives from the last beat to the response (``PROBE_LAG``). On the released
RTL every phase fails (run record ECO: forced unique blocks).

Running it
----------

From the project root, ``make bench`` runs every run in the simulator and
``make bench-verilator`` builds the bench with ``verilator --binary --timing``
into ``build/bench/verilator`` and runs every run. Both fail if any run fails
and leave one log per run in ``build/bench``. To repeat one run, pass its
plusargs to the binary, for example ``+test=rb_errors +seed=7
+period_ns=0.7407``. The workload takes ``+blocks=N``. The twelve runs take
about 27 s together in the sign-off command's Verilator build, within its
limit of 40 s, and no run takes more than about 6 s. The longest are
``stale_run`` (213,000 cycles), ``reuse`` (170,000 cycles) and ``unique``
(126,000 cycles).

What the bench does not check
-----------------------------

The specification does not fix the ``clk`` cycle in which a register write
acts. The bench therefore checks the rule for a clear against an event in the
same cycle only as a single threshold over the offsets, with events after the
write response kept and events long before it cleared. A design in which the
clear wins over a same-cycle event shows the same threshold one cycle later.
The seq and counter wrap, read data presented in the first cycle after
``rst_n`` (no read-back can be outstanding then) and scan are not exercised.

The interface specification has blocks leave the pass-through in the order in
which they are decided. A probe miss is decided at a cycle that the ports do
not show, so the bench checks that order only in the directed cases, where
both blocks are decided at a read-back's ``rb_rlast`` or the new block is
decided long before the other.

The probe between two inserts of one bank in ``aging`` is placed by the
cycle in which the held placements return, counted from the copy's last
beat. That count rests on the engine's present internal latencies, which the
specification does not fix, and it puts seven inserts ahead of the probe and
seven behind it. If those latencies change by more than about seven cycles,
the run still passes but no longer places the probe between two inserts.
