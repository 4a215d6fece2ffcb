Verification
============

The block is checked against a Python reference model that is bit exact and cycle exact
at the ports. The model simulates both clocks edge by edge, including the register
bridge, so it predicts every output in every cycle. It writes one folder of vectors for
each testbench run under ``tests/cases/``, and the testbench ``xtc_tb`` plays the
stimulus into the block and compares every output in every cycle. The model's generator
is ``model/make_cases.py``, and the vectors are committed with it (``make cases`` writes
them again, and CI checks that they are unchanged).

Clocks in simulation
--------------------

The model and the testbench use the same edges, chosen so that no edge of one clock
meets an edge of the other (the closest pair is 140 ps apart):

========== ============================== ======================================
clock      rising edge of cycle ``c``     inputs driven, outputs checked
========== ============================== ======================================
clk        ``320 + 640 c`` ps             ``640 + 640 c`` ps (falling edge)
cfg_clk    ``1100 + 4000 c`` ps           ``3100 + 4000 c`` ps (falling edge)
========== ============================== ======================================

The ``clk`` period comes from the ``+period_ns`` plusarg (0.64). Inputs of cycle 0 are
also applied at time 0.

Vector files
------------

Each run folder ``tests/cases/NAME/`` holds five text files. Lines starting with ``#``
are comments, and the first line of each file says that it is generated.

================ =====================================================================
file             contents
================ =====================================================================
``clk_in.txt``   ``CYCLE SIGNAL VALUE`` for rst_n, in_valid, in_data, fb_valid,
                 fb_data, rx_in; the value holds from that cycle until the next line
                 for the signal
``cfg_in.txt``   the same for cfg_rst_n, reg_req, reg_we, reg_addr, reg_wdata
``clk_out.txt``  expected out_valid, out_data, rx_out, in the same form
``cfg_out.txt``  expected reg_ack, reg_rdata
``run.txt``      ``KEY VALUE`` lines: ``clk_cycles``, ``cfg_cycles`` (the run length),
                 and keys that a run needs for its figures
================ =====================================================================

Lines are in cycle order. Values are hexadecimal without a prefix. An expected value of
``-`` means that the output is not compared from that cycle until its next line (for
example ``out_data`` before the first output vector after power-up). Every input is
given in cycle 0.

Runs
----

================ ========================================================================
run              what it covers
================ ========================================================================
workload         24 valid cycles in 25 with the loop running, random samples and
                 ``rx_in``; ``FIGURE subcarrier_gsps``, ``FIGURE latency_cycles``, and the
                 activity for power
swap             a register swap mid-stream with irregular gaps, and a swap back;
                 ``FIGURE swap_latency_cycles``
learn_k4         the loop on pair 0 at k = 4, loop delay 40 and FB_DELAY 38, automatic
                 swap, then the loop waits for the monitor on pair 1;
                 ``FIGURE lms_cycles_per_tap`` from PASS_CYCLES
learn_k15        a manual capture and fit of pair 2 at k = 15 with loop delay 100
fit_conflicts    capture, fit and load commands during a fit (refused), SAVED accesses
                 that wait for the gap, a swap and a capture read during a fit
registers        every register and window, reset values, field rules, write-1-to-clear,
                 unmapped addresses, load of the saved set, capture read-back; each
                 PENDING and LIVE word is read as a random value and as its complement
gaps             long gaps, valid in every cycle, single vectors, phase 0 across gaps,
                 random taps with the rounding ties and saturation, a set that reaches
                 chosen compressor and recode terms, and sets with large digits in
                 every tap
arm_phases       25 captures, one armed from each phase of the 25-cycle valid pattern,
                 each read back
reset_compute    ``rst_n`` alone at its minimum length in mid-traffic, in each ``clk``
                 cycle of a register write and around the action of a SAVED read,
                 during a capture and a fit, and around capture reads
