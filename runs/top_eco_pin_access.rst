Top ECO: the tiles' north pins, the passage mouth and the long input nets
=========================================================================

The top's layout of commit e9528dc mended the metal spacing faults at the tiles' pins,
but three of its sign-off items stood past the figures listed on the layout of commit
282efc5: the routing check failed 25 of 29 items (21 listed), the drc check failed M3
corner spacing and V6 spacing, which that layout passed, and the Liberty views with the
constraints' ``BUFx2`` driver differed from the layout by 44.9 ps on setup and 39.2 ps
on hold (36.4 and 30.9 ps listed). We found the cause of each and laid out the top's
ECO again (commit 1da4b16). Synthesis, placement, tree and route stage are unchanged;
the route stage's DEF is byte for byte that of commit fbdeece, and the tile's GDS that
of commit 7db6870.

Causes
------

Over the tiles. The ECO routes the whole design afresh after its hold repair, and since
commit e9528dc it blocks the tiles' own metal inside their pin holes. It did so before
the global route as well as the detailed route. The global route then found less room
at the tiles' pin edges and sent more nets along the tile row over the tiles, on M6 and
M7 within a few microns of their north edges, where the nets into the tiles' north pins
drop from M7 to M5. The detailed route left 68 markers there (11 on the layout of
1a06d6e), among them the V6 cuts of two nets 32 nm apart and the M6 and M7 line ends
10 nm apart that the drc and spacing checks caught. With the blockages added after the
global route, the same ECO left 14 markers over the tiles, all but one in a band within
4 um of their north edges (y from 209.3 to 211.4 um).

Below the west SRAM column. The south strip runs on under the west SRAM column into
the lane. At the mouth of that passage a VDD strap (x = 256.662 um) carries a rail via
stack at every VDD rail, each taking M2, M3 and M4 tracks from the nets that enter the
passage. The router reported "more nets than tracks" there, and its M2 and M3 shorts,
end-of-line and corner markers stood between x = 256.4 and 260 um in every trial
without a change there.

The views. A view lumps the net from an input port to its port buffer into the pin's
capacitance, while the layout drives it as a resistive wire, so behind a driver the
view reads the input later. The difference grows with the wire's length and
resistance. On the layout of e9528dc ``in_data[208]`` ran 224 um from its pin to its
buffer over a span of 144 um, 31 um of it on M2 (46 ohm/um against 12 on M6): 54 fF,
which the ``BUFx2`` drives with a 362 ps slew and a further 138 ps of wire delay to
the buffer. In the first trial below (E1) ``scan_in[40]`` ran 202 um over a span of
127 um, 58 um of it on M2 and M3.
The buffers themselves stand beside the registers they feed, up to 145 um from the
pins, and the north strip's west end, the nearest rows to the west pins, is 88 to 97%
full.

Fix
---

In the ECO's route afresh (commit 1da4b16, settings ``eco_input_span``,
``eco_block_north_band`` and ``eco_passage_mouth``):

- the tiles' metal in their pin holes is blocked for the detailed route only, so the
  global route sees the holes clear, as the route stage does;
- the global route has half the M6 and M7 capacity in a band of 4.32 um inside each
  tile's north edge, and half the M2 and M3 capacity within 2.16 um of the west SRAM
  column's west edge, below the column;
- the 206 input nets with 100 um or more between port and buffer are held to 1.2 times
  their span plus 5 um, on M4 to M7.

The tiles' metal stays blocked in the detailed route, so the wires keep their spacing
to it, and the four places reported before stay clean.

Trials
------

Each trial is the ECO alone, from the route stage of commit fbdeece, in a worktree of
its own at 8 threads. "Away" counts the ECO's router markers that are not at the SRAMs'
pins (104 on the layout of e9528dc, 68 of them over the tiles, most near their north
edges), "classes" the rule and layer pairs among all its markers (23).
Setup and hold are the flow's own at SS. Views is the project's view check with the
driver, worst at SS.

