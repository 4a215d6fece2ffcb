Top laid out again: strips sized for the placed design, and an ECO routed afresh
================================================================================

The layout of the top made for the register bridge's repairs (commit abc8a39) missed
its targets by more than the layout of commit 282efc5 in most layout items: setup at SS
-164.7 ps over 1,128 ends against -134.3 ps over 307, setup at TT and hold at SS newly
failing, one pin over its capacitance limit, more slew pins, router markers, shorts and
drc markers. The RTL change is a few gates in the bridge, and the layout of commit
1fc8337 rebuilds byte for byte, so the difference came from placement. We looked for
the cause, changed the top's flow (commits 615d090, 012f196 and fbdeece) and laid the
top out again from synthesis. The tile is unchanged: its GDS, LEF and Liberty views are
byte for byte those signed off at commit 7db6870.

Cause
-----

The worst path ran from ``in_data[93]`` to its sample register at x = 218.6 um, 218 um
along the north strip from its pin, through three small buffers. Its three nets were
routed 181, 154 and 121 um long over spans of 91, 61 and 64 um: they went down over
tiles 0 to 2 in steps on M6 and M7 and back up. After the tree the repair had read
+27.7 ps on this path, on wires estimated at their Steiner length. Counting every net
of 40 um or more, 795 were routed over half again their span (58 mm of wire more than
their spans), 625 (42 mm) on the layout of commit 282efc5, and all but 84 of them in
the north strip. The global route reported the tightest area at (148.2, 208.6) um,
131% of what detailed routing can fill. The north strip had 19 rows (5.1 um) and the
placed design filled 64.7% of the strips' rows, where the floorplan had sized them for
a growth of 1.23 over the scan netlist and placement grew it by 1.29.

The same detours took the decode of the pending tap set from the bridge (-128.1 ps),
the tiles' results into their output registers (-146.0 ps) and the tap bus into tiles
0 to 2 (-66.6 ps). 82 of the 396 slew pins were on input ports' own nets, whose first
cell stood a median 112 um from the pin.

Trials
------

Each trial ran at 8 threads from the stage that it changed, on the RTL of commit
abc8a39. Slacks are the flow's own at SS on the final layout, unless marked.

================================ ====================================================
trial                            result
================================ ====================================================
long nets held to 1.2 times      -150.1 ps, TNS -32.95 ns, 1,478 markers; the north
their span in the routers        strip's detours stayed (811 nets), so dropped
port buffers beside their pins   the placement moved throughout: -135.8 ps placed,
(sample, feedback, scan inputs)  57,647 markers, dropped
sample registers in a band at    -816.0 ps after the tree (TNS -229 ns), dropped
the north strip's west end
strips sized for a growth of     22 and 22 rows: -56.1 ps (TNS -2.15 ns) at the route
1.30                             stage, 1,356 markers, 458 nets over half again their
                                 span (27.6 mm); kept
as above, with the repairs'      -102.3 ps, hold -33.1 ps at FF (TNS -14.2 ns),
wires estimated from the         dropped
extraction rules
ECO in place on the layout of    -117.5 ps (TNS -31.9 ns), hold met, 2,089 markers;
commit abc8a39                   the route stage's 1,448 markers stay, so a new
                                 layout was needed
hold repair on the global        41 hold misses at the route stage became 3 (margin
routes                           12 ps, 2,210 cells); kept. A margin of 25 ps took
                                 5,220 cells and -976 ps on the global
                                 routes, dropped
ECO: padding every end near its  2,412 delay cells for 133 ends; pads only the ends
margin                           that miss now
ECO: setup repair                resized cells on 759 nets, no gain; left out
ECO: route of the touched nets   1,324 markers became 1,838 (34 nets); 9 drc rules
                                 failed with 46 markers, most where that route went
ECO: route afresh                1,281 to 1,353 markers, but the tiles' inputs moved
                                 by up to 20 ps in hold; kept, with buffers at the
                                 tiles' pins within 25 ps of a hold miss