reset_config     ``cfg_rst_n`` alone at its minimum length in each ``cfg_clk`` cycle of a
                 write and of a read, with the master dropping or holding ``reg_req``, a
                 write refused by a compute reset and one that acts just after it (both
                 cancelled), a request waiting on a fit, a write raised in the first
                 cycle outside the reset and a read raised in its last cycle
reset_both       both resets together at their minimum lengths from the power-up state,
                 in mid-traffic and in each ``cfg_clk`` cycle of a write with the master
                 dropping or holding ``reg_req``, and a read raised in the first cycle
                 outside them
reset_start      both resets from time 0 and from random register values (``rst_n`` low
                 for 6 cycles and ``cfg_rst_n`` for 3), the reset values of MONITOR,
                 STATUS, CTRL, FB_DELAY, CAP_INDEX and the PENDING and LIVE windows, then
                 each reset alone at its minimum length in mid-traffic with requests in
                 its last cycle and in the first cycle after it
reset_start_late ``rst_n`` low for 6 cycles from time 0 and ``cfg_rst_n`` low only after
                 the compute reset has ended (``cfg_clk`` cycles 2 to 4), from random
                 register values, and the same reset values
reset_first_read a read of ID raised in the first cycle outside a minimum-length
                 configuration reset, with the port idle before it
================ ========================================================================

Resets
------

The resets get the most runs, because a reset can land in any cycle of a transfer
between the clocks. The table gives the run that covers each case.

======================================================= =====================================
case                                                    run
======================================================= =====================================
``rst_n`` alone in mid-traffic                          reset_compute, reset_start
``cfg_rst_n`` alone in mid-traffic                      reset_config, reset_start
``rst_n`` in each ``clk`` cycle of a transfer           reset_compute (a write, and a SAVED
                                                        read around its action)
``cfg_rst_n`` in each ``cfg_clk`` cycle                 reset_config (a write and a read)
both in each ``cfg_clk`` cycle of a transfer            reset_both (a write)
a request refused in the last cycle of ``rst_n``        reset_compute, reset_config,
                                                        reset_start
an access in the first cycle after ``rst_n``            reset_compute, reset_config,
                                                        reset_start
a request raised in the last cycle of ``cfg_rst_n``     reset_config, reset_start
a request raised in the first cycle after ``cfg_rst_n`` reset_first_read, reset_config,
                                                        reset_both, reset_start
each reset alone at its minimum length                  reset_compute, reset_config,
                                                        reset_start, reset_first_read
both together at their minimum lengths                  reset_both, reset_start
``cfg_rst_n`` after ``rst_n`` at power-up               reset_start_late
a random start state                                    reset_start and reset_start_late,
                                                        from eight starts in the bench and
                                                        18 each in
                                                        ``make check-reset-start``
======================================================= =====================================

A request that reaches the register file while the compute domain is in reset is
refused. The master gets ``reg_ack`` with ``reg_rdata`` zero and nothing acts, so a
refused write leaves the register at its reset value, and a refused read of CTRL or
MONITOR returns 0 rather than the reset value. The runs place a compute reset so that
the request's synchronized level first rises either in the last cycle in reset, where
it is refused, or in the cycle after it, where it acts as usual.

The first cycle outside the configuration reset is two ``cfg_clk`` cycles after
``cfg_rst_n`` is first presented high. A request raised there is served, because
``reg_req`` was low in the last cycle in reset. A request raised one cycle earlier
counts as held through the reset and waits until the master drops ``reg_req``. In
reset_first_read, for example, ``cfg_rst_n`` is low in ``cfg_clk`` cycles 100 to 102,
the domain is in reset in cycles 102 to 104, and the read of ID raised in cycle 105 is
acknowledged in cycle 109 with 0x58544303 (T = 3). At power-up every run keeps
``reg_req`` low until the first cycle outside the first configuration reset, as the
interface specification requires, and the model stops with an error on a run that
raises it earlier.

