# Continuous integration and the project's own checks

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-function ci-function-part ci-function-top ci-layout ci-early-part ci-early-top \
  ci-layout-checks model

# Run the function checks beside the layout flow
ci:
	$(SIGNOFF) lock
	$(MAKE) -j 2 ci-function ci-layout

ci-function: ci-function-part ci-function-top

ci-function-part:
	$(SIGNOFF) run signoff/vsch_part.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_part_function

ci-function-top:
	$(SIGNOFF) run signoff/vsch_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_top_function

# Take both levels through the flow, then hold the placed layouts to the
# constraints and to the floorplan and scan targets
ci-layout: place-part place-top
	$(MAKE) ci-early-part ci-early-top ci-layout-checks

ci-early-part: $(BUILD)/vsch_part/5_place.odb
	$(SIGNOFF) run signoff/vsch_part.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/vsch_part/5_place.def --out build/signoff/ci_part_early

ci-early-top: $(BUILD)/vsch_top/5_place.odb
	$(SIGNOFF) run signoff/vsch_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/vsch_top/5_place.def --out build/signoff/ci_top_early

ci-layout-checks: check-floorplan-part check-floorplan-top check-vt-part check-vt-top check-checks

# Protocol models and the reference model, outside CI
model:
	python3 model/node_rate.py
	sh model/murphi/check.sh
