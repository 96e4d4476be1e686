Port budgets
============

Release 2.0 holds every partition port to its budget with an own check,
``make check-budgets`` (``tests/check_budgets.py``), which reads the time
that the top takes outside each port from ``make flat-timing`` and the
budgets from ``constraints/LEVEL_budgets.sdc``. The budgets were rewritten
from flat timing of release 2.0's layouts, and the check still fails on 13
of 59 ports. This record gives the runs and the cause.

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

What would close it is a top that honours the budgets: partition views
written from the budgets rather than from the built layout, or a
constraint at the top on each path into and out of a partition. Neither
was built here. The check stays in ``make signoff`` and CI, and fails.

Not done: the hold side of the budgets (each is ``[0, max]``, design review
DR-36), and a second rebudget round with a rule to stop.
