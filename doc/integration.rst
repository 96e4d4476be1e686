Trochus-DDE integration notes
=============================

Trochus-DDE is delivered as one hard macro, ``dde_top``, built from four
instances of the hardened index bank ``dde_bank`` and one hardened
``dde_verify``. It is an L-shaped block of 520.02 x 599.13 um whose
north-east notch holds the DRAM controller. You connect it by its ports as specified in
the Trochus-DDE interface specification. The floorplan, clocking and power of
the engine are described in the Trochus-DDE design specification.


Views
-----

Every level is handed over with the same set of views. ``make views``
writes them under ``build/views/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - View
     - Contents
   * - GDS
     - layout of the level, the top merged with its partitions
   * - LEF
     - abstract with pins, supply straps and routing blockages
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF) in functional mode
   * - netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - parasitics extracted from the routed layout, per corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The partitions' views are for the top assembly. For chip integration you
take those of ``dde_top``. The SRAM timing inside every view rests on the
typical-only model of ``fakeram_256x128``, so the Liberty figures of the
SRAM paths are estimates.


Port budgets of the partitions
------------------------------

A budget is the input or output delay at a partition pin, counted from the
mean clock arrival of the partition's own registers, in functional mode.
Every partition input goes straight into a flop and every output comes
straight from a flop, so the partition side of each path is short.

The first budgets split the cycle evenly, 370 ps on each side of every port.
Once the top had routed, flat timing of the assembled engine (``make
flat-timing``) measured the time that the top takes outside each partition
port at SS: for an input, the arrival at the pin after the partition's mean
register clock, and for an output, what is left of the period after the
pin, less the slack of the flat path. ``flow/budgets.py`` rounds each figure
up to 10 ps and writes it into ``constraints/<partition>_budgets.sdc`` and
``signoff/<partition>.budgets.toml``, which the partitions' constraints and
sign-off configurations read. The scan ports keep 370 ps in functional mode,
and 2.0 ns in scan shift.

.. list-table:: Rebudgeted ports, the largest changes
   :header-rows: 1
   :widths: 34 16 16 34

   * - Port
     - First budget
     - Budget
     - Why
   * - ``dde_bank`` ``buf_write_data``
     - 370 ps
     - 430 ps
     - the east arm's shared write bus crosses ``u_bank3`` to ``u_bank2``
   * - ``dde_verify`` ``rb_r*``
     - 410 ps
     - 490 ps
     - 370 ps at the top port and 121 ps of the top's buffers and wire
   * - ``dde_verify`` ``rb_ar*``
     - 340 ps
     - 420 ps
     - 300 ps at the top port and the same wire
   * - ``dde_verify`` ``idx_rsp_block``
     - 370 ps
     - 420 ps
     - the router's response register lies near C
   * - ``dde_verify`` ``blk_*``, ``pt_done_*``
     - 370 ps
     - 100 to 200 ps
     - the ingest and pass-through registers lie beside ``u_verify``

The budgets in force come from flat timing of the top of commit a8de154.
Flat timing of the final layouts (``make flat-timing`` on commit 691038d)
gives every path through a partition port a positive slack at SS and FF in
both modes: the worst setup across a port is +44.4 ps (``u_bank2``
``buf_write_data``) and the worst hold +25.0 ps (``u_bank0``
``buf_read_data``). Budgets written again from that run would move up to
150 ps (``dde_verify`` ``idx_req_tag`` 210 to 360 ps, whose flat path has
203 ps of slack). A trial build with them gave the bank +54.6 ps and verify
+42.7 ps of setup in the flow, and the top +1.9 ps instead of +33.1 ps,
on the ingest logic and the pass-through outputs, which cross no partition
port; the top's placement had moved with the partitions' new views. The
trial was not adopted, since the flat slack across every port is positive
with the budgets in force.

The read-back ports pass straight from the top's ports to ``u_verify``, so
flat timing, which leaves the top's ports to the top's sign-off, does not
measure them. Their budgets are set in ``constraints/dde_verify.sdc`` from
the top's routed path instead.


Pin orders
----------

``dde_bank``
~~~~~~~~~~~~

Every port of the bank sits on its port edge, gathered at one end of it. In
orientation N the port edge is the south edge and the pins lie at its east
end, so they face the inside corner in both arms (the east arm's banks are
placed in R180). From the corner end the order is:

1. ``buf_read_data[255:0]`` and ``buf_read_valid``,
2. ``buf_write_data[255:0]``, ``buf_row``, ``buf_write`` and ``buf_valid``,
3. ``idx_req_*``, then ``idx_rsp_*`` and ``idx_ready``,
4. ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``.

The buffer pins come first because the two buffer SRAM pairs stand at this
end of the bank, and the write bus that an arm's banks share reaches both
banks at the same x. The pins are on M3 and M5.

``dde_verify``
~~~~~~~~~~~~~~

The ``rb_`` pins sit at the north-east corner, on the east half of the north
edge and the north half of the east edge, facing the notch and the top's
``rb_`` pins next to the inside corner. The top connects them without
registers. The ``cmp_rd_*``, ``buf_cmp_bank``, ``idx_req_*`` and
``idx_rsp_*`` pins fill the rest of the north and east edges, facing the
crossbar and router. The ``alloc_*``, ``blk_*``, ``pt_*``, ``plc_*``,
``res_*``, ``cfg_cache_base``, ``idle``, ``clk``, ``rst_n`` and scan pins are
on the west and south edges, facing the top logic in the elbow.


Clock and reset hookup
----------------------

Drive ``clk`` at 1.35 GHz and ``axil_clk`` from a divide-by-2 of the same
clock, with every rising edge of ``axil_clk`` within 50 ps of the matching
``clk`` edge at the engine's ports. Inside the engine both trees are built to
one insertion delay, which the timing views include.

``rst_n`` and ``axil_rst_n`` are active low and can be asserted without
regard to the clocks. Keep both clocks running while either reset is
asserted, and hold each for at least its minimum length. Reset the ingest
source, the FTL and the read port of the DRAM controller together with
``rst_n``.

Inside the engine the top synchronizes each reset on its own clock and
drives the ``rst_n`` pin of every partition through the same two pipeline
registers. A partition's ``rst_n`` is synchronous to ``clk`` and is timed as
an ordinary input.


Scan hookup
-----------

Connect ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` to the chip's
scan controller. In shift both clocks run at 5 ns with ``scan_en`` high. In
functional mode tie ``scan_en`` low through the test controller. Each of the
eight chains runs through all five partitions and the top's own segment. The
chain lengths are reported by the scan step of the flow (planned).


Power hookup
------------

The engine's supply grid is on M8 and M9 over the whole L. Connect the
chip's VDD and VSS to its M9 straps. Under the top grid each ``dde_bank``
exposes its supply straps on M6 and ``dde_verify`` on M5, and the top reaches
them through via stacks. The static IR drop is budgeted as 2% in the top grid
and 1% in each partition, so the chip grid must deliver the supply at the
engine's M9 straps within its own budget.


Rebuilding
----------

The Makefile is intended to provide these targets, each run from the root
of a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 18 60

   * - Target
     - Result
   * - ``make synth``
     - synthesis of every level, with scan
   * - ``make place``
     - floorplan, macro and pin placement, power grid and placement
   * - ``make route``
     - clock tree and routing of every level, partitions first
   * - ``make signoff``
     - every level rebuilt to GDS and signed off, with the project's own
       checks
   * - ``make views``
     - the views listed under `Views`_ for every level

All outputs go under ``build/``. None of these targets has been run yet.
