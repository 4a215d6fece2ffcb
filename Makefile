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

.PHONY: all flow synth-tile place-tile views-tile synth-top place-top \
        check-floorplan-bad pictures FORCE
FORCE:

all: flow check-floorplan-tile check-floorplan-top
flow: place-tile views-tile place-top

# sources of each level
TILE_RTL := rtl/xtc_pkg.sv rtl/xtc_clock_gate.sv $(sort $(wildcard rtl/xtc_tile_*.sv)) rtl/xtc_tile.sv
TOP_RTL := rtl/xtc_pkg.sv \
           $(sort $(filter-out rtl/xtc_pkg.sv rtl/xtc_tile%.sv rtl/xtc_top.sv,$(wildcard rtl/*.sv))) \
           rtl/xtc_top.sv

# views of the tile, as the top reads it
TILE_VIEWS := $(BUILD)/xtc_tile/xtc_tile.lef \
              $(foreach c,ss tt ff,$(BUILD)/xtc_tile/xtc_tile_$(c).lib)

# macros of each level
xtc_tile_MACRO_LEFS :=
xtc_tile_MACRO_LIBS_SS :=
xtc_tile_MACRO_LIBS_TT :=
xtc_tile_MACRO_LIBS_FF :=
xtc_top_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/xtc_tile/xtc_tile.lef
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

FLOW_COMMON := flow/platform.mk flow/load.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/taps.tcl flow/pins.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl

# synthesis
$(eval $(call stamp,xtc_tile,synth,$(TILE_RTL) constraints/xtc_tile.func.sdc tools/synth.tcl flow/platform.mk))
$(eval $(call stamp,xtc_top,synth,$(TOP_RTL) constraints/xtc_top.func.sdc tools/synth.tcl flow/platform.mk \
                                  $(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ss.lib))

$(BUILD)/xtc_tile/synth.v: SYNTH_ENV = SYNTH_TOP=xtc_tile SYNTH_RTL="$(TILE_RTL)" \
    SYNTH_SDC=constraints/xtc_tile.func.sdc SYNTH_MACRO_LIBS="" SYNTH_MACRO_LEFS=""
$(BUILD)/xtc_top/synth.v: SYNTH_ENV = SYNTH_TOP=xtc_top SYNTH_RTL="$(TOP_RTL)" \
    SYNTH_SDC=constraints/xtc_top.func.sdc SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(BUILD)/xtc_tile/xtc_tile_ss.lib" \
    SYNTH_MACRO_LEFS="$(SRAM_LEFS) $(BUILD)/xtc_tile/xtc_tile.lef"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run,$(@D)/synth.log,$(SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) $(SYNTHESIS))
	@sed -n '2,5p;/^slvt/p' $(@D)/synth.rpt

# floorplan, scan swap, taps, pins and supply grid
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),floorplan,$(BUILD)/$(l)/synth.v constraints/$(l).func.sdc \
    $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(l)/*.tcl) $($(l)_MACRO_LEFS))))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run,$(@D)/floorplan.log,$(call layout_env,$*) $(LAYOUT) flow/floorplan.tcl)

# placement, scan chains and repair
$(foreach l,$(LEVELS),$(eval $(call stamp,$(l),place,$(BUILD)/$(l)/floorplan.odb constraints/$(l).func.sdc \
    $(FLOW_COMMON) $(PLACE_SCRIPTS) flow/$(l)/settings.tcl)))

$(BUILD)/%/placed.odb: $(BUILD)/%/place.stamp
	$(call run,$(@D)/place.log,$(call layout_env,$*) $(LAYOUT) flow/place.tcl)
	@grep -A3 '^tns max' $(@D)/place.log

# views of the tile, each in a session of its own
$(eval $(call stamp,xtc_tile,views,$(BUILD)/xtc_tile/placed.odb constraints/xtc_tile.func.sdc \
    $(FLOW_COMMON) flow/views.tcl))

$(BUILD)/xtc_tile/xtc_tile.lef: $(BUILD)/xtc_tile/views.stamp
	$(call run,$(@D)/views_lef.log,$(call layout_env,xtc_tile) VIEW=lef $(LAYOUT) flow/views.tcl)

$(BUILD)/xtc_tile/xtc_tile_%.lib: $(BUILD)/xtc_tile/views.stamp
	$(call run,$(@D)/views_$*.log,$(call layout_env,xtc_tile) VIEW=lib CORNER=$(call upper,$*) $(LAYOUT) flow/views.tcl)

synth-tile: $(BUILD)/xtc_tile/synth.v
place-tile: $(BUILD)/xtc_tile/placed.odb
views-tile: $(TILE_VIEWS)
synth-top: $(BUILD)/xtc_top/synth.v
place-top: $(BUILD)/xtc_top/placed.odb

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
include equiv.mk
