# Rize-VSCH build

BUILD := build/flow
ECO := $(BUILD)/vsch_part_eco
TOP_ECO := $(BUILD)/vsch_top_eco
# The top's final timing, each mode at each corner in a session of its own;
# defined here, since the stage targets below list these logs
TOP_SCENES := func_ss func_ff shift_ss shift_ff
TOP_SCENE_LOGS := $(foreach scene,$(TOP_SCENES),$(BUILD)/vsch_top/9_scene_$(scene).log)
TOP_ECO_SCENE_LOGS := $(foreach scene,$(TOP_SCENES),$(TOP_ECO)/11_scene_$(scene).log)
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/platform.mk
include tools/tools.mk
include tools/messages.mk
include tools/proof.mk
include tools/cases.mk

.PHONY: all synth-part floorplan-part scan-part pdn-part place-part views-part \
  stitch-part cts-part grt-part route-part final-part gds-part image-part signoff-part signoff-top \
  synth-top floorplan-top scan-top pdn-top place-top stitch-top cts-top grt-top route-top final-top gds-top \
  image-top flow-part flow-top FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.inputs $(BUILD)/%.odb $(BUILD)/%.v $(BUILD)/%.def
.SECONDEXPANSION:

all: place-part place-top

# RTL lists come from the design descriptions
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
PART_RTL ?= $(call design_files,vsch_part)
TOP_RTL ?= $(call design_files,vsch_top)

# Stage targets by level
synth-part: $(BUILD)/vsch_part/1_synth.v
floorplan-part: $(BUILD)/vsch_part/2_floorplan.odb
scan-part: $(BUILD)/vsch_part/3_scan.odb
pdn-part: $(BUILD)/vsch_part/4_pdn.odb
place-part: $(BUILD)/vsch_part/5_place.odb
views-part: $(BUILD)/vsch_part/views/vsch_part.lef
stitch-part: $(BUILD)/vsch_part/5_stitch.odb
cts-part: $(BUILD)/vsch_part/6_cts.odb
grt-part: $(BUILD)/vsch_part/7_grt.odb
route-part: $(BUILD)/vsch_part/8_route.odb
final-part: $(BUILD)/vsch_part/9_final.spef
gds-part: $(BUILD)/vsch_part/vsch_part.gds
image-part: doc/images/vsch_part.png doc/images/vsch_part_congestion.png
flow-part: gds-part final-part views-part
synth-top: $(BUILD)/vsch_top/1_synth.v
floorplan-top: $(BUILD)/vsch_top/2_floorplan.odb
scan-top: $(BUILD)/vsch_top/3_scan.odb
pdn-top: $(BUILD)/vsch_top/4_pdn.odb
place-top: $(BUILD)/vsch_top/5_place.odb
stitch-top: $(BUILD)/vsch_top/5_stitch.odb
cts-top: $(BUILD)/vsch_top/6_cts.odb
grt-top: $(BUILD)/vsch_top/7_grt.odb
route-top: $(BUILD)/vsch_top/8_route.odb
final-top: $(BUILD)/vsch_top/9_final.spef $(TOP_SCENE_LOGS)
gds-top: $(BUILD)/vsch_top/vsch_top.gds
image-top: doc/images/vsch_top.png
flow-top: gds-top final-top

# The partition's views, which the top reads as a hardened block
PART_VIEWS := $(foreach view,vsch_part.lef vsch_part_ss.lib vsch_part_ff.lib vsch_part_tt.lib,$(BUILD)/vsch_part/views/$(view))

# Inputs of each stage; a stage runs again when their content changes
FLOW_COMMON := flow/platform.mk tools/tools.mk flow/read.tcl
vsch_part_synth_inputs := $(PART_RTL) constraints/vsch_part.sdc tools/synth.tcl $(FLOW_COMMON)
vsch_top_synth_inputs := $(TOP_RTL) constraints/vsch_top.sdc tools/synth.tcl $(FLOW_COMMON) \
  $(BUILD)/vsch_part/views/vsch_part_ss.lib
level_inputs = $(FLOW_COMMON) flow/$(1).tcl constraints/$(1).sdc
vsch_part_floorplan_inputs := $(BUILD)/vsch_part/1_synth.v flow/floorplan.tcl flow/floorplan_vsch_part.tcl \
  $(call level_inputs,vsch_part)
vsch_top_floorplan_inputs := $(BUILD)/vsch_top/1_synth.v flow/floorplan.tcl flow/floorplan_vsch_top.tcl \
  $(call level_inputs,vsch_top) $(PART_VIEWS)
vsch_part_scan_inputs := $(BUILD)/vsch_part/2_floorplan.odb flow/scan_swap.tcl $(call level_inputs,vsch_part)
vsch_top_scan_inputs := $(BUILD)/vsch_top/2_floorplan.odb flow/scan_swap.tcl $(call level_inputs,vsch_top)
vsch_part_pdn_inputs := $(BUILD)/vsch_part/3_scan.odb flow/pdn.tcl flow/pdn_vsch_part.tcl $(call level_inputs,vsch_part)
vsch_top_pdn_inputs := $(BUILD)/vsch_top/3_scan.odb flow/pdn.tcl flow/pdn_vsch_top.tcl $(call level_inputs,vsch_top)
vsch_part_place_inputs := $(BUILD)/vsch_part/4_pdn.odb flow/place.tcl $(call level_inputs,vsch_part)
vsch_top_place_inputs := $(BUILD)/vsch_top/4_pdn.odb flow/place.tcl $(call level_inputs,vsch_top)

