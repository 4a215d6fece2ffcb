# Own checks of the placed levels

OWN := $(BUILD)/ownchecks

# The levels' databases are read under their full paths, which no flow rule
# names, so that these checks never rebuild a stage of the flow.
FLOW_OUT := $(abspath $(BUILD))

$(OWN)/%/placed.v: $(FLOW_OUT)/%/placed.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/netlist.log,$(call layout_env,$*) STAGE=placed NETLIST=$@ $(LAYOUT) checks/write_netlist.tcl)

$(OWN)/%/final.v: $(FLOW_OUT)/%/final.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/netlist_final.log,$(call layout_env,$*) STAGE=final NETLIST=$@ $(LAYOUT) checks/write_netlist.tcl)

# clock skew and port-group skew after the tree, at every corner
SKEW_CORNERS := SS TT FF
SKEW_DB_xtc_tile ?= $(FLOW_OUT)/xtc_tile/cts.odb
SKEW_DB_xtc_top ?= $(FLOW_OUT)/xtc_top/cts.odb
SKEW_SPEF_xtc_tile ?=
SKEW_SPEF_xtc_top ?=
skew_blocks_xtc_tile =
skew_blocks_xtc_top = BLOCK_LATENCY=$(OWN)/skew_xtc_tile/latency_$$corner.txt

# $(call skew_runs,LEVEL,ENVIRONMENT,FOLDER): one session a corner, failing if any fails
skew_runs = mkdir -p $(3); status=0; for corner in $(SKEW_CORNERS); do \
  log=$(3)/skew_$$corner.log; \
  $(call layout_env,$(1)) CORNER=$$corner $(2) LATENCY_OUT=$(3)/latency_$$corner.txt \
    $(LAYOUT) checks/clock_skew.tcl > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|SKEW|note)' $$log; grep -q '^SKEW PASS' $$log || status=1; \
  done; test $$status = 0

# The top reads the tile's latency files, so the tile runs first.
check-skew-%:
	@$(call skew_runs,xtc_$*,SKEW_DB=$(SKEW_DB_xtc_$*) SKEW_SDC=constraints/xtc_$*.func.sdc \
	  SPEF=$(SKEW_SPEF_xtc_$*) $(skew_blocks_xtc_$*),$(OWN)/skew_xtc_$*)

check-skew-bad:
	@! { $(call skew_runs,xtc_tile,SKEW_TOP=skew_bad SKEW_DB=tests/cases/skew_bad/skew_bad.v \
	  SKEW_SDC=tests/cases/skew_bad/skew_bad.sdc PORT_GROUPS=tests/cases/skew_bad/port_groups.tcl,$(OWN)/skew_bad); }

# cell models from the slow corner's Liberty, for the netlist simulations
CELL_MODELS := $(OWN)/cells.v
SCAN_MODELS = $(CELL_MODELS) checks/physical_cells.v sim/cells/ICGx1_ASAP7_75t_L.sv
SRAM_MODELS = sim/macros/fakeram_256x64.sv sim/macros/fakeram7_128x64.sv

$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	$(call run,$(OWN)/cell_models.log,CELL_MODELS=$@ yosys -q -c checks/cell_models.tcl)

.PHONY: check-scan-tile check-scan-top check-scan-bad check-reset-x check-reset-bad \
        check-skew-bad check-slvt-tile check-slvt-top check-slvt-bad check-flat check-flat-bad own-checks

# scan shift through every chain, the top with its tiles' netlists linked
check-scan-tile: $(OWN)/xtc_tile/placed.v $(CELL_MODELS)
	SIMULATION="$(SIMULATION)" python3 checks/scan_shift.py --netlist $< --flow-log $(FLOW_OUT)/xtc_tile/place.log \
	  $(addprefix --model ,$(SCAN_MODELS)) --out $(OWN)/scan_xtc_tile

check-scan-top: $(OWN)/xtc_top/placed.v $(OWN)/xtc_tile/placed.v $(CELL_MODELS)
	SIMULATION="$(SIMULATION)" python3 checks/scan_shift.py --netlist $< --block $(OWN)/xtc_tile/placed.v \
	  --flow-log $(FLOW_OUT)/xtc_top/place.log $(addprefix --model ,$(SCAN_MODELS) $(SRAM_MODELS)) --out $(OWN)/scan_xtc_top

