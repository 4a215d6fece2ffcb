Tile V1 corner spacing
======================

The tile's whole sign-off run on the layout of commit 38bd300 (the layout of commit
abf077b, rebuilt unchanged) was OPEN on one rule, V1.S.3, with 14 markers in the 36
windows that the deck drew. This record traces them, gives the fix and its effect.

Cause
-----

Every marker pairs the outer cut of a rail via with a router cut. Each rail meets each
M5 strap through a stack whose V1 via has two cuts at a 36 nm pitch, centred on the
strap, so the outer cut edges stand 27 nm either side of the strap's centre. The
router's cut sits on the first M2 track, 45 nm from the rail's centre line, and 9 nm to
the side of the outer cut. That is 27 nm by 9 nm, or 28.5 nm corner to corner, where
V1.S.3 asks for 30 nm between two cuts that both lack an M2 end cap of more than 5 nm.
The rail via's M2 reaches 2 nm past its cuts (5 nm with the V2 via's M2 above it), and
the router's VIA12 has 5 nm, so neither counts.

The router cuts are on pins that stand off the 54 nm site grid. Twelve markers are on
the SN pin of FAx1, which lies 0.333 um from the cell's origin (0.423 um when the cell
is mirrored), 9 nm off the grid. Two are on the D pin of SDFHx4, at 0.387 um, off the
grid by the same 9 nm. The straps are centred on the site grid, so such a cut lands 45
nm from a strap's centre when the cell stands next to the strap.

================= ======================= =================== ==================================
marker (um)       router cut (um)         rail cut (um)       net, pin
================= ======================= =================== ==================================
4.08, 107.71      4.095, 107.685          4.068, 107.730      ``_11421_``, ``_32311_/SN`` (FAx1)
9.48, 111.53      9.495, 111.555          9.468, 111.510      ``_11769_``, ``_32588_/SN`` (FAx1)
17.52, 53.98      17.505, 53.955          17.532, 54.000      ``_17214_``, ``_36809_/SN`` (FAx1)
17.52, 57.22      17.505, 57.195          17.532, 57.240      ``_16206_``, ``_36001_/SN`` (FAx1)
12.12, 65.32      12.105, 65.295          12.132, 65.340      ``_20393_``, ``_39193_/SN`` (FAx1)
4.08, 21.89       4.095, 21.915           4.068, 21.870       ``_23490_``, ``_41595_/SN`` (FAx1)
4.02, 125.53      4.005, 125.505          4.032, 125.550      ``_14714_``, ``_34826_/SN`` (FAx1)
17.52, 127.42     17.505, 127.395         17.532, 127.440     ``_14181_``, ``_34416_/SN`` (FAx1)
20.22, 35.89      20.205, 35.865          20.232, 35.910      ``_20699_``, ``_39428_/SN`` (FAx1)
4.02, 58.03       4.005, 58.005           4.032, 58.050       ``_03334_``, ``_26160_/SN`` (FAx1)
14.82, 102.35     14.805, 102.375         14.832, 102.330     ``_25150_``, ``tap_q[670]/D`` (SDFHx4)
20.28, 111.53     20.295, 111.555         20.268, 111.510     ``_11419_``, ``_32310_/SN`` (FAx1)
22.98, 111.76     22.995, 111.735         22.968, 111.780     ``_12026_``, ``_32781_/SN`` (FAx1)
25.62, 149.83     25.605, 149.805         25.632, 149.850     ``net502``, ``d_q[117]/D`` (SDFHx4)
================= ======================= =================== ==================================

Over the whole die, read from the GDS, we found 94 pairs of V1 cuts closer than 30 nm
corner to corner. 41 are a router cut beside a rail cut in this same form (34 on FAx1's
SN, 6 on SDFHx4's D, and one on the Y pin of AO21x1 at 2 nm by 27 nm). The other 53
pair a rail cut with a scan flop's own cut, which has its M2 end cap and gave no
marker. Of the 41, 14 gave the markers in the drawn windows. We did not account for
each of the other 27. Some stood in windows that were not drawn, and in 8 the router's
own wire runs past its cut toward the rail cut, which gives the router cut an end cap.
On small clips around all 41 pairs, the platform's KLayout deck flagged 23 of them.

The router cannot see the rule. The technology LEF gives V1 only ``WIDTH 0.018`` and
``SPACING 0.018``, with no corner spacing and no end-cap condition, so to the router the
pair is 28.5 nm apart against 18. In the deck, V1.S.3 asks for 30 nm when neither cut
has an end cap, V1.S.4 for 27 nm when one has and V1.S.2 for 23 nm when both have.

Fix
---

We gave the rail vias' M2 an end cap of 9 nm past the outer cuts (enclosure 2 nm to 9
nm), so that every such pair falls under V1.S.4. The rail and the first M2 track are 27
nm apart edge to edge, so the pair meets 27 nm wherever the router puts its cut along
the track. No cut moves. We did not try the other ways. A cut spacing in a copy of the
technology LEF applies in every direction, so it would also forbid the aligned cuts at
18 nm on neighbouring tracks, and the tile would be routed again. A different cut pitch
moves the conflict to other pins (two cuts at 54 nm gave 52 markers, all with cuts on
the site grid).

