Trochus-DDE own checks
======================

Trochus-DDE is built in three levels: four copies of ``dde_bank``, one
``dde_verify`` and the top ``dde_top`` on an L-shaped die. The sign-off
command judges each level alone. The team's own checks cover what it leaves
out: a gate on the flow's final layout of each level, the layout targets of
the specification, timing across the levels with extracted parasitics, the
equivalence of the last netlist of the flow, and three simulations of the
netlists (a scan shift through every chain, a
four-state reset from an unknown start, and both link latencies for every
bank). The scores that the sign-off command gives the top testbench are kept
here too.

Every check fails when a target is missed and when it cannot run, for
example on a missing file, a line that it cannot read or a missing section.
It never passes in silence. Each check has a bad input of its own in
``tests/cases/``, and ``make check-cases`` shows that every one of them
fails.


Layout targets
--------------

``make check-layout-LEVEL`` reads the last DEF of a level, after the ECO
stage (``build/LEVEL/eco.def``), with the kit's LEFs, and at the top the
partitions' LEF views. It is ``tests/check_layout.py``, which finds the level
from the DEF's design name.

.. list-table:: Layout targets
   :header-rows: 1
   :widths: 18 50 22

   * - Check
     - Measured as
     - Limit
   * - utilization
     - cells, taps and macros (partitions at their outline), without fill,
       over the core. The core is the die outline cut to the box around the
       rows and macros, so the top keeps its notch
     - partitions 60% to 78%, top 57% to 65%
   * - SLVT share
     - SLVT cells over all logic cells of the level, taps and fill left out
     - at most 35%
   * - channels
     - the gap between the two banks of each arm. Every other gap between
       facing partitions is printed
     - at most 12 um
   * - routing layers
     - the layers of every routed wire and pin, and of the supply grid,
       against ``[routing]`` of the level's limits file. A layout with no
       routed net fails
     - bank M1 to M6, verify M1 to M5, top signals to M7 and supply to M9

The utilization bands are those of the floorplan check
(``tests/check_floorplan.py``), which holds the placed database to 63% at the
start. The specification gives no limit after routing, so the same bands
apply.

.. list-table:: Layout results
   :header-rows: 1
   :widths: 22 16 12 16 24

   * - Layout
     - Utilization
     - SLVT
     - Channels
     - Layers
   * - ``dde_bank`` final
     - 64.7% of 32,643 um2
     - 0.8%
     - none
     - M1 to M6
   * - ``dde_verify`` final
     - 69.8% of 9,448 um2
     - 0.4%
     - none
     - M1 to M5
   * - ``dde_top`` routed
     - 63.4% of 241,497 um2
     - 11.3%
     - 11.88 and 11.88 um
     - signals M1 to M7, supply M1 to M9

The partition figures come from a CI run on a clean clone (commit
``d1c54ed``, with the CI steps of the next commit). The top has no final
layout yet, so its figures come from the script run by hand on the routed
top (``build/dde_top/route.def``). The gaps from ``u_verify`` to ``u_bank3``
(30.18 um) and to ``u_bank0`` (72.36 um) are printed and not judged.
Unrouted nets are not counted here, since the router and sign-off report
them.


Flow gate
---------

``make check-flow-LEVEL`` judges the last layout that the flow left in
``build/LEVEL/``, which is the ECO stage that the GDS is built from
(``FLOW_GATE_STAGE=final`` names the final stage instead). It builds
nothing, so CI runs it after ``gds-LEVEL`` in the same step.
``tests/flow_gate.tcl`` loads ``eco.odb`` with the flow's own procedures, so
the libraries of both corners, the constraints of both modes and the
propagated clocks are exactly those of the last stages. It then reads
``eco.spef`` and writes a plain report to ``build/gate/LEVEL.txt``.
``tests/check_flow.py`` judges that report. The session takes 4 s for a bank,
5 s for verify and 8 s for the top, with 4 threads.

.. list-table:: Items of the flow gate
   :header-rows: 1
   :widths: 16 50 24

   * - Item
     - Measured as
     - Fails when
   * - ``setup_func``, ``setup_shift``
     - worst setup slack of the mode at the slow corner, over every path
       group
     - below 0 ps
   * - ``hold_func``, ``hold_shift``
     - worst hold slack of the mode at the fast corner
     - below 0 ps
   * - ``unconstrained``
     - endpoints that ``check_setup -unconstrained_endpoints`` lists in every
       mode. An input port that drives nothing ends no path and is printed
       apart as an unread input
     - any
   * - ``unmatched``
     - warnings of the constraint reader for an object not found or a
       command that does nothing, collected in
       ``build/gate/LEVEL_unmatched.txt``
     - any
   * - ``unrouted``
     - signal nets with two or more pins and no wire
     - any
   * - ``supply``
     - supply pins of instances that are not on a supply net of their own
       kind (a power pin on the ground net counts)
     - any
   * - ``drc``
     - the router's markers, in the database's DRC category and in
       ``reports/route_drc.rpt`` of the route stage, with
       ``reports/eco_drc.rpt`` when the ECO stage routed after it
     - any in either

An endpoint counts only when no mode times it, because the functional mode
cuts the chain ends from ``scan_in`` that the shift mode times. In ``func``
the bank and verify leave the first scan input of each of their 8 chains
unconstrained. The top leaves one scan input and the first stages of both
reset synchronizers, which the functional mode bounds only by a maximum
delay from the unclocked reset ports. No endpoint is unconstrained in
``shift``. The 8 unread inputs of the top are the address and data bits
that the sign-off configuration lists as unread.

A miss fails unless ``signoff/pending`` has a row for it under the key
``flow_LEVEL_ITEM`` (``flow_dde_top_drc``, for example), which holds no
colon. A row with no miss under it is printed as a note. The judge fails
without a verdict when the report is missing, has a line that it cannot read, lacks an item, repeats
one, names another level or has no ``end`` line, which is the case when the
session stopped. A level with a shift constraint file
(``constraints/LEVEL_shift.sdc``) must report both modes.

.. list-table:: Flow gate on the current builds
   :header-rows: 1
   :widths: 14 14 14 14 14 12 12

   * - Level
     - Setup func
     - Hold func
     - Setup shift
     - Hold shift
     - Unread inputs
     - Other items
   * - ``dde_bank``
     - 74.8 ps
     - 12.8 ps
     - 2,722.5 ps
     - 12.8 ps
     - 0
     - 0
   * - ``dde_verify``
     - 41.2 ps
     - 10.1 ps
     - 2,726.9 ps
     - 10.1 ps
     - 0
     - 0
   * - ``dde_top``
     - 5.7 ps
     - 10.9 ps
     - 2,114.5 ps
     - 10.9 ps
     - 8
     - 0