============================================ ========= ====== ======= ============== ===============
trial                                        markers   away   classes setup, hold    views
============================================ ========= ====== ======= ============== ===============
E1: blockages after the global route         1,297     43     22      -63.4, +19.8   37.9 / 33.4
E2: E1, input nets of 20 um or more held     1,331     70     24      -57.4, +12.6   32.5 / 29.5
(794)
E3: E1, nets of 60 um or more held on M5 to  1,501     255    25      -49.7, +10.5   35.3 / 34.1
M7 (476)
E4: E1, nets of 60 um or more held (476)     1,345     97     22      -63.3, +11.8   31.8 / 28.4
E5: E1, nets of 100 um or more held (206)    1,333     80     26      -59.8, +4.3    28.0 / 26.2
E6: E1, nets of 60 um or more whose route    1,322     69     23      -59.7, +0.5    43.7 / 38.7
stage wire was over 1.3 times the span (87)
E7: E1 and the band over the north pins      1,299     51     24      -44.4, +10.0   35.5 / 32.2
E8: E5 and the band                          1,270     25     14      -37.8, +8.4    28.0 / 27.9
E9: E8 and the passage mouth                 1,274     25     14      -60.1, +17.5   36.2 / 29.7
E10: E9, the held nets on M4 to M7; kept     1,279     18     10      -48.8, +19.0   31.5 / 29.3
============================================ ========= ====== ======= ============== ===============

- Holding the input nets always brought markers over the tiles (23 to 196 there
  without the band, against 14 in E1): they are routed first and take the M6 and M7 tracks
  along the tiles' north edges. With the band they left none there (E8).
- Holding them on M5 to M7 (E3) crowded those layers over the tiles, and holding only
  the nets whose route-stage wire went far round (E6) missed ``in_data[208]``, whose
  wire in the ECO's route is not that of the route stage.
- E9 cleared the passage mouth, but ``scan_in[32]`` ran 155 um with 117 um on M2 and
  the views came within 0.2 ps of the listed 36.4 ps; the layer range of E10 keeps the
  held nets off M2 and M3.
- On E8 the sign-off routing check failed 13 items and its drc check no rule; the
  whole-die spacing check found 2 gaps (M1 24 nm at (259.389, 205.528) um and M2 26 nm
  at the passage mouth). On E9 it found one M4 gap of 37 nm in the north strip.
- A step after E1 that routed only the 36 nets of the markers away from the SRAMs
  again, with every other net kept as routed, ended with 1,820 markers: the router took
  up the nets at the SRAMs' pins too (M4 spacing markers from 1,043 to 1,212).

The new layout
--------------

The flow rebuilt the top from synthesis on commit 1da4b16 and gave the layout of E10
byte for byte. Its ECO reports::

    eco: 206 input nets of 100 um or more held to 1.2 times their span
    eco: 9 bands with less global routing capacity
    eco: 4608 rectangles of the blocks' own metal blocked in their pin holes
    route: 1279 markers left after finishing

Before and after
----------------

The tile's sign-off ran in full with ``--record`` at commit 1da4b16 (SIGNOFF PASS, 27
checks, on its unchanged layout) and the top's at commit e38e72d; the project's own
checks ran on the final layouts of 1da4b16.

===================================== ===================== ===================== =====================
item                                  listed before (layout layout of e9528dc     layout of 1da4b16
                                      of 282efc5)
===================================== ===================== ===================== =====================
routing check, failing items          21 of 25              25 of 29              11 of 15
router markers, route stage and ECO   1,418                 1,324 and 1,353       1,324 and 1,279
drc (143 windows)                     4 rules, 21 markers   3 rules, 5 markers    1 rule, 2 markers
                                      (M5.S.2, V5, M4.S.2,  (M3.S.6, M6.S.2,      (M4.S.2)
                                      M6.S.2)               V6.S.1-2-3)
