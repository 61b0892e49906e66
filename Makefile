# Bravoite-DDM build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

# Levels
SRAM_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

PERIOD_ddm_lane := 1176
KEEP_ddm_lane := ddm_dematcher*
BLACKBOXES_ddm_lane :=
MACRO_LEFS_ddm_lane := $(SRAM_LEF)
MACRO_LIBS_ddm_lane :=
SYNTH_LIBS_ddm_lane :=

PERIOD_ddm_top := 1176
KEEP_ddm_top := ddm_pipe_reg* ddm_reasm_link*
BLACKBOXES_ddm_top := ddm_lane
# The top is built on the routed lane's views (LANE_VIEWS = final). With LANE_VIEWS = early it is built up to
# its detailed route on early views, written from the lane's clock-tree database, so that it need not wait
# for the lane's route; its final stage, GDS and sign-off always read the routed lane's views, and the final
# stage stops if the two LEFs differ. Both abstracts cover the lane's whole outline.
LANE_VIEWS ?= final
LANE_EARLY := $(BUILD)/ddm_lane/early
LANE_VIEWS_DIR := $(if $(filter early,$(LANE_VIEWS)),$(LANE_EARLY),$(if $(filter final,$(LANE_VIEWS)),$(BUILD)/ddm_lane,$(error LANE_VIEWS is early or final, not $(LANE_VIEWS))))
MACRO_LEFS_ddm_top := $(SRAM_LEF) $(LANE_VIEWS_DIR)/ddm_lane.lef
MACRO_LIBS_ddm_top := $(SRAM_LIB) $(LANE_VIEWS_DIR)/ddm_lane_ss.lib
SYNTH_LIBS_ddm_top := $(SRAM_LIB)
FINAL_LEFS_ddm_lane := $(MACRO_LEFS_ddm_lane)
FINAL_LIBS_ddm_lane := $(MACRO_LIBS_ddm_lane)
FINAL_LEFS_ddm_top := $(SRAM_LEF) $(BUILD)/ddm_lane/ddm_lane.lef
FINAL_LIBS_ddm_top := $(SRAM_LIB) $(BUILD)/ddm_lane/ddm_lane_ss.lib

JSON_ddm_lane ?= designs/ddm_lane.json
JSON_ddm_top ?= design.json
design_json = $(JSON_$(1))
rtl_files = $(shell jq -r '.files[]' $(call design_json,$(1)) 2>/dev/null)

# Environment of every tool run for a level
level_env = DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) DESIGN_JSON=$(call design_json,$(1)) \
  PERIOD_PS=$(PERIOD_$(1)) KEEP_MODULES="$(KEEP_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_LIBS="$(SYNTH_LIBS_$(1))" \
  SDC_FUNC=constraints/$(1)_func.sdc SDC_SHIFT=constraints/$(1)_shift.sdc

# Stage keys.
# A key holds the checksums of a stage's inputs and is rewritten only when they change,
# so a stage reruns on a change of content and never on a date alone.
# Two makes that run side by side may check the same key, so each writes its own temporary file.
define write_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef
.PHONY: FORCE
FORCE:

# Synthesis.
# Of the design file, synthesis reads only the RTL list, so a change to the bench's runs leaves the key alone.
$(BUILD)/%/1_synth.key: FORCE
	$(call write_key,flow/synth.tcl $(call rtl_files,$*) $(SYNTH_LIBS_$*),$(call level_env,$*) RTL="$(call rtl_files,$*)")
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.key
	@mkdir -p $(BUILD)/$*/logs
	@start=$$SECONDS; $(call level_env,$*) $(YOSYS) -c flow/synth.tcl > $(BUILD)/$*/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; }; echo "$*: 1_synth took $$((SECONDS - start)) s"; \
	  echo "1_synth $$((SECONDS - start)) 1 $$(date -u +%FT%TZ)" >> $(BUILD)/$*/stage_times.txt
	@awk '/design hierarchy/ {top = 1} top && / cells$$/ {print "synthesis: " $$1 " cells"; exit}' $(BUILD)/$*/synth_stat.rpt

