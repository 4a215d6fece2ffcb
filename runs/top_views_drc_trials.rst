Top's views with the constraints' driver, and drc: trials, and an ECO route with the tap nets free
==================================================================================================

On the top's layout of commit fbdeece two items stand past the figures listed on the
layout of commit 282efc5: the drc check fails 5 rules with 14 markers, V6 spacing among
them, against 4 rules and 21 markers, and the hand-off views differ from the final
layout with the constraints' BUFx2 driver on the inputs by up to 44.0 ps on setup and
36.7 ps on hold (``scan_in[34]`` at SS), against 36.4 and 30.9 ps. We looked for the
cause of each and tried the changes below, each in a worktree of its own at 8 threads
from the stage that it changed, on the RTL and tile of commit fbdeece. One landed: the
ECO's route afresh now leaves the nets into the tiles' tap pins free of the M3 to M6
range that the route stage keeps them to (commit 1a06d6e). The top's layout of record
is that of commit 1a06d6e, whose route stage is byte for byte that of fbdeece, and no
trial met both items' listed figures at once.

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

Every drc marker on the layouts below lies on a marker that the router left. On the
layout of fbdeece all but a few of those away from the SRAMs lie within half a micron
of the tiles' south edges, where the tap bus's drops reach the tiles' M3 and M5 pins
(each 0.8 um deep, on every other track), or at the tiles' north edges. The router
reports them as "more nets than tracks". The tap nets were kept to M3 to M6 for the
first routes of the top, where M7 over a tile has fewer tracks than the tile has tap
pins, and the tool keeps that range in the database, so the ECO's route afresh kept it
too. Among the markers at the pins are M7 jogs by which those nets changed M6 tracks
right at the pins (two V6 cuts 64 nm apart on one net), and shorts on M6. The ECO routes the design afresh after its hold repair, and each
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
  drc markers: with the route stage of fbdeece it gave hold from -22.4 to +19.7 ps at
  SS. With the tap nets free of their range it left none of the router's markers along
  the tiles' south edges in both trials; with them kept, 36 to 131.

The new layout
--------------

The flow from synthesis to GDS rebuilt the top on commit 1a06d6e: synthesis, placement,
tree and route stage are byte for byte those of fbdeece, and the ECO's route afresh,
with the tap nets free, gives the layout of the trial above byte for byte. The tile is
unchanged (its GDS byte for byte that of commit 7db6870). In the flow's own timing at
SS the final layout reads -62.5 ps (TNS -0.59 ns) and hold +19.7 ps at SS and +3.3 ps
at FF, against -65.1 ps, +11.6 and +0.1 ps on that of fbdeece, with 1,291 router
markers after the ECO against 1,307.

Before and after
----------------

Sign-off ran in full with ``--record`` at commit 294896a on the layout of commit
1a06d6e. The items of the two lists, as listed before (layout of 282efc5), on the
layout of fbdeece, and on the new layout:

===================================== ======================= ======================= =======================
item                                  layout of 282efc5       layout of fbdeece       layout of 1a06d6e
                                      (listed before)
===================================== ======================= ======================= =======================
setup at SS, functional               -134.3 ps, 307 ends,    -59.0 ps, 31 ends,      -57.2 ps, 19 ends,
                                      TNS -8.1 ns             TNS -0.43 ns            TNS -0.39 ns
setup at TT                           passes                  passes                  passes
hold at SS                            passes                  passes                  passes
hold at TT and FF                     -7.1 and -8.9 ps        passes and -0.7 ps      passes
outputs (setup)                       -68.4 ps                pass                    pass
capacitance                           passes                  passes                  passes
slew at SS                            309 pins                268 pins                262 pins
router markers after the route stage  1,418                   1,324 (1,307 after the  1,324 (1,291 after the
                                                              ECO)                    ECO)
shorts in the GDS                     66                      51                      34
drc                                   4 rules, 21 markers     5 rules, 14 markers     2 rules, 5 markers
                                      (M4, M5, M6 and V5      (and V6 spacing)        (M4 spacing, and M3
                                      spacing)                                        corner spacing)
