Ordering protocol models
========================

The verify partition owns every block from its first beat to its descriptor. It holds a block behind an
older block with the same CRC, probes the index bank, reads the candidate back from the DRAM write cache,
compares it, and then either touches the index entry or passes the block through, waits for its placement and
inserts it. Descriptors leave in seq order. These ordering rules are the engine's protocol (Trochus-DDE
design specification, section Block lifecycle), and two Murphi models check them:

* ``model/messages.m`` follows the messages between ingest, the slot logic of verify, the index bank, the
  read-back memory, the pass-through and placement path, and the descriptor sequencer.
* ``model/bank_pipeline.m`` follows the read-modify-write pipeline of one index bank cycle by cycle.

Both are written for rumur, which turns a model into a C verifier.

Rule 3 as checked
-----------------

The models check the ordering rules of the specification with rule 3 in the following form. It differs from the
first wording, which the message model broke (see `Counterexamples`_).

   After a failed compare (mismatch or error response), the block waits until no older same-CRC block in flight
   is undecided (its probe, read-back or re-probe outcome still pending). If an older same-CRC block is then
   unique and its insert had not been sent when this block's first probe was sent, the block waits for the
   insert of the youngest such block and probes again, once (flag REPROBED). A second failure, or a miss on the
   second probe, makes the block unique. Otherwise the block is unique at once.

In the slot logic this is two events. When a block sends its first probe, it marks itself for a re-probe behind
every older same-CRC slot that is unique and has not sent its insert. When a block turns unique, it marks every
younger same-CRC slot that has already sent its first probe. The youngest marking block (by seq) is the target,
and the target's insert sets a flag in the waiting slot.

Message model
-------------

Each agent is a rule set, and each message travels in a queue that keeps its order. The receiver of a message
checks that the message fits its own state, and any other message is an error.

.. list-table:: Messages
   :header-rows: 1

   * - from
     - to
     - message
     - carries
   * - ingest
     - verify
     - block with CRC (blk_valid)
     - slot, seq, framing error
   * - verify
     - index bank
     - probe, insert, touch
     - tag, block number or way
   * - index bank
     - verify
     - probe response
     - hit, way, block number
   * - verify
     - memory
     - read-back address
     - block number
   * - memory
     - verify
     - read-back beat, RLAST on the last
     - data or SLVERR
   * - verify
     - pass-through unit
     - pass request
     - slot
   * - pass-through unit
     - verify, FTL
     - last beat read (pt_done), block stream
     - slot, data
   * - FTL
     - top, verify
     - placement
     - seq, block number
   * - verify
     - sequencer
     - result
     - slot, outcome, block number
   * - FTL
     - verify
     - descriptor accepted
     - slot

Probe responses and read-back beats carry no slot at the ports, so verify routes them by its own lists of the
slots that sent probes and read-backs, in request order. The model carries the owner's seq with every message as
a check value, and each receiver compares it with the seq of the slot that it routed the message to.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - block slots
     - 3
   * - blocks per run
     - 4, so the fourth block reuses a slot
   * - block contents
     - 2, with CRCs that differ or collide
   * - index
     - 1 bank, 1 bucket of 2 ways with ages
   * - stored-block numbers
     - 5
   * - beats per read-back
     - 2 (first and last)
   * - start states
     - 8: index empty, a good entry, a stale entry whose stored block holds the other content, or a stale entry
       whose stored block is retired (SLVERR), each with or without a CRC collision
   * - FTL retire
     - once per run, at any point

Each block is a framing-error block or carries one of the two contents. A framing-error block is never held,
probed or inserted, gets no placement, and its result follows its pass-through.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - check
   * - ownership
     - Every probe response, read-back beat, pass-through, placement and hold release reaches the block that
       sent the request. The compare and the pass-through read the buffer of their own block.
   * - data
     - A duplicate names a stored block whose memory holds the block's content at RLAST. A unique block's
       number holds its content when its descriptor is accepted, unless the FTL has retired it since.
   * - order
     - Descriptors leave in seq order. Every probe sees the effect of every index operation sent before it,
       and the bank equals the request-order bucket whenever it is idle. Placements match the pass-through
       order.
   * - slot release
     - When a descriptor is accepted, the slot's RLAST has returned, its pass-through has read the last beat
       and its index operation has been sent.
   * - deadlock
     - No state is stuck before the run is complete, and from every state the run can still complete (rumur
       liveness), so there is no circular wait.
   * - dedup
     - At most one block of each content is passed through, unless the index lost a good entry of that
       content or the FTL retired its stored copy during the run.

