Top timing correlation
======================

The top's port budgets count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` picks when the constraints are read. On
the routed top of release 1.0 the flow passed the port path from
``pass_tready`` to ``clockgate$_672/ENA`` at +23.2 ps, where sign-off read
+3.6 ps. This record finds the cause on that layout, net by net, and gives
the fix.

Every figure here comes from one layout: the release 1.0 top (commit
8b5b26e, ``build/dde_top/eco.def``, SHA-256 8c895739..., the same file that
the release run judged). Sign-off's figures come from ``signoff run
signoff/dde_top.toml --only slack -j 4`` on that layout, with its output in
``/var/cache/trochus/s6/corr/so_slack`` (``PASS slack 36 of 36``, setup
+3.6 ps, hold +8.5 ps). Its extraction equals that of the release run,
byte for byte after the date line. The flow's figures come from timing
sessions of the router on ``build/dde_top/eco.odb``, which read the
libraries, constraints and extraction as the ECO stage does, once with the
flow of 3dee978 (before) and once with the fix (after). The top was not
rebuilt.

Cause
-----

The flow read the clock at a different register. Each stage reads the
constraints right after the database, before any wire is extracted, so
``at_mean_arrival`` ranked the registers on a tree without wire delay. It
picked ``u_sequencer.result_block[15][16]``, which the extracted tree
clocks early. Sign-off reads its SPEF first and picked
``u_pass.u_beats.entry[7][32]`` at SS (``u_pass.pass_tuser[12]`` at FF).
The launch side of the port path, in the flow before the fix and in
sign-off::

    16   13.96   19.25   26.84  536.90 ^ clkbuf_0__13354_/Y (BUFx16f_ASAP7_75t_L)
                 19.83    1.87  538.77 ^ u_sequencer.result_block[15][16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

    16   11.2000    0.0348    0.0416    0.5569 ^ clockgate$_143/GCLK (ICGx5_ASAP7_75t_L)
                    0.0349    0.0008    0.5577 ^ u_pass.u_beats.entry[7][32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Of the 18.9 ps between 538.8 and 557.7 ps, 16.0 ps is the choice of
register (the flow's own extraction clocks ``entry[7][32]`` at 554.8 ps)
and 2.9 ps is the extraction. Sign-off's report of this layout gives
557.7 ps at that pin, not the 556.0 ps quoted in Closure of the layout
misses (Rail stretches beyond the straps' reach). The capture clock at ``clockgate$_672/CLK`` differs
by 3.2 ps (1155.1 against 1158.3 ps), all of it extraction.

The timer is not the cause. With sign-off's SPEF read in the same session,
the flow reads the capture clock at 1158.31 ps and the worst hold at
+8.52 ps, as sign-off does. The rest of the difference lies in the two
extractions, which were compared item by item:

* Vias. The flow's database already holds the via resistances that
  sign-off sets (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm),
  from the platform's RC script. Setting them again before the extraction
  gave a SPEF equal byte for byte. Only V9 differs (0 against 6.3 ohm),
  and no signal uses it.
* Corners. Both use one extraction for every corner, from the rules'
  only model. Sign-off's SS, FF and TT files are identical.
* Resistance. Per layer the flow reads 0.3 to 1.1% less than sign-off,
  vias included.
* Capacitance. The flow reads 6 to 18% more on M2 to M5, the same on M6
  and M7, and 1 to 3% less on the M6 and M7 clock wires with the tree's
  double spacing. Single long M6 runs scatter most, with up to 11% less
  in the flow (``net143``, 91 um of M6).
* Coupling. Both time couplings as grounded. Sign-off extracts 71.5 pF of
  coupling against the flow's 56.0 pF, and it lumps a straight wire into
  one resistor whose couplings sit on one end. On the long M6 clock wires
  its Elmore delay is then 10 to 30% higher than the flow's.

.. list-table:: Capacitance and resistance per um, nets over 20 um with 85% of their length on one layer
   :header-rows: 1

   * - Layer
     - Nets
     - C flow (fF/um)
     - C sign-off (fF/um)
     - R flow (ohm/um)
     - R sign-off (ohm/um)
   * - M2
     - 143
     - 0.151
     - 0.128
     - 32.0
     - 32.1
   * - M3
     - 421
     - 0.138
     - 0.127
     - 34.5
     - 34.7
   * - M4
     - 432
     - 0.147
     - 0.136
     - 22.1
     - 22.2
   * - M5
     - 503
     - 0.156
     - 0.147
     - 22.0
     - 22.1
   * - M6
     - 266
     - 0.159
     - 0.161
     - 14.9
     - 15.0
   * - M6, clock rule
     - 10
     - 0.130
     - 0.135
     - 14.9
     - 15.0
   * - M7
     - 602
     - 0.146
     - 0.145
     - 14.4
     - 14.4
   * - M7, clock rule
     - 7
     - 0.118
     - 0.119
     - 15.9
     - 16.0

Clock paths, net by net
-----------------------

The first table follows the late clock at SS to sign-off's reference
register, and the second the early clock to ``clockgate$_672``. The wire
delay is the delay to the load's pin, read by the flow's timer on each
extraction, and the Elmore delay is taken from the SPEF.

.. list-table:: Launch clock to ``u_pass.u_beats.entry[7][32]``, late, SS
   :header-rows: 1

   * - Net (driver)
     - Layers, length
     - C flow / sign-off (fF)
     - Elmore flow / sign-off (ps)
     - Wire flow / sign-off (ps)
   * - ``clk`` (port)
     - M6, M7, 86 um
     - 9.41 / 9.79
     - 5.18 / 5.20
     - 7.78 / 7.80
   * - ``clknet_0_clk``
     - M6, M7, 127 um
     - 14.07 / 15.03
     - 12.16 / 13.39
     - 13.67 / 14.62
   * - ``clknet_1_0_0_clk``
     - M6, M7, 124 um
     - 15.86 / 16.50
     - 13.82 / 16.15
     - 15.37 / 17.28
   * - ``clknet_2_0_0_clk``
     - M6, M7, 192 um
     - 25.36 / 25.41
     - 8.39 / 8.62
     - 10.36 / 10.57
   * - ``clknet_3_1_0_clk``
     - M6, M7, 239 um
     - 36.37 / 36.73
     - 8.03 / 8.69
     - 10.10 / 10.62
   * - ``clknet_4_1_0_clk``
     - M7, 51 um
     - 6.64 / 6.34
     - 2.61 / 2.65
     - 4.50 / 4.55
   * - ``clknet_5_2_0_clk``
     - M4, M5, 14 um
     - 1.75 / 1.61
     - 0.33 / 0.34
     - 1.24 / 1.26
   * - ``clknet_6_3_0_clk``
     - M6, M7, 57 um
     - 7.79 / 7.66
     - 3.47 / 3.63
     - 5.12 / 5.25
   * - ``clknet_7_1_0_clk``
     - M5, M6, 161 um
     - 24.00 / 23.39
     - 3.87 / 3.87
     - 4.94 / 4.96
   * - ``clknet_8_4_0_clk`` to ``clknet_12_12__f_clk`` (five nets)
     - M4 to M7, 195 um
     - 27.5 / 26.6
     - 3.63 / 3.73
     - 9.70 / 9.90
   * - ``clknet_leaf_160_clk``
     - M3 to M5, 24 um
     - 3.49 / 3.09
     - 0.20 / 0.19
     - 1.95 / 2.01
   * - ``_12763_`` (``clockgate$_143/GCLK``)
     - M2 to M4, 25 um
     - 4.56 / 3.82
     - 0.27 / 0.23
     - 0.80 / 0.77
   * - Arrival at the register's clock pin
     -
     -
     -
     - 554.78 / 557.68

.. list-table:: Capture clock to ``clockgate$_672``, early, SS (shared with the launch clock up to ``clkbuf_7_1_0_clk``)
   :header-rows: 1

   * - Net (driver)
     - Layers, length
     - C flow / sign-off (fF)
     - Elmore flow / sign-off (ps)
     - Wire flow / sign-off (ps)
   * - ``clknet_7_1_0_clk``
     - M5, M6, 161 um
     - 24.00 / 23.39
     - 5.61 / 5.53
     - 6.31 / 6.26
   * - ``clknet_8_3_0_clk``
     - M6, M7, 261 um
     - 37.34 / 37.87
     - 9.55 / 9.91
     - 9.79 / 10.06
   * - ``clknet_9_4__f_clk``
     - M5 to M7, 173 um
     - 27.09 / 25.89
     - 10.89 / 10.38
     - 14.10 / 13.75
   * - ``clknet_leaf_5_clk``
     - M2 to M4, 7 um
     - 0.97 / 0.84
     - 0.05 / 0.04
     - 0.56 / 0.58
   * - Arrival at ``clockgate$_672/CLK``
     -
     -
     -
     - 1155.10 / 1158.31

The two root nets ``clknet_0_clk`` and ``clknet_1_0_0_clk``, long M6 runs
with the tree's double spacing, and the load of the clock port put the
flow 4.3 ps early by the third buffer of the late clock (3.8 ps of the
early one). The shorter nets below, which the flow loads more, give back
1.4 ps and 0.6 ps of it. The cell delays of the clock buffers agree within
1 ps a stage.

Fix
---

After each extraction, and after the final SPEF at the start of the ECO
stage, a level that sets ``extracted_budgets`` now reads its constraints
again and then the SPEF once more. The reference register is then chosen
on the extracted tree, as in sign-off. If you time a stage's
layout in a session of your own, read the SPEF before the constraints for
the same reason. Only the top sets it. The partitions' constraints use the
same clock-arrival procedures, but their flows and layouts are unchanged.

With the fix the flow picks ``u_router.link_request[41]``, which it clocks
at 553.5 ps at SS. It is not sign-off's register, because the flow ranks
the registers over both corners in one session, while sign-off ranks them
at each corner alone. On sign-off's own extraction the two registers lie
1.0 ps apart at SS.

The remaining disagreement sets the ECO's setup aim at the top to 6 ps in
place of 20 ps, since the flow still reads up to 5.7 ps more setup slack
than sign-off on the 20 worst endpoints.

Results
-------

Slack in ps, on the release 1.0 layout. The flow's columns come from the
timing sessions before and after the fix, and the sign-off column from
the ``--only slack`` run above. A positive difference means that the flow
reads more slack than sign-off.

.. list-table:: Sign-off's 20 worst setup endpoints, functional mode, SS
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow before
     - Difference
     - Flow after
     - Difference
   * - ``clockgate$_672/ENA``
     - 3.6
     - 23.2
     - +19.6
     - 8.4
     - +4.8
   * - ``u_verify/rb_rresp[0]``
     - 8.7
     - 23.6
     - +14.9
     - 8.8
     - +0.1
   * - ``u_pass.u_beats.count[4]/D``
     - 12.2
     - 29.6
     - +17.4
     - 14.8
     - +2.6
   * - ``clockgate$_673/ENA``
     - 14.5
     - 33.1
     - +18.6
     - 18.3
     - +3.8
   * - ``u_verify/rb_rdata[132]``
     - 15.0
     - 29.6
     - +14.7
     - 14.9
     - -0.1
   * - ``u_ingest.beat_short/D``
     - 15.1
     - 30.1
     - +15.0
     - 15.3
     - +0.2
   * - ``u_pass.u_beats.count[3]/D``
     - 15.3
     - 30.7
     - +15.5
     - 15.9
     - +0.7
   * - ``u_verify/rb_rdata[122]``
     - 17.2
     - 32.3
     - +15.0
     - 17.5
     - +0.3
   * - ``clockgate$_740/ENA``
     - 17.3
     - 33.4
     - +16.0
     - 18.6
     - +1.2
   * - ``u_ingest.beat_data[182]/D``
     - 17.4
     - 37.9
     - +20.5
     - 23.1
     - +5.7
   * - ``u_ingest.beat_end/D``
     - 18.7
     - 30.5
     - +11.8
     - 15.7
     - -3.0
   * - ``u_verify/rb_rresp[1]``
     - 19.6
     - 33.9
     - +14.3
     - 19.1
     - -0.4
   * - ``u_ingest.beat_overlong/D``
     - 21.0
     - 32.7
     - +11.7
     - 17.9
     - -3.1
   * - ``u_verify/rb_rdata[253]``
     - 21.7
     - 35.3
     - +13.6
     - 20.5
     - -1.1
   * - ``u_verify/rb_rdata[81]``
     - 23.0
     - 38.0
     - +15.0
     - 23.2
     - +0.3
   * - ``u_verify/rb_rdata[140]``
     - 23.2
     - 38.1
     - +14.9
     - 23.3
     - +0.1
   * - ``clockgate$_543/ENA``
     - 23.3
     - 39.3
     - +16.1
     - 24.5
     - +1.3
   * - ``u_verify/rb_rdata[84]``
     - 23.3
     - 36.6
     - +13.2
     - 21.8
     - -1.6
   * - ``u_verify/rb_rdata[15]``
     - 23.5
     - 36.6
     - +13.1
     - 21.8
     - -1.7
   * - ``u_verify/rb_rdata[201]``
     - 23.7
     - 38.9
     - +15.2
     - 24.1
     - +0.4

.. list-table:: Sign-off's 20 worst hold endpoints, functional mode, FF
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow before
     - Difference
     - Flow after
     - Difference
   * - ``u_crossbar.arm_write_data[286]/SI``
     - 8.5
     - 16.2
     - +7.7
     - 16.2
     - +7.7
   * - ``u_crossbar.link_read_data[987]/SI``
     - 9.3
     - 10.9
     - +1.6
     - 10.9
     - +1.6
   * - ``u_crossbar.link_read_data[946]/SI``
     - 11.3
     - 11.8
     - +0.5
     - 11.8
     - +0.5
   * - ``u_pass.u_beats.entry[0][103]/SI``
     - 11.5
     - 12.4
     - +0.9
     - 12.4
     - +0.9
   * - ``u_router.corner_response[153]/SI``
     - 12.1
     - 12.2
     - +0.1
     - 12.2
     - +0.1
   * - ``u_router.link_response[123]/SI``
     - 12.2
     - 13.4
     - +1.2
     - 13.4
     - +1.2
   * - ``u_crossbar.arm_write_data[85]/SI``
     - 12.4
     - 12.5
     - +0.1
     - 12.5
     - +0.1
   * - ``u_csr.write_strobe[1]/SI``
     - 12.5
     - 12.6
     - +0.1
     - 12.6
     - +0.1
   * - ``u_crossbar.arm_write_data[404]/SI``
     - 12.6
     - 12.7
     - +0.1
     - 12.7
     - +0.1
   * - ``u_router.link_request[141]/SI``
     - 12.6
     - 13.2
     - +0.6
     - 13.2
     - +0.6
   * - ``u_crossbar.arm_write_data[291]/SI``
     - 12.6
     - 13.7
     - +1.1
     - 13.7
     - +1.1
   * - ``u_pass.pass_tdata[149]/SI``
     - 12.7
     - 12.7
     - +0.1
     - 12.7
     - +0.1
   * - ``u_pass.pass_tdata[221]/SI``
     - 12.8
     - 13.1
     - +0.4
     - 13.1
     - +0.4
   * - ``u_crossbar.arm_write_data[352]/SI``
     - 13.0
     - 21.1
     - +8.1
     - 21.1
     - +8.1
   * - ``u_crossbar.link_read_data[910]/SI``
     - 13.2
     - 14.2
     - +1.0
     - 14.2
     - +1.0
   * - ``u_crossbar.arm_write_data[36]/SI``
     - 13.4
     - 13.5
     - +0.1
     - 13.5
     - +0.1
   * - ``u_crossbar.link_read_data[687]/SI``
     - 13.4
     - 14.5
     - +1.1
     - 14.5
     - +1.1
   * - ``u_crossbar.link_read_data[645]/SI``
     - 13.5
     - 14.6
     - +1.1
     - 14.6
     - +1.1
   * - ``u_pass.next_slot[2]/SI``
     - 13.5
     - 13.6
     - +0.1
     - 13.6
     - +0.1
   * - ``u_csr.write_data[30]/D``
     - 13.6
     - 14.9
     - +1.3
     - 15.1
     - +1.5

Register names drop the ``$_DFFE_PP_`` suffix. On sign-off's 20 worst
endpoints the largest difference fell from 20.5 to 5.7 ps in setup and
stayed at 8.1 ps in hold. On the flow's own 20 worst endpoints it is 5.7 ps
in setup and 4.8 ps in hold. The worst setup reads +8.4 ps in the flow
after the fix (sign-off +3.6 ps), and the worst hold +10.3 ps (sign-off
+8.5 ps).

What is left
------------

One setup endpoint and two hold endpoints stay over 5 ps, and the flow
reads each of them better than sign-off. Each has a long M6 run that the
flow's extraction loads less. The worst setup endpoint is listed with
them:

* ``u_ingest.beat_data[182]/D`` (+5.7 ps): the data path reads 7.9 ps
  faster in the flow. Its port wire ``net143`` from ``input143`` is 91 um
  of M6 with 11.30 fF in the flow and 12.75 fF in sign-off (Elmore 7.3
  against 9.1 ps), which takes 3.2 ps off ``input143``, 1.9 ps off the
  wire and 1.4 ps off the next cell. The reference clock reads 4.1 ps and
  the capture clock 6.1 ps earlier in the flow.
* ``clockgate$_672/ENA`` (+4.8 ps): the reference clock reads 4.1 ps
  earlier in the flow (1.0 ps for the other register, the rest
  extraction), the data path 3.7 ps faster and the capture clock 3.2 ps
  earlier.
* ``u_crossbar.arm_write_data[286]/SI`` and ``[352]/SI`` (+7.7 and
  +8.1 ps of hold): their capture clock runs through ``clknet_8_3_0_clk``
  (261 um on M6 and M7), ``_12921_`` (93 um of M6, 12.30 against
  13.50 fF, Elmore 8.2 against 10.6 ps) and ``clknet_0__12921_`` (115 um
  of M6, 16.71 against 17.99 fF, Elmore 14.9 against 18.3 ps). At
  ``[286]`` the capture clock arrives 13.5 ps earlier in the flow and the
  data 5.0 ps earlier, which leaves 7.7 ps after the credit for the shared
  tree.

The extraction options that the flow can give were tried on this layout:
``-cc_model`` 2 and 10, ``-context_depth`` 1, 2, 3 and 5, ``-max_res`` 50,
500 and 100,000, and ``-coupling_threshold`` 0.1. Each left the five M6
nets named above at or under the load of the plain extraction. A context
depth of 1 brought the total load of all nets to sign-off's, but timed in
full it raised the largest setup difference to 11.3 ps.

Not done
--------

* The top was not rebuilt, so the new aim and the reads after each
  extraction have not run in a route or ECO stage. The route stage's
  repairs will now see the extracted reference register, which moves the
  top's layout. Setup and hold repair after the reads ran in a timing
  session on the release 1.0 layout without a fault.
* The ECO's hold aim at the top is still 5 ps, under the 8.1 ps that the
  flow reads too well on two scan inputs.
* The partitions pick their reference registers before extraction as the
  top did. Their port timing against sign-off was not compared.
* The shift mode and the typical corner were not compared.

On the release 1.1 layout
-------------------------

The comparison was repeated on the release 1.1 candidate, which make built
at commit 16235f6, so with the fix above (``build/dde_top/eco.odb`` and the
flow's own ``eco.spef``, with ``eco.def`` at SHA-256 8e5e6e3b...). Sign-off's
figures come from its whole run on that working build, which read setup
+44.9 ps at SS and hold +10.0 ps at FF and judged the same ``eco.def``. The
flow's figures come from one timing session of the router that opens the
layout as the ECO stage does, with both modes and the extraction read
through ``read_parasitics``. A second session read sign-off's SPEF in
place of the flow's, to tell the extraction from the timer. Neither the
top nor sign-off was run again, and the shift mode and the typical corner
were not compared.

The flow reads the worst setup at +41.6 ps and the worst hold at +10.7 ps.
On sign-off's SPEF the same session reads +45.2 and +10.1 ps.

.. list-table:: Reference register of ``clk``, midway clock arrival in ps
   :header-rows: 1

   * - Register
     - Picked by
     - SS flow / sign-off
     - FF flow / sign-off
   * - ``u_sequencer.result_flags[9][7]``
     - flow
     - 338.6 / 339.6
     - 222.6 / 223.9
   * - ``u_crossbar.corner_read_data[491]``
     - sign-off at SS
     - 337.7 / 340.4
     - 224.5 / 227.5
   * - ``u_pass.u_beats.entry[3][51]``
     - sign-off at FF
     - 336.6 / 339.1
     - 221.8 / 224.7

The midway arrival is the mean of the early and late arrival, which is what
both rank. The port paths at SS launch from the late arrival, which is
367.2 ps at the flow's register and 369.3 ps at sign-off's, so every input
budget starts 2.1 ps earlier in the flow. On sign-off's SPEF the flow picks
``u_sequencer.result_flags[9][14]``, at 369.0 ps, so the rest of the gap is
extraction. Slack is in ps, and a positive difference means that the flow
reads more slack than sign-off.

.. list-table:: Sign-off's 20 worst setup endpoints, functional mode, SS
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
   * - ``u_ingest.beat_data[6]/D``
     - 44.9
     - 41.6
     - -3.3
   * - ``u_verify/rb_rresp[0]``
     - 45.8
     - 51.5
     - +5.7
   * - ``u_verify/rb_rdata[207]``
     - 46.7
     - 47.7
     - +1.0
   * - ``u_ingest.beat_end/D``
     - 49.7
     - 46.8
     - -2.9
   * - ``u_verify/rb_rresp[1]``
     - 51.0
     - 59.9
     - +8.8
   * - ``u_ingest.beat_overlong/D``
     - 52.3
     - 49.4
     - -2.9
   * - ``u_ingest.beat_short/D``
     - 52.7
     - 52.9
     - +0.3
   * - ``u_ingest.discard/D``
     - 53.8
     - 46.9
     - -6.9
   * - ``u_verify/rb_rdata[127]``
     - 54.2
     - 58.6
     - +4.4
   * - ``u_verify/rb_rdata[157]``
     - 54.3
     - 57.5
     - +3.1
   * - ``u_verify/rb_rdata[213]``
     - 54.6
     - 56.4
     - +1.8
   * - ``u_verify/rb_rdata[152]``
     - 55.4
     - 59.3
     - +3.9
   * - ``u_verify/rb_rdata[132]``
     - 55.6
     - 60.2
     - +4.6
   * - ``u_verify/rb_rdata[230]``
     - 56.1
     - 55.6
     - -0.5
   * - ``u_verify/rb_rdata[202]``
     - 56.9
     - 62.8
     - +5.9
   * - ``u_verify/rb_rdata[134]``
     - 57.2
     - 59.7
     - +2.5
   * - ``u_verify/rb_rdata[178]``
     - 57.4
     - 60.4
     - +3.0
   * - ``u_verify/rb_rdata[146]``
     - 57.5
     - 62.3
     - +4.7
   * - ``u_verify/rb_rdata[214]``
     - 57.7
     - 58.9
     - +1.2
   * - ``u_verify/rb_rdata[95]``
     - 57.8
     - 60.0
     - +2.2

.. list-table:: The flow's 20 worst setup endpoints, functional mode, SS
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
   * - ``u_ingest.beat_data[6]/D``
     - 44.9
     - 41.6
     - -3.3
   * - ``u_ingest.beat_end/D``
     - 49.7
     - 46.8
     - -2.9
   * - ``u_ingest.discard/D``
     - 53.8
     - 46.9
     - -6.9
   * - ``u_verify/rb_rdata[207]``
     - 46.7
     - 47.7
     - +1.0
   * - ``u_ingest.beat_overlong/D``
     - 52.3
     - 49.4
     - -2.9
   * - ``u_verify/rb_rresp[0]``
     - 45.8
     - 51.5
     - +5.7
   * - ``u_ingest.beat_short/D``
     - 52.7
     - 52.9
     - +0.3
   * - ``u_verify/rb_rdata[230]``
     - 56.1
     - 55.6
     - -0.5
   * - ``u_verify/rb_rdata[213]``
     - 54.6
     - 56.4
     - +1.8
   * - ``u_csr.cache_base[2]/D``
     - 63.6
     - 57.4
     - -6.2
   * - ``u_verify/rb_rdata[157]``
     - 54.3
     - 57.5
     - +3.1
   * - ``u_verify/rb_rdata[127]``
     - 54.2
     - 58.6
     - +4.4
   * - ``u_verify/rb_rdata[214]``
     - 57.7
     - 58.9
     - +1.2
   * - ``u_csr.cache_base[7]/D``
     - 66.5
     - 58.9
     - -7.6
   * - ``u_verify/rb_rdata[152]``
     - 55.4
     - 59.3
     - +3.9
   * - ``u_verify/rb_rdata[134]``
     - 57.2
     - 59.7
     - +2.5
   * - ``u_verify/rb_rdata[151]``
     - 59.1
     - 59.8
     - +0.7
   * - ``u_verify/rb_rresp[1]``
     - 51.0
     - 59.9
     - +8.8
   * - ``u_verify/rb_rdata[95]``
     - 57.8
     - 60.0
     - +2.2
   * - ``u_verify/rb_rdata[132]``
     - 55.6
     - 60.2
     - +4.6

.. list-table:: Sign-off's 20 worst hold endpoints, functional mode, FF
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
   * - ``u_crossbar.link_read_data[913]/SI``
     - 10.0
     - 10.7
     - +0.6
   * - ``u_crossbar.link_read_data[680]/SI``
     - 10.3
     - 10.9
     - +0.7
   * - ``u_crossbar.link_read_data[596]/SI``
     - 11.4
     - 12.0
     - +0.7
   * - ``u_crossbar.arm_write_data[265]/SI``
     - 11.8
     - 12.6
     - +0.8
   * - ``u_crossbar.arm_write_data[456]/SI``
     - 12.0
     - 12.7
     - +0.7
   * - ``u_crossbar.arm_write_data[494]/SI``
     - 12.1
     - 11.6
     - -0.5
   * - ``u_crossbar.link_read_data[537]/SI``
     - 12.5
     - 13.8
     - +1.4
   * - ``u_crossbar.arm_write_data[458]/SI``
     - 12.5
     - 12.8
     - +0.3
   * - ``u_crossbar.link_read_data[644]/SI``
     - 12.5
     - 13.8
     - +1.3
   * - ``u_router.cross_request[205]/SI``
     - 12.5
     - 13.2
     - +0.6
   * - ``u_router.cross_request[216]/SI``
     - 12.6
     - 13.1
     - +0.6
   * - ``u_pass.pass_tdata[234]/SI``
     - 12.6
     - 12.7
     - +0.1
   * - ``u_crossbar.arm_write_data[337]/SI``
     - 12.6
     - 13.9
     - +1.2
   * - ``u_crossbar.arm_write_data[346]/SI``
     - 12.6
     - 12.8
     - +0.2
   * - ``u_crossbar.arm_write_data[107]/SI``
     - 12.7
     - 12.7
     - +0.0
   * - ``u_pass.pass_tdata[242]/SI``
     - 12.8
     - 12.8
     - +0.1
   * - ``u_crossbar.arm_write_data[96]/SI``
     - 12.8
     - 12.8
     - +0.1
   * - ``u_crossbar.cross_data[24]/SI``
     - 12.8
     - 12.8
     - -0.0
   * - ``u_crossbar.arm_write_data[0]/SI``
     - 12.8
     - 13.0
     - +0.2
   * - ``u_ingest.block_lba[10]/SI``
     - 12.9
     - 12.9
     - +0.0

.. list-table:: The flow's 20 worst hold endpoints, functional mode, FF
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
   * - ``u_crossbar.link_read_data[913]/SI``
     - 10.0
     - 10.7
     - +0.6
   * - ``u_crossbar.link_read_data[680]/SI``
     - 10.3
     - 10.9
     - +0.7
   * - ``u_crossbar.arm_write_data[494]/SI``
     - 12.1
     - 11.6
     - -0.5
   * - ``u_crossbar.link_read_data[596]/SI``
     - 11.4
     - 12.0
     - +0.7
   * - ``u_crossbar.arm_write_data[265]/SI``
     - 11.8
     - 12.6
     - +0.8
   * - ``u_pass.pass_tdata[234]/SI``
     - 12.6
     - 12.7
     - +0.1
   * - ``u_crossbar.arm_write_data[107]/SI``
     - 12.7
     - 12.7
     - +0.0
   * - ``u_crossbar.arm_write_data[456]/SI``
     - 12.0
     - 12.7
     - +0.7
   * - ``u_crossbar.cross_data[24]/SI``
     - 12.8
     - 12.8
     - -0.0
   * - ``u_crossbar.arm_write_data[458]/SI``
     - 12.5
     - 12.8
     - +0.3
   * - ``u_pass.pass_tdata[242]/SI``
     - 12.8
     - 12.8
     - +0.1
   * - ``u_crossbar.arm_write_data[96]/SI``
     - 12.8
     - 12.8
     - +0.1
   * - ``u_crossbar.arm_write_data[346]/SI``
     - 12.6
     - 12.8
     - +0.2
   * - ``u_ingest.block_lba[10]/SI``
     - 12.9
     - 12.9
     - +0.0
   * - ``u_crossbar.arm_write_data[19]/SI``
     - 12.9
     - 12.9
     - +0.0
   * - ``u_crossbar.arm_write_data[0]/SI``
     - 12.8
     - 13.0
     - +0.2
   * - ``u_sequencer.result_block[10][28]/SI``
     - 13.0
     - 13.0
     - +0.0
   * - ``u_sequencer.result_block[13][22]/SI``
     - 13.0
     - 13.1
     - +0.1
   * - ``u_sequencer.result_block[2][30]/SI``
     - 13.0
     - 13.1
     - +0.1
   * - ``u_crossbar.arm_write_data[97]/SI``
     - 13.1
     - 13.1
     - +0.0

The flow agrees with sign-off within 5 ps on hold (largest difference
1.4 ps) but not on setup, where the largest difference is 8.8 ps at
``u_verify/rb_rresp[1]``. Six endpoints differ by more than 5 ps:

* ``u_verify/rb_rresp[1]`` (+8.8 ps), ``u_verify/rb_rdata[202]`` (+5.9 ps)
  and ``u_verify/rb_rresp[0]`` (+5.7 ps). Each runs from its port through
  two buffers to the verify pin, and the last wire is a straight M7 run
  that sign-off lumps as described under Cause. On ``net11432`` (67 um,
  64 um of M7) the flow reads 15.83 fF and 949 ohm and sign-off 16.38 fF
  and 955 ohm, yet the Elmore delay is 7.5 against 13.2 ps. The wire to
  the pin then reads 7.4 against 11.9 ps and the slew at the pin 29 against
  41 ps, which also lowers the setup time of the verify model by 3.2 ps.
  ``net3543`` (62 um of M7, Elmore 7.3 against 10.2 ps) and ``net9604``
  (47 um of M7, 5.2 against 7.9 ps) do the same on a smaller scale. The
  earlier launch adds 2.1 ps to each. On sign-off's SPEF the flow reads
  all three within 0.4 ps of sign-off.
* ``u_csr.cache_base[7]/D`` (-7.6 ps) and ``u_csr.cache_base[2]/D``
  (-6.2 ps). The path from ``u_csr.tick`` passes 12 cells, 6 of them
  hold buffers on short local nets, which the flow loads 5 to 20% more
  (``net12339`` 5.47 against 5.20 fF, ``net21357`` 3.10 against 2.91 fF,
  ``net12273`` 0.86 against 0.72 fF). The data reach
  ``cache_base[2]`` 7.5 ps later in the flow, 2.7, 1.3 and 1.5 ps of it in
  the buffers that drive these three nets. On sign-off's SPEF the flow
  reads 63.4 ps against sign-off's 63.6 ps.
* ``u_ingest.discard/D`` (-6.9 ps). This one is not extraction, since the
  flow reads 46.0 ps on sign-off's SPEF too, in func mode alone as well as
  with both modes. The path from ``ingest_tvalid`` shares its first seven
  cells with ``u_ingest.beat_end``, which both read 3.0 ps apart on one
  SPEF. In sign-off's report of ``beat_end`` the AO32 gate ``_32843_`` takes
  36.2 ps where the flow's timer gives 39.3 ps, with the same load
  (2.12 fF) and output slew (25.9 ps). Sign-off did not report the path to
  ``discard``, so its stages were not compared.

Every endpoint over 5 ps errs to the safe side except the three verify
pins, where the flow reads up to 8.8 ps too much. Each of those still has
more than 45 ps in sign-off.

What is left on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The verify input wires on M7 are timed 3 to 6 ps fast by the flow's
  extraction, as the long M6 wires were on release 1.0. No option of the
  extraction was tried on this layout.
* The 3.1 ps difference of ``_32843_`` between the two timers was not
  explained, and the ``discard`` path in sign-off was not seen.
* The flow still picks another register than sign-off at both corners,
  because it ranks over both corners at once.