The change was first made in the grid, right after the supply grid is generated, and
the tile was placed again. The placement moved, most likely through the congestion
estimate, which sees the grid's M2. Setup at SS after placement read 8.9 ps against
19.1 ps, and at FF 110.0 ps against 123.3 ps, so that build was stopped there. The
change therefore runs as a stage of its own after the ECO stage, which widens the
one via definition and writes the final DEF again::

   rail vias: 1 via definitions (via1_2_120_18_1_2_36_36), 3988 placed, M2 end cap 0.009 um

The widened M2 stands at least 25 nm from every other M2 shape of the tile, and the
platform's deck flagged none of the 41 pairs on the same clips afterwards. The
rebuilt DEF differs from the old one in the via definition alone, and the netlist
and abstract are the same byte for byte.

Results
-------

The tile was rebuilt from the routed database of that layout with ``make gds-tile
views-tile THREADS=4``, which ran the ECO stage (the same result as before), the new stage,
extraction, GDS and views. The drc check of the sign-off ran on the old and the new
GDS with the same draw of 36 windows, and twice more on the new one with ``--seed 2``
and ``--seed 3``.

=================================== ========================= =========================
figure                              layout of commit 38bd300  commit 32bf16e
=================================== ========================= =========================
V1.S.3 markers, default draw        14                        0
V1.S.3 markers, seeds 2 and 3       not run                   0 and 0
markers of the stock rules          14,397                    14,397 (14,919 and 14,652)
drc check                           OPEN                      passes
setup at SS, final (flow)           +6.5 ps                   +6.5 ps
hold at SS, final (flow)            +11.6 ps                  +11.6 ps
setup and hold at FF, final (flow)  +96.2 ps, +8.3 ps         +96.2 ps, +8.3 ps
route check                         passed (earlier record)   passed
setup and hold, sign-off            +7.7 ps, +8.2 ps          +7.7 ps, +8.2 ps
drop, VDD and VSS (sign-off)        1.26% (whole run)         1.26%, 0.95%
lvs (sign-off)                      passed (whole run)        passed
=================================== ========================= =========================

From the drc runs, before, after, and after with the pending row removed::

   OPEN  drc          3 of 4 items passed, 612 s
         fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances ...
   FAIL  drc          3 of 4 items passed, 676 s
         fail pending/rule/V1.S.3: nothing fails under the pending row xtc_tile:drc:rule/V1.S.3: remove the row
   PASS  drc          3 of 3 items passed, 671 s

The stock rules' markers are the same rule by rule in the default draw. ``make
check-route-tile`` passed every item: no overflow, no unrouted net, 0 router
violations, setup and hold at SS and FF in both modes (shift hold +28.9 ps at SS, +8.4
ps at FF) and the floorplan items at the final stage (utilization 70.8%).

The extra M2 adds a little capacitance to the signal nets that run beside the rail
vias. Written into the database, it changed the Liberty views at the last printed digit
(0.01 at most), which would build the top again from synthesis. The stage therefore
writes the DEF alone, which the GDS and the sign-off read, and the database, the
parasitics and the views for the top stay those of the ECO stage. The sign-off figures
above were read on the DEF with the end caps, so they still hold.

Not checked
-----------

The whole sign-off run was not repeated, and the recorded sign-off figures are not
renewed. Of its checks, drc, slack, electrical, ir and lvs ran on the new layout and
passed, and the others did not run. The three draws covered about 55 of the 60 windows, as read from the windows' extents.
The top was not rebuilt. Of its 35 V1.S.3 markers, 10 lie inside the tiles and have
this same form, so they should clear once the top takes the new tile GDS. The other 25
pair the top's own three-cut rail vias with cuts of SDFHx1 to SDFHx3 (24) and one
router cut. The new stage is run for the tile alone.
