Release 1.0
===========

Release 1.0 is commit ff7cc99, tagged ``v1.0``. It was built from a clean clone of that
commit, with ``build/`` linked to an empty folder, by ``make signoff``. Its top layout
is that of commit de0be0f (the same flow scripts and settings), and its tile is the
tile of the layout of record.

The first call, ``make signoff RECORD=--record RELEASE=--release``, built both levels
from synthesis to GDS, the hand-off views and the final netlists in about an hour, and
then stopped at the sign-off command::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not rewrite that
record in the same run. The second call, ``make signoff RELEASE=--release`` in the same
clone, found every stage up to date and ran the sign-off command with the release bars
at both levels, then the project's own checks of the final layouts. The record was not
renewed, so ``runs/signoff.csv`` still holds the tile's figures of the layout of commit
abf077b and the top's of commit 38bd300.

Tile
----

::

   SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_subcarrier_gsps=12 bench_latency_cycles=6 bench_swap_latency_cycles=0
     bench_lms_cycles_per_tap=4096.7 synth_cells=20680 die_area_um2=5805.8 core_area_um2=5805.8
     cell_area_um2=4109.4 wire_length_um=2.0442e+05 power_mw=18.545 period_ns=0.64
     setup_slack_ns=0.0077 hold_slack_ns=0.008228 timed_endpoints=11144 exceptions=2
     excepted_endpoints=0

Every check passed under the release bars, drc among them (3 of 3 items, on 36 of the
die's 60 windows, with the rules that stock blocks break too left unjudged), and the
record check found all 18 figures within 2% of the record. The tile is signed off.

Top
---

::

   SIGNOFF FAIL xtc_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks,
     electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=20821 die_area_um2=68183 core_area_um2=67610 cell_area_um2=4847.8
     wire_length_um=9.9739e+05 power_mw=257.19 period_ns=0.64 setup_slack_ns=-0.30536
     hold_slack_ns=-0.14754 timed_endpoints=39321 exceptions=16 excepted_endpoints=852

The top is not signed off. Under the release bars every open item fails, so the checks
that the pending list carries fail here, with the figures that it gives for the layout
of commit de0be0f: setup -305.4 ps at SS over 3,019 ends, hold -147.5 ps over 1,293
ends, 542 slew pins at SS, 2 port registers 114.2 ps off their mean, 196 shorts and the
router's markers in 34 of 38 routing items. The record check fails on four figures,
because ``runs/signoff.csv`` holds the top's figures of the layout of commit 38bd300
(setup -583.7 ps, hold -38.8 ps, cell area 5,293.7 um2, wire 1,091,500 um).

The drc check ran on this layout for the first time since commit 38bd300 and fails 12
of its 15 rules:

=============== ====== ==========================================================
rule            count  where
=============== ====== ==========================================================
M6.W.2          891    pads of the grid's stacked vias from M5 to the M8 straps
M5.S.1          187    the tiles' south pins, off the top's M5 tracks
V1.S.3          133    the top's rail vias, without the tile's M2 end caps
V7.M7.EN.1      88     the grid's via arrays between M7 and M8
M5.AUX.3        84     the tiles' south pins
V6.S.1-2-3      37     the grid's via arrays between M6 and M7
V5.S.1-2-3      38     router markers along the south channel
M5.S.2          28     the tiles' south pins and the SRAM lane
M6.S.2          24     router markers
M4.S.2          16     router markers
M7.S.2          10     router markers in the north channel
V4.S.1-2-3      1      router marker
=============== ====== ==========================================================

The markers at the tiles' south pins are those that the tile pitch on the grid has since
removed from the route (layout of commit 1cb319c). The grid's rules are new findings of
this run: pdngen's stacks from the 0.12 um M5 straps up to the M8 straps of 1.0 to
2.0 um leave M6 pads as tall as the M8 strap, above the 640 nm limit, and their M6 and
M7 cut arrays break spacing and enclosure. The layout of commit 1cb319c has the same
grid, and its drc check has not run.

Own checks
----------

The project's own checks of the final layouts ran after the sign-off command, in the
second call. Two failed, each on items that ``signoff/pending`` lists:

===================== =========================================================== ========
check                 result                                                      verdict
===================== =========================================================== ========
route, tile           0 router markers, utilization 70.8% final                   pass
route, top            7,410 markers in the route and ECO reports, 67.1% final     listed
scan shift, final     6 chains of the tile and 62 of the top shift                pass
four-state reset      no control output unknown after reset                       pass
SLVT share            tile 5.5%, top 6.3%                                         pass
skew                  168.7 ps at SS, 157.9 at TT (live tap registers)            fail
flat timing           passes but for the listed setup and hold misses             listed
views                 tile GDS 23 nm past its outline; the driver's differences   fail
exceptions            none on tap, valid or swap nets, both levels, both modes    pass
bench-final           gaps and swap from two random starts each                   pass
equivalence           both levels' last netlists proved                           pass
reset_start           seeds 1 to 10 pass but for seed 4, listed                   listed
===================== =========================================================== ========

``make signoff`` ended with exit 2, as the top's sign-off and these two checks failed.
The equivalence of the tile's last netlist was proved in the first call and stood up to
date in the second; every other check ran in the second call.
