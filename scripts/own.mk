# Project checks beside signoff: hold buffers, clock tree, cell mix, flat timing, scan shift, and the
# synchronizer first stages and scan enables behind the shift SDCs' false paths

OWN := $(BUILD)/own
STA ?= sta
OWN_TIMEOUT ?= 3600
OWN_RUNS := ss-func ss-shift tt-func tt-shift ff-func ff-shift
LANE_NETLIST ?= $(BUILD)/ddm_lane/6_final.v
TOP_NETLIST ?= $(BUILD)/ddm_top/6_final.v

# One check and its log. The verdict lines are shown, and a run that ends without one fails.
define own_check
	@mkdir -p $(dir $(strip $(2)))
	@status=0; timeout $(OWN_TIMEOUT) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(2) || true; \
	if [ $$status -eq 124 ]; then echo "FAIL timed out after $(OWN_TIMEOUT) s, see $(strip $(2))"; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS' $(2); then echo "FAIL no verdict in $(strip $(2))"; status=1; fi; \
	exit $$status
endef

# Fields of a run's name, such as ddm_lane-ss-func
field = $(word $(1),$(subst -, ,$*))

.PHONY: own own-lane own-top own-bad
own: own-lane own-top
own-lane: hold-buffers-lane clock-tree-lane cell-mix-lane scan-shift-lane scan-enable-lane
own-top: hold-buffers-top clock-tree-top cell-mix-top flat-timing scan-shift-top first-stages-top scan-enable-top ir-drop-top \
  check-floorplan-top

# Hold-buffer area of each level, with the hold slack of every corner and mode
.PHONY: hold-buffers-lane hold-buffers-top
hold-buffers-lane: $(addprefix hold-buffers-ddm_lane-,$(OWN_RUNS))
hold-buffers-top: $(addprefix hold-buffers-ddm_top-,$(OWN_RUNS))
hold-buffers-%:
	$(call own_check,env DESIGN=$(call field,1) CORNER=$(call field,2) MODE=$(call field,3) $(STA) -no_init -exit \
	  scripts/hold_buffers.tcl,$(OWN)/$(call field,1)/hold_buffers_$(call field,2)_$(call field,3).log)

# Clock insertion and skew at SS: the lane alone, and the top flat with its lanes
.PHONY: clock-tree-lane clock-tree-top
clock-tree-lane:
	$(call own_check,env DESIGN=ddm_lane $(STA) -no_init -exit scripts/clock_tree.tcl,$(OWN)/ddm_lane/clock_tree.log)
clock-tree-top:
	$(call own_check,env DESIGN=ddm_top $(STA) -no_init -exit scripts/clock_tree.tcl,$(OWN)/ddm_top/clock_tree.log)

# SLVT share and utilization of each final database
.PHONY: cell-mix-lane cell-mix-top
cell-mix-lane:
	$(call own_check,env DESIGN=ddm_lane $(OPENROAD) -no_init -exit -threads 1 scripts/cell_mix.tcl,$(OWN)/ddm_lane/cell_mix.log)
cell-mix-top:
	$(call own_check,env DESIGN=ddm_top $(OPENROAD) -no_init -exit -threads 1 scripts/cell_mix.tcl,$(OWN)/ddm_top/cell_mix.log)

# Flat timing of the top with its eight lanes, one corner and mode a session
.PHONY: flat-timing
flat-timing: $(addprefix flat-timing-,$(OWN_RUNS))
flat-timing-%:
	$(call own_check,env CORNER=$(call field,1) MODE=$(call field,2) $(STA) -no_init -exit scripts/flat_timing.tcl, \
	  $(OWN)/ddm_top/flat_timing_$(call field,1)_$(call field,2).log)

# Scan shift through every chain: 24 in the lane, 204 at the top of which 192 run through the lanes
.PHONY: scan-shift-lane scan-shift-top scan-shift-lane-placed
scan-shift-lane:
	$(call own_check,scripts/scan_shift.sh $(OWN)/ddm_lane/scan_shift ddm_lane 24 clk_dsp $(LANE_NETLIST),$(OWN)/ddm_lane/scan_shift.log)
scan-shift-top:
	$(call own_check,scripts/scan_shift.sh $(OWN)/ddm_top/scan_shift ddm_top 204 clk_test $(TOP_NETLIST) $(LANE_NETLIST), \
	  $(OWN)/ddm_top/scan_shift.log)

# The structure that the shift SDC's false paths into the synchronizer first stages rest on
.PHONY: first-stages-top
first-stages-top:
	$(call own_check,env NETLIST=$(TOP_NETLIST) $(STA) -no_init -exit scripts/first_stages.tcl,$(OWN)/ddm_top/first_stages.log)

