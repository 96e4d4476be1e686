East arm crossing at the first global route
===========================================

Every net between the elbow and the east arm crosses x = 260.008 um below
C (y 329.67 um). The banks block M1 to M6, so only the 11.88 um channel and
the 60.21 um strip carry horizontal wires across that line, on M2, M4 and
M6. The count comes from ``flow/top_crossing.tcl`` (``make
crossing-dde_top``), which routes the placed top globally with the routing
stage's layer derates and counts the nets with terminals on both sides.

Result
------

With verify 30 um west of C and 71 um south of it, and the east arm's link
registers fenced into the strip (see below)::

    layer    tracks  derated   guides
    M2         1867     1120      917
    M4         1502     1201     1000
    M6         1125      956      684
    open height 72.09 um, 4494 tracks, 3277 after derating
    nets crossing 2347
    overflow at the crossing 106, in the whole die 368

The overflow is against the derated capacity. The router found only 3
gcell edges in the whole die with more wires than real tracks, and a trial
detailed route of this floorplan closed (see Top clock tree and routing
trials), so the strip stays at 60.21 um. The 2,347 nets are more than the 1,622 of
the estimate, because repair puts some repeaters for the wires over bank3
into the elbow, and each net so buffered crosses twice.

Decisions
---------

With verify's north-east corner 10 um from C, as first planned, verify's
M1 to M5 blockage covered the strip's mouth from y 229 to 319 um. The wires
into the strip then had only M6 over verify, the 10 um band above it and
the 10 um gap beside it, and the global router reported 3% of the die over
what detailed routing can fill, up to 241% at (259.9, 266.8) um. Each row
below is one placement and global route.

================================== ============= ======== =========
Variant                            Nets crossing Crossing Whole die
================================== ============= ======== =========
verify 10 um from C, no fence      1,592         1,337    16,007
verify 10 um from C, fence         2,333         2,002    56,710
verify 10 um from C, strip 100 um  2,359         1,394    24,445
verify 71 um below C, fence        2,333         132      1,318
verify 71 um below C, no fence     1,529         339      2,573
verify 81 um below C, strip 70 um  2,414         345      2,411
verify 71 um below C, fence, ports 2,535         396      2,895
as above, 30 um west of C          2,347         106      368
================================== ============= ======== =========

Overflow is in tracks over the derated capacity. The first six rows used a
uniform derate of 0.3, the last two the routing stage's derates and the
final port order.

Lowering verify opened the strip's mouth, while a taller strip did not
help, because verify moved up with C. Without the fence, bank2's link
registers sat at the channel mouth and most of the overflow fell in the
channel. With it, wires to bank2 cross bank3 on M7 as planned. In trial
routes from the partitions' routed databases, verify 10 um west of C left a
10 um gap to bank3 that filled with over 1,000 repeaters and kept 1,175
router violations there, while 30 um west routed with none. Verify now sits
30 um west of C with its top 10 um below the strip's floor.

Detailed routing of the official top was not checked here. It waits for
the partitions' routed views (see Top clock tree and routing trials).
