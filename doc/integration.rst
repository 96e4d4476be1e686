Trochus-DDE integration notes
=============================

Trochus-DDE is delivered as one hard macro, ``dde_top``, built from four
instances of the hardened index bank ``dde_bank`` and one hardened
``dde_verify``. It is an L-shaped block in a bounding box of 520.02 x
599.13 um, and its north-east notch is left for the DRAM controller. You
connect it by its ports as specified in the Trochus-DDE interface
specification. The floorplan, clocking and power of the engine are described
in the Trochus-DDE design specification.


Changes in release 2.1
----------------------

Release 2.1 repairs two faults in the RTL of ``dde_verify`` and lays
``dde_verify`` and ``dde_top`` out again. Ports, outlines, pin orders and
the bank's layout are release 2.0's.

* A block no longer waits for good after a failed compare when an older
  block of its CRC leaves in the cycle in which its CRC reaches the hold
  check.
* Back-to-back read-back bursts pass at one beat per cycle, and
  ``rb_rready`` is never low for more than 3 cycles running outside reset
  and the index clear.
* Flat timing times the top's ports from the top's own registers, and the
  budget check holds the ``rb_`` budgets of ``dde_verify`` (see Port
  budgets of the partitions).


Changes in release 2.0
----------------------

Release 2.0 is a new base for the next tape-out. Its RTL is release 1.2's,
``CTRL.FORCE_UNIQUE`` included, and its ports, outline and pin orders are
release 1.2's but for one pin. Every level is laid out again.

* The bank's ``clk`` pin moves from 182.4 um to 119.6 um on the south edge
  (M5), out of the group of data ports, below the middle of the bank's
  registers. In the north arm it now lies at x = 119.6 um of the top, and
  in the east arm, whose banks are turned by 180 degrees, at 400.4 um.
  ``dde_bank.lef`` and the pin table under Pin orders show it. Route your
  bank clocks to the new place if you place the banks yourself.
* The bank's clock tree is designed from its pin, as the design
  specification describes in section Bank clock distribution. Its latest
  register sees the clock at most 144.6 ps after the pin at SS in the top
  (at most 142.1 ps in the slow view with an ideal edge), against 208.3 ps
  in release 1.2. The partitions' clock insertion is given under Clocks.
* Every level holds spare cell groups for changes in the metal layers,
  listed under Spare cells.
* The partitions' port budgets are rewritten from flat timing of release
  2.0's layouts, as Port budgets of the partitions describes.

The views are named and built as in release 1.1 (``make views``, under
``build/views/``). Release 1.2's changed top and its ``views-eco`` target
are gone.


Changes in release 1.2
----------------------

Release 1.2 adds one register bit, ``CTRL.FORCE_UNIQUE`` (bit 1 of the
register at 0x00), which makes every block unique while it is set (see the
interface specification, section Forced unique blocks). It adds no port and
no pin. The ports, pins, pin order and outline are release 1.1's, which the
sign-off command's frozen check confirms against release 1.1's layout, and
no cell of release 1.1 moved. The partitions' DEF, netlists and views are
release 1.1's byte for byte, and their GDS files hold the same layout.

The top of release 1.2 is built in ``build/dde_top_eco`` by an ECO on
release 1.1's top, and ``make views-eco`` writes its views under
``build/views/dde_top_eco/``, named ``dde_top.gds``, ``dde_top.lef``,
``dde_top.v``, ``dde_top_{slow,typical,fast}.lib``,
``dde_top_{slow,typical,fast}.spef`` and ``dde_top_{func,shift}.sdc``, as
described below. The module is still ``dde_top``. Use these in place of
release 1.1's ``build/views/dde_top/``. The budgets, flat timing and
latency folders of ``build/views`` then come from the changed top.

The clock insertion of the top is unchanged. The new register hangs from
the leaf of the register group's clock that also drives ``u_csr.enable``,
and the top's registers see ``clk`` from 265.1 to 384.8 ps at SS, as in
release 1.1 (``make check-clock-eco``). The sign-off run of the changed
top gives +44.9 ps of setup at SS, +10.0 ps of hold at FF, a static drop of
1.08% on VDD and 0.92% on VSS and 199.3 mW on the workload run, the figures
of release 1.1's top (release run of fb5d36d).