The figures come from the ECO stage's layouts in ``build/`` when the gate
was added, and the final stage gives the same but for the bank's setup
(75.0 ps). Every level passes with no row in ``signoff/pending``. The router
left no marker at any level. The 22 M4 spacing markers of the top are found by the
DRC deck of the sign-off command in the GDS, not by the router, so the gate
does not see them. The top's worst hold (10.9 ps at ``u_crossbar``) is lower
than the 14.5 ps in the ECO stage's summary, whose per-corner lines take the
first path group and not the worst.


Flat timing
-----------

``make flat-timing`` times the whole engine flat: the top netlist and the
partitions' last netlists (``eco.v``) are linked as one design, the top's
SPEF is read, and every partition's SPEF is read with ``read_spef -path`` for
each of its instances. Each mode (``func`` and ``shift``) is timed at each
corner (SS and FF) in a session of its own, with the top's constraints of
that mode (``constraints/dde_top.sdc`` or ``dde_top_shift.sdc``), the kit's
LVT and SLVT libraries of the corner and propagated clocks. The script is
``flow/flat_timing.tcl`` and uses OpenROAD's commands alone. The inputs are
copied to ``build/dde_top/flat/inputs/`` first, with their sums in
``inputs.sha``, because the partitions can be rebuilt during a run.

The top is its ECO stage, else its final or routed stage. You can name
other files with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``, and other partition files
with ``FLAT_dde_bank`` and ``FLAT_dde_verify`` (a path without ``.v`` or
``.spef``).

For each corner and mode the session writes the worst setup and hold slack,
the total negative slack, and, for every port of every partition instance,
the worst setup and hold path through the port. The time at the partition's
edge is taken at the first pin inside the partition for an input and the last
one for an output. ``tests/flat_timing.py`` then judges the four summaries.
The check fails on negative setup or hold slack in any corner and mode, on a
net with loads that no SPEF reaches, and on a missing or unreadable summary.

.. list-table:: Outputs in ``build/dde_top/flat/``
   :header-rows: 1
   :widths: 28 50

   * - File
     - Holds
   * - ``MODE_CORNER.txt``
     - the session's summary
   * - ``MODE_CORNER.sdc``
     - the top's constraints as the session reads them
   * - ``MODE_CORNER_setup.rpt``, ``_hold.rpt``
     - the 10 worst paths of each path group
   * - ``MODE_CORNER_annotation.rpt``
     - every driver that no SPEF reached
   * - ``ports.txt``
     - the worst path through each partition port over all instances,
       corners and modes: slack, time at the edge, start and end. The port
       budgets of the partitions are rebudgeted from this table

In the functional mode the session cuts the partitions' ``scan_in`` and
``scan_out`` pins, as each partition's own functional constraints cut those
ports. Without the cuts the chain segments between partitions, which only
shift, are timed at the core clock. The top's own ports are timed with the
delays of the top's constraints, so the read-back paths from the top's
ports into ``u_verify`` and out of it are timed flat. Those delays count
from the mean clock arrival of the registers, and in the flat netlist that
mean would take in the partitions' registers as well, which moves the
reference register by up to 85 ps. The session therefore reads a copy of
the constraints (``MODE_CORNER.sdc``) in which each reference is the top
register whose clock arrival, midway between early and late, lies nearest
the mean of the top's own registers, as in the top's sign-off, where the
partitions are macros. The log names the register and the mean.

.. list-table:: Flat timing of release 2.1, in ps
   :header-rows: 1
   :widths: 12 12 14 14 14 14

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - SS
     - 55.5
     - 0.0
     - 26.2
     - 0.0
   * - func
     - FF
     - 176.7
     - 0.0
     - 9.9
     - 0.0
   * - shift
     - SS
     - 2,037.9
     - 0.0
     - 26.2
     - 0.0
   * - shift
     - FF
     - 2,158.6
     - 0.0
     - 9.9
     - 0.0