# The structure that the shift SDCs' false paths into the scan flops' D inputs rest on
.PHONY: scan-enable-lane scan-enable-top
scan-enable-lane:
	$(call own_check,env DESIGN=ddm_lane NETLIST=$(LANE_NETLIST) $(STA) -no_init -exit scripts/scan_enable.tcl,$(OWN)/ddm_lane/scan_enable.log)
scan-enable-top:
	$(call own_check,env NETLIST=$(TOP_NETLIST) $(STA) -no_init -exit scripts/scan_enable.tcl,$(OWN)/ddm_top/scan_enable.log)

# Static drop of the final top with each SRAM at the specification's 1.5 mW, the lanes at their sign-off
# power and the top's cells at sign-off's power of each instance, fed at the bump points (flow/ir_probe.tcl).
# It stands in for sign-off's ir check, which stops on an SRAM power adder below zero.
IR_LIMIT_PCT := 2.5
.PHONY: ir-drop-top
ir-drop-top:
	$(call own_check,env OUT_DIR=$(OWN)/ddm_top IR_DATABASE=$(BUILD)/ddm_top/6_final.odb \
	  IR_INSTANCE_POWER=$(BUILD)/signoff/ddm_top/power/instances.tsv IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	  $(OPENROAD) -no_init -exit -threads 1 flow/ir_probe.tcl,$(OWN)/ddm_top/ir_drop.log)

# The placed lane's netlist, for a shift before the final one exists
$(OWN)/ddm_lane/3_place.v: $(BUILD)/ddm_lane/3_place.odb
	@mkdir -p $(dir $@)
	@echo 'read_db $<; write_verilog $@' | $(OPENROAD) -no_init -exit -threads 1 > $(OWN)/ddm_lane/3_place_netlist.log 2>&1
scan-shift-lane-placed: $(OWN)/ddm_lane/3_place.v
	$(call own_check,scripts/scan_shift.sh $(OWN)/ddm_lane/scan_shift_placed ddm_lane 24 clk_dsp $<,$(OWN)/ddm_lane/scan_shift_placed.log)

# Each check must fail on its bad input in tests/cases and name the target it misses
CASES := tests/cases
own_fails = if timeout $(OWN_TIMEOUT) $(1) > $(OWN)/cases/$(strip $(2)).log 2>&1; then echo "$(strip $(2)) passed a bad input"; exit 1; fi; \
  for target in $(3); do grep -q "^FAIL $$target " $(OWN)/cases/$(strip $(2)).log || { echo "$(strip $(2)) missed $$target"; exit 1; }; done; \
  echo "$(strip $(2)) failed on its bad input as it should"

.PHONY: hold-buffers-bad clock-tree-bad cell-mix-bad flat-timing-bad scan-shift-bad first-stages-bad scan-enable-bad ir-drop-bad \
  own-cannot-run
own-bad: hold-buffers-bad clock-tree-bad cell-mix-bad flat-timing-bad scan-shift-bad first-stages-bad scan-enable-bad own-cannot-run

hold-buffers-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env DESIGN=hold_buffers_heavy CORNER=ff MODE=func NETLIST=$(CASES)/hold_buffers_heavy.v \
	  SPEF=$(CASES)/hold_buffers_heavy.spef SDC=$(CASES)/hold_buffers_heavy.sdc $(STA) -no_init -exit scripts/hold_buffers.tcl, \
	  hold_buffers,hold_buffers_ff_func)

clock-tree-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env DESIGN=clock_tree_skewed NETLIST=$(CASES)/clock_tree_skewed.v SPEF=$(CASES)/clock_tree_skewed.spef \
	  SDC=$(CASES)/clock_tree_skewed.sdc $(STA) -no_init -exit scripts/clock_tree.tcl, \
	  clock_tree,insertion_clk_dsp skew_clk_dsp)

$(OWN)/cases/cell_mix_dense.odb: $(CASES)/cell_mix_dense.def
	@mkdir -p $(dir $@)
	@echo 'read_lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef; foreach vt {L R SL} { read_lef $(PLATFORM)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }; \
	  read_def $<; write_db $@' | $(OPENROAD) -no_init -exit -threads 1 > $(OWN)/cases/cell_mix_dense.log 2>&1
cell-mix-bad: $(OWN)/cases/cell_mix_dense.odb
	@$(call own_fails,env DESIGN=cell_mix_dense DATABASE=$< $(OPENROAD) -no_init -exit -threads 1 scripts/cell_mix.tcl, \
	  cell_mix,slvt_share utilization)

