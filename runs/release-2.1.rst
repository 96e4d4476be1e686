Release 2.1 runs
================

Release 2.1 repairs three faults of release 2.0 and lays every level out
again. Two are in the RTL of ``u_verify``. A block whose CRC reached the
hold check in the cycle in which an older block of the same CRC was freed
kept that slot as an older block, so after two failed compares two blocks
could wait for each other for good. At full rate, back-to-back read-back
bursts lost a turn of the buffer phases each, so ``rb_rready`` fell for 4
cycles in every burst and duplicate traffic fell below one block per 128
cycles. The third is in flat timing, which cut every top port, so the
read-back paths into ``u_verify`` were timed only by the top's sign-off and
no check held verify's ``rb_`` budgets. The commits 0a78875 (RTL and unit
tests) and f641df9 (flat timing and budget check) give the causes.

The bank's inputs did not change, and its working build repeated release
2.0's ``eco.def`` byte for byte. Verify and the top were laid out again.

Working builds
--------------

Each row is one build of the levels named (4 threads), judged by the flow's
ECO stage summary, flat timing, the budget and clock checks, and for the
top by ``signoff run --only slack,clocks,electrical``.

.. list-table:: Layouts of release 2.1
   :header-rows: 1
   :widths: 34 18 48

   * - Layout
     - Flow setup / hold
     - Result
   * - verify from the repaired RTL (0a78875), top on it
     - verify +38.6 / +9.9 ps, top +55.5 / +11.3 ps
     - flat +57.3 / +9.9 ps. Top sign-off: slack passed, electrical
       failed (``eco_repeater27224/A`` at 321.8 ps against 320 ps),
       clocks failed (``spare_g27_flop_0/CLK`` at 69.4 ps at TT against
       60 ps). 11 of 67 ports over their budgets, the top's registers
       289.1 to 419.2 ps
   * - verify with ``rb_`` budgets raised to what the top takes (590 ps
       ``rb_rready``, 540 ps ``rb_araddr``, 510 ps ``rb_arvalid``, 430 ps
       ``rb_arready``)
     - verify +14.5 / +10.0 ps
     - stopped before the top, since verify's worst path (``rb_rready``)
       fell under the 25 ps setup target; not adopted
   * - first row's final stages, ECO with the repeater of a hold buffer
       placed beside it
     - not changed
     - the legalizer moved each such repeater 70 um, next to the load, as
       before
   * - first row's final stages, ECO with hold buffers moved beside their
       loads, three rounds
     - +56.1 / +11.3 ps
     - 1 edge over 280 ps, 2 spare flops' clock pins over 56 ps
   * - the same with five rounds (1bc643c, kept)
     - +59.0 / +9.9 ps
     - 1 edge over 280 ps, no clock pin over 56 ps. Top sign-off: slack,
       electrical and clocks passed (+59.0 / +9.4 ps). Flat +55.5 /
       +9.9 ps, 11 of 67 ports over their budgets, the top's registers
       291.2 to 422.1 ps (``spare_g25_flop_0``)

The edge over 320 ps came from two hold buffers (HB1xp67) at x = 191 um,
at the driving end of 140 um wires into ``u_crossbar`` at the inside
corner. The ECO split each wire with a repeater halfway, so the hold buffer
still drove 70 um, and the rows beside it were full. Moving the hold buffer
to its load lets its own driver, which the ECO can strengthen, take the
wire. The spare flops ``spare_g17_flop_0`` and ``spare_g27_flop_0`` shared
leaves with flops 135 um away, and a leaf is halved once a round, so the
top now takes up to five rounds. The fifth round's clock split delays
``spare_g25_flop_0`` to 422.1 ps at SS, 2.1 ps over the engine's 420 ps,
which stays pending with the spread.

The ECO stage's global routes stored no congestion markers of their own
(GRT-1279), and its detailed routes ended with no marker. The route
stage's last global route ends with 219 markers, 192 of them around C
(release 2.0: 130, 102 around C).

Read-back budgets
-----------------

Flat timing now measures the ``rb_`` ports of ``u_verify``. The inputs take
395.0 to 452.0 ps outside, within verify's 420 ps and 490 ps. The outputs take more
than their budgets::

    budgets: pending dde_verify output rb_araddr takes 509.3 ps outside, over its 420 ps
    budgets: pending dde_verify output rb_arvalid takes 478.1 ps outside, over its 420 ps
    budgets: pending dde_verify output rb_rready takes 554.7 ps outside, over its 490 ps

Verify's budgets are the top's own port budgets (300 ps and 370 ps) plus
120 ps of wire. An output's time outside also holds the 22 ps clock
uncertainty and the offset of the top's reference register, whose clock
comes 26.6 ps before verify's mean (334.2 ps against 360.8 ps at SS), and
the top's wire from verify's east edge to the ports took 130 to 161 ps.
The whole paths meet in flat timing, by +65.2 ps (``rb_araddr``), +72.7 ps
(``rb_rready``) and +86.7 ps (``rb_arvalid``) at SS. Budgets raised to what
the top takes left verify too little setup (row 2 above), so the three
ports are listed in ``signoff/pending``.