Cover points show that the run reaches the cases that matter, among them a third block of a run that is a
duplicate only after a re-probe, and a read-back whose last beat is still due after a failed first beat.

Bank pipeline model
-------------------

The model follows one bucket through the bank's pipeline, one rule firing per core cycle. In every cycle the
verify scheduler may send a probe, an insert or a touch with any tag, block number and way, or nothing. After an
insert or a touch, the next operation to the bank comes at least ``IDX_RMW_GAP`` (8) cycles later. There is no
stall and no bypass.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - cycle after the request is at the bank pins
     - action
   * - in
     - 1
     - request register
   * - SRAM
     - 2
     - row read
   * - row
     - 3
     - row register
   * - correct
     - 4
     - SEC-DED correction
   * - compare
     - 5
     - tag compare
   * - select
     - 6
     - probe result, new row for an insert or touch
   * - write
     - 7
     - row write, same single-port SRAM

An insert writes the tag into the way that already holds it, else into the first invalid way, else into the
first way of age 0 after every age has been lowered by the bucket's lowest age. The new way gets age 3. A touch
sets the way's age to 3 only if the way still holds the tag.

The model keeps a second copy of the bucket in request order, updated when each operation is sent. Every
operation must read exactly that row when it reaches the SRAM stage, and a read and a write in one cycle are an
error. Because every operation reads what request order predicts, the replacement checks below are made on the
request-order bucket:

* After X is inserted and then WAYS-1 newer tags, X still hits.
* After WAYS newer tags, X is gone.
* A touched X outlives an untouched X. A third copy of the bucket applies every operation except the touches of
  X and is set equal to the first copy at each insert of X. Whenever it still holds X, the real bucket must hold X.

The first two checks apply only while the bucket has seen no touch and no insert of a tag it already held since
it was cleared (see `Counterexamples`_). The size is 2 ways, 3 tags and 2 block numbers.

Running the models
------------------

You run both models with ``make model`` from the project root. The target needs the rumur package
(``apt-get install rumur``) and fails with a message if it is missing. It writes the C verifier, the binary and
the log of each model to ``build/model/`` and prints the verifier's progress as it runs. A model fails the
target if it reports an error, or if it runs longer than 300 s. The verifiers are compiled with
``cc -O2 -mcx16`` and run on 8 threads.

``REPROBE_PENDING_INSERT`` in ``model/messages.m`` selects the form of rule 3. Set it to ``false`` to see the
counterexample below. ``IDX_RMW_GAP`` in ``model/bank_pipeline.m`` is the scheduler's gap.

Results
-------