views with the driver, worst at SS    36.4 / 30.9 ps        44.9 / 39.2 ps        31.5 / 29.3 ps
                                      (``scan_in[31]``)     (``in_data[208]``)    (``scan_in[30]``)
inputs beyond 10 ps at SS, setup /    not listed            180 / 223             144 / 190
hold
whole-die metal spacing (own check)   not measured          10 gaps               2 gaps (M2.S.4 26 nm,
                                                                                  M4.S.2 32 nm)
the four places reported before       not measured          clean                 clean
setup at SS, functional               -134.3 ps, 307 ends   -69.8 ps, 36 ends     -38.3 ps, 23 ends
hold, every corner                    -7.1 ps at TT, -8.9   passes                passes
                                      ps at FF
slew at SS, TT and FF                 309, 168, 127 pins    269, 118, 73 pins     262, 123, 71 pins
shorts in the GDS (lvs)               66                    23                    10
shorts between routed nets (routing)  not listed alone      137                   121
flat timing at SS (own check)         not listed            setup -91.9, hold     setup -75.4, hold
                                                            -37.5 ps              -29.9 ps
flat hold at FF (own check)           not listed            -6.0 ps               passes (+2.1 ps)
skew across the tiles and the top     not listed            74.4 ps               64.1 ps
placed and final utilization          64.0%, 70.3%          61.9%, 70.3%          61.9%, 70.3%
===================================== ===================== ===================== =====================

Every item above is within its figure listed before, and the three that were past it
are back within. Hold passes at every corner in both modes (+0.3 ps at FF at the worst),
the port groups keep within 19.6 ps of their mean, the drop is 1.36% on VDD and 1.42%
on VSS at 259.1 mW, and the mutant check catches 28 of 30 and 18 of 20 as before. The targets themselves stay open: no router marker, no drc marker, no
spacing gap, and views within 10 ps at every input.

From the whole run::

    OPEN  electrical   7 of 13 items passed, 208 s
            fail slew/func/SS: 262 pins over; worst block_hold_3735435/A 0.5456 ns (at most 0.32), ...
    OPEN  slack        35 of 36 items passed, 210 s
            fail setup/func/SS: -0.038301 ns (at least 0), in_data[339] to
                 u_input_stage.sample_data[339]$_DFF_P_/D; 23 of 18555 endpoints miss, by 0.2394 ns in all
    OPEN  lvs          6 of 7 items passed, 334 s
            fail shorts: 10 shorts: VDD to _06733_ to _06738_ to _06743_, ...
    PASS  ir           2 of 2 items passed, 544 s
    OPEN  routing      4 of 15 items passed, 571 s
    PASS  clocks       16 of 16 items passed, 768 s
    OPEN  drc          3 of 4 items passed, 1349 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (289.47, 62.75) ...
            note: the deck ran on 143 of the die's 713 windows; --seed draws others
    SIGNOFF OPEN xtc_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

Left open and unchecked
-----------------------

- The views with the driver still differ by more than 10 ps at 144 inputs at SS. The
  sample and scan inputs' buffers stand beside the registers they feed, up to 145 um
  from their pins; moving them to the pins packed the north strip's west end in the
  trials of the layout of fbdeece. Holding the nets near their span shortens the wire
  but does not remove it.
- The remaining markers away from the SRAMs are the router's: two nets' V6 cuts and M6
  wires over tile 1 at (48.7, 20.0) um, M2 markers in the north strip (47.8, 219.2 and
  145.9, 221.9 um) and M2 spacing to the SRAMs' obstruction in the lane. One of them
  is the M2 gap of 26 nm in the GDS, and the M4 gap of 32 nm beside the east SRAM
  column is the drc check's M4.S.2 marker.
- The bands and the held nets were judged on one draw each; the router's result moves
  with any change of its input, as the trials show.
- The drc check reads 143 of the die's 713 windows; markers outside them are judged
  only by the own spacing check, and for metal spacing alone.