These figures come from ``make flat-timing`` on the layouts of release 2.1
(working build of commit 1bc643c, whose DEF files the release run repeats).
Every net with loads had parasitics. The worst setup through a partition
port is +65.2 ps (``u_verify/rb_araddr`` to the top's port at SS), and the
worst hold through one is +29.6 ps (``rb_rdata`` into ``u_verify`` at FF).

Flat timing leaves out signal integrity, the typical corner and the clock
slew limit.


Equivalence of the final netlists
---------------------------------

``make equiv-final-LEVEL`` proves the final netlist of a level
(``build/LEVEL/final.v``) equal to the RTL, with the same job as
``equiv-LEVEL`` on the placed netlist: ``scan_en`` held low and the scan
outputs taken off both sides. Fill and tap cells have no function and are
dropped from the copy that is proved.

.. list-table:: Equivalence results
   :header-rows: 1
   :widths: 24 30 14

   * - Level
     - Run
     - Result
   * - ``dde_bank``
     - CI on a clean clone, 8 s
     - equal
   * - ``dde_verify``
     - CI on a clean clone, 12 s
     - equal

At the top the five partition instances are black boxes on both sides,
because each partition's final netlist is proved on its own. The top has two
clocks, so its job lists ``clk`` and ``axil_clk`` and leaves glitches and
clock crossings unchecked. The top has no final netlist yet. Its routed
netlist (``build/dde_top/route.v``, copied in place of ``final.v``) was
proved equal in 30 s, with 5 boxes compared at their pins.

With ``scan_en`` held low the chains themselves are not proved, which the
scan shift covers.


Running the netlist simulations
-------------------------------

The targets are defined in ``tests/netlist.mk``. Each check takes the latest
netlist of a level from ``build/LEVEL/`` (``final.v``, then ``route.v``,
``cts.v`` and ``place.v``) unless you name one.

.. list-table:: Targets
   :header-rows: 1
   :widths: 24 50

   * - Target
     - Runs
   * - ``check-scan-LEVEL``
     - chain trace and scan shift on the layout netlist of ``dde_bank``,
       ``dde_verify`` or ``dde_top`` (with the partitions' netlists)
   * - ``check-x-LEVEL``
     - four-state reset on the RTL, on ``synth.v`` and on the layout netlist
   * - ``check-latency``
     - latency measurement on the top RTL, or on the netlists with
       ``LATENCY_SOURCE=netlist``
   * - ``check-latency-final``
     - latency measurement on the final netlists of all three levels
       (``LATENCY_FINAL_TOP`` names another top netlist)
   * - ``check-netlist``
     - all of the above

.. list-table:: Variables
   :header-rows: 1
   :widths: 26 50

   * - Variable
     - Meaning
   * - ``NETLIST_dde_bank``, ``NETLIST_dde_verify``, ``NETLIST_dde_top``
     - a netlist to use instead of the latest one
   * - ``NETLIST_LAYOUT_STAGES``
     - stages searched for the latest layout netlist, ``eco final route cts
       place``
   * - ``XCHECK_STAGES``
     - runs of ``check-x-LEVEL``, ``rtl synth layout``
   * - ``LATENCY_SOURCE``
     - ``rtl`` or ``netlist``. The top netlist may then be any stage from
       ``synth`` on, and the partitions are their layout netlists
   * - ``LATENCY_RTL``
     - the RTL files of the top, ``RTL_dde_top`` by default
   * - ``NETLIST_CLOCK_TO_Q``
     - output delay of the flop and latch models, 0.05 ns

Each check prints its progress and ends with a line such as
``check-x-dde_bank: 27 passed, 0 failed`` and the word ``PASS`` or ``FAIL``.
It exits non-zero on ``FAIL``. A missing netlist, a simulation that ends
without its count line and a simulation that exits non-zero count as
failures, never as passes. The logs are kept in ``build/netlist/TARGET/``.

The netlists run with the kit's cell models, renamed at run time from RVT to
LVT and SLVT in ``build/netlist/cells_L.v`` and ``cells_SL.v``, and with the
SRAM model ``tb/model/fakeram_256x128.sv``. The cells have no delays except
one of 50 ps at every flop and latch output. Without it, a flop whose clock
passes through more zero-delay buffers than its neighbour's can take the
neighbour's new value in the same edge. No timing is annotated, so setup and
hold are left to the static timing of the flow and of sign-off.


Scan shift
----------

``tests/scan/chains.py`` first traces every chain in the netlist. It follows
``scan_in[i]`` through buffers, inverters, lockup latches and, at the top,
the ``scan_in`` and ``scan_out`` pins of the partitions, and stops at
``scan_out[i]``. It gives the number of flops and the inversion parity of
each chain, and it reports a chain that breaks, forks or loops. Every
``SDFH`` flop inverts, because it has only ``QN``.

The testbench ``tests/scan/scan_tb.sv`` then holds ``scan_en`` high and runs
``clk`` and ``axil_clk`` at the shift period of 5 ns. It flushes every chain
with zeros and walks a one through it, which measures its length and parity.
These must equal the trace. It then shifts three patterns, each twice the
longest chain plus 32 bits long, and compares every bit that leaves the chain
with the bit shifted in one chain length earlier.

.. list-table:: Checks of each chain
   :header-rows: 1
   :widths: 20 56

   * - Check
     - Passes when
   * - flush
     - the output is known after the flush, and the walking one arrives after
       the traced number of flops with the traced parity
   * - alternating
     - ``1010...`` comes out intact, with neighbouring chains in opposite
       phase
   * - walking zero
     - a single zero in a field of ones comes out intact
   * - random
     - a pseudo-random stream, different on every chain, comes out intact

A level has 32 checks. A chain without a trace fails all four. This covers
the stitching, the scan enable of every flop, the test enable of every clock
gate and the lockup latches at zero skew. Capture, shift timing, chain
balance and fault coverage are not checked.


Four-state reset
----------------

A testbench for each level in ``tests/xcheck/`` starts the simulator with
every register and every SRAM word unknown and every input known. It holds
``rst_n`` low for 16 ``clk`` cycles, and at the top also ``axil_rst_n`` for 4
``axil_clk`` cycles, both from time 0. From then on it samples the control
outputs of the level in every cycle and counts any unknown bit as a failure.
Cycle *n* is the value after *n* rising edges of ``clk``.

.. list-table:: Control outputs
   :header-rows: 1
   :widths: 14 50 14

   * - Level
     - Outputs
     - Watched from
   * - ``dde_bank``
     - ``idx_ready``, ``idx_rsp_valid``, ``buf_read_valid``
     - cycle 4
   * - ``dde_verify``
     - ``alloc_valid``, ``cmp_rd_valid``, ``idx_req_valid``,
       ``pt_req_valid``, ``res_valid``, ``rb_arvalid``, ``rb_rready``,
       ``idle``
     - cycle 4
   * - ``dde_top``
     - ``ingest_tready``, ``pass_tvalid``, ``place_ready``, ``desc_valid``,
       ``rb_arvalid``, ``rb_rready``
     - cycle 4
   * - ``dde_top``
     - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``,
       ``csr_rvalid``
     - cycle 8 (4 ``axil_clk`` cycles)

These are the outputs that a partner acts on in any cycle, so an unknown
value there can start or lose a transfer. The interface specification wants
every valid and ready of the top low once ``rst_n`` has been low for 4
cycles and ``axil_rst_n`` for 4 ``axil_clk`` cycles, so the top check also
fails a cycle in which one of them is high while ``rst_n`` is low. Data
outputs are allowed to be unknown while their valid is low, so they are counted only in
cycles in which their valid is high (``idx_req_block`` only for an insert and
``idx_req_way`` only for a touch). ``scan_out`` is left out, because it has
no meaning in functional mode and carries the last flop of a chain, which is
often a data register.

After reset each testbench runs a few transfers through the level, so that
the first transfers from the reset state are watched too.

* ``dde_bank`` waits for ``idx_ready``, probes all 256 buckets and expects a
  clean miss from each, and writes and reads back 8 buffer rows.
* ``dde_verify`` takes a unique block through probe, pass-through, placement
  and insert, a short block through pass-through, and a block that hits
  through read-back, compare and touch, with the top modelled around it.
* ``dde_top`` polls ``STATUS`` until ``INDEX_READY``, expects ``0x2`` at the
  first read and ``0x3`` within 300 cycles, writes ``CACHE_BASE`` and
  ``CTRL.ENABLE`` and expects ``ingest_tready``, ``place_ready`` and
  ``rb_rready`` high.

The index clear must reach every row of every index SRAM, because the SRAMs
start unknown. A probe module, bound into every ``fakeram_256x128``, counts
the unknown words of each SRAM whose instance path contains ``index_ram``
once the clear is done. The 8 index SRAMs of a bank, or 32 at the top, must
have none. The buffer SRAMs are not cleared and are not counted.

The RTL of the top has assertions with ``disable iff (!reset_n)``. From an
unknown start they fire while ``reset_n`` is still unknown, so the top
testbench switches assertions off until the resets are released.


Link latencies
--------------

``tests/latency/latency_tb.sv`` drives the top through its ports only. It
releases both resets, waits for ``INDEX_READY``, writes ``CACHE_BASE`` and
sets ``CTRL.ENABLE``. It then sends four blocks whose CRC-32C selects banks
0 to 3, returns each placement 20 cycles after the block's last
``pass_`` beat, waits for the four descriptors, and sends the same four
blocks again. The write cache model answers every read-back with the block
stored at that number, so the second four are duplicates and every compare
reads 32 beats from each bank.

The latencies are measured at the ports of ``u_verify`` through hierarchical
references, so the testbench runs on the RTL and on the netlists alike.

.. list-table:: Measurements
   :header-rows: 1
   :widths: 16 52 10

   * - Latency
     - Measured as
     - Limit
   * - buffer read
     - cycles from ``cmp_rd_valid`` to the cycle in which the requested
       beat is on ``cmp_rd_data``, plus 1 for the input register of
       ``u_verify``. The bank is ``buf_cmp_bank`` of the request. The beat
       expected for ``cmp_rd_row`` is recorded from the buffer writes at the
       ports of ``u_bank0`` to ``u_bank3``
     - 9
   * - index probe
     - cycles from ``idx_req_valid`` with a probe to the matching
       ``idx_rsp_valid``, in order, plus 1. The bank is ``idx_req_bank``
     - 12

Every block content gives each beat a distinct value, so a beat can be found
on ``cmp_rd_data`` without a valid. Each bank passes when all its samples are
equal and within the limit, and each latency passes when it is equal in the
four banks. The testbench also checks the traffic: 8 descriptors, the second
four reported as duplicates of their placements, 4 probe hits and 512 compare
reads that all find their data within 32 cycles. It prints a table of bank
against latency and the lines ``FIGURE buffer_read_latency`` and
``FIGURE probe_latency``.

``make check-latency-final`` runs the same testbench on the last netlists of
all three levels, the ECO stage's ``eco.v`` of the top with those of
``dde_bank`` and ``dde_verify``. No earlier stage stands in for a missing
one, so the check fails until the top has its last netlist.


Clock distribution
------------------

``make check-clock`` reports the clock distribution of the routed top and
fails when the clock misses a release 1.1 target that the project's
pending list does not name. It reads the top's ECO
database (``build/dde_top/eco.odb``) with its ``eco.spef`` and the
partitions' timing views (``build/dde_bank/views/dde_bank_{slow,typical,fast}.lib``
and the same for ``dde_verify``). Each corner (SS, TT and FF) is timed
with each mode (``func`` with ``constraints/dde_top.sdc``, ``shift`` with
``constraints/dde_top_shift.sdc``) in a session of its own, because with
several corners loaded a generated clock's latency mixes them. If the top
has no SPEF, the first session extracts one into the check's own folder
and the later sessions read it. The timing script is
``tests/clock_report.tcl``, and ``tests/clock_report.py`` judges the report
and prints its tables. All six sessions take about 12 s.

The report holds the following for every corner and mode:

* the insertion delay from the clock port to the top's own registers and,
  separately, to the CLK pins of its clock gates, for ``clk`` and
  ``axil_clk``,
* the arrival at each partition's ``clk`` pin, and the insertion at the
  partition's registers, which is that arrival plus the view's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew,
* the spread within each level, and the skew across every partition
  boundary,
* the levels (buffers, inverters and clock gates) from the port to every
  register and partition pin,
* the count and area of the top's clock buffers and inverters, with the
  clock gates counted apart,
* at TT, the ``Clock`` group of ``report_power``.

The least insertion is the early arrival and the most is the late one, both
with the 5% derates of the constraints, as the partitions' views give
theirs. The mean takes each pin midway between the two, as the port budgets
do. The lock-up latch (``scan_lockup_7_1316``) is left out of the register
figures and reported on a line of its own. The boundary registers of a
partition are the top's registers whose D input is driven from its outputs,
or whose output drives its inputs, directly or through buffers. Inverters
count as buffers there, because the scan flops have only QN. The skew
across the boundary is the larger of the partition's latest registers
against the top's earliest and the top's latest against the partition's
earliest. The power is taken with ``set_power_activity -input -activity 0.1
-duty 0.5``, and the clocks take their own activity.

You can point the check at another build with ``CLOCK_BUILD`` (a folder
that holds ``dde_top/eco.odb`` and the two partitions' ``views/``), and
write elsewhere with ``CLOCK_DIR`` (session logs) and ``CLOCK_REPORT``.
``CLOCK_TARGETS`` passes tighter targets to the judge, for example
``CLOCK_TARGETS="--insertion-max 400"``.

.. list-table:: Release 1.1 clock targets
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Judge option
   * - Insertion at SS at every register of the engine, the top's own and
       each partition's through its pin and view, in both modes
     - at most 420 ps
     - ``--insertion-max``
   * - Spread of the top's ``clk`` registers at SS in ``func``
     - at most 120 ps
     - ``--spread-max``
   * - Clock buffers and inverters at the top
     - fewer than release 1.0 (563)
     - ``--reference-cells``
   * - Clock power at TT in ``func``
     - less than release 1.0 (8.742 mW)
     - ``--reference-power``

The check also fails when it cannot run: a missing database, view or
constraints file, a session that stops early, a section of the report that
it cannot read, a corner with no registers, a register that the clock walk
does not reach, or a clock that reaches a cell of no known kind.

.. list-table:: Outputs
   :header-rows: 1
   :widths: 40 50

   * - File
     - Holds
   * - ``build/dde_top/reports/clock.rpt``
     - the six sections of the report, one per corner and mode
   * - ``build/dde_top/reports/clock/MODE_CORNER.log``
     - each session's log
   * - ``build/dde_top/reports/clock/MODE_typical_power.rpt``
     - the whole ``report_power`` table at TT

Each missed target has a key: ``clock-insertion-LEVEL`` (``top-clk``,
``top-axil_clk`` or a partition instance), ``clock-spread``,
``clock-cells`` and ``clock-power``. A row of ``signoff/pending`` under that
key leaves the miss open rather than failed, and the judge prints the row's
reason beside it. A row that excuses no miss fails the check, so that the
list cannot keep a stale item. ``clock-insertion-u_bank3`` stands there in
release 1.1 (see the run record Top clock distribution).

On the release 1.0 layout (commit 8b5b26e) the check fails on 17 targets,
the top's ``clk`` registers reaching 654.3 ps at SS. The run record Top
clock distribution gives the figures of both releases side by side.


Results
-------

These results come from the release run of commit 8b5b26e (``make
signoff`` in a clean clone), on the netlists of its ECO stages and, for the
synthesized runs, each level's ``synth.v``. The times are the simulation
times.

.. list-table:: Results
   :header-rows: 1
   :widths: 22 26 10 10 8

   * - Target
     - Run
     - Passed
     - Failed
     - Time
   * - ``check-scan-dde_bank``
     - ``eco.v``
     - 32
     - 0
     - 2 s
   * - ``check-scan-dde_verify``
     - ``eco.v``
     - 32
     - 0
     - 2 s
   * - ``check-scan-dde_top``
     - ``eco.v`` of every level
     - 32
     - 0
     - 28 s
   * - ``check-x-dde_bank``
     - RTL, ``synth.v``, ``eco.v``
     - 27
     - 0
     - 1 s
   * - ``check-x-dde_verify``
     - RTL, ``synth.v``, ``eco.v``
     - 63
     - 0
     - 1 s
   * - ``check-x-dde_top``
     - RTL, ``synth.v``, ``eco.v``
     - 57
     - 0
     - 4 s
   * - ``check-latency``
     - RTL
     - 15
     - 0
     - 1 s
   * - ``check-latency-final``
     - ``eco.v`` of every level
     - 15
     - 0
     - 3 s

The bank chains hold 754 or 755 flops and the verify chains 1,414 or 1,415.
At the top each chain runs through one bank and ``u_verify`` and holds
5,833 to 5,839 flops, and chain 7 has one lock-up latch. A chain inverts
when it holds an odd number of flops, because no inverter lies between its
flops. The latencies are the same on the RTL and on the netlists.

.. list-table:: Latencies, with the input register of ``u_verify``
   :header-rows: 1
   :widths: 14 20 20

   * - Bank
     - Buffer read
     - Index probe
   * - 0
     - 8
     - 11
   * - 1
     - 8
     - 11
   * - 2
     - 8
     - 11
   * - 3
     - 8
     - 11

Earlier runs of these checks found two faults: the top's chains did not
pass through the partitions, and four valid outputs of the top were unknown
in cycles 4 and 5 after power-up. In the release run every chain is traced
through its partitions and every check of the four-state reset passes at
every level.


Failures on bad inputs
----------------------

``make check-cases`` (``tests/check_cases.sh``) runs every check on a bad
input kept in ``tests/cases/`` and passes only when each check fails with
the expected message. The clock judge must first pass ``clock_good.rpt``,
a report with every figure within its target, so that a judge that fails
every report is caught. It runs ``check-cases-flow`` first, which does the same
for the flow gate's judge. CI runs both.

.. list-table:: Cases
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Bad input
     - Expected failure
   * - ``floorplan-orientation``
     - ``floorplan_bad_bank.def``, a bank with an SRAM pair that faces one
       way
     - pair orientation N and N
   * - ``layout-utilization``, ``-slvt``, ``-channel``, ``-layers``
     - ``layout_bad.def``, an L-shaped top with partitions of
       ``layout_bad.lef``, 3 of 4 cells SLVT, a 14 um channel in the north
       arm and a signal wire and pin on M8
     - utilization 24.3%, SLVT share 75.0%, channel of 14.00 um, net on M8
   * - ``layout-cut``
     - the same DEF cut after 14 lines
     - cannot run, no COMPONENTS section
   * - ``flat-setup``
     - ``flat/``, a top with two copies of a partition, their SPEF and a
       30 ps clock
     - setup misses in func at SS
   * - ``flat-section``
     - the same case without the shift mode's constraints
     - no summary of shift at SS
   * - ``flat-missing``
     - no top netlist
     - cannot run
   * - ``budgets-readback``
     - ``budgets_readback.txt``, a flat timing table with ``rb_rdata``
       515.8 ps outside ``u_verify``, held to the project's constraints
     - ``rb_rdata`` over the 490 ps of verify's own constraints
   * - ``latency-late-probe``
     - ``latency_late_probe.patch`` on a copy of the RTL, one more register
       on bank 1's probe response
     - probe latency unequal across the banks
   * - ``latency-final-missing``
     - no final top netlist
     - no netlist of ``dde_top``
   * - ``xcheck-unreset``
     - ``xcheck_bank_unreset.v``, a bank whose ``idx_ready`` flop has no
       reset
     - ``idx_ready`` unknown after reset
   * - ``equiv-gate``
     - ``equiv/``, a register fed by an AND in the RTL and an OR in the
       netlist
     - a difference at ``z``

All 13 cases were detected, in 6 s, in the CI run on a clean clone.

The flow gate's cases are reports of a bank in ``tests/cases/flow_*.txt``,
each with one fault, judged against their own pending list
``tests/cases/flow_pending``, which holds one row for
``dde_bank:flow:hold_shift``. ``tests/cases/flow_expected.txt`` pairs each
report with the message that it must give. ``flow_good.txt``, the bank's
report without a fault, must pass first, so that a judge that fails
everything is caught as well.

.. list-table:: Flow gate cases
   :header-rows: 1
   :widths: 26 40 34

   * - Report
     - Fault
     - Expected failure
   * - ``flow_setup.txt``, ``flow_hold.txt``
     - setup in ``func`` at -3.2 ps, hold in ``func`` at -1.4 ps
     - ``FAIL dde_bank:flow:setup_func``, ``hold_func``
   * - ``flow_unconstrained.txt``
     - one endpoint unconstrained in both modes
     - ``FAIL dde_bank:flow:unconstrained``
   * - ``flow_unmatched.txt``, ``flow_unrouted.txt``, ``flow_supply.txt``
     - two unmatched constraints, one unrouted net, one tap off VDD
     - ``FAIL`` of that item
   * - ``flow_drc.txt``
     - three markers in the route report and none in the database
     - ``FAIL dde_bank:flow:drc``
   * - ``flow_pending_other.txt``
     - a pending hold miss in ``shift`` and one marker in the database
     - ``PENDING`` for the hold and ``FAIL`` for the marker
   * - ``flow_no_shift.txt``
     - the shift mode's lines left out
     - cannot be judged, no ``slack setup shift slow``
   * - ``flow_no_path.txt``
     - ``none`` in place of a slack
     - cannot be judged, line 7 not understood
   * - ``flow_cut.txt``
     - cut after 13 lines, as by a crash
     - cannot be judged, no end line
   * - ``flow_repeated.txt``, ``flow_level.txt``
     - the ``unrouted`` line twice, the level named ``dde_verify``
     - cannot be judged, a repeated item or another level

All 13 flow cases were detected in 1 s. The gate itself was run once on a
scratch copy of the bank's final database with the wires of two nets
removed, one VDD pin disconnected and two markers written to the route
report, and it reported 2 unrouted nets, 1 supply pin and 2 markers.
A scratch copy of the constraints with a missing pin in ``func`` and a
missing port in ``shift`` gave 4 unmatched warnings, and a missing
database stopped the session, which fails the target.

Before these cases existed, each netlist simulation was run once on a broken
scratch copy under ``build/netlist/bad/`` to show that it fails.

.. list-table::
   :header-rows: 1
   :widths: 18 36 36

   * - Check
     - Scratch input
     - Result
   * - scan
     - ``SI`` of one flop of chain 0 on a floating net
     - trace breaks after 709 flops, chain 0 stays unknown after the flush,
       28 passed, 4 failed
   * - scan
     - ``SE`` of one flop of chain 2 tied low
     - trace passes, the walking one arrives after 583 flops instead of 754,
       29 passed, 3 failed
   * - four-state reset
     - output buffer of ``idx_ready`` driven from a floating net
     - ``idx_ready`` unknown in every cycle and never rises, 7 passed,
       2 failed
   * - four-state reset
     - netlist cut short
     - no count line, 0 passed, 1 failed
   * - ``clock-insertion``
     - ``clock_late_bank.rpt``, a good clock report with ``u_bank2``'s
       clock pin 37.2 ps later at SS in ``func``
     - the registers of ``u_bank2`` reach 431.2 ps, over 420 ps
   * - ``clock-pending``
     - the good clock report with ``clock_pending_stale.txt``, a pending
       row that matches no miss
     - the row excuses no missed target
   * - ``clock-cut``
     - the good clock report cut after 40 lines
     - cannot read ``func`` at TT
   * - ``clock-missing``
     - no top database
     - cannot run
   * - every check
     - netlist missing
     - the run that needs it counts 1 failure
   * - latency
     - read data of ``u_bank2`` registered once more at the top
     - bank 2 reads in 12 cycles on 38 of 128 samples, no duplicates,
       11 passed, 4 failed
   * - latency
     - probe response of ``u_bank1`` registered once more at the top
     - bank 1 probes in 12 cycles, unequal across banks, 14 passed, 1 failed

The extra read register of bank 2 does not show up as 9 cycles, because the
crossbar takes each bank's data in its own phase of the rotation and misses
the late beat.


Testbench coverage and mutants
------------------------------

The sign-off command also scores the top testbench (see Top-level
testbench) on the RTL. Coverage counts the lines and branches that
the twelve runs reach together, with every instance of a module counted as
one, and needs 90% of each. The mutant check draws 30 single faults over all
logic and 20 more in control logic, simulates every run with each of them,
and needs 26 and 14 of them caught. A mutant is caught when a run fails or
hangs. You run both from the project root:

.. code-block:: sh

   signoff run signoff/dde_top.toml --only coverage --out build/signoff_top_cov
   signoff run signoff/dde_top.toml --only mutants --out build/signoff_top_mutants4

The mutant run takes about 9 minutes at ``-j 4`` and the coverage run about
3 minutes.

.. list-table:: Scores of the top testbench
   :header-rows: 1
   :widths: 24 30 30

   * - Item
     - Before
     - Now
   * - mutants, all logic
     - 21 of 30 (70%)
     - 30 of 30 (100%)
   * - mutants, control logic
     - 15 of 20 (75%)
     - 20 of 20 (100%)
   * - lines
     - 1,424 of 1,435 (99.2%)
     - 1,429 of 1,435 (99.6%)
   * - branches
     - 562 of 572 (98.3%)
     - 568 of 572 (99.3%)

The mutant figures before come from ``build/signoff_top_mutants`` and those
now from ``build/signoff_top_mutants4``. The coverage figures now come from
``build/signoff_top_cov``, which replaced the folder of the first coverage
run.

The first mutant run was made on the RTL before the pass-through change that
moved two lines of ``pass_through.sv``. The draw is taken from each
expression's own text, so both runs drew the same mutants. One mutant of
the control draw (``csr.sv:149``, the read address register loaded on every
cycle instead of at the address handshake) was proved to change no output
and was replaced, and one of the other draw (an enable at an SRAM pin while
the SRAM is idle) was set aside by the command's rule and replaced.

Each survivor of the first run breaks a rule of the interface specification
that no run exercised in the place where the mutant sits. The table gives the
rule and the stimulus that now catches it.

.. list-table:: Survivors of the first run
   :header-rows: 1
   :widths: 28 34 34

   * - Mutant
     - Rule it breaks
     - Run that catches it, and the stimulus
   * - ``dde_bank_index.sv:348``, a check bit of way 11 of ``u_bank2``
       inverted when the row is written back
     - an uncorrectable way is written back as read and stays
       uncorrectable (ECC counters)
     - ``ecc``, two flipped bits in every way and then a new tag
   * - ``dde_bank_first_set.sv:15``, way 14 never the first hit in
       ``u_bank3``
     - a probe returns the way and block number that it hit
     - ``ecc``, a copy of every way of one bucket in every bank (``aging``
       also catches it)
   * - ``secded_decode.sv:57``, block bit 26 of way 14 of ``u_bank2``
       flipped whenever a bit is corrected
     - a single flipped bit is corrected
     - ``ecc``, one flipped bit in every way
   * - ``secded_encode.sv:38``, tag bit 8 left out of a check bit of way 9
       of ``u_bank3``
     - a written way reads back without error
     - ``ecc``, a copy of every way of one bucket in every bank (``aging``
       also catches it, in the bucket with complemented tags)
   * - ``dde_bank_victim.sv:63``, the touch target of way 11 of ``u_bank1``
       inverted
     - a touch sets the age of the touched way only
     - ``aging``, touches and 12 inserts in every bank
   * - ``dde_bank_index.sv:214``, tag bit 8 of way 7 of ``u_bank0`` compared
       as 0
     - a probe hits a way that holds its tag
     - ``ecc``, as above (``aging`` also catches it, in the bucket with
       complemented tags)
   * - ``dde_bank_clear.sv:19``, the clear of ``u_bank0`` ends after row 0
     - ``rst_n`` clears the index
     - ``resets``, copies of blocks stored before each core reset
   * - ``clock_gate.sv:10``, the clock gate of one index SRAM of ``u_bank2``
       clocked on the falling edge
     - a probe followed in the next cycle by another operation on its bank
       returns its own bucket
     - ``aging``, a probe between two inserts of its bank
   * - ``verify_reprobe.sv:53``, the mark of slot 5 by slot 4 always cleared
     - re-probe after a failed compare when an older block with the same CRC
       is unique
     - ``stale_run``, pairs in every slot
   * - ``verify_outcome.sv:140``, the re-probe wait of slot 9 ends at once
     - the re-probe waits for the older block's insert
     - ``stale_run``, pairs with late placements
   * - ``verify_hold_check.sv:66``, the start bank of slot 14 reloaded in
       every cycle
     - a re-probe compares against the block's own data
     - ``stale_run``, a block that arrives in another start bank before the
       last re-probe
   * - ``verify_hold_check.sv:94``, the same-CRC link of slot 9 to slot 15
       loaded by other blocks' checks
     - the re-probe rule follows age, not slot numbers
     - ``stale_run``, the pair in slots 15 and 9
   * - ``verify_slot_table.sv:81``, slot 2 never older than slot 4, and
       slot 0 never older than slot 2 (two mutants)
     - unique blocks pass through one at a time and oldest first
     - ``unique``, two blocks that turn unique late wait behind a stalled
       pass-through in slots 0 and 2, then in slots 2 and 4. Only the oldest
       waiting block tells the second oldest apart, so each stall tests one
       pair of slots. The mixed traffic of ``resets`` also catches both, and
       the sign-off run lists that run

Coverage leaves out the following lines and branches. None is excluded in
the configuration, because the figures are well above the bar.

.. list-table:: Code that no run reaches
   :header-rows: 1
   :widths: 34 56

   * - Place
     - Reason
   * - ``dde_bank_index.sv:232`` and ``:234``, a lowest age of 1 or 2
     - An age is only ever 0 or 3 (interface specification, Index
       behaviour), so these arms cannot be reached
   * - ``csr.sv:252``, the carry into the upper 16 bits of a counter
     - It needs 65,536 events of one counter, and the counter wrap is not
       exercised
   * - ``verify_outcome.sv:172``, a slot waiting in its check state
     - The hold decision arrives in the first cycle of that state, so the
       waiting arm cannot be reached

Note that the ``ecc`` run now plants ages of 1 and 2 as SRAM upsets, so the
two arms of ``dde_bank_index.sv`` are reached in the partition's own draw.

Partition mutants
~~~~~~~~~~~~~~~~~

Each partition draws its own 30 and 20 mutants and is scored by the same
twelve runs of the top testbench. The bank's whole run
``build/signoff/dde_bank`` caught 28 of 30 and 18 of 20. The six survivors
of the run before were caught by new cases of the ``ecc`` run (every tag bit
of every way flipped with the other ways one bit from way 15's tag, two bits
in every way, a touch while a lower way gains the same tag, and inserts into
full buckets with planted ages). The four that survive change nothing at the
top's ports:

.. list-table:: Bank mutants that survive
   :header-rows: 1
   :widths: 34 56

   * - Mutant
     - Reason
   * - ``dde_bank_index.sv:131``, three mutants of when the
       read-modify-write operands load
     - The scheduler keeps ``IDX_RMW_GAP`` (8 cycles) between an insert or
       touch and the next request to the bank, which an assertion checks,
       so the registers reload the same values until the write-back
   * - ``dde_bank_clear.sv``, bit 1 of the clear row inverted
     - The clear still writes every row exactly once and raises
       ``idx_ready`` after the same 256 writes. Only their order changes.

Verify's draw stood at 20 of 30 and 11 of 20 until the directed slot cases
of the testbench (see Top-level testbench, section Directed slot cases)
joined nine of the runs. The release figure is that of the whole run:
``make signoff`` in a clean clone of 8b5b26e, with the testbench of that
commit, caught 28 of 30 and 18 of 20 (93.3% and 90%, bars 85% and 70%).
``make release`` judged the same build with the same score. Four mutants
survived both passes.

.. list-table:: Verify mutants that survive the release run
   :header-rows: 1
   :widths: 34 56

   * - Mutant
     - Reason
   * - ``verify_outcome.sv:320``, ``turn_unique`` of slot 1 stuck at 0
       where the urgent flag is set (whole draw)
     - Slot 1 never gets the urgent flag. A block in slot 1 that turns
       unique after its compare or a re-probe then asks for the
       pass-through as a normal request, behind the pacing and the hold of
       normal requests, and leaves later with the same data, flags and
       descriptor. It shows only when such a block waits for the
       pass-through together with a block that is decided after it, and a
       check holds them to the order of decision. At 8b5b26e the ``unique``
       run turns blocks unique late in every slot, but it checks only their
       outcome and flags, and no case of that testbench checks the order
       in which blocks leave the pass-through
   * - ``verify_outcome.sv:400``, the reset term of a slot's wait counter
       stuck so that the counter never counts (control draw)
     - A normal request then never becomes overdue, so it waits for as long
       as normal requests are held. It shows only when a normal request is
       held for more than 256 cycles and a check holds the blocks to the
       order of decision, which no case of the testbench at 8b5b26e does
   * - ``verify_outcome.sv:330``, bit 0 of the value that clears a slot's
       framing flags when the slot is taken (control draw)
     - Every arrival loads the slot's framing flags before any read of
       them, so the value written when the slot is taken is never read
       (an argument from the RTL, not a proof)
   * - ``verify_scheduler.sv:153``, slot 12's bank 3 rewrite bit stuck at 1
       (whole draw)
     - A pick of slot 12 then also opens the read-modify-write window of
       bank 3, so a waiting bank 3 operation can leave up to 7 cycles later.
       Operations of one bank still leave in the order in which they were
       queued, so every outcome, index entry and descriptor stays the same.
       Only the cycles of bank 3 read-backs, pass-throughs and descriptors
       move, and the specification fixes none of them. In a simulation of
       the twelve runs with the mutant and a monitor, it acted 252 times and
       held a waiting bank 3 operation for 17 cycles in all, every run
       passed, and ``workload`` kept 128.0 cycles per block (an argument
       and a count, not a proof)

After the release commit two cases were added for the rule of the
interface specification that blocks leave the pass-through in the order in
which they are decided. In ``unique`` two blocks that turn unique at their
compares wait behind the stalled pass-through, the older one in each slot
in turn, and the older must leave first. In ``stale_run`` a new block in
each slot is decided while a failed compare waits on a held re-probe, and
it must leave before the re-probed block. The first catches the mutant at
``verify_outcome.sv:320`` and the second the one at ``:400``.

The mutant check alone (``signoff run signoff/dde_verify.toml -j 4 --only
mutants``) was run with these cases twice, on the RTL and testbench of
5c63556 and in a clean clone of 3dee978, whose RTL and testbench are the
same. Both caught 29 of 30 and 19 of 20 (96.7% and 95%), and only the
mutants at ``verify_outcome.sv:330`` and ``verify_scheduler.sv:153``
survived. These are figures of ``--only`` runs, not of a release run. The
twelve runs also passed the bench check of the top on the files of
5c63556 (``--only design,bench``).

The difference between 28 and 29 comes from the testbench, not from the
run. The draw is taken from the RTL, which is the same in all these
commits. The mutant lists of the ``make release`` pass and of both
``--only`` runs hold the same mutants in the same order, and their verdicts
differ only at ``:320`` and ``:400``, apart from one mutant that
``duplicate`` caught first in the release pass and ``resets`` in the later
runs. The report of the release run names the same four survivors as that
of the release pass. Each testbench run takes its seed from its name, and
every caught mutant stopped its run at a failure of the testbench or an
RTL assertion, not at a time limit, so a run with the same RTL and
testbench gives the same verdicts.

.. list-table:: Verify mutant runs
   :header-rows: 1
   :widths: 40 16 16 18

   * - Run
     - Whole draw
     - Control draw
     - Survivors
   * - ``make signoff``, clean clone of 8b5b26e (release run)
     - 28 of 30
     - 18 of 20
     - ``:320``, ``:400``, ``:330``, ``:153``
   * - ``make release`` on the same build
     - 28 of 30
     - 18 of 20
     - the same four
   * - ``--only mutants`` at 5c63556
     - 29 of 30
     - 19 of 20
     - ``:330``, ``:153``
   * - ``--only mutants``, clean clone of 3dee978
     - 29 of 30
     - 19 of 20
     - ``:330``, ``:153``
   * - ``make signoff``, clean checkout of 3dee978 (its reports are not
       kept here)
     - 28 of 30
     - 19 of 20
     - ``:320`` (bit 1 of ``state[slot]`` stuck at 0), ``:153``, ``:330``
   * - ``make signoff``, clean clone of 29e7871 (release run of 1.1)
     - 29 of 30, one proved equivalent
     - 19 of 20
     - ``:153``, ``:330``
   * - ``make signoff``, clean clone of d9bbfcd (release run of 2.1)
     - 26 of 30, one proved equivalent
     - 19 of 20
     - ``:153``, ``:330`` and three at ``verify_slot_table.sv:80``
   * - ``make release``'s script on the same build (verify and the top)
     - 25 of 30, none proved equivalent (83.3%, under 85%)
     - 19 of 20
     - the same five and ``:320`` (bit 1 of ``state[slot]`` stuck at 0)

The ``make signoff`` of 3dee978 drew a different mutant at
``verify_outcome.sv:320``: bit 1 of ``state[slot]`` held at 0 in the logic
of ``u_outcome.urgent``, and listed it as a survivor. That bit separates
FAILED (0111) from PROBING (0101) there, and no slot turns urgent while it
is FAILED without a re-probe. A slot's verdict arrives three cycles after
it has moved to EVALUATE, so the testbench never holds a slot in FAILED at
the cycle that the urgent logic reads. This was argued from the RTL, and
the argument named a case that would stall a re-probe while an older slot
of the same CRC fails. The release run of 1.1 (``make signoff`` in a clean
clone of 29e7871) drew the same mutant, and the sign-off command's mutant
check reported it proved equivalent: its ``mutants.csv`` gives the verdict
``equivalent``, and the check counts 29 of 30 caught with one proved
equivalent. By that verdict no input sequence shows the mutant, and the
case is not needed for it. Why the run of 3dee978 did not reach the same
verdict was not looked into; its reports were not kept.

Release 2.1 changed the RTL of ``u_verify``, so the release run drew
from new lines. Three of its survivors sit on the age matrix's new term at
``verify_slot_table.sv:80``, which leaves out a slot freed in the cycle of
another slot's take. Each mutant was also run in the verify unit test on a
copy of the RTL (seed 1).

.. list-table:: Verify mutants of release 2.1 at verify_slot_table.sv:80
   :header-rows: 1
   :widths: 34 56

   * - Mutant
     - Reason
   * - ``!freed[column]`` stuck at 1 (whole draw)
     - This is release 2.0's age matrix: a slot freed in the cycle of a
       take stays older than the new block until it is taken again. Every
       reader of the matrix masks it with a fact that a freed slot no
       longer has (a CRC match, a re-probe mark, a waiting pass request or
       a queued index operation), so no outcome changes (an argument from
       the RTL, not a proof). Every verify unit test passes with it
   * - ``!freed[column]`` inverted, and the whole term inverted (whole
       draw)
     - The order of the blocks in flight is then wrong. The top
       testbench's twelve runs pass, but the verify unit test fails its
       ``framing`` test with both. The sign-off command scores the
       partition with the top testbench alone, so they stay survivors there

The release pass on the same build drew the same mutants, but did not
prove the one at ``verify_outcome.sv:320`` equivalent, as the ``make
signoff`` pass had, and counted it a survivor. Verify's whole draw then
fell to 25 of 30, under the 85% bar, and that pass failed verify's
sign-off on its mutant check alone. It is the mutant that the runs of
3dee978 and 29e7871 also judged differently above.

The top's coverage and mutant checks on the testbench of 449de09 (``signoff
run signoff/dde_top.toml -j 4 --only coverage,mutants``) gave 99.9% of
lines, 99.7% of branches, 30 of 30 and 20 of 20. The bank's mutant check ran
again with the pass-through order cases in the release run of 1.1: 28 of 30
and 18 of 20, with the same four survivors.

Checks in CI
------------

``make ci`` runs the partitions' flow to GDS with its gate and then these
checks on both partitions, and then the same steps for the top, followed by
``check-latency-final`` and flat timing. The steps run in lanes side by
side, each tool at 4 threads, and the run record CI time gives the lanes
and the order within them. The partitions' times come from one run on a
clean clone, which ran the steps one after the other and took 505 s in all
with the steps before them (unit tests and the testbench's sign-off
checks).

.. list-table:: CI steps
   :header-rows: 1
   :widths: 22 40 12 12

   * - Step
     - Runs
     - ``dde_bank``
     - ``dde_verify``
   * - ``flow-LEVEL``
     - ``make gds-LEVEL views-LEVEL check-flow-LEVEL``
     - 80 s
     - 91 s
   * - ``floorplan-LEVEL``
     - ``make check-floorplan-LEVEL`` on the placed DEF
     - 1 s
     - 1 s
   * - ``early-LEVEL``
     - the sign-off command's early run on the placed DEF, which must end
       ``SIGNOFF PARTIAL`` with no failed check
     - 67 s
     - 162 s
   * - ``layout-LEVEL``
     - ``make check-layout-LEVEL``
     - 5 s
     - 5 s
   * - ``equiv-LEVEL``
     - ``make equiv-final-LEVEL``
     - 8 s
     - 12 s
   * - ``cases``
     - ``make check-cases``
     - 6 s
     -

The times of ``flow-LEVEL`` were taken before the flow gate and the views
joined the step, which add about 5 s and 10 s. The testbench step runs the
sign-off command with ``--only design,bench,coverage``, since the RTL is
frozen. It and the mutant step run from a copy of the sources without
``build/`` (``build/ci/source``), because the sign-off command reads the
layout files of ``build/`` when they exist, and the flow writes them
meanwhile. The
sign-off command's whole run compares the locked limits itself, so CI has no
step of its own for them. ``CI_SKIP`` names steps to leave out.


Checks of the changed top
-------------------------

Release 1.2 changes the released top by an ECO (run record ECO: forced
unique blocks). Its build lives in ``build/dde_top_eco``, and
``eco/eco.mk`` runs the own checks on it with the same scripts, pointed at
that build. The partitions are release 1.1's.

.. list-table:: Own checks of the changed top
   :header-rows: 1
   :widths: 28 60

   * - Target
     - Runs
   * - ``check-flow-dde_top_eco``
     - the flow gate on the changed top's ECO stage, with the top's
       constraints and pending rows
   * - ``check-layout-dde_top_eco``
     - the layout targets on its DEF
   * - ``equiv-final-dde_top_eco``
     - equivalence of its last netlist with the patched copy of the RTL in
       ``build/eco/src``
   * - ``check-netlist-eco``
     - the scan shift through every chain of its netlist, and the
       four-state reset on the patched RTL and on its netlist. The
       synthesized stage of the reset check is left out, because the
       changed top is not placed from its own synthesis
   * - ``check-latency-eco``
     - both latencies of every bank on its netlist
   * - ``flat-timing-eco``
     - flat timing with both partitions, at SS and FF in both modes
   * - ``check-clock-eco``
     - the clock distribution check, with the pending row of release 1.1

CI builds the changed top through detailed routing with its flow gate
(step ``flow-dde_top_eco``), checks its layout targets and proves its last
netlist against the patched RTL (``layout-dde_top_eco``,
``equiv-dde_top_eco``). The testbench's design, bench, coverage and mutant
checks run on the patched copies through ``signoff/dde_top_eco.toml``,
after the step ``eco-source`` has applied the patches to CI's copy of the
sources.

In the release run of commit fb5d36d the patched testbench scored 99.9% of
lines, 99.7% of branches, 30 of 30 mutants and 20 of 20 in control logic,
drawn from the patched RTL, and passed 24 of 24 gate-simulation items on
the changed top's synthesized and final netlists. Every check in the table
passed in that run.


What the checks leave out
-------------------------

The simulations run without delays, so they show function, not timing.
Capture mode and fault coverage are not checked. The reset checks start from
power-up only, assert no reset during traffic and exercise only the
transfers listed above. The latency check runs one traffic pattern without
backpressure on any port, and it reads the bank ports of the top to know
what the buffer holds.