# Partition stages from scan stitching to GDS, timed in both modes at both corners
part_late_inputs = $(BUILD)/vsch_part/$(1).odb flow/$(2).tcl flow/read_scenes.tcl $(call level_inputs,vsch_part)
vsch_part_stitch_inputs := $(BUILD)/vsch_part/5_place.odb flow/scan_stitch.tcl $(call level_inputs,vsch_part)
vsch_part_cts_inputs := $(call part_late_inputs,5_stitch,cts)
vsch_part_grt_inputs := $(call part_late_inputs,6_cts,global_route)
vsch_part_route_inputs := $(call part_late_inputs,7_grt,detail_route)
vsch_part_final_inputs := $(call part_late_inputs,8_route,final)
vsch_part_gds_inputs := $(BUILD)/vsch_part/8_route.def flow/stream_gds.py flow/platform.mk
vsch_part_views_inputs := $(BUILD)/vsch_part/8_route.odb $(BUILD)/vsch_part/9_final.spef flow/views.tcl \
  $(call level_inputs,vsch_part)

# Top stages from scan stitching to GDS; the tree is the top's own, the
# later stages are shared with the partition
top_late_inputs = $(BUILD)/vsch_top/$(1).odb flow/$(2).tcl flow/read_scenes.tcl $(call level_inputs,vsch_top) $(PART_VIEWS)
vsch_top_stitch_inputs := $(BUILD)/vsch_top/5_place.odb flow/scan_stitch.tcl $(call level_inputs,vsch_top)
vsch_top_cts_inputs := $(call top_late_inputs,5_stitch,cts_vsch_top)
vsch_top_grt_inputs := $(call top_late_inputs,6_cts,global_route)
vsch_top_route_inputs := $(call top_late_inputs,7_grt,detail_route)
vsch_top_final_inputs := $(call top_late_inputs,8_route,final)
vsch_top_scene_inputs := $(BUILD)/vsch_top/9_final.spef $(call top_late_inputs,8_route,final)
vsch_top_gds_inputs := $(BUILD)/vsch_top/8_route.def $(ECO)/vsch_part.gds flow/stream_gds.py flow/platform.mk

# Write a stage's input digest, touching it only when the digest changes
LEVELS := vsch_part vsch_top
INPUT_DIGESTS := $(foreach level,$(LEVELS),$(foreach stage,synth floorplan scan pdn place,$(BUILD)/$(level)/$(stage).inputs)) \
  $(BUILD)/vsch_part/views.inputs
INPUT_DIGESTS += $(foreach stage,stitch cts grt route final gds,$(BUILD)/vsch_part/$(stage).inputs)
INPUT_DIGESTS += $(foreach stage,stitch cts grt route final scene gds,$(BUILD)/vsch_top/$(stage).inputs)
$(INPUT_DIGESTS): $(BUILD)/%.inputs: $$($$(subst /,_,$$*)_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs of $* changed"; fi

# Environment of the layout stages
layout_env = FLOW_LEVEL=$(1) FLOW_TOP=$(1) FLOW_RESULTS=$(BUILD)/$(1) SIGNOFF_MODE=func \
  FLOW_NETLIST=$(BUILD)/$(1)/1_synth.v FLOW_SDC=constraints/$(1).sdc \
  FLOW_BLOCK_LEFS="$(if $(filter vsch_top,$(1)),$(BUILD)/vsch_part/views/vsch_part.lef)" \
  FLOW_BLOCK_LIBS="$(if $(filter vsch_top,$(1)),$(BUILD)/vsch_part/views/vsch_part_ss.lib)" \
  $(if $(filter vsch_top,$(1)),FLOW_BLOCK_FAST_LIBS=$(BUILD)/vsch_part/views/vsch_part_ff.lib)

# Synthesis
$(BUILD)/vsch_part/1_synth.v: $(BUILD)/vsch_part/synth.inputs
	$(call synthesize,vsch_part,$(PART_RTL),constraints/vsch_part.sdc,,,$@,$(BUILD)/vsch_part/synth)

# The partition stays an instance at the top, timed by its placed view
$(BUILD)/vsch_top/1_synth.v: $(BUILD)/vsch_top/synth.inputs
	$(call synthesize,vsch_top,$(TOP_RTL),constraints/vsch_top.sdc,vsch_part,$(BUILD)/vsch_part/views/vsch_part_ss.lib,$@,$(BUILD)/vsch_top/synth)

# Layout stages
$(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb): $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call layout_env,$*) $(call layout_stage,flow/floorplan.tcl,$(BUILD)/$*/2_floorplan.log)
	@grep -E '^(floorplan|macros|pins|regions):' $(BUILD)/$*/2_floorplan.log

$(foreach level,$(LEVELS),$(BUILD)/$(level)/3_scan.odb): $(BUILD)/%/3_scan.odb: $(BUILD)/%/scan.inputs
	$(call layout_env,$*) $(call layout_stage,flow/scan_swap.tcl,$(BUILD)/$*/3_scan.log)
	@grep -E '^scan:' $(BUILD)/$*/3_scan.log

$(foreach level,$(LEVELS),$(BUILD)/$(level)/4_pdn.odb): $(BUILD)/%/4_pdn.odb: $(BUILD)/%/pdn.inputs
	$(call layout_env,$*) $(call layout_stage,flow/pdn.tcl,$(BUILD)/$*/4_pdn.log)

