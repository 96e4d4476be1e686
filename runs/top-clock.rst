Top clock distribution
======================

Release 1.1 replaces the top's stock clock tree with a distribution
designed from the floorplan, as the Trochus-DDE design specification
describes in section Top clock distribution. Fixed ``BUFx16f`` buffers
carry ``clk`` from its port, moved to 224.8 um on the west edge, to a
junction west of ``u_verify`` and on to each partition clock pin and to
four taps. The tree builder builds only the taps' leaf trees, and delay
cells balance the taps, the ``axil_clk`` twin and the partitions, first on
global routes and again on extracted wires.

Every figure below is from the clock check (``make check-clock``) unless
it says otherwise. Release 1.0's figures are from the check run on the
release 1.0 layout (commit 8b5b26e). Release 1.1's are from the layout
that ``make`` built at commit 16235f6 at 4 threads: attempt 13's, whose
ECO stage also splits the slow wires of hold buffers and puts a buffer
under one slow gate. Attempt 13 built at 8 threads and at 4 gave the same
layout. Insertion counts from the clock port, the least on the early
arrival and the most on the late one, both with the 5% derate, and a
partition's registers through its pin and its view.

Before and after
----------------

.. list-table:: Release 1.0 against release 1.1 at SS, functional mode
   :header-rows: 1
   :widths: 40 26 26

   * - Figure
     - 1.0 (8b5b26e)
     - 1.1 (16235f6)
   * - top's ``clk`` registers, least / mean / most
     - 458.3 / 516.3 / 654.3 ps
     - 265.1 / 338.6 / 384.8 ps
   * - their spread
     - 196.0 ps
     - 119.7 ps
   * - top's ``axil_clk`` registers, least / most
     - 517.9 / 587.3 ps
     - 306.4 / 356.8 ps
   * - ``u_bank0`` pin; registers
     - 310.0-351.3; 442.4-558.2 ps
     - 170.4-198.8; 302.8-405.7 ps
   * - ``u_bank1`` pin; registers
     - 327.7-371.1; 461.6-579.3 ps
     - 177.5-207.3; 306.4-410.6 ps
   * - ``u_bank2`` pin; registers
     - 384.3-433.9; 516.8-641.0 ps
     - 176.6-205.8; 305.3-409.1 ps
   * - ``u_bank3`` pin; registers
     - 312.2-353.6; 445.6-561.3 ps
     - 186.3-216.1; 322.7-426.8 ps
   * - ``u_verify`` pin; registers
     - 275.6-312.1; 462.8-531.9 ps
     - 131.7-154.5; 318.0-373.4 ps
   * - latest register of the engine
     - 654.3 ps (top)
     - 426.8 ps (``u_bank3``)
   * - skew across each boundary, bank0 to bank3, verify
     - 121.8, 107.0, 182.7, 208.7, 106.6 ps
     - 107.3, 109.1, 112.7, 130.0, 77.2 ps
   * - levels to the top's ``clk`` registers
     - 13 to 16
     - 7 to 10 (9 for 10,435 of 11,142 pins)
   * - levels to the partition pins
     - 7 to 9
     - 3 to 4
   * - levels to the ``axil_clk`` registers
     - 22 (18 delay buffers at the port)
     - 10
   * - clock buffers and inverters at the top
     - 563 (117.6 um\ :sup:`2`)
     - 334 (80.4 um\ :sup:`2`)
   * - clock power at TT, clock group of the top
     - 8.742 mW of 50.178 mW
     - 8.032 mW of 50.100 mW
   * - flat timing, setup at SS / hold at FF
     - +30.8 / +10.1 ps
     - +32.1 / +10.1 ps

The clock power is read with ``set_power_activity -input -activity 0.1
-duty 0.5`` in both releases. The 750 clock gates are the same in both and
counted apart. The top's flow reads +41.6 ps of setup and +10.6 ps of hold
after its ECO stage. Flat timing is ``make flat-timing`` on the same
layouts.

