Tile sign-off, first whole runs
===============================

The sign-off command ran in full on the routed tile twice. The first run (commit
4f181ee's layout) failed structure, slack, ir, drc and record. Structure showed each
``scan_out`` driven twice in the written netlist: the scan stitch had left the buffer
between the RTL's tie cell and the port, and that buffer kept the port's net name. The
stitch now removes the whole tie cone. Slack failed at -28.7 ps on ``tap_load`` into a
copy of the tap clock gate, which the boundary budgets of runs/tile_routing.rst mended.

The second run, on commit 7ec4153, gave 24 checks passed and three failed:

::

   PASS  structure    6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      1 of 1 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.692 % (at most 1.5), 32.8 mV at d_q[4]$_DFF_P_ (26.541, 190.35)
         fail drop/VSS: 2.3544 % (at most 1.5), 16.5 mV at input578 (19.494, 194.94)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 5 of 'Min. corner-to-corner spacing between two V1 instances'
   ERROR record       runs/signoff.csv has no row for xtc_tile
   figures: setup_slack_ns=0.010647 hold_slack_ns=0.009425 cell_area_um2=4146.2
            power_mw=18.755 die_area_um2=5805.8 wire_length_um=2.0871e+05

The drop peaks in the band of M5 pins along the north and south edges, where the
rails have few via stacks to the straps, and the straps stand 10.8 um apart since the
routing run. The own estimate behind that pitch (0.15%) was wrong by a factor of about
thirty, so the next layout takes the straps back to 5.4 um, or adds a mesh under the
pin band, and measures again. The V1 corner-spacing markers are not traced to their
source yet. Each failing item stands in signoff/pending with these figures.
