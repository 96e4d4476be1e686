Closure of the layout misses
============================

The first full pass left four layout misses at the top: M4 spacing markers
inside ``u_bank0``, a slow edge at the end of a chain segment across
``u_bank0``, a port that lost its buffer to repair, and a static drop over
the top's 2% share. Verify was also below the outline that the locked
limits now set. This record gives the cause and fix of each, in the order
they were found.

M4 spacing inside the bank
--------------------------

The 22 markers of the last top run repeated every 2.304 um at x = 17.77 um
of ``u_bank0``. That is the pin edge of ``g_index_ram[0]``, the only SRAM
whose pins face a bank M5 strap (x = 17.772 um). The SRAM grid puts an M4
via where the strap crosses the SRAM's supply rails, which end 24 nm short
of the pin edge, so the via's M4 lay 33 nm from each pin wire::

    40/0 (17.8,52.752;17.976,52.776)    pin wire of the SRAM
    40/0 (17.721,52.764;17.767,52.788)  VIA45 of the SRAM grid

The bank's M5 straps now start at 1.596 um instead of 0.3 um, which keeps
every strap 0.76 um or more from all twelve SRAM pin edges. The bank's own
sign-off samples its windows, so the M4 rules of the kit's deck were run
over the whole bank GDS by hand as a diagnosis (not a project check): the
old bank cell gave 66 M4.S.2 markers, the new one none. The bank's whole
run ``build/signoff/dde_bank`` then passed DRC, and the top's DRC on the new
bank passed in the trial run ``build/exp/so_drc``.

Chain segments and wires across a bank
--------------------------------------

The slow edge (358 ps at ``rebuffer2857/A``) was at the end of a 259 um wire
from the strong buffer beside ``u_bank1``'s ``scan_out[7]``, 116 um along
the channel and 140 um over ``u_bank0``. ASAP7's upper metals are thin, so
such a wire is slow even from a BUFx12f. The wires across a bank are now
planned as follows:

* A chain segment counts as a crossing. Its last leg stays free for hold
  repair, so the hold buffers go after the strong driver.
* A crossing that bends by 60 um or more both ways gets a second BUFx12f
  where it turns, on a free row (8 nets).
* A crossing of several loads is left to repair (235 nets). Held behind one
  strong driver, a 550 um tree of port buffers had 670 ps edges.
* The ECO stage splits a held wire of one load whose edge is still over
  280 ps with a repeater halfway, or level with one end where halfway lies
  over a bank. On the final top this took three wires of about 210 um
  (up to 354 ps) under 280 ps.

Port buffers
------------

Repair removed the buffer of ``ingest_tvalid`` during placement, before the
buffers were first held. Every port's net is now held from the end of
placement's scan stitching at every level, so a buffer can still be resized
but never removed or bypassed (1,211 nets at the top, 652 in the bank).

Held port wires must be short. In the first clean rebuild the read-back
inputs missed setup by 20.9 ps, because global placement had pulled their
buffers towards verify and their port wires (28 to 36 fF) could no longer be
repaired. The top now puts each port buffer at its pin before the nets are
held. The same build then read setup +17.0 ps.

Clock pins and nets of many loads
---------------------------------

The top's whole run on the decap-filled layout failed clock-pin slew at the
typical corner on four pins (64.1 ps against 60 ps), where the flow read
69.5 ps at SS. The ECO stage now takes every leaf that reaches a clock pin
over 56 ps at SS and hands the far half of its sinks to a copy of its
buffer placed amid them. The split leaves are timed on estimated wires
until routed, so the stage mends in up to three rounds, and hold under 5 ps
counts as a miss.

A later clean rebuild left 58 scan-enable pins over the 320 ps limit (up to
517 ps), on a branch of 360 um and 65 loads behind the largest buffer, since
the top's route stage skips repair_design. At the top the ECO stage splits
such nets the same way. The partitions do not take this step, and their ECO
results stayed byte for byte the same.