The top's registers now sit 60 to 120 ps before the partitions' latest
registers rather than up to 80 ps after them, and the skew across the
boundaries fell on every partition. The clock gates still see the clock
one gate delay before their registers (298.3 ps mean at the gates against
338.5 ps at the registers).

Estimate against the built trunk
--------------------------------

The plan's estimate is nominal and the check's figures are derated, so
the estimate is compared with the late pin arrival less 5%.

.. list-table:: Partition clock pins at SS
   :header-rows: 1
   :widths: 24 18 18 18

   * - Pin
     - Estimate
     - Built, late
     - Built, nominal
   * - ``u_verify/clk``
     - 115 ps
     - 154.5 ps, two delay cells
     - 147 ps
   * - ``u_bank0/clk``
     - 157 ps
     - 198.8 ps, one delay cell
     - 189 ps
   * - ``u_bank1/clk``
     - 197 ps
     - 207.3 ps
     - 197 ps
   * - ``u_bank2/clk``
     - 206 ps
     - 205.8 ps
     - 196 ps
   * - ``u_bank3/clk``
     - 164 ps
     - 216.1 ps
     - 206 ps

Less its delay cells (about 26 ps each), every pin lies within 10 ps of
the estimate but ``u_bank3/clk``, which comes 42 ps late. Its wire passes
the strip's mouth, where the east arm's link nets leave it only the
detours.

Attempts
--------

Each attempt ran the clock tree, route, fill and ECO stages on the same
placement, unless it says otherwise, and was judged by the clock check or,
before the check existed, by timing sessions on the routed layout.
Attempt 14 was judged on the route stage's balance figures.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Change
     - Result
   * - 1
     - First script, on release 1.0's placement with the ports at 119 um.
     - Tap means 487 to 508 ps at the clock tree stage. ``u_bank1/clk``
       343 ps. Balance cells up to the limit of 8 at two taps.
   * - 2
     - Ports at 224.8 um. All 744 gated nets listed for the tree builder.
     - One buffer under every gate. Tap means 462 to 471 ps, ``u_bank1``
       at 272 ps. The strip's leaf buffers legalized up to 50 um outside
       its fence.
   * - 3
     - Trees only under gates over 40 um, leaf buffers pulled into the
       fence, taps at the branch ends, balance on global routes.
     - Tap means 280 to 403 ps on global routes. The strip's branch
       routed round the mouth in 400 um with a 258 ps edge.
   * - 4
     - One buffer under each wide gate, east branch repeated over verify,
       clusters up to 80 um.
     - Routed: top's registers 346 to 457 ps, ``u_bank3`` 221 ps.
   * - 5
     - Balance again on extracted wires in the route stage.
     - Clock check passed at SS: top 290.7 to 408.1 ps, partitions up to
       407.6 ps, 336 buffers, 8.011 mW. The read-back ports into an early
       ``u_verify`` left +5.5 ps of setup.
   * - 6
     - Default cluster width, bank3's pin and the strip's tap on one net.
     - Top's registers 370 to 431 ps, edge of 155 ps at ``u_bank3/clk``.
   * - 7
     - Tree balanced at the gates, not at their registers.
     - Strip tap's own mean 434 ps on extracted wires, skew up to 160 ps
       within a leaf tree. Taken back.
   * - 8
     - Partitions delayed to the top's mean.
     - ``u_bank0`` 426.8 ps, ``u_bank3`` 429.7 ps, ``u_verify`` 420.4 ps.
   * - 9
     - Partition delay capped at 415 ps, bank3's driver beside the repeater
       over verify.
     - Edge of 252 ps at ``u_bank3/clk``, strip tap 407 ps.
   * - 10
     - Bank3's pin driven from the channel below it across the bank on M7,
       strip tap at the mouth.
     - Strip tap down to 353 ps. ``u_bank3`` 454.3 ps, its pin 240 ps.
   * - 11
     - Bank3's driver inside the mouth, on the strip tap's branch.
     - Top 274.6 to 391.3 ps. ``u_bank3`` 429.2 ps.
   * - 12
     - Bank3's driver on the east branch's first run.
     - Strip tap 390 ps, top's registers up to 420.3 ps, ``u_bank3``
       479.5 ps.
   * - 13
     - Bank3's driver at the end of a branch of its own from the junction.
     - Top 269.0 to 384.9 ps, spread 115.8 ps. ``u_bank3`` 426.5 ps, the
       others at most 410.4 ps. Kept. Sign-off then read two slow data pins
       behind hold buffers and two slow clock pins behind a gate, which the
       ECO now mends: top 265.1 to 384.8 ps, ``u_bank3`` 426.8 ps.
   * - 14
     - Attempt 13 with ``BUFx24`` for bank3's two branch buffers.
     - Bank3's own mean 395.0 ps on extracted wires against 382.5 ps, and
       the strip tap 372.5 ps against 362.4 ps: slower. Taken back.

