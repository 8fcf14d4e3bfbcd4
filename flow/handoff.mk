# HAND-OFF
HANDOFF_DIR ?= $(BUILD)/handoff
B0_DIR ?= $(BUILD)/b0
TOP_LEVEL := rxe_cluster
REVISIONS := A0 B0
handoff_env = LEVEL=$(1) BUILD_DIR=$(2) SDC_FILE=$(3) THREADS=$(THREADS)

# SOURCES OF EACH REVISION
# A0 is the flow's own finished build. The top has no views from the flow,
# so it gets its own (top_views.tcl).
handoff_stage_A0 = $(BUILD)/$(1)
handoff_final_A0 = 6_final
handoff_views_A0 = $(BUILD)/$(1)/$(if $(filter $(TOP_LEVEL),$(1)),top_views,views)
handoff_view_inputs_A0 = $(call handoff_views_A0,$(1))/$(1).done
handoff_sdc_A0 = $(SDC_DIR)

# B0's sources are plain files, so that the B0 stages (b0-finish-<level>)
# supply them once their rules are in.
handoff_stage_B0 = $(B0_DIR)/$(1)
handoff_final_B0 = 6_final
handoff_views_B0 = $(B0_DIR)/$(1)/$(if $(filter $(TOP_LEVEL),$(1)),top_views,views)
handoff_view_inputs_B0 = $(if $(filter $(TOP_LEVEL),$(1)),$(call handoff_views_B0,$(1))/$(1).done,$(addprefix $(call handoff_views_B0,$(1))/,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib))
handoff_sdc_B0 = $(B0_DIR)/sdc

# THE TOP'S VIEWS
# One corner a session, as for the partitions, on THREADS rather than TOP_THREADS.
define top_views_rules
$(1)/sig/top_views.sig: FORCE $(3)
	@$$(STAMP) $$@ $$(SCRIPTS)/top_views.tcl $$(SCRIPTS)/hold_view.tcl $$(corner_scripts) $$(call odb_scripts,$$(TOP_LEVEL)) $(2) $(4)

$(1)/top_views/$$(TOP_LEVEL).done: $(1)/6_final.odb $(1)/sig/top_views.sig
	@$$(RUN) $(1)/logs/6_top_views_SS.log env $$(call handoff_env,$$(TOP_LEVEL),$(1),$(2)) CORNER=SS openroad -no_init -no_splash -exit $$(SCRIPTS)/top_views.tcl
	@$$(RUN) $(1)/logs/6_top_views_TT.log env $$(call handoff_env,$$(TOP_LEVEL),$(1),$(2)) CORNER=TT openroad -no_init -no_splash -exit $$(SCRIPTS)/top_views.tcl
	@$$(RUN) $(1)/logs/6_top_views_FF.log env $$(call handoff_env,$$(TOP_LEVEL),$(1),$(2)) CORNER=FF openroad -no_init -no_splash -exit $$(SCRIPTS)/top_views.tcl
	@touch $$@
endef

$(eval $(call top_views_rules,$(BUILD)/$(TOP_LEVEL),$(call sdc_file,$(TOP_LEVEL)),$(call routed_views,$(TOP_LEVEL)),$(call view_files,$(TOP_LEVEL))))
$(eval $(call top_views_rules,$(B0_DIR)/$(TOP_LEVEL),$(B0_DIR)/sdc/$(TOP_LEVEL).sdc,$(call b0_routed_views,$(TOP_LEVEL)) $(B0_DIR)/sdc/.made,$(call b0_view_files,$(TOP_LEVEL))))

# ONE LEVEL OF ONE REVISION
# The SPEF is extracted once from the final database and handed off under
# every corner's name (handoff.sh).
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(2).done: $(addprefix $(call handoff_stage_$(1),$(2))/$(handoff_final_$(1)).,odb gds v) \
  $(call handoff_view_inputs_$(1),$(2)) \
  $(if $(filter $(TOP_LEVEL),$(2)),$(foreach partition,$(PARTITIONS),$(call handoff_view_inputs_$(1),$(partition)))) \
  $(call handoff_sdc_$(1))/$(2).sdc $(call handoff_sdc_$(1))/$(2)_shift.sdc \
  $(SCRIPTS)/handoff.sh $(SCRIPTS)/handoff_spef.tcl $(call odb_scripts,$(2))
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@$(RUN) $(HANDOFF_DIR)/logs/$(1)_$(2)_spef.log \
	  env $(call handoff_env,$(2),$(call handoff_stage_$(1),$(2)),$(call handoff_sdc_$(1))/$(2).sdc) \
	  FINAL_ODB=$(call handoff_stage_$(1),$(2))/$(handoff_final_$(1)).odb SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef.tmp \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/handoff_spef.tcl
	@$(RUN) $(HANDOFF_DIR)/logs/$(1)_$(2).log env LEVEL=$(2) REVISION=$(1) STAGE_DIR=$(call handoff_stage_$(1),$(2)) \
	  FINAL=$(handoff_final_$(1)) VIEW_DIR=$(call handoff_views_$(1),$(2)) SDC_DIR=$(call handoff_sdc_$(1)) \
	  OUT_DIR=$(HANDOFF_DIR)/$(1)/$(2) $(SCRIPTS)/handoff.sh
	@touch $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/$(2).done
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))

handoff: $(addprefix handoff-,$(REVISIONS))
.PHONY: handoff $(addprefix handoff-,$(REVISIONS))
