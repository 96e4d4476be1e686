Bank clock distribution
=======================

Release 2.0 designs the bank's clock tree from its registers and its pin,
as the Trochus-DDE design specification describes in section Bank clock
distribution. This record gives what the tree was, what was tried, and what
was kept. Every layout run here is ``make gds-dde_bank views-dde_bank`` at 4
threads on one placement, and the figures are the slow view's insertion at
SS from the clock pin to the registers (``views/dde_bank_slow_clock.txt``,
least, mean and most, 5% derates, no driving cell at the pin), unless a row
says otherwise.

Before
------

In release 1.2 the tree builder made the whole tree from a pin at 182.4 um,
beside the data ports. Its root buffer stood at x = 149 um, and the path to
the latest register ran through six levels: the root, a 112 um wire to a
buffer that the ECO stage had split off, two leaf levels, the clock gate,
and the gate's own net of 9 registers spread over 40 um. Each stage cost 30
to 60 ps at SS. The top's clock check put bank3's latest register at
426.8 ps, 6.8 ps over the engine's target, 210.7 ps of it behind the pin.

The bank holds 6,036 registers and 12 SRAMs in a band 254 um wide and 42 um
high. 4,619 registers take ``clk`` directly, 1,429 sit behind 148 clock
gates of up to 16 registers, and 3 gates of them spread over 60 to 90 um.

Attempts
--------

The first attempts were judged at the clock tree stage on estimated wires
and were each over 165 ps: the tree builder puts a root buffer of its own at
the start of every net that it is given, and builds two to four levels under
it however few registers the net holds. A designed trunk of two levels above
that gave 204 to 214 ps. The attempts below were each taken to the routed,
extracted layout and its views.

.. list-table:: Bank trees on the routed layout, slow view
   :header-rows: 1
   :widths: 56 14 14 16

   * - Tree
     - Least
     - Mean
     - Most
   * - release 1.2: tree builder from the pin at 182.4 um
     - 117.7
     - 174.2
     - 208.3
   * - pin at 104 um, one root, two branch points, SLVT buffers, gates
       copied beyond 25 um
     - 115.9
     - 153.1
     - 195.0
   * - one root, four branch points
     - 117.5
     - 145.0
     - 174.6
   * - one root, two trunk buffers, four branch points
     - 132.9
     - 158.6
     - 184.3
   * - one root, eight branch points, pin at 119.6 um
     - 116.5
     - 160.0
     - 195.0
   * - four roots at the pin, one a branch point, pin at 119.6 um
     - 94.0
     - 125.1
     - 160.0
   * - the same with clusters of 16 within 30 um and trunk wires at twice
       the width and spacing
     - 88.6
     - 135.5
     - 154.9
   * - the same with the gates on nets of their own at each point
     - 92.8
     - 115.9
     - 167.9
   * - gates hung after the tree on the buffer above the nearest leaf
     - 85.1
     - 114.2
     - 195.9
   * - gates on nets of their own, time behind the gates not counted,
       clusters of 24 within 40 um
     - 88.0
     - 111.8
     - 149.5
   * - the same with SLVT clock gates (kept)
     - 89.0
     - 110.8
     - 140.4

With one net for the registers and the gates of a branch, the tree builder
held every register back to the gated ones, one gate delay later, so the
whole bank came out 165 to 175 ps deep. On nets of their own the gates got
three levels of their own until the tree builder was told not to count the
time behind them. The single root drove 300 um of wire to four points with
a 51 ps edge. Four roots side by side at the pin each drive one point, and
took 15 ps off every register. Smaller gate copies (15 and 20 um) and wider
clusters (60 um) gave 146 to 158 ps, and one run with six branch points
stopped in the tree stage.

Kept
----

.. list-table:: The kept tree against release 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 2.0
   * - clock pin
     - 182.4 um, M5
     - 119.6 um, M5
   * - slow view, least / mean / most
     - 117.7 / 174.2 / 208.3 ps
     - 88.4 / 107.1 / 142.1 ps
   * - typical view, least / mean / most
     - 88.3 / 133.2 / 162.1 ps
     - 69.8 / 85.5 / 112.4 ps
   * - fast view, least / mean / most
     - 72.2 / 110.3 / 136.4 ps
     - 59.8 / 74.5 / 98.2 ps
   * - clock gate copies
     - none
     - 31
   * - clock buffers, clock power at TT (``make clock-partitions``)
     - 304, 4.855 mW
     - 253, 6.407 mW
   * - flow setup at SS / hold at FF, ECO stage
     - +32.1 / +12.9 ps
     - +72.0 / +13.8 ps

The figures of release 1.2 are from its build (commit fb5d36d), and those
of release 2.0 from the layout that ``make`` builds from commit b92de32,
with the spare flops on the branch nets and release 2.0's budgets, which
the release run built again byte for byte. The last row of the attempts
above (140.4 ps) had the spare flops hung after the tree and release 1.2's
budgets. The equivalence check of the final netlist passed with the gate
copies in (``make equiv-final-dde_bank``). In the top's clock check the
banks' latest registers see the clock 139.8 to 144.6 ps after their pins,
which the view gives at the pins' own slew.

Nothing here was judged by a whole sign-off run. The top's clock check on
the final layouts is in the run record of release 2.0.
