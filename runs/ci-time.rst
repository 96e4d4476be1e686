CI time
=======

``make ci`` passed in a clean clone of f11c4ea with an empty HOME in 41
minutes (22 of 22 steps, log ``ci8.log``), against an aim of 30 minutes.
``tests/run_ci.sh`` ran its steps one after the other, so the run took the
sum of its steps, 2,446 s. Two steps took two thirds of it: the top's flow
to GDS (1,070 s) and the mutant check of the top testbench (556 s). Neither
needs the other, and the mutant check needs no layout at all.

Where the time goes
-------------------

.. list-table:: Steps of ``ci8.log``, and where they run now
   :header-rows: 1
   :widths: 24 10 30 36

   * - Step
     - Time
     - Lane now
     - Starts after
   * - ``signoff-top-mutants``
     - 556 s
     - mutants
     - the start
   * - ``flow-dde_bank``
     - 109 s
     - bank
     - the start
   * - ``flow-dde_verify``
     - 112 s
     - verify
     - the start
   * - ``layout-``, ``equiv-dde_bank``
     - 4 s, 5 s
     - bank
     - ``flow-dde_bank``
   * - ``layout-``, ``equiv-dde_verify``
     - 3 s, 8 s
     - verify
     - ``flow-dde_verify``
   * - ``flow-dde_top``
     - 1,070 s
     - top
     - both partition lanes
   * - ``layout-``, ``equiv-dde_top``, ``cases``
     - 8 s, 23 s, 6 s
     - top
     - ``flow-dde_top``
   * - ``test-bank``, ``test-verify``
     - 7 s, 0 s
     - checks
     - both partition lanes
   * - ``signoff-top-bench``
     - 191 s
     - checks
     - the unit tests
   * - ``floorplan-dde_bank``, ``floorplan-dde_verify``
     - 0 s, 2 s
     - checks
     - ``signoff-top-bench``
   * - ``early-dde_bank``, ``early-dde_verify``
     - 57 s, 132 s
     - checks
     - the partitions' floorplan checks
   * - ``floorplan-``, ``early-dde_top``
     - 2 s, 110 s
     - checks
     - the placed top, while its later stages run
   * - ``latency``, ``flat-timing``
     - 3 s, 38 s
     - checks
     - ``flow-dde_top``

The top's flow is long because of its ECO stage. The log of ``ci8`` does
not split the step, but the release build of 8b5b26e, which has the same
top, took 803 s in the ECO stage of about 1,100 s in all, and 740 s of
those went to three rounds of incremental detailed routing (287 s, 326 s
and 127 s in ``dde_top/logs/eco.log``). The same step took 323 s to 645 s
in the earlier CI logs ``ci4.log`` to ``ci7.log``, which do not name their
commit. The run of ``ci8`` also overlapped ``make release``, which judged
the bank and verify from about 13:23 to 14:26 by the times of its logs,
while ``ci8`` ran from 13:24 to 14:05, so its step times include that
load.

What ran one after the other without need:

* the unit tests, the testbench's sign-off checks and the bad-input cases,
  which need no layout, waited for nothing and blocked everything,
* the two partitions, which share no input,
* the top's floorplan check and early sign-off, which read only the placed
  DEF and the partitions' views, waited about 1,000 s for the top's later
  stages,
* latency and flat timing, which read the final netlists and parasitics,
  waited for the top's layout and equivalence checks.

What was done twice:

* the top's flow step wrote both partitions' views, one after the other
  (12 s and 14 s in the release build), although each partition's step
  could write its own,
* every make hashes the inputs of every stage of its level, and of the
  partitions when the top is asked for. This takes about 1 s with the
  top's databases (timed by hand) and is left as it is,
* each of the sign-off command's checks builds its own simulator of the
  testbench (one for the bench, coverage and mutant checks each). The
  command has no way to share that build, so it is left as it is.

Change
------

``tests/run_ci.sh`` now runs the same 22 steps with the same commands in
four lanes, each tool at 4 threads, so at most three heavy jobs (12
threads) run at once on the 15 cores. The testbench step, which had no
thread count, now runs with ``-j 4`` like the other sign-off steps. The
largest peak in the flow's logs is that of the top's ECO stage, 4.7 GB,
well under the 47 GB of the machine.
The partitions' flow steps also write their views
(``make gds-LEVEL views-LEVEL check-flow-LEVEL``), and the top's flow step
places the top first (``make place-dde_top``), so that its floorplan check
and early sign-off can start while its later stages run. Each step writes
its result to a file of its own, and the summary reads them in the order
of the old script. As before, a step that fails does not stop the steps
after it.