ECO: clock wires kept through    -80.9 ps and 1,544 markers (all clock nets), -124.3 ps
the route afresh                 (the tiles' branch alone); dropped
================================ ====================================================

The new layout
--------------

The flow now sizes the strips for a growth of 1.30 (22 rows each, the die 307.71 x
223.56 um), repairs hold once more on the global routes (12 ps margin, only the ends
that miss it), and its ECO stage (commits 012f196 and fbdeece) takes out four ends of
the SRAM grid's M5 straps that the floorplan carried on to rails, puts a buffer at
each tile input within 25 ps of a hold miss where setup has 50 ps to spare (252),
repairs hold to 6 ps at the ends that miss, and routes the design afresh. The top
went from synthesis to GDS on commit fbdeece. The stages read, in the flow's own
timing at SS:

============================== ============================================================
stage                          figures
============================== ============================================================
placement                      +21.9 ps (clocks ideal), 61.9% of the rows
clock tree                     -32.9 ps (TNS -0.04 ns), hold +2.0 ps
global route                   -100.1 ps, hold -37.4 ps, then +2.6 ps after 2,210 cells
route stage                    -53.4 ps (TNS -1.80 ns), hold -7.5 ps (3 ends), 1,324 markers
ECO, routed afresh             -65.1 ps (TNS -0.52 ns), hold +11.6 ps (SS), +0.1 ps (FF),
                               1,307 markers
============================== ============================================================

One end of the tap bank's VDD grid strap had been carried on to the rail above it,
across the strip grid's VSS strap 36 nm beside it, so the trial layouts with 22-row
strips shorted VDD to VSS (sign-off lvs) and failed three more drc rules there (M5 may
not bend, V3 spacing). The ECO takes such ends out rather than the floorplan, since a
change of the grid in the floorplan moved the whole placement (-264.5 ps after the tree
in a trial).


Before and after
----------------

Sign-off's slack, electrical, routing, lvs and drc checks ran alone on this layout
before the whole run, and the whole run with ``--record`` at commit 54f267a; the
figures below are those of the whole run.

===================================== ======================= ======================= =======================
item                                  layout of 282efc5       layout of abc8a39       layout of fbdeece
                                      (listed before)
===================================== ======================= ======================= =======================
setup at SS, functional               -134.3 ps, 307 ends,    -164.7 ps, 1,128 ends,  -59.0 ps, 31 ends,
                                      TNS -8.1 ns             TNS -29.2 ns            TNS -0.43 ns
setup at TT                           passes                  -10.5 ps, 4 ends        passes
hold at SS                            passes                  -3.1 ps, 1 end          passes
hold at TT and FF                     -7.1 and -8.9 ps        -1.2 and -1.8 ps        passes and -0.7 ps
outputs (setup)                       -68.4 ps                -51.7 ps                pass
capacitance                           passes                  one pin a corner        passes
slew at SS                            309 pins                396 pins                268 pins
router markers after the route stage  1,418                   1,448                   1,324 (1,307 after the
                                                                                      ECO)
shorts in the GDS                     66                      96                      51
drc                                   4 rules, 21 markers     6 rules, 35 markers     5 rules, 14 markers
placed utilization                    64.0%                   64.7%                   61.9%
===================================== ======================= ======================= =======================

Every item but one is now within its figure listed before. The drc check fails one
rule more than on the layout of commit 282efc5 (M4, M5 and M6 spacing, V5 and V6
spacing), with fewer markers, all router markers along the tiles' south edges, where
the ECO's route afresh lays the tap bus's drops anew, and one over the tiles' north
edges. The die is 1.35 um taller (aspect 1.376:1
against 1.385:1).

From the whole run::

    OPEN  lvs          6 of 7 items passed, 446 s
            fail shorts: 51 shorts: VDD to _06733_ to _06738_ to _06743_, ...
    OPEN  electrical   7 of 13 items passed, 621 s
            fail slew/func/SS: 268 pins over; worst block_hold_3935437/A 0.5655 ns (at most 0.32), ...
    OPEN  slack        33 of 36 items passed, 622 s
            fail setup/func/SS: -0.059012 ns (at least 0), rx_in[15] to u_passthrough.stage1[15]$_DFF_P_/D;
                 31 of 18555 endpoints miss, by 0.4332 ns in all
            fail hold/func/FF: -0.000655 ns (at least 0), ...pending_word[9].word[23]$_SDFF_PP0_/QN to
                 ...pending_word[14].word[23]$_SDFF_PP0_/SI; 2 of 18550 endpoints miss
    OPEN  routing      4 of 23 items passed, 744 s
    OPEN  drc          3 of 8 items passed, 1894 s
    SIGNOFF OPEN xtc_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

The clocks check passes (port groups within 16.6 ps of their mean), the drop is 1.36%
on VDD and 1.42% on VSS at 259.4 mW, and the mutant check catches 28 of 30 and 18 of
20 as before. The tile's sign-off ran again at commit 615d090 (SIGNOFF PASS, 27
checks). Our own checks on the final layouts pass but for the views (the inputs'
differences with the constraints' driver, up to 44.0 ps at ``scan_in[34]``, and the
tile's GDS extent, both listed), after the equivalence netlist was made to fold a
clock gate copy whose enable comes from a cloned gate (commit e2aea32); before that
it stopped on ``u_live_gate.u_icg_copy2``. Skew across the tiles and the top is
70.5 ps at SS (48.9 ps before), and flat timing reads setup -100.9 ps and hold
-42.2 ps at SS at the output ports.


Left open and unchecked
-----------------------

- The drc check fails 5 rules (14 markers) against 4 rules (21 markers) listed before.
- The top is not signed off: setup at SS, hold at FF on two scan paths, slew, the
  router's markers at the SRAM pins and along the tiles' south edges, the shorts, drc,
  the die's aspect and the final utilization stand in ``signoff/pending`` with the
  figures of this layout.
- Flat timing across both levels reads hold -42.2 ps at SS at the output ports, where
  the layout of commit abc8a39 read -4.1 ps. Its port budgets count from a mean clock
  arrival that takes in the tiles' registers; sign-off on the tile's views passes
  hold there. This was read from the worst path, and no fix was tried.
- The margins of the ECO (25 ps for the tiles' inputs, 6 ps elsewhere) come from trial
  ECOs on this layout, whose routes afresh moved the tiles' inputs by up to 20 ps in
  hold. They are not a bound, and a later layout may need its own.
- The floorplan still carries the SRAM grid's strap ends on to rails; the ECO takes
  them out.
- The equivalence netlist's new rule for cloned enable gates has no bad input that
  shows it refusing a copy whose enable differs.
- The ECO branches that this layout no longer takes stay in the flow: the layout
  tool's repair of routed designs (the top's ECO up to the layout of commit abc8a39)
  and the route of the touched nets with the router's time limit (commit 615d090).
- The trials were judged on the flow's own timing, and five of the ECO's variants
  also on sign-off's slack and electrical checks run alone; only the layout of record had the
  whole sign-off.
