# Tool commands for the flow

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,FILES,SDC,BLACKBOXES,EXTRA_LIBS,NETLIST,REPORTS)
define synthesize
mkdir -p $(7)
SIGNOFF_MODE=func SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
SYNTH_BLACKBOX="$(4)" SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(5)" \
SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_NETLIST=$(6) SYNTH_REPORTS=$(7) SYNTH_THREADS=$(THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT) > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }
grep -E '^(cells|registers|area|wns|tns) ' $(7)/synth.log
endef

# Place and route: the flow's Tcl stages run in this shell
PNR := laypnr
PNR_FLAGS := -threads $(THREADS) -no_splash -exit

# Settings that only this router knows, read by the stages that build trees
# and repair
export FLOW_PNR_SETTINGS := tools/pnr_settings.tcl

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Simulation
SIM := poppy
SIM_FLAGS := sim

# $(call simulate,FILELIST,TOP,SEED,LOG)
define simulate
$(SIM) $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Equivalence of a netlist with the RTL, in its own folder because the
# checker refuses linked paths and inputs in its working folder
EQUIV := eqcheck
EQUIV_WALL := 3600

# $(call equivalence,TOP,FILES,BLACKBOXES,NETLIST,FOLDER,CLOCKS,STAGES,REMOVED_PORTS,RESETS)
# Named resets are held low for 24 core cycles, longer than the core
# reset's minimum of 20 ns; without them the checker found no relation
# between the top's registers and ended with no answer.
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
  $(foreach port,$(8),--remove-port $(port)) -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
cp $(4) $(5)/in/net.v
cp -r $(7) $(5)/in/stages
printf '%s\n' \
  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),'$(lib)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" "control_rule: off" \
  $(if $(9),"reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(9),$(reset):@0)))}" "reset_cycles: 24") \
  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" \
  "report_json: report.json" "log_file: check.log" > $(5)/job.yaml
cd $(5) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef
comma := ,
space := $(subst ,, )

# Netlist simulation from a file list; the caller fills in {filelist} and {top}
SIM_NETLIST := $(SIM) $(SIM_FLAGS) -nospecify --threads $(THREADS) -f {filelist} --top {top} --seed 1