placed utilization                    64.0%                   61.9%                   61.9%
views with the driver, worst at SS    36.4 ps setup, 30.9 ps  44.0 ps setup, 36.7 ps  38.7 ps setup, 33.6 ps
                                      hold (``scan_in[31]``)  hold (``scan_in[34]``)  hold (``scan_in[40]``)
===================================== ======================= ======================= =======================

Two items stay past their listed figures: the drc check fails M3 corner spacing (one
marker, in the north strip), which the layout of 282efc5 passed, though it fails 2
rules with 5 markers against 4 with 21; and the views with the driver differ by 2.3
ps more on setup and 2.7 ps more on hold than listed, though 5.3 and 3.1 ps less than on
the layout of fbdeece.

From the whole run::

    OPEN  electrical   7 of 13 items passed, 488 s
            fail slew/func/SS: 262 pins over; worst block_hold_6635464/A 0.5874 ns (at most 0.32), ...
    OPEN  slack        35 of 36 items passed, 491 s
            fail setup/func/SS: -0.057244 ns (at least 0), rx_in[272] to u_passthrough.stage1[272]$_DFF_P_/D;
                 19 of 18555 endpoints miss, by 0.3851 ns in all
    OPEN  lvs          6 of 7 items passed, 554 s
            fail shorts: 34 shorts: VDD to _06733_ to _06738_ to _06743_, ...
    OPEN  routing      4 of 22 items passed, 933 s
    OPEN  drc          3 of 5 items passed, 2013 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (45.31, 221.26)
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (44.84, 222.92), ...
    SIGNOFF OPEN xtc_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

Hold passes at every corner in both modes (+2.0 ps at the worst), the clocks check
passes (port groups within 17.6 ps of their mean), the drop is 1.36% on VDD and 1.42%
on VSS at 259.5 mW, and the mutant check catches 28 of 30 and 18 of 20 as before. The
tile's sign-off was not run again: its layout, GDS, LEF and views are byte for byte
those of its run at commit 615d090 (SIGNOFF PASS, 27 checks). Our own checks on the
final layouts pass but for the views (the inputs' differences with the constraints'
driver, above, and the tile's GDS extent, both listed): the equivalence of both levels'
last netlists is proved, the scan shift passes through all 62 chains, gaps and swap
pass on the final netlists from two random starts each, reset_start and
reset_start_late pass from 18 random starts each, skew across the tiles and the top is
59.9 ps at SS (70.5 ps before), and flat timing reads setup -85.3 ps and hold -27.5 ps
at SS at the output ports (-100.9 and -42.2 ps before).

Left open and unchecked
-----------------------

- The drc item: M3 corner spacing fails with one marker, at (45.3, 221.3) um in the
  north strip, where the router left a corner-spacing and a V3 cut-spacing marker on
  one net. The other rule is M4 spacing (4 markers, two places in the north strip).
- The views item: up to 38.7 ps on setup and 33.6 ps on hold, at the scan and sample
  inputs whose port buffers stand 100 um or more from their pins.
- The targets themselves stay open: no drc marker, and views within 10 ps at every
  port (172 and 222 ports beyond it at SS).
- The top is not signed off: setup at SS, slew, the router's markers at the SRAM pins
  (R11), the shorts, drc, the die's aspect and the final utilization stand in
  ``signoff/pending`` with the figures of this layout.
- The route stage still keeps the tap nets to M3 to M6 and leaves its markers along the
  tiles' south edges (1,324 in all); freeing them there as well was not tried, since it
  would lay out the rest of the top anew.
- Not tried for lack of time: scan chains that begin beside the scan pins, so that
  their port buffers need no long net into the north strip's west end; a grid that lets
  the south channel grow.
- The trials' sign-off figures come from checks run alone (slack and electrical, drc)
  on those layouts, never from a whole run; their lvs and routing checks were not run.
  Only the layout of record had the whole sign-off.
