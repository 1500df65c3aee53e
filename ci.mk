# Continuous integration and the project's own checks

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-function ci-function-part ci-function-top ci-layout ci-layout-top ci-layout-rest ci-early-part ci-early-top \
  ci-layout-checks ci-route-part ci-route-top ci-route-top-eco check-units check-slew-top-eco check-route-checks check-resets-top check-reset-checks check-bumps-top check-bump-checks scan-shift-part x-reset-part scan-shift-top x-reset-top check-scan-checks check-ir-checks model check-band-assertions check-band-unit

# Run the function checks beside the layout flow
ci:
	$(SIGNOFF) lock
	$(MAKE) -j 2 ci-function ci-layout

ci-function: ci-function-part ci-function-top

ci-function-part:
	$(SIGNOFF) run signoff/vsch_part.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_part_function

ci-function-top:
	$(SIGNOFF) run signoff/vsch_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_top_function

# Take both levels through detailed routing, hold the layouts to the
# constraints and to the floorplan and scan targets, and prove the
# partition's routed netlist equal to its RTL. The top routes beside the
# other checks, which need only its placement, and then takes its timing
# ECO, whose netlist is proved equal to the top's RTL.
# The router and the repair steps repeat exactly only at a fixed thread
# count, so each stage runs at the count of the recorded runs (part-07,
# top-21 on 6, and the top's timing ECO of run top-13 on 4)
ci-layout:
	$(MAKE) THREADS=6 flow-part $(BUILD)/vsch_top/1_synth.v
	$(MAKE) THREADS=4 eco-part
	$(MAKE) THREADS=2 views-part-eco
	$(MAKE) THREADS=6 place-top stitch-top
	$(MAKE) -j 2 ci-layout-top ci-layout-rest

ci-layout-top:
	$(MAKE) THREADS=6 flow-top
	$(MAKE) ci-route-top
	$(MAKE) THREADS=4 eco-top
	$(MAKE) ci-route-top-eco check-slew-top-eco
	$(MAKE) THREADS=4 equiv-top-eco

ci-layout-rest:
	$(MAKE) ci-route-part ci-early-part ci-early-top ci-layout-checks equiv-part-final

ci-route-part: $(BUILD)/vsch_part/9_final.spef check-route-checks
	python3 scripts/check_route.py vsch_part $(BUILD)/vsch_part

# The top is judged on its final timing one mode and corner a session
ci-route-top: $(BUILD)/vsch_top/9_final.spef $(TOP_SCENE_LOGS)
	python3 scripts/check_route.py vsch_top $(BUILD)/vsch_top 8_route.log '9_scene_{scene}.log'

# The top after its timing ECO, timed on OpenRCX's extraction in both
# modes, one mode and corner a session, with the flow's slack row of the
# pending list; the check must fail on the ECO's logs spoiled too, where it
# takes no row
ci-route-top-eco: $(TOP_ECO)/11_final_func_ss.rpt $(TOP_ECO_SCENE_LOGS)
	python3 tests/cases/bad_route.py $(TOP_ECO) $(TOP_ECO)/bad_route 11_eco.log '11_scene_{scene}.log'
	if python3 scripts/check_route.py vsch_top $(TOP_ECO)/bad_route 11_eco.log '11_scene_{scene}.log' func,shift none \
	  > $(TOP_ECO)/bad_route.log; then echo "ci-route-top-eco: the route check passed spoiled logs"; exit 1; fi
	grep -E 'FAIL  vsch_top:routing:router_violations: 3 router violations' $(TOP_ECO)/bad_route.log
	grep -E 'FAIL  vsch_top:slack:hold/func/FF: -4.2 ps' $(TOP_ECO)/bad_route.log
	grep -E 'FAIL  vsch_top:routing:opens: 2 unrouted nets' $(TOP_ECO)/bad_route.log
	python3 scripts/check_route.py vsch_top $(TOP_ECO) 11_eco.log '11_scene_{scene}.log' func,shift

# The routed-flow check must fail on spoiled logs
check-route-checks: $(BUILD)/vsch_part/9_final.spef
	python3 tests/cases/bad_route.py $(BUILD)/vsch_part $(BUILD)/vsch_part/bad_route
	if python3 scripts/check_route.py vsch_part $(BUILD)/vsch_part/bad_route > $(BUILD)/vsch_part/bad_route.log; \
	  then echo "check-route-checks: the route check passed spoiled logs"; exit 1; fi
	grep -E 'FAIL  vsch_part:slack:hold/func/FF: -4.2 ps' $(BUILD)/vsch_part/bad_route.log
	grep -E 'FAIL  vsch_part:routing:opens: 2 unrouted nets' $(BUILD)/vsch_part/bad_route.log

