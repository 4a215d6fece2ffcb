Tile placement at T = 3
=======================

The tile is 23.652 x 195.48 um (724 rows), sized so that the synthesized area with the
scan flops fills 68% of the core, and so that eight tiles with 2.16 um channels, the
SRAM columns and the top's strips make a die of 1.25:1. Samples, results and scan pins
are on the north edge, taps on the south edge, on M3 and M5. The supply is M1 rails
under M5 straps every 5.4 um.

The first datapath placed at -19.5 ps (TNS -196 ps), within the goal of -32 ps. The
worst paths ran from ``D`` through the Booth decoders (fan-out 16) and four compressor
levels into ``M1``, arriving at 612 ps, and the scan flop's 37 ps of setup took its share.
Letting repair swap cells to SLVT bought about 3 ps for a share of 40% at T = 2, so repair
keeps each cell's flavour.

With the taps stored Booth-recoded in ``tap_q``, placed slack is 0 ps (no failing
endpoint) and hold at SS is +7.6 ps before any clock tree.

================= ============= =============
figure            first         recoded taps
================= ============= =============
WNS               -19.5 ps      0.0 ps
TNS               -196 ps       0 ps
flops             2,084         2,728
placed cell area  3,347 um2     3,803 um2
placed cells      about 24,000  25,410
================= ============= =============

Open: repair grows the cell area from 3,192 um2 at synthesis to 3,803 um2, so the
placed tile is at 76% of its core against the target of 68%. The floorplan is sized
from the synthesized area and must be sized again from the placed one. A diagnostic
global route of the tall tile at T = 2 put 76% of it over capacity, so routability is
open too. Not run: clock tree, routing, hold at FF.
