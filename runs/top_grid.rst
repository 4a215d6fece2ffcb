Top supply grid and its static drop
===================================

The sign-off drop analysis feeds each net over its M9 straps, which it holds at the
supply over their whole length, and draws every cell's power from the workload run at
TT (261.3 mW for the top with its tiles and SRAMs). A hardened block or SRAM draws its
current at the middle of each of its pin shapes, so a tile draws it at the two ends and
the middle of each of its M5 straps, and an SRAM at the middle of each M4 rail. The
kit's sheet resistances make a 0.018 um M1 rail 70 ohm/um and a 0.12 um M5 strap 3.9
ohm/um, while M8 and M9 have 0.401 ohm a square and a V5 to V7 cut 8.2 to 11.8 ohm. On
the layout of commit 38bd300 the check read 10.78% on VDD and 12.20% on VSS, against the
top's share of 1.5%.

Power density
-------------

The figures come from the sign-off's power run on that layout. The strips are the rows
between the tile row's channels and the core's edges, over the width of the tile row.

=============================  ==========  ===========  ===========
region                         power (mW)  area (um2)   W/mm2
=============================  ==========  ===========  ===========
north strip                    22.8        1,314        17.3
north strip, lowest 3 rows     7.2         207          35
south strip                    8.8         1,383        6.3
rows above the SRAM columns    7.8         1,470        5.3
lane between the SRAM columns  7.6         3,113        2.4
one tile                       18.5        5,806        3.2
=============================  ==========  ===========  ===========

What the drop was made of
-------------------------

We split the drop by rerunning the same analysis on the same database with one more
group of layers at a ten-thousandth of its resistance each time, and taking the
differences. The table gives the largest VDD drop in each region in mV, and the VSS
total in the last column.

==================  =====  ========  ========  =====  ========  ====  =====
region              VDD    M1 rails  M1 to M5  M5     M5 to M8  M8    VSS
==================  =====  ========  ========  =====  ========  ====  =====
north strip         75.4   64.2      3.5       4.1    1.7       1.9   85.4
south strip         39.5   33.7      2.0       1.0    1.3       1.5   29.1
above SRAM columns  60.9   19.4      3.9       34.1   1.7       1.7   77.3
lane                66.2   41.3      2.0       21.0   1.1       0.8   50.7
tiles               48.7   0.0       0.0       47.3   0.6       0.8   40.8
SRAMs               28.4   0.0       11.2      0.4    6.4       10.4  47.7
==================  =====  ========  ========  =====  ========  ====  =====

M9 added nothing, since the analysis holds it at the supply. In the strips the rails
between straps 10.8 um apart carried most of the drop, and a north-strip row rose and
fell with the strap period. The north strip's VSS straps met M8 only on a 0.6 um
remnant at the strip's top, because the VSS strap of the strip's M8 pair lay over the
channel, where the top has no M5. A tile's drop sat in its own M5 straps, between the
points where the analysis draws its current and the M8 straps 5 to 16 um away. The
SRAMs had one VDD strap each on M5, crossed by one or two VDD straps on M8.

Choices
-------

====================  ============================  ==================================
item                  before                        now
====================  ============================  ==================================
M5 over the rows      0.12 um every 10.8 um         0.12 um every 1.944 um (36 sites)
M8 over the strips    1.2 um pair on the strip's    1.6 um pair, 1.0 apart, over the
                      middle, half over a channel   strip's rows
M8 over the tile row  1.6 um every 21.6 um          pairs every 10.8 um, one across the
                                                    tiles' middle, 2.0 um VDD along the
                                                    south edge and VSS along the north
                                                    edge, inside the tiles, and 1.0 um
                                                    straps of the other net in the
                                                    channels
M9                    1.6 um every 21.6 um          1.6 um every 10.8 um
SRAM M5 straps        every 10.8 um                 pairs every 5.4 um, one pair on the
                                                    SRAM's middle
M5 to M8 cuts         66 nm pitch on V5 and V6      78 nm pitch, for V6 and V7 spacing
====================  ============================  ==================================

The rails' drop grows with the square of the strap pitch. On the rebuilt grid the
largest north-strip drop read as follows (same analysis, the pitch the only change).

==========  ===========  ===========
pitch (um)  VDD (mV)     VSS (mV)
==========  ===========  ===========
10.8        85.2         63.9
2.7         11.6         9.4
2.16        9.0          7.7
1.944       7.9          6.5
1.62        6.5          4.7
==========  ===========  ===========

At 1.944 um the rails' share is 4.7 mV. A strap with its spacing covers four M5
tracks, so a pair takes 8 of the 40 tracks in each pitch (20%), against 3.6% before.
The tiles' north pins (256 a tile) then still have 495 of the 619 M5 tracks over each
tile's width, although a pin under a strap's track must be reached by a jog in the
channel. M8 carries no signals, so its straps are as wide as the rules let them be.
Long M8 straps need 1.0 um between them, and pdngen dropped a 2.0 um channel strap with
about 1.2 um to its neighbours, so the channel straps are 1.0 um wide.

Result
------

The grid was taken off a copy of the routed database of commit 38bd300, rebuilt by the
flow's grid script with the new settings and written as DEF. The sign-off
command then ran ``--only ir`` on a scratch configuration that points at that DEF, with
the tile's power from its last whole sign-off run:

::

   PASS  ir           2 of 2 items passed, 608 s
   Net : VDD   Worstcase IR drop: 8.98e-03 V   Percentage drop : 1.28 %
   Net : VSS   Worstcase IR drop: 8.51e-03 V   Percentage drop : 1.22 %

================== ============  ============  ============  ============
region             VDD before    VDD now       VSS before    VSS now
================== ============  ============  ============  ============
north strip        75.4          7.9           85.4          6.5
south strip        39.5          3.1           29.1          5.3
above SRAM columns 60.9          9.0           77.3          5.3
lane               66.2          4.3           50.7          5.0
tiles              48.7          8.7           40.8          8.5
SRAMs              28.4          6.5           47.7          5.6
================== ============  ============  ============  ============

The worst VDD point is a clock buffer in the rows above the tap bank (257.58, 195.21),
6 um from the nearest VDD strap on M8, and the worst VSS point is where the analysis
draws tile 5's current. The tiles' 8.7 mV sits in their M5 straps and in the stacks
down to them. In the same analysis with the mesh at 21.6 um, edge straps of 1.0, 1.6
and 2.0 um (the widest that M8 allows) gave 10.5, 9.4 and 9.1 mV, the 10.8 um mesh
took that to 8.8, and a middle pair of 2.0 um in place of 1.6 gained another 0.1 mV. The margin is 0.22 points on VDD and 0.28 on VSS.

Not checked
-----------

The rebuilt grid was not routed in this analysis. The layout of commit de0be0f has since been built and routed with it, and there the sign-off's drop analysis reads 1.12% on VDD and 0.81% on VSS, with 4,076 router markers left after the route stage (5,226 on the layout of commit 38bd300); its drc check has not run on that layout. Its straps overlap the signal wires of the layout of commit 38bd300, so the
router's and the deck's checks say nothing yet, and the M5 tracks that the straps take
in the north strip must be confirmed by the next route. pdngen removed four VSS stacks
from M5 to M8 at the die's east edge (x = 306.23 um). The analysis stands in for
bumps with the whole of every M9 strap, as before, so a grid fed from real bumps will
read more.