Hand-off views
--------------

``make views`` writes the hand-off views of every level under
``build/views/LEVEL/``, each from the level's last layout (the ECO stage).
The abstract and each corner's Liberty and SPEF come from sessions of their
own, because a session with several corners loaded gives the fast model the
slow corner's clock-to-output. make writes a view again when its inputs
change.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 26 60

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top merged with its partitions
   * - ``LEVEL.lef``
     - abstract with the pins on their edges and obstructions on every
       layer in the die outline (the top's is the L with its notch)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF in the functional mode, written from
       constraints without port drivers; the top's ports are timed against
       the budgets of its constraints
   * - ``LEVEL.v``
     - netlist of the last layout, scan chains stitched
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the last layout. The kit has one set of extraction
       rules, so the three files hold the same values
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as signed off, with their sourced files
       inlined. They still source the sign-off command's clock-arrival
       procedures (``sdc.tcl``), which place each budget at the mean clock
       arrival of the level's registers

.. list-table:: Timing hand-off
   :header-rows: 1
   :widths: 26 60

   * - Folder
     - Contents
   * - ``build/views/budgets``
     - the partitions' port budgets, as constraints and as sign-off
       configuration
   * - ``build/views/flat_timing``
     - flat timing of the assembled engine at SS and FF in both modes
       (``make flat-timing``), with the worst path across each partition
       port and the time outside each port
   * - ``build/views/latency``
     - buffer read and index probe latency of every bank on the routed
       top (``make check-latency-final``)

The release run of fb5d36d (release 1.2, ``make views-eco``) wrote these
excerpts, which are the same as release 1.1's. The
budgets' header
(``build/views/budgets/dde_bank_budgets.sdc``)::

    # Generated by flow/budgets.py from flat timing (make flat-timing on the top of commit a8de154); do not edit.
    set_output_delay {*}$outside -max 300 [get_ports {buf_read_data[*]}]
    set_input_delay {*}$outside -max 430 [get_ports {buf_write_data[*]}]

The worst hold across a partition port
(``build/views/flat_timing/ports.txt``)::

    instance port direction check slack_ps edge_ps mode corner startpoint endpoint
    u_verify pt_req_slot output hold 19.0 261.3 func fast u_verify/u_outcome.pt_req_slot[3]$_DFF_P_/QN u_pass.u_requests.entry[0][11]$_DFFE_PP_/D

The time that the top takes outside the bank ports at SS
(``build/views/flat_timing/budgets.txt``)::

    partition port direction outside_ps
    u_bank* buf_read_data output 353.4
    u_bank* buf_write_data input 384.9

The latencies on the routed top (``build/views/latency/latency.txt``)::

    latency: pass  buffer read latency of bank 0: 8 to 8 cycles over 128 samples, limit 9
    latency: pass  index probe latency of bank 0: 11 to 11 cycles over 2 samples, limit 12

The partitions' views are for the top assembly. For chip integration you
take those of ``dde_top``. The SRAM timing inside every view rests on the
typical-only model of ``fakeram_256x128``, so the Liberty figures of the
SRAM paths are estimates.


Outline and port edges
----------------------

The die is the L with corners (0, 0), (520.020, 0), (520.020, 329.670),
(260.008, 329.670), (260.008, 599.130) and (0, 599.130) um. The inside
corner of the L is at (260.008, 329.670). The notch takes x 260.008 to
520.020 um and y 329.670 to 599.130 um, which is 260.012 x 269.460 um
(70,063 um\ :sup:`2`, 22.5% of the bounding box). It lies outside the die
polygon, so the engine places no cell, strap or wire there. You place the
DRAM controller in the notch.

Every signal port is a pin 0.5 um deep on a routing track of its layer, at a
pitch of 0.144 um. Within a group the ports of each prefix follow in turn,
single bits first, then every bus in bit order. The groups run from south
to north on the west edge, from west to east on the south edge, and east
from the inside corner on the notch edge.

.. list-table:: Port groups on the die edges
   :header-rows: 1
   :widths: 22 24 8 8 38

   * - Edge
     - Span
     - Layer
     - Pins
     - Ports
   * - west (x = 0)
     - y 6.59 to 9.04 um
     - M4
     - 17
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - west
     - y 39.56 to 53.67 um
     - M4
     - 98
     - ``csr_``
   * - west
     - y 118.70 to 118.87 um
     - M4
     - 2
     - ``axil_rst_n``, ``rst_n``
   * - west
     - y 164.84 to 209.04 um
     - M4
     - 307
     - ``ingest_``
   * - west
     - y 224.83 to 225.00 um
     - M4
     - 2
     - ``axil_clk``, ``clk``
   * - south (y = 0)
     - x 130.00 to 151.32 um
     - M5
     - 148
     - ``desc_``, then ``place_``
   * - south
     - x 192.41 to 240.07 um
     - M5
     - 331
     - ``pass_``
   * - notch (y = 329.67)
     - x 262.61 to 308.11 um
     - M5
     - 316
     - ``rb_ar``, then ``rb_r``

The read-back port is the only interface on the notch. Its pins sit on the
notch's south edge next to the inside corner, facing the DRAM controller,
and stop 0.1 um inside the die. The notch's west edge (the east side of
``u_bank0`` and ``u_bank1``) carries no pin. The supply pins are described
under `Power`_.


