Verify partition sign-off
=========================

The whole sign-off ran on the final layout of ``dde_verify``, on 4 cores.
``build/signoff_verify_r2`` judged the layout built for the first port
budgets, which split the cycle evenly at every port.
``build/signoff_verify_r4`` judged the layout rebuilt for the budgets that
flat timing of the assembled engine gave, and wrote its figures to
runs/signoff.csv. Every layout check passed in both, DRC and LVS among them,
which had not been run on this partition before. The mutant check and branch
coverage fail on the top testbench and stand in signoff/pending. Gate-level
simulation failed in the first run on the RTL's assertions, which are now
armed only after a reset, and passed in the second.

GDS and database
----------------

A first run of DRC and LVS failed on every cell and wire::

    fail gds/wires: 753497 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 245505 cells differ between the GDS and the database

The layout had been rebuilt while the GDS stayed from the build before, so
the two described different layouts. The GDS was streamed again from the
final DEF, and both checks then passed, with 16,835 markers in the ten rules
that stock blocks break too.

Hold at FF
----------

The flow repairs hold with 10 ps of margin. On the first budgets sign-off
read 9.7 ps at FF in both modes, on a scan shift between two entries of the
compare unit's skid buffer::

    Startpoint: u_compare.skid_data[9][43]$_DFFE_PP_
    Endpoint: u_compare.skid_data[12][43]$_DFFE_PP_

On the layout for the new budgets it reads 9.6 ps in both modes. Flat timing at the
top reads hold inside a block 4 to 6 ps worse, which leaves at least
3.6 ps here.

Structure
---------

The structure check found 13 constant outputs (``rb_arlen``,
``rb_arsize``, ``rb_arburst``) and 10 unread inputs (``blk_beats``,
``idx_rsp_ecc``). The burst fields are fixed for every read-back, the beat
count is read only by an assertion, and the banks' correction flags are
counted at the top. The configuration now lists them with these reasons,
and the check passes.

Power, IR drop and views
------------------------

The partition has no SRAM. The workload gives 18.1 mW, and the static drop
is 0.44% of the supply (3.10 mV), with the 18 M5 pin shapes of each net as
its sources. A floorplan of the top on the new views lays 324 vias from its
M6 straps onto the M5 pins and finds every supply shape connected. The LEF
has its signal pins on M4 and M5, VDD and VSS on M5, and obstructions on M1
to M5 only, so the top keeps M6 and M7 over the partition.

The insertion delay of ``clk`` at the 11,313 register clock pins of the
current layout is the mean and the range with the 5% derates. The Liberty
view gives the underated range as its clock tree paths.

========= ========== ================== =============================
Corner    Mean       Derated range      Liberty clock tree path
========= ========== ================== =============================
slow      196.6 ps   173.5 to 222.6 ps  182.7 to 212.0 ps
typical   150.0 ps   131.6 to 172.2 ps  138.5 to 164.0 ps
fast      124.0 ps   107.1 to 144.2 ps  112.7 to 137.3 ps
========= ========== ================== =============================

Sign-off reads a mean of 204.3 ps at SS and 128.1 ps at FF,
because its constraints drive the clock port from a BUFx4.

Results
-------

=============================== =========== ============= =============
Item                            Earlier run First budgets New budgets
=============================== =========== ============= =============
hold at FF (ps)                 9.3         9.7           9.6
setup at SS (ps)                94.6        105.2         25.5
IR drop                         0.39%       0.38%         0.44%
DRC                             not run     passed        passed
LVS                             not run     passed        passed
router violations               0           0             0
=============================== =========== ============= =============

The new budgets give the read-back data 490 ps outside, against 410 ps
before, which costs setup inside.

Open
----

The mutant check caught 12 of 30 (40.0%, against at least 85%) and 10 of 20
control mutants (50%, against 70%). Branch coverage reaches 87.8% (259 of
295, against at least 90%), and 10 of the misses lie in the SEC-DED coder's
constant functions. Both stand in signoff/pending. The DRC deck ran on 36 of
the die's 100 windows, with 16,678 markers in the stock rules.

Mutants and coverage with every testbench run
---------------------------------------------

The partition's design description first gave its bench only the workload
run. With all twelve runs, a run of the mutant and coverage checks alone
(``build/signoff_verify_mut``) on the same sources met coverage and caught
20 of 30 mutants (66.7%, against at least 85%) and 11 of 20 control mutants
(55%, against at least 70%)::

    fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

The survivors lie in the hold and re-probe order between particular pairs
of slots, the scheduler's arrival order and the outcome unit's framing and
release state. The twelve runs do not reach every pair of slots there, so
better tests are open, and ``signoff/pending`` lists the figure. The whole
run on the final layout was not repeated with all twelve runs.


Release run at 78a9a58
----------------------

``make signoff`` in a clean clone of commit 78a9a58 with an empty build/
(``--record``, 4 jobs)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_verify: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked limits
beside it; ``signoff run signoff/dde_verify.toml --only lock`` in the working
checkout passed.

Release 1.0 runs at 8b5b26e
---------------------------

Verify's layout at 8b5b26e is byte for byte that of 78a9a58. ``make
signoff`` in a clean clone of 8b5b26e judged it with SIGNOFF PASS (26
passed, 1,682 s, ``--record``), and ``make release`` judged the same build
with the release bars against that record (``--release``, 1,594 s)::

    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dde_verify: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures equal those above: setup +39.6 ps at SS, hold +9.3 ps at FF,
worst slew 214.1 ps, static drop 0.26% on VDD and 0.28% on VSS, 28 of 30
and 18 of 20 mutants with the testbench of 8b5b26e, and 95.5% of lines and
96.3% of branches.