# OpenROAD stages
openroad_run = start=$$SECONDS; $(call level_env,$*) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(1) > $(BUILD)/$*/logs/$(2).log 2>&1 \
  || { tail -30 $(BUILD)/$*/logs/$(2).log; exit 1; }; echo "$*: $(2) took $$((SECONDS - start)) s"; \
  echo "$(2) $$((SECONDS - start)) $(NUM_CORES) $$(date -u +%FT%TZ)" >> $(BUILD)/$*/stage_times.txt

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/floorplan_$*.tcl flow/pins_$*.tcl flow/setup.tcl flow/$*.cfg.tcl $(BUILD)/$*/1_synth.v $(MACRO_LEFS_$*) $(MACRO_LIBS_$*)
$(BUILD)/%/2_floorplan.key: FORCE $(BUILD)/%/1_synth.v $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*)
	$(call write_key,$(FLOORPLAN_INPUTS),$(call level_env,$*))
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.key
	@$(call openroad_run,flow/floorplan.tcl,2_floorplan)

PDN_INPUTS = flow/pdn.tcl flow/pdn_$*.tcl flow/setup.tcl flow/$*.cfg.tcl $(BUILD)/$*/2_floorplan.odb
$(BUILD)/%/2_pdn.key: FORCE $(BUILD)/%/2_floorplan.odb
	$(call write_key,$(PDN_INPUTS),$(call level_env,$*))
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.key
	@$(call openroad_run,flow/pdn.tcl,2_pdn)

SCAN_INPUTS = flow/scan.tcl flow/setup.tcl flow/$*.cfg.tcl $(BUILD)/$*/2_pdn.odb $(BUILD)/$*/1_synth.v
$(BUILD)/%/2_scan.key: FORCE $(BUILD)/%/2_pdn.odb
	$(call write_key,$(SCAN_INPUTS),$(call level_env,$*))
$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_scan.key
	@$(call openroad_run,flow/scan.tcl,2_scan)

PLACE_INPUTS = flow/place.tcl flow/stitch.tcl flow/report.tcl flow/setup.tcl flow/$*.cfg.tcl constraints/$*_func.sdc $(MACRO_LIBS_$*) $(BUILD)/$*/2_scan.odb
$(BUILD)/%/3_place.key: FORCE $(BUILD)/%/2_scan.odb
	$(call write_key,$(PLACE_INPUTS),$(call level_env,$*))
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.key
	@$(call openroad_run,flow/place.tcl,3_place)
	@cat $(BUILD)/$*/place_summary.rpt

.SECONDARY:

# Stages after placement.
# They time the slow and fast corners together, so each macro's view of every corner is read, named as its
# SS view with _tt or _ff in place of _ss.
# The final stage reads the macros' final views (FINAL_LIBS), the others the views the level is built on.
corner_libs = $(foreach lib,$(1),$(subst _ss.lib,_$(2).lib,$(lib)))
all_corner_libs = $(sort $(foreach corner,ss tt ff,$(call corner_libs,$(MACRO_LIBS_$(1)),$(corner))))
final_corner_libs = $(sort $(foreach corner,ss tt ff,$(call corner_libs,$(FINAL_LIBS_$(1)),$(corner))))
corner_env = MACRO_LIBS_SS="$(call corner_libs,$(1),ss)" MACRO_LIBS_TT="$(call corner_libs,$(1),tt)" \
  MACRO_LIBS_FF="$(call corner_libs,$(1),ff)"
LATE_COMMON = flow/corners.tcl flow/stage_report.tcl flow/$*.cfg.tcl flow/$*.route.cfg.tcl constraints/$*_func.sdc
LATE_SCRIPTS = $(LATE_COMMON) $(call all_corner_libs,$*)

# The top's tree stage also reads the SRAM clock scripts
CTS_SCRIPTS_ddm_top := flow/sram_clocks.tcl flow/clock_spine.tcl
CTS_INPUTS = flow/cts.tcl flow/port_hold_spread.tcl flow/rx_delay.tcl flow/clock_repair.tcl flow/restitch.tcl $(CTS_SCRIPTS_$*) $(LATE_SCRIPTS) $(BUILD)/$*/3_place.odb
$(BUILD)/%/4_cts.key: FORCE $(BUILD)/%/3_place.odb $$(call all_corner_libs,$$*)
	$(call write_key,$(CTS_INPUTS),$(call level_env,$*) $(call corner_env,$(MACRO_LIBS_$*)))
$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.key
	@export $(call corner_env,$(MACRO_LIBS_$*)); $(call openroad_run,flow/cts.tcl,4_cts)
	@cat $(BUILD)/$*/cts_summary.rpt