Clocks
------

Drive ``clk`` at 1.35 GHz and ``axil_clk`` from a divide-by-2 of the same
clock, so that every rising edge of ``axil_clk`` falls on a rising edge of
``clk``. In scan shift the tester drives both ports at 5 ns, in phase.

.. list-table:: Clocks in the constraints
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Functional
     - Scan shift
     - Declared as
   * - ``clk``
     - 740.7 ps
     - 5 ns
     - ``create_clock`` on the ``clk`` port
   * - ``axil_clk``
     - 1,481.5 ps
     - 5 ns
     - ``create_generated_clock -divide_by 2 -source [get_ports clk]`` on
       the ``axil_clk`` port in functional mode, and its own
       ``create_clock`` in scan shift

The interface specification requires every rising edge of ``axil_clk`` at
its port to lie within 50 ps of the matching ``clk`` edge, early or late.
The constraints take the two ports as aligned and widen the uncertainty
between the clocks by 50 ps both ways, in both modes. A late ``axil_clk``
edge shortens setup from ``axil_clk`` to ``clk`` and hold from ``clk`` to
``axil_clk``, and an early one the other two.

.. list-table:: Clock uncertainty, both modes
   :header-rows: 1
   :widths: 24 24 14 14

   * - Launch clock
     - Capture clock
     - Setup
     - Hold
   * - ``clk``
     - ``clk``
     - 22 ps
     - 8 ps
   * - ``axil_clk``
     - ``axil_clk``
     - 22 ps
     - 8 ps
   * - ``axil_clk``
     - ``clk``
     - 72 ps
     - 58 ps
   * - ``clk``
     - ``axil_clk``
     - 72 ps
     - 58 ps

Every cell and net is derated by 5% early and late for on-chip variation.
Setup is timed at SS (0.63 V, 100 C) and hold at FF and SS. Paths between
the two clocks are synchronous and are timed at one core period.

Since release 1.1 the clock ports sit at y = 224.8 um and 225.0 um on the
west edge, 106 um further north than in release 1.0, where the runs to the
far banks are shortest. The resets stay at 118.7 um. Route your clocks to
the new place.

The engine's clock distribution adds the insertion delay below behind its
pins, from the port to the clock pins of the registers, the partitions'
registers included. Balance your clock tree to the mean of its ``clk``
pin. ``axil_clk`` reaches its registers through a twin of ``clk``'s path
and ends within 7 ps of ``clk``'s mean at every corner, so the two ports
want the same insertion from your tree, within the 50 ps that the interface
specification allows between them.