$(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb): $(BUILD)/%/5_place.odb: $(BUILD)/%/place.inputs
	$(call layout_env,$*) $(call layout_stage,flow/place.tcl,$(BUILD)/$*/5_place.log)
	@grep -E '^(worst slack|tns|Design area|regions:)' $(BUILD)/$*/5_place.log

# Partition: stitch the chains, build the tree, route, and time the result
part_env = $(call layout_env,vsch_part) FLOW_RCX_RULES=$(RCX_RULES)

$(BUILD)/vsch_part/5_stitch.odb: $(BUILD)/vsch_part/stitch.inputs
	$(part_env) $(call layout_stage,flow/scan_stitch.tcl,$(BUILD)/vsch_part/5_stitch.log)
	@grep -E '^scan:' $(BUILD)/vsch_part/5_stitch.log

$(BUILD)/vsch_part/6_cts.odb: $(BUILD)/vsch_part/cts.inputs
	$(part_env) $(call layout_stage,flow/cts.tcl,$(BUILD)/vsch_part/6_cts.log)
	@grep -E '^(cts:|worst slack|tns)' $(BUILD)/vsch_part/6_cts.log

$(BUILD)/vsch_part/7_grt.odb: $(BUILD)/vsch_part/grt.inputs
	$(part_env) $(call layout_stage,flow/global_route.tcl,$(BUILD)/vsch_part/7_grt.log)
	@grep -E '^(grt:|worst slack|tns)|$(PNR_OVERFLOW_MESSAGE)' $(BUILD)/vsch_part/7_grt.log

$(BUILD)/vsch_part/8_route.odb: $(BUILD)/vsch_part/route.inputs
	$(part_env) $(call layout_stage,flow/detail_route.tcl,$(BUILD)/vsch_part/8_route.log)
	@grep -E '^(route:|worst slack|tns)' $(BUILD)/vsch_part/8_route.log
$(BUILD)/vsch_part/6_cts.def: $(BUILD)/vsch_part/6_cts.odb
$(BUILD)/vsch_part/8_route.def: $(BUILD)/vsch_part/8_route.odb

$(BUILD)/vsch_part/9_final.spef: $(BUILD)/vsch_part/final.inputs
	$(part_env) $(call layout_stage,flow/final.tcl,$(BUILD)/vsch_part/9_final.log)
	@grep -E '^(final:|worst slack|tns)' $(BUILD)/vsch_part/9_final.log

# Merge the kit's cell layouts into the routed layout; the SRAMs have none
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/vsch_part/vsch_part.gds: $(BUILD)/vsch_part/gds.inputs
	$(LAYOUT_PYTHON) flow/stream_gds.py tech=$(PLATFORM_DIR)/KLayout/asap7.lyt def=$(BUILD)/vsch_part/8_route.def out=$@ \
	  gds="$(KIT_GDS)" lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" black_boxes='^fakeram' > $(BUILD)/vsch_part/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/vsch_part/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/vsch_part/gds.log

# Pictures of the routed partition and of the congestion of its placement
image_env = FLOW_LEVEL=vsch_part IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" QT_QPA_PLATFORM=offscreen

doc/images/vsch_part.png: $(BUILD)/vsch_part/8_route.def flow/image.tcl flow/vsch_part.tcl
	@mkdir -p $(@D)
	$(image_env) IMAGE_DEF=$< IMAGE_PNG=$@ \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/vsch_part/image.log 2>&1 || { tail -20 $(BUILD)/vsch_part/image.log; exit 1; }
	convert $@ -colors 128 PNG8:$@

