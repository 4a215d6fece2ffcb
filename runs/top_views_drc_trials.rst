Top's views with the constraints' driver, and drc: trials on the layout of fbdeece
==================================================================================

On the top's layout of commit fbdeece two items stand past the figures listed on the
layout of commit 282efc5: the drc check fails 5 rules with 14 markers, V6 spacing among
them, against 4 rules and 21 markers, and the hand-off views differ from the final
layout with the constraints' BUFx2 driver on the inputs by up to 44.0 ps on setup and
36.7 ps on hold (``scan_in[34]`` at SS), against 36.4 and 30.9 ps. We looked for the
cause of each and tried the changes below, each in a worktree of its own at 8 threads
from the stage that it changed, on the RTL and tile of commit fbdeece. None gave a
layout with every item within its listed figure, so none landed, and the top's layout
of record stays that of commit fbdeece, with the figures of the sign-off at commit
54f267a.

Cause: the views
----------------

With ideal inputs, as the views are written, view and layout agree within 3 ps at
every port. With the driver, the view drives the whole input net as one load (the
net's capacitance is in the pin's), while the layout drives it as a resistive wire, so
the view reads the input later: pessimistic by up to 44 ps on setup and optimistic by
up to 37 ps on hold. On the layout of fbdeece the difference follows the wire from the
pin to the port buffer: within 5.7 ps where the buffer stands within 40 um of its pin,
and over 10 ps only where the net has 79 um of wire or more. The largest were
nets that went far round (``scan_in[34]``: 209 um of wire over a span of 120 um) or
ran on the lower layers (``in_data[112]`` on another layout: 56 um of its wire on M2,
46 ohm/um against 12 on M6). Groups of inputs, worst difference at SS (setup or hold):

================= ========== =================================================
group             fbdeece    where the port buffers stand
================= ========== =================================================
``scan_in``       44.0 ps    north strip, up to 120 um east of the pins
``reg_wdata``     28.0 ps    the lane, up to 127 um south of the pins
``in_data``       25.6 ps    north strip, by the sample registers of each
                             phase, up to 145 um from the west pins
``reg_addr``      25.0 ps    as ``reg_wdata``
``fb_data``       10.9 ps    south strip, east end
================= ========== =================================================

The sample pins stand on the west edge beside the tile row, 40 to 55 um from the
nearest row (the north strip), and each phase's sample registers stand by its tiles.

Cause: drc
----------

Every drc marker on the layouts below lies on a marker that the router left, and all
but a few of those away from the SRAMs lie within half a micron of the tiles' south
edges, where the tap bus's drops reach the tiles' M3 and M5 pins (each 0.8 um deep, on
every other track), or at the tiles' north edges. The router reports them as "more
nets than tracks". The ECO routes the design afresh after its hold repair, and each
such route left 65 to 208 markers away from the SRAMs in the trials below, in new
places each time; the deck's 143 windows of 713 catch some of them. Which rules fail
therefore changes from one layout to the next: 4 rules on the layout of 282efc5, 6 on
abc8a39, 5 on fbdeece, and 3 and 7 on the two trials whose drc was checked.

Trials
------

Slacks are the flow's own at SS on the final layout, unless marked sign-off (its
slack and electrical checks, and its drc check, each run alone with ``--only``).
"Views" is the project's view check with the constraints' driver, worst difference at
SS.

===================================== =================================================================
trial                                 result
===================================== =================================================================
ECO's route afresh given the router's identical layout (1,307 markers, the same report); the router
time limit (900 s)                    stops when a start does not gain
the nets of the 65 ECO markers away   118 markers away from the SRAMs, in the same places and more
from the SRAMs (49 nets) routed again
the router's last repair with vias    no change (47 markers away from the SRAMs by the router's own
kept inside pins (M3 to M5), and a    check, before and after)
second detailed route of the final
layout
M6 kept out of a band along the       5,722 markers after the route stage, 1,908 of them M5 spacing at
tiles' pin edges (0.25 um outside to  the bands ("an obstruction takes the tracks")
0.9 um inside)
every input's port buffer within      625 buffers moved; 4,029 markers after the route stage, about
40 um of its pin                      2,650 in the north strip's west end and at the north edges of
                                      tiles 0 to 2; -89.6 ps (TNS -6.26 ns) after the route stage
