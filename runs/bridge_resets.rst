Register bridge after resets, and the top laid out again
========================================================

Two faults of the register bridge were mended in the RTL (commit b936b9c), the shift
constraints of chain 48's ports were split from ``clk`` (commit abc8a39), and the flat
and route checks were made to see the clock trees and to take only exact pending keys
(commit 2fa8b4d). The RTL change needs a new layout of the top, so the top went from
synthesis to GDS once on commit abc8a39. The tile is unchanged.

The first request after a configuration reset
---------------------------------------------

The bridge's ``armed`` flag was cleared in every cycle in reset and set only from a low
``reg_req`` sampled outside it. A read of ID raised in the first cycle outside the
reset (``cfg_rst_n`` low in cycles 100 to 102, ``reg_req`` high from 105 and held) was
never acknowledged, so a four-phase master hung. ``armed`` now takes ``~reg_req`` in
each cycle in reset, so a low ``reg_req`` in the last cycle in reset counts. The new run
reset_first_read is exactly that input, and its acknowledge comes in cycle 109 with
0x58544303.

A write that nobody asked for after power-up
--------------------------------------------

The request level and the held request have no reset, and neither has the ``clk``
side. A level that powers up high became a request as soon as the compute reset ended,
before the configuration reset had reached the bridge, and the register file acted on
the held address with its decode flops still at their power-up values (they load only
while no request is seen). From about one start in 150, a register read wrong after
both resets, and MONITOR, STATUS or a PENDING word changed without a request.

The ``clk`` side cannot tell such a level from a request raised during the compute
reset, so the bridge now refuses both: a request that it sees while the compute domain
is in reset gets the acknowledge level with zero read data, and nothing acts. The decode
flops also load in every cycle in reset. A request raised during a compute reset used
to wait and act in the first cycle after it, so reset_compute, reset_config and
reset_both now expect refusals there, and the interface specification says so.

========================================= ======================= =======================
run, simulator                            RTL of commit 1fc8337   RTL of commit b936b9c
========================================= ======================= =======================
reset_first_read                          no ``reg_ack`` in cfg   pass
                                          cycle 109
reset_start_late, seeds 1 to 1200         8 fail (62, 476, 522,   seeds 1 to 300 pass
                                          525, 626, 681, 833,
                                          960)
reset_start, the same seeds               the same 8 fail in the  pass
                                          reset-value reads
reset_compute, reset_config, reset_both   fail on the refusals    pass
========================================= ======================= =======================

In the bench's Verilator build the old RTL failed from seeds 77, 168, 462, 484, 577,
643, 732 and 913 of 1 to 1000, and the new one passes from all 1000.

Chain 48 in shift, flat timing and pending keys
-----------------------------------------------

The shift constraints put every scan port on ``clk``, so ``scan_in[48]`` and
``scan_out[48]``, whose chain shifts on ``cfg_clk``, fell under the crossings' bound
with no hold check. They now count from ``cfg_clk``. The route check's new item for the
scan ports reads, on this layout::

    FAIL scan_ports/shift/SS: 2 of 124 ports: scan_in[48] (no hold check, set_max_delay
         on setup, setup from clk to cfg_clk); scan_out[48] (...)     old constraints
    PASS scan_ports/shift/SS: 124 ports, each timed against its chain's clock

The flat check read the final layouts with ideal clocks. With the clocks propagated and
the port budgets from the mean arrival, hold on this layout reads -4.1 ps at SS and
-6.2 ps at FF, where the ideal run read +25.2 ps and +9.2 ps.

The new layout
--------------

The rebuilt layout of commit 1fc8337 came out byte for byte as the layout of record
(final DEF fb29446c), so every difference below comes from the RTL change. A clean
clone of commit 48e7808 in CI built the new layout's final DEF byte for byte as well
(5b651ff1) and passed all 33 landing checks. Synthesis
mapped the new RTL to 20,613 cells with 10.3% SLVT, against 20,750 with 12.3%, and
placement started 24 ps slower on the same sample paths.

