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
