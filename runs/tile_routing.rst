Tile from placement to GDS
==========================

The tile was taken through its clock tree, routing, the ECO stage, extraction and the
GDS merge. Its pins now all stand on M5 on the north and south edges, 0.8 um long and
one track apart, with the abstract's obstruction opened around them, so that the top
can reach them from M6 over the tile. The M5 straps are 10.8 um apart.

The first routed tile (commit 4f181ee) was clean on the router's checker but missed
setup at SS by 25.9 ps (TNS -851 ps). The failing paths were ``tap_load`` into the 46
copies of the tap clock gate over the tile's height, ``y_data`` to its output budget
and ``tap_data`` into ``tap_q``. Each side of the tile boundary had been given 384 ps
of the cycle, while the top has 115, 124 and 41 ps to spare on these paths at
placement. The split now gives the tile 360 ps for ``tap_load``, 290 ps for
``tap_data`` and 340 ps for ``y_data``. Hold repair had also inserted 1,124 buffers,
because every input was taken to arrive at 0 ps; the inputs come straight from flops
of the top, so their earliest arrival is now 25 ps, and the tree stage inserts 348.

Repair then grew the cell area more than the floorplan allowed for (71.4% placed
against 68%), so the core is sized for the measured growth of 16.5%. The scan stitch
also left the buffer between each scan output's old tie cell and the port, which the
sign-off structure check saw as a second driver of ``scan_out``; it now removes the
whole tie cone.

====================== ================== ==================
figure                 first routed tile  final (7ec4153)
====================== ================== ==================
outline                28.35 x 195.48 um  29.70 x 195.48 um
utilization, placed    67.9%              68.9%
utilization, final     71.6%              71.4%
setup at SS, final     -25.9 ps           +3.2 ps
hold at FF, final      +9.0 ps            +9.6 ps
hold at SS, shift      +11.9 ps           +15.8 ps
router violations      0                  0
insertion delay SS/FF  268 / 159 ps       302 / 180 ps
skew SS/TT/FF          12.6/13.5/15.4 ps  5.1/7.4/9.2 ps
SLVT share, final      5.5%               6.1%
cells, final           not counted        28,312 (no fill or taps)
====================== ================== ==================

Port groups (``D``, ``tap_q``, ``M3``) are within 4.5 ps of their mean at every
corner, against 32 ps. The figures are from the flow's own reports and checks
(check-route-tile, check-skew-tile, check-slvt-tile). The first full sign-off of the
tile found the IR drop, a DRC rule and the structure fault; its record is
tile_signoff.rst.