.. list-table:: Insertion behind the clock pins, functional mode (ps)
   :header-rows: 1
   :widths: 30 20 20 20

   * - Registers
     - SS
     - TT
     - FF
   * - top's, ``clk``: least, mean, most
     - 317.8, 360.7, 440.7
     - 245.2, 280.1, 348.1
     - 204.4, 234.6, 295.9
   * - top's, ``axil_clk``: least, mean, most
     - 333.1, 359.9, 388.8
     - 258.1, 278.8, 300.9
     - 213.7, 230.8, 248.8
   * - banks', ``clk``: least to most
     - 293.5 to 396.8
     - 239.9 to 313.7
     - 205.7 to 272.1
   * - verify's, ``clk``: least to most
     - 318.3 to 374.1
     - 247.4 to 290.0
     - 207.5 to 242.0

.. list-table:: Clock at each partition pin and behind it, SS (ps)
   :header-rows: 1
   :widths: 20 26 26 28

   * - Partition
     - Pin, early to late
     - Behind the pin (view), least to most
     - Registers, least to most
   * - ``u_bank0``
     - 216.0 to 252.8
     - 99.9 to 143.0
     - 315.8 to 395.8
   * - ``u_bank1``
     - 214.6 to 252.2
     - 101.9 to 144.6
     - 316.5 to 396.8
   * - ``u_bank2``
     - 196.1 to 228.9
     - 97.4 to 140.0
     - 293.5 to 368.9
   * - ``u_bank3``
     - 204.3 to 238.0
     - 97.2 to 139.8
     - 301.5 to 377.8
   * - ``u_verify``
     - 133.2 to 156.2
     - 185.1 to 217.9
     - 318.3 to 374.1

The least is the early arrival and the most the late one, both with the 5%
derate, and the mean lies midway. The partitions' figures are their clock
pins' arrival plus the insertion of their views at the pin's slew. The
figures come from the clock check (``make check-clock``) on the layouts
that ``make`` builds from commit b92de32, which the release run of release
2.0 built again byte for byte, and the shift mode gives the same. The top's
latest register (``reset_stage1[2]``) misses the engine's 420 ps by
20.7 ps, and the top's registers spread over 122.8 ps against 120 ps. Both
are open (see the README). In release 1.1 the top's ``clk`` registers lay
at 265.1 to 384.8 ps and the partitions' at 302.8 to 426.8 ps, and release
1.0 put its ``clk`` registers at 458.3 to 654.3 ps.

.. list-table:: Clock cells and clock power at TT, against release 1.2
   :header-rows: 1
   :widths: 22 26 26

   * - Level
     - Release 1.2
     - Release 2.0
   * - ``dde_bank``
     - 304 buffers, 4.855 mW
     - 253 buffers, 6.407 mW
   * - ``dde_verify``
     - 300 buffers, 5.717 mW
     - 348 buffers, 5.892 mW
   * - ``dde_top``
     - 334 buffers, 8.033 mW
     - 375 buffers, 8.342 mW

The partitions' figures come from ``make clock-partitions``, and the top's
from the clock check, on the layouts named above and on release 1.2's build
(commit fb5d36d), with every input at an activity of 0.1. The bank's clock
costs 1.55 mW more, because its buffers and gates are SLVT and only the two
largest buffer sizes are used. Clock gates are counted apart: 185 in the
bank (31 of them copies of wide gates), 623 in verify and 750 at the top.


Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 20 54

   * - Port
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (11.9 ns)
     - the whole core domain, with every block in flight, the
       configuration registers, the counters and the index
   * - ``axil_rst_n``
     - ``axil_clk``
     - 4 ``axil_clk`` cycles (5.9 ns)
     - the AXI4-Lite handshake state alone

Both resets are active low and can be asserted without regard to the
clocks, alone or together. Hold each low for at least its minimum length
with both clocks running, because every flop in the engine has a
synchronous reset. Reset the ingest source, the pass-through sink,
the FTL and the read port of the DRAM controller together with ``rst_n``,
as AXI4 requires of the read port. After ``rst_n`` rises the engine clears
its index, and ``STATUS.INDEX_READY`` rises 256 to 300 ``clk`` cycles later.
Until then the core ports accept nothing. The interface specification,
section Resets, gives the behaviour of every port in and after reset.

Each reset passes through a two-stage synchronizer on its own clock. The
constraints bound the path from each reset port to its synchronizer by one
period (740.7 ps in functional mode, 5 ns in scan shift) without clock
latency, and check no hold on it, so you need not time the resets against
the clocks.