check-scan-bad: $(CELL_MODELS)
	! SIMULATION="$(SIMULATION)" python3 checks/scan_shift.py --netlist tests/cases/scan_bad/scan_bad.v \
	  $(addprefix --model ,$(SCAN_MODELS)) --out $(OWN)/scan_bad

# control outputs after both resets from an all-X start
check-reset-x:
	SIMULATION="$(SIMULATION)" python3 checks/reset_x.py --design design.json \
	  $(addprefix --model ,sim/cells/ICGx1_ASAP7_75t_L.sv $(SRAM_MODELS)) --out $(OWN)/reset_x

check-reset-bad:
	! SIMULATION="$(SIMULATION)" python3 checks/reset_x.py --rtl tests/cases/reset_bad/reset_bad.sv --dut reset_bad \
	  --out $(OWN)/reset_bad

# The bench's gapped-valid and swap runs on the final netlists of both levels, the top
# with every tile instance taken from the tile's own netlist. Each run starts from
# random register values, because the clk side of the register bridge has no reset
# and stays unknown in a four-state run (reg_ack reads X after the first reset).
BENCH_FINAL_RUNS := gaps swap
BENCH_FINAL_SEEDS := 1 2
BENCH_FINAL_TOP ?= $(FLOW_OUT)/xtc_top/xtc_top.v
BENCH_FINAL_TILE ?= $(FLOW_OUT)/xtc_tile/xtc_tile.v
BENCH_FINAL_FILES = $(SCAN_MODELS) $(SRAM_MODELS) rtl/xtc_pkg.sv $(BENCH_FINAL_TILE) $(BENCH_FINAL_TOP) tb/xtc_tb.sv

.PHONY: bench-final
bench-final: $(CELL_MODELS) $(BENCH_FINAL_TOP) $(BENCH_FINAL_TILE)
	@mkdir -p $(OWN)/bench_final; status=0; \
	for run in $(BENCH_FINAL_RUNS); do for seed in $(BENCH_FINAL_SEEDS); do \
	  log=$(OWN)/bench_final/$$run.seed$$seed.log; \
	  $(SIMULATION) $(SIMULATION_THREADS) $(call random_start,$$seed,xtc_top) --timescale 1ns/1ps \
	    $(BENCH_FINAL_FILES) --top xtc_tb +test=$$run +period_ns=0.64 > $$log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  echo "$$run, seed $$seed: $$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')"; \
	done; done; test $$status = 0

# The power-up runs on the RTL from random register values, over a fixed set of seeds
RESET_START_RUNS := reset_start reset_start_late
RESET_START_SEEDS := 1 2 3 4 5 6 7 8 9 10 62 476 522 525 626 681 833 960
RESET_START_FILES = sim/cells/ICGx1_ASAP7_75t_L.sv $(SRAM_MODELS) rtl/xtc_pkg.sv \
                    $(filter-out rtl/xtc_pkg.sv,$(sort $(TILE_RTL) $(TOP_RTL))) tb/xtc_tb.sv

# The bridge, register file and control of commit 1fc8337, which let a request level that
# powers up high act after the compute reset. The seed draws such a start.
RESET_START_BAD := tests/cases/reset_start_bad
RESET_START_BAD_SEED := 62
RESET_START_BAD_FILES = $(foreach file,$(RESET_START_FILES),$(or $(wildcard $(RESET_START_BAD)/$(notdir $(file))),$(file)))

.PHONY: check-reset-start check-reset-start-bad

# $(call reset_start_runs,FILES,RUNS,SEEDS,FOLDER): every run from every seed, failing if any fails
reset_start_runs = mkdir -p $(4); status=0; for run in $(2); do for seed in $(3); do \
  log=$(4)/$$run.seed$$seed.log; \
  $(SIMULATION) $(SIMULATION_THREADS) $(call random_start,$$seed,xtc_top) $(1) \
    --top xtc_tb +test=$$run +period_ns=0.64 > $$log 2>&1 || status=1; \
  grep -q '^BENCH PASS' $$log || status=1; \
  echo "$$run, seed $$seed: $$(grep -m1 -oE 'BENCH (PASS|FAIL)|(clk|cfg) cycle .*' $$log)"; \
  done; done; test $$status = 0