The first split nets carried their buffer's name, and sign-off's extraction
then gave them no parasitics (the bank's run failed ``parasitics`` on two
nets). Split nets now have names of their own.

Static drop
-----------

The layout-check run ``build/s3/so_top1`` on the first of these layouts
passed VDD and read 2.0146% on VSS. The worst nodes were the partitions'
supply pins, not the top's cells (0.77% at most)::

    u_bank0   VSS  M1  129.9780  393.3630  0.014102
    u_bank1   VSS  M1  129.9780  534.0330  0.014058
    u_verify  VSS  M1  177.4200  206.5500  0.011353

The banks take their supply from the top's M7 straps over their M6 pins,
which repeated every 10.8 um, and M7 from M8 straps as narrow as M9. M7 now
repeats every 5.4 um and M8 is 2.0 um wide every 10.8 um. M5 and M6 repeat
every 5.4 um as in the banks, for the clock buffers north of verify that
failed the earlier run t1.

Fill
----

Half the top's rows are empty, and the smallest fillers alone came to 2.9
million cells, which made the grid check take 40 minutes. Decap cells now
fill the wide gaps first (0.43 million cells in all), and the router goes
over the wires again after the fill, ending with no marker. The grid check
took 395 s on that layout, and the deck found nothing.

Verify outline
--------------

Verify is now a fixed 102.3 um square (10,465 um2), the outline that 63%
utilization of its routed cell area gives, inside the locked band of 10,300
to 10,610 um2. Its layout checks passed again in ``build/s3/so_verify1``
(setup +39.6 ps, hold +9.3 ps).

Results
-------