Every other run starts from zeros in the RTL. reset_start and reset_start_late are run
from random values in every register and memory, with the simulator's random
initialization (Verilator's ``+verilator+rand+reset+2`` and a seed, given with the run's
plusargs). Seed 1 of reset_start is one of the bench's runs. An extra bench of the top's
sign-off configuration, which the mutant and coverage checks also run, holds seeds 2, 3,
4 and 77 of reset_start, seeds 1, 168 and 577 of reset_start_late, and reset_first_read.
The model starts the bridge idle, so these runs expect nothing that depends on the state
before the resets. ``make check-reset-start`` runs both power-up runs again in the
project's simulator, with the whole of ``xtc_top`` started from random values, for seeds
1 to 10, 62, 476, 522, 525, 626, 681, 833 and 960. It takes about a minute and a half
on six threads.

Seeds 77, 168 and 577 in Verilator, and the eight seeds above 10 in the project's
simulator, draw a start in which the bridge holds a request level high during the
compute reset. That request is refused, so nothing acts on the address and data that
the bridge powered up with. ``make check-reset-start-bad`` runs reset_start_late from
seed 62 on a bridge, register file and control that let such a request wait and act
after the reset (kept in ``tests/cases/reset_start_bad/``). The check must fail there
on a compared output.

Final netlists
--------------

The sign-off command's gate-level check runs every run on each level's synthesized and
final netlist, from three random starts and from all ones. At the top it takes the
tiles from their RTL, and at the tile level it puts the tile's netlist into the RTL
of the top, so no run has both final netlists together. ``make bench-final`` runs
gaps (gapped valid) and swap (a swap mid-stream) on the top's final netlist with the
tile's final netlist in all eight tile instances, with the cell models from the slow
corner's Liberty and no delays. The netlists are ``build/xtc_top/xtc_top.v`` and
``build/xtc_tile/xtc_tile.v`` unless ``BENCH_FINAL_TOP`` and ``BENCH_FINAL_TILE`` name
others.

Each run starts from random register values, with seeds 1 and 2. On the top's layout
of commit ``1da4b16``, whose ECO adds a buffer at 252 of the tiles' inputs, both runs
pass from both seeds, and the scan shift through all 62 chains passes on its final
netlists. A four-state run
from X cannot be used here, because the ``clk`` side of the register bridge is never
reset. Its levels stay unknown in the netlist, and ``reg_ack`` reads X from the second
cycle after the configuration reset ends.

Mutants
-------

The sign-off command's mutant check draws 30 mutants of the top's synthesized netlist
and 20 more in control logic, and the bench catches 28 and 18 of them. Each of the four
survivors was rebuilt as an RTL copy that matches the mutated net and run through the
bench runs that reach it, and each passed. None can show at the ports, as far as the
reasoning below goes. It is an analysis, not a proof.

================================================ ======================================
survivor                                         why no run at the ports sees it
================================================ ======================================
``~load_busy`` stuck at 1 in the sequencer's     CTRL.loop would have to be set while a
loop capture (6)                                 load is busy, and a load is refused
                                                 while loop is 1. Two register accesses
                                                 cannot act within the 16 cycles of a
                                                 load at T = 3.
``tap_load`` stuck at 1 (8)                      The live set changes only at the end
                                                 of a swap or reset cycle, and
                                                 ``tap_load`` is high in the cycle after
                                                 it, so the tiles reload the same value.
                                                 Only clock power differs.
the ``i = 0`` compare of ``update_tap``          At update step 0 the window still holds
inverted in the LMS engine (92)                  the operand taken at step 6, and other
                                                 cycles' values reach no accumulator.
                                                 The whole loop inverted fails learn_k4.
the enable of ``read_register`` inverted (97)    The flag that selects the register
                                                 value keeps the one formed in the
                                                 cycle before the action. It depends on
                                                 the decoded address and on whether the
                                                 capture SRAMs are free, and where that
                                                 differs the register value is zero, so
                                                 ``reg_rdata`` is the same.
================================================ ======================================