Attempts 8 and 10 to 14 each tried another way to bank3's pin. None
brought its latest register under 420 ps: the best, attempt 13, reads
426.8 ps on the final layout. The item stands in the project's pending list under
``clock-insertion-u_bank3``. The bank's own tree spreads its registers
over 74 ps behind the pin, and closing the last 6.8 ps would take either a
pin at or under 209 ps, which the mouth did not allow, or a shorter tree
inside the bank.

Report lines
------------

From ``make check-clock`` on the layout of 16235f6::

    func   SS      top registers clk        265.1   338.6   384.8   119.7
    func   SS      top registers axil_clk   306.4   332.5   356.8    50.3
    func   SS      u_bank3 registers        322.7           426.8   104.1
      clk      register  7 to 10, histogram 7:29,8:252,9:10435,10:427
      buffers     334    80.438 um2
    clock: power at TT in func, clock group 8.032 mW of 50.100 mW, activity input 0.1 duty 0.5
    clock: PASS with 1 pending targets

From the route stage's balance on extracted wires::

    clock balance on extracted wires: clock_tap_north own mean 340.4 ps, 1 delay cells, 2 before
    clock balance on extracted wires: clock_tap_strip own mean 362.4 ps, 0 delay cells, 0 before
    clock balance on extracted wires: clock_tap_csr own mean 260.6 ps, 4 delay cells, 4 before
    clock balance on extracted wires: u_bank3 own mean 382.5 ps, 0 delay cells, 0 before

Sign-off
--------

A whole ``signoff run signoff/dde_top.toml -j 8`` on the working build of
16235f6 took 2,594 s. Its clock, slew, slack, DRC, LVS, drop and power
checks passed::

    PASS  electrical   13 of 13 items passed, 149 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  clocks       16 of 16 items passed, 593 s
    PASS  drc          3 of 3 items passed, 2594 s
    FAIL  levels       0 of 2 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL dde_top (not signed off): 28 passed; failed: levels, record

Setup at SS is +44.9 ps and hold at FF +10.0 ps, against +3.6 and +8.5 ps
in release 1.0. With whole runs of the bank (SIGNOFF PASS, 29 checks) and
verify (SIGNOFF PASS, 28) in the same build folder first, a second whole
run of the top with ``--record`` gave SIGNOFF PASS with 29 checks passed::

    PASS  ir           2 of 2 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 2573 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop is 1.08% on VDD and 0.92% on VSS, at the partitions' supply pins,
its power 199.3 mW (release 1.0: 198.6 mW), the clock group's 6.06 mW in
sign-off's own count (6.61 mW), and the slowest register clock edge
51.4 ps at TT. In the first run the levels check had found no whole run
of the partitions in the build folder, and without them the power check
left out the partitions' power (31.1 mW), and the record check compared
with release 1.0's figures. A run before the last ECO change had failed
electrical (two data pins at 344 ps behind hold buffers) and clocks (two
clock pins at 63 ps at TT behind a gate), which the ECO now mends.

Not done
--------

``make signoff`` and ``make release`` of release 1.1 ran afterwards in a
clean clone of 29e7871 (run record Release 1.1 runs). Its build repeated
this layout's ``eco.def`` and the clock check's figures above. The bank's
own tree was not shortened, since the
partitions' layouts are unchanged in this release. The estimate's leaf
model was dropped rather than calibrated.