within 60 um                          502 moved; 1,643 markers after the route stage (210 at the
                                      tiles' north edges); -114.9 ps after the route stage
within 80 um; and scan, register and  hold repair on the global routes took setup from -100.0 to
feedback inputs within 40 um with     -404.4 ps (hold -125.8 ps), and from -114.0 to -212.3 ps (hold
the sample inputs within 80 um        -55.7 ps): the rows were packed where 77 fixes of hold wanted
                                      their cells, and 12% of the die asked for more tracks than
                                      detailed routing can fill, up to 146% near (76.4, 213.2) um
scan, register and feedback inputs    243 moved; sign-off: setup -49.2 ps, hold passes at every
within 40 um of their pins            corner (+6.1 ps), drc 3 rules, 15 markers (M4.S.2 4, M5.S.2 6,
                                      V5 5), slew 281, 114 and 74 pins; views: scan, register and
                                      feedback inputs within 9.8 ps, ``in_data[199]`` 37.3 and
                                      34.7 ps (249 um of wire over a span of 145 um), the next 27.8 ps;
                                      but 1,686 markers after the route stage (340 in the north
                                      strip's west end, where the scan inputs' buffers went) and one
                                      pin over its capacitance limit (a tile input's buffer that the
                                      ECO's hold repair made an HB2, 23.28 fF against 23.04)
as above, and input nets held to      hold repair on the global routes took setup from -145.2 to
1.2 times their span in the route     -1,036.8 ps
stage and the ECO
ECO alone: tile inputs' buffers kept  sign-off: setup -57.7 ps (41 ends), hold -1.1 ps at FF (1 end),
from resizing, and input nets of      capacitance passes, slew 290, 125 and 73 pins; views 30.8 and
20 um or more held to 1.2 times       27.3 ps (``scan_in[35]``, ``scan_in[39]``); but drc 7 rules,
their span and 5 um in its route      24 markers (M2.S.6 1, V4 1, M4.S.2 6, M5.S.2 8, M6.S.2 4, V5 1,
                                      V6 3), with the held nets in new markers at the tiles' north
                                      edges
as above, 1.4 times the span          byte for byte the layout above
as above, nets of 40 um or more       -84.9 ps, hold -18.7 ps at SS (TNS -0.27 ns)
as above, those nets on M6 and M7     -130.2 ps, hold -22.4 ps at SS
ECO with vias kept inside pins (M3    no change, with and without the held nets (the ECO of fbdeece
to M5) in its route afresh            came out byte for byte again)
ECO with the nets into the tiles'     more markers away from the SRAMs: 111 and 131 along the tiles'
tap pins routed first, with and       south edges (36 to 41 without), 1,423 and 1,458 in all; -81.0
without the held nets                 and -80.6 ps, hold -7.2 and -7.8 ps at FF
ECO with the nets into the tiles'     none of the router's markers along the tiles' south edges, 1,291
tap pins free of their M3 to M6       in all (38 away from the SRAMs); sign-off: setup -57.2 ps (19
range in its route afresh             ends), hold passes at every corner (+2.0 ps), capacitance
                                      passes, slew 262, 119 and 78 pins; drc 2 rules, 5 markers
                                      (M3.S.6 1, M4.S.2 4); views 38.7 and 33.6 ps (``scan_in[40]``);
                                      kept (commit 1a06d6e)
as above, with the tile inputs'       views 32.3 and 29.5 ps (``scan_in[30]``, ``in_data[199]``);
buffers kept and the input nets held  sign-off: setup -52.6 ps, hold passes, capacitance passes, but
to 1.2 times their span               slew at 321 pins at SS, and drc 3 rules, 5 markers (M3.S.6 1,
                                      M6.S.2 2, V6 2), 65 markers away from the SRAMs
register and feedback inputs within   1,398 markers after the route stage; hold -19.5 ps at FF (TNS
40 um, and the ECO with held nets     -1.98 ns); views 42.8 ps at ``scan_in[34]``
scan inputs within 80 um, register    -117.7 ps after the tree (TNS -1.14 ns), -77.0 ps final with
and feedback within 40 um, and the    TNS -12.2 ns
ECO with held nets
south channel 12.96 um instead of     the floorplan stopped at the grid (PDN-0179: a channel on M1
10.8 um                               at (256.4, 18.6) um, by the west SRAM column, left unrepaired)
===================================== =================================================================

What the trials show
--------------------

- The scan, register and feedback inputs' differences go under 10 ps once their port
  buffers stand within 40 um of their pins, but with the scan inputs' buffers in the
  north strip's west end the route stage leaves 1,686 markers there. The sample
  inputs' buffers cannot come near their pins without packing that corner; holding
  their nets to their span cuts only the detours.
- The ECO's route afresh after its hold repair decides hold at the last step, and the
  drc markers: with the route stage of fbdeece it gave hold from -22.4 to +11.6 ps at
  SS, and 5 and 7 failing drc rules. A layout that meets every listed figure at once
  needs the markers at the tiles' pin edges gone, not moved.

Left open
---------

- Both items stay as listed on the layout of commit fbdeece: drc 5 rules, 14 markers
  (against 4 rules, 21 markers), and the views with the driver up to 44.0 ps on setup
  and 36.7 ps on hold (against 36.4 and 30.9 ps).
- Not tried for lack of time: scan chains that begin beside the scan pins, so that
  their port buffers need no long net into the north strip's west end; a grid that lets
  the south channel grow; and any repair of the router's markers at the tiles' pins
  that does not route the design again.
- The trials' sign-off figures come from checks run alone (slack and electrical, drc)
  on those layouts, never from a whole run; their lvs and routing checks were not run.