Inside the engine the top drives the ``rst_n`` pin of every partition from
its synchronized core reset through the same two pipeline registers. A
partition's ``rst_n`` is synchronous to ``clk`` and is timed as an ordinary
input.


Port timing
-----------

The top's constraints give every interface its budget as the largest input
and output delay, in both directions of its handshake, and 0 ps as the
smallest. They drive every input, the clock ports included, from a
``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

.. list-table:: Port delays in the top's constraints
   :header-rows: 1
   :widths: 12 38 12 16 16

   * - Interface
     - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``ingest_``
     - ``ingest_tvalid``, ``tdata``, ``tlast``, ``tuser`` in,
       ``ingest_tready`` out
     - ``clk``
     - 335 ps
     - 2,000 ps
   * - ``pass_``
     - ``pass_tvalid``, ``tdata``, ``tlast``, ``tuser`` out,
       ``pass_tready`` in
     - ``clk``
     - 300 ps
     - 2,000 ps
   * - ``place_``
     - ``place_valid``, ``place_data`` in, ``place_ready`` out
     - ``clk``
     - 260 ps
     - 2,000 ps
   * - ``desc_``
     - ``desc_valid``, ``desc_data`` out, ``desc_ready`` in
     - ``clk``
     - 260 ps
     - 2,000 ps
   * - ``rb_ar``
     - ``rb_arvalid``, ``araddr``, ``arlen``, ``arsize``, ``arburst`` out,
       ``rb_arready`` in
     - ``clk``
     - 300 ps
     - 2,000 ps
   * - ``rb_r``
     - ``rb_rvalid``, ``rdata``, ``rresp``, ``rlast`` in, ``rb_rready``
       out
     - ``clk``
     - 370 ps
     - 2,000 ps
   * - ``csr_``
     - every AXI4-Lite port
     - ``axil_clk``
     - 740 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - both directions
     - ``clk``
     - 370 ps, ``scan_out`` cut
     - 2,000 ps
   * - ``scan_en``
     - in
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``axil_rst_n``
     - in
     - none
     - 740.7 ps to the synchronizer
     - 5,000 ps to the synchronizer

Every delay counts from the mean arrival of its clock at the top's
registers, not from the clock edge at the port. The constraints take as
reference the register whose arrival lies nearest the mean. Where your chip
timing counts from the engine's ``clk`` pin, add the insertion delay of the
engine's tree to the edge from which the delays count, as section
`Clocks`_ gives it.

In functional mode the scan outputs and the lock-up latches of the chains
are false paths, because ``scan_en`` is held low. Each ``scan_in`` reaches
only the scan input of ``u_bank0``. The read-back ports pass straight from
the top's pins to ``u_verify`` without registers, and their paths include
about 121 ps of the top's buffers and wire.


Power
-----

The engine's grid takes M8 and M9, the two layers that the design keeps for
power, and the chip's grid meets it there. Its supply pins, ``VDD`` and
``VSS``, are its M9 straps, 1.6 um wide with 1.0 um between the two nets
and a pair every 21.6 um, running north and south across the whole L. The
M8 straps under them are 2.0 um wide with a pair every 10.8 um. Connect the
chip's VDD and VSS to the M9 straps, and route no chip signal over the
engine on M8 or M9.

Below M8 the top has M1 and M2 rails in its rows and M5, M6 and M7 straps
every 5.4 um. Each ``dde_bank`` has its supply pins on M6, which meet the
top's M7 straps, and ``dde_verify`` has them on M5, which meet the top's M6
straps. The M5 straps stop short of the M5 port pins on the south and notch
edges, so the rows whose rails lose their vias there are kept free of cells
(eight stretches of 27 to 54 um).

The static IR drop is at most 3% per rail, shared out as 2% in the top grid
and 1% in each partition, because the drops of the levels add. Each level
was analysed with ideal supplies at its own supply pins, so the chip grid
must deliver the supply at the engine's M9 straps within its own budget.
Each 256x128 SRAM was taken as 5 mW at an access every cycle, scaled by its
access rate in the workload run. The bank's analysis gives every one of its
twelve SRAMs the rate of the busiest, so its figure is an upper estimate.

