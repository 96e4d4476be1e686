Release 1.1 runs
================

Release 1.1 is commit 29e7871. It was judged in a clean clone of that
commit, with build/ pointing at an empty folder, in two passes on 15 cores
with up to 8 jobs a run. The clone lay beside the locked limits, so the
lock check ran at every level, unlike in the release runs of 1.0.
``make signoff`` built every level, judged each with the sign-off command
and wrote the figures to ``runs/signoff.csv``. ``make release`` then judged
the same build with the release bars (``SIGNOFF_RELEASE=1``, which runs
``signoff run signoff/LEVEL.toml --release`` on each level) against that
record. The sign-off command refuses to record and to compare in one run,
so the two passes cannot be merged.

The clone's build wrote the same ``eco.def`` at every level as the working
build that the whole runs of the run record Top clock distribution judged,
byte for byte. The GDS files differ only in the time stamps of their
library and structure headers. The partitions' layouts are those of
release 1.0.

make signoff
------------

.. list-table:: Sign-off of each level, make signoff at 29e7871
   :header-rows: 1
   :widths: 14 30 14 42

   * - Level
     - Verdict
     - Time
     - Main figures
   * - ``dde_bank``
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - 1,617 s
     - setup +43.7 ps, hold +12.8 ps, slew 307.4 ps, drop 0.39% and
       0.35%, mutants 28 of 30 and 18 of 20
   * - ``dde_verify``
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - 1,411 s
     - setup +39.6 ps, hold +9.3 ps, slew 214.1 ps, drop 0.26% and
       0.28%, mutants 29 of 30 and 19 of 20
   * - ``dde_top``
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - 2,552 s
     - setup +44.9 ps, hold +10.0 ps, slew 300.4 ps, clock slew 51.4 ps
       at TT, drop 1.08% and 0.92%, mutants 30 of 30 and 20 of 20,
       coverage 99.9% and 99.7%, power 199.3 mW

The checks that were not applicable: nothing frozen, no antenna rules in the
kit, no rebuilt view listed, no fault listed and a record written rather
than compared. Verify holds no macro, and the partitions have no hardened
block below them (levels). The top's summary line::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures that changed from release 1.0's record
(``runs/signoff.csv``): setup from 0.003606 to 0.044891 ns, hold from
0.00854 to 0.010039 ns, power from 198.591 to 199.262 mW, cell area from
7,704.22 to 7,681.02 um\ :sup:`2` and wire length from 938,468 to
952,164 um. The partitions' figures are unchanged.

Its timing and clock items::

    slack      setup_slack_func_SS_ns 0.044891, hold_slack_func_FF_ns 0.010039
    electrical slew/func/SS pass 0 pins over; worst rebuffer3024/A 0.3004 ns (at most 0.32)
    clocks     port_skew/func/SS/clk pass 0.033015 ns (at most 0.037035), u_pass.pass_tdata[20]$_DFFE_PP_/CLK at 0.3073, mean 0.3404; 0 of 810 port registers over
    clocks     port_skew/func/SS/axil_clk pass 0.0042416 ns (at most 0.07407), u_csr.write_word[5]$_DFFE_PP_/CLK at 0.3296, mean 0.3339; 0 of 84 port registers over
    clocks     slew/func/TT pass 51.387 ps (at most 60), u_router.corner_response[154]$_DFFE_PP_/CLK; 0 of 11231 pins over
    ir         drop/VDD pass 1.0823 % (at most 2), 7.58 mV at u_verify (177.612, 206.55)
    ir         drop/VSS pass 0.92 % (at most 2), 6.44 mV at u_bank0 (129.978, 393.363)

The 18 steps that follow, the own checks and the views, passed::

    pass     check-netlist (43 s)
    pass     check-latency-final (2 s)
    pass     flat-timing (33 s)
    pass     check-clock (10 s)
    pass     check-cases (6 s)
    pass     views (58 s)
    signoff: 0 misses that signoff/pending does not list, 102 minutes in all

Flat timing gave setup +32.1 ps at SS and hold +10.1 ps at FF, with the
worst setup across a partition edge at +124.1 ps
(``u_bank2/buf_write_data``) and the worst hold across one at +19.0 ps
(``u_verify/pt_req_slot``). Every bank reads its buffer in 8 cycles and
answers a probe in 11. The 17 bad-input cases were all detected.

The clock check's summary::

    func   SS      top registers clk        265.1   338.6   384.8   119.7
    func   SS      top registers axil_clk   306.4   332.5   356.8    50.3
    func   SS      u_bank3 registers        322.7           426.8   104.1
    func   SS      u_verify registers       318.0           373.4    55.4
    clock: cells on the top's clock network
      buffers     334    80.438 um2
      inverters     0     0.000 um2
    clock: power at TT in func, clock group 8.032 mW of 50.100 mW, activity input 0.1 duty 0.5
    clock: PASS with 1 pending targets

The pending target is bank3's latest register at 426.8 ps against 420 ps
(``clock-insertion-u_bank3`` in ``signoff/pending``); the run record Top
clock distribution gives its six attempts.

Verify's mutant check proved the mutant at ``verify_outcome.sv:320`` that
holds bit 1 of ``state[slot]`` at 0 equivalent (``equivalent`` in its
``mutants.csv``). The ``make signoff`` of 3dee978 had listed it as a
survivor, and the verification document had argued it unobservable without
a proof. The two survivors are those at ``verify_scheduler.sv:153`` (whole
draw) and ``verify_outcome.sv:330`` (control draw). The bank's survivors are
those of release 1.0: ``dde_bank_index.sv:131`` three times and
``dde_bank_clear.sv:12``.

make release
------------

``make release`` judged the kept build with ``--release`` at every level,
which compares the main figures with the record that ``make signoff`` had
just written, and ran the own checks and the views again. Every level
passed, and the figures equal the recorded ones. It took 95 minutes.

.. list-table:: Release pass at 29e7871
   :header-rows: 1
   :widths: 14 44 14 28

   * - Level
     - Verdict
     - Time
     - Record
   * - ``dde_bank``
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - 1,577 s
     - 18 of 18 figures
   * - ``dde_verify``
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - 1,389 s
     - 18 of 18 figures
   * - ``dde_top``
     - SIGNOFF PASS, 30 passed, 4 not applicable
     - 2,558 s
     - 19 of 19 figures

The top's lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks and the views passed again, 18 of 18, with no miss that
``signoff/pending`` does not list. The clock check's report and the flat
timing figures were the same as in ``make signoff``. The mutant checks gave
the same counts at every level.

Not checked
-----------

The kit has no antenna rules, nothing is frozen and no fault or rebuilt
view is listed, so those checks had nothing to judge. The DRC deck ran on
a sample of each die's windows (636 of 3,180 at the top). The release
bars compare the figures with the record of the same build, so they do
not compare release 1.1 with release 1.0; the README's Release 1.1 section
and the run record Top clock distribution do.
