Reset runs and the bench on the final netlists
==============================================

We added reset_start to the bench and widened reset_both to every ``cfg_clk`` cycle of
a write (Verification, section Resets). On the RTL the sign-off bench passes all 12 of
its runs, reset_start from seed 1 among them. The runs now take 37.8 s together, against
34.7 s before, and the tile's bench passes its 14 items. Seeds 2 to 4 of reset_start
pass as well, in the coverage check, which now reaches 99.31% of lines and 98.31% of
branches (98.6% and 97.5% by the design's own bench alone).
The mutant check passes too (2,016 s on three cores): every run, the extra seeds
included, passes with no mutant on, and one survivor is left among the 30 mutants
drawn over all modules and two among the 20 in control logic.

A random start breaks the register port
---------------------------------------

Beyond the four registered seeds, reset_start was run from seeds 5 to 404 with the
bench's own Verilator build, and 18 of the 400 failed. They fall into three groups:

========================================================= ===================================
first mismatch                                            seeds
========================================================= ===================================
``cfg cycle 16 reg_ack: expected 1, got 0``               108, 125, 147, 158, 214, 216, 239,
                                                          244, 251, 265, 299, 316, 373, 393
``cfg cycle 26 reg_rdata: expected 0, got 10000``         77, 168, 252
``clk cycle 590 out_data word 16``                        97
========================================================= ===================================

``make check-reset-start`` repeats the run in the project's simulator. There seed 4
fails in the first way and seeds 1 to 3 and 5 to 10 pass. Its waveform shows the cause
of the first group. The bridge powers up in CANCELLING with ``request_level`` low, so
the ``clk`` side never raises ``seen``. In reset the bridge leaves CANCELLING only on
``seen``, so it stays there through the configuration reset and after it. The port
never acknowledges a request again, and only a power cycle that draws other values
clears it. A fix in the RTL would leave CANCELLING in reset when ``request_level`` is
already low. WAITING and ACKNOWLEDGED with the level low take the same path in reset.

The other two groups were not traced in a waveform. The RTL points to one cause. The
register file's selects, ``write_q`` and ``swap_command_q``, and the tap control's read
decodes, load only while ``request`` is low. When the bridge powers up with a request
level high, ``request`` can stay high through the whole compute reset, which lasts 4
``clk`` cycles, while the configuration reset has not yet acted. The first cycle after
the compute reset then acts on the power-up values of those flops, not on the held
request. This gives a swap that nobody asked for (STATUS reads swaps = 1) or writes
into PENDING words that the next swap makes live (the ``out_data`` mismatch).
Holding ``rst_n`` low until the configuration reset has ended would avoid this
second fault. The specification gives no such order today.

Both faults are in the frozen RTL and are listed in ``signoff/pending``. The bench's
four seeds pass and stay registered. ``make check-reset-start`` fails on seed 4, which
``signoff/pending`` lists as ``reset_start/seed4``, so the check runs in CI as a listed
miss: it fails on any seed that fails unlisted, and on a listed seed that passes.

The bridge's power-up states
----------------------------

A second waveform, of seed 95 in the project's simulator, showed one more state that no
reset leaves: CLOSING with the request level high. CLOSING waits for both levels from
the ``clk`` side to fall, which never happens while the level stays high. The bridge now
drops the level in CLOSING, and in reset leaves WAITING, ACKNOWLEDGED and CANCELLING
for CLOSING when the level is already low. No transfer reaches any of these states with
the level in the other value, so the change acts only on power-up states, and the
interface specification's outcomes of a reset in each cycle of a transfer stay as they
were. With it the sign-off command's function checks pass at the top (``make function-top``: bench, mutants and coverage), and so do the ten seeds of ``make check-reset-start``.

reset_start from seeds 1 to 404 in the project's simulator, before and after:

==================================================== ============ =========================
first mismatch                                       before       after
==================================================== ============ =========================
``cfg cycle 16 reg_ack: expected 1, got 0``          18 seeds     none
``cfg cycle 26 reg_rdata: expected 0, got 10000``    238          none
``clk cycle 590 out_data word 24``                   62           62
==================================================== ============ =========================

Seeds 4, 95, 98, 113, 128, 129, 141, 186, 189, 195, 210, 216, 254, 270, 276, 359, 382
and 397 failed the first way before. Seed 62 is the second fault, the register file's
power-up decodes, which stays open (``decode_power_up_xtc_top`` in ``signoff/pending``).
Seed 4, which failed before, is one of the ten seeds of ``make check-reset-start`` in CI,
so a return of the fault fails it. The pending row ``reset_start/seed4`` is removed.

Gapped valid and swap on both final netlists
--------------------------------------------

``make bench-final`` ran on the final netlists of commit 38bd300 (the top's
``xtc_top.v`` with the tile's ``xtc_tile.v`` in all eight instances), two threads:

======== ====== ======================================= =======
run      seed   result                                  minutes
======== ====== ======================================= =======
gaps     1      BENCH PASS                              about 5
gaps     2      BENCH PASS                              about 5
swap     1      BENCH PASS, swap_latency_cycles 0       about 3
swap     2      BENCH PASS, swap_latency_cycles 0       about 3
======== ====== ======================================= =======

All four took 17.4 minutes. A first try of swap from X in four states failed at once:

::

   ERROR: tb/xtc_tb.sv:387: cfg cycle 7 reg_ack: expected 0, got X

This is the bridge's unreset ``clk`` side again. In the netlist an unknown state
never resolves, where the RTL's ``case`` falls to its default. For that reason the
target starts from random values. The other runs (workload, the learning runs and the
reset runs) were not run on the linked netlists. The sign-off command's gate-level
check covers them on each level's final netlist alone.
