Trochus-DDE design review
=========================

The table records the faults found in the plan of the engine and in the
specification written from it, with the fix of each. Every fault is shown by
a concrete case worked through the plan or by a budget computed again, and
the Trochus-DDE design specification and the Trochus-DDE interface
specification carry every fix. Rows DR-1 to DR-10 are faults of the
architecture plan, and rows DR-11 to DR-14 faults of the specification that
followed it. The Murphi models of the ordering protocol found DR-15 and
DR-16 (see Ordering protocol models). DR-16 has no fix in this release, and
the specifications state its guarantee as qualified instead. Rows DR-17 to
DR-25 are faults of the top's clock distribution of release 1.1, found in
its plan before it was built. Rows DR-26 to DR-30 are faults of the
``CTRL.FORCE_UNIQUE`` ECO of release 1.2, found in its interface subsection,
its plan section and its first trial build before sign-off. Rows DR-31 to
DR-37 are faults of the release 2.0 sections Spare cells, Bank clock
distribution, Inside corner and Port budgets. They come from an
independent review of the plan against the current build of release 2.0,
in which ``dde_bank`` and ``dde_verify`` had finished and ``dde_top`` had
passed its clock tree stage and its route stage's global routes. Rows
DR-38 to DR-45 come from a second independent review, of a second build of
release 2.0 with budget-bound partition views, an SLVT tree at the top and
new clocks for the top's spare flops, made on its trial layouts. That build
was not adopted (run record Release 2.0 runs).