doc/images/vsch_part_congestion.png: $(BUILD)/vsch_part/6_cts.def flow/image.tcl flow/vsch_part.tcl
	@mkdir -p $(@D)
	$(image_env) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_CONGESTION=1 \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/vsch_part/congestion_image.log 2>&1 \
	  || { tail -20 $(BUILD)/vsch_part/congestion_image.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

# Hot-spot ECO on the frozen routed partition: the IR estimate finds the hot
# squares, the ECO adds straps and spreads clock buffers there, and the
# estimate runs again on the result
ir_env = IR_LEVEL=vsch_part FLOW_TYPICAL_LIBS="$(FLOW_TYPICAL_LIBS)"

.PHONY: eco-part
eco-part: $(ECO)/vsch_part.gds

$(ECO)/10_eco.odb: $(BUILD)/vsch_part/9_final.spef flow/eco_vsch_part.tcl scripts/ir_estimate.tcl scripts/ir_map.py
	@mkdir -p $(ECO)
	$(ir_env) IR_DB=$(BUILD)/vsch_part/8_route.odb IR_SPEF=$(BUILD)/vsch_part/9_final.spef IR_OUT=$(ECO)/ir_before \
	  $(call layout_stage,scripts/ir_estimate.tcl,$(ECO)/ir_before.log)
	python3 scripts/ir_map.py $(ECO)/ir_before --level vsch_part --bin 5.4 --hot 6 --png $(ECO)/ir_before.png \
	  --map-only --hot-file $(ECO)/hot_squares.txt --hot-mv 2.8
	$(part_env) ECO_RESULTS=$(ECO) ECO_HOT_SQUARES=$(ECO)/hot_squares.txt \
	  $(call layout_stage,flow/eco_vsch_part.tcl,$(ECO)/10_eco.log)
	@grep -E '^eco:' $(ECO)/10_eco.log
	$(ir_env) IR_DB=$(ECO)/10_eco.odb IR_SPEF=$(ECO)/10_eco.spef IR_OUT=$(ECO)/ir_after \
	  $(call layout_stage,scripts/ir_estimate.tcl,$(ECO)/ir_after.log)
	python3 scripts/ir_map.py $(ECO)/ir_after --level vsch_part --bin 5.4 --hot 6 --png $(ECO)/ir_after.png

$(ECO)/vsch_part.gds: $(ECO)/10_eco.odb flow/stream_gds.py
	$(LAYOUT_PYTHON) flow/stream_gds.py tech=$(PLATFORM_DIR)/KLayout/asap7.lyt def=$(ECO)/10_eco.def out=$@ \
	  gds="$(KIT_GDS)" lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" black_boxes='^fakeram' > $(ECO)/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gds.log; exit 1; }
	@grep '^gds:' $(ECO)/gds.log

# Views of the partition after the ECO, for the top's sign-off, each corner
# in a session of its own
ECO_VIEWS := $(foreach view,vsch_part.lef vsch_part_ss.lib vsch_part_ff.lib vsch_part_tt.lib,$(ECO)/views/$(view))
.PHONY: views-part-eco
views-part-eco: $(ECO_VIEWS)

$(ECO_VIEWS) &: $(ECO)/10_eco.odb flow/views.tcl constraints/vsch_part.sdc
	@mkdir -p $(ECO)/views
	$(call layout_env,vsch_part) FLOW_RESULTS=$(ECO) FLOW_VIEW_STAGE=10_eco FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=ss \
	  $(call layout_stage,flow/views.tcl,$(ECO)/views/views_ss.log)
	$(call layout_env,vsch_part) FLOW_RESULTS=$(ECO) FLOW_VIEW_STAGE=10_eco FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=ff \
	  FLOW_LIBS="$(FLOW_FAST_LIBS)" $(call layout_stage,flow/views.tcl,$(ECO)/views/views_ff.log)
	$(call layout_env,vsch_part) FLOW_RESULTS=$(ECO) FLOW_VIEW_STAGE=10_eco FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=tt \
	  FLOW_LIBS="$(FLOW_TYPICAL_LIBS)" $(call layout_stage,flow/views.tcl,$(ECO)/views/views_tt.log)

signoff-part-eco: $(ECO)/vsch_part.gds
	signoff run -j $(THREADS) signoff/vsch_part_eco.toml --out build/signoff/vsch_part_eco

# Sign-off of the routed partition
signoff-part: $(BUILD)/vsch_part/vsch_part.gds $(BUILD)/vsch_part/9_final.spef
	signoff run -j $(THREADS) signoff/vsch_part.toml --out build/signoff/vsch_part_full

# Sign-off of the routed top after its timing ECO
signoff-top: $(TOP_ECO)/vsch_top.gds $(TOP_ECO)/11_final_func_ss.rpt
	signoff run -j $(THREADS) signoff/vsch_top.toml --out build/signoff/vsch_top_full

# Top: stitch the own chains, build the tree, route, and time the result
top_env = $(call layout_env,vsch_top) FLOW_RCX_RULES=$(RCX_RULES)

$(BUILD)/vsch_top/5_stitch.odb: $(BUILD)/vsch_top/stitch.inputs
	$(top_env) $(call layout_stage,flow/scan_stitch.tcl,$(BUILD)/vsch_top/5_stitch.log)
	@grep -E '^scan:' $(BUILD)/vsch_top/5_stitch.log

$(BUILD)/vsch_top/6_cts.odb: $(BUILD)/vsch_top/cts.inputs
	$(top_env) $(call layout_stage,flow/cts_vsch_top.tcl,$(BUILD)/vsch_top/6_cts.log)
	@grep -E '^(cts:|worst slack|tns)' $(BUILD)/vsch_top/6_cts.log

$(BUILD)/vsch_top/7_grt.odb: $(BUILD)/vsch_top/grt.inputs
	$(top_env) $(call layout_stage,flow/global_route.tcl,$(BUILD)/vsch_top/7_grt.log)
	@grep -E '^(grt:|worst slack|tns)|$(PNR_OVERFLOW_MESSAGE)' $(BUILD)/vsch_top/7_grt.log

$(BUILD)/vsch_top/8_route.odb: $(BUILD)/vsch_top/route.inputs
	$(top_env) $(call layout_stage,flow/detail_route.tcl,$(BUILD)/vsch_top/8_route.log)
	@grep -E '^(route:|worst slack|tns)' $(BUILD)/vsch_top/8_route.log
$(BUILD)/vsch_top/6_cts.def: $(BUILD)/vsch_top/6_cts.odb
$(BUILD)/vsch_top/8_route.def: $(BUILD)/vsch_top/8_route.odb

$(BUILD)/vsch_top/9_final.spef: $(BUILD)/vsch_top/final.inputs
	$(top_env) $(call layout_stage,flow/final.tcl,$(BUILD)/vsch_top/9_final.log)
	@grep -E '^(final:|worst slack|tns)' $(BUILD)/vsch_top/9_final.log

# The top's final timing once more, each mode at each corner in a session of
# its own as sign-off times them, so that the port budgets count from that
# corner's mean arrival as a number. The routed-flow check judges these; the
# repair stages load both corners and count from a reference register.
$(TOP_SCENE_LOGS): $(BUILD)/vsch_top/9_scene_%.log: $(BUILD)/vsch_top/scene.inputs
	$(top_env) FLOW_SPEF=$(BUILD)/vsch_top/9_final.spef FLOW_SCENE=$* FLOW_FINAL_STAGE="8_route 9_scene" \
	  $(call layout_stage,flow/final.tcl,$@)
	@grep -E '^final:' $@

# Merge the cells' layouts and the partition's, after its hot-spot ECO, into
# the routed top
$(BUILD)/vsch_top/vsch_top.gds: $(BUILD)/vsch_top/gds.inputs
	$(LAYOUT_PYTHON) flow/stream_gds.py tech=$(PLATFORM_DIR)/KLayout/asap7.lyt def=$(BUILD)/vsch_top/8_route.def out=$@ \
	  gds="$(KIT_GDS) $(ECO)/vsch_part.gds" lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/vsch_part/views/vsch_part.lef" \
	  black_boxes='^fakeram' > $(BUILD)/vsch_top/gds.log 2>&1 || { tail -20 $(BUILD)/vsch_top/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/vsch_top/gds.log

# Top timing ECO on the routed database. Its timing reads OpenRCX's
# extraction of the DEF, which sign-off uses too, and the partition's views
# after its hot-spot ECO, which sign-off reads.

# The kit's clock gates pass their clock only under a condition on ENA and
# SE, which can leave their registers untimed where a constant holds it.
# Sign-off times the gates without it, and so does the ECO, from run-time
# copies of the libraries.
GATED_LIB_DIR := $(BUILD)/lib
gated_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATED_LIB_DIR)/$(notdir $(lib)),$(lib)))
GATED_LIBS := $(filter $(GATED_LIB_DIR)/%,$(call gated_libs,$(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS)))
$(GATED_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA' $@) -eq 0

top_eco_env = $(top_env) FLOW_BLOCK_LIBS=$(ECO)/views/vsch_part_ss.lib FLOW_BLOCK_FAST_LIBS=$(ECO)/views/vsch_part_ff.lib \
  FLOW_SLOW_LIBS="$(call gated_libs,$(FLOW_SLOW_LIBS))" FLOW_FAST_LIBS="$(call gated_libs,$(FLOW_FAST_LIBS))"
rcx_extract = $(call layout_env,$(or $(3),vsch_top)) FLOW_RCX_RULES=$(RCX_RULES) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/extract_rcx.tcl > $(2:.spef=.log) 2>&1 || { tail -20 $(2:.spef=.log); exit 1; }

.PHONY: eco-top
.SECONDARY: $(TOP_ECO)/10_eco.def $(TOP_ECO)/10_eco.v $(TOP_ECO)/11_pre_eco.def $(TOP_ECO)/11_pre_eco.v $(TOP_ECO)/11_eco.v
eco-top: $(TOP_ECO)/vsch_top.gds $(TOP_ECO)/11_final_func_ss.rpt $(TOP_ECO_SCENE_LOGS)

$(TOP_ECO)/8_route_rcx.spef: $(BUILD)/vsch_top/8_route.def flow/extract_rcx.tcl
	@mkdir -p $(@D)
	$(call rcx_extract,$<,$@)

# Two rounds, the second on the extraction of the first's routing
top_eco_inputs := flow/eco_vsch_top.tcl flow/eco_route.tcl flow/read_scenes.tcl flow/vsch_top.tcl $(ECO_VIEWS) $(GATED_LIBS)
$(TOP_ECO)/10_eco.odb: $(TOP_ECO)/8_route_rcx.spef $(BUILD)/vsch_top/8_route.odb $(top_eco_inputs)
	$(top_eco_env) ECO_RESULTS=$(TOP_ECO) ECO_SPEF=$< ECO_FROM=8_route ECO_TO=10_eco \
	  $(call layout_stage,flow/eco_vsch_top.tcl,$(TOP_ECO)/10_eco.log)
	@grep -E '^eco:' $(TOP_ECO)/10_eco.log
$(TOP_ECO)/11_pre_eco.odb: $(TOP_ECO)/10_eco_rcx.spef $(TOP_ECO)/10_eco.odb $(top_eco_inputs)
	$(top_eco_env) FLOW_RESULTS=$(TOP_ECO) ECO_RESULTS=$(TOP_ECO) ECO_SPEF=$< ECO_FROM=10_eco ECO_TO=11_pre_eco \
	  $(call layout_stage,flow/eco_vsch_top.tcl,$(TOP_ECO)/11_pre_eco.log)
	@grep -E '^eco:' $(TOP_ECO)/11_pre_eco.log

# Last step: swap delay cells for faster ones on outputs that the rounds'
# hold repair padded past setup, and slower cells of the same width onto
# outputs short of hold, from the hold that each fast scene gives in a
# session of its own
TRIM_HOLD := $(foreach scene,func_ff shift_ff,$(TOP_ECO)/11_pre_eco_hold_$(scene).txt)
$(TRIM_HOLD): $(TOP_ECO)/11_pre_eco_hold_%.txt: $(TOP_ECO)/11_pre_eco_rcx.spef $(TOP_ECO)/11_pre_eco.odb \
  flow/eco_trim_hold.tcl flow/eco_outputs.tcl flow/read_scenes.tcl
	$(top_eco_env) FLOW_RESULTS=$(TOP_ECO) FLOW_SPEF=$< FLOW_SCENE=$* ECO_FROM=11_pre_eco ECO_HOLD_FILE=$@ \
	  $(call layout_stage,flow/eco_trim_hold.tcl,$(@:.txt=.log))
	@grep -E '^trim:' $(@:.txt=.log)

# The last step also buffers the nets that OpenSTA finds over their slew
# limit on the same database, one mode at the slow corner a session
ECO_SLEW := $(foreach mode,func shift,$(TOP_ECO)/11_pre_eco_slew_$(mode).txt)
$(ECO_SLEW): $(TOP_ECO)/11_pre_eco_slew_%.txt: $(TOP_ECO)/11_pre_eco_rcx.spef $(TOP_ECO)/11_pre_eco.v flow/eco_slew.tcl \
  constraints/vsch_top.sdc $(ECO_VIEWS) $(GATED_LIBS)
	SLEW_LIBS="$(call gated_libs,$(FLOW_SLOW_LIBS)) $(ECO)/views/vsch_part_ss.lib" SLEW_NETLIST=$(TOP_ECO)/11_pre_eco.v \
	  SLEW_TOP=vsch_top SLEW_SPEF=$< SLEW_MODE=$* SLEW_SDC=constraints/vsch_top.sdc SLEW_FILE=$@ \
	  $(STA) -no_splash -exit flow/eco_slew.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	@grep -E '^slew:' $(@:.txt=.log)
# The ECO's result is screened the same way, and no net may stay over its
# limit; the check must fail on a list that names one
ECO_SLEW_AFTER := $(foreach mode,func shift,$(TOP_ECO)/11_eco_slew_$(mode).txt)
$(ECO_SLEW_AFTER): $(TOP_ECO)/11_eco_slew_%.txt: $(TOP_ECO)/11_eco_rcx.spef $(TOP_ECO)/11_eco.v flow/eco_slew.tcl \
  constraints/vsch_top.sdc $(ECO_VIEWS) $(GATED_LIBS)
	SLEW_LIBS="$(call gated_libs,$(FLOW_SLOW_LIBS)) $(ECO)/views/vsch_part_ss.lib" SLEW_NETLIST=$(TOP_ECO)/11_eco.v \
	  SLEW_TOP=vsch_top SLEW_SPEF=$< SLEW_MODE=$* SLEW_SDC=constraints/vsch_top.sdc SLEW_FILE=$@ \
	  $(STA) -no_splash -exit flow/eco_slew.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	@grep -E '^slew:' $(@:.txt=.log)
.PHONY: check-slew-top-eco
check-slew-top-eco: $(ECO_SLEW_AFTER)
	if python3 scripts/check_slew.py tests/cases/slew_over.txt > $(TOP_ECO)/bad_slew.log; \
	  then echo "check-slew-top-eco: the slew check passed a list with a net over its limit"; exit 1; fi
	grep -E 'FAIL  mode func: net1 at buf1/A 375.5 ps' $(TOP_ECO)/bad_slew.log
	python3 scripts/check_slew.py $(ECO_SLEW_AFTER)

$(TOP_ECO)/11_eco.odb: $(TOP_ECO)/11_pre_eco_rcx.spef $(TOP_ECO)/11_pre_eco.odb $(TRIM_HOLD) $(ECO_SLEW) flow/eco_trim_top.tcl \
  flow/eco_outputs.tcl $(top_eco_inputs)
	$(top_eco_env) FLOW_RESULTS=$(TOP_ECO) ECO_RESULTS=$(TOP_ECO) ECO_SPEF=$< ECO_FROM=11_pre_eco ECO_TO=11_eco \
	  ECO_HOLD_FILES="$(TRIM_HOLD)" ECO_SLEW_FILES="$(ECO_SLEW)" $(call layout_stage,flow/eco_trim_top.tcl,$(TOP_ECO)/11_eco.log)
	@grep -E '^(trim|eco):' $(TOP_ECO)/11_eco.log
$(TOP_ECO)/%_eco.def $(TOP_ECO)/%_eco.v: $(TOP_ECO)/%_eco.odb
	@test -f $@

$(TOP_ECO)/%_eco_rcx.spef: $(TOP_ECO)/%_eco.def flow/extract_rcx.tcl
	$(call rcx_extract,$<,$@)

$(TOP_ECO)/11_final_func_ss.rpt: $(TOP_ECO)/11_eco_rcx.spef flow/final.tcl $(GATED_LIBS)
	$(top_eco_env) FLOW_RESULTS=$(TOP_ECO) FLOW_SPEF=$< FLOW_FINAL_STAGE="11_eco 11_final" \
	  $(call layout_stage,flow/final.tcl,$(TOP_ECO)/11_final.log)
	@grep -E '^(final:|worst slack|tns)' $(TOP_ECO)/11_final.log

# and each mode at each corner alone, as before the ECO
$(TOP_ECO_SCENE_LOGS): $(TOP_ECO)/11_scene_%.log: $(TOP_ECO)/11_eco_rcx.spef $(TOP_ECO)/11_eco.odb flow/final.tcl \
  flow/read_scenes.tcl $(GATED_LIBS)
	$(top_eco_env) FLOW_RESULTS=$(TOP_ECO) FLOW_SPEF=$< FLOW_SCENE=$* FLOW_FINAL_STAGE="11_eco 11_scene" \
	  $(call layout_stage,flow/final.tcl,$@)
	@grep -E '^final:' $@

$(TOP_ECO)/vsch_top.gds: $(TOP_ECO)/11_eco.def flow/stream_gds.py $(ECO)/vsch_part.gds
	$(LAYOUT_PYTHON) flow/stream_gds.py tech=$(PLATFORM_DIR)/KLayout/asap7.lyt def=$< out=$@ \
	  gds="$(KIT_GDS) $(ECO)/vsch_part.gds" lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/vsch_part/views/vsch_part.lef" \
	  black_boxes='^fakeram' > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; exit 1; }
	@grep '^gds:' $(TOP_ECO)/gds.log

# Flat timing across the hierarchy: the routed top after its timing ECO over
# the partition after its hot-spot ECO, each level with its own OpenRCX
# extraction. Each mode and corner takes a session of its own, as in
# sign-off, so that the port budgets count from that corner's mean arrival.
FLAT_SCENES := func_ss func_ff shift_ss shift_ff
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SCENES))
# The partition after its ECO, extracted as the top is
$(ECO)/10_eco_rcx.spef: $(ECO)/10_eco.odb flow/extract_rcx.tcl
	$(call rcx_extract,$(ECO)/10_eco.def,$@,vsch_part)

