Index bank sign-off
===================

The whole sign-off ran three times on the final layout of ``dde_bank`` as
the committed flow builds it, with the macro power below in its
configuration, on 4 cores each. ``build/signoff_bank_r3`` and
``build/signoff_bank_r4`` judged the layout built for the first port budgets,
which split the cycle evenly at every port. ``build/signoff_bank_r5`` judged
the layout rebuilt for the budgets that flat timing of the assembled engine
gave, and wrote its figures to runs/signoff.csv. Every layout check passed
in all three. The mutant check fails on the top testbench, and stands in
signoff/pending. Gate-level simulation failed in the first two runs on the
RTL's assertions, which are now armed only after a reset, and passed in the
third. The layout was also rebuilt once after a change to the routing
script alone, and its final DEF came out identical.

Hold at FF
----------

An earlier run of the layout checks failed hold at FF by 0.9 ps in the
functional mode and by 4.3 ps in the shift mode::

    fail hold/func/FF: -0.000941 ns (at least 0), idx_req_tag[19] to u_index.request_tag[19]$_DFF_P_/D
    fail hold/shift/FF: -0.004285 ns (at least 0), scan_in[0] to u_index.row_data[98]$_DFF_P_/SI

Both are port paths. Their input delay counts from the register nearest the
mean clock arrival, and that register lay 40 ps ahead of the capturing flop
at FF. The layout was rebuilt with the routing script as committed, which
ends with a hold repair on the extracted wires at both corners and in both
modes, with 10 ps of margin. On the rebuilt layout the worst hold path was a
scan shift between two flops of the index pipeline, at 12.2 ps in both
modes::

    Startpoint: u_index.compare_hit[5]$_DFF_P_
    Endpoint: u_index.compare_hit[6]$_DFF_P_
                                        0.0122   slack (MET)

The flow's own final report gave 12.3 ps at FF for the same endpoint, so the
flow and sign-off agree. On the layout for the new budgets, hold at FF is
12.7 ps in the functional mode and 10.2 ps in the shift mode. Flat timing at
the top reads hold inside a block 4 to 6 ps worse, which leaves at least
4 ps.

SRAM power and IR drop
----------------------

Each 256x128 SRAM draws 5 mW at an access every cycle, scaled by its access
rate in the workload. The workload's activity gives the rate of each SRAM
from its chip enable and its gated clock.

============================= ================== ==============
SRAMs                         Access rate        Power each
============================= ================== ==============
buffer rank 0 (2)             29.9% of cycles    1.49 mW
buffer rank 1 (2)             20.2% of cycles    1.01 mW
index (8)                     1.6% of cycles     0.08 mW
============================= ================== ==============

The index rate includes the clear of all 256 rows after reset. One bank's
SRAMs draw 5.6 mW in all. The sign-off key for macro power takes one figure
for every instance of a macro, so the busiest SRAM's 1.5 mW is given to all
twelve. That overstates the index SRAMs, and it comes on top of the power
that the SRAM's Liberty states itself (6.1 mW), so the IR drop below is an
upper estimate::

    PASS  ir           2 of 2 items passed, 884 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    power_mw 37.84  macro_power_mw 24.15  ir_drop_pct 0.399  ir_drop_mv 2.795

Partition views
---------------

The views come from the final database, one session per corner, from the
constraints without port drivers. The insertion delay of ``clk`` at the
6,048 register clock pins of the current layout is the mean and the range
with the 5% derates. The Liberty view gives the underated range as its
clock tree paths.

========= ========== ================== =============================
Corner    Mean       Derated range      Liberty clock tree path
========= ========== ================== =============================
slow      169.7 ps   117.3 to 201.2 ps  123.4 to 191.6 ps
typical   129.1 ps   87.9 to 155.3 ps   92.6 to 147.9 ps
fast      106.7 ps   71.9 to 131.4 ps   75.7 to 125.2 ps
========= ========== ================== =============================

Sign-off reads a mean of 193.5 ps at SS and 117.0 ps at FF, because its
constraints drive ``clk`` from a BUFx4, which takes about 21 ps at SS into
the root buffer. At the top the pin is driven by the top's own tree. The LEF
has the 653 signal pins on M5, VDD and VSS on M6, and obstructions on M1 to
M6 over the whole outline. A floorplan of the top on these views lays 1,152
vias from its M7 straps onto each bank's M6 pins, and finds every supply
shape connected.

Results
-------

=============================== =========== ============= =============
Item                            Earlier run First budgets New budgets
=============================== =========== ============= =============
hold at FF, func (ps)           -0.9        12.2          12.7
hold at FF, shift (ps)          -4.3        12.2          10.2
setup at SS (ps)                76.3        83.1          46.6
power (mW)                      19.7        38.0          37.8
IR drop                         0.59%       0.48%         0.40%
DRC markers, stock rules only   29,612      30,303        29,504
router violations               0           0             0
=============================== =========== ============= =============

The earlier run gave no macro power, so its IR figure is not comparable.
The new budgets give the write data more time outside (430 ps) and most
control ports less, which costs setup inside. On the current layout the
clock skew is 29.7 ps, the clock slew 27.6 ps, the port skew 12.9 ps, and
the wire 373,478 um. The bench gives 128 cycles per block and read-backs of
1,500 cycles, with 94.1% of lines and 91.7% of branches covered.

Open
----

The mutant check caught 8 of 30 (26.7%, against at least 85%), and the
survivors lie in the index pipeline's correction, victim choice and touch
logic, where the top testbench's checks do not see the change. Its control
mutants pass at 90%. The DRC deck ran on 68 of the die's 338 windows.

Final run with every testbench run
----------------------------------

The partition's design description first gave its bench only the workload
run, so the mutants were judged by that run alone. With all twelve runs,
the whole sign-off in ``build/signoff/dde_bank`` (6 jobs), on the same
layout, caught 22 of 30 mutants and 18 of 20 control mutants, and passed
every other check but gate-level simulation::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=ecc: fails from seed1, seed2, seed3, ones: BENCH FAIL ecc: unexpected read-back of block number 0000100 (araddr 0004100000), after: [4369]
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL dde_bank (not signed off): 25 passed; failed: gatesim; open: mutants

The ecc run fails on both the synthesized and the final netlist, from every
start state, while it passes on the RTL, and the equivalence check proves
both netlists equal to the RTL. The bench's SRAM model finds the SRAM that a
fault targets by its instance name, which the netlist flattens into escaped
names. Dropping the backslashes and spaces from the name did not cure it in
a rerun of the synthesized netlist, so the cause is still open. The eight
surviving mutants lie in the SEC-DED decoders of single ways, the touch
target, the read-modify-write block of back-to-back requests and the clear
row counter. Both stand in ``signoff/pending``.


Release run at 78a9a58
----------------------

``make signoff`` in a clean clone of commit 78a9a58 with an empty build/
(``--record``, 4 jobs)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked limits
beside it; ``signoff run signoff/dde_bank.toml --only lock`` in the working
checkout passed.

Release 1.0 runs at 8b5b26e
---------------------------

The bank's layout at 8b5b26e is byte for byte that of 78a9a58. ``make
signoff`` in a clean clone of 8b5b26e judged it with SIGNOFF PASS (27
passed, 1,896 s, ``--record``), and ``make release`` judged the same build
with the release bars against that record (``--release``, 1,916 s)::

    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dde_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those above: setup +43.7 ps at SS, hold +12.8 ps at FF,
worst slew 307.4 ps, static drop 0.39% on VDD and 0.35% on VSS, 28 of 30
and 18 of 20 mutants, and 100% of lines and branches.
