Release 1.2 runs
================

Release 1.2 is commit fb5d36d. It was judged in a clean clone of that
commit beside the locked limits, with build/ pointing at an empty folder, in
two passes on 15 cores with up to 8 jobs a run. ``make signoff`` built the
partitions, the released top and the changed top, judged ``dde_bank``,
``dde_verify`` and the changed top (``signoff/dde_top_eco.toml``) with the
sign-off command and wrote the figures to ``runs/signoff.csv``. ``make
release`` then judged the same build with the release bars against that
record. The released top's own whole run is in neither pass, because
release 1.1's release run is its record.

The clone built the partitions' DEF, netlists, SPEF, LEF and Liberty files
byte for byte as release 1.1's clean build, and GDS files whose layouts are
the same (KLayout's layout comparison) and whose bytes differ only in the
time stamps of their headers. The released top's ``eco.def`` repeats release
1.1's, and the changed top's ``eco.def`` that of the working build that the
run record ECO: forced unique blocks describes.

make signoff
------------

.. list-table:: Sign-off of each level, make signoff at fb5d36d
   :header-rows: 1
   :widths: 14 30 14 42

   * - Level
     - Verdict
     - Time
     - Main figures
   * - ``dde_bank``
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - 1,635 s
     - setup +43.7 ps, hold +12.8 ps, slew 307.4 ps, drop 0.39% and
       0.35%, mutants 28 of 30 and 18 of 20
   * - ``dde_verify``
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - 1,375 s
     - setup +39.6 ps, hold +9.3 ps, slew 214.1 ps, drop 0.26% and
       0.28%, mutants 29 of 30 and 19 of 20
   * - ``dde_top_eco``
     - SIGNOFF PASS, 30 passed, 4 not applicable
     - 2,585 s
     - setup +44.9 ps, hold +10.0 ps, slew 300.4 ps, drop 1.08% and
       0.92%, mutants 30 of 30 and 20 of 20 from the patched RTL, coverage
       99.9% and 99.7%, power 199.3 mW, frozen figures 19 added, 0
       removed, resized and moved, 33 nets rerouted

The changed top's closing lines::

    PASS  frozen       7 of 7 items passed, 142 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen and goal items::

    frozen     ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
    frozen     placement 0 changes; clock_tree 0 changes (frozen.except allows 1 changes)
    goals      cells_moved 0 (at most 0); cells_added 19 (at most 19)
    goals      cells_removed 0 (at most 0); nets_rerouted 33 (at most 33)

The own checks and the views passed: flow gates, floorplan and layout
checks and equivalence of the last netlist of both partitions, of the
released top and of the changed top, the scan shift (32 of 32) and
four-state reset (38 of 38) on the changed top, the latencies (8 and 11 on
all four banks), flat timing of the changed top (+32.1 ps at SS, +10.1 ps at
FF), the clock check (one target pending, as in release 1.1), the bad-input
cases (17 of 17 detected) and ``make views-eco``::

    signoff: 0 misses that signoff/pending does not list, 105 minutes in all

make release
------------

``make release`` judged the kept build with ``--release`` on each level, so
nothing could stay open and every recorded figure was compared with
``runs/signoff.csv``. It rebuilt nothing (every stage's inputs were
unchanged).

.. list-table:: Release bars, make release at fb5d36d
   :header-rows: 1
   :widths: 14 40 14

   * - Level
     - Verdict
     - Time
   * - ``dde_bank``
     - SIGNOFF PASS, 29 passed, record 18 of 18
     - 1,580 s
   * - ``dde_verify``
     - SIGNOFF PASS, 28 passed, record 18 of 18
     - 1,408 s
   * - ``dde_top_eco``
     - SIGNOFF PASS, 31 passed, record 19 of 19
     - 2,604 s

The changed top's closing lines::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dde_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check and ``make views-eco`` passed again with the same figures::

    signoff: 0 misses that signoff/pending does not list, 97 minutes in all