flat-timing: $(addprefix flat-timing-,$(FLAT_SCENES))

flat_env = FLAT_TOP_NETLIST=$(TOP_ECO)/11_eco.v FLAT_TOP_SPEF=$(TOP_ECO)/11_eco_rcx.spef \
  FLAT_PART_NETLIST=$(ECO)/10_eco.v FLAT_PART_SPEF=$(ECO)/10_eco_rcx.spef FLAT_REPORTS=build/timing/$(1)_$(2) \
  FLAT_MODES=$(word 1,$(subst _, ,$(2))) FLAT_CORNERS=$(word 2,$(subst _, ,$(2)))

$(addprefix flat-timing-,$(FLAT_SCENES)): flat-timing-%: $(TOP_ECO)/11_eco_rcx.spef $(ECO)/10_eco_rcx.spef
	@mkdir -p build/timing
	$(call flat_env,flat,$*) $(call layout_stage,scripts/flat_timing.tcl,build/timing/flat_$*.log)
	@grep '^flat:' build/timing/flat_$*.log

# Clock arrival across the hierarchy on the same layouts, each mode and
# corner in a session of its own: at each partition, the pin, the partition's
# tree, its boundary registers and the top's registers facing them. The
# report fails where the top's registers and the boundary registers differ by
# more than FLAT_CLOCK_TOLERANCE (30 ps), or where an arrival or a boundary
# register is missing. The constraints set no clock slew limit, so it
# measures no clock slew. The scenes' tables are collected in one report.
CLOCK_REPORT := build/timing/clock_report_top.rpt
.PHONY: clock-report-top clock-report-checks $(addprefix clock-report-top-,$(FLAT_SCENES))
clock-report-top: $(addprefix clock-report-top-,$(FLAT_SCENES))
	{ head -1 build/timing/clock_$(firstword $(FLAT_SCENES))/clock_arrival.rpt; \
	  for scene in $(FLAT_SCENES); do tail -n +2 build/timing/clock_$$scene/clock_arrival.rpt; done; \
	  grep -h -E '^clock: .*(largest error|slew)' $(foreach scene,$(FLAT_SCENES),build/timing/clock_$(scene).log); \
	} > $(CLOCK_REPORT)
	cat $(CLOCK_REPORT)

