Top floorplan and first placement
=================================

The top was floorplanned and placed from the partitions' placed views
(bank 260.000 x 128.790 um, verify 90.018 x 90.180 um). Placement ran on
four threads in about 20 s.

Outline
-------

The die is a polygon, which the layout tool, the global and detailed router
and the early sign-off run all accepted, so no rectangular die with
blockages over the notch was needed. The router takes the notch for an
obstruction, so the read-back pins on its edge stop 0.1 um inside the die
(with them on the edge, each of the 316 pins gave a short and an
end-of-line marker).

================================== ==========================================
Figure                             Value
================================== ==========================================
die bounding box                   520.020 x 599.130 um (311,560 um2)
inside corner C                    (260.008, 329.670) um
notch                              260.012 x 269.460 um, 22.5% of the box
area of the L                      241,497 um2
channels between banks             11.88 um in both arms
strip above the east arm           60.21 um
partitions over the L              58.8%
utilization over the L             61.2% at the floorplan, 61.7% placed
================================== ==========================================

Placement
---------

Verify is placed 30 um west of C with its top 10 um below the strip, for
the reasons given in East arm crossing at the first global route. Setup at
SS with ideal clocks, on the stitched design, reads as follows::

    setup_wns_ps 18.8
    setup_tns_ps 0.0
    hold_wns_ps -1.6

The worst paths run from ``u_crossbar.arm_write_data[351]`` over bank3 on
M7 into ``u_bank2`` (18.8 ps) and from ``u_ingest.beat_data[108]`` to
``u_ingest.u_crc.data_term[1]`` (25.3 ps). Hold is left to the clock tree
stage. The east arm's 1,016 link registers sit in the strip between
x 262.17 and 376.04 um, and the north arm's lie within 48 um of bank0's
pins below C.

Faults found and fixed
----------------------

The floorplan check found every chain forked at its scan input. The
stitching did not see verify behind the port buffers that placement had put
on ``scan_out``, so it started the top's segment at ``scan_in`` and left
verify's outputs open. A top-only step (``flow/top_scan.tcl``, called from
the placement script) now puts each ``scan_out`` port back on verify's net
before stitching. All 8 chains then pass every partition in order and carry
1,371 or 1,372 of the top's 10,972 flops.

Taps placed inside verify's wider halo broke the legality check. Every
partition now has one halo of 2.16 um.

The placement's own repair first chased a path from a scan lock-up latch
on clk into ``u_csr.csr_arready`` on axil_clk through its scan input
(-77.4 ps), because the constraints had been read before the chains
existed. That path is cut in the functional constraints with a written
reason, since scan_en is held low there, and the placement script reads the
top's constraints again after stitching. With the top RTL as committed, the
pass-through FIFO's read select (``u_pass.u_beats.count[4]`` to
``u_pass.pass_tdata[4]``) then read -113.5 ps with verify 10 um from C, and
it closes with verify 30 um from C. The lock-up latch is placed at the
previous flop of its chain, 370 ps of wire from the register clock's first
flop. Placing it at the receiving flop would close the path without the
exception.

================================ ============ ==========
Item                             Before       After
================================ ============ ==========
chains reaching every partition  0 of 8       8 of 8
setup WNS at placement (ps)      -113.5       18.8
floorplan check                  2 failed     6 passed
================================ ============ ==========

Timing with real clock trees and the partitions' final views, routing and
IR drop were not checked in this run.
