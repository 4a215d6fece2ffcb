Top: clock tree and a first routing attempt
===========================================

With the strips at 24 rows each the top places at 62.9% and closes at placement. The
wider tile pushes the tile row past the planned aspect, so the core is 294.96 x 209.52
um, 1.41:1 against about 1.25:1. A taller, narrower tile (about 790 rows and 26 um)
brings it back, and is the next floorplan change.

The tiles' clock pins get their own branch from the clock port, buffered until the
tiles' insides meet the mean of the top's registers: at SS the tile pins are reached at
about 180 ps, the tiles' registers at 439 ps and the top's at 448 ps. The SRAMs' clock
pins are taken off the tree while it is built and hung on the nearest register leaf
afterwards. Skew over the top's registers and the tiles' insides is 50.6, 45.2 and 56.3
ps at SS, TT and FF (limit 120 ps), and every port group is within 25 ps of its mean
except the feedback group at FF (25.6 ps, against the sign-off limit of 32 ps).

After the tree, setup at SS is -159 ps (TNS -1.5 ns), on the bridge's read hold and the
pending set (long wires from the east region after the strip change), one feedback
register and the live set's clock-gate enable. Hold repair needed 5,943 buffers: every
input misses hold by about 50 ps against the 5% derates on a 440 ps tree.

The tile pins on M5 took global-route overflow from 23,483 edges to 56, left over tiles
2 and 3 in the north strip and by the feedback inputs. Detailed routing did not
converge: it stalled near 25,000 violations, and capped at six iterations it ended
with 53,642, mostly M6 and M7 shorts and end-of-line rules at the die's north and south
edges between the port nets (``in_data``, ``rx_in``, scan), whose minimum-size pins
stand two tracks apart next to the pass-through bands and the hold buffers. Extraction
then refused the layout. The top therefore stops at its clock tree in the flow that CI
runs, and its pins, the strips' hold buffers and the tree's length are the next work.
These figures are from the routing run of the earlier tile outline, before commit
7ec4153 changed the tile's size and budgets.