ci-early-part: $(BUILD)/vsch_part/5_place.odb
	$(SIGNOFF) run signoff/vsch_part.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/vsch_part/5_place.def --out build/signoff/ci_part_early

ci-early-top: $(BUILD)/vsch_top/5_place.odb
	$(SIGNOFF) run signoff/vsch_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/vsch_top/5_place.def --out build/signoff/ci_top_early

ci-layout-checks: check-floorplan-part check-floorplan-top check-vt-part check-vt-top check-checks \
  scan-shift-part x-reset-part scan-shift-top x-reset-top check-scan-checks check-ir-checks check-resets-top \
  check-bumps-top check-band-assertions check-band-unit check-units

# The committed bump map must be the one that the generator gives for the
# placed top: its die, the 50 um grid centred on it, and the feed points on
# the M9 straps
check-bumps-top: $(BUILD)/vsch_top/5_place.odb check-bump-checks
	python3 scripts/check_bumps.py $(BUILD)/vsch_top/5_place.def signoff/vsch_top.bumps.toml

# The bump map check must pass a map generated for a small layout and fail
# it against the same layout 8 um wider
check-bump-checks:
	@mkdir -p $(BUILD)/checks
	python3 scripts/bump_sources.py tests/cases/bumps_small.def $(BUILD)/checks/bumps_small.toml
	python3 scripts/check_bumps.py tests/cases/bumps_small.def $(BUILD)/checks/bumps_small.toml
	if python3 scripts/check_bumps.py tests/cases/bumps_small_wide.def $(BUILD)/checks/bumps_small.toml \
	  > $(BUILD)/checks/bumps_wide.log 2>&1; then echo "check-bump-checks: the bump check passed a map of another die"; exit 1; fi
	grep -E 'FAIL the bump map was generated for a die 220.000 x 70.000 um, the placed top is 228.000 x 70.000 um' \
	  $(BUILD)/checks/bumps_wide.log

# Bound of each reset port into each clock that it reaches, on the top's
# synthesized netlist, one mode a session
STA ?= sta
RESET_MODES := func shift
reset_bounds = RESET_NETLISTS="$(1)" RESET_BLOCK_LIBS="$(2)" RESET_SDC=$(3) RESET_MODE=$(4) \
  $(STA) -no_splash -exit scripts/check_reset_bounds.tcl > $(5) 2>&1

check-resets-top: $(BUILD)/vsch_top/1_synth.v check-reset-checks
	@mkdir -p $(BUILD)/checks
	for mode in $(RESET_MODES); do \
	  $(call reset_bounds,$<,$(BUILD)/vsch_part/views/vsch_part_ss.lib,constraints/vsch_top.sdc,$$mode,$(BUILD)/checks/resets_$$mode.log) \
	    || { grep '^resets:' $(BUILD)/checks/resets_$$mode.log || tail -20 $(BUILD)/checks/resets_$$mode.log; exit 1; }; \
	  grep '^resets:' $(BUILD)/checks/resets_$$mode.log; \
	done

# The reset check must pass the committed constraints and fail the fabric
# reset bounded by the fabric period into core_clk, on a netlist of the four
# synchronizers
check-reset-checks:
	@mkdir -p $(BUILD)/checks
	$(call reset_bounds,tests/cases/reset_sync_pair.v,,constraints/vsch_top.sdc,func,$(BUILD)/checks/resets_good.log) \
	  || { grep '^resets:' $(BUILD)/checks/resets_good.log || tail -20 $(BUILD)/checks/resets_good.log; exit 1; }
	if $(call reset_bounds,tests/cases/reset_sync_pair.v,,tests/cases/reset_bound_fabric.sdc,func,$(BUILD)/checks/resets_bad.log); \
	  then echo "check-reset-checks: the reset check passed a fabric reset bounded by 2.0 ns into core_clk"; exit 1; fi
	grep -E 'FAIL func: fab_rst_n into core_clk bounded by 2000.0 ps' $(BUILD)/checks/resets_bad.log