Two hazards shaped the lanes. Every make checks the content stamps of each
stage of its level, writing a temporary file beside each stamp, and two
makes on the same stamps at once can delete each other's file and fail.
Asking for the top checks the partitions' stamps too. So the only makes
that touch a partition's stamps (its flow, layout and equivalence steps) end
before the top's flow starts, and the top's layout and equivalence steps run
in the top's own lane after its flow. The other makes that run beside them
(floorplan, test, latency, flat timing, cases) have no stamps among their
prerequisites. The second hazard is that the sign-off command reads the
top's ``synth.v``, ``eco.def`` and the partitions' views whenever they
exist, even for ``--only coverage,mutants``. Both testbench checks therefore run
from a copy of the sources without ``build/`` (``build/ci/source``), so
they judge exactly what they judged when they ran before the flow. The
early sign-off of the placed top reads only ``place.def``, the partitions'
views and the constraints, as before.

.. list-table:: Lanes at each phase of the run
   :header-rows: 1
   :widths: 20 56 14

   * - Phase
     - Side by side
     - Threads
   * - partitions
     - mutants, bank flow, verify flow
     - 12
   * - top flow
     - mutants, top flow, checks lane (unit tests, testbench, early runs)
     - 12
   * - after the top
     - top layout and equivalence, then cases; latency, then flat timing
     - 8

Result
------

``make ci`` with lanes passed in a clean clone of 9cb800f, run by
``.ci/run`` with an empty HOME: 22 of 22 steps in 577 s, against 2,446 s
for ``ci8.log``. Nothing else ran on the machine for most of it. The
longest lane was the mutant check (469 s), which starts at once and ends
before the top's lane, so the run took the top's chain: the partitions'
flows (86 s and 90 s, side by side), the top's flow (286 s, the new clock
distribution included), then its checks, latency and flat timing.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 22 22

   * - Run
     - Before (``ci8.log``)
     - After (clean clone of 9cb800f)
   * - ``make ci``
     - 2,446 s
     - 577 s
   * - ``signoff-top-mutants``
     - 556 s
     - 469 s, beside the flows
   * - ``flow-dde_top``
     - 1,070 s
     - 286 s
   * - ``signoff-top-bench``
     - 191 s
     - 189 s

The top's flow took 286 s where ``ci8.log`` gave 1,070 s. Most of that
gap is its ECO stage, which the new clock distribution leaves with less to
mend, and ``ci8`` ran beside ``make release``. The projections made before
the run (about 1,220 s and 570 s from the step times of ``ci8.log`` and
``ci6.log``) are replaced by the measured figure.

Parts of the new script were run in a clean clone of 3dee978 that carried
it, at 4 threads a job, beside other layout runs on the machine:

* ``CI_SKIP`` leaving ``test-bank``, ``test-verify`` and ``cases``: 3
  passed in 6 s, and with two floorplan checks and no build both failed and
  were listed with the ends of their logs,
* the bank lane with its floorplan check: ``flow-dde_bank`` with the views
  passed in 88 s (views 9 s), ``layout-dde_bank`` in 3 s, ``equiv-dde_bank``
  in 4 s,
* the testbench step's command, by hand from a copy of the sources made
  as the script makes it (``--only design,bench,coverage -j 4``): 193 s
  against 191 s without
  ``-j`` in ``ci8.log``, with no file of ``build/`` among the report's
  inputs and the release run's 99.9% of lines and 99.7% of branches,
* the verify and top flows with the top's floorplan check and early
  sign-off: the early run started once the top was placed and passed in
  100 s while the top's clock tree and routing stages ran, with the same
  inputs as before. ``flow-dde_verify`` passed in 92 s and
  ``flow-dde_top`` in 913 s (ECO stage 653 s), and the top's ``eco.def``
  equals that of the release build byte for byte,
* the steps after the top's flow (layout, equivalence and cases in one
  lane, latency and flat timing in the other): all five passed in 36 s,
  against 78 s one after the other in ``ci8.log``.

The mutant step and the partitions' early runs were not run with the new
script. Their commands are those of the old script, and the mutant step
runs from the same copy of the sources as the testbench step.
