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

Whole run on the layout of commit 38bd300
-----------------------------------------

The sign-off command ran in full, with ``--record``, on the top's layout of commit
38bd300 (placement by the nets' pins, one router pass, port buffers kept), after the
tile's run of commit 4f4e93e had come out OPEN. Checks and their figures:

::

   PASS  lock placement grid size structure design crossings equiv macros bench
         parasitics corners rtl power coverage gatesim exceptions constrained sdc
   OPEN  slack        24 of 36 items passed (setup and hold, listed as xtc_top:slack:*)
   FAIL  electrical   1 of 13 items passed: slew 782 pins over at SS, worst 1.211 ns on
                      u_tile3/y_data[56]; capacitance 77 pins over, worst 42.45 fF at a
                      hold cell; port_buffers passes now
   FAIL  lvs          6 of 7 items passed: 253 shorts
   FAIL  routing      4 of 46 items passed: the router's markers in the north strip
   FAIL  ir           drop/VDD 10.778%, drop/VSS 12.195% (at most 1.5)
   FAIL  clocks       11 of 16 items passed: port_skew/func/SS/clk 80.5 ps (694 of 2,331
                      registers over 32 ps); slew/func/TT 83.6 ps on 46 pins

   FAIL  drc          3 of 16 items passed: M4.S.2 (3,065), M6.S.2 (1,176) and 11 more
                      rules, in 143 of 713 windows, most in the north strip
   PASS  mutants      2 of 2 items passed
   OPEN  levels       the tile's run is OPEN, listed at the tile's level
   N/A   record       17 figures written to runs/signoff.csv
   SIGNOFF FAIL xtc_top (not signed off): 21 passed; failed: routing, ir, drc, lvs,
         clocks, electrical; open: slack, levels
   figures: setup_slack_ns=-0.583653 hold_slack_ns=-0.038832 power_mw=261.332
            cell_area_um2=5293.68 die_area_um2=68183.4 wire_length_um=1.09151e+06

Crossings pass since the entries of commit d98c22d, and port_buffers since the port
buffers are kept. The rows for electrical, lvs, routing, ir, clocks and drc went into
signoff/pending while this run went on, after the checks that they cover had run, so
this run's verdict is FAIL; a run of the lvs check alone afterwards read its row (below).

The lvs check alone, run afterwards with the rows in place (``--only lvs``), gave
``OPEN lvs`` (253 shorts, listed). The other failed checks were not run again, so
their rows are not yet seen read by the command.