# The bump and IR estimate scripts must fail on a pad off every strap, a
# drop over the share and an unreadable voltage
check-ir-checks:
	@mkdir -p $(BUILD)/checks
	if python3 scripts/bump_sources.py tests/cases/ir_bumps_off_strap.def $(BUILD)/checks/bumps.toml \
	  > $(BUILD)/checks/bumps.log 2>&1; then echo "check-ir-checks: bump_sources passed a pad off every strap"; exit 1; fi
	grep -E 'lies on no M9 strap' $(BUILD)/checks/bumps.log
	if python3 scripts/ir_map.py tests/cases/ir_estimate_bad --level vsch_part > $(BUILD)/checks/ir_map.log 2>&1; \
	  then echo "check-ir-checks: ir_map passed a spoiled estimate"; exit 1; fi
	grep -E 'OVER the share' $(BUILD)/checks/ir_map.log
	grep -E 'FAIL, cannot read VSS' $(BUILD)/checks/ir_map.log

# Protocol models and the reference model, outside CI
model:
	python3 model/node_rate.py
	sh model/murphi/check.sh

# Shift through every chain of the stitched partition, and read the control
# outputs after reset in four states
SRAM_MODELS := $(foreach model,tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v,--model $(model))
part_netlist := --netlist $(BUILD)/vsch_part/5_stitch.v

scan-shift-part: $(BUILD)/vsch_part/5_stitch.odb
	python3 scripts/scan_shift --top vsch_part $(part_netlist) --chains $(BUILD)/vsch_part/scan_chains.rpt \
	  $(SRAM_MODELS) --out $(BUILD)/vsch_part/scan_shift --simulator "$(SIM_NETLIST)"

x-reset-part: $(BUILD)/vsch_part/5_stitch.odb
	python3 scripts/x_after_reset --top vsch_part $(part_netlist) $(SRAM_MODELS) \
	  --out $(BUILD)/vsch_part/x_after_reset --simulator "$(SIM_NETLIST)"

# The same through the top's stitched netlist and the routed partitions
top_netlists := --netlist $(BUILD)/vsch_top/5_stitch.v --netlist $(BUILD)/vsch_part/9_final.v

scan-shift-top: $(BUILD)/vsch_top/5_stitch.odb $(BUILD)/vsch_part/9_final.spef
	python3 scripts/scan_shift --top vsch_top $(top_netlists) --chains $(BUILD)/vsch_top/scan_chains.rpt \
	  --chains $(BUILD)/vsch_part/scan_chains.rpt $(SRAM_MODELS) --out $(BUILD)/vsch_top/scan_shift --simulator "$(SIM_NETLIST)"

x-reset-top: $(BUILD)/vsch_top/5_stitch.odb $(BUILD)/vsch_part/9_final.spef
	python3 scripts/x_after_reset --top vsch_top $(top_netlists) $(SRAM_MODELS) \
	  --out $(BUILD)/vsch_top/x_after_reset --simulator "$(SIM_NETLIST)"

# Each scan and reset check must fail on a damaged netlist, for the reason given
check-scan-checks: $(BUILD)/vsch_part/5_stitch.odb
	python3 tests/cases/scan_damage.py $(BUILD)/vsch_part/5_stitch.v $(BUILD)/vsch_part/bad_swap.v --swap 0 1
	if python3 scripts/scan_shift --top vsch_part --netlist $(BUILD)/vsch_part/bad_swap.v \
	  --chains $(BUILD)/vsch_part/scan_chains.rpt $(SRAM_MODELS) --out $(BUILD)/vsch_part/bad_swap \
	  --simulator "$(SIM_NETLIST)" > $(BUILD)/vsch_part/bad_swap.log 2>&1; \
	  then echo "check-scan-checks: scan_shift passed swapped chains"; exit 1; fi
	grep -E 'FAIL chain 0: .* carries scan_in\[1\]' $(BUILD)/vsch_part/bad_swap.log
	python3 tests/cases/reset_damage.py $(BUILD)/vsch_part/5_stitch.v $(BUILD)/vsch_part/bad_reset.v \
	  --output vl0_link_en
	if python3 scripts/x_after_reset --top vsch_part --netlist $(BUILD)/vsch_part/bad_reset.v $(SRAM_MODELS) \
	  --out $(BUILD)/vsch_part/bad_reset --simulator "$(SIM_NETLIST)" > $(BUILD)/vsch_part/bad_reset.log 2>&1; \
	  then echo "check-scan-checks: x_after_reset passed a flop without reset"; exit 1; fi
	grep -E 'FAIL unknown vl0_link_en' $(BUILD)/vsch_part/bad_reset.log

# Each of the band's assertions must stop the simulator on the rule that it
# guards once a reset has been seen, and stay quiet on legal use and on the
# same breaks before the first reset
BAND_CHECKS ?= $(BUILD)/checks/band_assertions
BAND_BENCH := tb/unit/vsch_band_assertions_tb.sv

