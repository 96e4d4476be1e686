Port budgets
============

Release 2.0 holds every partition port to its budget with an own check,
``make check-budgets`` (``tests/check_budgets.py``), which reads the time
that the top takes outside each port from ``make flat-timing`` and the
budgets from ``constraints/LEVEL_budgets.sdc``. The budgets were rewritten
from flat timing of release 2.0's layouts, and the check still fails on 13
of 59 ports, which ``signoff/pending`` lists. This record gives the runs,
the cause and a fix that was tried and not adopted.

Runs
----

Each row is ``make flat-timing`` and ``make check-budgets`` on a full build
of the partitions and the top.

.. list-table:: Ports over their budgets
   :header-rows: 1
   :widths: 46 18 36

   * - Layouts and budgets
     - Ports over
     - Worst
   * - release 1.1's layouts (the build of fb5d36d), budgets of a8de154
     - 34 of 59
     - ``dde_verify`` ``idx_req_bucket``, 321.1 ps against 200 ps
   * - release 2.0's first layouts (the build after a853b70), same budgets
     - 34 of 59
     - ``dde_verify`` ``idx_req_tag``, 412.4 ps against 210 ps
   * - budgets from that run with 10 ps added, all levels laid out again
     - 17 of 59
     - ``dde_bank`` ``idx_req_way``, 422.4 ps against 290 ps
   * - budgets from the next run with 30 ps added (commit 10e2776), all
       levels laid out again (b92de32)
     - 13 of 59
     - ``dde_verify`` ``pt_req_flags``, 261.4 ps against 170 ps

Flat timing stays positive on every path across a port in every run, +58.1
ps of setup at SS and +10.0 ps of hold at FF on b92de32's layouts, and the
partitions close against their new budgets (flow setup +72.0 ps in the
bank and +34.5 ps in verify). ``idx_rsp_hit`` into ``u_verify``, 6.3 ps
over its 340 ps budget in release 1.2, now has 430 ps and takes 333.5 ps.

Cause
-----

The top's flow times a path into a partition against the partition's view,
which gives the time that the partition needs on the built layout, not its
budget. The top's placement and repairs therefore take whatever time a
partition leaves, hold buffers included, and the time outside a port moves
with every layout of the partitions: ``dde_bank`` ``idx_req_way`` took
280 ps or less on release 2.0's first layouts and 422.4 ps on the layouts
built against the budgets written from them, and ``dde_verify``
``pt_req_flags`` took 140 ps or less on the layouts that the last budgets
came from and 261.4 ps on the next. A rebudget moves the partitions, whose views move the top. The
budgets hold only where their margin covers that movement, and no margin
tried here covered every port.

Trial: budget-bound views
-------------------------

A second build of release 2.0 made the top honour the budgets. ``flow/budget_views.py`` writes each
partition's slow view again with every budgeted arc set to its budget
(design specification, section Port budgets), and the top's route and ECO
stages time setup at SS against those views, hold and FF against the real
ones. The bank keeps its budgets. Verify's were written again from the
release 2.0 flat timing with the same rule (``flow/budgets.py --partition
dde_verify --margin 30 --keep-floor --cap dde_verify:cmp_rd_data=470``),
because ``pt_req_flags``, ``pt_req_slot`` and ``plc_valid`` carry hold
buffers at the top that their old budgets leave no room for. The first
trial also wrote the bank's budgets again, and the bank's layout against
them put its latest register 158.3 to 163.0 ps behind its pin, over the
150 ps target, so the bank's budgets went back to those of release 2.0.

Each trial below is ``make gds-dde_top`` with 4 threads on the partitions
named, then ``make flat-timing``, ``make check-budgets`` and ``make
check-clock``. The trial numbers are this record's own.

.. list-table:: Trials of the budget-bound views
   :header-rows: 1
   :widths: 6 44 14 14 22

   * - Trial
     - Change
     - Ports over
     - Flat setup, hold (ps)
     - Last global route, ECO stage
   * - 1
     - views from placement on, both partitions' budgets rewritten
     - 0 of 59
     - +42.2, +9.9
     - 6 edges, all around C
   * - 2
     - bank budgets back, the top's tree in SLVT
     - 1 (``idx_rsp_hit``, 375.5 of 320 ps)
     - +40.6, +9.9
     - 46 edges
   * - 3
     - views in the route and ECO stages only, leaf lead 15 ps
     - 0 of 59
     - +34.8, +9.9
     - 4 edges, all around C
   * - 4
     - as 3, the tree builder's rule on half the levels
     - not run
     - not run
     - 176 edges; ECO stage ended at -52.4 ps on the bound views
   * - 6
     - only the strip's branch in SLVT, lead 35 ps, spare flops on ungated
       leaves with buffers at the leaf
     - 0 of 59
     - -13.8, +9.9
     - 345 edges, 292 around C
   * - 7
     - as 6 with the spare flops of trial 3
     - 12 of 59
     - +14.6, +9.9
     - 108 edges, all around C
   * - 8
     - as 7 with the tree in LVT
     - 13 of 59
     - +0.9, +9.9
     - 92 edges, 91 around C
   * - 9
     - trial 3 again, and the ECO stage moves each far spare flop's clock
       buffer to its feeding driver as a ``BUFx12f``
     - 0 of 59
     - +34.8, +9.9
     - 5 edges, all around C

The project's run table holds the ECO stage of trials 3, 6, 7, 8 and 9,
whose setup figures are read on the bound views. Trial 3 ran three times
with the same result (trial 5 was trial 3 with an
ECO setting that its code did not reach). In trials 4, 6, 7 and 8 the
route stage's last global route, after the hold repair on extracted wires,
ended with 2,119 to 3,510 gcell edges over capacity against 283 in trial
3, and the ECO stage could not bring the bound views back to zero slack.
Those trials changed the tree and so every later stage, and no one cause
was found in them. Trial 9 changed only the ECO stage, so its stages up to
the final one are those of trial 3. It is commit 981306e, which a clean
clone built byte for byte and judged (run record Release 2.0 runs). CI
passed there, the budget check among its steps, but the top failed
sign-off on its clock and one slew, and its setup came to +13.8 ps, so the
release keeps the first build and the 13 ports stay over their budgets.

Trial 9's least margins are 24.2 ps at ``dde_bank`` ``idx_rsp_hit``
(295.8 of 320 ps) and 28.0 ps at ``dde_verify`` ``res_block`` (202.0 of
230 ps)::

    budgets: dde_bank least margin 24.2 ps at idx_rsp_hit (295.8 of 320 ps)
    budgets: dde_verify least margin 28.0 ps at res_block (202.0 of 230 ps)
    budgets: 59 ports, 0 over their budgets, 0 without a budget
    budgets: PASS

What stays open:

* The bound views take each arc as a constant, so the top's repair does
  not see a partition output that it loads beyond the sign-off load, or
  an input edge slower than the view's table assumes.
* The ``rb_`` ports of ``u_verify`` are the top's own ports and have no
  entry in the generated budget file, so the bound views did not hold
  them. Trial 3 put ``rb_rdata[217]`` 515.8 ps outside ``u_verify``
  against the 490 ps of verify's constraints. Flat timing then cut every
  top port and the budget check read only the generated files, so only the
  top's sign-off timed that path, through verify's view. Release 2.1's
  flat timing times the top's ports, and its budget check holds the
  ``rb_`` budgets of verify's constraints (run record Release 2.1 runs).
* The budgets have no hold side (design review DR-36).