GRT_INPUTS = flow/grt.tcl $(LATE_SCRIPTS) $(BUILD)/$*/4_cts.odb
$(BUILD)/%/5_grt.key: FORCE $(BUILD)/%/4_cts.odb
	$(call write_key,$(GRT_INPUTS),$(call level_env,$*) $(call corner_env,$(MACRO_LIBS_$*)))
$(BUILD)/%/5_grt.odb: $(BUILD)/%/5_grt.key
	@export $(call corner_env,$(MACRO_LIBS_$*)); $(call openroad_run,flow/grt.tcl,5_grt)
	@cat $(BUILD)/$*/grt_summary.rpt

ROUTE_INPUTS = flow/route.tcl flow/$*.cfg.tcl flow/$*.route.cfg.tcl $(BUILD)/$*/5_grt.odb
$(BUILD)/%/5_route.key: FORCE $(BUILD)/%/5_grt.odb
	$(call write_key,$(ROUTE_INPUTS),$(call level_env,$*))
$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.key
	@$(call openroad_run,flow/route.tcl,5_route)
	@cat $(BUILD)/$*/route_summary.rpt

# Engineering change on the routed database (flow/eco.tcl), on the macros' final views. Both levels' settings
# now only swap flavors, so nothing is routed again unless a setting adds cells.
ECO_MODES_ddm_lane := func
ECO_MODES_ddm_top := func
ECO_INPUTS = flow/extract.tcl flow/eco.tcl flow/clock_repair.tcl flow/$*.eco.cfg.tcl $(LATE_COMMON) constraints/$*_shift.sdc $(call final_corner_libs,$*) $(FINAL_LEFS_$*) $(PLATFORM)/rcx_patterns.rules $(BUILD)/$*/5_route.odb
$(BUILD)/%/5_eco.key: FORCE $(BUILD)/%/5_route.odb $$(call final_corner_libs,$$*) $$(FINAL_LEFS_$$*)
	$(call write_key,$(ECO_INPUTS),$(ECO_MODES_$*) $(call level_env,$*) $(call corner_env,$(FINAL_LIBS_$*)))
$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_eco.key
	@for lef in $(filter-out $(FINAL_LEFS_$*),$(MACRO_LEFS_$*)); do \
	  final=$$(for f in $(FINAL_LEFS_$*); do [ "$$(basename $$f)" = "$$(basename $$lef)" ] && echo $$f; done); \
	  [ -n "$$final" ] || { echo "$*: no final view for $$lef"; exit 1; }; \
	  cmp -s $$lef $$final || { echo "$*: $$lef and $$final differ; the level must be rebuilt on the final view"; exit 1; }; \
	done
	@rm -f $(BUILD)/$*/eco_summary.rpt $(BUILD)/$*/eco_shift_hold.txt
	@export ECO_INPUT=$(BUILD)/$*/5_route.odb ECO_OUTPUT=$@ ECO_SPEF=$(BUILD)/$*/5_route_extracted.spef; \
	$(call openroad_run,flow/extract.tcl,5_extract); \
	export $(call corner_env,$(FINAL_LIBS_$*)); \
	for mode in $(ECO_MODES_$*); do \
	  export ECO_MODE=$$mode; $(call openroad_run,flow/eco.tcl,5_eco_$$mode); \
	  cat $(BUILD)/$*/eco_$$mode.rpt >> $(BUILD)/$*/eco_summary.rpt; \
	done; \
	rm -f $$ECO_SPEF
	@cat $(BUILD)/$*/eco_summary.rpt

FINAL_INPUTS = flow/final.tcl $(LATE_COMMON) $(call final_corner_libs,$*) $(FINAL_LEFS_$*) $(PLATFORM)/rcx_patterns.rules $(BUILD)/$*/5_eco.odb
$(BUILD)/%/6_final.key: FORCE $(BUILD)/%/5_eco.odb $$(call final_corner_libs,$$*) $$(FINAL_LEFS_$$*)
	$(call write_key,$(FINAL_INPUTS),$(call level_env,$*) $(call corner_env,$(FINAL_LIBS_$*)))