# $(call band_fails,CASE,MESSAGE)
define band_fails
echo "check-band-assertions: case $(1)"; \
if $(call simulate_case,$(BAND_CHECKS)/files.f,vsch_band_assertions_tb,+case=$(1),$(BAND_CHECKS)/$(1).log); \
  then tail -5 $(BAND_CHECKS)/$(1).log; echo "check-band-assertions: case $(1) broke its rule and the run passed"; exit 1; fi; \
grep -F '$(2)' $(BAND_CHECKS)/$(1).log || \
  { tail -20 $(BAND_CHECKS)/$(1).log; echo "check-band-assertions: case $(1) failed without '$(2)'"; exit 1; }
endef

check-band-assertions:
	@mkdir -p $(BAND_CHECKS)
	printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(TOP_RTL) $(BAND_BENCH) \
	  "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > $(BAND_CHECKS)/files.f
	@echo "check-band-assertions: case legal"
	$(call simulate_case,$(BAND_CHECKS)/files.f,vsch_band_assertions_tb,+case=legal,$(BAND_CHECKS)/legal.log) || \
	  { tail -20 $(BAND_CHECKS)/legal.log; echo "check-band-assertions: legal use failed"; exit 1; }
	grep -F 'CASE PASS legal' $(BAND_CHECKS)/legal.log
	@$(call band_fails,lane_pop,lane buffer popped while empty)
	@$(call band_fails,fifo_pop,band FIFO popped while empty)
	@$(call band_fails,side_pop,side buffer popped while empty)
	@$(call band_fails,local_pop,local buffer popped while empty)
	@$(call band_fails,local_full,local buffer pushed while full)
	@$(call band_fails,queue_overflow,result queue overflow)
	@$(call band_fails,load_last,descriptor load ends off index 7)
	@$(call band_fails,load_gap,descriptor load beats are not consecutive)
	@echo "check-band-assertions: every assertion fired on its case, legal use passed"

# Band unit bench: every port's share of a hot partition and of a saturated
# lane, and the band's own traffic cases, with stand-ins for the partitions
BAND_UNIT := $(BUILD)/band_unit
BAND_UNIT_TESTS := random commit allowance other_vault fair uniform reset starve starve_west share_west share_east share_return

.PHONY: check-band-unit
check-band-unit:
	@mkdir -p $(BAND_UNIT)
	printf '%s\n' $(TOP_RTL) tb/unit/vsch_band_unit_tb.sv \
	  "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > $(BAND_UNIT)/files.f
	@for test in $(BAND_UNIT_TESTS); do \
	  echo "check-band-unit: $$test"; \
	  $(call simulate_case,$(BAND_UNIT)/files.f,vsch_band_unit_tb,+test=$$test,$(BAND_UNIT)/$$test.log); \
	  grep -q '^BENCH PASS' $(BAND_UNIT)/$$test.log || { tail -12 $(BAND_UNIT)/$$test.log; echo "check-band-unit: $$test failed"; exit 1; }; \
	done
	@echo "check-band-unit: every case passed"

# Unit benches at seed 1, each judged by its own UNIT PASS line: the vault
# engine (admission, the pending list, parking and replay, link errors,
# stray flits, a stalled port, BIST and a reset in traffic), the scheduler,
# the partition, the register file and the control unit
UNIT_CHECKS := $(BUILD)/unit
UNIT_BENCHES := vault sched part regs ctrl

check-units:
	@mkdir -p $(UNIT_CHECKS)
	printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(TOP_RTL) \
	  "-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > $(UNIT_CHECKS)/files.f
	@for bench in $(UNIT_BENCHES); do \
	  echo "check-units: $$bench"; \
	  { cat $(UNIT_CHECKS)/files.f; echo tb/unit/vsch_$${bench}_unit_tb.sv; } > $(UNIT_CHECKS)/$$bench.f; \
	  $(call simulate_case,$(UNIT_CHECKS)/$$bench.f,vsch_$${bench}_unit_tb,,$(UNIT_CHECKS)/$$bench.log) || \
	    { grep -m 20 -E 'ERROR|FAIL' $(UNIT_CHECKS)/$$bench.log; tail -5 $(UNIT_CHECKS)/$$bench.log; echo "check-units: $$bench: the run failed"; exit 1; }; \
	  grep -q '^UNIT PASS' $(UNIT_CHECKS)/$$bench.log || \
	    { grep -m 20 -E 'ERROR|FAIL' $(UNIT_CHECKS)/$$bench.log; tail -5 $(UNIT_CHECKS)/$$bench.log; echo "check-units: $$bench: no UNIT PASS"; exit 1; }; \
	done
	@echo "check-units: every unit bench passed"
