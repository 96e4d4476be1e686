Inside corner congestion
========================

Release 1.1's top left 222 overflowed gcell edges at the route stage's last
global route (``route_congestion_eco.rpt``), 160 of them around C, and the
top built from main at c45f636 left 249 (178 around C). The detailed route
closed in both, but the target for release 2.0 is an overflow of at most 13,
as in release 1.0, and none near C. This record gives the cause, the two
changes made, and what is still open. Every layout run here is ``make
gds-dde_top`` (or ``route-dde_top``) at 4 threads on release 1.2's bank and
verify builds.

Cause
-----

The map below draws the release 1.1 markers over the top's cell density
(white is full). They sit where the density is highest: north-east of
``u_verify``, at the west lip of the strip's mouth, and in a column at the
strip's east end.

.. figure:: ../doc/images/top_corner_before.png

   Release 1.1's top (the build of release 1.2's runs), x 120 to 400 um,
   y 180 to 340 um. Red squares are horizontal edges, yellow vertical, larger
   for a larger overflow. Partitions are blue, the strip's fence green.

The report lists, for each edge, the nets that use it. Of the 663 such
entries in release 1.1's 222 markers, 595 are nets of hold buffers, 57 are
scan hops and 11 are other logic. No clock, read-back or partition net is
among them, and 212 of the 222 edges would be within capacity without the
hold buffers' nets. The top holds 11,912 hold buffers, 5,402 from the clock
tree stage and 6,510 from the route stage, and 5,901 of them stand within
x 200 to 290 um, y 250 to 330 um (3,276 before scan inputs, 2,625 before
data inputs). In main's build the 4,686 hold buffers in that box are, by
the registers around them:

============================================================ ===========
Path                                                         Buffers
============================================================ ===========
``u_pass.u_beats.entry`` scan hops                           1,314
bank pins into ``u_crossbar.link_read_data`` (north arm)       768
``link_read_data`` into ``corner_read_data``                   492
``cross_data`` into ``arm_write_data``                         392
``link_response`` into ``u_router.corner_response``             66
============================================================ ===========

Three things put them there:

* Placement filled the elbow beside C to the 0.60 target (55 to 65% in
  10 um bins), and the hold buffers added later took it to 70 to 80%.
* The east arm's corner registers stand west of the mouth, at the far end
  of the north tap's tree, while their link registers stand just inside the
  strip, early on the strip's tree. At FF ``u_crossbar.link_read_data[996]``
  is clocked at 197.3 ps and ``corner_read_data[996]`` at 244.7 ps, so hold
  repair put two buffers (HB4 and HB3, 63 ps) on that path, and on each of
  the others like it.
* The hold repair after the detailed route works on extracted wires, after
  the taps have been balanced again (release 1.1 took a delay cell off the
  north and south taps there). It pads 3,400 to 4,300 more paths, and the
  last, incremental global route adds their nets to gcells that are
  already full.

Per layer, a fresh global route of release 1.1's routed netlist, with its
wires taken up, overflows by 154 tracks: M2 87, M4 35, M6 30 and M3 2,
all but 7 edges at the mouth (x 256 to 262 um, tightest at (256.5, 273.6) um,
113% of what detailed routing can fill). 1,785 nets cross x = 260 um
between the strip's floor and C on M2, M4 and M6 (guides on M2 1,000, M4 966,
M6 543), 5 to 9 of them per 0.57 um gcell row on M2 and M4, against 8 to 9
derated tracks. Among them are the read data of banks 2 and 3, 162
``rb_rdata`` nets, and the nets of 94 repeaters that repair placed on the
mouth's west lip, whose input and output both cross it.

The other candidates were read as follows:

* The clock trunk's rule is not built as written. ``create_ndr`` refuses the
  layer list (``ODB-1009 Invalid input in create_ndr cmd``), so
  ``clock_trunk`` keeps the default widths and no spacing, and the trunk
  routes as a plain net. The double spacing that does reach the corner is
  the tree builder's own rule (``CTS_NDR_0``) on the upper half of each leaf
  tree, about 220 nets.
* ``u_verify``'s north-east read-back pins add 198 nets across the mouth,
  but none of them is listed at a marked edge.
* The corner registers are the second cause above.

Fix
---

Two changes were made, both in the top's scripts:

* ``place_density`` in ``flow/dde_top.tcl`` is 0.45 instead of 0.60. The
  top's cells take about 7% of its free rows, so the target spreads only
  the crowded places.
* ``flow/top_clock.tcl`` moves a clock gate from the north or south group to
  the strip's group when every register it drives takes its data, directly
  or through one inverter or buffer, from a register in the strip's fence.
  26 gates moved (``clock: 26 gates of registers fed from the strip join
  its tap``).

Results
-------

Setup is at SS and hold at FF, from the flow's own ``eco_summary.txt``.
Overflow is in tracks over the derated capacity. Edges near C lie within
x 215 to 285 um, y 250 to 330 um, and hold buffers are counted within x 200
to 290 um, y 250 to 330 um.

