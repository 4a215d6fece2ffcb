Tile pitch, split live-set gate and the bridge's power-up states
================================================================

This run of the top (layout of commit 1cb319c and its successors, which change only
documents and records) put three fixes into one layout. It replaced the layout of
commit de0be0f as the layout of record.

Causes and fixes
----------------

The router's markers of the layout before were read by region and by tile (Track
budget in the plan). 1,489 of them lay within a micron of the tiles' south edges, 1,215
of those on M5, and none at ``u_tile0`` or ``u_tile4``. The tiles stood 31.86 um
apart, which is 663.75 M5 pitches, so every step east moved a tile 36 nm against the
top's M5 tracks, and only tiles 0 and 4 met them. The floorplan meant the pitch to be a
multiple of the 0.432 um macro grid, but took the larger of the grid-rounded share of
the row and the unrounded minimum, and the minimum won. The minimum is now rounded up
too, so the tiles stand 31.968 um apart (channels of 2.268 um, die 307.71 um wide).

The live tap registers sat on one late gated branch (219 ps after pass-through stage 2,
which feeds their scan inputs), and hold repair stopped with its rows packed near the
ports. The trial of the last record in the top's port and repair runs split the gate
into copies along the strip. It is now part of the flow: ten copies, each on a band of
its sinks sorted along the longer side of their spread.

The SRAMs' pin holes were widened four pitches into the macro (Floorplan in the plan).
The register bridge's fix (run record Reset runs, section on the bridge's power-up
states) changes the top's netlist too.

Results
-------

================================== ======================== ========================
figure                             layout of de0be0f        this layout
================================== ======================== ========================
router markers after the route     4,076                    2,069
  at the tiles' south edges        1,489                    311
  at the tiles' north edges        191                      37
  at the SRAM pins (M4)            1,274                    1,222
hold cells after the tree          1,083                    3,766
setup at the route stage, SS       -302.9 ps (TNS -276.5 ns) -387.9 ps (TNS -108.9 ns)
hold at the route stage, SS        -157.1 ps (TNS -75.9 ns) -109.0 ps (TNS -0.7 ns)
hold at the route stage, FF        -143.1 ps (TNS -96.5 ns) -101.9 ps (TNS -3.6 ns)
sign-off setup, SS / TT / FF       -305.4 / -134.3 / -52.9  -368.2 / -137.3 / -11.3 ps
sign-off outputs, SS               -119.7 ps                -120.6 ps
sign-off hold, SS                  -147.5 ps, 1,293+ ends   -111.4 ps, 13 ends
sign-off hold, FF                  -136.0 ps, 1,721 ends    -105.8 ps, 176 ends
sign-off pulse width               passes                   -67.9 ps at 2 clock pins
slew pins over, SS / TT / FF       542 / 282 / 229          807 / 441 / 354
capacitance pins over              1                        10 to 11
LVS shorts                         not run (253 on 38bd300) 171
IR drop, VDD / VSS                 1.12% / 0.81%            1.24% / 1.21%
die                                306.84 x 222.21 um       307.71 x 222.21 um
================================== ======================== ========================

The sign-off figures come from ``signoff run --only ir,slack,electrical,clocks,routing,lvs``
on this layout. From its slack check::

   fail setup/func/SS: -0.36824 ns (at least 0), u_control.u_sequencer.seed_count[0]$_DFF_P_/QN
        to u_control.u_lms_engine.mirror_entry[4].entry[10]$_DFF_P_/D; 1640 of 18555 endpoints miss
   fail hold/func/SS: -0.11143 ns (at least 0), u_passthrough.rx_out[85]$_DFF_P_/QN
        to u_control.u_tap_control.pending_word[4].word[31]$_SDFF_PP0_/SI; 13 of 18550 endpoints miss
   fail pulse_width/func/SS: -0.067899 ns (at least 0), u_control.u_tap_control.live_taps[71]$_SDFF_PP0_/CLK

The pitch did what the count by tile predicted: every tile's south edge now holds
between 0 and 109 markers, against 116 to 387 at the six tiles off the tracks before,
and M5 there fell from 1,215 markers to 56. The split gate took the hold misses from
over a thousand ends to 13 at SS and 176 at FF, and hold repair placed 3,766 cells
where it had stopped at 1,083. The wider SRAM pin holes changed little (1,274 to
1,222 markers). Most of the markers left there are spacing to the obstruction between
the holes, which the kit measures at its drawn width, so it needs 72 nm where the
holes leave 48 nm, and the rest are the macros' own M4 supply stripes that start 24 nm
from a signal pin (R11 of the design review). The next fix is a hole of two pitches
across each pin.

Worse on this layout are the worst setup path and the slew. The worst path is the same
class as before: an AO221x1 in the south strip drives a ``mirror_entry`` flop placed
in the lane between the SRAM columns, 36 um east, over a route of 49 fF that the
detailed router took round the west column. Slew pins rose from 542 to 807 at SS, on
such long nets of the top's own logic and on the tiles' result nets, and two live tap
registers now fail the clock's minimum pulse width at the end of a gated branch. The
ECO stage's repair ran, since the route held fewer than 4,000 markers, but it took
back all three of its rounds, because the router left over 250,000 more violations
round each round's changes.

The sign-off's drc check ran on this layout afterwards (``--only drc``, 143 of the
die's 713 windows). It fails 12 of its 15 rules, as on the release's layout, but the two
rules of the tiles' south pins are gone (M5.S.1 187 and M5.AUX.3 84 on the release's
layout, none here). What is left is the top grid's via stacks (M6.W.2 899, V7.M7.EN.1
89, V6.S.1-2-3 24), its rail vias (V1.S.3 132) and router markers (M4.S.2 24, M5.S.2 26,
M6.S.2 32, M7.S.2 8, V4 and V5 spacing 30, M2 and M3 corners 3). The whole sign-off run
has not run on this layout. The own checks of the final layouts ran through
``make own-checks-final`` (results in the README).

Trial: SRAM pin holes two pitches across
----------------------------------------

A trial grew the SRAM pin holes by two pitches across each pin as well (branch
sram_holes), from the same netlist, and was routed to the end of the route stage. It
did not land:

=============================================== ================ =================
figure at the route stage                       this layout      trial
=============================================== ================ =================
markers                                         2,069            2,654
SRAM region, against the obstruction            971              0
SRAM region, against the macros' supply pins    385              1,331
setup at SS                                     -387.9 ps        -528.5 ps
hold at SS                                      -109.0 ps        -63.6 ps
=============================================== ================ =================

The wider holes took every marker against the obstruction away, but the router then
reached the pins along the M4 supply stripes that start 24 nm from half of the signal
pins, and the markers against those stripes more than tripled. The rest of the SRAM
markers lie in the macros' abstracts themselves (R11 of the design review), and the
placement of the trial differed enough to cost 140 ps of setup. The ECO and the sign-off
checks did not run on it.
