South passage under the west SRAM column
========================================

These runs of the top started from the layout of commits f527e1d and 31271aa and went
from the floorplan to the final stage. The tile is the same in all of them. The layout
of commit 282efc5 is the new layout of record.

The tap bus round the west column
---------------------------------

The worst setup class of the old layout was the tap bus. Sign-off read -140.4 ps at SS
from ``live_taps[353]`` into ``u_tile0/tap_data[353]``, and our own timing of the route
stage found 492 tap ends failing by up to 147.3 ps. The live and pending sets sat in the
lane at x 282 um, and the west SRAM column reached down to the core's edge, so the bus
could leave the lane only over that column, on the M6 tracks that the grid leaves there.
The net from the live set's buffer at (276, 11) to tiles 5 to 7 shows what the router
did with it::

    net11831  HPWL 124 um, routed M5 163 um, M6 184 um, 60.7 fF
      east on M6 to x 303, north on M5 to y 82, west on M6 over the column,
      down the channel between u_tile6 and u_tile7 to the south channel
    rebuffer7165/Y (BUFx3)  0.2661 ns on that wire

The floorplan now starts the west column a halo above the tile row's south edge
(17.856 um), so the south strip and the south channel run on under it into the lane
(commit eade72e). The west column holds only the four output capture SRAMs, and the tap
bank moved to the top of the east column, which had the room above it. Placement then
put the live set at the lane's south end (median x 278.7, y 10.4 um), and the tap bus
went straight west. The track budget's new region for the passage reads 489 nets on
1,112 horizontal tracks (M6 at 0.67), with no router marker in it.

The strips' edge rails
----------------------

The whole sign-off run on the layout of eade72e (at commit b190d09) read setup
-85.5 ps at SS over 281 ends, against -140.4 ps over 935, and the clocks check passed
for the first time (the feedback group within 32 ps, no clock slew over). Its drop
analysis failed on VSS, though::

    fail drop/VSS: 4547.4 % (at most 1.5), 3.18e+04 mV at hold20007 (0.81, 216.54)

Every node above 20 mV (2,145) lies on the M1 rail at y 216.54 um, the north strip's
lowest, and the voltage falls from the west end to the east. With the rows under the
west column, pdngen builds the grid a second time (PDN-0256), and that build stops the
strips' M5 straps short of the rails on the tiles' halo edges (PDN-0257 names the
south strip's top rail and the passage's). The VSS straps of the north strip began at
216.670 um, where pdngen's first build had them at 216.517 um with a via stack on the
rail. The grid script now carries each strap that ends within 0.6 um of a rail of its
own net on to that rail, with the rail's stack from M1 to M5 (275 stacks, commit
282efc5). That puts 636 shapes on the rail at 216.54 um again, as on the old layout.
The rows then changed a little under the new vias, and this run of the flow came out
slower than that of eade72e, still ahead of the old layout:

==================================== =================== ================= ==================
route stage, the project's timing    f527e1d, 31271aa    eade72e           282efc5
==================================== =================== ================= ==================
setup at SS (worst, total)           -153.4 ps, -36.6 ns -88.7 ps, -7.5 ns -120.8 ps, -8.1 ns
hold at SS, FF                       -5.7, -0.6 ps       -1.0, -3.6 ps     -3.8, -14.8 ps
tap bus into the tiles               -147.3 ps, 492 ends -20.5 ps, 13 ends -34.1 ps, 76 ends
``in_data`` into ``R_in``            -119.5 ps, 70 ends  -88.7 ps, 48 ends -120.8 ps, 69 ends
``u_tile0`` results into ``R_out``   -117.5 ps, 22 ends  -72.3 ps, 14 ends -92.3 ps, 21 ends
request level into the pending words -104.3 ps, 86 ends  -63.4 ps, 50 ends -29.0 ps, 39 ends
``fb_data`` into its registers       -69.1 ps, 88 ends   -30.8 ps, 47 ends -57.6 ps, 24 ends
capture pair into the output SRAMs   -69.9 ps, 82 ends   -55.9 ps, 76 ends -41.3 ps, 22 ends
markers after the route              1,610               1,412             1,418
markers within 1 um of SRAM pins     1,461               1,259             1,259
routed wire                          979,373 um          880,615 um        923,422 um
insertion delay at SS                415.9 ps            449.5 ps          418.0 ps
utilization, placed                  64.5%               63.9%             63.9%
==================================== =================== ================= ==================

The classes come from the layout tool's timer on the route stage's own extraction, on
all three layouts. The ECO stage still mends nothing. Its repair of the routed design
now ran its rounds, but undid all three, since each round's route added markers near
the SRAM pins (1,411 before, 1,420 to 1,455 after).

Trials that did not land
------------------------

Each was run from the passage's floorplan of eade72e and judged at the stage named.

- Wire capacitance of the estimate raised to the routed nets' median, 0.225 fF/um
  against 0.181 for M4 and M5. The second repair of design rules at placement then
  found 6,400 long wires and inserted 16,709 buffers, and placed setup read -3,322 ps.
  Stopped at the tree.
- A setup margin of 60 ps for the repair after the tree, against 5. The route stage
  read -138.0 ps (TNS -13.95 ns), worse than with 5.
- The sample and feedback inputs' port buffers moved beside their pins and locked.
  The tree stage read -367.5 ps (``sample_valid`` into the tiles). Stopped there.
- ``rst_n`` moved beside the configuration pins, nearer its synchronizer in the lane.
  Placed setup read -68.2 ps (``in_data[5]``, against -5.6 ps), and the run was stopped
  in the tree stage.
- A tile grid halo 54 nm short of the channels, so that the straps cross the edge rails.
  pdngen's second build still left the rails without vias (113 shapes at 216.54 um).

Sign-off
--------

The sign-off command ran on the top of commit 282efc5 with ``--record``; the tile is
the one of the whole run at b190d09, which gave SIGNOFF PASS. The CI build of the same
commit gave a byte-identical final DEF of the top.

===================================== ======================== ========================
sign-off of the top                   f527e1d, 31271aa         282efc5
===================================== ======================== ========================
setup at SS                           -140.4 ps, 935 ends      -134.3 ps, 307 ends
setup at TT                           -19.6 ps, 5 ends         passes
outputs at SS                         -89.8 ps, 7 ends         -68.4 ps, 3 ends
hold at SS, TT, FF                    -7.9, passes, -2.1 ps    passes, -7.1, -8.9 ps
clocks                                open (feedback group,    passes
                                      clock slew)
slew pins at SS, TT, FF               384, 231, 165            309, 168, 127
static drop VDD, VSS                  1.45%, 1.42%             1.36%, 1.42%
drc rules failed, markers             6, 47                    4, 21
LVS shorts                            95                       66
routing items failed                  26 of 30                 21 of 25
power at TT                           256.1 mW                 256.6 mW
===================================== ======================== ========================

The run itself ended SIGNOFF FAIL, only because the pending row of the clocks check
had nothing left to cover; the row is gone. The own checks on the final layouts pass
but for the views (listed): the skew across tiles and top reads 74.4, 51.0 and 39.3
ps at SS, TT and FF, every port group stands within 32 ps of its mean (the feedback
group 18.1 ps at SS, against 36.6 ps before), and flat timing reads setup -77.8 ps at
SS (against -129.4 ps), which stays pending.

The worst setup paths now run from the sample inputs on the west edge into their
registers along the north strip (``in_data[479]``), whose port buffers stand by the
registers, so the input's own driver takes the wire from the edge. The hold misses
at FF are feedback inputs into their registers in the lane.
