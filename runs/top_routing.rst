Top: clock tree and routing
===========================

The tiles' clock pins get their own branch from the clock port, buffered until the
tiles' insides meet the mean of the top's registers. The SRAMs' clock pins are taken off
the tree while it is built and hung on the nearest register leaf afterwards. On the
first outline the skew over the top's registers and the tiles' insides was 50.6, 45.2
and 56.3 ps at SS, TT and FF (limit 120 ps).

First attempt (commit 4f181ee)
------------------------------

After the tree, setup at SS was -159 ps, on the bridge's read hold and the pending set
(long wires from the east region), and on the live set's clock-gate enable. Hold repair
needed 5,943 buffers, four or five at every input, because each input misses hold by
about 50 ps against the 5% derates on a 450 ps tree. Detailed routing stalled near
25,000 violations and, capped at six iterations, ended with 53,642. Most lay within a
micron of the tiles' north and south pin edges, and in the strips between the port
nets. Extraction then refused the layout.

The cause at the tiles is a count of tracks. A tile has 481 tap pins on its 618 M5
tracks of the south edge, and M7 over the tile, the top's only vertical layer there,
has 464 tracks, so the pins cannot all be reached from above. The strips' rows stood
0.54 um from the pins, so they could not be reached from below either.

Changes and their effect
------------------------

============================================ ============ ============ =================
change                                       setup at CTS global route detailed route
                                             (SS, ps)     overflow     violations
============================================ ============ ============ =================
first attempt                                -159         56 edges     53,642 (6 passes)
reads registered, tap-set decode beside the  -2.4         70 edges     16,676 (9 passes)
sets, delay cells for hold, channels of
5.4 um south and 2.16 um north
channels of 10.8 and 4.32 um, tap nets on    -85.8        0            8,385 (6 passes)
M4 to M6, clock routes on M5 to M7
============================================ ============ ============ =================

The register file's read multiplexer now ends in a register beside it, the tap control
decodes its own write data, read selects and the swap, and the delay cells took hold
repair from 5,943 cells to 332. The wider channels brought the global route to zero
overflow and the north edge nearly clean, but cost setup after the tree: the pass
through stages, ``tap_load`` and some ``x_data`` and ``y_data`` nets now cross 11 um more
without cells. At the last route 5,811 of the 8,385 violations were at the tiles' south
pins, on M5, M6 and their vias: with a pin on every M5 track, the line ends of the
drops on neighbouring tracks break the end-of-line rules.

The clock routes were also longer than the tree's estimate. On the global routes the
top's registers were clocked 118 ps later than the tree stage reckoned and the tiles'
pins 76 ps later, which put a setup path into tile 0's taps from +83.6 ps to -34.4 ps.
The clock nets now keep to M5 to M7, the layers that the tree's estimate assumed.

Tile pins on M3 and M5 and a second pass (commit abf077b)
---------------------------------------------------------

With the tile's pins on M3 and M5 and a free track beside each, the first pass on one
placement fell to 2,853 violations in five iterations, against 8,385 with a pin on
every M5 track, and the north edge and the strips were nearly clean. Most of what was
left were the SRAMs' pins, one marker for each against their abstract's M4
obstruction (about 1,030; the SRAMs have no drawn layout), and some hundreds at the
tiles' south pins. Routed again in a session of its own, the nets in violation of that
copy fell to 425 in twelve iterations.

The flow therefore routes the nets in violation a second time. On the final run's
placement, whose setup after the tree was -113.6 ps at SS, the first pass ended at
8,878, and the second pass, in the same session, rested after two iterations at 43,397
(``DRT-9976``: two starts that end alike), so the stage ended with 46,009 markers and
the ECO stage's route added more, 115,484 in all. Its shorts are extracted as drawn so
that the ECO stage, the timing and the checks run on the layout.

::

   FAIL overflow: 3 overflowed gcell edges
   FAIL router_drc: 115484 violations in 2 reports
   FAIL setup/func/SS: worst slack -325.7 ps
   PASS hold/func/SS: worst slack 2.3 ps
   FAIL setup/func/FF: worst slack -0.4 ps
   FAIL hold/shift/SS: worst slack -15.5 ps
   FAIL hold/shift/FF: worst slack -22.4 ps

The route check first refused the functional SDC: a glob pattern meant to leave the
``cfg_clk`` chain's scan ports out of the ``clk`` list matched neither, so each port had
both clocks' budgets. The flow's timer kept the last, and the check's timer, like the
sign-off's, refused the file. Commit a0d2612 corrects the SDC, and the figures above are
from the layout of commit abf077b read with it. Equivalence of the top's netlist after
the ECO stage is proved, the scan shift passes through all 62 chains, and SLVT is 5.6%.

Next
----

The second pass goes into a session of its own, from the first pass's database. The
placement varies by over 150 ps of setup between runs of nearly the same netlist, so
the paths from the strips into the tiles and the pass-through crossing need their own
budget, or registers closer to the tile row, and the clock routes' extra latency must be
balanced after the global route.

Placement by the nets' pins, one router pass (commits 8e20c87 to 38bd300)
-------------------------------------------------------------------------

The worst placed path of the run before (-152.2 ps at SS) ran from ``tile_enable[5]``
in the north strip down to an inverter in the south strip and back up to the tile's
``x_en`` pin on its north edge, 380 um of wire. The step that moves cells off the tile
row weighed each net by its cells' origins, and a tile's origin is at its south edge.
Weighed by the pins' own places, the same netlist placed at -28.8 ps (commit 8e20c87).

The second router pass, in a session of its own (commit 4f4e93e), took the first pass's
4,006 markers to 8,443 in one round and stopped: the router gave up on the same pins
over the tiles as the first pass. It was taken out again (commit 38bd300), and the port
buffers are now kept from the repairs. Figures of the layout of commit 38bd300, each
stage's timing from the flow's reports and the last from the route check:

::

   placement      setup -52.1 ps (SS), hold -19.5 ps (FF, before the tree)
   clock tree     setup -103.6 ps (SS), hold -5.3 ps (FF); insertion 432.1 ps at SS
   global route   setup -316.1 ps, hold -67.4 ps; 1 overflowed gcell edge
   route          4,630 markers, 5,226 after finishing; setup -240.2 ps, hold -28.1 ps (FF)
   ECO            2,448 cells new or resized, 7,686 nets routed again, 50,500 markers
   route check    setup -586.0 ps (SS), -208.2 ps (FF); hold -21.7 (SS), -47.5 (FF)

The ECO stage loses over 300 ps: hold repair puts delay cells (HB1 to HB4) at the
drivers of long nets, and they drive those nets, 490 ps through an HB2 cell on a
pass-through output's 43 fF and 200 to 300 ps through each of two HB4 cells on an input
port's path. Its reroute of the touched nets in three iterations leaves 50,500 markers
in the north strip. Both belong to the ECO stage's next version: hold cells placed at
the loads, and a longer reroute or fewer touched nets.
