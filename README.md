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

![routed top level](runs/xtc_top_final.png)

**Status: not signed off.** Both levels reach GDS. The tile's whole sign-off run was
OPEN with one rule pending (V1 corner spacing, 14 markers) on the layout of commit
`abf077b` (`runs/tile_signoff.rst`, recorded in `runs/signoff.csv`). The rail vias now
get M2 end caps in a stage after the ECO stage, and the sign-off's drc check reads no
marker on the rebuilt tile in three draws of windows, with slack, electrical, ir and lvs
passing again (run record "Tile V1 corner spacing"); the whole run has not been
repeated on it. The top routes to GDS with router markers left and its timing not
closed. Its layout of record is that of commit `de0be0f` (top flow of `87a89f5`, the
tile's DEF and GDS with the end caps of `5a075c0`), on which the sign-off command ran
its ir, slack, electrical and clocks checks (`runs/top_ports_and_repair.rst`); its last whole
sign-off run, on the layout of commit `38bd300`, is in `runs/top_signoff.rst`. RTL
freeze is declared at commit `bf315ec` (below). Tile figures come from the layout of
commit `abf077b`, top figures from the layout of commit `de0be0f`, unless a row says
otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput per subcarrier | at least 12 GS/s | 12.000 GS/s | testbench, workload run |
| input to output latency | at most 10 cycles | 6 cycles | testbench, workload run |
| swap to first affected vector | at most 4 cycles | 0 cycles | testbench, swap run |
| one LMS pass, per tap and path | at most 4,200 cycles | 4,096.7 cycles | testbench, PASS_CYCLES |
| outputs against the model | bit for bit | 16 of 16 bench items (top), 14 of 14 (tile); reset_start from random starts fails on seed 4 of 10 and on 18 of 400 more (open) | sign-off `bench`, `make check-reset-start` |
| outputs on both final netlists linked | bit for bit | gaps and swap pass from 2 random starts each (layout of commit `38bd300`; not run on `de0be0f`) | `make bench-final` |
| coverage, lines and branches | at least 90% | passes at both levels | sign-off `coverage` |
| mutants caught | 29 of 30, 18 of 20 control (top) | passes at both levels | sign-off `mutants` |
| setup slack at SS, tile | 0 | +7.7 ps (sign-off) | tile whole run |
| hold slack, tile | 0 | +8.2 ps (sign-off) | tile whole run |
| setup slack at SS, top | 0 | -305.4 ps (open; -583.7 on the layout of `38bd300`) | sign-off `slack` |
| hold slack, top | 0 | -147.5 ps (SS), -136.0 ps (FF), both modes (open; -38.8 on the layout of `38bd300`) | sign-off `slack` |
| flat timing, both levels' final netlists | 0 | setup -293.1 ps (SS), +0.4 ps (FF); hold -14.8 ps (FF) (open) | flat timing check |
| skew across the tiles and the top | at most 120 ps | 168.7 ps at SS, 157.9 at TT, 151.9 at FF (open; the live tap registers' gated branch) | skew check |
| port registers to their mean | within 32 ps | tile: 6.2 ps; top: 28.6 ps (sample inputs, FF) | skew check |
| router violations | 0 | tile 0; top 4,076 markers after the route stage, 7,410 in both reports (open) | route check |
| power, workload run at TT | reported | tile 18.5 mW, top 261.3 mW with its tiles | sign-off `power` |
| static IR drop, each level's share | at most 1.5% | tile 1.26%; top 1.12% VDD, 0.81% VSS | sign-off `ir` |
| SLVT share | at most 28% | tile 5.5%, top 6.3% (final) | SLVT check |
| utilization, tile | 68% | 68.4% placed, 70.8% final | floorplan and route checks |
| utilization, top | 62% | 50.4% at the floorplan, 64.6% placed, 67.1% final (open) | floorplan check |
| aspect of the die | about 1.25:1 | 306.84 x 222.21 um, 1.38:1 (open) | floorplan log |
| channels between tiles | at most 12 um | 2.16 um | floorplan check |
| scan chain length | at most 500 flops | 472 (top), all 62 chains shift on the final netlists | scan check |
| equivalence of the last netlists | proved | both levels, after the ECO stage | `make equiv-tile equiv-top`, sign-off `equiv` |
| placed cells | about 340,000 | 255,012 at TAPS = 3, the largest size (commit `7ec4153`) | 8 x 28,312 routed tile + 28,516 top |

## RTL freeze

The RTL is frozen from commit `bf315ec`. Its last changes came from the first layouts:
every register read completes in the cycle after its action (a one-cycle change at the
register port, in the specification and the model), and the tap control decodes its
writes, reads and the swap beside the tap sets (no change at the ports). Later RTL
changes need a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and plan (doc/), the reference model and its vectors, the
RTL of both levels at full size, the testbench (every run of the bench passes on the
RTL; reset_start and the wider reset_both have not yet run on the netlists through the
sign-off command), the mutant bars at both levels, constraints for both modes, the flow from
synthesis to GDS at both levels with scan, clock trees, routing, an ECO stage and
extraction, the tile's views for the top, the hand-off target (`make handoff`), the
tile's supply grid (drop 1.26%) and the top's (1.12% VDD, 0.81% VSS), the tile's V1
corner spacing (M2 end caps on the rail vias), equivalence of the netlists after the ECO
stage at both levels, the scan shift through every chain of both levels' final
netlists, the four-state reset check, the top's clock-domain crossings (sign-off
`crossings` passes), a buffer at every port of the top and at every tile output, the
hand-off view checks (`make check-views`; their results are in the integration notes),
the listing of timing exceptions on tap, valid and swap nets (none), and flat timing,
skew, SLVT and the scan shift through all 62 chains on the final layouts of commit
`de0be0f` (run; their misses are listed below).

Open, each in `signoff/pending` with its figure and cause:

- Top timing: setup at SS misses by 305.4 ps and hold by 147.5 ps (sign-off). The
  tiles' result outputs now keep strong buffers at their pins (the worst path of the
  layout before, 73 fF on a tile's own small buffer, is gone), and the ECO stage no
  longer loses setup. Hold repair after the tree stopped with its rows packed near the
  ports (1,083 delay cells against 3,329 on the run before the denser grid), and the
  ECO stage's repair refuses a route with 4,141 markers, so hold is worse than before.
  The live tap registers are clocked 219 ps after pass-through stage 2, which feeds
  their scan inputs. A trial that splits their clock gate along the strip took hold at
  the route stage to -39.1 ps (SS) for more router markers (6,030); it has not landed.
- Top routing: 4,076 router markers after the route stage, most in the north strip and
  at the tiles' north pins; shorts among them (253 in the GDS of the layout before).
  A second router pass and a repair on the global routes both made the count worse.
- Slew at 542 pins (SS) on long nets of the top's own logic and the tap bus, and the
  skew across the tiles and the top (168.7 ps at SS against 120), set by the live tap
  registers' late gated branch. The port groups now keep within 32 ps of their means
  but for two live tap registers (114.2 ps at SS in the sign-off's clocks check, which
  also finds 10 clock pins at 61.9 ps of slew at TT against 60).
- The register port after a random power-up, both faults of the frozen RTL: the bridge
  can start in a state that no reset leaves, so `reg_ack` never rises, and a compute
  reset that ends before the configuration reset can act on the register file's
  power-up decodes (`runs/reset_runs.rst`).
- The die's aspect (1.38:1); the top's placed and final utilization (64.6% and 67.1%).

The top's last whole run (layout of commit `38bd300`) ended FAIL, since the rows for
its layout checks were written while it ran; the lvs check alone, run again afterwards,
read its row as OPEN. On the layout of commit `de0be0f` only the ir, slack, electrical
and clocks checks have run, and the top's routing, drc and lvs rows still carry the
figures of the layout before.

`make signoff` therefore fails: the top's sign-off and the own skew and flat timing
checks fail on the final layouts.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the test plan (`verification.rst`) |
| `rtl/` | SystemVerilog, one module per file; `xtc_pkg.sv` holds `TAPS` |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | the Python reference model, its self-checks and the vector generator |
| `tests/cases/` | the testbench's vectors (generated by `model/make_cases.py`) and the own checks' bad inputs |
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
  and `gds-` with `tile` or `top`, and each is redone only when its inputs change.
- `make handoff` gathers the hand-off views of both levels (GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF under each corner's name and SDC) in `build/handoff/`.
  `make check-views` compares them with the final layouts and `make check-exceptions`
  lists the timing exceptions on the tap, valid and swap nets (each with a `-bad` twin);
  the integration notes give their results.
- `make signoff` rebuilds both levels to GDS and the views, runs the sign-off command in
  full on each and the project's own checks on the final layouts, and fails where one
  fails (`RECORD=--record` renews `runs/signoff.csv`).
- `make check-floorplan-tile`, `check-route-tile`, `check-scan-tile`, `check-skew-tile`,
  `check-slvt-tile` (and `-top`), `check-reset-x`, `check-flat`, `equiv-tile` and
  `equiv-top` are the project's own checks; each has a `-bad` twin that must fail.
  `own-checks-final` runs them on the final layouts.
- `make check-reset-start` runs reset_start on the RTL from ten random starts (a
  failing seed passes the check only where `signoff/pending` lists it as
  `reset_start/seedN`, and its `-bad` twin must fail on seed 4 without the list), and
  `make bench-final` runs gaps and swap on the top's final netlist with the tile's
  final netlist linked (`build/xtc_top/xtc_top.v`, `build/xtc_tile/xtc_tile.v`).
- `make cases` writes the vectors again from the model; `make check-cases` checks that
  the committed ones are what the model gives.
- `make function-top`, `make function-tile` run the sign-off command's function checks
  (lock, design, bench, mutants and coverage);
  `make early-tile`, `make early-top` its early checks on the placed layouts.

The test command, which CI runs, is:

    make ci
