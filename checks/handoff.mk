# Checks of the hand-off views against the final layouts, and of the timing
# exceptions on the tap, valid and swap nets

HANDOFF_OUT := $(BUILD)/handoff_checks

# The views are read from the hand-off folder and the layouts under their full
# paths, which no flow rule names, so that no check rebuilds a stage.
VIEWS_DIR ?= $(abspath $(BUILD))/handoff
VIEW_DB_xtc_tile ?= $(abspath $(BUILD))/xtc_tile/final.odb
VIEW_DB_xtc_top ?= $(abspath $(BUILD))/xtc_top/final.odb
VIEW_SUPPLY_LAYER_xtc_tile := M5
VIEW_SUPPLY_LAYER_xtc_top := M9
VIEW_CORNERS := SS TT FF
VIEW_MARGIN_PS ?= 10
TIMER ?= sta -no_splash -exit
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt


.PHONY: check-views check-views-bad check-views-layout-bad check-views-timing-bad \
        check-exceptions check-exceptions-bad

# LEF against GDS: both load in the layout tool, with the same outline, pins
# and supply pins
# $(call views_layout,LEF,GDS,SUPPLY_LAYER)
views_layout = $(PYTHON_EXE) checks/views_layout.py --lef $(1) --gds $(2) --tech-lef $(TECH_LEF) \
  --layer-map $(LAYER_MAP) --supply-layer $(3)

views_layout_level = $(call views_layout,$(VIEWS_DIR)/xtc_$(1)/xtc_$(1).lef,$(VIEWS_DIR)/xtc_$(1)/xtc_$(1).gds,$(VIEW_SUPPLY_LAYER_xtc_$(1)))

check-views-layout-%:
	$(call views_layout_level,$*)

# The GDS of the bad case comes from its DEF through the flow's own merge.
check-views-layout-bad:
	@mkdir -p $(HANDOFF_OUT)/views_bad
	$(GDS_MERGE) -rd def_file=tests/cases/views_bad/views_bad.def -rd out=$(HANDOFF_OUT)/views_bad/views_bad.gds \
	  -rd tech_lef=$(TECH_LEF) -rd lefs="" -rd gds="" -rd layer_map=$(LAYER_MAP) > $(HANDOFF_OUT)/views_bad/gds.log 2>&1
	! $(call views_layout,tests/cases/views_bad/views_bad.lef,$(HANDOFF_OUT)/views_bad/views_bad.gds,M5)

# Liberty against the final layout: at each corner, the slack at every port
# with a delay of zero on its clock, in a session of the layout with its SPEF
# and in one of the timer with the view alone. Each corner is timed once with
# ideal inputs, as the views are written, and once with the SDC's drivers.
# $(call views_timing,LEVEL,LAYOUT_ENVIRONMENT,VIEW_ENVIRONMENT,FOLDER,CORNERS): fails if any corner fails
views_timing = mkdir -p $(4); status=0; for corner in $(5); do for drivers in 0 1; do \
  run=$(4)/$${corner}_$$drivers; \
  context=$$(test $$drivers = 1 && echo "the SDC's drivers" || echo "ideal inputs"); \
  $(2) CORNER=$$corner DRIVERS=$$drivers SIDE=layout TABLE=$$run.layout.tsv $(LAYOUT) checks/port_timing.tcl \
    > $$run.layout.log 2>&1 || { tail -5 $$run.layout.log; status=1; continue; }; \
  $(3) CORNER=$$corner DRIVERS=$$drivers SIDE=model TABLE=$$run.view.tsv OUT_DIR=$(4) $(TIMER) checks/port_timing.tcl \
    > $$run.view.log 2>&1 || { grep -E '^(FAIL|Error)' $$run.view.log; status=1; continue; }; \
  python3 checks/compare_port_timing.py --level $(1) --corner $$corner --margin $(VIEW_MARGIN_PS) --context "$$context" \
    --layout $$run.layout.tsv --view $$run.view.tsv > $$run.log || status=1; \
  grep -E '^(PASS|FAIL|VIEWS|note)' $$run.log; done; done; test $$status = 0