flat-timing-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env TOP=flat_top LANE=flat_block TOP_NETLIST=$(CASES)/flat_top.v LANE_NETLIST=$(CASES)/flat_block.v \
	  TOP_SPEF=$(CASES)/flat_top.spef LANE_SPEF=$(CASES)/flat_block.spef SDC=$(CASES)/flat_top.sdc CORNER=ff MODE=func \
	  $(STA) -no_init -exit scripts/flat_timing.tcl,flat_timing,hold_func_ff sram_clock_lead_ff)
	@$(call own_fails,env TOP=flat_sram_early LANE=flat_block TOP_NETLIST=$(CASES)/flat_sram_early.v \
	  LANE_NETLIST=$(CASES)/flat_block.v TOP_SPEF=$(CASES)/flat_sram_early.spef LANE_SPEF=$(CASES)/flat_block.spef \
	  SDC=$(CASES)/flat_top.sdc CORNER=ss MODE=func $(STA) -no_init -exit scripts/flat_timing.tcl,flat_sram_early,sram_clock_lead_ss)

scan-shift-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,scripts/scan_shift.sh $(OWN)/cases/scan_shift scan_broken_chain 2 clk_dsp $(CASES)/scan_broken_chain.v, \
	  scan_shift,scan_shift scan_flops)

first-stages-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env DESIGN=first_stages_bad NETLIST=$(CASES)/first_stages_bad.v MACRO_LIBS= $(STA) -no_init -exit \
	  scripts/first_stages.tcl,first_stages,first_stages)

scan-enable-bad:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env DESIGN=scan_enable_bad NETLIST=$(CASES)/scan_enable_bad.v $(STA) -no_init -exit \
	  scripts/scan_enable.tcl,scan_enable,scan_enable)

# The top's grid stage fed at one bump point a rail, in the die's south-west corner. It needs the built grid
# stage, so it stays out of own-bad, which CI runs.
ir-drop-bad: $(BUILD)/ddm_top/2_pdn.odb
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env OUT_DIR=$(OWN)/cases IR_DATABASE=$< IR_SOURCES=$(CASES)/ir_one_bump.toml IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	  $(OPENROAD) -no_init -exit -threads 1 flow/ir_probe.tcl,ir_drop,ir_drop_VDD ir_drop_VSS)

# Each check fails, and says so, when an input is missing or can't be read
own-cannot-run:
	@mkdir -p $(OWN)/cases
	@$(call own_fails,env DESIGN=ddm_lane NETLIST=$(OWN)/cases/missing.v $(STA) -no_init -exit scripts/hold_buffers.tcl,missing_hold,hold_buffers_ss_func)
	@$(call own_fails,env DESIGN=ddm_lane NETLIST=$(OWN)/cases/missing.v $(STA) -no_init -exit scripts/clock_tree.tcl,missing_clock,clock_tree)
	@$(call own_fails,env DESIGN=ddm_lane DATABASE=$(OWN)/cases/missing.odb $(OPENROAD) -no_init -exit -threads 1 scripts/cell_mix.tcl, \
	  missing_cell_mix,cell_mix)
	@$(call own_fails,env TOP_NETLIST=$(OWN)/cases/missing.v $(STA) -no_init -exit scripts/flat_timing.tcl,missing_flat,flat_timing_func_ss)
	@$(call own_fails,scripts/scan_shift.sh $(OWN)/cases/missing ddm_lane 24 clk_dsp $(OWN)/cases/missing.v,missing_scan,scan_shift)
	@$(call own_fails,env NETLIST=$(OWN)/cases/missing.v $(STA) -no_init -exit scripts/first_stages.tcl,missing_first_stages,first_stages)
	@$(call own_fails,env NETLIST=$(OWN)/cases/missing.v $(STA) -no_init -exit scripts/scan_enable.tcl,missing_scan_enable,scan_enable)
	@$(call own_fails,env OUT_DIR=$(OWN)/cases IR_DATABASE=$(OWN)/cases/missing.odb IR_INSTANCE_POWER=$(OWN)/cases/missing.tsv \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(OPENROAD) -no_init -exit -threads 1 flow/ir_probe.tcl,missing_ir,ir_drop)
	@$(call own_fails,env DESIGN=hold_buffers_heavy NETLIST=$(CASES)/hold_buffers_heavy.v SPEF=$(CASES)/clock_tree_skewed.spef \
	  SDC=$(CASES)/hold_buffers_heavy.sdc $(STA) -no_init -exit scripts/hold_buffers.tcl,foreign_spef,hold_buffers_ss_func)
	@$(call own_fails,scripts/scan_shift.sh $(OWN)/cases/foreign_netlist scan_broken_chain 2 clk_dsp $(CASES)/flat_top.sdc, \
	  foreign_netlist,scan_shift)