# The final stage writes the database first, then the DEF and the netlist. A pattern rule with the three as
# targets had GNU make run the stage again whenever a later target read one of them after another.
$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.key
	@for lef in $(filter-out $(FINAL_LEFS_$*),$(MACRO_LEFS_$*)); do \
	  final=$$(for f in $(FINAL_LEFS_$*); do [ "$$(basename $$f)" = "$$(basename $$lef)" ] && echo $$f; done); \
	  [ -n "$$final" ] || { echo "$*: no final view for $$lef"; exit 1; }; \
	  cmp -s $$lef $$final || { echo "$*: $$lef and $$final differ; the level must be rebuilt on the final view"; exit 1; }; \
	done
	@export $(call corner_env,$(FINAL_LIBS_$*)); $(call openroad_run,flow/final.tcl,6_final)
	@cat $(BUILD)/$*/final_summary.rpt

# GDS: the routed DEF with the cells' layouts. The SRAMs have no layout in the platform.
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ddm_lane := $(CELL_GDS)
GDS_ddm_top := $(CELL_GDS) $(BUILD)/ddm_lane/6_final.gds
GDS_EMPTY_ddm_top := fakeregfile_128x64
GDS_INPUTS = flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(CELL_LEFS) $(FINAL_LEFS_$*) $(GDS_$*) $(BUILD)/$*/6_final.def
$(BUILD)/%/gds.key: FORCE $(BUILD)/%/6_final.def $$(GDS_$$*)
	$(call write_key,$(GDS_INPUTS),$(GDS_EMPTY_$*))
$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.key
	@start=$$SECONDS; python3 flow/gds.py --def $(BUILD)/$*/6_final.def --top $* --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(FINAL_LEFS_$*) --gds $(GDS_$*) --allow-empty "$(GDS_EMPTY_$*)" --out $@ \
	  > $(BUILD)/$*/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/6_gds.log; exit 1; }; \
	  echo "$*: 6_gds took $$((SECONDS - start)) s"

# Pictures for the documents, of the databases as they stand. The pictures do not depend on the stages'
# targets: run without the LANE_VIEWS that the top was built with, they rebuilt its stages up to placement
# in the release 1.1 build. A database that is missing stops the key's checksum.
PICTURE_INPUTS = flow/pictures.tcl $(BUILD)/$*/5_grt.odb $(BUILD)/$*/6_final.odb
$(BUILD)/%/pictures.key: FORCE
	$(call write_key,$(PICTURE_INPUTS),)
$(BUILD)/%/layout.png $(BUILD)/%/congestion.png: $(BUILD)/%/pictures.key
	@for picture in layout congestion; do \
	  PICTURE=$$picture $(call level_env,$*) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/pictures.tcl \
	    > $(BUILD)/$*/logs/picture_$$picture.log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture_$$picture.log; exit 1; }; \
	done

# Lane views for the top, from the routed lane: abstract LEF, and Liberty for each corner from a session
# of its own
VIEWS_INPUTS = flow/views.tcl flow/corners.tcl constraints/ddm_lane_func.sdc $(BUILD)/ddm_lane/6_final.odb
$(BUILD)/ddm_lane/views.key: FORCE $(BUILD)/ddm_lane/6_final.odb
	$(call write_key,$(VIEWS_INPUTS),$(call level_env,ddm_lane))
$(BUILD)/ddm_lane/ddm_lane.lef $(BUILD)/ddm_lane/ddm_lane_ss.lib $(BUILD)/ddm_lane/ddm_lane_tt.lib $(BUILD)/ddm_lane/ddm_lane_ff.lib &: $(BUILD)/ddm_lane/views.key
	@for corner in ss tt ff; do \
	  export CORNER=$$corner MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=; \
	  $(call level_env,ddm_lane) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(BUILD)/ddm_lane/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/ddm_lane/logs/views_$$corner.log; exit 1; }; \
	done

# Early lane views, from the lane's clock-tree database, each corner in a session of its own
EARLY_VIEWS_INPUTS = flow/views.tcl flow/corners.tcl flow/ddm_lane.route.cfg.tcl constraints/ddm_lane_func.sdc $(BUILD)/ddm_lane/4_cts.odb
$(LANE_EARLY)/views.key: FORCE $(BUILD)/ddm_lane/4_cts.odb
	$(call write_key,$(EARLY_VIEWS_INPUTS),$(call level_env,ddm_lane))
