# Equivalence of a level that holds black boxes

# The checker reads no synthesis stage that leaves a module undefined, and
# without those stages the top's search ran out of its budget, so each
# stage gets the boxes' modules appended
define equivalence_boxed
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
  $(foreach port,$(8),--remove-port $(port)) -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
cp $(4) $(5)/in/net.v
cp -r $(7) $(5)/in/stages
for stage in $(5)/in/stages/*.v; do cat $(5)/in/ref.v.boxes >> $$stage; done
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
grep -o 'Verdict: [A-Z]*' $(5)/run.log
endef