check-reset-start:
	@$(call reset_start_runs,$(RESET_START_FILES),$(RESET_START_RUNS),$(RESET_START_SEEDS),$(OWN)/reset_start)

# The bad RTL must fail on a compared output, not on its build.
check-reset-start-bad:
	@! { $(call reset_start_runs,$(RESET_START_BAD_FILES),reset_start_late,$(RESET_START_BAD_SEED),$(OWN)/reset_start_bad); }
	@grep -qE '(clk|cfg) cycle [0-9]+ [a-z_]+.*expected' $(OWN)/reset_start_bad/reset_start_late.seed$(RESET_START_BAD_SEED).log

# SLVT share of the placed cells
check-slvt-tile:
	python3 checks/slvt_share.py $(FLOW_OUT)/xtc_tile/placed.def

check-slvt-top:
	python3 checks/slvt_share.py $(FLOW_OUT)/xtc_top/placed.def

check-slvt-bad:
	! python3 checks/slvt_share.py tests/cases/slvt_bad.v

# Flat timing links every tile instance from the tile's own netlist. Until the
# routed parasitics exist, each level's are estimated from its placement.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_SPEF_xtc_top ?= $(OWN)/xtc_top/estimated.spef
FLAT_SPEF_xtc_tile ?= $(OWN)/xtc_tile/estimated.spef
PENDING ?= signoff/pending

$(OWN)/%/estimated.spef: $(FLOW_OUT)/%/placed.odb checks/estimate_spef.tcl
	@mkdir -p $(@D)
	$(call run,$(@D)/spef.log,$(call layout_env,$*) SPEF_OUT=$@ $(LAYOUT) checks/estimate_spef.tcl)

# $(call flat_runs,TOP,ENVIRONMENT,FOLDER): one session a mode and corner, failing if any fails
flat_runs = mkdir -p $(3); status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
  log=$(3)/$${mode}_$$corner.log; \
  CORNER=$$corner MODE=$$mode FLAT_TOP=$(1) PENDING=$(PENDING) $(2) $(LAYOUT) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|FLAT|note)' $$log; grep -q '^FLAT PASS' $$log || status=1; \
  done; done; test $$status = 0

check-flat: $(OWN)/xtc_top/placed.v $(OWN)/xtc_tile/placed.v $(FLAT_SPEF_xtc_top) $(FLAT_SPEF_xtc_tile)
	@$(call flat_runs,xtc_top,FLAT_MACRO_LIBS="$(SRAM_LIBS)" FLAT_BLOCKS=$(OWN)/xtc_tile/placed.v \
	  FLAT_NETLIST=$(OWN)/xtc_top/placed.v FLAT_SDC=constraints/xtc_top.$$mode.sdc FLAT_SPEF=$(FLAT_SPEF_xtc_top) \
	  FLAT_BLOCK_SPEF="u_tile* $(FLAT_SPEF_xtc_tile)",$(OWN)/flat)

# Final layouts have their clock trees, so their sessions propagate the clocks.
FLAT_FINAL_CLOCKS := CLOCKS_PROPAGATED=1

# $(call flat_expect,PATTERN,LOGS): fails unless some log has a line that matches
flat_expect = grep -qE $(1) $(2) || { echo "expected $(1) in $(2)"; exit 1; }

