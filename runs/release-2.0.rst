Release 2.0 runs
================

Release 2.0 is the first build below. A second build, tried after it and
not adopted, is described at the end.

Release 2.0 was judged in a clean clone of the repository beside the
locked limits, with build/ pointing at an empty folder, on 15 cores with up
to 8 jobs a run. The clone started at commit b92de32. ``make signoff`` built
every level (partitions 91 s, top 350 s), whose DEF files repeat byte for
byte the working build that the run records of this release describe, and
judged ``dde_bank`` and ``dde_verify``. The top's whole run then stopped
after 704 s with ``OSError: [Errno 28] No space left on device``: the
machine's disk had filled with the layout trials of this release, and the
own checks that ran after it failed for the same reason.

The release script then went on to ``make release``, whose first step
empties the bank's sign-off folder, and it was stopped there, so the bank's
report of the first pass was lost. Once the trials' folders were deleted,
the clone was moved to commit ee7feb6, which differs from b92de32 only in the project's own checks and
documents (no file of ``rtl/``, ``tb/``, ``constraints/``, ``flow/``,
``designs/``, ``signoff/`` or ``tools/`` changed), so make kept the whole
build. ``SIGNOFF_KEEP_BUILD=1 SIGNOFF_LEVELS=dde_top tests/signoff.sh``
then judged the top, which passed every check but ``levels`` (no run of the
bank on its GDS), and ran every own check (48 minutes): all passed but the
budget check and the clock check. ``SIGNOFF_KEEP_BUILD=1
SIGNOFF_LEVELS="dde_bank dde_top" tests/signoff.sh`` then judged the bank
and the top again in record mode, and ``make release`` followed on the same
build.

make signoff
------------

.. list-table:: Sign-off of each level, record mode
   :header-rows: 1
   :widths: 14 22 30 34

   * - Level
     - Clone at
     - Verdict
     - Time
   * - ``dde_bank``
     - b92de32, then ee7feb6
     - SIGNOFF PASS, 28 checks passed (both runs)
     - 1,685 s and 1,689 s
   * - ``dde_verify``
     - b92de32
     - SIGNOFF PASS, 27 checks passed
     - 1,395 s
   * - ``dde_top``
     - ee7feb6
     - SIGNOFF PASS, 29 checks passed
     - 2,668 s

Each run's closing line::

    dde_bank SIGNOFF PASS dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (1689 s)
    dde_verify SIGNOFF PASS dde_verify: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (1395 s)
    dde_top  SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (2668 s)

Not applicable in every run: ``frozen`` (no frozen start), ``antenna``,
``rebuilt``, ``faults`` and ``record`` (record mode), with ``levels`` at the
partitions and ``macros`` at verify, which holds no macro.

.. list-table:: Own checks on the kept build (clone at ee7feb6)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - flow gate, floorplan, layout with spare groups, equivalence of the
       last netlist, every level
     - passed
   * - scan shift through every chain, four-state reset, latency of every
       bank (8 and 11), flat timing, bad-input cases, views
     - passed
   * - budget check
     - failed, 13 of 59 ports over their budgets (run record Port budgets)
   * - clock check
     - failed, the top's registers reach 440.7 ps and spread over 122.8 ps

make release
------------

``make release`` started on the same build at 16:24, after the pass above,
and judges the three levels with the release bars against the figures that
the pass recorded in ``runs/signoff.csv``::

    dde_bank SIGNOFF PASS dde_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1651 s)
    dde_verify SIGNOFF PASS dde_verify: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (1463 s)
    dde_top  SIGNOFF PASS dde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (2678 s)

The pass took 100 minutes. Its own checks gave the same results as the
make signoff pass: all passed but the budget check and the clock check.

Figures
-------

.. list-table:: Sign-off figures of the make signoff pass
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dde_bank``
     - ``dde_verify``
     - ``dde_top``
   * - setup at SS
     - +72.1 ps
     - +36.3 ps
     - +36.7 ps
   * - hold at FF
     - +13.3 ps
     - +9.5 ps
     - +9.4 ps
   * - worst slew
     - 288.6 ps
     - 190.5 ps
     - 305.5 ps
   * - static IR drop, VDD
     - 0.49%
     - 0.30%
     - 1.09%
   * - power at TT, workload run
     - 39.56 mW
     - 17.38 mW
     - 206.51 mW (release 1.2: 199.3 mW)
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - die area (goal)
     - 33,485 um2
     - 10,465 um2
     - 311,560 um2 (bounding box)

