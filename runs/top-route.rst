Top routing closure
===================

The top was taken from placement to a routed, filled layout on the
partitions' views written from their final databases. The first route on
those views missed setup by 430.7 ps. Three causes were found in the paths,
and the flow was changed for each. The last run routes in under two
minutes with no marker and meets setup and hold on the extracted layout.

Repeaters across the banks
--------------------------

The worst path of the first route ran from a link register at C to a pin
of ``u_bank1`` through 25 buffers::

    u_router.link_request[85]$_DFFE_PP_/QN    539.0 ps  (clock)
    rebuffer5811 ... load_slew42799           25 buffers of BUFx2 to BUFx12f
    u_bank1/idx_req_block[13]                1619.2 ps  arrival
                                             -430.7 ps  slack

The banks block M1 to M6, so repair could place its repeaters only in the
north channel and in the elbow, and a net buffered for slew ran to and fro
across ``u_bank0``, about 1.3 mm of wire for 150 um of distance. Repair of
slew and wire length after global routing had also added 13,857 buffers on
11,955 nets, most of them for edges into or over the banks that no limit
asks for. On the same tree, global routing alone read -34.6 ps. That repair took it
to -544 ps, and timing repair brought it back to -94.7 ps with 57,575 cells.
Without it, repair ended at -34.6 ps with 48,993 cells.

``flow/top_links.tcl`` now finds every net whose pins lie on both sides of a
bank, after the first legal placement, and drives it from one BUFx12f beside
its driver. Both nets are kept out of later repair. The route stage of the
top no longer repairs slew and wire length (``route_design_repair`` in
``flow/dde_top.tcl``). Scan inputs do not count towards a crossing, so the
chains keep their hold buffers.

Link registers in the channels
------------------------------

One run fenced bank1's link registers into the north channel and bank2's
into the east arm's channel, so that the wires across the near banks would
run between registers. Setup after the tree improved to -12.7 ps, but the
detailed router needed 25 minutes and left a short at the east channel's
mouth, where 1,418 shorts had crowded at the first pass (x 220 to 260 um,
y 440 to 480 um, and x 260 um, y 120 um). The channels hold each bank's 653
pins and the wires that drop to them, and the registers took the rest of
their tracks. The fences were taken out again. The north arm's link
registers stay at C and the east arm's in the strip, as the Trochus-DDE
design specification places them.

Clock gates of fenced registers, which were left outside the fence and put
the gated clock across a bank, now join their registers' fence.

Clock balance
-------------

The tree builder left ``u_verify`` about 60 ps early on the first views.
``flow/top_cts.tcl`` now compares each partition's registers, at its clock
pin plus the middle of the view's clock tree paths, with the mean of the
top's registers, and delays a partition that comes more than 10 ps early.
In the last run no partition was early. The banks' registers lay 20 to
31 ps after the mean and verify's 41 ps after it.

Results
-------

All figures are from the flow's own reports at SS (setup) and FF (hold),
with 5% OCV.

===================================== ========= ========= ========== ======= ========
Run                                   Cells     Setup     Hold (FF)  Markers Route
===================================== ========= ========= ========== ======= ========
first route on final views            58,926    -430.7               153     19 min
channels fenced, after the tree                 -12.7                1       25 min
C and strip, after the tree           36,313    +12.8     +10.1
C and strip, detailed route           39,377    +22.4     -6.6       0       100 s
C and strip, final (extracted, fill)  43,641    +22.3     +14.8      0
===================================== ========= ========= ========== ======= ========

Setup and hold are in ps. The detailed-route row is before the last hold
repair on the extracted wires, which the final row follows. The channels
row's route failed its extraction on the short that was left.

The worst setup paths of the final layout are the read-back data inputs
into ``u_verify`` (``rb_rdata``, ``rb_rresp``) at +23.9 ps, the ingest
data register and the pass-through data outputs.

The following were not done here:

* the sign-off run of the top,
* flat timing on the final layout,
* rebudgeting of verify's read-back ports, which the first routes showed to
  have 121 ps of top wire against the 40 ps of the partition's budget.
