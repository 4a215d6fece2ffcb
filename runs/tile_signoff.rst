Tile sign-off, first whole runs
===============================

The sign-off command ran in full on the routed tile twice. The first run (commit
4f181ee's layout) failed structure, slack, ir, drc and record. Structure showed each
``scan_out`` driven twice in the written netlist: the scan stitch had left the buffer
between the RTL's tie cell and the port, and that buffer kept the port's net name. The
stitch now removes the whole tie cone. Slack failed at -28.7 ps on ``tap_load`` into a
copy of the tap clock gate, which the boundary budgets of runs/tile_routing.rst mended.

The second run, on commit 7ec4153, gave 24 checks passed and three failed:

::

   PASS  structure    6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      1 of 1 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.692 % (at most 1.5), 32.8 mV at d_q[4]$_DFF_P_ (26.541, 190.35)
         fail drop/VSS: 2.3544 % (at most 1.5), 16.5 mV at input578 (19.494, 194.94)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 5 of 'Min. corner-to-corner spacing between two V1 instances'
   ERROR record       runs/signoff.csv has no row for xtc_tile
   figures: setup_slack_ns=0.010647 hold_slack_ns=0.009425 cell_area_um2=4146.2
            power_mw=18.755 die_area_um2=5805.8 wire_length_um=2.0871e+05

The drop peaks in the band of M5 pins along the north and south edges, where the
rails have few via stacks to the straps, and the straps stand 10.8 um apart since the
routing run. The own estimate behind that pitch (0.15%) was wrong by a factor of about
thirty, so the next layout takes the straps back to 5.4 um, or adds a mesh under the
pin band, and measures again. The V1 corner-spacing markers are not traced to their
source yet. Each failing item stands in signoff/pending with these figures.

Supply grid, V1 spacing and outline
-----------------------------------

The sign-off's drop analysis feeds each supply net over its block pins on their top
layer, which on the tile are the full M5 straps, so the straps themselves drop nothing.
The drop builds up in the via stacks from M1 to M5 and along the M1 rails, which are
0.018 um wide at 1.268 ohm a square, about 70 ohm/um. Read along the worst VDD rail
(y = 190.35 um), the stacks at the straps took 4 to 6 mV, and the rail east of the last
VDD strap (x = 18.9 um) rose from 5 to 32.8 mV over the 10.8 um to the tile's edge, fed
from one side only. The via stacks were complete on every rail under every strap, the
north band included, so the note in the first run (sparse stacks under the pin band)
was wrong. The pin band only holds busy cells (input buffers, ``d_q`` and its clock
buffers) that make the peak there.

The rail drop grows with the square of the span between straps, so the straps now
stand 5.4 um apart for each net (2.7 um between VDD and VSS), 0.12 um wide as before.
Before the rebuild this was judged on the routed tile with its grid replaced and the
sign-off run's instance power, in the static solver with the kit's resistances: 10.8 um
gave the sign-off's 4.69% and 2.35% back, 7.2 um gave 1.32% and 1.81%, 5.4 um 0.98% and
0.88%, and wider straps at 5.4 um only 0.89% and 0.76%. M2 followpin rails at 10.8 um
(1.46% and 0.98%) were left out, because the grid then joins M1 and M2 by a row of V1
cuts along the whole rail. On the rebuilt tile the sign-off read 1.52% on VDD and 1.01%
on VSS. VDD still misses by 0.02 points: the interleaved straps stand 1.35 um from both
edges on VSS but 4.05 um on VDD, and the worst VDD cell (a leaf buffer of the sample
clock gate at 0.432, 182.79 um) is fed from one side over that span. The same solver
on this layout put a VDD strap at each edge at 1.09%, which is the next change.

The five V1.S.3 markers all paired the grid's V1 row with a V1 cut inside a scan flop.
SDFHx1 to SDFHx3 hold V1 cuts 27 nm beside the rail, and the stock row of three cuts
at a 36 nm pitch (outer edges 45 nm from the strap's centre, with an M2 end cap of 5
nm, too short for the deck to count) came 9 nm short, corner to corner, of such a cut
when a flop stood one site right of a strap: 28.5 nm against 30. The markers' edge
pairs all have this form, for example (24.354, 111.2025)/(24.345, 111.2325). A first
fix, two cuts at the site pitch (``-cut_pitch 0.054``, outer edges at 36 nm), cleared
the flops but gave 52 markers, every one of them between an outer grid cut and a cut of
the router: the router puts its V1 cuts on the site grid, and with straps centred on
the site grid they now stood 9 nm beside the outer cuts. Cuts whose edges overlap or
line up are not counted, which is why the stock row never met the router's cuts. The
rail vias now keep two cuts at the stock pitch (``-max_columns 2``, outer edges at
27 nm), so that every router cut and every flop cut on the site grid either overlaps
a grid cut or stands 18 nm beside it, 32.4 nm corner to corner.

Outline. The top's floorplan was run with tiles of 724 to 806 rows at the tile's own
width rule; 798 rows (26.946 x 215.46 um) give a die of 284.81 x 227.61 um, 1.251:1
(the sizes section of the plan has the table). The south edge then keeps 20 of its 561
M5 tracks free beyond the 481 pins, after the ten straps, because the pins may now take
the corner tracks but the first. The tile at 798 rows did not close, however. The
paths from the pins across the tile's height grew, and the routed tile missed setup at
SS in every layout tried:

=============================================== ==================== =============
layout                                          setup at SS, route   final
=============================================== ==================== =============
798 rows, straps at 5.4 um                      -34.6 ps             -42.0 ps
798 rows, straps at 10.8 um                     -32.9 ps             -29.7 ps
798 rows, 5.4 um, setup repair on global routes -21.1 ps             -13.6 ps
  the same, repair margin 20 ps                 -25.0 ps             -38.7 ps
  the same, repair margin 30 ps                 -15.5 ps             -26.1 ps
724 rows, straps at 5.4 um                      +4.2 ps              +3.9 ps
=============================================== ==================== =============

The worst paths were ``tap_data`` into ``tap_q``, ``x_en`` into the copies of the
sample clock gate, the lanes out to ``y_data`` and ``d_q`` into ``m1_q``, and the wire
grew from 214,000 to 239,000 to 252,000 um. The straps cost 2 ps of it at route (the
second row). The tile therefore stays at 724 rows with the new grid, and the die at 1.46:1.

Figures
~~~~~~~

The first column is commit 7ec4153, the second the first rebuild with three-cut
rail vias replaced by two at the site pitch, the third the layout of this commit.

========================== ================== ================== ==================
figure                     7ec4153            two cuts at 54 nm  two cuts at 36 nm
========================== ================== ================== ==================
M5 straps, each net        10.8 um            5.4 um             5.4 um
drop, VDD                  4.69%              1.60%              1.52%
drop, VSS                  2.35%              1.14%              1.01%
V1.S.3 markers             5                  52                 1
setup at SS, sign-off      +10.6 ps           +15.1 ps           +19.3 ps
hold, sign-off             +9.4 ps            +10.6 ps           +9.4 ps
setup at SS, final (flow)  +3.2 ps            +3.9 ps            +14.2 ps
hold at FF, final (flow)   +9.6 ps            +10.9 ps           +9.8 ps
router violations          0                  0                  0
utilization, placed/final  68.9% / 71.4%      66.6% / 73.6%      67.4% / 75.1%
outline                    29.70 x 195.48 um  29.70 x 195.48 um  29.70 x 195.48 um
top die (floorplan)        306.84 x 210.33 um                    306.84 x 210.33 um
========================== ================== ================== ==================

The sign-off's groups ir, drc, slack, clocks and layout on this layout:

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           1 of 3 items passed
         fail drop/VDD: 1.5211 % (at most 1.5), 10.6 mV at
              clkbuf_leaf_0_u_sample_gate_u_icg_copy2_gclk (0.432, 182.79)
   OPEN  drc          3 of 4 items passed
         fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1
              instances—both without a 5 nm M2 end-cap : 30nm' at (6.78, 35.62)
   PASS  clocks       10 of 10 items passed
   figures: cell_area_um2=4361.2 wire_length_um=2.1743e+05 power_mw=19.286
            setup_slack_ns=0.01932 hold_slack_ns=0.009401

The route check passes in both modes at SS and FF. The floorplan check fails the final
utilization, 75.1% against 73%: repair after the tree rebuilt cones and added hold
buffers for 7.7 points over the placed 67.4%, where the first rebuild took 7.0 and
7ec4153 2.5. The grid does not change the cell area, so this is the repair's spread
between layouts, and it stands in signoff/pending.

Left open: VDD drop (edge straps, above), the one V1.S.3 marker, which pairs an outer
grid cut with a router cut on an FAx1 pin off the site grid (6.786 um, 9 nm beside
it), and the outline. The drc deck ran on 36 of 60 windows, so the other windows are
unchecked. The tile's whole sign-off run, with --record, was not made.

Whole run on the final flow (commit abf077b)
--------------------------------------------

The grid with two-cut rail vias went into the flow together with the pins on M3 and M5
(a free track beside each, for the top's drops) and a last repair of the design rules
with the test enables freed. That repair mends the SE pins of the clock gate copies,
which one buffer had been driving over the tile's height (483 ps of slew against 320).
The whole run, with ``--record``, gave:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   FAIL  ir           2 of 3 items passed   (drop 1.26%; the fail is the stale VDD row)
   OPEN  drc          3 of 4 items passed
         fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  record       (the stale pending row; 16 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.0077 hold_slack_ns=0.008228 cell_area_um2=4109.4
            power_mw=18.545 ir_drop_pct=1.26

So the drop meets the tile's share on this layout (1.26%, against 1.52% on the probe
layout), and electrical and slack pass. The two rows that no longer cover a failure
are removed. The V1.S.3 markers are 14 here against one on the probe layout with the
same rail vias; they are not traced yet and stay pending. The deck ran on 36 of 60
windows.

Whole run after the stale rows went (commit 4f4e93e)
----------------------------------------------------

The route stage was split for the top's second router pass; the tile asks for none, and
its routed database came out byte for byte as before, so this run reads the layout of
commit abf077b. The whole run, with ``--record`` (the recorded figures did not change):

::

   SIGNOFF OPEN xtc_tile (not signed off): 25 passed; open: drc
   OPEN  drc          3 of 4 items passed
         fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances'
   PASS  ir           2 of 2 items passed
   PASS  slack        30 of 30 items passed
   figures: setup_slack_ns=0.0077 hold_slack_ns=0.008228 power_mw=18.545

The deck ran on 36 of 60 windows again. V1.S.3 is the only open item, pending.