==================================== ====================== ======================
flow's own timing, SS                1fc8337 (rebuilt)      abc8a39
==================================== ====================== ======================
synthesis, cells (SLVT)              20,750 (12.3%)         20,613 (10.3%)
placed setup                         +2.4 ps                -21.5 ps
clock tree, setup (TNS)              -80.3 ps (-2.00 ns)    -94.4 ps (-1.22 ns)
route, setup (TNS)                   -120.8 ps (-8.12 ns)   -169.3 ps (-32.81 ns)
route, hold at SS, FF                -3.8, -14.8 ps         -4.1, -0.8 ps
router markers after the route       1,418                  1,448
==================================== ====================== ======================

The sign-off command ran in full on both levels with ``--record``: on the tile at
commit 7db6870 (SIGNOFF PASS, 27 checks, the same figures as before) and on the top at
commit 69d745f (SIGNOFF OPEN, 24 checks passed, open under their pending rows: routing,
drc, lvs, slack and electrical). Against the last sign-off of the top:

================================== =========================== ===========================
sign-off, top                      layout of 282efc5           layout of abc8a39
================================== =========================== ===========================
setup at SS (ends, TNS)            -134.3 ps (307, -8.14 ns)   -164.7 ps (1,128, -29.16 ns)
setup at TT                        passes                      -10.5 ps (4 ends)
outputs at SS                      -68.4 ps (3 ends)           -51.7 ps (2 ends)
hold at SS, TT, FF                 passes, -7.1, -8.9 ps       -3.1, -1.2, -1.8 ps
slew, pins at SS, TT, FF           309, 168, 127               396, 189, 138
capacitance                        passes                      one pin at each corner
clocks, port groups                pass                        pass (18.3 ps)
skew across tiles and top (own)    74.4 ps at SS               48.9 ps at SS
static drop, VDD and VSS           1.36%, 1.42%                1.36%, 1.42%
power at TT                        256.6 mW                    258.8 mW
router markers after the route     1,418                       1,448
shorts in the GDS                  66                          96
drc, rules and markers             4, 21                       6, 35
cell area                          5,086.9 um2                 5,084.0 um2
================================== =========================== ===========================

The bench passes its 16 items, coverage reaches 99.66% of lines and 98.73% of branches,
and the mutant check passes with 28 of 30 mutants caught and 18 of 20 in control logic.
Equivalence, crossings, clocks, ir and power pass. Our own checks on the final layouts
pass, the flat timing and route checks with their misses under the pending rows, but
for the views (the inputs' differences with the constraints' driver, up to 33.4 ps at
``in_data[307]``, and the tile's GDS extent, both listed). In their first run the
four-state reset check still expected the old outcome of a read in the compute reset
(mended in commit ab86b2c), and the view, exception and final-netlist bench checks
found no hand-off views, which had not been built; all four were run again after
that.

The worst paths are still the sample inputs into their registers along the north strip
(``in_data[93]``), whose own driver takes the wire from the west edge. No fix for them
was tried in this run.

Left open and unchecked
-----------------------

- The top is not signed off. Its failing items stand in ``signoff/pending``, one row
  for each item. The routing, drc and lvs rows were split by item after the whole run,
  and those three checks run alone on the same layout (``--only routing,drc,lvs``) are
  open under them, with no row left over.
- The flat and route checks do not yet fail on a pending row whose item passes.
- No run holds a SAVED write that waits for the tap bank through a compute reset (R32
  of the design review).
- The order with the configuration reset first and ``rst_n`` high at power-up is not
  run from random starts.
- The tap control's read decodes (``read_pending``, ``read_live``) also load only while
  no request is seen. With the refusal, no access acts before they have loaded once
  with the request low, so they were left as they are, and no run at the ports can
  tell. This rests on reading the RTL.
