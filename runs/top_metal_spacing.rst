Metal spacing over the whole top, and the tiles' metal in their pin holes
========================================================================

The top's GDS of commit 1a06d6e broke the design rule manual's metal spacing at places
that the sign-off drc check did not show: two M3 line ends 11 nm apart at (56.565,
222.230) um in the north strip, and M5 gaps of 17 nm at (174.108, 212.203) and
(206.076, 212.203) um and of 36 nm at (144.252, 17.299) um, at the tiles' north and
south edges. We measured the spacing of M1 to M7 over the whole GDS, found the cause of
each gap, and laid the top's ECO out again with the tiles' metal blocked in their pin
holes (commit e9528dc). The four places are clean on the new layout, but its ECO route
left other gaps, which stand listed.

What sign-off reads
-------------------

The drc check runs the platform's deck on 143 of the die's 713 windows of 10 um. Run
with ``--seed 1`` on the layout of 1a06d6e, it drew a window from (49.0, 212.7) to
(60.2, 223.5) um, which holds the M3 line ends 11 nm apart, and reported M5 spacing at
(144.25, 17.28) um and the north strip's M3 corner spacing and M4 spacing, but no M3
marker at the line ends. The deck's M1 to M3 spacing rules, whose values depend on the
lengths of the facing edges, let that gap between two short edges pass.

The project's own check (``make check-spacing-top``, ``checks/metal_spacing.py``)
measures every gap of M1 to M7 over the whole GDS: on M1 to M3 by the manual's classes
of edge length (18 nm between edges over 36 nm, 25 nm where one is 36 nm or shorter, 27
nm between edges of 24 to 36 nm and 31 nm where one is under 24 nm), and on M4 to M7
across and along the preferred direction. It takes about five minutes on the top. Its
bad case, a generated layout that breaks each rule once, must fail (``make
check-spacing-bad``). On the layout of 1a06d6e:

=========== ============================ =======================================
rule        gaps                         where
=========== ============================ =======================================
M2.S.4      1, 26 nm                     (91.476, 221.013) um, north strip
M3.S.4      1, 11 nm (under 18 nm too)   (56.565, 222.230) um, north strip
M4.S.2      2, 26 and 38 nm              (44.832, 222.924), (55.734, 218.604) um
M5.S.2      3, 17, 17 and 36 nm          (174.108, 212.203), (206.076, 212.203),
                                         (144.252, 17.299) um, at the tiles
=========== ============================ =======================================

Cause
-----

The M5 gaps lie between the top's wires and the tiles' own M5. The tile's abstract
covers each routing layer with one obstruction, opened one pitch round each pin so that
the top can reach it. That hole also hid the tile's own wires beside the pin. At
(174.108, 212.203) um the top put a V5 pad and an M5 stub on the track beside a north
pin of tile 5, 17 nm from the end of a tile wire on that track; at (144.252, 17.299) um
an M5 wire of the top ended at tile 4's south edge, 36 nm from a tile wire that starts
37 nm inside it.

The M2, M3 and M4 gaps are markers that the router left and reported (end-of-line
spacing and keep-out between two of the ECO's hold buffers' nets, and between a wire and
a flop's M2 pin).

Fix
---

Each level's hand-off abstract now keeps its own metal inside the pin holes, as drawn in
its GDS (576 rectangles for the tile, none that touches a pin), and the same rectangles
are written to a list. The top's stages from synthesis to the route read the abstract
with the holes clear, as before, so that the route stage stays byte for byte that of
commit fbdeece. Its ECO, which routes every net afresh, blocks the listed metal at each
of the eight tiles (4,608 rectangles) for that route and frees it after.

Trials
------

===================================== ==============================================================
trial                                 result
===================================== ==============================================================
the whole top laid out again on the   placement differs; 1,638 router markers after the route stage
abstract with the tiles' metal        (299 in the north strip) against 1,324, setup at SS -96.8 ps
                                      after the route stage and -62.4 ps (TNS -4.25 ns) at the end in
                                      the flow's timing; whole-die spacing: no M5 gap, but M2.S.4 4,
                                      M4.S.2 1 and M6.S.2 4 (10 nm); not kept
the ECO alone with the tiles' metal   route stage unchanged; 1,353 markers after the ECO against
blocked                               1,291; whole-die spacing: M2.S.4 2, M6.S.2 6 and M7.S.2 2;
                                      kept (commit e9528dc)
as above, and the nets of the 104     49 markers away from the SRAMs, but those at the SRAMs' pins
markers away from the SRAMs routed    rose from 1,263 to 1,747, since the router takes up every net
again in the ECO's session            with a marker again
the same in a session of its own      39 away from the SRAMs, 1,732 at their pins; its GDS still had
                                      8 gaps (M2.S.4 4, M4.S.2 1, M5.S.2 1, M6.S.2 1, M7.S.2 1)
as above, without the incremental     76 away from the SRAMs, 1,739 at their pins
global route
===================================== ==============================================================

Routing the marked nets again moves the markers rather than removing them, and costs
about 480 markers at the SRAMs' pins each time, so no such step was kept.

Before and after
----------------

Sign-off ran in full with ``--record`` at commit 72ddfb1 on the layout of commit
e9528dc, after a run of the tile's at commit eae9b09 (SIGNOFF PASS, 27 checks, on its layout
of commit 7db6870), and the project's own checks ran on the final layouts.

