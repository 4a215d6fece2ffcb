# Charoite-XTC

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

include tools/tools.mk
include flow/platform.mk

# ---------------------------------------------------------------------------
# Flow
#
# Each stage writes into build/LEVEL/ and runs again only when the content of
# one of its inputs changes: its stamp holds the inputs' checksums and is
# rewritten only when one of them differs.
# ---------------------------------------------------------------------------

LEVELS := xtc_tile xtc_top

.PHONY: all flow handoff synth-tile place-tile views-tile synth-top place-top \
        check-floorplan-bad check-route-bad check-route-scan-bad pictures FORCE
FORCE:

all: flow check-floorplan-tile check-floorplan-top
flow: gds-tile views-tile final-tile gds-top final-top

# sources of each level
TILE_RTL := rtl/xtc_pkg.sv rtl/xtc_clock_gate.sv $(sort $(wildcard rtl/xtc_tile_*.sv)) rtl/xtc_tile.sv
TOP_RTL := rtl/xtc_pkg.sv \
           $(sort $(filter-out rtl/xtc_pkg.sv rtl/xtc_tile%.sv rtl/xtc_top.sv,$(wildcard rtl/*.sv))) \
           rtl/xtc_top.sv

# views of the tile, as the top reads it
TILE_VIEWS := $(BUILD)/xtc_tile/xtc_tile.lef $(BUILD)/xtc_tile/xtc_tile_open.lef $(BUILD)/xtc_tile/xtc_tile_pin_metal.txt \
              $(foreach c,ss tt ff,$(BUILD)/xtc_tile/xtc_tile_$(c).lib)

# macros of each level
xtc_tile_MACRO_LEFS :=
xtc_tile_MACRO_LIBS_SS :=
xtc_tile_MACRO_LIBS_TT :=
xtc_tile_MACRO_LIBS_FF :=
# The SRAMs' own LEFs obstruct M4 over their pins, and the router finds no
# access to them (DRT-0073), so the top reads copies with the pins cut out.
TOP_SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(BUILD)/xtc_top/$(m).lef)
xtc_top_MACRO_LEFS := $(TOP_SRAM_LEFS) $(BUILD)/xtc_tile/xtc_tile_open.lef
xtc_top_MACRO_LIBS_SS := $(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ss.lib
xtc_top_MACRO_LIBS_TT := $(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_tt.lib
xtc_top_MACRO_LIBS_FF := $(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ff.lib

# $(call layout_env,LEVEL): the environment of a layout session
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
             MACRO_LIBS_SS="$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_TT="$($(1)_MACRO_LIBS_TT)" \
             MACRO_LIBS_FF="$($(1)_MACRO_LIBS_FF)"

# $(call stamp,LEVEL,STAGE,INPUTS): the content stamp of one stage
define stamp
$(BUILD)/$(1)/$(2).stamp: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# $(call run,LOG,COMMAND): runs a tool and shows the end of its log if it fails
run = $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# $(call stage_timing,LEVEL,STAGE): setup and hold of a stage, each mode and corner in a session of its own
STAGE_TIMING := func:SS func:FF shift:SS
stage_timing = for run in $(STAGE_TIMING); do mode=$${run%:*}; corner=$${run\#*:}; \
  log=$(BUILD)/$(1)/timing_$(2)_$${mode}_$$corner.log; \
  $(call layout_env,$(1)) STAGE=$(2) MODE=$$mode CORNER=$$corner $(LAYOUT) flow/report.tcl > $$log 2>&1 \
    || { tail -20 $$log; exit 1; }; grep '^timing:' $$log; done

FLOW_COMMON := flow/platform.mk flow/load.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/taps.tcl flow/pins.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl

# synthesis
$(eval $(call stamp,xtc_tile,synth,$(TILE_RTL) constraints/xtc_tile.func.sdc tools/synth.tcl flow/platform.mk))
$(eval $(call stamp,xtc_top,synth,$(TOP_RTL) constraints/xtc_top.func.sdc tools/synth.tcl flow/platform.mk \
                                  $(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ss.lib $(BUILD)/xtc_tile/xtc_tile_open.lef))

$(BUILD)/xtc_tile/synth.v: SYNTH_ENV = SYNTH_TOP=xtc_tile SYNTH_RTL="$(TILE_RTL)" \
    SYNTH_SDC=constraints/xtc_tile.func.sdc SYNTH_MACRO_LIBS="" SYNTH_MACRO_LEFS=""
$(BUILD)/xtc_top/synth.v: SYNTH_ENV = SYNTH_TOP=xtc_top SYNTH_RTL="$(TOP_RTL)" \
    SYNTH_SDC=constraints/xtc_top.func.sdc SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ss.lib" \
    SYNTH_MACRO_LEFS="$(SRAM_LEFS) $(BUILD)/xtc_tile/xtc_tile_open.lef"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run,$(@D)/synth.log,$(SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) $(SYNTHESIS))
	@sed -n '2,5p;/^slvt/p' $(@D)/synth.rpt

# The SRAMs' M4 pins are 24 nm squares at the macro's edge, 48 nm from the
# obstruction once opened by one pitch, inside the end-of-line keep-out of a
# wire that ends on them; their holes reach three pitches further in.
SRAM_PIN_HOLE_ALONG := 3
$(BUILD)/xtc_top/%.lef: $(PLATFORM_LEF)/%.lef flow/open_pins.py Makefile
	@mkdir -p $(@D)
	python3 flow/open_pins.py --along $(SRAM_PIN_HOLE_ALONG) $(TECH_LEF) $< $@

# floorplan, scan swap, taps, pins and supply grid
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),floorplan,$(BUILD)/$(l)/synth.v constraints/$(l).func.sdc \
    $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(l)/*.tcl) $($(l)_MACRO_LEFS) \
    $(foreach c,SS TT FF,$($(l)_MACRO_LIBS_$(c))))))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run,$(@D)/floorplan.log,$(call layout_env,$*) $(LAYOUT) flow/floorplan.tcl)

# placement, scan chains and repair
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),place,$(BUILD)/$(l)/floorplan.odb constraints/$(l).func.sdc \
    $(FLOW_COMMON) $(PLACE_SCRIPTS) flow/$(l)/settings.tcl)))

$(BUILD)/%/placed.odb: $(BUILD)/%/place.stamp
	$(call run,$(@D)/place.log,$(call layout_env,$*) $(LAYOUT) flow/place.tcl)
	@$(call stage_timing,$*,placed)

# clock tree, port budgets on the tree, setup and hold repair
REPAIR_CORNERS := SS FF
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),cts,$(BUILD)/$(l)/placed.odb constraints/$(l).func.sdc \
    $(FLOW_COMMON) flow/cts.tcl flow/$(l)/settings.tcl)))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call run,$(@D)/cts.log,$(call layout_env,$*) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/cts.tcl)
	@grep -E '^cts: insertion' $(@D)/cts.log
	@$(call stage_timing,$*,cts)

# global route, detailed route and fill
ROUTE_SCRIPTS := flow/route.tcl flow/reroute.tcl flow/route_layers.tcl flow/route_finish.tcl
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),route,$(BUILD)/$(l)/cts.odb constraints/$(l).func.sdc \
    $(FLOW_COMMON) $(ROUTE_SCRIPTS) flow/$(l)/settings.tcl)))

# The second pass of the router, where a level asks for one, runs in a
# session of its own.
$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call run,$(@D)/route.log,$(call layout_env,$*) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/route.tcl)
	@grep -E '^route:' $(@D)/route.log
	$(call run,$(@D)/reroute.log,$(call layout_env,$*) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/reroute.tcl)
	@grep -E '^(reroute|route):' $(@D)/reroute.log
	@$(call stage_timing,$*,route)

# timing repair on the routed design, with the touched nets routed again,
# then the rail vias' end caps in a session of their own. The top's route
# afresh blocks the tiles' own metal in their pin holes.
xtc_tile_AFTER_ECO := flow/rail_vias.tcl
xtc_top_AFTER_ECO := flow/rail_vias.tcl
xtc_tile_PIN_METAL :=
xtc_top_PIN_METAL := xtc_tile:$(BUILD)/xtc_tile/xtc_tile_pin_metal.txt
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),eco,$(BUILD)/$(l)/route.odb constraints/$(l).func.sdc \
    $(FLOW_COMMON) flow/eco.tcl $($(l)_AFTER_ECO) flow/$(l)/settings.tcl $(lastword $(subst :, ,$($(l)_PIN_METAL))))))

$(BUILD)/%/final.odb: $(BUILD)/%/eco.stamp
	$(call run,$(@D)/eco.log,$(call layout_env,$*) CORNERS="$(REPAIR_CORNERS)" BLOCK_PIN_METAL="$($*_PIN_METAL)" \
	  $(LAYOUT) flow/eco.tcl)
	@grep -E '^eco:' $(@D)/eco.log
	$(foreach script,$($*_AFTER_ECO),$(call run,$(@D)/$(basename $(notdir $(script))).log,$(call layout_env,$*) \
	  $(LAYOUT) $(script)); grep -E '^rail vias:' $(@D)/$(basename $(notdir $(script))).log;)

# the ECO stage writes the final DEF beside its database
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# parasitics and timing of the final design, by mode and corner
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),final,$(BUILD)/$(l)/final.odb \
    $(foreach m,func shift,constraints/$(l).$(m).sdc) $(FLOW_COMMON) flow/final.tcl flow/report.tcl)))

$(BUILD)/%/final.spef: $(BUILD)/%/final.stamp
	$(call run,$(@D)/final.log,$(call layout_env,$*) $(LAYOUT) flow/final.tcl)
	@$(call stage_timing,$*,final)

# GDS: the routed DEF with the cells', SRAMs' and tiles' own layouts
GDS_MERGE = klayout -zz -r flow/merge_gds.py
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The platform ships no layout of the SRAMs, so they stay empty cells.
xtc_tile_MACRO_GDS_FILES :=
xtc_top_MACRO_GDS_FILES := $(BUILD)/xtc_tile/final.gds
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),gds,$(BUILD)/$(l)/final.def flow/merge_gds.py $($(l)_MACRO_GDS_FILES))))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	$(call run,$(@D)/gds.log,$(GDS_MERGE) -rd def_file=$(@D)/final.def -rd out=$@ -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEFS) $($*_MACRO_LEFS)" -rd gds="$(CELL_GDS) $($*_MACRO_GDS_FILES)" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt)
	@tail -2 $(@D)/gds.log

# views of each routed level, each in a session of its own: the abstract, a
# timing model for each corner and the netlist. The abstract's whole-layer
# obstructions are opened round the pins. The hand-off abstract keeps the
# level's own metal inside those holes; the open one, which the top's stages
# read, leaves it out, and its list goes to the top's ECO.
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),views,$(BUILD)/$(l)/final.odb $(BUILD)/$(l)/final.spef \
    $(BUILD)/$(l)/final.gds constraints/$(l).func.sdc $(FLOW_COMMON) flow/views.tcl flow/open_pins.py)))

define views_level
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.stamp
	$$(call run,$$(@D)/views_lef.log,$$(call layout_env,$(1)) VIEW=lef $$(LAYOUT) flow/views.tcl)
	python3 flow/open_pins.py $$(TECH_LEF) $$(@D)/$(1)_abstract.lef $$(@D)/$(1)_open.lef
	python3 flow/open_pins.py --metal $$(@D)/final.gds $$(PLATFORM_DIR)/KLayout/asap7.lyt --metal-list $$(@D)/$(1)_pin_metal.txt \
	  $$(TECH_LEF) $$(@D)/$(1)_abstract.lef $$@

$(BUILD)/$(1)/$(1)_open.lef $(BUILD)/$(1)/$(1)_pin_metal.txt: $(BUILD)/$(1)/$(1).lef ;

$(BUILD)/$(1)/$(1).v: $(BUILD)/$(1)/views.stamp
	$$(call run,$$(@D)/views_netlist.log,$$(call layout_env,$(1)) VIEW=netlist $$(LAYOUT) flow/views.tcl)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	$$(call run,$$(@D)/views_$$*.log,$$(call layout_env,$(1)) VIEW=lib CORNER=$$(call upper,$$*) $$(LAYOUT) flow/views.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call views_level,$(l))))

# Hand-off to chip integration: for each level the layout, the abstract, the
# timing models, the netlist, the parasitics and the constraints by mode.
# The platform has one set of extraction rules for every corner, so the one
# SPEF is handed off under each corner's name.
HANDOFF := $(BUILD)/handoff
handoff_files = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef $(foreach c,ss tt ff,$(BUILD)/$(1)/$(1)_$(c).lib) \
                $(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/final.spef $(foreach m,func shift,constraints/$(1).$(m).sdc)

handoff: $(foreach l,$(LEVELS),$(call handoff_files,$(l)))
	@for level in $(LEVELS); do mkdir -p $(HANDOFF)/$$level; done
	@$(foreach l,$(LEVELS),cp $(BUILD)/$(l)/final.gds $(HANDOFF)/$(l)/$(l).gds; \
	  $(foreach c,ss tt ff,cp $(BUILD)/$(l)/final.spef $(HANDOFF)/$(l)/$(l)_$(c).spef;) \
	  cp $(filter-out %final.gds %final.spef,$(call handoff_files,$(l))) $(HANDOFF)/$(l)/;)
	@ls -l $(HANDOFF)/*

synth-tile: $(BUILD)/xtc_tile/synth.v
place-tile: $(BUILD)/xtc_tile/placed.odb
views-tile: $(TILE_VIEWS)
synth-top: $(BUILD)/xtc_top/synth.v
place-top: $(BUILD)/xtc_top/placed.odb
cts-%: $(BUILD)/xtc_%/cts.odb ;
route-%: $(BUILD)/xtc_%/route.odb ;
eco-%: $(BUILD)/xtc_%/final.odb ;
final-%: $(BUILD)/xtc_%/final.spef ;
gds-%: $(BUILD)/xtc_%/final.gds ;

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK = openroad -no_splash -exit flow/check_floorplan.tcl

check-floorplan-%: $(BUILD)/xtc_%/placed.odb
	$(call layout_env,xtc_$*) STAGE=floorplan DEF=$(BUILD)/xtc_$*/floorplan.def $(FLOORPLAN_CHECK)
	$(call layout_env,xtc_$*) STAGE=placed DEF=$(BUILD)/xtc_$*/placed.def $(FLOORPLAN_CHECK)

# The check must fail on a tile with pins on the wrong edge, a cell far from
# any tap and a chain that mixes clocks.
check-floorplan-bad:
	@mkdir -p $(BUILD)/floorplan_bad
	! $(call layout_env,xtc_tile) STAGE=placed DEF=tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK) \
	  > $(BUILD)/floorplan_bad/check.log 2>&1
	@grep FAIL $(BUILD)/floorplan_bad/check.log

# Route check of a final level: router rules, routed nets, supply pins and
# overflow once, then setup and hold by mode and corner, and the scan ports'
# clocks in shift. Slack items that signoff/pending lists may fail.
ROUTE_CHECK = openroad -no_splash -exit flow/check_route.tcl
ROUTE_MODES := func shift
ROUTE_CORNERS := SS FF
ROUTE_LAYOUT_CHECKS := 1
ROUTE_LOGS ?= $(BUILD)
PENDING ?= signoff/pending

# $(call route_checks,LEVEL,ENVIRONMENT,FOLDER): one session a mode and corner, failing if any fails
route_checks = mkdir -p $(3); status=0; layout=$(ROUTE_LAYOUT_CHECKS); for mode in $(ROUTE_MODES); do \
  for corner in $(ROUTE_CORNERS); do log=$(3)/route_$${mode}_$$corner.log; \
  $(call layout_env,$(1)) MODE=$$mode CORNER=$$corner LAYOUT_CHECKS=$$layout PENDING=$(PENDING) $(2) \
    $(ROUTE_CHECK) > $$log 2>&1 || status=1; layout=0; \
  grep -E '^(PASS|FAIL|route check)' $$log; done; done; test $$status = 0

check-route-%: $(BUILD)/xtc_%/final.spef
	@$(call route_checks,xtc_$*,DEF=$(BUILD)/xtc_$*/final.def SPEF=$< ROUTE_LOG=$(BUILD)/xtc_$*/route.log \
	  DRC_REPORTS=$(BUILD)/xtc_$*/route_drc.rpt \
	  DRC_ECO_REPORT=$(BUILD)/xtc_$*/eco_drc.rpt SDC_DIR=constraints,$(ROUTE_LOGS)/xtc_$*/check_route)
	$(call layout_env,xtc_$*) STAGE=final DEF=$(BUILD)/xtc_$*/final.def $(FLOORPLAN_CHECK)

# $(call route_expect,PATTERN,LOG): fails unless the log has a line that matches
route_expect = grep -qE $(1) $(2) || { echo "expected $(1) in $(2)"; exit 1; }

# The check must fail on a small block with an unrouted net, cells off the
# supply, no route log, no parasitics and a missed output budget, refuse a
# wildcard pending key and hold an exact one to its own item.
ROUTE_BAD_LOGS = $(BUILD)/route_bad
check-route-bad:
	@! { $(call route_checks,route_bad,DEF=tests/cases/route_bad/route_bad.def \
	  SPEF=tests/cases/route_bad/missing.spef ROUTE_LOG=tests/cases/route_bad/missing.log \
	  DRC_REPORTS=tests/cases/route_bad/missing_drc.rpt SDC_DIR=tests/cases/route_bad \
	  PENDING=tests/cases/route_bad/pending,$(ROUTE_BAD_LOGS)); }
	@$(call route_expect,'^FAIL routed_nets: ',$(ROUTE_BAD_LOGS)/route_func_SS.log)
	@$(call route_expect,'^FAIL pending: route_timing/route_bad/setup/\* ',$(ROUTE_BAD_LOGS)/route_func_SS.log)
	@$(call route_expect,'^FAIL setup/func/SS: ',$(ROUTE_BAD_LOGS)/route_func_SS.log)
	@$(call route_expect,'^PASS setup/shift/FF: .* pending$$',$(ROUTE_BAD_LOGS)/route_shift_FF.log)

# The shift constraints of the top from before chain 48's ports were put on
# cfg_clk must fail the scan port item on the top's final layout.
ROUTE_SCAN_BAD_LOGS = $(BUILD)/route_scan_bad
check-route-scan-bad: ROUTE_MODES := shift
check-route-scan-bad: ROUTE_LAYOUT_CHECKS := 0
check-route-scan-bad: $(BUILD)/xtc_top/final.spef
	@! { $(call route_checks,xtc_top,DEF=$(BUILD)/xtc_top/final.def SPEF=$< SDC_DIR=tests/cases/scan_ports_bad \
	  ROUTE_LOG= DRC_REPORTS=,$(ROUTE_SCAN_BAD_LOGS)); }
	@$(foreach corner,$(ROUTE_CORNERS),$(call route_expect,'^FAIL scan_ports/shift/$(corner): .*scan_in\[48\] .*scan_out\[48\] ',\
	  $(ROUTE_SCAN_BAD_LOGS)/route_shift_$(corner).log);)

# Global route of a placed level, a diagnostic of congestion that no later
# stage reads yet
groute-%: $(BUILD)/xtc_%/placed.odb
	$(call run,$(BUILD)/xtc_$*/groute.log,$(call layout_env,xtc_$*) $(LAYOUT) flow/global_route.tcl)
	@grep -E '^Total|overflow' $(BUILD)/xtc_$*/groute.log | tail -4

# pictures of the placed levels
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

pictures: $(BUILD)/xtc_tile/placed.odb $(BUILD)/xtc_top/placed.odb
	$(call layout_env,xtc_tile) DEF=$(BUILD)/xtc_tile/placed.def PNG=$(BUILD)/xtc_tile/placed.png RESOLUTION=0.1 $(PICTURE)
	$(call layout_env,xtc_top) DEF=$(BUILD)/xtc_top/placed.def PNG=$(BUILD)/xtc_top/placed.png RESOLUTION=0.3 $(PICTURE)

-include checks.mk
include checks/checks.mk
include checks/handoff.mk
include equiv.mk

# Sign-off: both levels from their sources to GDS and the hand-off views, the
# sign-off command in full on each, and the project's own checks of the final
# layouts. Every part runs, and the target fails where one of them failed.
# RECORD=--record renews runs/signoff.csv from the runs, and RELEASE=--release
# applies the release bars, under which an open item fails.
SIGNOFF_RUN_JOBS ?= 6
RECORD ?=
RELEASE ?=

.PHONY: signoff
signoff: flow handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_RUN_JOBS) $(RECORD) $(RELEASE) --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff_$$level.log 2>&1 || status=1; tail -1 $(BUILD)/signoff_$$level.log; \
	done; \
	$(MAKE) own-checks-final || status=1; \
	test $$status = 0
