# Hand-off views and the whole sign-off run

# Views of the top after its timing ECO, from the ECO's database and its
# OpenRCX extraction, which the view script reads under the ECO's stage name.
# Each corner takes a session of its own, with the partition's view of that
# corner after its hot-spot ECO and the libraries that the ECO timed with.
# The constraints leave out the input drivers, which would count into every
# arc of a view.
TOP_VIEW_SOURCE := $(TOP_ECO)/view_source
TOP_VIEWS := $(foreach view,vsch_top.lef vsch_top_ss.lib vsch_top_ff.lib vsch_top_tt.lib,$(TOP_VIEW_SOURCE)/views/$(view))
TOP_VIEW_GATED_LIBS := $(filter $(GATED_LIB_DIR)/%,$(call gated_libs,$(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_TYPICAL_LIBS)))
top_view_env = $(top_eco_env) FLOW_RESULTS=$(TOP_VIEW_SOURCE) FLOW_VIEW_STAGE=11_eco FLOW_SDC=flow/vsch_top_views.sdc \
  FLOW_VIEW_CORNER=$(1) FLOW_LIBS="$(call gated_libs,$(2))" FLOW_BLOCK_LIBS=$(ECO)/views/vsch_part_$(1).lib

.PHONY: views-top handoff signoff signoff-build
views-top: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_ECO)/11_eco_rcx.spef $(TOP_ECO)/11_eco.odb flow/views.tcl flow/read.tcl flow/vsch_top.tcl \
  flow/vsch_top_views.sdc constraints/vsch_top.sdc $(ECO_VIEWS) $(TOP_VIEW_GATED_LIBS)
	@mkdir -p $(TOP_VIEW_SOURCE)/views
	ln -sfn ../11_eco.odb $(TOP_VIEW_SOURCE)/11_eco.odb
	ln -sfn ../11_eco_rcx.spef $(TOP_VIEW_SOURCE)/11_eco.spef
	$(call top_view_env,ss,$(FLOW_SLOW_LIBS)) $(call layout_stage,flow/views.tcl,$(TOP_VIEW_SOURCE)/views/views_ss.log)
	$(call top_view_env,ff,$(FLOW_FAST_LIBS)) $(call layout_stage,flow/views.tcl,$(TOP_VIEW_SOURCE)/views/views_ff.log)
	$(call top_view_env,tt,$(FLOW_TYPICAL_LIBS)) $(call layout_stage,flow/views.tcl,$(TOP_VIEW_SOURCE)/views/views_tt.log)

# Hand-off folder of both levels, each after its ECO: GDS, abstract, timing
# views at SS, FF and TT, netlist, OpenRCX parasitics, and the constraints of
# each mode. A mode's constraints are the level's own with the mode set
# ahead of them; they source the sign-off command's SDC procedures for the mean
# clock arrival, as in the flow.
HANDOFF := build/handoff
handoff: $(ECO)/vsch_part.gds $(ECO_VIEWS) $(ECO)/10_eco.odb $(ECO)/10_eco_rcx.spef \
  $(TOP_ECO)/vsch_top.gds $(TOP_VIEWS) $(TOP_ECO)/11_final_func_ss.rpt $(TOP_ECO)/11_eco_rcx.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vsch_part $(HANDOFF)/vsch_top
	cp $(ECO)/vsch_part.gds $(ECO_VIEWS) $(HANDOFF)/vsch_part/
	cp $(ECO)/10_eco.v $(HANDOFF)/vsch_part/vsch_part.v
	cp $(ECO)/10_eco_rcx.spef $(HANDOFF)/vsch_part/vsch_part.spef
	cp $(TOP_ECO)/vsch_top.gds $(TOP_VIEWS) $(HANDOFF)/vsch_top/
	cp $(TOP_ECO)/11_final.v $(HANDOFF)/vsch_top/vsch_top.v
	cp $(TOP_ECO)/11_eco_rcx.spef $(HANDOFF)/vsch_top/vsch_top.spef
	for level in vsch_part vsch_top; do for mode in func shift; do \
	  { echo "# $$level constraints in mode $$mode, from constraints/$$level.sdc"; \
	    echo "set ::env(SIGNOFF_MODE) $$mode"; echo; cat constraints/$$level.sdc; } > $(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	done; done
	cd $(HANDOFF) && sha256sum vsch_part/* vsch_top/* > SHA256SUMS
	ls -l $(HANDOFF)/vsch_part $(HANDOFF)/vsch_top

# Build every level from the committed files to GDS with both ECOs and the
# hand-off views, at the thread counts of CI's layout run
signoff-build:
	$(MAKE) THREADS=6 flow-part $(BUILD)/vsch_top/1_synth.v
	$(MAKE) THREADS=4 eco-part
	$(MAKE) THREADS=2 views-part-eco
	$(MAKE) THREADS=8 flow-top
	$(MAKE) THREADS=4 eco-top
	$(MAKE) THREADS=2 handoff

# The whole sign-off: the build, then the sign-off command on each level's
# final configuration and the project's own checks, one after the other with
# a log each. Every step runs even after a failure. A command run counts only
# when it ends in SIGNOFF PASS, since OPEN and PARTIAL also leave with 0.
SIGNOFF_STEP_LOGS := build/signoff/steps
SIGNOFF_RUNS := signoff-part-eco signoff-top
SIGNOFF_CHECKS := ci-layout-checks ci-route-part ci-route-top ci-route-top-eco flat-timing clock-report-top \
  clock-report-checks equiv-part-final equiv-top-eco
signoff: signoff-build
	@mkdir -p $(SIGNOFF_STEP_LOGS)
	@failed=; \
	for step in $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS); do \
	  log=$(SIGNOFF_STEP_LOGS)/$$step.log; \
	  echo "signoff: running $$step, log in $$log"; \
	  if $(MAKE) $$step > $$log 2>&1; then status=pass; else status=FAIL; fi; \
	  if [[ " $(SIGNOFF_RUNS) " == *" $$step "* ]]; then \
	    verdict=$$(grep '^SIGNOFF ' $$log | tail -1); \
	    echo "signoff: $$step: $${verdict:-no verdict}"; \
	    [[ $$verdict == "SIGNOFF PASS"* ]] || status=FAIL; \
	  fi; \
	  echo "signoff: $$status $$step"; \
	  [ $$status = pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every level SIGNOFF PASS and every check passed"
