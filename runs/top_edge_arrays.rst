Edge arrays in the top grid, and the tiles' result chains
=========================================================

These runs of the top started from the layout of commit b461ec6 and went from the
floorplan to the final stage. The tile is the same in all of them. The layout of commits
f527e1d and 31271aa is the new layout of record; the development build and a rebuild in
the sign-off run gave byte-identical final DEFs.

Static drop at the tiles' middles
---------------------------------

On the layout of b461ec6 the drop read 2.55% on VDD and 2.35% on VSS, each at a tile's
middle. The drop analysis draws a tile's current at the middle and the ends of its M5
straps, which are the tile's 120 nm pins (3.9 ohm/um). Each crossing of such a strap with
an M8 strap held one array of eight rows, 600 nm tall, in the middle of the 2 um strap.
The wire currents of that run show where the drop went. At ``u_tile0`` one M5 strap
carried 1.95 mA over the 1.23 um from the tile's middle to the array:

====================================== =========== =========
part of the path at u_tile0, VDD       current     drop
====================================== =========== =========
M5 from the middle to the array        1.95 mA     about 9 mV
V5, V6 and V7 arrays of eight cuts     1.2-1.8 mA  about 5 mV
M8 to the M9 strap, and V8             1.5-1.8 mA  about 3 mV
====================================== =========== =========

A taller array would break the deck's 640 nm limit on M6 again, so the grid script now
copies the stack (its V5, V6 and V7 vias, each copy with its own 600 nm pads) to the edge
of the M8 strap that lies nearer the tile's middle or end. Over the tap bank, the copies
go to both edges of the strap. The copies' M6 and M8 shapes are as tall as their pads.
We judged the variants first with our own estimate on the floorplan (OpenROAD's drop
analysis with the macros' powers and sources along the M9 straps). It read 2.53% at
the tiles on the old grid, against 2.55% from sign-off, and the final variant read 1.35%
at the tiles and 0.94% at the tap bank. Sign-off then read 1.36% and 0.94% there.

Three variants did not land. They failed at the route, not at the drop:

- Copies at both edges of every strap over a tile or an SRAM (2,127 vias). The router
  left 3,991 markers, 1,418 of them "rect only" on M6, since pdngen's V6 via ends its M6
  shape 11 nm short of the V5 via's. Extraction stopped on a VDD shape.
- One copy a strap over the tiles and both edges over all SRAMs, with pads as tall as
  the M6 shape (1,599 vias). 1,724 markers, and extraction stopped again. A copy over an
  SRAM could fall beyond the end of the SRAM's M5 strap, and its V7 via was the shape
  that could not be extracted. Copies now stand only where the M5 strap is under them.
- The same without those copies (1,554 vias). The route stage read setup -313.0 ps
  (TNS -478 ns) and hold -112.2 ps. Clock net ``clknet_4_2_0_clk`` (68 um of HPWL) was
  routed over 355 um, round both SRAM columns up to 95 um north, because the copies over
  the capture SRAMs took the M6 tracks under every mesh strap that crosses them. The
  capture SRAMs had 1.12% of drop before and need no copies, so only the tap bank,
  which draws half as much again for its area, keeps them (``dense_srams``).

The tiles' result chains
------------------------

The worst path on the layout of b461ec6 ran from ``u_tile1/y_data[37]`` to
``out_data[277]``. The tile's own small port buffer drove 42 fF (0.56 ns) to a buffer
that timed global placement had put between the pin and its output buffer, which it had
pulled to the output stage. The repairer refused to remove these buffers (RSZ-0097, as
the output buffers are kept from the repairs), so the placement script now cuts each such
chain in the database after global placement, joins the pin to its output buffer, and
moves the output buffer back to the pin. It took out 129 buffers on 69 pins. Before, 15
to 20 result pins met their first load 23 to 27 um away, with the output buffer 250 um
east. Now all 560 pins meet it within 10 um.

A placement with only this change (on the grid of the first variant above) read setup
-80.3 ps (TNS -6.6 ns) after the clock tree, against -143.1 ps (TNS -20.2 ns) without it.

Results
-------

Sign-off ``--only ir,slack,electrical,clocks,routing,lvs`` on the new layout:

::

   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row xtc_top:ir: remove the row
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.14044 ns, live_taps[353] to u_tile0/tap_data[353]; 935 of 18555 endpoints miss
           fail output_setup/func/SS: -0.089763 ns, u_tile7/scan_out[0] to scan_out[42]; 7 of 1120 endpoints miss
           fail hold/func/SS: -0.007921 ns, gen_history[6].history[24] to u_tile0/x_data[152]; 5 of 18550 endpoints miss
           fail hold/func/FF: -0.002086 ns, stage2[196] to pending_word[8].word[24]/SI; 3 of 18550 endpoints miss
   OPEN  lvs          6 of 7 items passed
           fail shorts: 95 shorts

The drop now reads 1.45% on VDD, at cells in the north strip above the tap bank, and
1.42% on VSS, at the tiles' middles.

==================================== ======================== ========================
figure (sign-off, SS unless named)   layout of b461ec6        edge arrays, chains cut
==================================== ======================== ========================
static drop, VDD / VSS               2.55% / 2.35%            1.45% / 1.42% (passes)
  at the tiles / the tap bank (VDD)  2.55% / 1.66%            1.36% / 0.94%
setup at the route stage             -178.2 ps (TNS -44.7 ns) -153.4 ps (TNS -36.6 ns)
setup, SS / TT / FF                  -178.0 / -19.6 / passes  -140.4 / -19.6 / passes
  ends that miss at SS               1,081                    935
outputs                              -53.2 ps (7 ends)        -89.8 ps (7 ends)
hold, SS / FF                        passes / -2.8 ps         -7.9 ps (5 ends) / -2.1 ps (3)
slew pins over, SS / TT / FF         367 / 226 / 194          384 / 231 / 165
LVS shorts                           75                       95
router markers after the route       1,622                    1,610
==================================== ======================== ========================

The worst setup path is now the tap pins of tiles 0 and 1 from the live set in the lane,
which the tap sets' placement leaves about two thirds of the way across the lane. The
outputs' worst path runs from ``u_tile7/scan_out[0]``, and hold misses by a few ps at 8
ends. The ECO stage ran no round again: its repair refuses a route with 1,588 markers, so
these were not repaired.

``make signoff RECORD=--record`` then ran at commit f99ca85, which rebuilt the same
layout, and wrote ``signoff.csv``:

::

   SIGNOFF PASS xtc_tile: 27 passed
   SIGNOFF OPEN xtc_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.039861 ns (at most 0.032), fb_data_q[156]; 13 of 2333 port registers over
           fail slew/func/TT: 90.906 ps (at most 60), u_control.u_tap_control.tap_load$_SDFF_PP1_/CLK; 24 of 6217 pins over
   OPEN  drc          3 of 9 items passed (47 markers in 6 rules, all the router's)

Every top item that does not pass stands under its pending row, so the top's run ends
OPEN where it ended FAIL before. Of the own checks, the skew check fails on the feedback
port group (36.6 ps off its mean at SS) and the view check on the inputs' differences
with the constraints' driver, both listed. Flat timing reads setup -129.4 ps at SS, and
scan shift, the four-state reset, SLVT (7.6%), bench-final, equivalence and
reset_start pass.

Not run on the variants that did not land: sign-off, and any check after the route
stage. A trial of SRAM pin holes grown across by the wide-metal spacing was started and
stopped at the tile's views, since the trial of two pitches across (run record "Tile
pitch, split live-set gate and the bridge's power-up states") had moved the markers onto
the SRAMs' supply stripes.