.. list-table:: Runs of ``make model`` (8 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages.m
     - 4,808,398
     - 14,530,497
     - 103 s
     - pass
   * - bank_pipeline.m
     - 36,756
     - 128,196
     - under 1 s
     - pass

Of the 103 s, the state search takes about 6 s. The rest is the liveness proof, which rumur runs on one
thread. The replacement checks also pass at 3 ways and 4 tags (1,425,950 states, 6 s).

.. list-table:: Variant runs
   :header-rows: 1

   * - model and change
     - states
     - result
   * - messages.m, rule 3 as first written
     - 128,143
     - dedup fails
   * - messages.m, no hold at all
     - 13,392
     - dedup fails, so the dedup check is sensitive to rule 1
   * - bank_pipeline.m, gap 7
     - 36,756
     - pass
   * - bank_pipeline.m, gap 6
     - 73,616
     - pass
   * - bank_pipeline.m, gap 5
     - 452
     - SRAM read and write in one cycle
   * - bank_pipeline.m, gap 4
     - 412
     - operation misses an earlier insert
   * - bank_pipeline.m, replacement without the clean-bucket condition
     - 17,199
     - X gone after one newer tag
   * - bank_pipeline.m at 3 ways, clean only since X was inserted
     - 203,831
     - X gone after WAYS-1 newer tags

Counterexamples
---------------

Rule 3 as first written
   The first wording re-probed only behind an older block that turned unique after this block's first probe.
   Z1 and Z2 have the same data and the index holds a stale entry S for their CRC. Z2 is held behind Z1 and
   released when Z1's probe hits S. Z1's read-back fails and Z1 turns unique before Z2 sends its probe. Z1's
   insert is still far off, because it follows the pass-through and the placement. Z2's probe hits S, its
   compare fails, and no older block turned unique after its probe, so Z2 is unique at once. Both copies are
   passed through and stored. At the specified latencies the held order cannot occur, because Z2's probe follows
   its release by far less than a read-back. The unheld order can. When Z2 follows Z1 directly, Z1 has hit
   before Z2's CRC is known, so Z2 is never held. With an idle gap of about 50 to 250 cycles between the blocks
   and a fast read-back, Z2 probes after Z1 has turned unique and before Z1's insert. The corrected rule 3
   passes.

Gap below 6 cycles
   A row is read 2 cycles after the request reaches the bank and written 7 cycles after it, so an operation
   sent d cycles after an insert or touch reads the new row only if d is at least 6. At a gap of 5 the read
   meets the write in one cycle. At a gap of 4 a second insert reads the old row and its write drops the first
   insert, and a probe in its place misses an entry whose insert was already sent. A block released from its
   hold by that insert would then be stored a second time. The gap of 8 leaves 2 cycles of margin. It applies to
   probes as well as to inserts and touches.

Replacement under touches and rewrites
   Ages only take the values 0 and 3 under these rules, so a touched way and a new way look the same, and the
   victim search always starts at way 0. With 2 ways, inserting T2, T1, X, T1 again (a rewrite, which sets
   age 3) and T2 removes X after one newer tag. With 3 ways, a rewrite before X is inserted is enough to remove X
   after WAYS-1 newer tags. At 16 ways the same rules give a short life: after a full round, insert N (way 0),
   touch ways 2 to 15 through 14 duplicates, then insert X, Y and Z. X went into way 1 and is removed by Z, after
   one newer block instead of 15. No data is lost, only a later duplicate of X is missed, so the index keeps
   the last WAYS unique blocks of a bucket only while the bucket sees no touch and no rewrite.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - ``late_second_copy``
     - Index entry S for content Z whose stored block returns SLVERR, and a second run where it holds other
       data. Block Z1, 100 idle cycles, then block Z2 with the same data. Read-backs return their first beat a
       few cycles after the address and then one beat per cycle. Placements take the full 128 cycles.
     - Z1 unique with READ_ERROR (or MISMATCH). Z2 duplicate of Z1's placement with REPROBED. One block
       passed through.
   * - ``rmw_gap_probe``
     - Insert of tag T followed by a probe of T exactly ``IDX_RMW_GAP`` cycles later, in one bucket.
     - The probe hits the new entry.
   * - ``touch_storm_short_life``
     - One bucket filled with 16 unique tags, one more unique block N, duplicates of the blocks in ways 2 to
       15, then unique blocks X, Y and Z, then X again.
     - The second X is unique again. The reference model must follow the exact way order.

The replacement test of the design review (DR-1) must start from a bucket with no touch and no rewrite since
reset, because only then does X survive WAYS-1 newer tags.

Decisions in the models
-----------------------

The rules leave these points open, and the models fix them as follows:

* The hold target is chosen when the block's CRC is known. If the youngest older same-CRC block has already
  hit or sent its insert by then, the block is not held.
* A block turns unique in the cycle its outcome becomes unique: a probe miss, a second failure, a miss on the
  re-probe, or the end of the rule 3 wait without a target. Held blocks and blocks in the rule 3 wait count as
  undecided.
* The re-probe target is kept as slot and seq. Once the target's insert is seen, only the seq is kept, so the
  target's slot can be reused.
* A result is produced only after RLAST, the last pass-through beat and the index operation, so all release
  conditions hold when the descriptor is accepted, and the slot is freed there.
* Probe responses and read-back beats are routed by request order, since neither carries a slot.
* In the bank the row write is one cycle after select, on the same SRAM port, and a probe writes nothing back.
  An insert of a tag that is already present rewrites that way with age 3 and lowers no ages.

What the models leave out
-------------------------

* Timing in the message model. Every interleaving of the messages is allowed, which covers every latency.
* More than 3 slots, 4 blocks, 2 contents and one bucket. Several banks are not modeled, because operations on
  different banks do not interact.
* A block's beats. The first beat and blk_valid are one step, and a read-back has two beats.
* Reuse of a stored-block number by the FTL. The FTL's rule ensures that no read-back of the old number is in
  flight at reuse, so a reused number looks like the stale-entry start states, which are modeled.
* ECC in both models. Uncorrectable ways, which never hit and are the first victims, and the scrub on every
  row write are not checked. The message model's bank has no pipeline, because the pipeline model covers it.
* Backpressure on the output streams. Each queue is deep enough for the run, as the top's queues are for 16
  slots.
* Probes after their SRAM stage in the pipeline model, because no later stage of a probe is seen by another
  operation.
