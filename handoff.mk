# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := ddm_lane ddm_top
HANDOFF_CORNERS := ss tt ff

# The final stage writes the SPEF of each corner after its database
$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/%/6_final_$(corner).spef): $(BUILD)/%/6_final.odb ;

# Top views.
# As the lane's, from the routed top and its extracted parasitics, each corner in a session of its own. The
# top's macros are read at the corner of the session: the SRAM's single view and the routed lane's.
# The key holds only the settings that flow/views.tcl reads, so a top built on the early lane views up to its
# route gets the same key as one built on the final views.
TOP_VIEWS := $(BUILD)/ddm_top/ddm_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/ddm_top/ddm_top_$(corner).lib)
TOP_VIEWS_ENV = DESIGN=ddm_top OUT_DIR=$(BUILD)/ddm_top VIEWS_DIR=$(BUILD)/ddm_top SDC_FUNC=constraints/ddm_top_func.sdc \
  $(call corner_env,$(FINAL_LIBS_ddm_top))
TOP_VIEWS_INPUTS = flow/views.tcl flow/corners.tcl constraints/ddm_top_func.sdc $(call final_corner_libs,ddm_top) \
  $(BUILD)/ddm_top/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/ddm_top/6_final_$(corner).spef)
$(BUILD)/ddm_top/views.key: FORCE $(BUILD)/ddm_top/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/ddm_top/6_final_$(corner).spef) $(call final_corner_libs,ddm_top)
	$(call write_key,$(TOP_VIEWS_INPUTS),$(TOP_VIEWS_ENV))
$(TOP_VIEWS) &: $(BUILD)/ddm_top/views.key
	@mkdir -p $(BUILD)/ddm_top/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner $(TOP_VIEWS_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
	    > $(BUILD)/ddm_top/logs/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/ddm_top/logs/views_$$corner.log; exit 1; }; \
	done

# Hand-off folders.
# Copies of each level's final build and views, and of its constraints for both modes.
handoff_builds = 6_final.odb 6_final.gds 6_final.v $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef) \
  $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_constraints = $(1)_func.sdc $(1)_shift.sdc
define handoff_level
$(addprefix $(HANDOFF)/$(1)/,$(call handoff_builds,$(1))): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@
$(addprefix $(HANDOFF)/$(1)/,$(call handoff_constraints,$(1))): $(HANDOFF)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_builds,$(level)) $(call handoff_constraints,$(level))))
