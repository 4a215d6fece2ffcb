Top: drivers at the tiles' pins, port cells at their pins, and repair before the route
=====================================================================================

On the layout of commit 38bd300 the top placed at -52.1 ps (SS), lost 50 ps to the tree
and most of its slack after it: -316.1 ps on the global routes, -240.2 ps after the
detailed route and -586.0 ps after the ECO stage. The route stage's worst path ran from
``u_tile3/y_data[56]`` into ``u_output_stage.out_data[440]``::

     1   73.1 1117.9  743.1  956.7 v u_tile3/y_data[56] (xtc_tile)
     1   32.8  132.6  253.4 1210.2 v wire15481/Y (BUFx3_ASAP7_75t_L)
                                  -240.2   slack (VIOLATED)

The tile's own small port buffer drove 73 fF (a route down over the tile row on M6 and
M7 and back), because placement's repair had taken out all but 48 of the 560 strong
buffers that the flow puts at the tiles' outputs. The input ports had their own trouble:
an input's register stood far from its pin, and hold repair put its delay cells at the
driver end of that wire.

Runs
----

Six placements and two longer runs tried the fixes below, one after the other, on the
same netlist. The runs that were stopped early were stopped because their placement or
tree was clearly worse than the layout before.

============================================= =========== ========= ====================
change                                        placed, SS  tree, SS  outcome
============================================= =========== ========= ====================
layout of commit 38bd300                      -52.1       -103.6    final -586.0
A: block output buffers kept; every port's    -183.3      not run   stopped
buffer and register at its pin
B: A with the block buffers put in after      -2612.2     not run   stopped
global placement, results free
C: block buffers put back at their pins       -211.1      not run   stopped
after global placement, results free
D: C with every port buffer at its pin and    -35.2       -496.8    stopped
the buffers locked, all hold cells at loads
E: D with the sample inputs free              -3994.9     not run   stopped
F: block buffers at pins and locked, far      -56.2       -115.8    route stopped
hold cells at loads, repair on global routes
G (commit de0be0f): F without the repair on   -49.3       -121.3    final, see below
global routes, new supply grid
============================================= =========== ========= ====================

What the runs showed:

- Results registers beside the east pins (A) leave the whole 280 um from tile 0 to the
  path into them: ``u_tile1/y_data[46]`` reached ``out_data[286]`` through nine buffers,
  -183.3 ps. The result registers stay where timed placement puts them.
- Global placement pulls the block output buffers to their far loads, and timing repair
  moves them along late paths too (C: ``block_out`` of ``u_tile1/y_data[58]`` ended at
  256.3, 199.8 um, with two buffers between it and the tile). Put back at their pins
  after global placement and locked once legal, they stay (D, F, G).
- The west edge's sample pins stand beside the tile row, 40 to 55 um from the nearest
  row. With their 1,026 buffers and registers at the north strip's west end (D), the
  cells around them were legalized far off, and after the tree ``in_data[83]`` crossed
  47.5 fF to its buffer and a hold cell drove 51.8 fF (-496.8 ps). The sample registers
  there were also clocked 82 ps ahead of the mean. The sample inputs' cells now stay
  where placement puts them, and the pins stand at the north end of the edge.
- B and E came out with chains of slew buffers running between the strips (a tap path
  of 28 buffers into ``u_tile0/tap_data[127]``). Their cause was not traced; both
  differ from their neighbours in how many cells were moved after global placement.
- Moving every new hold cell to its loads (D: 4,864 cells) packed them round the loads.
  Only cells over 10 um from their loads now move (F: 1 of 3,329; G: 0 of 1,083).
- The repair on the global routes before the detailed route (F) made things worse:
  setup went from -268.8 to -422.0 ps, its hold pass from -71.0 to -121.4 ps, and its
  cells took the global route from 4,929 tracks over 115% of what detailed routing can
  fill to 54,376, with 47 edges short::

     route: global routes, worst setup slack -268.8 ps, hold -44.3 ps
     route: repaired on the global routes, worst setup slack -422.0 ps, hold -30.7 ps
     route: 51992 markers left after finishing

  That run was stopped, and the top goes without the repair on global routes.

The layout of record
--------------------