================================================ ========== ========== ==========
Figure                                           1.1        c45f636    d645960
================================================ ========== ========== ==========
route stage, first global route                  118        208        23
route stage, after the first repairs             219        353        17
route stage, last global route                   238        261        135
edges at the last one, near C                    160        178        95
ECO stage, last global route                     none new   2          13
hold buffers near C                              5,901      4,686      3,888
detailed route markers                           0          0          0
setup (ps)                                       +41.6      +31.7      +53.2
hold (ps)                                        +10.6      +11.1      +10.9
wire length after the route stage (um)           951,137    941,020    928,441
================================================ ========== ========== ==========

The 1.1 column is the build of release 1.2's runs. The two runs of d645960
gave the same figures. The project's run log holds the route and ECO stage
rows of c45f636, d645960 and the trial below, in that order.

The report lines of d645960's route stage::

    [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
    [INFO RSZ-0032] Inserted 4307 hold buffers.
    [INFO GRT-9010] 130 gcell edges exceed the adjusted capacity by 135 tracks; all have free tracks.
    route: pass 1 ends with 0 markers

The hold buffers on the corner registers' data fell from 492 to 117 near C.
The last global route of the route stage still ends with 135, 95 of them
near C, and 123 of its 130 edges again clear without hold buffers' nets.

The map of d645960 is not kept; the picture of release 2.0 below took its
place.

What failed or stays open
-------------------------

* A partial placement blockage of 45% over the elbow beside C stopped the
  placement stage: the legalizer moved cells by up to 214 um and refused
  the taps under the blockage (``DPL-0033``). The lower global target
  replaced it.
* A fresh global route in place of the last incremental one, with the
  detailed route redone, ended with 45 tracks of overflow on d645960's
  clock tree. It needs a change to ``flow/route.tcl``, which every level
  runs, so it was not kept.
* Taking the trunk rule off the taps' nets, which changes no width or
  spacing, still changed the tree builder's result. That trial (not kept)
  ended the route stage's first global route with 182, its last with 104
  and the ECO stage's last with 1, against 23, 135 and 13, with +43.3 ps of
  setup and +10.3 ps of hold. Why the tree changed was not found.
* The target is not met. The ECO stage's last global route ends with 13,
  but all 11 of its edges lie at the strip's mouth, and the route stage's
  last ends with 135. The rest comes from the hold repair after the
  detailed route. Balancing the taps before the first hold repair, or
  ordering the pass FIFO's scan hops by clock arrival, could remove part of
  it. Neither was tried, and the trunk rule's syntax and the tree builder's
  own rule at the top were left as they are.
* Sign-off was not run on these layouts.

On release 2.0's partitions
---------------------------

The runs above used release 1.2's partitions. With release 2.0's banks,
whose tree is designed and about 64 ps shallower, the second change made the
strip's tap the latest of the top (own mean 405.4 ps at SS on global routes
against 362.7 ps), and the balance delayed every other tap towards it, so
the top's registers reached 439.6 ps in the clock check. It was reverted
(commit 8617d54), and the lower placement target stays. The release 2.0
layouts (the build of b92de32, which the release run repeats byte for byte)
end as follows.

================================================ ========== ==========
Figure                                           1.1        2.0
================================================ ========== ==========
route stage, last global route, markers          222        130
route stage, last global route, overflow         238        138
markers around C at that route                   160        102
ECO stage, last global route, markers            222        6
ECO stage, last global route, overflow           238        6
markers around C at that route                   160        6
hold buffers, clock tree stage                   5,402      5,234
hold buffers, route stage                        6,510      6,740
detailed route markers                           0          0
================================================ ========== ==========

In release 1.1 the ECO stage stored no marker of its own and wrote the
route stage's again. The ECO stage of release 2.0 reroutes globally, and
its last route ends with 6 gcell edges over by one track each, within the
13 of release 1.0, but all 6 lie around C, so the target of none there is
not met. The route stage's last global route still ends with 130 markers,
102 of them around C.

.. figure:: ../doc/images/top_corner_after.png

   Release 2.0's top at the route stage's last global route, drawn as
   above.

The map above this section is replaced by this one, from the same script
(``python3 flow/top_corner_map.py BEFORE_BUILD AFTER_BUILD``).


A second build that was not adopted
-----------------------------------

A second build of release 2.0 (commit 981306e, run records Port budgets
and Release 2.0 runs) changed the top's clock, so its global routes were
new. Its route stage's last global route ended with 283 gcell edges over
capacity (228 around C). The ECO stage's first trial on it left 4, all
around C, and every one named ``clknet_leaf_15_clock_net_tap_north``, a
leaf that the ECO stage had routed again under the tree builder's rule of
double spacing. With the ECO stage routing the clock nets that it changes
without that rule, 2 edges were left, both at x = 261 um, y = 274 um,
where the gcells hold 3 horizontal tracks. Asking the tree builder for its
rule on half the levels changed the whole tree, and that trial's route
stage ended with 3,142 edges over. The build failed sign-off at the top
for other reasons, so neither change is in the release, whose figures stay
as above.