$(LANE_EARLY)/ddm_lane.lef $(LANE_EARLY)/ddm_lane_ss.lib $(LANE_EARLY)/ddm_lane_tt.lib $(LANE_EARLY)/ddm_lane_ff.lib &: $(LANE_EARLY)/views.key
	@for corner in ss tt ff; do \
	  export CORNER=$$corner VIEW_SOURCE=4_cts VIEWS_DIR=$(LANE_EARLY) MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=; \
	  $(call level_env,ddm_lane) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(BUILD)/ddm_lane/logs/early_views_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/ddm_lane/logs/early_views_$$corner.log; exit 1; }; \
	done

# Level targets
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane cts-lane grt-lane route-lane eco-lane final-lane gds-lane early-views-lane views-lane pictures-lane
.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top grt-top route-top eco-top final-top gds-top pictures-top
synth-lane: $(BUILD)/ddm_lane/1_synth.v
floorplan-lane: $(BUILD)/ddm_lane/2_floorplan.odb
pdn-lane: $(BUILD)/ddm_lane/2_pdn.odb
scan-lane: $(BUILD)/ddm_lane/2_scan.odb
place-lane: $(BUILD)/ddm_lane/3_place.odb
cts-lane: $(BUILD)/ddm_lane/4_cts.odb
grt-lane: $(BUILD)/ddm_lane/5_grt.odb
route-lane: $(BUILD)/ddm_lane/5_route.odb
eco-lane: $(BUILD)/ddm_lane/5_eco.odb
final-lane: $(BUILD)/ddm_lane/6_final.odb
gds-lane: $(BUILD)/ddm_lane/6_final.gds
early-views-lane: $(LANE_EARLY)/ddm_lane.lef $(LANE_EARLY)/ddm_lane_ss.lib $(LANE_EARLY)/ddm_lane_tt.lib $(LANE_EARLY)/ddm_lane_ff.lib
views-lane: $(BUILD)/ddm_lane/ddm_lane.lef $(BUILD)/ddm_lane/ddm_lane_ss.lib $(BUILD)/ddm_lane/ddm_lane_tt.lib $(BUILD)/ddm_lane/ddm_lane_ff.lib
pictures-lane: $(BUILD)/ddm_lane/layout.png $(BUILD)/ddm_lane/congestion.png
synth-top: $(BUILD)/ddm_top/1_synth.v
floorplan-top: $(BUILD)/ddm_top/2_floorplan.odb
pdn-top: $(BUILD)/ddm_top/2_pdn.odb
scan-top: $(BUILD)/ddm_top/2_scan.odb
place-top: $(BUILD)/ddm_top/3_place.odb
cts-top: $(BUILD)/ddm_top/4_cts.odb
grt-top: $(BUILD)/ddm_top/5_grt.odb
route-top: $(BUILD)/ddm_top/5_route.odb
eco-top: $(BUILD)/ddm_top/5_eco.odb
final-top: $(BUILD)/ddm_top/6_final.odb
gds-top: $(BUILD)/ddm_top/6_final.gds
pictures-top: $(BUILD)/ddm_top/layout.png $(BUILD)/ddm_top/congestion.png

# Static drop of the top's grid stage, with the lanes and SRAMs at their planned power, as sign-off feeds it.
# A probe of the grid before routing; sign-off's ir check judges the routed top.
.PHONY: ir-probe-top
ir-probe-top: $(BUILD)/ddm_top/2_pdn.odb
	@OUT_DIR=$(BUILD)/ddm_top $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/ir_probe.tcl \
	  > $(BUILD)/ddm_top/logs/ir_probe.log 2>&1 || { tail -20 $(BUILD)/ddm_top/logs/ir_probe.log; exit 1; }
	@grep '^ir_probe:' $(BUILD)/ddm_top/logs/ir_probe.log

# Sign-off's feed points for the top's supplies are committed in signoff/ddm_top_sources.toml. They must
# equal what scripts/bump_sources.py makes of the grid stage's bump sites; the grid stage checks that each
# site lies on an M9 strap of its net.
.PHONY: sources-top
sources-top: $(BUILD)/ddm_top/2_pdn.odb
	@python3 scripts/bump_sources.py $(BUILD)/ddm_top/bumps.rpt $(BUILD)/ddm_top/sources.toml
	@cmp -s $(BUILD)/ddm_top/sources.toml signoff/ddm_top_sources.toml || { \
	  echo "signoff/ddm_top_sources.toml differs from the grid's bump sites; regenerate it with scripts/bump_sources.py"; exit 1; }

