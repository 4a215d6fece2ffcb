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

**Status: the tile is signed off; the top is not.** Release 1.0 (tag `v1.0`, commit
`ff7cc99`) was built with `make signoff RELEASE=--release` from a clean checkout: the
sign-off command's release run gives SIGNOFF PASS at `xtc_tile` and SIGNOFF FAIL
at `xtc_top` (run record "Release 1.0"). The top's layout of record is now that of
commit `1da4b16`: the route stage of commit `fbdeece` (laid out again from synthesis
with its strips sized for the placed design and hold repaired once more on the global
routes; run record "Top laid out again: strips sized for the placed design, and an ECO
routed afresh"), and an ECO of hold that routes the design afresh. In that route the
nets into the tiles' tap pins are free of the route stage's layer range (run record
"Top's views with the constraints' driver, and drc: trials, and an ECO route with the
tap nets free"), the tiles' own metal in their pin holes is blocked for the detailed
route (run record "Metal spacing over the whole top, and the tiles' metal in their pin
holes"), the input nets of 100 um or more are held near their span on M4 to M7, and
the global route has less capacity over the tiles' north pins and at the mouth of the
passage under the west SRAM column (run record "Top ECO: the tiles' north pins, the
passage mouth and the long input nets"). The sign-off command ran in full with
`--record` on the tile at commit `1da4b16` (SIGNOFF PASS, 27 checks; the tile's layout
is unchanged since commit `7db6870`) and on the top at commit `e38e72d` (SIGNOFF OPEN:
24 checks passed, and routing, drc, lvs, slack and electrical are open, each failing
item under its own row in `signoff/pending`). The own checks ran on the final layouts
of `1da4b16`. `runs/signoff.csv` holds the figures of these runs. Tile figures come
from the release run and the run at `1da4b16`, top figures from the run at `e38e72d`,
unless a row says otherwise. RTL freeze is declared at commit `bf315ec` (below).

The sign-off drc check reads a sample of each level's windows of 10 um, and its deck's
M1 to M3 spacing rules let some gaps at short edges pass. The project's metal spacing
check (`make check-spacing-tile`, `check-spacing-top`) measures M1 to M7 over the
whole GDS and stands in for metal spacing; both levels carry a `tool:` row for it in
`signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| throughput per subcarrier | at least 12 GS/s | 12.000 GS/s | testbench, workload run |
| input to output latency | at most 10 cycles | 6 cycles | testbench, workload run |
| swap to first affected vector | at most 4 cycles | 0 cycles | testbench, swap run |
| one LMS pass, per tap and path | at most 4,200 cycles | 4,096.7 cycles | testbench, PASS_CYCLES |
| outputs against the model | bit for bit | 16 of 16 bench items (top), 14 of 14 (tile); reset_start and reset_start_late pass from 18 random starts each, 8 of them starts that failed before the bridge's fixes | sign-off `bench`, `make check-reset-start` |
| outputs on both final netlists linked | bit for bit | gaps and swap pass from 2 random starts each | `make bench-final` |
| coverage, lines and branches | at least 90% | passes at both levels | sign-off `coverage` |
| mutants caught | 28 of 30, 18 of 20 control (top) | passes at both levels | sign-off `mutants` |
| setup slack at SS, tile | 0 | +7.7 ps (sign-off) | tile release run |
| hold slack, tile | 0 | +8.2 ps (sign-off) | tile release run |
| setup slack at SS, top | 0 | -38.3 ps, 23 ends (TNS -0.24 ns); passes at TT and FF, outputs pass (open) | sign-off `slack` |
| hold slack, top | 0 | passes at SS, TT and FF, in both modes | sign-off `slack` |
| flat timing, both levels' final netlists, clocks propagated | 0 | setup -75.4 ps (SS), passes at FF; hold -29.9 ps at SS in both modes, at the output ports, passes at FF (open) | flat timing check |
| skew across the tiles and the top | at most 120 ps | 64.1 ps at SS, 38.2 at TT, 34.3 at FF | skew check |
| port registers to their mean | within 32 ps | tile: 6.2 ps; top: all groups within, 19.6 ps at most (sign-off), 19.4 ps at most at SS (skew check) | sign-off `clocks`, skew check |
| router violations | 0 | tile 0; top 1,324 markers after the route stage and 1,279 after the ECO, 2,653 in both reports (open) | route check |
| metal spacing, whole GDS | no gap under the rules | tile none; top 2 gaps at the router's markers: M2 1 (26 nm) and M4 1 (32 nm) (open) | metal spacing check |
| power, workload run at TT | reported | tile 18.5 mW, top 259.1 mW with its tiles | sign-off `power` |
| static IR drop, each level's share | at most 1.5% | tile 1.26%; top 1.36% VDD, 1.42% VSS | sign-off `ir` |
| SLVT share | at most 28% | tile 5.5%, top 6.1% (final) | SLVT check |
| utilization, tile | 68% | 68.4% placed, 70.8% final | floorplan and route checks |
| utilization, top | 62% | 47.3% at the floorplan, 61.9% placed, 70.3% final (open) | floorplan and route checks |
| aspect of the die | about 1.25:1 | 307.71 x 223.56 um, 1.376:1 (open) | floorplan log |
| channels between tiles | at most 12 um | 2.27 um | floorplan check |
| scan chain length | at most 500 flops | 472 (top), all 62 chains shift on the final netlists | scan check |
| equivalence of the last netlists | proved | both levels, after the ECO stage | `make equiv-tile equiv-top`, sign-off `equiv` |
| placed cells | about 340,000 | 255,012 at TAPS = 3, the largest size (commit `7ec4153`) | 8 x 28,312 routed tile + 28,516 top |

## RTL freeze

The RTL is frozen from commit `bf315ec`. Its last changes came from the first layouts:
every register read completes in the cycle after its action (a one-cycle change at the
register port, in the specification and the model), and the tap control decodes its
writes, reads and the swap beside the tap sets (no change at the ports). Later RTL
changes need a reason from a report, a review or a failing test. Two have come since,
both in the register bridge. It leaves every power-up state on a reset, after
reset_start from random starts failed on 18 of 404 seeds (run record "Reset runs").
It serves a request raised in the first cycle outside a configuration reset, and it
refuses a request that it sees in the compute reset, so that a request level that
powers up high never acts, in either order of the two resets (run record "Register
bridge after resets, and the top laid out again").

## Closed and open

Closed: the specification and plan (doc/), the reference model and its vectors, the
RTL of both levels at full size, the testbench, the mutant bars at both levels,
constraints for both modes, the flow from synthesis to GDS at both levels with scan,
clock trees, routing, an ECO stage and extraction, the tile's sign-off (SIGNOFF PASS in
the release run), the tile's views for the top, the hand-off target (`make handoff`),
the tile's supply grid (sign-off `ir` passes), equivalence of the netlists after
the ECO stage at both levels, the scan shift through every chain of both levels' final
netlists, the four-state reset check, the top's clock-domain crossings, a buffer at every
port of the top and at every tile output, the hand-off view checks (`make check-views`;
their results are in the integration notes), the listing of timing exceptions on tap,
valid and swap nets (none), the top's track budget (`make track-budget`, in the plan),
the register bridge's power-up states and its first request after each reset, the
shift constraints of chain 48's ports on `cfg_clk`, the tile pitch on the top's routing
grid, the skew across the tiles and the top, the top's static drop (sign-off `ir`
passes), the top's clocks (port groups within 32 ps of their mean, clock slew;
sign-off `clocks` passes), the top's placed utilization (61.9%), its capacitance
limits and its hold at every corner, hand-off abstracts that keep each level's own
metal inside their pin holes, and the top's spacing to the tiles' metal beside their
pins (the ECO's detailed route keeps it).

Open, each failing item in `signoff/pending` with its figure and cause:

- Top timing: setup at SS misses by 38.3 ps (23 ends, `in_data[339]` into its sample
  register first; sign-off). Flat timing with propagated clocks reads setup -75.4 ps
  at SS, and hold -29.9 ps at SS at the output ports, whose budgets there count from a
  mean clock arrival that takes in the tiles' registers.
- Top routing: 1,324 router markers after the route stage and 1,279 after the ECO;
  about 1,265 lie at the SRAMs' M4 pins (spacing to the abstract's obstruction between
  the pin holes, and the macros' own supply stripes beside their pins; R11 of the
  design review), and 18 elsewhere, in the north strip, over tile 1 near its south
  edge, in the lane and in the south strip; 10 shorts in the GDS. The routing check
  fails 10 rules and its shorts item.
- Metal spacing over the whole GDS (own check): the top has 2 gaps at the router's
  markers, an M2 tip gap of 26 nm in the north strip and an M4 gap of 32 nm beside the
  east SRAM column's pins.
- Sign-off's drc check reads a sample of the die, and its deck lets some gaps at short
  edges pass (`tool:` rows for both levels); the own spacing check stands in for
  metal spacing alone.
- Slew at 262 pins (SS) on long nets of the top's own logic, the tiles' result nets and
  the nets into the ECO's buffers at the tiles' inputs.
- The die's aspect (1.376:1); the top's final utilization (70.3%).
- The top's drc check, on the 143 windows of the die that the deck drew, fails M4
  spacing (M4.S.2) with 2 markers beside the east SRAM column's pins, the router's
  marker there.
- The top's views with the constraints' driver on the inputs differ from the final
  layout by up to 31.5 ps on setup and 29.3 ps on hold (`scan_in[30]` at SS, 144 and
  190 inputs beyond the 10 ps margin), since a view lumps the long net from an input
  pin to its buffer into the pin's capacitance (integration notes, section Checks of
  the views).
- Two mutant survivors among 30 and two among the 20 in control logic (sign-off
  `mutants` passes its bars). By analysis and runs of matching RTL copies, none of the
  four can show at the ports (test plan, section Mutants); that is not a proof.

The ECO stage keeps two branches that the top's present layout does not take, each
chosen in a level's settings: the layout tool's repair of routed designs, which the
top's ECO took up to the layout of commit `abc8a39`, and a route of the touched nets
alone, which it took on the layout of commit `615d090` (run record "Top laid out
again: strips sized for the placed design, and an ECO routed afresh").

`make signoff` therefore fails: the top's sign-off stays open, and the own view check
fails on the final layouts (the inputs' differences with the constraints' driver, and
the tile's GDS 23 nm past its outline, both listed).

## Release 1.0

Release 1.0 is commit `ff7cc99`, tagged `v1.0`, built from a clean checkout with
`make signoff RELEASE=--release` (run record "Release 1.0").

- Signed off: `xtc_tile`, SIGNOFF PASS with every check under the release bars (setup
  +7.7 ps, hold +8.2 ps, drc, lvs, ir 1.26%, 18.5 mW). Its GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and SDC come from `make handoff`.
- Not signed off: `xtc_top`, SIGNOFF FAIL on routing, drc, lvs, slack, clocks,
  electrical and record, with the layout of commit `de0be0f`. Setup misses by 305.4 ps
  and hold by 147.5 ps over 1,293 ends at SS, 196 router shorts stand in the GDS, and
  the drc check fails 12 of 15 rules: the router's markers at the tiles' south pins, and
  the top grid's stacked vias from M5 to M8 (M6 pads over 640 nm, 891; M7 and M6 cut
  arrays, 125) and its rail vias (V1.S.3, 133). Slew is over at 542 pins, the skew
  across tiles and top is 168.7 ps and two port registers stand 114.2 ps off their mean.
  The record check fails because `runs/signoff.csv` still holds the figures of the
  layout of commit `38bd300`.
- The register port's power-up faults (the bridge could start in a state that no reset
  leaves, and a request level that powered up high could act after the compute reset)
  and its first request after a configuration reset are in this release and fixed
  after it.
- The own checks of the release's final layouts pass but for the skew (168.7 ps) and
  the views (the tile's GDS 23 nm past its outline, and the inputs' differences with
  the constraints' driver), both listed; `make signoff` therefore ended with exit 2.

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
  fails. `RECORD=--record` renews `runs/signoff.csv`, and `RELEASE=--release` applies the
  release bars, which compare the figures with that record; the two go in separate runs.
- `make check-floorplan-tile`, `check-route-tile`, `check-scan-tile`, `check-skew-tile`,
  `check-slvt-tile`, `check-spacing-tile` (and `-top`), `check-reset-x`, `check-flat`,
  `equiv-tile` and `equiv-top` are the project's own checks; each has a `-bad` twin
  that must fail. The spacing check measures M1 to M7 over a level's whole GDS by the
  design rule manual's spacing rules, at every edge length.
  `own-checks-final` runs them on the final layouts, the flat check with the clocks
  propagated. The route check also holds every scan port to its chain's clock in shift
  (`check-route-scan-bad` must fail on the shift constraints from before chain 48's
  ports moved to `cfg_clk`). The flat and route checks take only pending rows that name
  one item each.
- `make check-reset-start` runs reset_start and reset_start_late on the RTL from 18
  random starts each (its `-bad` twin runs the bridge, register file and control of
  commit `1fc8337`, kept in `tests/cases/reset_start_bad/`, and must fail), and
  `make bench-final` runs gaps and swap on the top's final netlist with the tile's
  final netlist linked (`build/xtc_top/xtc_top.v`, `build/xtc_tile/xtc_tile.v`).
- `make track-budget` counts the routing tracks of each region and layer of the top
  against the nets that cross them, on its routed DEF (`DEF=`), and `make pin-order`
  the bit order of the buses along the edges; both tables stand in the plan.
- `make cases` writes the vectors again from the model; `make check-cases` checks that
  the committed ones are what the model gives.
- `make function-top`, `make function-tile` run the sign-off command's function checks
  (lock, design, bench, mutants and coverage);
  `make early-tile`, `make early-top` its early checks on the placed layouts.

The test command, which CI runs, is:

    make ci
