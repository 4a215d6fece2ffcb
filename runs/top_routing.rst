Top: clock tree and routing
===========================

The tiles' clock pins get their own branch from the clock port, buffered until the
tiles' insides meet the mean of the top's registers. The SRAMs' clock pins are taken off
the tree while it is built and hung on the nearest register leaf afterwards. On the
first outline the skew over the top's registers and the tiles' insides was 50.6, 45.2
and 56.3 ps at SS, TT and FF (limit 120 ps).

First attempt (commit 4f181ee)
------------------------------

After the tree, setup at SS was -159 ps, on the bridge's read hold and the pending set
(long wires from the east region), and on the live set's clock-gate enable. Hold repair
needed 5,943 buffers, four or five at every input, because each input misses hold by
about 50 ps against the 5% derates on a 450 ps tree. Detailed routing stalled near
25,000 violations and, capped at six iterations, ended with 53,642. Most lay within a
micron of the tiles' north and south pin edges, and in the strips between the port
nets. Extraction then refused the layout.

The cause at the tiles is a count of tracks. A tile has 481 tap pins on its 618 M5
tracks of the south edge, and M7 over the tile, the top's only vertical layer there,
has 464 tracks, so the pins cannot all be reached from above. The strips' rows stood
0.54 um from the pins, so they could not be reached from below either.

Changes and their effect
------------------------

============================================ ============ ============ =================
change                                       setup at CTS global route detailed route
                                             (SS, ps)     overflow     violations
============================================ ============ ============ =================
first attempt                                -159         56 edges     53,642 (6 passes)
reads registered, tap-set decode beside the  -2.4         70 edges     16,676 (9 passes)
sets, delay cells for hold, channels of
5.4 um south and 2.16 um north
channels of 10.8 and 4.32 um, tap nets on    -85.8        0            8,385 (6 passes)
M4 to M6, clock routes on M5 to M7
============================================ ============ ============ =================

The register file's read multiplexer now ends in a register beside it, the tap control
decodes its own write data, read selects and the swap, and the delay cells took hold
repair from 5,943 cells to 332. The wider channels brought the global route to zero
overflow and the north edge nearly clean, but cost setup after the tree: the pass
through stages, ``tap_load`` and some ``x_data`` and ``y_data`` nets now cross 11 um more
without cells. At the last route 5,811 of the 8,385 violations were at the tiles' south
pins, on M5, M6 and their vias: with a pin on every M5 track, the line ends of the
drops on neighbouring tracks break the end-of-line rules.

The clock routes were also longer than the tree's estimate. On the global routes the
top's registers were clocked 118 ps later than the tree stage reckoned and the tiles'
pins 76 ps later, which put a setup path into tile 0's taps from +83.6 ps to -34.4 ps.
The clock nets now keep to M5 to M7, the layers that the tree's estimate assumed.

Next
----

The tile's pins move to M3 and M5 with a free track beside each, and the top's tap
nets may then use M3 to M6. The setup misses after the tree (``tap_load``, ``x_data``,
``y_data`` and the pass-through crossing) and the clock routes' extra latency are the
work after that.