===================================== ============================ ============================
item                                  layout of 1a06d6e            layout of e9528dc
===================================== ============================ ============================
whole-die metal spacing (own check)   7 gaps: M2.S.4 1, M3.S.4 1,  10 gaps: M2.S.4 2 (26 nm),
                                      M4.S.2 2, M5.S.2 3           M6.S.2 6 (10 and 26 nm), M7.S.2 2
the four places above                 broken                       clean
drc (sign-off, 143 windows)           2 rules, 5 markers (M3.S.6,  3 rules, 5 markers (M3.S.6 2,
                                      M4.S.2)                      M6.S.2 2, V6.S.1-2-3 1)
router markers, route stage and ECO   1,324 and 1,291              1,324 and 1,353
shorts in the GDS (lvs)               34                           23
shorts between routed nets (routing)  122                          137
setup at SS, functional               -57.2 ps, 19 ends, TNS       -69.8 ps, 36 ends, TNS
                                      -0.39 ns                     -0.46 ns
hold                                  passes at every corner       passes at every corner
slew at SS, TT and FF                 262, 119 and 78 pins         269, 118 and 73 pins
views with the driver, worst at SS    38.7 ps setup, 33.6 ps hold  44.9 ps setup, 39.2 ps hold
                                      (``scan_in[40]``)            (``in_data[208]``)
flat timing at SS (own check)         setup -85.3 ps, hold -27.5   setup -91.9 ps, hold -37.5
                                      ps                           ps
skew across the tiles and the top     59.9 ps                      74.4 ps
===================================== ============================ ============================

The gaps left on the new layout are the router's markers again: M6 and M7 line ends
10 nm apart where two nets' V6 cuts stand 32 nm apart over tiles 0, 1, 2 and 4 near
their north edges, an M6 end-of-line gap below the west SRAM column, and two M2 tip
gaps of 26 nm beside it. The router reports those places as having more nets than
tracks. Over the tiles they lie among the nets that drop to the tiles' north pins,
which now keep their spacing to the tiles' metal beside the pins and so have fewer ways
in: 68 of the ECO's markers lie over the tiles against 11 before.

Our own checks on the final layouts pass but for the views (the inputs' differences with
the constraints' driver and the tile's GDS extent, both listed): the equivalence of
both levels' last netlists is proved, the scan shift passes through all 62 chains,
gaps and swap pass on the final netlists from two random starts each, reset_start and
reset_start_late pass from 18 random starts each, and the spacing check passes on the
tile and holds the top's listed gaps.

From the whole run::

    OPEN  electrical   7 of 13 items passed, 449 s
            fail slew/func/SS: 269 pins over; worst block_hold_3935437/A 0.52 ns (at most 0.32), ...
    OPEN  slack        35 of 36 items passed, 451 s
            fail setup/func/SS: -0.069845 ns (at least 0), u_tile0/y_data[56] to
                 u_output_stage.out_data[392]$_DFF_P_/D; 36 of 18555 endpoints miss, by 0.4647 ns in all
    OPEN  lvs          6 of 7 items passed, 507 s
            fail shorts: 23 shorts: VDD to _06733_ to _06738_ to _06743_, ...
    OPEN  routing      4 of 29 items passed, 1374 s
    OPEN  drc          3 of 6 items passed, 1796 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (256.71, 5.46) ...
            fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (259.33, 9.94) ...
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (53.94, 202.45) ...
            note: the deck ran on 143 of the die's 713 windows; --seed draws others
    SIGNOFF OPEN xtc_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

Hold passes at every corner in both modes (+1.3 ps at FF), the clocks check passes
(port groups within 17.9 ps of their mean), the drop is 1.36% on VDD and 1.42% on VSS at
259.5 mW, and the mutant check catches 28 of 30 and 18 of 20 as before.

Left open and unchecked
-----------------------

- Sign-off cannot show every gap: its deck reads a sample of the die, and passes gaps
  under 18 nm at short edges on M1 to M3. That stands as a ``tool:`` row for each level
  in ``signoff/pending``, and the own spacing check stands in. The check covers metal
  spacing only; vias, widths, areas and the other rules of the deck are judged in the
  sampled windows alone.
- The own check's misses on the new layout (M2.S.4, M6.S.2, M7.S.2) stand in
  ``signoff/pending`` with their places. The target of no gap stands.
- The top's route stage still reads the abstract with the tiles' metal hidden, and its
  markers there are not judged by any check of the final layout, since the ECO routes
  every net again.
- The new layout is a new draw of the ECO's route: setup at SS, the routing check's
  shorts, slew at SS and the drc rules moved with it, some for the worse.
