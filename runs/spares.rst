Spare cells
===========

The spare groups were built into every level with ``make gds-dde_bank
views-dde_bank``, ``make gds-dde_verify views-dde_verify`` and ``make
gds-dde_top`` at commit b1d7ebd. The figures before come from the same
targets at commit c45f636, which has no spares. The floorplan placed 3
groups in each bank, 4 in ``dde_verify`` and 27 at the top, every one from
the grid, so none had to be added for reach.

Scan chains
-----------

The chains keep their count and lengths at every level, since the spare
flops are left out of the stitching.

.. list-table:: Flops per chain, place stage logs
   :header-rows: 1
   :widths: 20 30 30

   * - Level
     - Before
     - After
   * - ``dde_bank``
     - 754 and 755, 6,036 flops
     - 754 and 755, 6,036 flops
   * - ``dde_verify``
     - 1,414 (chain 7 1,415), 11,313 flops
     - 1,414 (chain 7 1,415), 11,313 flops
   * - ``dde_top``
     - 1,403 to 1,404, 11,231 flops
     - 1,403 to 1,404, 11,231 flops

Timing
------

.. list-table:: ECO stage summaries (``reports/eco_summary.txt``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - ``dde_bank``
     - +32.1 ps
     - +5.0 ps
     - +12.9 ps
     - +12.9 ps
   * - ``dde_verify``
     - +41.2 ps
     - +33.1 ps
     - +10.1 ps
     - +10.0 ps
   * - ``dde_top``
     - +31.7 ps
     - -48.2 ps
     - +11.1 ps
     - +10.4 ps

The bank's final stage reads +65.0 ps against +65.3 ps. Its clock tree
came out longer with the three spare flops among the sinks (latest register
246.3 ps against 208.2 ps in ``final_skew.rpt``), and the ECO stage's
clock leaf splits then cost setup down to +5.0 ps. The bank's slow view
gives a register insertion of 122.6 to 243.6 ps, against 117.7 to 208.3 ps.

The top fails setup by 48.2 ps on the read-back ports (``u_verify/rb_rresp``,
``rb_arvalid``, ``rb_araddr``), which count from the mean clock arrival.
The top's clock script sorts every load of ``clk`` into its taps, and the
spare flops of the strip, up to x = 477 um, widened the strip tap's leaf
tree. Its mean went from 362.7 to 467.7 ps on the extracted wires, and the
balance then delayed the other taps towards it (``clock_tap_north`` 1 to 4
delay cells, ``clock_tap_csr`` 3 to 8). Spare flops at the top must stay
out of that sort, or hang on the nearest leaf once the tree is built.

Checks
------

``make check-layout-dde_top``, and ``tests/check_layout.py`` with ``make
check-spares`` on both partitions, passed. The spare check passed on the
place, final and ECO DEFs of every level (farthest row point 60.3 um in the
bank, 45.4 um in ``dde_verify``, 81.0 um at the top). ``make equiv-dde_bank``,
``equiv-final-dde_bank``, ``equiv-dde_verify`` and ``equiv-final-dde_verify``
found the netlists equivalent with the spares in. ``make check-flow`` passed
on both partitions, with no router marker.

A sign-off run of the bank (``signoff run signoff/dde_bank.toml``) failed
its parasitics check on the three tie nets, which had their tie cells'
names, as the ECO stage's notes warn. Commit c0f93d0 renames them
``spare_gNN_low``. That build, the top's equivalence and a whole sign-off
run with it were not finished here.

Release 2.0's layouts
---------------------

The spare flops now leave ``clk`` before a designed distribution sorts its
loads. In the bank they join the register net of the branch whose load is
nearest, and the tree builder makes their leaves with the registers (commit
07f2c6f). At the top they hang, once the tree stands, on the leaf of the
nearest register that no clock gate stands before (commit a853b70), with
stubs of up to 258.4 um where a group stands far from every register. The
stock tree of ``dde_verify`` takes them as they are.

.. list-table:: ECO stage summaries of the layouts of b92de32
   :header-rows: 1
   :widths: 20 20 20

   * - Level
     - Setup SS
     - Hold FF
   * - ``dde_bank``
     - +72.0 ps
     - +13.8 ps
   * - ``dde_verify``
     - +34.5 ps
     - +10.0 ps
   * - ``dde_top``
     - +37.3 ps
     - +10.1 ps

The spare check passed on the place, final and ECO DEFs of every level in
``make check-layout-LEVEL``, and the equivalence of each level's last
netlist passed with the spares in (``make equiv-final-LEVEL``). The leakage
that the spares add is in the design specification, section Spare cells.
The release run of release 2.0 gives the sign-off verdicts of these
layouts (run record Release 2.0 runs).

Not done: the spare flop's clock stub is not limited, and the layout check
does not read the spare flop's clock driver or its stub (design review
DR-31 and DR-37). Release 1.2's change was not worked through on the spares
(DR-32).

