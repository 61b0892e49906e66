# Verification targets and the CI sequence

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
# SIGNOFF_ARGS=--record has the sign-off runs of `make signoff` write their figures to runs/signoff.csv, as a
# new pass does; without it their record check compares the figures with that file.
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-lane-function ci-flow ci-early model-test fourstate fourstate-bad

# Bench, coverage, design and lock at both levels, mutants over the whole RTL at the top
ci-function:
	$(SIGNOFF) run signoff/ddm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(SIGNOFF_CORES)
ci-lane-function:
	$(SIGNOFF) run signoff/ddm_lane.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_lane -j 2

# Reference model round trips
model-test:
	python3 model/test_model.py

# Constraints and taps of each level before routing: the lane as placed, the top as synthesized
ci-early: $(BUILD)/ddm_lane/3_place.odb $(BUILD)/ddm_top/1_synth.v
	$(SIGNOFF) run signoff/ddm_lane.toml --early $(BUILD)/ddm_lane/3_place.odb -j 4
	$(SIGNOFF) run signoff/ddm_top.toml -D lane=early --early $(BUILD)/ddm_top/1_synth.v -j 4

# Four-state run after reset, and the same check on a copy whose output register lost its reset
fourstate:
	scripts/fourstate.sh . $(BUILD)/fourstate
fourstate-bad:
	rm -rf $(BUILD)/fourstate_bad && mkdir -p $(BUILD)/fourstate_bad/src
	cp -r rtl tb designs design.json $(BUILD)/fourstate_bad/src/
	patch -s -d $(BUILD)/fourstate_bad/src -p1 < tests/cases/fourstate_no_reset.patch
	@if scripts/fourstate.sh $(BUILD)/fourstate_bad/src $(BUILD)/fourstate_bad/out; then \
	  echo "fourstate passed a design with an unreset output"; exit 1; fi
	@echo "fourstate failed on tests/cases/fourstate_no_reset.patch as it should"

# The README's test command. The top is built on the lane's early views, as make signoff builds it up to its
# detailed route.
ci:
	$(MAKE) -j 4 --output-sync=target LANE_VIEWS=early ci-function ci-lane-function model-test ci-lane ci-top ci-early \
	  fourstate fourstate-bad own-bad

# The project's own sign-off scripts
include scripts/own.mk

# Sign-off: both levels from the checkout to GDS, the command on each level, and the project's own scripts.
# The levels run side by side on 15 cores with pinned thread counts, since a run repeats exactly only at a
# fixed count: the top is built up to its detailed route on the lane's early views while the lane routes,
# the lane's sign-off runs beside the top's last stages, and the top's beside the own scripts. Every step
# runs, and the target fails at the end if any step failed. Each step's wall time and thread count go to
# the stage_times.txt of its level.
LANE_ROUTE_CORES ?= 9
TOP_EARLY_CORES ?= 5
TOP_FINAL_CORES ?= 9
LANE_SIGNOFF_CORES ?= 5
TOP_SIGNOFF_CORES ?= 9
OWN_JOBS ?= 5
timed = start=$$SECONDS; result=0; $(1) || result=$$?; echo "$(2) $$((SECONDS - start)) $(3) $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; exit $$result

.PHONY: signoff signoff-lane-route signoff-top-early signoff-lane-check signoff-top-final
signoff-lane-route:
	@$(MAKE) NUM_CORES=$(LANE_ROUTE_CORES) gds-lane views-lane
signoff-top-early:
	@$(MAKE) NUM_CORES=$(TOP_EARLY_CORES) LANE_VIEWS=early route-top
signoff-lane-check:
	@$(call timed,$(SIGNOFF) run signoff/ddm_lane.toml -j $(LANE_SIGNOFF_CORES) $(SIGNOFF_ARGS),signoff_lane,$(LANE_SIGNOFF_CORES))
signoff-top-final:
	@$(MAKE) NUM_CORES=$(TOP_FINAL_CORES) LANE_VIEWS=early gds-top sources-top
signoff:
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff_times.txt; status=0; \
	$(MAKE) NUM_CORES=15 early-views-lane synth-top || status=1; \
	$(MAKE) -j 2 -k signoff-lane-route signoff-top-early || status=1; \
	$(MAKE) -j 2 -k signoff-lane-check signoff-top-final || status=1; \
	( $(call timed,$(SIGNOFF) run signoff/ddm_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS),signoff_top,$(TOP_SIGNOFF_CORES)) ) & top=$$!; \
	( $(call timed,$(MAKE) -k -j $(OWN_JOBS) own,own,$(OWN_JOBS)) ) || status=1; \
	wait $$top || status=1; \
	exit $$status
