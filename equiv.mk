# Equivalence of each level's last netlist with its RTL

include tools/equiv.mk

.PHONY: equiv-tile equiv-top equiv-tile-bad

# The check needs real paths, so the folder is found behind the build link.
EQUIV_DIR := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv

# last netlist of each level, after the ECO stage
xtc_tile_LAST_DB := $(BUILD)/xtc_tile/final.odb
xtc_top_LAST_DB := $(BUILD)/xtc_top/final.odb

# level facts
xtc_tile_EQUIV_RTL := $(TILE_RTL)
xtc_tile_EQUIV_CLOCKS := clk
xtc_tile_EQUIV_HELD := scan_en
xtc_top_EQUIV_RTL := $(TOP_RTL)
xtc_top_EQUIV_CLOCKS := clk cfg_clk
xtc_top_EQUIV_HELD := scan_en test_mode

# The chains are stitched after placement and the RTL ties the scan outputs
# low, so the outputs are left out of both sides and the test enables are
# held at 0.
EQUIV_DROPPED_PORTS := scan_out

# cells without function
EQUIV_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# $(call equiv_libs,LEVEL): the standard cells at SS and the level's macros,
# the tile's own view among them at the top
equiv_libs = $(realpath $(LIBS_SS) $($(1)_MACRO_LIBS_SS))

define equiv_level
# netlist, and a copy without the scan outputs
$(EQUIV_DIR)/$(1)/in/netlist_check.v: $($(1)_LAST_DB) flow/write_netlist.tcl
	@mkdir -p $$(@D)
	$$(call run,$(EQUIV_DIR)/$(1)/netlist.log,DB=$$< NETLIST=$$(@D)/netlist.v NETLIST_WITHOUT_SCAN=$$@ \
	  PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" DROP_PORTS='$(EQUIV_DROPPED_PORTS)*' $$(EQUIV_LAYOUT) flow/write_netlist.tcl)

# Synthesis again with the flow's settings, for its inner stages, which guide
# the search. A netlist that differs from the flow's only slows the search.
$(EQUIV_DIR)/$(1)/in/synth.v: $($(1)_EQUIV_RTL) constraints/$(1).func.sdc tools/synth.tcl flow/platform.mk \
                              $($(1)_MACRO_LIBS_SS)
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	$$(call run,$(EQUIV_DIR)/$(1)/synth.log,SYNTH_TOP=$(1) SYNTH_RTL="$($(1)_EQUIV_RTL)" \
	  SYNTH_SDC=constraints/$(1).func.sdc SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS_SS)" \
	  SYNTH_MACRO_LEFS="$($(1)_MACRO_LEFS)" SYNTH_OUT=$$(@D) SYNTH_STAGES=$$(@D)/stages \
	  SYNTH_THREADS=$(EQUIV_THREADS) $$(SYNTHESIS))
	@cmp -s $$@ $(BUILD)/$(1)/synth.v || echo "$(1): synthesis here differs from the flow's netlist"

# reference
$(EQUIV_DIR)/$(1)/in/ref.v: $($(1)_EQUIV_RTL) $($(1)_MACRO_LIBS_SS) tools/equiv.mk equiv.mk
	@mkdir -p $$(@D)
	$$(call run,$(EQUIV_DIR)/$(1)/ref.log,$$(call equiv_reference,$(1),$$(call equiv_libs,$(1)),$(EQUIV_DROPPED_PORTS),$$@,$($(1)_EQUIV_RTL)))

# job, rewritten only when its text changes
$(EQUIV_DIR)/$(1)/job.yaml: tools/equiv_job.yaml.in $($(1)_MACRO_LIBS_SS) FORCE
	@mkdir -p $$(@D)
	@$$(call equiv_job,$(1),$$(call equiv_libs,$(1)),$($(1)_EQUIV_CLOCKS),$($(1)_EQUIV_HELD),$$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# proof
$(EQUIV_DIR)/$(1)/proved: $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/in/ref.v \
                          $(EQUIV_DIR)/$(1)/in/synth.v $(EQUIV_DIR)/$(1)/in/netlist_check.v
	rm -f $$@
	$$(call equiv_prove,$(EQUIV_DIR)/$(1))
	touch $$@
endef

$(foreach l,xtc_tile xtc_top,$(eval $(call equiv_level,$(l))))

equiv-tile: $(EQUIV_DIR)/xtc_tile/proved
equiv-top: $(EQUIV_DIR)/xtc_top/proved

# The check must find a difference in the tile's netlist with its first
# AND2 turned into an OR2.
EQUIV_BAD := $(EQUIV_DIR)/xtc_tile_bad

equiv-tile-bad: $(EQUIV_DIR)/xtc_tile/job.yaml $(EQUIV_DIR)/xtc_tile/in/ref.v \
                $(EQUIV_DIR)/xtc_tile/in/synth.v $(EQUIV_DIR)/xtc_tile/in/netlist_check.v
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/in
	cp -r $(EQUIV_DIR)/xtc_tile/in/ref.v $(EQUIV_DIR)/xtc_tile/in/ref.v.boxes $(EQUIV_DIR)/xtc_tile/in/stages $(EQUIV_BAD)/in/
	cp $(EQUIV_DIR)/xtc_tile/job.yaml $(EQUIV_BAD)/
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(EQUIV_DIR)/xtc_tile/in/netlist_check.v > $(EQUIV_BAD)/in/netlist_check.v
	diff $(EQUIV_DIR)/xtc_tile/in/netlist_check.v $(EQUIV_BAD)/in/netlist_check.v | tee $(EQUIV_BAD)/change.diff | grep -c '^>' | grep -qx 1
	$(call equiv_refute,$(EQUIV_BAD))
