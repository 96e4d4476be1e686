Trochus-DDE netlist checks
==========================

Every level of Trochus-DDE has full scan with 8 chains, resets that are
synchronous to their clocks, and fixed link latencies between ``u_verify``
and the four banks. These properties are shown in the netlists by three
simulations of the team's own, apart from sign-off: a scan shift through
every chain, a four-state reset from an unknown start, and a measurement of
both link latencies for every bank.


Running the checks
------------------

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
     - stages searched for the latest layout netlist, ``final route cts place``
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
fails a cycle in which one of them is high while ``rst_n`` is low. Data outputs are
allowed to be unknown while their valid is low, so they are counted only in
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


Results
-------

These results come from one run of every target, each on the latest
netlists then in ``build/``: ``dde_bank/final.v``,
``dde_verify/final.v``, ``dde_top/place.v`` and, for the synthesized runs,
each level's ``synth.v``. The times are the simulation times.

.. list-table:: Results
   :header-rows: 1
   :widths: 22 26 10 10 8

   * - Target
     - Run
     - Passed
     - Failed
     - Time
   * - ``check-scan-dde_bank``
     - ``final.v``
     - 32
     - 0
     - 1 s
   * - ``check-scan-dde_verify``
     - ``final.v``
     - 32
     - 0
     - 2 s
   * - ``check-scan-dde_top``
     - ``place.v``
     - 0
     - 8
     - 25 s
   * - ``check-x-dde_bank``
     - RTL, ``synth.v``, ``final.v``
     - 27
     - 0
     - 1 s
   * - ``check-x-dde_verify``
     - RTL, ``synth.v``, ``final.v``
     - 63
     - 0
     - 1 s
   * - ``check-x-dde_top``
     - RTL, ``synth.v``, ``place.v``
     - 42
     - 15
     - 3 s
   * - ``check-latency``
     - RTL
     - 15
     - 0
     - under 1 s
   * - ``check-latency``
     - ``LATENCY_SOURCE=netlist``
     - 15
     - 0
     - 3 s

The bank chains hold 754 or 755 flops and the verify chains 1,134 or 1,135.
A chain inverts when it holds an odd number of flops, because no inverter
lies between its flops. The latencies
are the same on the RTL and on the netlists.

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

Two faults were found and are open.

1. The top's chains do not pass through the partitions. In
   ``dde_top/place.v`` each ``scan_in[i]`` feeds both ``u_bank0`` and a top
   flop, so the trace reports a fork on all 8 chains, and ``scan_out[i]``
   sees only the top segment of 1,371 or 1,372 flops. The chain from
   ``u_bank0`` to ``u_verify`` ends on an unconnected ``scan_out`` pin of
   ``u_verify``. The ports are buffered before the chains are stitched, so
   the stitching finds a buffer, not ``u_verify``, behind ``scan_out`` and
   starts each chain at ``scan_in``. In a scratch copy with the first top
   flop of each chain moved onto ``u_verify``'s ``scan_out`` pin, the check
   passes 32 of 32 in 25 s, with chains of 5,521 to 5,527 flops and one
   lockup latch in chain 7.
2. ``pass_tvalid``, ``desc_valid``, ``rb_arvalid`` and ``rb_rready`` are
   unknown in cycles 4 and 5 after power-up, on the RTL and on both
   netlists. The interface specification wants them low after 4 cycles.
   Their flops are reset by the pipelined core reset, which reaches them
   only in the sixth cycle. By the same path they would fall up to 2 cycles
   late when ``rst_n`` falls in operation, which was not simulated.


Failures on bad inputs
----------------------

Each check was run once on a broken scratch copy under ``build/netlist/bad/``
to show that it fails.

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


What the checks leave out
-------------------------

The simulations run without delays, so they show function, not timing.
Capture mode and fault coverage are not checked. The reset checks start from
power-up only, assert no reset during traffic and exercise only the
transfers listed above. The latency check runs one traffic pattern without
backpressure on any port, and it reads the bank ports of the top to know
what the buffer holds.
