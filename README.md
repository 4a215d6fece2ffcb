# Charoite-XTC

Charoite-XTC is the transmit inter-subcarrier crosstalk precompensator of a coherent
optical DSP, for ASAP7 at 1.5625 GHz (640 ps). Each cycle it takes a vector of 8 phases
of 4 subcarriers (8-bit I and Q), applies a direct complex FIR to each subcarrier and the
cross FIRs from its neighbours (the 2x2 MIMO of every adjacent pair, 3 taps a path), and
puts out a vector of the same format 6 cycles later. A learning loop captures one
pair's output and the monitor receiver's feedback, fits new taps by per-sample LMS and
swaps them in on a vector boundary. The block also carries the receive path's 512-bit
bus through three register stages. Eight identical hardened tiles (one output phase
each) stand in a row, with the top's feeders, collector, tap sets, learning loop,
register port and nine SRAMs around them.

![placed top level](runs/xtc_top_placed.png)

**Status: not signed off.** The tile is routed to GDS with its views, and its full
sign-off run passes 24 checks and fails ir, drc and record (see
`runs/tile_signoff.rst`). The top is placed and has its clock tree, but its detailed
route does not converge yet. The figures below come from commit `7ec4153` (a clean
clone run of the CI at that commit, and the tile's sign-off run), unless a row says
otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput per subcarrier | at least 12 GS/s | 12.000 GS/s | testbench, workload run |
| input to output latency | at most 10 cycles | 6 cycles | testbench, workload run |
| swap to first affected vector | at most 4 cycles | 0 cycles | testbench, swap run |
| one LMS pass, per tap and path | at most 4,200 cycles | 4,096.7 cycles | testbench, PASS_CYCLES |
| outputs against the model | bit for bit | 11 of 11 runs pass | sign-off `bench` check |
| coverage, lines and branches | at least 90% | 98.6% and 97.4% (top) | sign-off `coverage`, commit `4d34362` |
| mutants caught | 26 of 30, 14 of 20 control | tile 29 of 30; top 24 to 25 of 30 (open) | sign-off `mutants` |
| setup slack at SS, tile | 0 | +10.6 ps at sign-off (+3.2 ps in the flow) | runs/tile_signoff.rst |
| hold slack, tile | 0 | +9.6 ps at FF, +15.8 ps in shift | runs/tile_routing.rst |
| setup slack at SS, top | 0 | -154.2 ps placed, -130.8 ps after the tree (open) | runs/top_routing.rst |
| clock skew, tiles and top | at most 120 ps | tile 5 to 9 ps; top and tiles 51 to 56 ps (commit `4f181ee`) | skew check |
| port registers around their mean | within 32 ps | tile 4.5 ps; top 25.6 ps worst (commit `4f181ee`) | skew check |
| SLVT share | at most 28% | 6.1% tile, 8.1% top | SLVT check |
| utilization, tile | 68% | 68.9% placed, 71.4% routed | floorplan check |
| utilization, top | 62% | 61.5% placed | floorplan check |
| aspect of the die | about 1.25:1 | 1.46:1 (306.8 x 210.3 um, open) | placed DEF |
| channels between tiles | at most 12 um | 2.16 um | floorplan check |
| scan chain length | at most 500 flops | 455 (tile), 466 (top) | floorplan and scan checks |
| static IR drop, tile's share | at most 1.5% | 4.69% VDD, 2.35% VSS (open) | sign-off `ir`, runs/tile_signoff.rst |
| placed cells | about 340,000 | 255,012 at TAPS = 3, the largest size | 8 x 28,312 routed tile + 28,516 top |

## Closed and open

Closed: the specification and plan (doc/), the reference model and its vectors, the
RTL of both levels at full size, the testbench (all runs pass on the RTL and on the
tile's netlists), constraints for both modes, synthesis and placement of both levels
with scan, the tile's clock tree, routing, ECO stage, GDS and views, the floorplan,
route, scan-shift, four-state reset, skew and SLVT checks, and equivalence of the placed
netlists at both levels.

Open:

- Top timing. The register file's read multiplexer reaches the bridge's read hold
  across the east region in one cycle and misses by 154 ps at placement. The RTL change
  that follows is a register stage on plain reads, so that they complete in the cycle
  after their action as SAVED reads do (a change of one cycle at the register port,
  which the interface specification and the model must take too).
- Top routing. Detailed routing stalls at the die's north and south edges between the
  port nets and the pass-through bands, and the die is 1.46:1 against 1.25:1.
- The top's mutant bar (25 of 30), the tile's IR drop and DRC items of its sign-off,
  equivalence of the routed tile by the project's own check (the sign-off command's
  passes), flat timing on routed parasitics, power and IR at the top, the hand-off views
  of the block, and the full sign-off at the top. RTL freeze is not declared.

Each miss stands in `signoff/pending` with its figure and cause.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the test plan (`verification.rst`) |
| `rtl/` | SystemVerilog, one module per file; `xtc_pkg.sv` holds `TAPS` |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | the Python reference model, its self-checks and the vector generator |
| `tests/cases/` | the testbench's vectors (generated by `model/make_cases.py`) and the floorplan check's bad input |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout scripts and settings, by stage and level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions; see `tools/README.rst` |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst`, OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). Keep `build/` as a link to a folder outside the checkout if results
should survive a new clone.

- `make` builds both levels from synthesis to GDS (`gds-tile`, `gds-top`), with the
  tile's views; the stages are `synth-`, `place-`, `cts-`, `route-`, `eco-`, `final-`
  and `gds-` with `tile` or `top`, and each is redone only when its inputs change. The
  top's route stage does not complete yet.
- `make check-floorplan-tile`, `check-route-tile`, `check-scan-tile`, `check-skew-tile`,
  `check-slvt-tile` (and `-top`), `check-reset-x`, `check-flat`, `equiv-tile` and
  `equiv-top` are the project's own checks; each has a `-bad` twin that must fail.
- `make cases` writes the vectors again from the model; `make check-cases` checks that
  the committed ones are what the model gives.
- `make function-top`, `make function-tile` run the sign-off command's function checks;
  `make early-tile`, `make early-top` its early checks on the placed layouts.

The test command, which CI runs, is:

    make ci