Run G (the top flow of commit 87a89f5, which commit de0be0f builds unchanged) keeps
the block output buffers at the tiles' pins, moves far hold cells to their loads, has
no repair on the global routes and takes the new supply grid (run record "Top supply
grid and its static drop"). Its stages::

   timing: placed func SS setup -49.3 ps (TNS -155.3), hold 11.3 ps (TNS 0.0)
   timing: cts func SS setup -121.3 ps (TNS -2747.4), hold -72.7 ps (TNS -33795.9)
   route: global routes, worst setup slack -479.1 ps, hold -209.0 ps
   route: 4076 markers left after finishing
   eco: routed, worst setup slack -302.9 ps, hold -157.1 ps
   [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

The sign-off command's ir, slack and electrical checks on it::

   FAIL  ir           2 of 3 items passed   (VDD 1.12%, VSS 0.81%; fails only on its
                                             pending row, now removed)
   OPEN  slack        26 of 36 items passed  setup -305.4 ps SS, hold -147.5 ps SS
   OPEN  electrical   1 of 13 items passed   542 slew pins at SS, 1 capacitance pin

================================ ==================== ====================
figure                           layout of 38bd300    layout of de0be0f
================================ ==================== ====================
placed setup, SS                 -52.1 ps             -49.3 ps
tree setup / hold, SS            -103.6 / +1.8 ps     -121.3 / -72.7 ps
router markers after the route   5,226                4,076
global route overflow            1 edge               0
setup, sign-off, SS              -583.7 ps            -305.4 ps
hold, sign-off                   -38.8 ps             -147.5 ps
slew pins over the limit, SS     782                  542
static drop VDD / VSS            10.78% / 12.20%      1.12% / 0.81%
utilization placed / final       66.2% / 73.3%        64.6% / 67.1%
================================ ==================== ====================

Setup improved by 278 ps, mostly because the ECO stage no longer adds cells and
reroutes thousands of nets in the north strip, and the router markers fell. Hold got
worse. After the tree the repair found its rows packed where 1,040 fixes wanted cells
(RSZ-9481) and inserted 1,083 delay cells, against 3,329 on run F, which had the same
placement settings and the old grid. The trial below points at the late gated branch
of the live set rather than the grid. The ECO stage's routed repair does nothing while the route has over 4,000
markers. The worst hold path runs from pass-through stage 2 into the scan input of
``live_taps[319]``, whose clock arrives 219 ps after stage 2's: the live set is
clocked through its own gate on a late branch.

The sign-off's clocks check found 11 of 16 items passing: 2 of 2,334 port registers
over 32 ps from their mean (``live_taps[438]``, 114.2 ps at SS), against 694 on the
layout before, and clock slew of 61.9 ps at TT on 10 pins (60 allowed). The project's
skew check agrees: every port group keeps within 28.6 ps of its mean, but the skew
across the tiles and the top is 168.7 ps at SS, set by the live tap registers at
631.8 ps. Flat timing across the hierarchy (clocks ideal) reads setup -293.1 ps at SS
and hold -14.8 ps at FF, and the scan shift passes through all 62 chains of the final
netlists.

Not checked on this layout: the sign-off's routing, drc and lvs checks.

Trial: the live set's gate split along the strip
------------------------------------------------

The live tap registers hang on one clock gate and reach their clock 160 ps after the
mean. In a trial that did not land, the clock tree stage cut each gate of the top into
copies of at most 120 registers, banded along the longer side of their spread (along
the strip at the top, across the height in the tile, as before). It ran on the
placement of run G, in a working copy, and was stopped after the route stage:

================================ ==================== ====================
figure                           run G                trial
================================ ==================== ====================
gate copies                      0                    10
hold cells after the tree        1,083                3,961 (856 moved)
tree setup / hold, SS            -121.3 / -72.7 ps    -197.5 / +2.7 ps
tree hold, FF                    -55.9 ps             -12.3 ps
global routes setup / hold       -479.1 / -209.0 ps   -421.9 / -53.1 ps
route stage setup, SS            -302.9 ps            -313.6 ps
route stage hold, SS / FF        -157.1 / -143.1 ps   -39.1 / -50.6 ps
route stage hold TNS, SS         -75,917 ps           -121 ps
router markers after the route   4,076                6,030
================================ ==================== ====================

The split cures most of the hold misses, so the packed rows of run G came from the
late gated branch more than from the grid: with the live set clocked near the mean,
hold repair no longer needs thousands of cells in the crowded strips. It costs some
setup after the tree and more router markers. Neither the ECO stage nor any sign-off
check ran on it.