$(addprefix clock-report-top-,$(FLAT_SCENES)): clock-report-top-%: $(TOP_ECO)/11_eco_rcx.spef $(ECO)/10_eco_rcx.spef
	@mkdir -p build/timing
	$(call flat_env,clock,$*) $(call layout_stage,scripts/clock_report.tcl,build/timing/clock_$*.log)
	@grep '^clock:' build/timing/clock_$*.log

# The clock report must fail on a clock slew limit of 5 ps and an arrival
# tolerance of 0.01 ps
clock-report-checks: $(TOP_ECO)/11_eco_rcx.spef $(ECO)/10_eco_rcx.spef
	@mkdir -p build/timing
	if $(call flat_env,clock_bad,func_ss) FLAT_SDC=tests/cases/clock_slew_limit.sdc FLAT_CLOCK_TOLERANCE=0.01 \
	  $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > build/timing/clock_bad.log 2>&1; \
	  then echo "clock-report-checks: the clock report passed a 5 ps slew limit"; exit 1; fi
	grep -E 'FAIL func_ss: [0-9]+ clock pins over the 5 ps slew limit' build/timing/clock_bad.log
	grep -E 'FAIL func_ss u_part[0-9]: top registers at' build/timing/clock_bad.log

# Supply bump feed points for the top's IR check, from its M9 mesh
.PHONY: bumps-top
bumps-top: $(BUILD)/vsch_top/5_place.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/vsch_top.bumps.toml