# Floorplan and scan check
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-bad
check_floorplan = mkdir -p $(BUILD)/$(1)/logs; $(call level_env,$(1)) $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
  2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|check_floorplan|Error)"
check-floorplan-lane: $(BUILD)/ddm_lane/3_place.odb
	@$(call check_floorplan,ddm_lane)
# The top's check reads the placed database as it stands and fails if it is missing. It has no stage
# prerequisite, because make signoff places the top on the lane's early views and a make without
# LANE_VIEWS=early would place it again on the routed lane's.
check-floorplan-top:
	@$(call check_floorplan,ddm_top)

# The check must fail on settings that miss targets, and name each miss
BAD_SETTINGS := tests/cases/ddm_lane_bad.cfg.tcl
check-floorplan-bad: $(BUILD)/ddm_lane/3_place.odb
	@if SETTINGS=$(BAD_SETTINGS) $(call level_env,ddm_lane) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/ddm_lane/logs/check_floorplan_bad.log 2>&1; then echo "check_floorplan passed $(BAD_SETTINGS)"; exit 1; fi
	@for target in utilization_setting supply_pins scan_chains routing_layers; do \
	  grep -q "^FAIL $$target" $(BUILD)/ddm_lane/logs/check_floorplan_bad.log || { echo "check_floorplan missed $$target"; exit 1; }; \
	done
	@echo "check_floorplan failed on $(BAD_SETTINGS) as it should"

# CI: the lane through placement, which fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unpowered cell, then the floorplan and scan check
.PHONY: ci-lane ci-top check-floorplan-top-open check-floorplan-top-bad
ci-lane: place-lane check-floorplan-bad
	$(MAKE) check-floorplan-lane

# CI: the top through placement on the lane's early views (make ci sets LANE_VIEWS=early), then its check.
# Its failures must be exactly the targets whose rows stand in signoff/pending, given here as target:row.
# A listed target that passes fails the step too, since its row is then stale.
TOP_FLOORPLAN_OPEN := utilization_start:top_utilization
TOP_FLOORPLAN_LOG := $(BUILD)/ddm_top/logs/check_floorplan.log
ci-top: check-floorplan-top-open check-floorplan-top-bad
check-floorplan-top-open: $(BUILD)/ddm_top/3_place.odb
	@$(call check_floorplan,ddm_top) || true
	@grep -q '^check_floorplan:' $(TOP_FLOORPLAN_LOG) || { echo "check_floorplan did not finish on ddm_top"; exit 1; }
	@status=0; \
	open=$$(for pair in $(TOP_FLOORPLAN_OPEN); do if grep -q "^$${pair#*:} " signoff/pending; then echo "$${pair%%:*}"; fi; done); \
	for target in $$(awk '$$1 == "FAIL" {print $$2}' $(TOP_FLOORPLAN_LOG)); do \
	  if echo "$$open" | grep -qx "$$target"; then echo "$$target fails, as signoff/pending lists"; \
	  else echo "$$target fails, and no row of signoff/pending lists it"; status=1; fi; \
	done; \
	for target in $$open; do \
	  grep -q "^FAIL $$target " $(TOP_FLOORPLAN_LOG) || { echo "$$target no longer fails, so its row in signoff/pending is stale"; status=1; }; \
	done; \
	exit $$status

# The check must fail on a top with one SRAM mirrored and bare on its pin side and an OTUC pin moved north
TOP_DAMAGE := tests/cases/ddm_top_damage.tcl
check-floorplan-top-bad: $(BUILD)/ddm_top/3_place.odb
	@if FLOORPLAN_DAMAGE=$(TOP_DAMAGE) $(call level_env,ddm_top) $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(BUILD)/ddm_top/logs/check_floorplan_bad.log 2>&1; then echo "check_floorplan passed $(TOP_DAMAGE)"; exit 1; fi
	@grep -E '^(damage|FAIL (macros|pin_sides) )' $(BUILD)/ddm_top/logs/check_floorplan_bad.log || true
	@for pattern in '^FAIL macros .* MY' '^FAIL macros .*no keep-out on its pin side' '^FAIL pin_sides .*otuc_valid on north'; do \
	  grep -q "$$pattern" $(BUILD)/ddm_top/logs/check_floorplan_bad.log || { echo "check_floorplan missed $$pattern"; exit 1; }; \
	done
	@echo "check_floorplan failed on $(TOP_DAMAGE) as it should"

include ci.mk
include model/model.mk
include handoff.mk
