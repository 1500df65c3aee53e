# ASAP7 kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner; LVT comes first so that it gives the flops and clock buffers
VT_TAGS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)
TYPICAL_LIBS := $(call kit_libs,TT)

# SRAM views: typical only, used at every corner
SRAM_MACROS := fakeram_256x128 fakeram_256x64
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(m).lef)

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, the set/reset flop has none either, and
# the scan flops and clock gates are placed by the scan step and the RTL only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

export PLATFORM_DIR
export FLOW_SLOW_LIBS := $(SLOW_LIBS) $(SRAM_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS) $(SRAM_LIBS)
export FLOW_TYPICAL_LIBS := $(TYPICAL_LIBS) $(SRAM_LIBS)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS) $(SRAM_LEFS)
export FLOW_RC_TCL := $(RC_TCL)
export FLOW_TRACKS_TCL := $(TRACKS_TCL)
export FLOW_DONT_USE := $(DONT_USE)