.. list-table:: Top after the ECO stage (flow's reports)
   :header-rows: 1

   * - Item
     - First full pass
     - Now
   * - setup at SS
     - +12.6 ps
     - +25.0 ps
   * - hold at FF
     - +13.0 ps
     - +10.7 ps
   * - edges over 280 ps
     - not measured
     - 0
   * - taps and fill
     - 2,930,648
     - 425,092

Release run
-----------

``make signoff`` ran in a clean clone of commit 61ef815 with an empty
build/. Three faults came out of it, each mended and committed:

* The bank failed ``parasitics``, ``gatesim``, ``equiv`` and five more on
  two split clock nets that shared their buffers' names (06c9272).
* The first top build missed setup by 20.9 ps on the read-back inputs, and
  a later one left 58 scan-enable pins over 320 ps (61ef815, 7f7ac1e).
* The bank's four-state reset check counted the simulator's warning summary
  after its PASS line as a failure (tests/netlist.mk).

The clone then took the fixes, rebuilt, and judged the bank and the top
again. Verify's DEF and GDS stayed byte for byte the same, so its run at
61ef815 stands.

.. list-table:: Release run
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
   * - ``dde_bank``
     - SIGNOFF PASS, 27 checks
     - +60.0 ps
     - +12.7 ps
     - 0.39%
   * - ``dde_verify``
     - SIGNOFF OPEN, 25 checks pass, mutants open
     - +39.6 ps
     - +9.3 ps
     - 0.28%

In the top's run, electrical failed on two pins of the scan-enable branch
that the ECO stage split::

    fail slew/func/SS: 2 pins over; worst eco_fanout_split_1/A 0.3319 ns (at most 0.32),
         u_router.link_request[118]$_DFFE_PP_/SE 0.3294 ns (at most 0.32)

The flow read 146 ps at ``eco_fanout_split_1/A``, a BUFx2 driving 14
loads over 173 um, and the next section shows why that reading was wrong.

Scan-enable slew
----------------

Report lines, from the release run and from an ``--only electrical,slack``
run on the same layout after the feeder change of 73c0bd8::

    fail slew/func/SS: 2 pins over; worst eco_fanout_split_1/A 0.3319 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst u_router.link_request[118]$_DFFE_PP_/SE 0.3294 ns (at most 0.32)

Cause. Both modes hold ``scan_en`` by case analysis (0 in the functional
mode, 1 in shift). A held net gets no slew from its driver, so the flow's
``repair_design`` and its slow-edge counts saw only the wires of the
scan-enable tree, and each stage looked fast. Sign-off judges every net's
slew with the port switching. Read in the flow with the hold taken off, on
the same layout and the flow's own extraction, the pin above came to
335 ps (sign-off's extraction: 328 ps); with the hold on, the flow read
88 ps. The earlier note that the flow's extraction of rerouted nets reads
too fast was wrong: the extraction agrees within 7 ps.

Fix (92f467d). ``repair_electrical`` takes the hold off for
``repair_design`` in the place, tree and route stages and puts it back for
the timing repairs; the slow-edge counts of the route and ECO stages take it
off too. The scan-enable tree is then built for its real edges.

Attempts:

* 73c0bd8: the net that feeds a split net of many loads takes the split
  buffer's cell. It cleared ``eco_fanout_split_1/A`` and left the other pin
  at 329.4 ps, since the branch was still built for wire slews alone.
* After the fix, the worst edge at the top is ``rebuffer2712/A`` at the
  end of 184 um of wire over ``u_bank2`` from a BUFx24 repeater (flow
  322 ps, sign-off 317.5 ps). A trial let the ECO stage split one-load
  wires from the largest buffers too; every repeater that it added landed
  on the driver's own spot, since the whole middle of the wire lies over
  the bank, and the pin stayed at 324 ps in the flow. The trial was not
  committed.

.. list-table:: Worst slew at SS, sign-off's --only electrical,slack runs
   :header-rows: 1

   * - Level
     - Before (release run)
     - After the fix
   * - ``dde_top``
     - 331.9 ps, 2 pins over 320 ps
     - 317.5 ps, none over
   * - ``dde_bank``
     - under 320 ps
     - 307.4 ps
   * - ``dde_verify``
     - under 320 ps
     - 214.1 ps

The same runs gave setup +37.8 ps and hold +9.2 ps at the top, +43.7 and
+12.8 ps in the bank, and +39.6 and +9.3 ps in verify. The margin of 2.5 ps
at ``rebuffer2712/A`` is thin; a repeater for that wire would need a place
beside the bank, not over it.

Verify mutants
--------------

The verify partition's mutant score was 20 of 30 and 11 of 20. Directed
slot cases in nine of the testbench's runs (e206a03) aim at each survivor
class: hold and re-probe order for every pair of slots, arrival order at the
scheduler, framing and release state in every slot, and back-to-back inserts
of one bank. ``signoff run signoff/dde_verify.toml --only mutants`` then
caught 28 of 30 and 18 of 20. The four survivors are listed in the
verification document, Partition mutants.

CI unit test
------------

The last CI run failed ``test-bank``: the bank's unit bench still set the
SRAM model's old instance-path fields, which the move to finding SRAMs by
their contents had removed. The unit bench now gives each SRAM model its
number by hierarchical reference (it runs on the RTL only), and a flip that
no SRAM takes fails it (137b290). ``make test-bank`` passes at 8, 11 and 16
ways, and fails with a wrong target.

Port budgets
------------

The boundary timing of the final layouts has moved since the budgets were
written, so budgets written again were tried. ``make flat-timing`` on the build of 691038d
(4 of 4 corners and modes, setup +32.1 ps at SS, hold +10.1 ps at FF, worst
port setup +44.4 ps, worst port hold +25.0 ps) fed ``flow/budgets.py``; the
new budgets moved by up to 150 ps. A trial rebuild of every level on them:

.. list-table:: Budget trial, flow's ECO-stage reports
   :header-rows: 1

   * - Level
     - Budgets of a8de154
     - Budgets of 691038d
   * - ``dde_bank`` setup / hold
     - +32.1 / +12.9 ps
     - +54.6 / +12.6 ps
   * - ``dde_verify`` setup / hold
     - +41.2 / +10.1 ps
     - +42.7 / +10.0 ps
   * - ``dde_top`` setup / hold
     - +33.1 / +10.7 ps
     - +1.9 / +11.5 ps

The top's worst paths in the trial were ``u_ingest.discard`` and the
pass-through outputs, which cross no partition port: the partitions' new
views moved the top's placement. The trial was not adopted; the
integration notes, Port budgets of the partitions, give the reason.

Second release run
------------------

``make signoff`` in a clean clone of commit 78a9a58, with an empty build/,
gave SIGNOFF PASS at every level and no miss in the own checks, in 132
minutes. Its layouts were byte for byte those of the trial build that the
``--only electrical,slack`` runs above judged.

.. list-table:: Release runs
   :header-rows: 1

   * - Item
     - First (61ef815 and 06c9272)
     - Second (78a9a58)
   * - ``dde_bank``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
   * - ``dde_verify``
     - SIGNOFF OPEN, mutants 20 of 30 and 11 of 20
     - SIGNOFF PASS, 26 checks, mutants 28 of 30 and 18 of 20
   * - ``dde_top``
     - electrical failed (331.9 ps), DRC unfinished, levels open
     - SIGNOFF PASS, 28 checks, worst slew 317.5 ps
   * - setup at SS, bank / verify / top
     - +60.0 / +39.6 / +30.5 ps
     - +43.7 / +39.6 / +37.8 ps
   * - hold at FF, bank / verify / top
     - +12.7 / +9.3 / +10.2 ps
     - +12.8 / +9.3 / +9.2 ps
   * - own checks
     - passed after the netlist-check fix
     - all passed (13 of 13 bad-input cases detected)

The bank's setup fell from +60.0 to +43.7 ps with the scan-enable fix,
which changes the bank's repairs from placement on (the cause inside the
bank was not traced); it stays positive at every corner.

Clock relation at the ports
---------------------------

The interface specification puts every ``axil_clk`` edge within 50 ps of
the matching ``clk`` edge at the ports, either way. The constraints widen
the uncertainty between the clocks only for a late ``axil_clk``: setup from
``axil_clk`` to ``clk`` and hold from ``clk`` to ``axil_clk``. An early
``axil_clk`` shortens the other two, which are timed with the plain 22 ps
and 8 ps. Commit 85450c3 gave them 72 ps and 58 ps as well, in both modes.

The top rebuilt on those constraints passed ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions`` (setup +24.6 ps, hold
+10.7 ps, worst slew 286.2 ps). Its whole run in the release run at
753bb7d then failed the static drop::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.5121 % (at most 2), 24.6 mV at rebuffer6365 (211.68, 0.54)

``rebuffer6365`` is a repair buffer in the die's south row. The released
layout reads 0.92% on VSS, so the rebuild placed a cell where the grid
feeds the bottom row poorly. The cause was not traced, and 748e92a takes
the constraint change back, so the layouts of 78a9a58 return. On that
layout the sign-off command's slack check with the constraints of 85450c3
in place (``--only slack``, a constraint copy in a scratch clone) passed:

.. list-table:: Released layout, both clock offsets constrained
   :header-rows: 1

   * - Check
     - Released constraints
     - Early ``axil_clk`` added
   * - setup, SS
     - +37.8 ps
     - +37.8 ps
   * - hold, FF
     - +9.2 ps
     - +6.9 ps, ``u_csr.write_go`` to ``u_csr.lower_full[2]``

The layout of 78a9a58 therefore met both offsets, while its constraints
timed only the late one. The next section finds the drop at the die's south
row, and the constraints of 85450c3 are back in 3fb7aa8.

Rail stretches beyond the straps' reach
---------------------------------------

The drop of that rebuild sat in one rail. Along the VSS rail at y = 0.54 um
the drop rose from 0.5 mV at x = 180 um to 24.6 mV at x = 210 um and fell
to 0.3 mV at x = 250 um, while the rails above it stayed under 2.1 mV. The
layout of 78a9a58 showed the same profile at under a tenth of the height
(1.4 mV at x = 225 um), because no cell there drew much current.

Cause. The south edge's ports stand on M5 every 0.144 um, so pdngen stops
the M5 straps above them, at y = 1.057 um from x = 196 um to 240 um. The
three lowest rails (VSS at 0 and 0.54 um, VDD at 0.27 um) then run 54 um
there without a via, and 27 um under the ports further west. The notch
edge's ports do the same to the two top rails of the strip, which hang 48
um from C without a via. The other 1,639 rail segments of the top, and
every rail of the partitions, have a via within one strap pitch of each end
and two pitches of each other.

Fix (7bf3d11). ``flow/top_rail_reach.tcl`` reads the grid after pdngen,
finds each rail stretch that runs more than 1.1 strap pitches from its last
via at an end or 2.2 pitches between vias, and puts hard placement
blockages over the two rows that share it. The taps and end caps already
placed there are left out of the blockages, since check_placement fails a
fixed cell under one. The floorplan log lists the eight stretches::

    floorplan: VSS rail at y 0.540 runs 54.00 um without a via from x 191.00, rows kept free
    floorplan: VDD rail at y 329.130 runs 47.82 um without a via from x 262.17, rows kept free
    floorplan: 8 rail stretches beyond the straps' reach of 5.94 um, 28 blockages

ECO setup aim (0ecf95d). The top rebuilt with both fixes missed setup by
2.8 ps at SS on ``pass_tready`` to the enable of ``clockgate$_672``, a port
path that the flow passed at +13.4 ps. The port budget starts at the clock
of a register in ``u_pass``, and sign-off's extraction read that clock 17 ps
later than the flow's (556.0 ps against 538.8 ps), while the capture clock
differed by 3.5 ps. The top's ECO now repairs setup to 20 ps instead of 0,
and the partitions keep 0, so their layouts do not change.

.. list-table:: Top, sign-off's --only runs on the working build
   :header-rows: 1

   * - Check
     - 78a9a58 (late edge only)
     - 85450c3 rebuild
     - 3fb7aa8 to 0ecf95d (both edges)
   * - setup, SS
     - +37.8 ps
     - +24.6 ps
     - +3.6 ps, ``pass_tready`` to ``clockgate$_672/ENA``
   * - hold, FF
     - +9.2 ps
     - +10.7 ps
     - +8.5 ps
   * - worst slew, SS
     - 317.5 ps
     - 286.2 ps
     - 271.6 ps
   * - static drop, VDD / VSS
     - 1.08% / 0.92%
     - not recorded / 3.51%
     - 0.67% / 0.60%

The setup margin at the top is thin. The flow reads +23.2 ps on the same
layout, so the flow and sign-off disagree by about 20 ps on port paths
whose budget starts at a register's clock. Flat timing of this build, which
times those ports from their drivers, gives setup +30.8 ps at SS and hold
+10.1 ps at FF (``make flat-timing``, 4 of 4 corners and modes).

Release runs at ea79ac3 and 753bb7d
-----------------------------------

The run at ea79ac3 judged each level with ``--release`` and ``--record``
together, which the sign-off command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record``). Its builds were byte for byte
those of 78a9a58, and its own checks and ``make views`` passed. ``make
signoff`` now records, and ``make release`` judges the kept build with the
release bars against that record.

The run at 753bb7d passed the bank and verify, and then the disk filled
(scratch folders of earlier runs) 40 s into the top's run, which stopped
with a Python error, and the own checks after it failed at once. The
scratch was removed and the same clone and build were judged again for the
top (``SIGNOFF_KEEP_BUILD=1 SIGNOFF_LEVELS=dde_top make signoff``), which
ended ``SIGNOFF FAIL dde_top (not signed off): 27 passed; failed: ir``. The bank's and verify's recorded figures equal
those of 78a9a58, since their layouts are the same.
