# ASAP7 views for the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF = $(PLATFORM_DIR)/lef

# Liberty by corner, LVT first because the first file sets the units
vt_libs = $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(PLATFORM_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(PLATFORM_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
LIBS_SS = $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS)
LIBS_TT = $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT)
LIBS_FF = $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF)

# SRAMs have one typical view, used at every corner
SRAM_MACROS = fakeram_256x64 fakeram7_128x64
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_LIB)/$(m).lib)
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_LEF)/$(m).lef)

# physical views
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

export PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF SRAM_LIBS SRAM_LEFS TECH_LEF CELL_LEFS RC_TCL RCX_RULES

# Cells kept out of synthesis and repair: the kit's weakest sizes, flops
# without a scan twin, scan flops themselves (swapped in after the floorplan),
# latches and other clock gates than the wrapper's.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
export DONT_USE_CELLS
LAYOUT_DONT_USE = $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL*
export LAYOUT_DONT_USE
