Top sign-off, first whole run
=============================

The sign-off command ran in full on the top's layout of commit abf077b, with the SDC of
commit a0d2612 and before the top's crossings were listed. It gave 20 checks passed:

::

   PASS  lock placement grid size structure design equiv macros parasitics corners
         bench coverage rtl power gatesim exceptions constrained sdc mutants goals
   FAIL  crossings   755 crossings unlisted (listed in signoff/xtc_top.toml since)
   FAIL  slack       setup -305.8 ps at SS, in_data[111] to sample_data[111]; hold -16.1 ps
   FAIL  electrical  slew/func/SS: 685 pins over, worst 0.977 ns at u_tile3/y_data[56]
   FAIL  routing     148 shorts, corner spacing on M2 and M3
   FAIL  drc         M2.S.6 (22), M3.S.6 (4) and others at the north strip
   FAIL  ir          drop/VDD 18.75%, drop/VSS 11.65% (at most 1.5)
   FAIL  clocks      port_skew/func/SS/clk 93.4 ps (at most 32), 404 of 2,333 registers
   FAIL  lvs, levels (the tile's run is FAIL), record (no row yet)
   figures: power_mw=262.68 cell_area_um2=5117.9 die_area_um2=68183
            setup_slack_ns=-0.3058 hold_slack_ns=-0.016106

The function, logic and constraint checks pass, the mutants too (2 of 2 items). The
layout checks fail as the route check foresaw: the router's shorts, the slew on the long
nets out of the tiles, the port registers' skew after the clock routes ran longer than
the tree's estimate, and a drop far over the top's share. The drop is not analysed yet;
the grid's M8 and M9 feeds into the strips are its first suspect. None of these stands
in signoff/pending yet as a row of its own, so the top's verdict is FAIL, not OPEN.
