Release 1.0 runs
================

Release 1.0 is commit 8b5b26e. It was judged in a clean clone of that
commit, with build/ pointing at an empty folder, in two passes on 15 cores
with up to 8 jobs a run. ``make signoff`` built every level, judged each
with the sign-off command and wrote the figures to ``runs/signoff.csv``.
``make release`` then judged the same build with the release bars
(``SIGNOFF_RELEASE=1``, which runs ``signoff run signoff/LEVEL.toml
--release`` on each level) against that record. The sign-off command
refuses to record and to compare in one run, so the two passes cannot be
merged.

The layouts of the bank and verify are byte for byte those of the earlier
release run at 78a9a58. The top differs, because the constraints now carry
the early ``axil_clk`` edge and the floorplan keeps cells off the rails
that the straps do not reach (see Closure of the layout misses). The top's
ECO stage in the clone wrote the same DEF as the working build that the
``--only`` runs had judged.

make signoff
------------

.. list-table:: Sign-off of each level, make signoff at 8b5b26e
   :header-rows: 1
   :widths: 14 30 14 42

   * - Level
     - Verdict
     - Time
     - Main figures
   * - ``dde_bank``
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - 1,896 s
     - setup +43.7 ps, hold +12.8 ps, slew 307.4 ps, drop 0.39% and
       0.35%, mutants 28 of 30 and 18 of 20
   * - ``dde_verify``
     - SIGNOFF PASS, 26 passed, 8 not applicable
     - 1,682 s
     - setup +39.6 ps, hold +9.3 ps, slew 214.1 ps, drop 0.26% and
       0.28%, mutants 28 of 30 and 18 of 20
   * - ``dde_top``
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - 3,224 s
     - setup +3.6 ps, hold +8.5 ps, slew 271.6 ps, drop 1.08% and 0.92%,
       mutants 30 of 30 and 20 of 20, power 198.6 mW

The checks that were not applicable are the same at every level: no locked
limits beside a clone outside the project folder (lock), nothing frozen,
no antenna rules in the kit, no rebuilt view listed, no fault listed and a
record written rather than compared. Verify holds no macro, and the
partitions have no hardened block below them (levels). The top's summary
line::

    SIGNOFF PASS dde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The 17 steps that follow, the own checks and the views, passed::

    pass     check-netlist (53 s)
    pass     check-latency-final (3 s)
    pass     flat-timing (44 s)
    pass     check-cases (8 s)
    pass     views (75 s)
    signoff: 0 misses that signoff/pending does not list, 137 minutes in all

Flat timing gave setup +30.8 ps at SS and hold +10.1 ps at FF, with the
worst port across a partition edge at +36.1 ps (``u_bank2/buf_write_data``).
Every bank reads its buffer in 8 cycles and answers a probe in 11. The 13
bad-input cases were all detected. ``signoff/pending`` is empty.

make release
------------

``make release`` judged the kept build with ``--release`` at every level,
which compares the main figures with the record that ``make signoff`` had
just written, and ran the own checks and the views again. Every level
passed, and the figures equal the recorded ones. It took 110 minutes.

.. list-table:: Release pass at 8b5b26e
   :header-rows: 1
   :widths: 14 44 14 28

   * - Level
     - Verdict
     - Time
     - Record
   * - ``dde_bank``
     - SIGNOFF PASS, 28 passed, 6 not applicable
     - 1,916 s
     - 18 of 18 figures
   * - ``dde_verify``
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - 1,594 s
     - 18 of 18 figures
   * - ``dde_top``
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - 2,879 s
     - 19 of 19 figures

The top's lines::

    PASS  levels       2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks and the views passed again, 17 of 17, with no miss that
``signoff/pending`` does not list.

Not checked
-----------

The lock check was not applicable in the clone, which has no locked limits
beside it. ``signoff run signoff/LEVEL.toml --only lock`` passed at every
level in the working checkout at fa63d5b, whose ``signoff/`` equals that of
8b5b26e. The kit has no antenna rules, nothing is frozen and no fault or
rebuilt view is listed, so those checks had nothing to judge. The DRC deck
ran on a sample of each die's windows (636 of 3,180 at the top).
