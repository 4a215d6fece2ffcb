First synthesis and the choice of TAPS
======================================

Both levels were synthesized at SS with the flow's settings (LVT first, SLVT priced 15%
over its LVT twin, registers kept) at each size that the architecture allows, to set
``TAPS`` from the counts. The tile was also synthesized in LVT alone with the full-adder
cell barred, which is the worst case for count.

============ ====== ============= ======== ============== =========================
level        TAPS   cells         flops    area (um2)     worst slack (synthesis)
============ ====== ============= ======== ============== =========================
tile         1      7,886         984      1,115          -9.8 ps
tile         2      14,105        1,536    2,040          -7.3 ps
tile         3      20,782        2,084    2,988          -5.4 ps
tile, LVT    2      22,153        1,536    2,533          met by 1 ps
tile, LVT    3      32,127        2,084    3,722          -10 ps
top          2      16,887        5,022    2,562          -2 ps (estimate)
top          3      20,312        5,818    3,463          left to layout
============ ====== ============= ======== ============== =========================

The plan's estimate was 40,000 placed cells for a tile at T = 2 and 25,000 for the top,
which gave 345,000 in all. The datapath came out far smaller, since its products are
summed column by column in carry-save form and only about 1,500 flops are kept at T = 2.
With placement adding about 20% (repair and the scan flops), the totals come to about
95,000 at T = 1, 155,000 at T = 2 and 225,000 at T = 3 by these counts. T = 3 is the
nearest to 340,000 in the allowed range, so the package now sets ``TAPS = 3``. The
placed count at T = 3 is 8 x 25,410 + 29,028 = 232,308 cells without taps (run
tile_placement and top_placement), still the nearest of the three.

At T = 3 the tile's first multiply stage missed by 5 to 10 ps in synthesis. The taps are
now stored Booth-recoded in ``tap_q`` (two gate levels between the ``tap_data`` pins and
the register), so ``M1`` starts from registered digits. This took the layout estimate
from -10 ps to +2 ps, for 644 more flops (2,728 in all), and the tile needs six scan
chains of at most 500.