Both models pass in ``make model``, the message model with 4,808,398 states
and the bank pipeline model with 36,756. The bank test passes at ``WAYS`` = 8,
11 and 16. In the last column, a bench run marked passes is one of the
twelve runs of the top testbench, and every one of them passes in the
sign-off command's bench check of the release run. A test marked planned
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ages counted down on every insert, with the first way of lowest age as
       the victim, make inserts 17 onward cycle through ways 0 to 3. Ways 4 to
       15 are never replaced, and an entry lives for about 4 x 1,024 unique
       blocks (16 MB) instead of 64 MB.
     - high
     - An insert into a full bucket lowers every valid age by the lowest age
       and takes the first way of age 0. A bucket without touches and
       rewrites keeps its last 16 unique blocks (see DR-16).
     - The bank test makes these checks from a cleared bucket at every size.
       The bank pipeline model checks them from a clean bucket. Bench run
       aging starts after a reset, inserts X and 15 other tags into one
       bucket and checks that X hits, that one more insert removes it and
       that a touched X outlives untouched ways (passes).
   * - DR-2
     - Beat 0 of a read-back differs or has SLVERR, the block turns unique,
       is placed and frees its slot near cycle 605 while beats 1 to 127 are
       still due. The next block in that slot reads on the same ID and is
       compared with the old tail, which can give a false duplicate.
     - high
     - The outcome is decided at ``rb_rlast``, and the slot is held until
       then. ``rb_rready`` does not wait for the outcome.
     - The message model checks slot release at ``rb_rlast`` and the
       ownership of every read-back beat. Bench run rb_errors gives a
       mismatch or error on beat 0 and a late tail while the slot would be
       reused, and checks every descriptor (passes).
   * - DR-3
     - With one read ID per slot the memory may interleave two bursts beat
       by beat. The compare stream meets a bank every fourth cycle, so two
       interleaved bursts need 5 cycles per 2 beats, one duplicate per 320
       cycles.
     - high
     - Every read-back uses one ID, so bursts return in order without
       interleaving. The read port has no ID signals and a skid FIFO takes
       the alignment wait.
     - Bench run workload returns bursts in order with random ``rb_rvalid``
       gaps and must reach 128 cycles per block. Bench run backpressure
       checks all data under gaps (both pass).
   * - DR-4
     - A tag hit that differs at its last beat holds its slot 1,795 cycles
       plus the placement delay. Slots turn over every 2,048 cycles, so
       ingest stalls once the placement takes more than about 250 cycles, and
       nothing bounded it.
     - medium
     - The interface specification states the throughput conditions: outputs
       ready, ``rb_rlast`` within 1,500 cycles of the address handshake and the
       placement within 128 cycles of the last ``pass_`` beat. The longest slot
       life is then 1,927 cycles, 15.1 slots.
     - Bench run workload runs at exactly those latencies, with tag hits that
       differ at the last beat, and must reach 128 cycles per block
       (passes).
   * - DR-5
     - Fourteen identical blocks whose CRC hits a stale entry are all
       released on the first block's hit, all read the stale block, all
       mismatch and all pass through, so the data are stored 14 times.
     - medium
     - A block whose compare failed while an older block of the same CRC
       turned unique waits for that block's insert and probes once more. The
       rule was revised for DR-14 and DR-15.
     - The message model covers the case. Bench run stale_run sends 8
       identical blocks against a stale entry and expects one pass-through
       and 7 duplicates of its placement (passes).
   * - DR-6
     - Counters clocked by ``axil_clk`` miss a one-cycle core event in every
       other core cycle, so 8 descriptors back to back count as 4, and a
       write strobe of one ``axil_clk`` cycle acts twice in the core domain.
     - medium
     - Counters and sticky bits live in the core domain and are sampled on an
       ``axil_clk`` edge. A register write is one core-cycle pulse.
     - Bench run csr checks that back-to-back events all count and that a
       write-1-to-clear in the cycle of a new event keeps the bit (passes).
   * - DR-7
     - A block with ``ingest_tlast`` on beat 50 leaves rows 50 to 127 of its
       slot holding an older block or power-up data, and all 128 beats were
       passed through under its LBA without any error flag.
     - medium
     - A block with a framing error passes through with exactly the beats it
       brought and a flag in ``pass_tuser`` (now 72 bits). An overlong block
       ends at beat 128, and the beats up to the next ``ingest_tlast`` are
       discarded and counted.
     - Bench run framing sends short and overlong blocks and checks the
       pass-through beats, flags and descriptors (passes).
   * - DR-8
     - ``WAYS`` = 11 is in the accepted range, but ``WAYS``/2 SRAMs cannot hold
       11 ways, and the bank does not elaborate.
     - medium
     - The bank has ceil(``WAYS``/2) index SRAMs. An unused half-word holds the
       invalid codeword, never hits and is never chosen.
     - The bank test elaborates and simulates the bank at ``WAYS`` = 8, 11
       and 16, and it passes at all three.
   * - DR-9
     - Every net between the elbow and the east arm crosses x = 260 on M2, M4
       or M6. Two full bank links and the ``rb_`` port, about 1,620 nets, had
       a 36 um strip and a 12 um channel and needed 74% of the horizontal
       tracks after derating.
     - medium
     - Each arm's two banks share one 256-bit write bus, the strip is 60 um
       with the east arm's link registers in it, and the crossing is counted
       again at the first global route of the top.
     - The run record East arm crossing at the first global route gives
       the overflow at the crossing and the chosen strip height (done).
   * - DR-10
     - With ``axil_clk`` declared on its own port and no relation to ``clk``,
       timing takes both edges as aligned. An outside divider that puts
       ``axil_clk`` 50 to 110 ps late turns a hold repaired to +5 ps at FF
       into about -45 ps.
     - medium
     - The interface specification requires the ``axil_clk`` edges within
       50 ps of the ``clk`` edges at the ports, the constraints model that
       range, and both clock trees are built to one insertion delay.
     - The sign-off command times both modes at every corner with the
       modeled range, and Top clock tree and routing trials reports both
       trees' insertion delays (passes).
   * - DR-11
     - The FTL frees stored-block number N and stores a new block Z there.
       A read-back of N for a block Y that equals N's old contents was
       already in flight and returned the old data, so Y is reported as a
       duplicate of N. Y's LBA then points at Z's data, and Y is lost.
     - high
     - The interface specification makes number reuse a partner rule. The FTL
       first makes read-backs of N return SLVERR, then waits for 16 more
       accepted descriptors or an idle engine. A duplicate descriptor naming
       N in that time cancels the reuse.
     - The message model retires a stored block once per run and checks the
       data of every duplicate. In bench run reuse the FTL model reuses
       numbers by the rule, and no false duplicate may result (passes).
   * - DR-12
     - A short or overlong block gets a descriptor but no rule said whether
       its placement is awaited. An engine waiting for it holds the slot and
       the descriptor order forever.
     - high
     - A block with a framing error gets no placement. Its descriptor leaves
       after its last beat has been read for the pass-through, and its slot
       frees without any index operation.
     - The message model checks that every slot is released and that no
       state is stuck. Bench run framing (passes).
   * - DR-13
     - The FTL returns the placement of block X at N before X is readable at
       N. A younger copy of X hits the new entry and reads N's old contents.
       Those can equal another block Y in flight, which is then reported as a
       duplicate of N and lost once X lands at N.
     - high
     - The interface specification makes it a partner rule that a placement
       is returned only once a read-back of its number returns the new data.
     - The bench memory model updates a number at its placement handshake,
       and bench run duplicate sends identical new blocks back to back
       (passes).
   * - DR-14
     - Identical blocks A, B, C and D hit a stale entry S. B is released on
       A's hit and C on B's, and all mismatch. B fails after A has turned
       unique, so it re-probes and becomes a duplicate of A. C fails while B
       still waits for its re-probe, so C is unique at once and stored. D
       then re-probes after C's insert. Every second copy is stored.
     - medium
     - The re-probe rule now waits until every older block of the same CRC
       is decided and re-probes after the insert of the youngest one that
       turned unique and was not yet inserted when the block's own first
       probe was sent.
     - The three-slot message model covers it, with a cover point for a
       third block of a run that is a duplicate only after a re-probe. Bench
       run stale_run (passes).
   * - DR-15
     - Identical blocks Z1 and Z2 meet a stale entry S for their CRC. Z2
       follows Z1 after an idle gap of about 50 to 250 cycles, so it is not
       held. Z1 hits S, its read-back fails and it turns unique, while its
       insert still waits for the pass-through and the placement. Z2 then
       hits S as well and fails. The rule as first written for DR-14
       re-probed only behind a block that turned unique after the block's
       own first probe, so Z2 is unique at once, and both copies are stored.
       The message model found this case.
     - high
     - A block re-probes behind an older block of the same CRC that is
       unique and whose insert had not been sent when this block's own first
       probe was sent. It first waits until no older block of the same CRC
       is undecided.
     - The message model passes with the revised rule and fails with the
       first one (128,143 states). Bench run late_second_copy (planned).
   * - DR-16
     - Ages take only the values 0 and 3, so a touched way looks like a new
       one and the victim search restarts at way 0. With 16 ways, a full
       bucket takes a unique block N in way 0, 14 duplicates touch ways 2 to
       15, and unique blocks X, Y and Z follow. X goes into way 1, Y replaces
       way 0 and Z replaces X, so X survives one newer unique block instead
       of 15. No data is lost, but a later copy of X is stored again. The
       bank pipeline model found the same at 2 and 3 ways.
     - medium
     - None in this release. The specifications state the guarantee as
       qualified. A bucket keeps its last 16 unique blocks only while it sees
       no touch and no rewrite. The replacement rule of the plan is kept,
       because a change of scheme needs a new review.
     - The bank pipeline model checks the qualified guarantee and fails
       without the condition (17,199 states). Bench run
       touch_storm_short_life (planned). Bench run aging, which covers DR-1,
       must start from a cleared index, and it starts after a reset.
   * - DR-17
     - The clocking estimate timed every ``BUFx16f`` stage with the tables
       of ``BUFx24``, whose delay at 10 to 40 fF is higher. Corrected, the
       arrangement of the plan puts ``u_bank2/clk`` at 201 ps rather than
       217 ps, and the bank's latest register at 410 ps rather than 425 ps,
       so the case for a target above 420 ps falls.
     - high
     - The estimate reads each cell's own tables. The target stays at
       420 ps.
     - ``flow/clock_plan.py``; the clock check on the final top.
   * - DR-18
     - A single branch stage of 242 um (junction to the strip) gives an
       edge of about 93 ps at SS at its far end, and global routing took
       it round the strip's crowded mouth in 400 um of wire with a 258 ps
       edge.
     - medium
     - The east branch is repeated over verify's north edge, and bank3's
       pin and the strip's tap get nets of their own from there.
     - The clock check on the final top (arrival at ``u_bank3/clk``);
       sign-off's slew checks.
   * - DR-19
     - The flow prices clock wires at placement by one layer and knows
       nothing of the trunk's double width, so delay cells chosen on those
       estimates are off by tens of ps, and clock net repair would split
       every trunk net over 95 um.
     - medium
     - The trunk and branch nets are held against repair. The taps are
       balanced on global routes in the clock tree stage, and again on
       extracted wires in the route stage, which adds or takes out delay
       cells.
     - Route stage log (balance lines); the clock check on the final top.
   * - DR-20
     - The leaf model of the estimate (24 loads a ``BUFx16f`` over 35 um)
       is not what the tree builder builds. A group of 545 loads needs
       three levels, and the gates' loads span up to 150 um.
     - medium
     - The plan quotes the leaf trees as built (levels and arrivals from
       the clock check) and keeps the estimate for the trunk only.
     - The clock check's level histogram.
   * - DR-21
     - The window of 71 ps for the top's registers adds 10, 40 and 25 ps
       wrongly (75 ps), takes the gate delay as fixed where it runs from 27
       to 52 ps, and counts on a skew bound that the builder only aims at.
     - medium
     - The spread target stays at the specification's 120 ps, measured
       from the earliest early arrival to the latest late one.
     - The clock check on the final top.
   * - DR-22
     - Partition registers 0 to 164 ps after the top's registers cost hold
       buffers on every link bit into a partition (about 3,700 at the
       estimate's skews) and put the read-back ports' budget into
       ``u_verify`` out by the difference.
     - high
     - The balance step delays each partition at its clock pin until the
       mean of its registers meets the top's mean, as far as the
       insertion limit allows.
     - Route stage log; the clock check's boundary skew; sign-off setup
       and hold.
   * - DR-23
     - Scan hops between partitions whose pins arrive apart (``u_bank0``
       to ``u_bank1``, about 50 ps at SS) miss hold, and the partitions'
       views carry no shift-mode timing for the top to repair.
     - medium
     - Flat timing in the shift mode covers every hop. The partition
       balance brings the pins within a few tens of ps of each other.
     - Flat timing, shift mode, both corners.
   * - DR-24
     - The ``axil_clk`` twin drives one buffer where ``clk``'s path drives
       four and the verify pin, and its leaf tree has one level fewer, so
       it reaches its registers 21 to 26 ps early, and delay cells sized at
       SS leave about 8 ps at FF.
     - low
     - The twin keeps the cells and places of ``clk``'s path. Its tap is
       balanced against the csr tap on extracted wires, and the clock check
       reports both clocks at every corner.
     - The clock check (``axil_clk`` against ``clk`` at SS, TT and FF).
   * - DR-25
     - The distance from y = 224.8 um to ``u_bank2/clk`` is 434 um, not
       431 um. The two long runs are equal at y = 221.9 um.
     - low
     - The plan's table is corrected. The ports stay at 224.8 um, 3 um
       from the optimum.
     - The clocking section's distance table.
   * - DR-26
     - A clean checkout cannot build the ECO. The make rule applies
       ``eco/tb.patch``, which did not exist yet, so the patched copies,
       the patched synthesis and every ECO stage stop, and CI only printed
       a note and went on.
     - high
     - The testbench patch is committed with the ECO. CI applies the
       patches as a step of its own, which fails when one does not apply.
     - CI step eco-source. ``make signoff`` from a clean checkout.
   * - DR-27
     - The released csr run writes all ones to CTRL and expects 0x1 back,
       so it fails on the patched RTL (CTRL reads 0x3). No run set the new
       bit, so the mask, the boundary at cycle *n* + 2, a held re-probe and
       the reset were untested.
     - high
     - The patched testbench models CTRL bit 1 and adds runs for the bit
       (see the verification document).
     - The ECO configuration's bench, coverage, mutants and gate
       simulation.
   * - DR-28
     - With the bit set, a run of identical blocks never ends a hold by a
       hit. Each block waits for the insert of the one before, about 300
       cycles per block with placements at the 128-cycle limit (48
       identical blocks gave 248 cycles per block over blocks 16 to 47,
       still rising). The subsection promised 128.
     - medium
     - The interface specification states the bound for blocks of one
       CRC in flight together and keeps 128 cycles for other traffic. A
       hold that a forced miss ends would need a change in ``u_verify``,
       which stays as released.
     - A simulation of 48 identical blocks with the bit set and placements
       at the limit (the figures in the failing case). The unique run's
       sustained phase keeps 128 cycles per block for traffic without such
       runs.
   * - DR-29
     - A block whose first probe hits a stale entry fails its compare and
       re-probes after the bit is set. It leaves unique with MISMATCH and
       REPROBED and counts in ``MISMATCHES``, which the subsection said a
       forced miss never does.
     - low
     - The rule is limited to blocks whose first probe is forced to miss,
       and a flag from an earlier compare stays.
     - The patched testbench's held re-probe case.
   * - DR-30
     - The plan gave a functional-mode path as the new register's scan hop,
       430 um for a wire of 492 um, and the budget into ``u_verify`` as
       unchanged without a flat-timing run of the changed top.
     - low
     - The ECO script reports the hops in the shift mode, the plan gives
       the routed length, and flat timing runs on the changed top.
     - ``eco/eco.tcl`` reports; ``make flat-timing-eco``.
   * - DR-31
     - After the clock tree, each spare flop joins the nearest buffer whose
       net clocks a scan flop, measured from the buffer. At the top, 12 of
       the 27 spare flops landed on the buffers that the clock script puts
       under wide clock gates (``clock_gate_buffer*``), so they sit behind a
       gate. ``clkbuf_leaf_49_clock_net_tap_north``, a ``BUFx4`` whose own 4
       registers lie within 6 um, took the flops of groups 19, 20, 25 and 26
       at 48 to 268 um, and the strip's leaf 27 (own registers within 8 um)
       took three at 61 to 203 um (``dde_top/cts.def``). SE and SI are tied,
       so a spare flop used for a new register stays out of every chain
       unless the change rewires them. The scan shift simulation passes over
       ``spare_g*`` flops, and the equivalence proof holds ``scan_en`` at 0
       and drops what drives no output (1,060 cells of the bank's candidate),
       so neither run sees either fault. A new register such as
       ``u_csr.force_unique`` would take a gated clock, and the stubs of up
       to 268 um load leaves sized for four registers, which risks the 60 ps
       clock slew limit at TT and delays the registers already on them.
     - high
     - Hang each spare flop on the nearest ungated ``clk`` leaf, measured
       from the flop, and limit the stub to 30 um, moving the group where no
       leaf is that near. The plan states how a used spare joins a chain: SE
       to ``scan_en``, SI from the flop before it on the same leaf, and a new
       lock-up latch where the clock differs.
     - Partly fixed. The spare flops leave ``clk`` before the tree. In the
       bank they join the register net of the nearest branch and get leaves
       from the tree builder (07f2c6f). At the top they hang on the leaf of
       the nearest register that no gate stands before, measured from the
       flop (a853b70). The plan states how a used spare joins a chain. The
       top's stubs reach 258.4 um and are not limited, which stays open.
   * - DR-32
     - Release 1.2's change against the group mix and reach: an ``AO32`` has
       a three-input product, so two ``AOI22`` and an inverter cannot form
       it. It takes one ``AOI22``, one ``NAND2`` and two inverters. With
       ``NOR3`` and ``OR2`` built from ``NOR2`` and inverters, the register
       group needs 5 inverters and 4 hold buffers against 3 and 2 in a group,
       so it takes two groups. The nearest to ``u_csr.enable`` (34.8, 64.3)
       are group 1 at 34 um and group 4 at 61 um. The four ``AND2`` masks
       take two groups at C, group 21 at (216.7, 327.4) and group 15 or 22,
       55 to 100 um from the corner registers. The five repeaters need five
       groups along the 492 um route, each with one ``BUFx12f``, but the
       route crosses ``u_verify``, 102 um without rows, and every group off
       the route adds twice its offset in wire. The statement that two to
       three groups near each place serve is not shown. The metal-only change
       would add a few hundred um of wire and put four new nets into C, whose
       gcells overflow in this build (DR-35).
     - medium
     - Correct the ``AO32`` decomposition, give each group 5 inverters and a
       second pair of hold buffers, and add groups on both sides of
       ``u_verify`` along the register group's row and at C. Work release
       1.2's change through on the spares of the current top, and give its
       cells, wire and slack in the plan.
     - Open. The group mix and reach are as planned, and release 1.2's change
       was not worked through on the spares.
   * - DR-33
     - The bank's branch points are not at quarters of the registers. The
       clock tree log gives 1,497, 1,496, 1,349 and 277 registers (53, 57, 60
       and 21 gates), because the grouping moves each centre to the mean of
       its points and never evens the counts. Branch 3, at the port end, is
       built with fewer loads and reaches its registers at 63.2 to 65.1 ps
       against 80.2 to 92.5 ps on the others, and the gated registers reach
       up to 117.6 ps. The timer puts the bank's registers 84.3 ps apart
       against the plan's 25 ps, and the gate nets alone have 32.5 to 38.4 ps
       of skew. On the final layout the index response registers launch at
       61.5 to 70.0 ps at FF, up to 15.6 ps before the mean of 77.1 ps. The
       slow view spans 89.0 to 140.4 ps. The spread of 51.4 ps is what limits
       the top's balance (DR-34), and the port registers are the earliest of
       the bank.
     - medium
     - Balance the branches by count, or build them to one target insertion,
       and state the window of the port registers at SS and FF in the plan.
     - Open. The branches keep their counts. On the release layouts (b92de32)
       the slow view spans 88.4 to 142.1 ps, and the top's clock check puts
       the banks' latest registers 139.8 to 144.6 ps behind their pins. The
       window of the port registers is not stated in the plan.
   * - DR-34
     - The top balances each bank at SS only, and stops a bank's delay cells
       where its latest register would pass 415 ps. With the view's 140.4 ps,
       no bank pin may arrive after 274.6 ps. All four banks hit that limit
       in the clock tree stage: ``u_bank0`` got 4 cells of the 5 wanted,
       ``u_bank1`` 2 of 3, ``u_bank2`` and ``u_bank3`` none of 1. Their means
       end at 369.3 to 372.7 ps against the strip tap's 405.4 ps, so every
       bank captures its inputs 33 to 36 ps before the top's latest registers
       that drive them, and launches its outputs that much earlier to the
       registers that capture them. The strip tap has no such limit, and its
       leaf tree spans 148.7 to 223.2 ps with the moved gates. Setup at the
       route stage's first global route missed by 58.4 ps at
       ``u_bank1/buf_write_data[192]`` and ``u_bank2/buf_write_data[28]``,
       and repair resized 3,408 cells. At FF the clock tree stage found 4,034
       hold violations and inserted 4,482 hold buffers, 1,530 of them within
       x 200 to 290 um and y 250 to 330 um.
     - high
     - Balance each bank against the mean of the top registers that talk to
       it, apply the same insertion limit to the taps, and hold the strip
       tree to its 25 ps of skew. The plan gives the largest offset allowed
       between a bank and those registers at SS and FF, and the clock check
       reports it.
     - Partly fixed. The gates moved to the strip's tap went back (8617d54),
       the partitions are delayed only while their latest register stays
       under 395 ps (b92de32), and early leaves get delay cells (07f2c6f).
       On the release layouts flat timing gives +58.1 ps of setup at SS and
       +10.0 ps of hold at FF, and the banks' registers end at 293.5 to
       396.8 ps, but the top's latest register reaches 440.7 ps and its
       registers spread over 122.8 ps (clock check). The bank-to-top offset
       is not stated in the plan.
   * - DR-35
     - The corner fix was measured on release 1.2's banks. With release 2.0's
       banks, the route stage's first global route leaves 2,017 gcell edges
       over by 2,446 tracks, and the one after repair leaves 2,114 over by
       2,449, against 23 and 135 in the run record Inside corner congestion.
       Of the 1,214 entries in ``route_congestion.rpt``, 839 lie at x = 255
       to 265 um and 497 in the channel under ``u_bank3`` (x 240 to 280 um, y
       120 to 160 um). Of the 3,384 nets named at the mouth, 1,353 are nets
       of repair buffers, 1,200 logic nets and only 203 hold buffers' nets.
       The first detailed route pass had 6,894 markers, 3,326 of them shorts
       on M7. The cause has moved from hold buffers to the setup repair of
       the links into the early banks (DR-34). The section's reasoning no
       longer holds, and a metal-only change at C has no room.
     - high
     - Fix DR-34 first, then repeat the corner record on release 2.0's banks
       with the same figures. The plan gives the overflow target (at most 13
       edges, none near C) as a gate of the route stage.
     - Open. On the release layouts the route stage's last global route ends
       with 130 markers, 102 of them around C, and the ECO stage's with 6,
       all around C (run record Inside corner congestion).
   * - DR-36
     - A budget counts from the partition's mean register clock. With the
       banks 33 to 36 ps early (DR-34), each input's time outside grows by
       that much, so ``buf_write_data`` would go from 430 to about 470 ps.
       The floor keeps the 1.2 values, but release 2.0 has already moved the
       top's placement (target 0.45, the moved gates, bank pins 63 um further
       out). A raised budget changes nothing at the top, and it takes the
       time from all four banks, since one budget serves every instance.
       Relaying out the bank moves its tree and so the balance, and the plan
       runs flat timing once with no rule to stop. The budgets also have no
       hold side, as each is ``[0.0, max]`` from the partition's mean, which
       assumes that the top captures no later than that mean at FF. The
       budgets would record skew rather than wire. A bank signed off against
       them can still fail hold at FF at the top, and only flat timing would
       show it.
     - medium
     - Rebudget only once the balance holds every bank within the offset of
       DR-34, and repeat while any budget moves by more than one 10 ps step,
       at most twice. Each output's minimum comes from the offset at FF.
     - Open. One rebudget round with 30 ps added left 13 of 59 ports over
       their budgets on the release layouts (run record Port budgets). The
       budgets have no hold side.
   * - DR-37
     - The spare layout check passes a bad layout. It checks kinds, driven
       inputs and reach, but it cannot tell whether a spare flop's clock is
       gated, how far it lies from its leaf, or whether the group sits in
       gcells without room for a metal change. The current top (DR-31) would
       pass it. The faults of DR-31 and DR-35 would reach the release without
       a failing check.
     - low
     - Add the spare flop's driver, which must be an ungated leaf of ``clk``,
       and its stub length to the check.
     - Open. The layout check does not read the spare flop's clock.
   * - DR-38
     - The top's spare flops join the leaf of their nearest register, gated
       or not, and a far flop's buffer is fed from the net ahead of that
       leaf's driver. In a trial layout 13 of the 27 sat on gated clocks,
       three of them behind buffers fed from a gate's output
       (``clock_spare_2`` from ``clockgate$_490``, 145 um from the gate).
       A spare put to use there clocks only when the gate is open, and
       moving it to the gate's input makes it one gate delay early.
     - medium
     - Take the feeding net from above every clock gate, or join only
       ungated leaves, and list each spare flop's clock source in the
       integration notes.
     - Open. The second build was not adopted, and the release keeps the
       spare flops of the first build on the leaf of their nearest
       free-running register.
   * - DR-39
     - The clock check was changed to judge the 420 ps and 120 ps targets
       without the spare flops. In that trial ``spare_g26_flop_0`` was
       clocked at 420.2 ps, 65 ps after its nearest register, and the top's
       registers with the spare flops spread over 145.0 ps. A spare put to
       use is a register of the engine, and a metal-only change cannot
       balance its clock again.
     - high
     - Judge the spare flops with the registers and report them on a line
       of their own as well.
     - Fixed in the check, which counts the spare flops among the registers
       and gives them a line of their own, with a case that shows it failing
       without that line. The second build's buffers put the latest spare
       flop at 384.4 ps, but left 160.1 ps edges at TT on far spare flops in
       its sign-off, and that build was not adopted.
   * - DR-40
     - A far spare flop's buffer stood beside the flop, so its long wire hung
       on the feeding net, which also clocks the engine. One such net fed
       four spare buffers with about 600 um of wire between them, and the
       ECO stage had to split it.
     - medium
     - Put the buffer beside the feeding net's driver, so the long wire is
       on the spare's own net.
     - Not adopted. Moved beside the driver, one ``BUFx12f`` left edges of
       160.1 ps at TT on flops 260 um away, over the 60 ps limit (run record
       Release 2.0 runs).
   * - DR-41
     - The SLVT tree raised the top's clock group to 9.408 mW at TT in a
       trial, against release 1.0's 8.742 mW, the clock check's target, and
       release 2.0's first build's 8.342 mW. Internal power of the clock
       group rose by 1.19 mW.
     - high
     - Keep the leaf level and the delay cells in LVT, or speed only the
       strip's branch.
     - Not adopted. A strip-only SLVT branch (trials 6 and 7) kept the
       clock group at 8.568 to 8.645 mW, but its route stage ended with
       2,119 to 3,510 gcell edges over capacity and 12 ports over their
       budgets. The release keeps the LVT tree of the first build.
   * - DR-42
     - The swap to SLVT also took the delay cells that the tree stage had
       already placed, while the settings said that delay cells stay LVT.
       The balance had counted those cells at their LVT step.
     - low
     - Leave the delay cells out of the swap, or say that they are swapped.
     - Not adopted with the second build.
   * - DR-43
     - ``make timing-dde_top`` read the views of the stage after the one it
       loads, so a routed top was timed against the real views although its
       repairs had read the budget-bound ones.
     - low
     - Name the stage whose views the analysis reads.
     - Not adopted with the second build, whose flow alone had bound
       views.
   * - DR-44
     - The budget-bound view writer took the first budget that matched a
       pin, the budget check the smallest, and the constraints the last. A
       pin under ``idx_req_*`` at 500 ps and ``idx_req_tag[*]`` at 300 ps
       would be held to 500 ps in the top's repairs and judged against
       300 ps.
     - low
     - Refuse a pin that two budgets match.
     - Not adopted with the second build. The budget check takes the
       smallest; no pin matches two budgets today.
   * - DR-45
     - The bound views hold each arc constant, so the top's repairs do not
       see a partition output loaded beyond the sign-off load (the bank's
       ``idx_ready`` goes from 219.6 ps at 2.88 fF to 330.2 ps at 46 fF),
       and the ``rb_`` ports of ``u_verify`` have no budget entry at all, so
       ``rb_rdata[217]`` took 515.8 ps outside against the 490 ps of
       verify's constraints in a trial. The ECO stage's 32 ps setup aim is
       also measured on the bound views, where each budget leaves about
       20 ps, so it cannot be reached there.
     - low
     - Cap the load on partition outputs at the top at the sign-off load,
       give the ``rb_`` ports budget entries, and give port paths an aim
       of their own.
     - Open for the bound views, which were not adopted. Since release
       2.1 flat timing times the ``rb_`` paths from the top's ports, and
       the budget check holds the ``rb_`` budgets of verify's constraints.
       In the second build's sign-off the top's worst setup path ran from
       ``rb_rdata[199]`` into ``u_verify``, at +13.8 ps.