# Picture of the routed top
doc/images/vsch_top.png: $(BUILD)/vsch_top/8_route.def flow/image.tcl flow/vsch_top.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=vsch_top IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/vsch_part/views/vsch_part.lef" \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 IMAGE_HEAT_MAP="Placement Density" \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/vsch_top/image.log 2>&1 || { tail -20 $(BUILD)/vsch_top/image.log; exit 1; }

# Congestion of the top's global route, from the database after the tree
doc/images/vsch_top_congestion.png: $(BUILD)/vsch_top/6_cts.def flow/image.tcl flow/vsch_top.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=vsch_top IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/vsch_part/views/vsch_part.lef" \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 IMAGE_CONGESTION=1 \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/vsch_top/congestion_image.log 2>&1 \
	  || { tail -20 $(BUILD)/vsch_top/congestion_image.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

$(PART_VIEWS) &: $(BUILD)/vsch_part/views.inputs
	@mkdir -p $(BUILD)/vsch_part/views
	$(call layout_env,vsch_part) FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=ss \
	  $(call layout_stage,flow/views.tcl,$(BUILD)/vsch_part/views/views_ss.log)
	$(call layout_env,vsch_part) FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=ff FLOW_LIBS="$(FLOW_FAST_LIBS)" \
	  $(call layout_stage,flow/views.tcl,$(BUILD)/vsch_part/views/views_ff.log)
	$(call layout_env,vsch_part) FLOW_NO_DRIVERS=1 FLOW_VIEW_CORNER=tt FLOW_LIBS="$(FLOW_TYPICAL_LIBS)" \
	  $(call layout_stage,flow/views.tcl,$(BUILD)/vsch_part/views/views_tt.log)