The bank's worst setup path runs from ``buf_write_data[54]`` into
``u_buffer.request_data[54]``, and its worst hold on a scan input at
+13.3 ps. Verify's worst setup runs from ``rb_rdata[186]``, and the top's
from ``rb_rdata[194]`` into ``u_verify``. The top's worst hold at FF
(+9.4 ps) lies on a scan hop of ``u_crossbar.arm_write_data``, and at SS
(+17.2 ps) on ``u_bank3/idx_rsp_block[19]`` into
``u_router.link_response[138]``. The top's clock pins see at most 50.8 ps
of slew at TT (a spare flop's, against 60 ps).

Top clock on release 2.0's banks
--------------------------------

The bank's new tree puts its registers about 64 ps earlier behind its pin,
and the top's balance, which delays early taps and partitions towards its
latest tap, then set the whole engine's clock. Each layout below is a full
build of the top (``make gds-dde_top``, 4 threads) on the partitions named,
judged by the flow's ECO stage summary and ``make check-clock``.

.. list-table:: Top layouts on release 2.0's banks
   :header-rows: 1
   :widths: 40 16 26 18

   * - Layout
     - Flow setup / hold
     - Top's registers at SS, least to most
     - Partitions' latest
   * - banks with the designed tree, spare flops on the nearest clock
       buffer, 26 gates on the strip's tap
     - +41.0 / +10.2 ps
     - 268.8 to 443.9 ps (a spare flop)
     - 450.5 ps (bank3)
   * - the same with bank3's second clock buffer and the spare flops on
       the leaf of the nearest free-running register
     - -28.6 / +10.3 ps
     - 273.9 to 439.6 ps (a spare flop)
     - 391.2 ps
   * - the same without the 26 gates on the strip's tap
     - -24.5 / +10.1 ps
     - 274.1 to 397.6 ps
     - 407.0 ps
   * - the same with the first spare flop rule
     - +30.6 / +4.1 ps
     - 280.9 to 449.2 ps (a spare flop)
     - not read
   * - the same with a hold margin of 6 ps
     - -32.4 / +6.2 ps
     - 272.3 to 409.8 ps
     - not read
   * - spare flops on the taps' nets before the leaves
     - +33.5 / +10.2 ps
     - 305.8 to 448.8 ps
     - 421.2 ps (bank3)
   * - the bank's spare flops on its branch nets, hold buffers traded on
       setup misses
     - +32.1 / +10.5 ps
     - 260.3 to 405.0 ps
     - 377.0 ps (verify)
   * - the same with release 2.0's budgets and delay cells on early leaves
     - +32.5 / +10.1 ps
     - 317.4 to 439.3 ps (a spare flop)
     - 434.9 ps (bank3)
   * - the same with partitions delayed only under 395 ps (b92de32, kept)
     - +37.3 / +10.1 ps
     - 317.8 to 440.7 ps (``reset_stage1[2]``)
     - 396.8 ps

The setup misses of the third and fifth rows lay on the pass buffer's
registers, whose clock came 54 ps before the top's mean after the ECO
stage split the south tap's slow leaves, and on a reset path that shares a
tail of four hold buffers with ``pass_tready``. Every change to the top's
clock, its spare flops or its partitions moved the balance by tens of ps,
so no layout met every clock target. The kept layout meets the banks'
targets and flat timing, and misses the top's insertion by 20.7 ps and its
spread by 2.8 ps.

Flow against sign-off
---------------------

``make correlate-LEVEL`` took sign-off's 20 worst setup endpoints at SS and
hold endpoints at FF from each level's timing table and timed them as the
flow does.

.. list-table:: Largest gap on sign-off's 20 worst endpoints
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Setup at SS
     - Hold at FF
     - Cause where over 5 ps
   * - ``dde_bank``
     - 5.5 ps (6 of 20 over 5 ps)
     - 0.9 ps
     - ports from ``buf_write_data``, whose budgets the flow counts from
       ``u_index.idx_rsp_block[1]`` and sign-off from
       ``u_index.rmw_tag[11]``, two registers near the mean clock
   * - ``dde_verify``
     - 5.4 ps (1 of 20)
     - 1.1 ps
     - ``rdata_q[109]`` from ``rb_rdata``, a read-back input, where the
       flow reads less slack than sign-off
   * - ``dde_top``
     - 6.0 ps (3 of 20)
     - 1.9 ps
     - three ``rb_rdata`` inputs of ``u_verify``, where the flow reads
       more slack than sign-off, as on release 1.1's top (run record Top
       timing correlation: sign-off's extraction lumps a straight M7 run
       into one resistor)

