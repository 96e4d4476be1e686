Top clock tree and routing trials
=================================

The clock tree of the top is balanced to the partitions' clock insertion
delays, which their views give. The views on hand are written from the
partitions' placed databases, with ideal clocks, so they were not fit for a
tree, and the tree and routing were tried on views written in a scratch
folder from the partitions' routed databases, by the same view script with a
typical corner added. These trials used the top netlist from before the top
RTL was committed. Nothing here comes from the official views.

Tree on the placed views
------------------------

Each bank's ``clk`` pin carries the whole ideal clock net of the bank
(``capacitance : 2475.2830`` fF) and an insertion delay of 0. The tree
builder made a tree of 75 levels, with latencies from 1,313 to 3,162 ps and
a slew of 8.8 ns at one register. Setup read -1,240 ps, and hold repair
stopped at its buffer limit after 17,026 buffers. The top's tree therefore
waits for views written from the partitions' routed databases.

Tree on routed views
--------------------

With the routed views a bank's clock pin is 2.26 fF and its insertion delay
145 to 182 ps at SS. The core tree then reaches its registers at 275 to
489 ps. The register clock, which enters on its own port, got a tree of
127 ps, 330 ps earlier than the core clock's mean. ``flow/top_cts.tcl``,
called from the clock tree script for the top alone, now delays it by
buffers at the ``axil_clk`` port::

    clock balance: clk 458.6 ps, axil_clk 102.3 ps at the slow corner
    clock balance: 15 buffers, axil_clk 464.3 ps, -5.6 ps behind clk

After the tree, setup fails on 157 clock gates of the pass-through FIFO
(``u_pass.u_beats``), whose enables follow ``pass_tready``. The gates see
the clock about 145 ps before their registers, and the port's budget counts
from the registers' mean. Useful skew on those gates took the worst path to
-31.2 ps in a trial, but needs a command outside OpenROAD's, so the flow
leaves it out. Registering ``pass_tready`` in the RTL would remove the path.

=============================== ========== ========== ===============
Tree                            Setup WNS  Setup TNS  Hold WNS at FF
=============================== ========== ========== ===============
placed views                    -1,240 ps  n/a        n/a
routed views, no balance        -42.4 ps   -3,351 ps  10.0 ps
routed views, balanced          -41.2 ps   -3,207 ps  10.3 ps
=============================== ========== ========== ===============

Routing
-------

The routing script ran on the trial trees. The first route left 632
markers, all at the 316 read-back pins on the notch edge, each a short and
an end-of-line spacing to the notch, which the router takes for an
obstruction. Those pins now stop 0.1 um inside the die. With verify 10 um
west of C the next route kept 1,175 markers, 1,056 of them in the gap
between verify and bank3 (x 240 to 260 um, y 240 to 300 um). With verify
30 um west of C the route closed with no marker and no antenna fault, on
1,178,577 um of wire.

Timed with extracted parasitics at SS (``make timing-dde_top
TOP_STAGE=route``), that layout reads setup -375.4 ps and TNS -48,755 ps,
and hold -9.7 ps at FF. The worst paths run from ``u_bank1`` through
``buf_read_data`` to ``u_crossbar.link_read_data``. Repair left 17 buffers
on such a net that hop between the north channel and the elbow, about
1.3 mm of wire for a distance of 150 um. The register tree's mean lies
40 ps after the core tree's at SS (459 against 419 ps) and 6 ps at FF.

Faults in the views and scripts
-------------------------------

Extraction alone leaves the timer on its estimates until the values come
back as SPEF, and a design without estimates is then timed without wires.
The view script extracts that way for routed stages, so views written from
routed databases leave out the partitions' own wires. The top's first
timing script did the same and read +12.0 ps where the extracted figure is
-375.4 ps. It now writes and reads the SPEF.

With the clock tree script's newer reading of both modes, the shift mode's
corners hold the kit's libraries alone, so the top's tree stage stops on
``dde_bank`` having no library there. Those corners need the partitions'
views at the top.

Insertion delay at each level
-----------------------------

On the final layouts of commit 78a9a58 (the release run's build), at SS on
extracted wires:

.. list-table:: Clock insertion at the registers
   :header-rows: 1

   * - Level
     - Registers
     - Insertion at SS
     - Source
   * - ``dde_bank``
     - 6,048
     - 117.7 to 208.3 ps, mean 174.2 ps
     - the bank's view script (``views/dde_bank_slow_clock.txt``)
   * - ``dde_verify``
     - 11,313
     - 171.4 to 223.2 ps, mean 195.8 ps
     - the verify view script
   * - ``dde_top``, its own edge-triggered registers
     - 11,142 pins
     - 257.0 to 571.0 ps
     - a timing session on the top's ECO database (a probe, not part of
       the repository)

The top's tree has 13 to 17 levels of buffers and clock gates from the
``clk`` port to its registers (496 pins at 13, 5,115 at 14, 4,722 at 15,
805 at 16, 5 at 17), and 7 or 8 to the five partition clock pins, which
then add their own insertion. Setup at the top is +37.8 ps in sign-off's
``--only electrical,slack`` run on that layout.

Not done
--------

The following were not done in these runs:

* shortening the top's tree where the spread costs slack,
* the official clock tree and routing, which wait for the partitions'
  routed views with a typical corner and for the shift corners above,
* sign-off beyond the early run.