make signoff
------------

Release 2.1 was judged in a clean clone of commit d9bbfcd beside the locked
limits, with build/ pointing at an empty folder, on 15 cores with up to 8
jobs a run. For part of the top's run, CI ran beside it in another clone.
``make signoff`` built every level (partitions 127 s, top 537 s). The bank's
``eco.def`` equals release 2.0's, and verify's and the top's equal those of
the last working build above (the top's ``eco.def`` sum begins 269fe9fe).

.. list-table:: Sign-off of each level, record mode
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Verdict
     - Time
   * - ``dde_bank``
     - SIGNOFF PASS, 28 checks passed
     - 2,432 s
   * - ``dde_verify``
     - SIGNOFF PASS, 27 checks passed
     - 1,958 s
   * - ``dde_top``
     - SIGNOFF PASS, 29 checks passed
     - 3,445 s

Each run's closing line::

    dde_bank SIGNOFF PASS dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (2432 s)
    dde_verify SIGNOFF PASS dde_verify: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (1958 s)
    dde_top  SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (3445 s)

Every own check then passed: flow gate, floorplan, layout with spare groups
and equivalence of the last netlist at every level, scan shift and
four-state reset, latency (8 and 11 on every bank), flat timing, the budget
check (11 ports pending), the clock check (the top's insertion and spread
pending), the 29 bad-input cases and the views (52 files). The pass ended with
``signoff: 0 misses that signoff/pending does not list, 147 minutes in
all``.

.. list-table:: Sign-off figures of the make signoff pass
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dde_bank``
     - ``dde_verify``
     - ``dde_top``
   * - setup at SS
     - +72.1 ps
     - +36.8 ps (2.0: +36.3 ps)
     - +59.0 ps (2.0: +36.7 ps)
   * - hold at FF
     - +13.3 ps
     - +9.2 ps (2.0: +9.5 ps)
     - +9.4 ps (2.0: +9.4 ps)
   * - worst slew at SS
     - 288.6 ps
     - 198.9 ps
     - 317.8 ps
   * - static IR drop, VDD
     - 0.49%
     - 0.25%
     - 1.14%
   * - power at TT, workload run
     - 39.57 mW
     - 18.04 mW (2.0: 17.38 mW)
     - 206.24 mW (2.0: 206.51 mW)
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - lines and branches covered
     - 100%, 100%
     - 95.5%, 96.3%
     - 99.9%, 99.7%

The bank's worst setup path runs from ``buf_write_data[54]`` into
``u_buffer.request_data[54]``, verify's from ``rb_rdata[72]`` into
``rdata_q[72]``, and the top's from ``ingest_tvalid`` into
``u_ingest.ingest_tready``. The top's worst hold at FF (+9.4 ps) lies on a
scan hop from ``u_crossbar.bank_row[16]`` to
``u_router.corner_response[25]``. The top's clock pins see at most
44.8 ps of slew at TT against 60 ps, and its port registers lie within
17.7 ps of the mean clock against 37.0 ps. Verify's mutant draw came from
its new lines, and three of its five survivors sit on the age matrix's new
term (verification notes, section Partition mutants).

Release pass
------------

A whole ``make release`` pass (about 140 minutes at this pass's speed) would
not have ended in the time left for the release, so its script ran on the
kept build for the two levels whose layouts changed::

    SIGNOFF_KEEP_BUILD=1 SIGNOFF_RELEASE=1 SIGNOFF_LEVELS="dde_verify dde_top" tests/signoff.sh

The bank, whose ``eco.def`` is release 2.0's, was not judged again. Both
levels failed one check each::

    dde_verify SIGNOFF FAIL dde_verify (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults (2055 s)
    dde_top  SIGNOFF FAIL dde_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Verify's mutant check drew the same mutants as in the ``make signoff``
pass, but this time did not prove the one at ``verify_outcome.sv:320``
equivalent::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top's ``levels`` check reads each partition's last report, and
verify's was this pass's::

    fail dde_verify: build/signoff/dde_verify/report.json says FAIL

Every other check of both levels passed, the record check included (18 of
18 figures for verify and 19 of 19 for the top within 2% of
``runs/signoff.csv``), and the own checks gave the same results as in the
``make signoff`` pass. The pass took 103 minutes and ended with
``signoff: 2 misses that signoff/pending does not list``, the two verdicts
above.

What was not run
----------------

* ``make release`` on the bank.
* ``make correlate-LEVEL`` (flow against sign-off on the 20 worst
  endpoints).
* The mutants at ``verify_slot_table.sv:80`` ran in the verify unit test
  with seed 1 only. The new verify tests ran with seeds 1 to 20 on the
  repaired RTL and on release 2.0's.