.. list-table:: Static IR drop, release runs of 8b5b26e and 29e7871 (equal)
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level
     - Share
     - VDD
     - VSS
     - Note
   * - ``dde_top``
     - 2%
     - 1.08%
     - 0.92%
     - estimate, worst VDD at ``u_verify`` and VSS at ``u_bank0``
   * - ``dde_bank``
     - 1%
     - 0.39%
     - 0.35%
     - estimate, SRAM power from the typical-only model
   * - ``dde_verify``
     - 1%
     - 0.26%
     - 0.28%
     - no SRAM

The worst drops of the top and of a bank add up to at most 1.47% on VDD,
against the limit of 3%. The top's sign-off gives 199.5 mW for the whole engine on the workload run at
TT. That figure is an estimate, since the SRAM power rests on the
typical-only model.


Scan
----

Connect ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` to the chip's
scan controller. In scan shift you hold ``scan_en`` high and clock both
clocks at 5 ns. In functional mode ``scan_en`` must be low. Every level has
full scan with 8 chains, and the top joins them by index. Chain *i* runs from
``scan_in[i]`` through ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3`` and
``u_verify`` to the top's own segment and ``scan_out[i]``.

Each level stitches its chains by flop location in its layout, with the
flops of ``clk`` ahead of those of ``axil_clk``. A lock-up latch is placed
where a chain changes clock, which happens once, in the top segment of
chain 7. The scan flops have only an inverted output, so a chain with an odd
number of flops inverts.

.. list-table:: Chain lengths in flops, commits 78a9a58 and 8b5b26e
   :header-rows: 1
   :widths: 8 16 12 12 12 14 18

   * - Chain
     - Each bank
     - Verify
     - Top
     - Total
     - Lock-up latches
     - Output
   * - 0
     - 754
     - 1,414
     - 1,403
     - 5,833
     - 0
     - inverted
   * - 1
     - 755
     - 1,414
     - 1,404
     - 5,838
     - 0
     - as shifted in
   * - 2
     - 754
     - 1,414
     - 1,404
     - 5,834
     - 0
     - as shifted in
   * - 3
     - 755
     - 1,414
     - 1,404
     - 5,838
     - 0
     - as shifted in
   * - 4
     - 754
     - 1,414
     - 1,403
     - 5,833
     - 0
     - inverted
   * - 5
     - 755
     - 1,414
     - 1,404
     - 5,838
     - 0
     - as shifted in
   * - 6
     - 754
     - 1,414
     - 1,404
     - 5,834
     - 0
     - as shifted in
   * - 7
     - 755
     - 1,415
     - 1,404
     - 5,839
     - 1
     - inverted

The 46,687 scan flops give a longest chain of 5,839, so one load takes
5,839 shifts, or 29.2 us at 5 ns. ``make check-netlist`` traces every chain
in the netlists and shifts patterns through each of them in simulation.


Spare cells
-----------

Every level of release 2.0 holds groups of spare cells for changes in the
metal layers. A group stands in one row and contains 19 LVT cells, all
named ``spare_gNN_KIND_N`` after the group and the kind. Its tie cell is
``spare_gNN_tie`` and its tie net ``spare_gNN_low``. The Trochus-DDE design
specification, section Spare cells, derives the mix and the pitch.

.. list-table:: Kinds in every group
   :header-rows: 1
   :widths: 14 40 8

   * - Kind
     - Cells
     - Count
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 3
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - 3
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_L``
     - 2
   * - ``and``
     - ``AND2x2_ASAP7_75t_L``
     - 2
   * - ``inverter``
     - ``INVx1_ASAP7_75t_L``
     - 3
   * - ``buffer``
     - ``BUFx4_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``
     - 2
   * - ``hold``
     - ``HB1xp67_ASAP7_75t_L``, ``HB3xp67_ASAP7_75t_L``
     - 2
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1

.. list-table:: Spare groups of each level
   :header-rows: 1
   :widths: 22 10 10 26

   * - Level
     - Groups
     - Cells
     - Farthest row point from a group
   * - ``dde_bank``, each of 4
     - 3
     - 57
     - 60.3 um
   * - ``dde_verify``
     - 4
     - 76
     - 45.4 um
   * - ``dde_top``
     - 27
     - 513
     - 81.0 um

Every input of a group is on the group's tie net, driven low, and every
output is open. The spare flop is the exception to the first rule: its
clock pin is on an ungated net of ``clk``, while ``D``, ``SI`` and ``SE``
are tied. In the bank it sits on a leaf that the tree builder made with the
registers of its branch. At the top it hangs on the leaf of the nearest
register that no clock gate stands before, up to 258.4 um away, since the
top's groups also stand where no register is near. The flop is in no scan chain, so the chains are as listed under Scan.
To use a spare, you cut its inputs from the tie net and connect them and
its output in metal. The tie net and the cells are ``dont_touch`` in the
database, so a flow step that repairs timing never moves or resizes them.
A spare flop that you put into a chain takes a place between two flops of
its clock leaf, as release 1.2's register did.

``make check-spares-LEVEL``, which ``make check-layout-LEVEL`` runs, finds
the groups in the place, final and ECO stage DEFs of a level. It fails when
a group lacks a kind, when a spare input has no driven net and when a row
point lies more than 100 um from a complete group.

The tables below give the centre of every group, in the level's own
coordinates. ``make spares-table`` writes them from each level's ECO stage
DEF, here from the layouts that ``make`` builds from commit b92de32.

.. include:: spare_groups.rst


Port budgets of the partitions
------------------------------

A budget is the input or output delay at a partition pin, counted from the
mean clock arrival of the partition's own registers, in functional mode.
Every partition input goes straight into a flop and every output comes
straight from a flop, so the partition side of each path is short.

The first budgets split the cycle evenly, 370 ps on each side of every port.
Once the top had routed, flat timing of the assembled engine (``make
flat-timing``) measured at SS how much time the top takes outside each
partition port. For an input that is the arrival at the pin after the
partition's mean register clock. For an output it is what is left of the
period after the pin, less the slack of the flat path. ``flow/budgets.py``
rounds each figure up to 10 ps and writes it into
``constraints/<partition>_budgets.sdc`` and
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
both modes. The worst setup across a port is +44.4 ps (``u_bank2``
``buf_write_data``) and the worst hold +25.0 ps (``u_bank0``
``buf_read_data``). Budgets written again from that run would move by up to
150 ps (``dde_verify`` ``idx_req_tag`` from 210 to 360 ps, whose flat path
has 203 ps of slack). A trial build with them gave the bank +54.6 ps and
verify +42.7 ps of setup in the flow, and the top +1.9 ps instead of
+33.1 ps, on the ingest logic and the pass-through outputs, which cross no
partition port. The top's placement had moved with the partitions' new
views. The trial was not adopted, since the flat slack across every port is
positive with the budgets in force. In the release run of 29e7871 (release
1.1) the worst setup across a port is +124.1 ps (``u_bank2``
``buf_write_data``) and the worst hold +19.0 ps (``u_verify``
``pt_req_slot``).

Release 2.0 rewrote the budgets from flat timing of its own layouts (the
build after commit e6f2f1c, with the bank's new tree and the spare cells),
each time outside with 30 ps added, rounded up to 10 ps, and never below
release 1.2's budget. 4 of the 59 ports kept their budget of release 1.2.
The partitions and the top were then laid out again against them (commit
b92de32). Flat timing of those layouts (``make flat-timing``, repeated by
the release run) gives every path across a port positive slack, +58.1 ps of
setup at SS and +10.0 ps of hold at FF at the worst, but 13 ports take more
time outside than their budgets, by up to 91.4 ps (``dde_verify``
``pt_req_flags``, 261.4 ps against 170 ps), each listed in
``signoff/pending``. ``make check-budgets`` reports a listed port as
pending and fails on any other port over its budget. The top's flow times a path into a partition against the
partition's view, which gives the time that the partition really needs, so
the top's placement and repairs take whatever a partition leaves, and the
time outside moves with every layout of the partitions (``dde_verify``
``pt_req_flags`` took 140 ps or less on the layouts that the budgets were
written from).

On the layouts of release 2.1 (``make flat-timing``, working build of
commit 1bc643c, which the release run repeats) every path across a port
has positive slack, +65.2 ps of setup at SS and +29.6 ps of hold at FF at
the worst, and 11 of 67 ports take more time outside than their budgets, by
up to 101.4 ps (``dde_verify`` ``pt_req_slot``, 261.4 ps against 160 ps).
Three of them are read-back outputs, which flat timing now measures.
``signoff/pending`` lists each of them with its figure. The table gives
every port, generated by ``make budget-table`` from that run.

.. include:: budget_table.rst

The read-back ports pass straight from the top's ports to ``u_verify``.
Their budgets are set in ``constraints/dde_verify.sdc`` as the top's own
port budgets plus 120 ps of wire, and ``make check-budgets`` holds them with
the generated ones.


Pin orders
----------

The tables below are generated from the partitions' last layouts by
``make pin-tables`` (``flow/pin_table.py`` over the pins that the pin
scripts placed). Each row is one port or one run of neighbouring bits of a
bus, in order along its edge, with the span of its pin centres in the
partition's own coordinates (orientation N).

``dde_bank``
~~~~~~~~~~~~

Every port of the bank sits on the south edge, gathered at its east end, so
that the pins face the inside corner in both arms (the east arm's banks are
placed in R180). The buffer pins lie nearest the corner because the two
buffer SRAM pairs stand at that end of the bank, and the write bus that an
arm's banks share reaches both banks at the same x.

.. include:: pins_dde_bank.rst

``dde_verify``
~~~~~~~~~~~~~~

The ``rb_`` pins sit at the north-east corner, facing the notch and the
top's ``rb_`` pins next to the inside corner, and the top connects them
without registers. The compare, index request and index response pins fill
the rest of the north and east edges, facing the crossbar and router. The
allocation, block, pass-through, placement, result, configuration, clock,
reset and scan pins are on the west and south edges, facing the top logic
in the elbow.

.. include:: pins_dde_verify.rst


What the sign-off leaves out
----------------------------

The release run of commit 29e7871 (release 1.1) gave SIGNOFF PASS at every
level. ``signoff/pending`` holds one row, ``clock-insertion-u_bank3``: bank3's
latest register sees the clock at 426.8 ps at SS against the release's
target of 420 ps, which the requirements do not set. The checks leave out or
estimate the items in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What is left out
   * - LVS
     - The ASAP7 kit has no LVS deck. The check holds each cell's layout to
       its library's and traces the metal and vias of the GDS to every pin,
       supplies included. No device is extracted.
   * - DRC
     - The kit has no sign-off deck, so the flow's KLayout deck runs on a
       sample of the 10 um windows of each die: 636 of 3,180 at the top,
       68 of 338 in ``dde_bank`` and 36 of 100 in ``dde_verify``. Markers of
       the rules that stock blocks break too are counted and not judged.
   * - Antennas
     - The kit has no antenna rules, so none are checked.
   * - SRAM model
     - ``fakeram_256x128`` has a typical-only model. The timing of paths into
       and out of the SRAMs at SS and FF, the SRAM power and the IR drop
       that rests on it are estimates.
   * - Partitions at the top
     - The top is timed with the partitions' Liberty views as given, so its
       slack leaves out the paths inside them, and the views are not checked
       against the partitions' layouts. The project's own flat timing with
       extracted parasitics covers both levels (``make flat-timing``, setup
       +32.1 ps at SS and hold +10.1 ps at FF in the release run of 1.1, both
       modes). It does not measure the read-back ports, which pass from the
       top's pins to ``u_verify`` without registers.
   * - IR drop
     - The analysis is static, with ideal supplies at each level's own
       supply pins. No dynamic drop is computed.
   * - ``scan_en``
     - Each mode holds ``scan_en`` constant, so its change between shift and
       capture is not timed. It must settle before the next clock edge.


Rebuilding
----------

``make signoff``, run from the root of a clean checkout, builds every level
to GDS into ``build/``, runs the sign-off command on each level and then the
project's own checks. The README lists the stage targets of each level.