# Equivalence of each level's synthesized netlist with its RTL; the checker
# wants real paths, so the build link is resolved
.PHONY: equiv-part equiv-top
equiv-part: $(BUILD)/vsch_part/1_synth.v
	$(call equivalence,vsch_part,$(abspath $(PART_RTL)),,$(realpath $<),$(realpath $(BUILD))/vsch_part/equiv,core_clk,$(realpath $(BUILD))/vsch_part/synth/stages)

equiv-top: $(BUILD)/vsch_top/1_synth.v
	$(call equivalence_boxed,vsch_top,$(abspath $(TOP_RTL)),vsch_part,$(realpath $<),$(realpath $(BUILD))/vsch_top/equiv,core_clk fab_clk,$(realpath $(BUILD))/vsch_top/synth/stages)

# Equivalence of each level's routed netlist with its RTL, on a copy
# without filler and tap cells and without the stitched scan outputs
.PHONY: equiv-part-final equiv-top-final
equiv-part-final: $(BUILD)/vsch_part/9_final.spef
	python3 scripts/netlist_for_proof.py $(BUILD)/vsch_part/9_final.v $(BUILD)/vsch_part/proof_net.v --top vsch_part --drop-port scan_out
	$(call equivalence,vsch_part,$(abspath $(PART_RTL)),,$(realpath $(BUILD))/vsch_part/proof_net.v,$(realpath $(BUILD))/vsch_part/equiv_final,core_clk,$(realpath $(BUILD))/vsch_part/synth/stages,scan_out)

equiv-top-final: $(BUILD)/vsch_top/9_final.spef
	python3 scripts/netlist_for_proof.py $(BUILD)/vsch_top/9_final.v $(BUILD)/vsch_top/proof_net.v --top vsch_top --drop-port scan_out
	$(call equivalence_boxed,vsch_top,$(abspath $(TOP_RTL)),vsch_part,$(realpath $(BUILD))/vsch_top/proof_net.v,$(realpath $(BUILD))/vsch_top/equiv_final,core_clk fab_clk,$(realpath $(BUILD))/vsch_top/synth/stages,scan_out,core_rst_n fab_rst_n)

# The same for the top after its timing ECO
.PHONY: equiv-top-eco
equiv-top-eco: $(TOP_ECO)/11_final_func_ss.rpt
	python3 scripts/netlist_for_proof.py $(TOP_ECO)/11_final.v $(TOP_ECO)/proof_net.v --top vsch_top --drop-port scan_out
	$(call equivalence_boxed,vsch_top,$(abspath $(TOP_RTL)),vsch_part,$(realpath $(TOP_ECO))/proof_net.v,$(realpath $(TOP_ECO))/equiv,core_clk fab_clk,$(realpath $(BUILD))/vsch_top/synth/stages,scan_out,core_rst_n fab_rst_n)

# Floorplan, scan and Vt checks on the placed layouts
OPENROAD ?= openroad
.PHONY: check-floorplan-part check-floorplan-top check-vt-part check-vt-top check-checks
check_env = CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/5_place.def \
  FLOW_BLOCK_LEFS="$(if $(filter vsch_top,$(1)),$(BUILD)/vsch_part/views/vsch_part.lef)"

check-floorplan-part: $(BUILD)/vsch_part/5_place.odb
	$(call check_env,vsch_part) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -vE '^\[INFO|^$$'; exit $${PIPESTATUS[0]}

check-floorplan-top: $(BUILD)/vsch_top/5_place.odb
	$(call check_env,vsch_top) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -vE '^\[INFO|^$$'; exit $${PIPESTATUS[0]}

check-vt-part: $(BUILD)/vsch_part/5_place.odb
	python3 scripts/vt_share.py $(BUILD)/vsch_part/5_place.def

check-vt-top: $(BUILD)/vsch_top/5_place.odb
	python3 scripts/vt_share.py $(BUILD)/vsch_top/5_place.def

# Each check must fail on a spoiled input
check-checks: $(BUILD)/vsch_part/5_place.odb
	CHECK_GOOD_DEF=$(BUILD)/vsch_part/5_place.def CHECK_BAD_DEF=$(BUILD)/vsch_part/bad_floorplan.def \
	  $(OPENROAD) -no_splash -exit tests/cases/bad_floorplan.tcl 2>&1 | grep '^bad'
	if CHECK_LEVEL=vsch_part CHECK_DEF=$(BUILD)/vsch_part/bad_floorplan.def FLOW_BLOCK_LEFS= \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/vsch_part/bad_floorplan.log 2>&1; \
	  then echo "check-checks: the floorplan check passed a spoiled layout"; exit 1; fi
	grep -E 'FAIL|check:' $(BUILD)/vsch_part/bad_floorplan.log
	! python3 scripts/vt_share.py tests/cases/slvt_heavy.v

FORCE:

include ci.mk
include flow/handoff.mk