# The check must fail on a path far over the period and on a wildcard pending
# key, which would cover the case's hold misses, and let an exact key hold its
# item. On a final layout's sessions it must also fail on hold into a register
# clocked through a chain of buffers, which passes with ideal clocks.
check-flat-bad:
	@! { $(call flat_runs,flat_bad,FLAT_MACRO_LIBS= FLAT_BLOCKS= FLAT_NETLIST=tests/cases/flat_bad/flat_bad.v \
	  FLAT_SDC=tests/cases/flat_bad/flat_bad.sdc FLAT_SPEF= FLAT_BLOCK_SPEF= PENDING=tests/cases/flat_bad/pending,$(OWN)/flat_bad); }
	@$(call flat_expect,'^FAIL setup/func/SS: ',$(OWN)/flat_bad/func_SS.log)
	@$(call flat_expect,'^FAIL pending: flat_timing/flat_bad/hold/\* ',$(OWN)/flat_bad/func_SS.log)
	@$(call flat_expect,'^FAIL hold/func/SS: ',$(OWN)/flat_bad/func_SS.log)
	@$(call flat_expect,'^PASS hold/shift/FF: .* pending$$',$(OWN)/flat_bad/shift_FF.log)
	@! { $(call flat_runs,flat_clock_bad,$(FLAT_FINAL_CLOCKS) FLAT_MACRO_LIBS= FLAT_BLOCKS= \
	  FLAT_NETLIST=tests/cases/flat_clock_bad/flat_clock_bad.v FLAT_SDC=tests/cases/flat_clock_bad/flat_clock_bad.sdc \
	  FLAT_SPEF= FLAT_BLOCK_SPEF= PENDING=/dev/null,$(OWN)/flat_clock_bad); }
	@for log in $(OWN)/flat_clock_bad/*.log; do $(call flat_expect,'^FAIL hold/',$$log); done

own-checks: check-scan-tile check-scan-top check-reset-x check-slvt-tile check-slvt-top check-flat

# The same checks on the final layouts, with their extracted parasitics
.PHONY: check-scan-final check-slvt-final check-skew-final check-flat-final own-checks-final

check-scan-final: $(OWN)/xtc_top/final.v $(OWN)/xtc_tile/final.v $(CELL_MODELS)
	SIMULATION="$(SIMULATION)" python3 checks/scan_shift.py --netlist $(OWN)/xtc_tile/final.v \
	  --flow-log $(FLOW_OUT)/xtc_tile/place.log $(addprefix --model ,$(SCAN_MODELS)) --out $(OWN)/scan_final_xtc_tile
	SIMULATION="$(SIMULATION)" python3 checks/scan_shift.py --netlist $(OWN)/xtc_top/final.v \
	  --block $(OWN)/xtc_tile/final.v --flow-log $(FLOW_OUT)/xtc_top/place.log \
	  $(addprefix --model ,$(SCAN_MODELS) $(SRAM_MODELS)) --out $(OWN)/scan_final_xtc_top

check-slvt-final:
	python3 checks/slvt_share.py $(FLOW_OUT)/xtc_tile/final.def
	python3 checks/slvt_share.py $(FLOW_OUT)/xtc_top/final.def

check-skew-final:
	$(MAKE) check-skew-tile SKEW_DB_xtc_tile=$(FLOW_OUT)/xtc_tile/final.odb SKEW_SPEF_xtc_tile=$(FLOW_OUT)/xtc_tile/final.spef
	$(MAKE) check-skew-top SKEW_DB_xtc_top=$(FLOW_OUT)/xtc_top/final.odb SKEW_SPEF_xtc_top=$(FLOW_OUT)/xtc_top/final.spef

check-flat-final: $(OWN)/xtc_top/final.v $(OWN)/xtc_tile/final.v
	@$(call flat_runs,xtc_top,$(FLAT_FINAL_CLOCKS) FLAT_MACRO_LIBS="$(SRAM_LIBS)" FLAT_BLOCKS=$(OWN)/xtc_tile/final.v \
	  FLAT_NETLIST=$(OWN)/xtc_top/final.v FLAT_SDC=constraints/xtc_top.$$mode.sdc \
	  FLAT_SPEF=$(FLOW_OUT)/xtc_top/final.spef \
	  FLAT_BLOCK_SPEF="u_tile* $(FLOW_OUT)/xtc_tile/final.spef",$(OWN)/flat_final)

# Spacing of the routing metals over each level's whole GDS, at every edge
# length. Sign-off's deck reads a sample of a large die's windows, and its M1
# to M3 rules pass a gap under 18 nm where one edge is 36 nm or shorter.
SPACING = $(PYTHON_EXE) checks/metal_spacing.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --pending $(PENDING)
SPACING_LAYERS_xtc_tile := M1,M2,M3,M4,M5
SPACING_LAYERS_xtc_top := M1,M2,M3,M4,M5,M6,M7

# $(call spacing_level,LEVEL): the check on the level's final GDS
spacing_level = mkdir -p $(OWN)/spacing; $(SPACING) --gds $(FLOW_OUT)/$(1)/final.gds --key $(1) \
  --layers $(SPACING_LAYERS_$(1)) | tee $(OWN)/spacing/$(1).log; test $${PIPESTATUS[0]} = 0

.PHONY: check-spacing-tile check-spacing-top check-spacing-bad
check-spacing-tile:
	@$(call spacing_level,xtc_tile)

check-spacing-top:
	@$(call spacing_level,xtc_top)

# The bad case breaks each rule once: the check must fail with each rule's
# line, hold a rule that the pending list names, fail on a pending row under
# which nothing fails, and stop on a layer without rules.
SPACING_BAD := $(OWN)/spacing_bad
spacing_expect = grep -qE $(1) $(2) || { echo "expected $(1) in $(2)"; exit 1; }
check-spacing-bad:
	@mkdir -p $(SPACING_BAD)
	$(PYTHON_EXE) tests/cases/metal_spacing_bad/make_layout.py $(SPACING_BAD)/metal_spacing_bad.gds
	$(SPACING) --gds $(SPACING_BAD)/metal_spacing_bad.gds > $(SPACING_BAD)/bad.log; test $$? = 1
	@for rule in M3.S.1 M3.S.2 M3.S.3 M3.S.4 M3.S.5 M4.S.1 M4.S.2 M5.S.2 M6.S.1 M7.S.1; do \
	  $(call spacing_expect,"^FAIL $$rule: 1 gaps",$(SPACING_BAD)/bad.log); done
	@for rule in M1.S.1 M2.S.4 M3.S.6 M5.S.1 M6.S.2 M7.S.2; do ! grep -q "^FAIL $$rule" $(SPACING_BAD)/bad.log; done
	$(PYTHON_EXE) checks/metal_spacing.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(SPACING_BAD)/metal_spacing_bad.gds \
	  --pending tests/cases/metal_spacing_bad/pending > $(SPACING_BAD)/pending.log; test $$? = 1
	@$(call spacing_expect,'^PASS M3.S.1: 1 gaps .* pending$$',$(SPACING_BAD)/pending.log)
	@$(call spacing_expect,'^FAIL M2.S.1: no gap under 18 nm. but the pending list',$(SPACING_BAD)/pending.log)
	$(SPACING) --gds $(SPACING_BAD)/metal_spacing_bad.gds --layers M3,M8 > $(SPACING_BAD)/layers.log; test $$? = 2

# every own check of the final layouts and the exit criteria's checks of the
# hand-off (views, exceptions, the bench on the final netlists, equivalence of
# the last netlists, resets from random starts), failing if any fails once all
# have run
own-checks-final:
	@status=0; for check in check-route-tile check-route-top check-spacing-tile check-spacing-top check-scan-final \
	  check-reset-x check-slvt-final check-skew-final check-flat-final check-views check-exceptions bench-final \
	  equiv-tile equiv-top check-reset-start; do $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	  done; test $$status = 0


# Track budget of the top's strips, channels and tile row on its routed layout,
# with the router's markers counted by region where the report is there
DEF ?= $(BUILD)/xtc_top/final.def
TRACK_TILE_LEF ?= $(BUILD)/xtc_tile/xtc_tile.lef
TRACK_MARKERS ?= $(BUILD)/xtc_top/route_drc.rpt
TRACK_BUDGET = python3 checks/track_budget.py --tech-lef $(TECH_LEF)

.PHONY: track-budget track-budget-bad
track-budget: $(TOP_SRAM_LEFS)
	$(TRACK_BUDGET) --def $(DEF) --tile-lef $(TRACK_TILE_LEF) $(addprefix --sram-lef ,$(TOP_SRAM_LEFS)) \
	  $(if $(wildcard $(TRACK_MARKERS)),--markers $(TRACK_MARKERS))

# Nets over the tracks of a channel must fail with exit 1, and a DEF without
# supply shapes with exit 2 (never as an empty budget).
TRACK_BAD = tests/cases/track_budget_bad
track-budget-bad:
	$(TRACK_BUDGET) --def $(TRACK_BAD)/over.def --tile-lef $(TRACK_BAD)/tile.lef \
	  --sram-lef $(TRACK_BAD)/sram.lef --fail-over 1.0; test $$? = 1
	$(TRACK_BUDGET) --def $(TRACK_BAD)/no_supply.def --tile-lef $(TRACK_BAD)/tile.lef \
	  --sram-lef $(TRACK_BAD)/sram.lef; test $$? = 2

# bit order of the sample and result buses at the die's edges and the tiles
.PHONY: pin-order
pin-order:
	python3 checks/pin_order.py --def $(DEF) --tile-lef $(TRACK_TILE_LEF)