CI
--

``.ci/run`` in a clean clone of ee7feb6 with an empty HOME passed 22 of 23
steps in about 12 minutes, alongside the release run. The budget check
failed, as above. In a clean clone of 632e3c0, which lists the 13 ports in
``signoff/pending`` and builds the same layouts, it passed all 23 steps in
9 minutes, the budget check with 13 ports pending::

    budgets: 59 ports, 0 over their budgets, 13 more pending, 0 without a budget
    budgets: PASS with 13 ports pending in signoff/pending

A clean clone of ba18887, before the floorplan check knew
the bank's clock pin and the spare flops, failed that check on every level
as well.

What failed or stays open
-------------------------

* The top's whole run of the first pass, for lack of disk space.
* The floorplan check of b92de32 (see the README's open items).
* The clock check and the budget check, on the top's insertion and spread
  and on 13 ports (run records Port budgets and Inside corner congestion,
  README). Since 632e3c0 both pass with those misses listed in
  ``signoff/pending``. No whole sign-off pass was run on 632e3c0 itself;
  its verdicts rest on the byte-identical layouts of ee7feb6's release run.


Second build, not adopted
-------------------------

CI failed on the first build's budget check. A second build (commit
981306e) had the top's route and ECO stages time setup at SS against
budget-bound partition views, wrote verify's budgets once more, made the
top's clock tree SLVT with a 15 ps leaf lead, and gave the top's far spare
flops clock buffers of their own (run record Port budgets, trial 9). Its
bank is the first build's, byte for byte. ``make signoff`` in a clean clone
of 981306e built the partitions in 93 s and the top in 438 s, whose DEF
files repeat the trial's byte for byte, and judged every level::

    dde_bank SIGNOFF PASS dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (1593 s)
    dde_verify SIGNOFF PASS dde_verify: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (1399 s)
    dde_top  SIGNOFF FAIL dde_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record (exit 1) (2595 s)

The top's failed items::

    clocks      0.046215 ns (at most 0.037035), u_pass.pass_tdata[11]$_DFFE_PP_/CLK at 0.3602, mean 0.314; 21 of 810 port registers over
    clocks      160.11 ps (at most 60), spare_g25_flop_0/CLK; 8 of 11259 pins over
    electrical  1 pins over; worst rebuffer5490/A 0.3268 ns (at most 0.32)

The SLVT tree brought the registers' mean to 314 ps, while the gated
registers of the pass-through port, behind LVT gates, stayed near 360 ps.
One ``BUFx12f`` beside each far spare flop's feeding driver drives up to
260 um of wire to its flop. The top's setup at SS came to +13.8 ps, under
the 25 ps target, on ``rb_rdata[199]`` into ``u_verify``, a read-back
input that has no budget entry (design review DR-45). Hold at FF was
+9.1 ps, the static drop 1.11%, and the workload's power at TT 208.31 mW.
Every own check passed but the clock check, which missed release 1.0's
clock power (9.634 mW against 8.742 mW). CI (``.ci/run`` in a clean clone
of 981306e with an empty HOME) passed all 23 steps in 10 minutes.

An ECO-only trial on that build (not committed) put repeaters every 90 um
on the far spare flops' wires and made the gates of late port registers
SLVT. Its flow read the worst port register 32.4 ps after the mean
(against 40.4 ps for the judged build, whose sign-off read 46.2 ps), one
spare flop's edge at 77.9 ps at SS and the latest spare flop at 422.7 ps,
so it was not judged. The release keeps the first build, whose every
level signs off, and lists the 13 ports over their budgets and the top's
two clock targets in ``signoff/pending``.

