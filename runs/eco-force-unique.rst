ECO: forced unique blocks
=========================

Release 1.2 adds ``CTRL.FORCE_UNIQUE`` to the released top as a functional
ECO (design specification, section ECO: forced unique blocks). The start is
release 1.1's top, built by make from the frozen RTL and scripts into
``build/dde_top/eco.def``. ``eco/eco.tcl`` makes the change on that
database, and the top's own timing ECO stage (``flow/eco.tcl``) then runs on
the result and finds nothing to mend. The partitions are release 1.1's, byte
for byte.

The sign-off figures here come from the release run of commit fb5d36d
(``make signoff`` in a clean clone). The flow's figures come from the
working build of this change, whose changed top (``eco.def``, SHA-256
4cd7d56e...) the release run built again byte for byte from the released
top (``eco.def``, SHA-256 8e5e6e3b..., release 1.1's byte for byte).

Patch
-----

``eco/rtl.patch`` changes three files of ``rtl/top``. ``csr.sv`` gets the
register, its write and its read-back, ``index_router.sv`` clears the hit on
its way into the corner registers, and ``dde_top.sv`` joins them::

    -      CTRL: read_value = {31'd0, enable};
    +      CTRL: read_value = {30'd0, force_unique, enable};
    ...
    +        force_unique <= write_data[1];
    ...
    +        corner_response[bank][RESPONSE_BITS-1] <= link_response[bank][RESPONSE_BITS-1] && !force_unique;

``eco/tb.patch`` adds the testbench and reference-model changes. make
applies both to copies under ``build/eco/src``, and synthesis of the patched
copy with ``tools/synth.tcl`` gives ``build/dde_top_eco/synth.v`` (25,025
cells against release 1.1's 25,012), the reference of the equivalence
proofs.

Change
------

The script locks every start cell, takes the fill out, and adds ten cells
by hand beside their loads: the register ``u_csr.force_unique$_DFFE_PP_``
beside ``u_csr.enable``, its ``AO32`` next-state gate and inverter, the
``NOR3`` and ``OR2`` of the CTRL read-back, a drive buffer, and one
``AND2`` ahead of each of the four hit registers at C. The start's cells
and nets are then kept from the repairs, so the electrical repair adds five
repeaters to the 492 um wire to C and the hold repair four hold buffers to
the register's data, and nothing else. The script takes up the wires of the
14 start nets that got new pins, routes them and the 19 new nets
incrementally, fills the rows again and routes in detail (no marker after
the first pass).

.. list-table:: Frozen check (release run of fb5d36d)
   :header-rows: 1
   :widths: 40 12 12

   * - Figure
     - Plan
     - Measured
   * - ``cells_added``
     - 19
     - 19
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 33
     - 33

Ports, pins, pin order, outline and placement show no change. The clock
tree shows one, the new register on the leaf ``clkbuf_leaf_11_clock_net_tap_csr``,
which the configuration's ``except`` names with its reason.

A comparison of the NETS sections of the start's and the changed top's DEF
finds 14 start nets changed and 19 new, and no other net. The router's
incremental route touched no net that the change did not. The 14 are the
enable's write select, kept-value select, reset branch and scan output,
write data bit 1, the two halves of the CTRL read decode, the data of
``u_csr.csr_rdata[1]``, the four hits, the register group's clock leaf and
its scan enable branch.

Global-route overflow
---------------------

The overflow of 238 that ``runs/runs.csv`` gives for release 1.1's top is
the sum of the 222 congestion markers of the route stage's incremental
global route after its repairs (``route_congestion_eco.rpt``). Later
incremental routes store no new marker and write those 222 again. Of the
222, 160 lie around C, from 215 to 285 um east and 250 to 330 um north,
where the strip, the corner registers and ``u_verify``'s north-east corner
meet, and 23 in the strip at 350 to 390 um east. The other 39 lie along
``u_verify``: a column at 144 to 166 um east and 71 to 135 um north, south
of it, and short runs along its north and east edges. The report gives them for all layers together: 168 horizontal and
54 vertical gcell edges. Release 1.0's
top gave 13, and the detailed route of 1.1 ends clean.

The change's hit masks stand in that area. Three of its nets cross gcells
that hold markers: the hits of banks 1 and 2 into their masks, on M2 and M3,
and the last repeater's net into the four masks, on M4 to M6. The change's
incremental global route stored no marker of its own, none of its 33 nets is
a source of the old markers, and the detailed route ended with none.

Timing
------

The table gives the worst endpoint of each check in the release runs of
release 1.1 (commit 29e7871, ``dde_top``) and of release 1.2 (commit
fb5d36d, ``dde_top_eco``).

.. list-table:: Sign-off slack, worst endpoint
   :header-rows: 1
   :widths: 30 18 18 34

   * - Check
     - Release 1.1
     - Changed top
     - Endpoint
   * - setup, func, SS
     - +44.9 ps
     - +44.9 ps
     - ``u_ingest.beat_data[6]`` from ``ingest_tdata[6]``
   * - hold, func, FF
     - +10.0 ps
     - +10.0 ps
     - ``u_crossbar.link_read_data[913]`` scan input
   * - setup, func, FF
     - +171.4 ps
     - +171.3 ps
     - ``u_verify/rb_rresp[0]``
   * - hold, func, SS
     - +26.0 ps
     - +26.0 ps
     - ``u_crossbar.arm_write_data[494]`` scan input
   * - setup, shift, SS
     - +1,984.8 ps
     - +1,984.8 ps
     - ``u_csr.csr_rdata[4]`` scan input
   * - hold, shift, FF
     - +10.0 ps
     - +10.0 ps
     - ``u_crossbar.link_read_data[913]`` scan input

The new paths have far more margin than the worst endpoints. The flow's
figures on the changed top (``eco_new_paths_*.rpt``, ``eco_scan_*.rpt``):

.. list-table:: New paths in the flow's timing
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Path
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - into the hit registers' D
     - +427.9 ps (from ``link_response``)
     - +154.7 ps (from the new register)
     - +22.5 ps
     - +35.4 ps
   * - new register to ``u_csr.csr_rdata[1]``
     - 
     - +275.4 ps
     - 
     - +59.5 ps
   * - write registers to the new register
     - 
     - +130.1 ps
     - 
     - +45.2 ps
   * - ``idx_rsp_hit`` into ``u_verify``
     - +210.1 ps
     - +210.1 ps
     - +88.4 ps
     - +88.4 ps
   * - scan hops of the new register, shift
     - 
     - +4,862.6 ps
     - 
     - +18.1 ps

Flat timing of the changed top with both partitions (``make
flat-timing-eco``) gives 346.3 ps from verify's mean register clock to
``u_verify/idx_rsp_hit`` at SS, as in release 1.1, with +209.9 ps of flat
slack.

Metal-only version
------------------

The base of release 1.1 has no spare cells, so this change needed new base
layers. A metal-only version would have needed spare cells already placed
and tied off in three places. At the register group it takes one spare scan
flop on a ``clk`` leaf of that group, with its scan enable tied to the tree
and its scan input ready to be cut into a chain, one ``AO32`` or two
``AOI22``, two inverters, a ``NOR3``, an ``OR2`` and four hold buffers. At
C it takes four ``AND2`` (or ``NAND2`` and inverter pairs) beside the
router's corner registers. Between them it takes three to five buffers of
``BUFx4`` strength along the row south of ``u_verify`` and past its east
edge. That is about 20 cells in three groups. A generic spare group (a scan
flop, four ``NAND2``, four ``NOR2``, two ``AOI22``, four inverters and two
buffers) every 100 um in the top's rows would have covered it.

What failed on the way
----------------------

* The first trial's testbench was the released one. Its csr run writes all
  ones to CTRL and expects 0x1 back, so it failed on the patched RTL in the
  bench, coverage, mutant and gate-simulation checks of a trial sign-off run
  (``CTRL upper bits: register 00 reads 00000002``). The patched testbench
  models the bit (design review DR-27).
* The first patched testbench added seven runs and watched the probe
  responses at the pins of ``u_verify``. The sign-off command's design check
  failed it (``bench/runs: 19 runs (at most 12)`` and ``bench/inside: 6
  places where the bench reaches inside the design``), and the bench did
  not build against the gate netlists. Its cases became phases of seven of
  the twelve released runs, judged at the ports, with the 20-cycle lag from
  a lone block's last beat to its probe response in the interface
  specification. ``runs/eco-bench-1.1.txt`` records the first bench on
  release 1.1, and ``runs/eco-bench-runs.txt`` the phases.
* The flow gate could not judge the changed top, because the change stage
  wrote its router report under a name the gate does not read. The stage
  now writes it as the route report, which repeated the layout byte for
  byte.
* The plan gave a functional path as the new register's scan hop and
  430 um for the wire to C (design review DR-30).