corner_file = $$(echo $$corner | tr A-Z a-z)
views_timing_level = $(call views_timing,xtc_$(1),$(call layout_env,xtc_$(1)) FINAL_DB=$(VIEW_DB_xtc_$(1)) \
  SPEF=$(VIEWS_DIR)/xtc_$(1)/xtc_$(1)_$(corner_file).spef SDC=$(VIEWS_DIR)/xtc_$(1)/xtc_$(1).func.sdc, \
  LEVEL=xtc_$(1) LIBERTY=$(VIEWS_DIR)/xtc_$(1)/xtc_$(1)_$(corner_file).lib NETLIST=$(VIEWS_DIR)/xtc_$(1)/xtc_$(1).v \
  SDC=$(VIEWS_DIR)/xtc_$(1)/xtc_$(1).func.sdc,$(HANDOFF_OUT)/timing_xtc_$(1),$(VIEW_CORNERS))

check-views-timing-%:
	@$(call views_timing_level,$*)

# The bad case is a small netlist whose view has its setup arcs of d[1] raised
# by 40 ps.
check-views-timing-bad:
	@! { $(call views_timing,views_bad,LEVEL=views_bad FINAL_DB=tests/cases/views_bad/views_bad.v SPEF= \
	  SDC=tests/cases/views_bad/views_bad.sdc, \
	  LEVEL=views_bad LIBERTY=tests/cases/views_bad/views_bad_ss.lib NETLIST=tests/cases/views_bad/views_bad.v \
	  SDC=tests/cases/views_bad/views_bad.sdc,$(HANDOFF_OUT)/timing_bad,SS); }

check-views-%:
	@status=0; ( $(call views_layout_level,$*) ) || status=1; ( $(call views_timing_level,$*) ) || status=1; \
	  test $$status = 0

check-views:
	@status=0; ( $(call views_layout_level,tile) ) || status=1; ( $(call views_timing_level,tile) ) || status=1; \
	  ( $(call views_layout_level,top) ) || status=1; ( $(call views_timing_level,top) ) || status=1; \
	  test $$status = 0

check-views-bad: check-views-layout-bad check-views-timing-bad

# Timing exceptions on the tap, valid and swap nets, in every mode
EXCEPTION_MODES := func shift
EXCEPTION_NETLIST_xtc_tile ?= $(VIEWS_DIR)/xtc_tile/xtc_tile.v
EXCEPTION_NETLIST_xtc_top ?= $(VIEWS_DIR)/xtc_top/xtc_top.v
EXCEPTION_LIBS_xtc_tile :=
EXCEPTION_LIBS_xtc_top = $(SRAM_LIBS) $(VIEWS_DIR)/xtc_tile/xtc_tile_ss.lib

# $(call exception_runs,LEVEL,NETLIST,LIBS,SDC_FOLDER,FOLDER,MODES): one session a mode, failing if any fails
exception_runs = mkdir -p $(5); status=0; for mode in $(6); do log=$(5)/$$mode.log; \
  LEVEL=$(1) NETLIST=$(2) MACRO_LIBS="$(3)" SDC=$(4)/$(1).$$mode.sdc MODE=$$mode \
    $(LAYOUT) checks/exceptions.tcl > $$log 2>&1 || status=1; \
  grep -E '^(TOUCH|CLEAR|PASS|FAIL|EXCEPTIONS|note)' $$log; grep -q '^EXCEPTIONS PASS' $$log || status=1; \
  done; test $$status = 0

exception_level = $(call exception_runs,xtc_$(1),$(EXCEPTION_NETLIST_xtc_$(1)),$(EXCEPTION_LIBS_xtc_$(1)),constraints,$(HANDOFF_OUT)/exceptions_xtc_$(1),$(EXCEPTION_MODES))

check-exceptions-%:
	@$(call exception_level,$*)

check-exceptions:
	@status=0; ( $(call exception_level,tile) ) || status=1; ( $(call exception_level,top) ) || status=1; \
	  test $$status = 0

# The bad case reads the top's functional SDC with a multicycle path on the
# live tap bus added.
check-exceptions-bad:
	@! { $(call exception_runs,xtc_top,$(EXCEPTION_NETLIST_xtc_top),$(EXCEPTION_LIBS_xtc_top),tests/cases/exceptions_bad,$(HANDOFF_OUT)/exceptions_bad,func); }
