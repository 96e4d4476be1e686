Top sign-off
============

The top was judged in two runs of the layout checks before its whole run,
each on the final layout that the flow built at the time. The first
(``build/signoff_top_t1``, one job) passed every check it ran but the
electrical one::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst scan_out_buffer_6/A 0.4545 ns (at most 0.32), _39658_/A 0.3841 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       11 of 11 items passed

Its worst setup was +9.6 ps at SS and its worst hold +9.1 ps at FF, both in
the functional mode. The grid check alone took 40 minutes on one job, since
the top's 2.9 million filler cells each join both supplies.

Slow edges
----------

The route stage of the top does not repair slew after global routing (see
"Top routing closure"), and the four pins over the limit were the price.
The flow's own extraction read those nets' edges faster than sign-off does,
by 14% on the worst one (314 ps against 358 ps). The routing stage now
strengthens every driver whose edge is over 180 ps after detailed routing,
with the next larger cell of its family, in up to three rounds. The second
run (``build/signoff_top_t2``, electrical and slack only) then left one pin
over the limit, at the end of a chain segment that runs from ``u_bank1``
across ``u_bank0``, and found an input port whose buffer repair had taken
out::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer2857/A 0.3584 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ingest_tvalid
    PASS  slack        36 of 36 items passed

Attempts to widen the strengthening to the top's drivers across the banks,
to put back port buffers after routing, and to leave the chain segments
between partitions out of the wires across the banks each moved the
placement, and the layouts that followed had slower edges elsewhere (a scan
enable net of 244 um at 523 ps) or missed setup by up to 24.9 ps. They were
taken back, and the final layout is the one that t2 judged.

Whole run
---------

The whole sign-off of the final layout (``build/signoff/dde_top``, 8 jobs)
passed the function checks, mutants included, and most layout checks::

    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer2857/A 0.3584 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ingest_tvalid
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  placement    4 of 4 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (17.80, 456.17) in dde_top, (17.77, 456.17) in dde_top, (17.80, 453.86) in dde_top and 19 more; stock blocks have none

The grid, IR drop, routing, macro and constraint checks of this whole run
had not reported when this record was written. On the earlier final layout
the layout-check run t1 passed grid, routing, macros, clocks, constrained,
exceptions and sdc, and failed the static IR drop: 2.17% on VDD and 2.01% on
VSS against the top's 2% share, at the clock buffers just north of
``u_verify``::

    FAIL  ir           0 of 2 items passed
            2.1671 % (at most 2), 15.2 mV at clkbuf_0__13154_ (148.608, 263.79)

The DRC markers lie inside ``u_bank0``'s outline, 2 to 5 um under its top
edge, where the top draws no M4. The bank's own run checked 68 of its 338
windows and passed, so they are likely the bank's own and are not yet
traced. The slow edge is the end of the chain segment from ``u_bank1``
across ``u_bank0``, and ``ingest_tvalid`` meets the gate that repair built
in place of its buffer. Each stands in ``signoff/pending``.

Release run
-----------

``make signoff`` in a clean clone of commit 78a9a58 with an empty build/
judged the top after both partitions had passed (``--record``, 8 jobs,
3,210 s), with SIGNOFF PASS::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=128 bench_readback_cycles=1500 bench_sustained_start_ns=3255 bench_sustained_end_ns=18330 synth_cells=25012 die_area_um2=3.1156e+05 core_area_um2=2.4346e+05 cell_area_um2=7547.3 wire_length_um=9.3927e+05 power_mw=199.47 period_ns=0.7407 setup_slack_ns=0.03776 hold_slack_ns=0.009235 timed_endpoints=51491 exceptions=8 excepted_endpoints=17 max_delays_ns=5.7407
    SIGNOFF PASS dde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Selected items of that run:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - setup, func, SS
     - +37.8 ps, ``u_crossbar.arm_write_data[357]`` to
       ``u_bank2/buf_write_data[101]``
   * - hold, func, FF
     - +9.2 ps
   * - slew, SS
     - worst 317.5 ps at ``rebuffer2712/A`` (limit 320 ps), no pin over
   * - static drop
     - VDD 1.08% at ``u_verify``, VSS 0.92% at ``u_bank0`` (share 2%)
   * - clock slew, TT
     - 45.4 ps (limit 60 ps)
   * - mutants
     - 30 of 30, control 20 of 20
   * - coverage
     - lines 99.87%, branches 99.67%
   * - DRC
     - 636 of the die's 3,180 windows drawn by the command, 258 rules, no
       judged marker
   * - power
     - 199.5 mW on the workload run at TT

The clone's location has no locked limits beside it, so the run's lock
check was not applicable there; ``signoff run signoff/dde_top.toml --only
lock`` in the working checkout passed (2 of 2), as did the same run for
each partition.

Release 1.0 run
---------------

The top of commit 8b5b26e constrains the early ``axil_clk`` edge and keeps
cells off the rail stretches that the straps miss, so its layout differs
from that of 78a9a58. ``make signoff`` in a clean clone judged it after
both partitions had passed (``--record``, 8 jobs, 3,224 s), with SIGNOFF
PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 636 of the die's 3180 windows; --seed draws others
    figures: ... cell_area_um2=7704.2 wire_length_um=9.3847e+05 power_mw=198.59 period_ns=0.7407 setup_slack_ns=0.003606 hold_slack_ns=0.00854 ...
    SIGNOFF PASS dde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Top, release runs of 78a9a58 and 8b5b26e
   :header-rows: 1
   :widths: 22 34 44

   * - Item
     - 78a9a58
     - 8b5b26e
   * - setup, func, SS
     - +37.8 ps
     - +3.6 ps, ``pass_tready`` to ``clockgate$_672/ENA``
   * - hold, func, FF
     - +9.2 ps
     - +8.5 ps, ``u_crossbar.link_read_data[799]`` to
       ``u_crossbar.arm_write_data[286]/SI``
   * - slew, SS
     - 317.5 ps at ``rebuffer2712/A``
     - 271.6 ps at ``u_crossbar.arm_write_data[275]/D``
   * - clock slew, TT
     - 45.4 ps
     - 35.6 ps (limit 60 ps)
   * - static drop
     - VDD 1.08%, VSS 0.92%
     - VDD 1.08% at ``u_verify``, VSS 0.92% at ``u_bank0``
   * - power, workload at TT
     - 199.5 mW
     - 198.6 mW
   * - mutants, coverage
     - 30 of 30, 20 of 20; 99.87%, 99.67%
     - 30 of 30, 20 of 20; 99.87%, 99.67%

The worst drop of both layouts lies at the partitions' supply pins, which
carry their whole power, and not in the top's rows. ``make release`` then
judged the same build with ``--release`` against that record: SIGNOFF PASS,
29 passed, record 19 of 19, 2,879 s (see Release 1.0 runs).
