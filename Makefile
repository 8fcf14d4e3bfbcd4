LEVEL ?= rxe_lane
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_DIRS ?= rtl
SDC_DIR ?= flow/sdc

LEVELS := rxe_lane rxe_context_store rxe_cluster
PARTITIONS := rxe_lane rxe_context_store
STAGES := synth floorplan pdn place cts route repair finish

FLOW := flow
SCRIPTS := $(FLOW)/scripts
STAMP := $(SCRIPTS)/stamp.sh
RUN := $(SCRIPTS)/run_stage.sh

export FLOW_HOME PLATFORM_DIR THREADS
export FLOW_DIR := $(FLOW)
export RTL_DIRS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.PHONY: all $(STAGES) abstract ci-place flow-selftest clean-level FORCE
.DELETE_ON_ERROR:

all: rxe_cluster-place

$(STAGES) abstract:
	$(MAKE) $(LEVEL)-$@

# The lane from RTL through global placement with every check, then the checks' own test
ci-place:
	$(MAKE) rxe_lane-place
	$(MAKE) flow-selftest

# INPUTS
# The RTL of a level is the file list that its last synthesis read, or every file before that.
sdc_file = $(SDC_DIR)/$(1).sdc
shift_sdc_file = $(SDC_DIR)/$(1)_shift.sdc
rtl_files = $(sort $(wildcard $(foreach dir,$(RTL_DIRS),$(dir)/*_pkg.sv) \
  $(if $(wildcard $(BUILD)/$(1)/1_synth.deps),$(shell cat $(BUILD)/$(1)/1_synth.deps),$(foreach dir,$(RTL_DIRS),$(dir)/*.sv))))
common_scripts = $(SCRIPTS)/platform.tcl $(FLOW)/levels/$(1).tcl
odb_scripts = $(common_scripts) $(SCRIPTS)/util.tcl

# The top's chains report counts the partitions' chains.
partition_chains = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/reports/scan_chains.txt))

# The top's detailed routing is most of a full build (50 minutes on four threads
# for its first iteration in run T3; 7,168 s for the route stage on eight in
# run T4), so the top runs on TOP_THREADS, twelve of the machine's fifteen
# cores, once the partitions are finished. Results repeat at a fixed thread
# count, which every stage's signature records.
# The store's stages run on STORE_THREADS beside the lane's four: its layout
# on eight threads came out bit for bit as on four (run X1), in 4,821 s
# against 6,800 s. Sign-off runs keep four threads at the partitions, since
# they run beside the top's build.
TOP_THREADS ?= 12
STORE_THREADS ?= 8
level_threads = $(if $(filter rxe_cluster%,$(1)),$(TOP_THREADS),$(if $(filter rxe_context_store%,$(1)),$(STORE_THREADS),$(THREADS)))
signoff_threads = $(if $(filter rxe_cluster%,$(1)),$(TOP_THREADS),$(THREADS))
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_file,$(1)) THREADS=$(call level_threads,$(1))

# After placement the top reads the partitions' routed views and streams their layouts.
corner_scripts = $(SCRIPTS)/corners.tcl
# Their signatures take the views' content, so a partition that is built again
# with the same result does not start the top again.
routed_views = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).done))
view_files = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef \
  $(foreach corner,SS TT FF,$(BUILD)/$(partition)/views/$(partition)_$(corner).lib)))
routed_gds = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.gds))
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef))
layout_gds = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(call routed_gds,$(1))

# A level's own rules for the repair after routing, the mending script that
# they use and the load split
level_repair_scripts = $(if $(wildcard $(FLOW)/levels/$(1)_repair.tcl),$(FLOW)/levels/$(1)_repair.tcl $(SCRIPTS)/mend.tcl) \
  $(if $(wildcard $(FLOW)/levels/$(1)_repair.tcl),$(SCRIPTS)/mend_split.tcl) $(call top_mend_scripts,$(1))
# The top's mend also keeps stronger drivers and repeats long single-load wires.
top_mend_scripts = $(if $(filter rxe_cluster,$(1)),$(SCRIPTS)/mend_long.tcl)

define level_rules

# SIGNATURES
synth_inputs_$(1) = THREADS=$(THREADS) RTL_DIRS="$(RTL_DIRS)" $(SCRIPTS)/synth.tcl $(call common_scripts,$(1)) \
  $(wildcard $(foreach dir,$(RTL_DIRS),$(dir)/*_pkg.sv))

$(BUILD)/$(1)/sig/synth.sig: FORCE
	@$(STAMP) $$@ $$(synth_inputs_$(1)) $(call rtl_files,$(1))

$(BUILD)/$(1)/sig/floorplan.sig: FORCE $(call routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_replace.tcl $(call odb_scripts,$(1)) $(call sdc_file,$(1)) \
	  $(call view_files,$(1))

$(BUILD)/$(1)/sig/pdn.sig: FORCE
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/pdn.tcl $(call odb_scripts,$(1))

$(BUILD)/$(1)/sig/place.sig: FORCE
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/image.tcl \
	  $(call odb_scripts,$(1)) $(call sdc_file,$(1)) $(call partition_chains,$(1))

$(BUILD)/$(1)/sig/cts.sig: FORCE $(call routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/cts.tcl $(if $(filter rxe_cluster,$(1)),$(SCRIPTS)/cts_gates.tcl $(SCRIPTS)/partition_clocks.tcl) \
	  $(corner_scripts) $(call odb_scripts,$(1)) $(call sdc_file,$(1)) \
	  $(call view_files,$(1))

$(BUILD)/$(1)/sig/route.sig: FORCE $(call routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/route.tcl $(SCRIPTS)/route_image.tcl $(corner_scripts) $(call odb_scripts,$(1)) \
	  $(call sdc_file,$(1)) $(call view_files,$(1))

$(BUILD)/$(1)/sig/repair.sig: FORCE $(call routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/repair.sh $(SCRIPTS)/repair.tcl $(SCRIPTS)/repair_report.tcl $(SCRIPTS)/judge.tcl \
	  $(SCRIPTS)/eco.tcl $(corner_scripts) $(call odb_scripts,$(1)) $(call sdc_file,$(1)) $(call shift_sdc_file,$(1)) $(call view_files,$(1)) \
	  $(call level_repair_scripts,$(1))

$(BUILD)/$(1)/sig/finish.sig: FORCE $(call routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/finish.tcl $(corner_scripts) $(call odb_scripts,$(1)) $(call sdc_file,$(1)) \
	  $(call view_files,$(1))

$(BUILD)/$(1)/sig/gds.sig: FORCE $(call routed_gds,$(1))
	@$(STAMP) $$@ $(SCRIPTS)/stream.sh $(LAYOUT_TECH) $(call routed_gds,$(1))

$(BUILD)/$(1)/sig/views.sig: FORCE
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/views.tcl $(SCRIPTS)/hold_view.tcl $(SCRIPTS)/coarsen.tcl $(call odb_scripts,$(1)) $(call sdc_file,$(1))

$(BUILD)/$(1)/sig/abstract.sig: FORCE
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/abstract.tcl $(call odb_scripts,$(1)) $(call sdc_file,$(1))

# STAGES
# The first synthesis of a level hashes every RTL file, so its signature is
# written again from the file list that it read.
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/sig/synth.sig
	@$(RUN) $(BUILD)/$(1)/logs/1_synth.log env $(call stage_env,$(1)) yosys -c $(SCRIPTS)/synth.tcl
	@$(STAMP) $(BUILD)/$(1)/sig/synth.sig $$(synth_inputs_$(1)) @$(BUILD)/$(1)/1_synth.deps > /dev/null
	@touch $$@

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/sig/floorplan.sig
	@$(RUN) $(BUILD)/$(1)/logs/2_floorplan.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/floorplan.tcl

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/sig/pdn.sig
	@$(RUN) $(BUILD)/$(1)/logs/3_pdn.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/pdn.tcl

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/sig/place.sig
	@$(RUN) $(BUILD)/$(1)/logs/4_place.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/place.tcl

$(BUILD)/$(1)/abstract/$(1).done: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/sig/abstract.sig
	@$(RUN) $(BUILD)/$(1)/logs/5_abstract_SS.log env $(call stage_env,$(1)) CORNER=SS openroad -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl
	@$(RUN) $(BUILD)/$(1)/logs/5_abstract_TT.log env $(call stage_env,$(1)) CORNER=TT openroad -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl
	@$(RUN) $(BUILD)/$(1)/logs/5_abstract_FF.log env $(call stage_env,$(1)) CORNER=FF openroad -no_init -no_splash -exit $(SCRIPTS)/abstract.tcl
	@touch $$@

$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_SS.lib: $(BUILD)/$(1)/abstract/$(1).done
	@:

$(BUILD)/$(1)/5_1_cts.odb: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/sig/cts.sig
	@$(RUN) $(BUILD)/$(1)/logs/5_1_cts.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/cts.tcl

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_cts.odb $(BUILD)/$(1)/sig/route.sig
	@$(RUN) $(BUILD)/$(1)/logs/5_2_route.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/route.tcl

$(BUILD)/$(1)/5_3_repair.odb: $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/sig/repair.sig
	@$(RUN) $(BUILD)/$(1)/logs/5_3_repair.log env $(call stage_env,$(1)) $(SCRIPTS)/repair.sh

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/5_3_repair.odb $(BUILD)/$(1)/sig/finish.sig
	@$(RUN) $(BUILD)/$(1)/logs/6_finish.log env $(call stage_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/finish.tcl

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb
	@:

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/sig/gds.sig
	@$(RUN) $(BUILD)/$(1)/logs/6_gds.log env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) LAYOUT_TECH=$(LAYOUT_TECH) \
	  CELL_LEFS="$(call layout_lefs,$(1))" CELL_GDS="$(call layout_gds,$(1))" $(SCRIPTS)/stream.sh

$(BUILD)/$(1)/views/$(1).done: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/sig/views.sig
	@$(RUN) $(BUILD)/$(1)/logs/6_views_SS.log env $(call stage_env,$(1)) CORNER=SS openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@$(RUN) $(BUILD)/$(1)/logs/6_views_TT.log env $(call stage_env,$(1)) CORNER=TT openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@$(RUN) $(BUILD)/$(1)/logs/6_views_FF.log env $(call stage_env,$(1)) CORNER=FF openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@touch $$@

$(1)-cts: $(BUILD)/$(1)/5_1_cts.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-repair: $(BUILD)/$(1)/5_3_repair.odb
$(1)-finish: $(BUILD)/$(1)/6_final.gds $(if $(filter $(1),$(PARTITIONS)),$(BUILD)/$(1)/views/$(1).done)
.PHONY: $(1)-cts $(1)-route $(1)-repair $(1)-finish

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-abstract: $(BUILD)/$(1)/abstract/$(1).done
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-abstract
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))


# B0 ECO
# A timing ECO on each level's routed A0 database, in build/b0/<level>: the
# fill comes out (b0_start.tcl), the repair stage runs under the B0
# constraints with eco/b0/'s rules and no margins, its copies aiming data
# nets at 75 ps, then finishing, GDS and views as in A0. The top's ECO reads the B0 partitions' views and layouts.
B0 := $(BUILD)/b0
B0_SDC := $(B0)/sdc
b0_sdc_file = $(B0_SDC)/$(1).sdc
b0_sdc_files = $(B0_SDC)/$(1).sdc $(B0_SDC)/$(1)_shift.sdc
b0_view_files = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(B0)/$(partition)/views/$(partition).lef \
  $(foreach corner,SS TT FF,$(B0)/$(partition)/views/$(partition)_$(corner).lib)))
b0_routed_views = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(B0)/$(partition)/views/$(partition).done))
b0_routed_gds = $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(B0)/$(partition)/6_final.gds))
b0_layout_lefs = $(filter-out $(call view_files,$(1)),$(call layout_lefs,$(1))) \
  $(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(B0)/$(partition)/views/$(partition).lef))
b0_layout_gds = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(call b0_routed_gds,$(1))
b0_env = LEVEL=$(1) BUILD_DIR=$(B0)/$(1) SDC_FILE=$(call b0_sdc_file,$(1)) THREADS=$(call level_threads,$(1))
b0_repair_sdc_files = $(B0_SDC)/repair/$(1).sdc $(B0_SDC)/repair/$(1)_shift.sdc
b0_repair_env = LEVEL=$(1) BUILD_DIR=$(B0)/$(1) SDC_FILE=$(B0_SDC)/repair/$(1).sdc THREADS=$(call level_threads,$(1))
# Up to five rounds: on the store each round's mends left new misses upstream
# (run B0b: 499, 71, 38 and then 17 data pins over 75 ps).
B0_REPAIR := REPAIR_MARGINS=0 REPAIR_ROUNDS=5 REPAIR_RULES=eco/b0/repair_rules.tcl
# The top's B0 rules add the top's mend (eco/b0/rxe_cluster_rules.tcl); the
# top's and the store's route the touched nets among guided neighbours, and
# a step whose touched routing fails again in new sessions from new global
# routes, made as the route stage's from A0's placement estimate
# (eco/b0/new_route.tcl).
b0_repair = $(if $(filter rxe_cluster,$(1)),REPAIR_MARGINS=0 REPAIR_ROUNDS=5 REPAIR_RULES=eco/b0/rxe_cluster_rules.tcl,$(if \
  $(filter rxe_context_store,$(1)),REPAIR_MARGINS=0 REPAIR_ROUNDS=5 REPAIR_RULES=eco/b0/rxe_context_store_rules.tcl,$(B0_REPAIR)))
b0_top_rules = $(if $(filter rxe_cluster,$(1)),eco/b0/rxe_cluster_rules.tcl $(SCRIPTS)/mend_long.tcl) \
  $(if $(filter rxe_context_store,$(1)),eco/b0/rxe_context_store_rules.tcl) \
  $(if $(filter rxe_cluster rxe_context_store,$(1)),eco/b0/new_route.tcl $(BUILD)/$(1)/reports/place_timing.txt)

# The top's start takes the B0 partitions' masters (b0_start.tcl), and the
# router's checker reads A0's layout and the swapped one, each in a session
# of its own (b0_drc.tcl); the nets at changed pins and new markers are routed
# again (b0_reroute.tcl), and the result may hold no marker between nets or
# blocks that A0 had not (new markers on one net alone are left to the B0
# sign-off DRC); where it does, those markers' nets are routed again
# (b0_settle.sh).
b0_start_rules = $(if $(filter rxe_cluster,$(1)),$(SCRIPTS)/corners.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/checker.tcl $(SCRIPTS)/b0_drc.tcl \
  $(SCRIPTS)/b0_reroute.tcl $(SCRIPTS)/b0_settle.sh eco/b0/new_route.tcl)
define b0_partition_masters
@$(RUN) $(B0)/$(1)/logs/5_1_start_drc_a0.log env $(call b0_env,$(1)) B0_DRC_DB=$(BUILD)/$(1)/6_final.odb \
	  B0_DRC_REPORT=$(B0)/$(1)/reports/b0_start_drc_a0.rpt openroad -no_init -no_splash -exit $(SCRIPTS)/b0_drc.tcl
	@$(RUN) $(B0)/$(1)/logs/5_1_start_drc_b0.log env $(call b0_env,$(1)) B0_DRC_DB=$(B0)/$(1)/5_1_swapped.odb \
	  B0_DRC_REPORT=$(B0)/$(1)/reports/b0_start_drc_b0.rpt openroad -no_init -no_splash -exit $(SCRIPTS)/b0_drc.tcl
	@$(RUN) $(B0)/$(1)/logs/5_1_start_reroute.log env $(call b0_env,$(1)) B0_START_SPEF=$(BUILD)/$(1)/6_final.spef \
	  B0_DRC_BASE=$(B0)/$(1)/reports/b0_start_drc_a0.rpt B0_DRC_SWAPPED=$(B0)/$(1)/reports/b0_start_drc_b0.rpt \
	  B0_ROUTE_RULES=eco/b0/new_route.tcl openroad -no_init -no_splash -exit $(SCRIPTS)/b0_reroute.tcl
	@env $(call b0_env,$(1)) RUN=$(RUN) SCRIPTS=$(SCRIPTS) $(SCRIPTS)/b0_settle.sh $(B0)/$(1) $(B0)/$(1)/reports/b0_start_drc_a0.rpt
endef

# The B0 constraints are made again on every run and replaced only where their content changes.
$(B0_SDC)/.made: FORCE
	@bash $(SCRIPTS)/b0_sdc.sh $(B0_SDC)
	@touch $@

$(foreach level,$(LEVELS),$(call b0_sdc_files,$(level)) $(call b0_repair_sdc_files,$(level))): $(B0_SDC)/.made
	@:

# The top's B0 repair rounds write 5_3_rounds.odb, and its data-pin step
# (b0_data_mend.sh with eco/b0/rxe_cluster_data_rules.tcl) takes the pins
# outside the clock network that the rounds' constraints do not reach to
# 75 ps, as the B0 check judges them, and writes 5_3_repair.odb.
b0_rounds_db = $(B0)/$(1)/$(if $(filter rxe_cluster,$(1)),5_3_rounds,5_3_repair).odb

$(B0)/rxe_cluster/sig/data.sig: FORCE $(call b0_routed_views,rxe_cluster) $(B0_SDC)/.made
	@$(STAMP) $@ THREADS=$(call level_threads,rxe_cluster) REPAIR_MARGINS=0 $(SCRIPTS)/b0_data_mend.sh $(SCRIPTS)/repair.tcl \
	  $(SCRIPTS)/repair_report.tcl $(SCRIPTS)/judge.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/mend.tcl $(SCRIPTS)/mend_split.tcl eco/b0/repair_rules.tcl \
	  eco/b0/rxe_cluster_data_rules.tcl $(corner_scripts) $(call odb_scripts,rxe_cluster) $(call b0_repair_sdc_files,rxe_cluster) \
	  $(call b0_view_files,rxe_cluster) $(call b0_top_rules,rxe_cluster)

$(B0)/rxe_cluster/5_3_repair.odb: $(B0)/rxe_cluster/5_3_rounds.odb $(B0)/rxe_cluster/sig/data.sig
	@$(RUN) $(B0)/rxe_cluster/logs/5_3_data.log env $(call b0_repair_env,rxe_cluster) REPAIR_MARGINS=0 \
	  REPAIR_RULES=eco/b0/rxe_cluster_data_rules.tcl $(SCRIPTS)/b0_data_mend.sh

define b0_rules
$(B0)/$(1)/sig/start.sig: FORCE $(call b0_routed_views,$(1))
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/b0_start.tcl $(call odb_scripts,$(1)) \
	  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(call b0_view_files,$(1)) $(call b0_start_rules,$(1))

$(B0)/$(1)/sig/repair.sig: FORCE $(call b0_routed_views,$(1)) $(B0_SDC)/.made
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(call b0_repair,$(1)) $(SCRIPTS)/repair.sh $(SCRIPTS)/repair.tcl $(SCRIPTS)/repair_report.tcl \
	  $(SCRIPTS)/judge.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/mend.tcl $(SCRIPTS)/mend_split.tcl eco/b0/repair_rules.tcl $(corner_scripts) $(call odb_scripts,$(1)) \
	  $(call b0_repair_sdc_files,$(1)) $(call b0_view_files,$(1)) $(call b0_top_rules,$(1))

$(B0)/$(1)/sig/finish.sig: FORCE $(call b0_routed_views,$(1)) $(B0_SDC)/.made
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/finish.tcl $(corner_scripts) $(call odb_scripts,$(1)) \
	  $(call b0_sdc_file,$(1)) $(call b0_view_files,$(1))

$(B0)/$(1)/sig/gds.sig: FORCE $(call b0_routed_gds,$(1))
	@$(STAMP) $$@ $(SCRIPTS)/stream.sh $(LAYOUT_TECH) $(call b0_routed_gds,$(1))

$(B0)/$(1)/sig/views.sig: FORCE $(B0_SDC)/.made
	@$(STAMP) $$@ THREADS=$(call level_threads,$(1)) $(SCRIPTS)/views.tcl $(SCRIPTS)/hold_view.tcl $(SCRIPTS)/coarsen.tcl $(call odb_scripts,$(1)) $(call b0_sdc_file,$(1))

$(B0)/$(1)/5_2_route.odb: $(BUILD)/$(1)/6_final.odb $(B0)/$(1)/sig/start.sig
	@$(RUN) $(B0)/$(1)/logs/5_1_start.log env $(call b0_env,$(1)) B0_START=$(BUILD)/$(1)/6_final.odb B0_START_SPEF=$(BUILD)/$(1)/6_final.spef \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/b0_start.tcl
	$(if $(filter rxe_cluster,$(1)),$(call b0_partition_masters,$(1)))

$(call b0_rounds_db,$(1)): $(B0)/$(1)/5_2_route.odb $(B0)/$(1)/sig/repair.sig
	@$(RUN) $(B0)/$(1)/logs/5_3_repair.log env $(call b0_repair_env,$(1)) $(call b0_repair,$(1)) $(SCRIPTS)/repair.sh
	$(if $(filter rxe_cluster,$(1)),@mv $(B0)/$(1)/5_3_repair.spef $(B0)/$(1)/5_3_rounds.spef && mv $(B0)/$(1)/5_3_repair.odb $(B0)/$(1)/5_3_rounds.odb)

$(B0)/$(1)/6_final.odb: $(B0)/$(1)/5_3_repair.odb $(B0)/$(1)/sig/finish.sig
	@$(RUN) $(B0)/$(1)/logs/6_finish.log env $(call b0_env,$(1)) openroad -no_init -no_splash -exit $(SCRIPTS)/finish.tcl

$(B0)/$(1)/6_final.def $(B0)/$(1)/6_final.v $(B0)/$(1)/6_final.spef: $(B0)/$(1)/6_final.odb
	@:

$(B0)/$(1)/6_final.gds: $(B0)/$(1)/6_final.def $(B0)/$(1)/sig/gds.sig
	@$(RUN) $(B0)/$(1)/logs/6_gds.log env LEVEL=$(1) BUILD_DIR=$(B0)/$(1) LAYOUT_TECH=$(LAYOUT_TECH) \
	  CELL_LEFS="$(call b0_layout_lefs,$(1))" CELL_GDS="$(call b0_layout_gds,$(1))" $(SCRIPTS)/stream.sh

$(B0)/$(1)/views/$(1).done: $(B0)/$(1)/6_final.odb $(B0)/$(1)/sig/views.sig
	@$(RUN) $(B0)/$(1)/logs/6_views_SS.log env $(call b0_env,$(1)) CORNER=SS openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@$(RUN) $(B0)/$(1)/logs/6_views_TT.log env $(call b0_env,$(1)) CORNER=TT openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@$(RUN) $(B0)/$(1)/logs/6_views_FF.log env $(call b0_env,$(1)) CORNER=FF openroad -no_init -no_splash -exit $(SCRIPTS)/views.tcl
	@touch $$@

$(B0)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(B0)/$(1)/views/$(1)_$(corner).lib): $(B0)/$(1)/views/$(1).done
	@:

b0-repair-$(1): $(B0)/$(1)/5_3_repair.odb
b0-finish-$(1): $(B0)/$(1)/6_final.gds $(if $(filter $(1),$(PARTITIONS)),$(B0)/$(1)/views/$(1).done)
.PHONY: b0-repair-$(1) b0-finish-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call b0_rules,$(level))))

# Each check of the flow must stop a broken copy of the placed lane.
flow-selftest: $(BUILD)/rxe_lane/4_place.odb
	@$(RUN) $(BUILD)/rxe_lane/selftest/selftest.log env $(call stage_env,rxe_lane) SELFTEST_DIR=$(BUILD)/rxe_lane/selftest \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/selftest.tcl
	@grep "^selftest" $(BUILD)/rxe_lane/selftest/selftest.log

clean-level:
	rm -rf $(BUILD)/$(LEVEL)

FORCE:

# CONTINUOUS INTEGRATION
# The bench, its coverage and the mutants on every level (coverage from RTL
# freeze on, as the specification asks), the lane through global placement,
# the floorplan and scan targets, and the early sign-off of every level.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR := $(BUILD)/ci

# Each step is a make of its own, so that it reads the file lists that the
# syntheses before it have written. The function checks (sign-off's RTL
# items, twelve threads) read no build, so the lane's placement, its targets
# and the early checks run beside them: in sequence the two took 26 to 29
# minutes (about 14.5 of them the top's mutants, 12.5 placement, targets and
# early checks), above the 20 aimed at.
ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) ci-function > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-place && $(MAKE) ci-targets && $(MAKE) ci-early; layout=$$?; \
	wait $$function; status=$$?; \
	echo "== function checks (beside the layout checks above)"; cat $(CI_DIR)/function.log; \
	if [ $$status -ne 0 ]; then echo "ci: the function checks failed"; fi; \
	if [ $$layout -ne 0 ]; then echo "ci: the placement, target or early checks failed"; fi; \
	if [ $$status -ne 0 ] || [ $$layout -ne 0 ]; then exit 1; fi; \
	echo "ci: all checks passed"

# The three levels' function checks run side by side, each on THREADS cores.
ci-function:
	@$(MAKE) -j 3 $(foreach level,$(LEVELS),function-$(level))

function-%:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out $(CI_DIR)/function-$*

# Targets on the placed lane; each planted fault must make the check fail.
TARGET_FAULTS := orientation pin_side chain layer keepout
target_check = env LEVEL=$(1) ODB=$(BUILD)/$(1)/4_place.odb FLOORPLAN_ODB=$(BUILD)/$(1)/3_pdn.odb \
  SETTINGS=$(FLOW)/levels/$(1).tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  PARTITION_LEFS="$(if $(filter rxe_cluster,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef))"

targets-%: $(BUILD)/%/4_place.odb
	@$(RUN) $(BUILD)/$*/logs/targets.log $(call target_check,$*) REPORT=$(BUILD)/$*/reports/targets.txt \
	  openroad -no_init -no_splash -exit $(FLOW)/checks/targets.tcl
	@tail -n 1 $(BUILD)/$*/reports/targets.txt

ci-targets: targets-rxe_lane
	@mkdir -p $(CI_DIR)
	@for fault in $(TARGET_FAULTS); do \
	  if $(call target_check,rxe_lane) BREAK=$$fault REPORT=$(CI_DIR)/targets-$$fault.txt \
	    openroad -no_init -no_splash -exit $(FLOW)/checks/targets.tcl > $(CI_DIR)/targets-$$fault.log 2>&1; then \
	    echo "targets: planted fault $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(CI_DIR)/targets-$$fault.txt || { echo "targets: planted fault $$fault stopped the check without a finding"; exit 1; }; \
	  echo "targets: planted fault $$fault caught: $$(grep -m1 '^FAIL' $(CI_DIR)/targets-$$fault.txt)"; \
	done

# The lane on its placed database; the store and the top on their netlists,
# with the partitions' views that the top's configuration names.
ci-early: $(BUILD)/rxe_lane/4_place.odb $(BUILD)/rxe_context_store/1_synth.v $(BUILD)/rxe_cluster/1_synth.v \
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).done)
	signoff run signoff/rxe_lane.toml --early $(BUILD)/rxe_lane/4_place.odb -j $(THREADS) --out $(CI_DIR)/early-rxe_lane
	signoff run signoff/rxe_context_store.toml --early $(BUILD)/rxe_context_store/1_synth.v -j $(THREADS) --out $(CI_DIR)/early-rxe_context_store
	signoff run signoff/rxe_cluster.toml --early $(BUILD)/rxe_cluster/1_synth.v -D views=abstract -j $(THREADS) --out $(CI_DIR)/early-rxe_cluster

.PHONY: ci ci-function ci-targets ci-early

# Small placement and final-layout pictures for runs/ (the committed copies are made by these targets)
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
	@for level in $(LEVELS); do \
	  $(RUN) $(BUILD)/$$level/logs/picture.log env $(call stage_env,$$level) PICTURE_DIR=runs/img \
	    openroad -no_init -no_splash -exit $(SCRIPTS)/picture.tcl || exit 1; \
	done

picture-final-%: $(BUILD)/%/6_final.odb
	@$(RUN) $(BUILD)/$*/logs/picture_final.log env $(call stage_env,$*) PICTURE_DIR=runs/img PICTURE_STAGE=final \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/picture.tcl
.PHONY: pictures

# Protocol models, outside CI (needs rumur)
model:
	bash model/murphi/run
.PHONY: model

# Four-state reset simulation of the RTL in Icarus
reset-xsim:
	bash tests/reset_xsim/run
.PHONY: reset-xsim

# Scan shift through every chain of a level's netlist (scan-shift-rxe_lane)
scan-shift-%:
	bash tests/scan_shift/run $*

# SIGN-OFF
# Every level to GDS, the partitions' sign-off runs first (the top's levels
# check reads them under build/signoff), then the top's, then the project's
# own scripts. RECORD=1 writes the figures to runs/signoff.csv instead of
# comparing them.
RECORD ?=
OWN_DIR := $(BUILD)/own

# A level whose sign-off run fails does not stop the others or the own
# checks; the target fails at the end and names every step that failed.
# The top's synthesis runs beside the partitions' layouts, the top's layout
# beside the partitions' sign-off runs and their B0 ECOs, which the top's
# runs read, and the own checks beside the top's two sign-off runs.
signoff:
	@mkdir -p $(BUILD)
	@date +%s > $(BUILD)/signoff.start
	@rm -f $(BUILD)/signoff.failed; \
	step() { name=$$1; shift; "$$@" || echo "$$name" >> $(BUILD)/signoff.failed; }; \
	step partitions-finish $(MAKE) -j 3 rxe_lane-finish rxe_context_store-finish rxe_cluster-synth; \
	( step signoff-partitions $(MAKE) -k -j 2 signoff-rxe_lane signoff-rxe_context_store > $(BUILD)/signoff-partitions.log 2>&1; \
	  step b0-finish-partitions $(MAKE) -k -j 2 b0-finish-rxe_lane b0-finish-rxe_context_store > $(BUILD)/b0-partitions.log 2>&1; \
	  step signoff-partitions-b0 $(MAKE) -k -j 2 signoff-rxe_lane_b0 signoff-rxe_context_store_b0 > $(BUILD)/signoff-partitions-b0.log 2>&1 ) & partitions=$$!; \
	step rxe_cluster-finish $(MAKE) rxe_cluster-finish; \
	wait $$partitions; cat $(BUILD)/signoff-partitions.log $(BUILD)/b0-partitions.log $(BUILD)/signoff-partitions-b0.log; \
	( step signoff-rxe_cluster $(MAKE) signoff-rxe_cluster > $(BUILD)/signoff-top.log 2>&1 ) & top=$$!; \
	step b0-finish-rxe_cluster $(MAKE) b0-finish-rxe_cluster; \
	( step signoff-rxe_cluster_b0 $(MAKE) signoff-rxe_cluster_b0 > $(BUILD)/signoff-top-b0.log 2>&1 ) & top_b0=$$!; \
	step own-checks $(MAKE) own-checks; \
	step handoff $(MAKE) handoff; \
	wait $$top $$top_b0; cat $(BUILD)/signoff-top.log $(BUILD)/signoff-top-b0.log; \
	echo "signoff: done in $$(( $$(date +%s) - $$(cat $(BUILD)/signoff.start) )) s"; \
	if [ -s $(BUILD)/signoff.failed ]; then echo "signoff: failed:" $$(cat $(BUILD)/signoff.failed); exit 1; fi

signoff-%:
	@mkdir -p $(BUILD)
	signoff run signoff/$*.toml -j $(call signoff_threads,$*) $(if $(RECORD),--record) > $(BUILD)/signoff-$*.log 2>&1; \
	  status=$$?; tail -n 1 $(BUILD)/signoff-$*.log; exit $$status

# LAYOUT TARGETS
# Hold buffers, SLVT, cell counts, the B0 pre-count and the top's channels on
# a finished level. Each planted fault must make its own item fail.
LAYOUT_FAULTS := hold slvt cells transition
layout_env = env $(call stage_env,$(1)) ODB=$(BUILD)/$(1)/$(2) $(if $(filter 6_final.odb,$(2)),SPEF=$(BUILD)/$(1)/6_final.spef)

layout-%: $(BUILD)/%/6_final.odb
	@$(RUN) $(BUILD)/$*/logs/layout.log $(call layout_env,$*,6_final.odb) REPORT=$(BUILD)/$*/reports/layout.txt \
	  openroad -no_init -no_splash -exit $(FLOW)/checks/layout.tcl
	@tail -n 1 $(BUILD)/$*/reports/layout.txt

layout-faults: $(BUILD)/rxe_lane/6_final.odb $(BUILD)/rxe_cluster/6_final.odb
	@mkdir -p $(OWN_DIR)
	@for fault in $(LAYOUT_FAULTS); do \
	  if $(call layout_env,rxe_lane,6_final.odb) BREAK=$$fault REPORT=$(OWN_DIR)/layout-$$fault.txt \
	    openroad -no_init -no_splash -exit $(FLOW)/checks/layout.tcl > $(OWN_DIR)/layout-$$fault.log 2>&1; then \
	    echo "layout: planted fault $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(OWN_DIR)/layout-$$fault.txt || { echo "layout: planted fault $$fault stopped the check without a finding"; exit 1; }; \
	  echo "layout: planted fault $$fault caught: $$(grep -m1 '^FAIL' $(OWN_DIR)/layout-$$fault.txt)"; \
	done
	@if $(call layout_env,rxe_cluster,6_final.odb) BREAK=channel REPORT=$(OWN_DIR)/layout-channel.txt \
	  openroad -no_init -no_splash -exit $(FLOW)/checks/layout.tcl > $(OWN_DIR)/layout-channel.log 2>&1; then \
	  echo "layout: planted fault channel was not caught"; exit 1; fi
	@grep -q "^FAIL channels:" $(OWN_DIR)/layout-channel.txt || { echo "layout: planted fault channel was not caught"; exit 1; }
	@echo "layout: planted fault channel caught: $$(grep -m1 '^FAIL channels:' $(OWN_DIR)/layout-channel.txt)"

# FLAT TIMING
# The top on the partitions' own netlists and parasitics, SS and FF in both
# modes, with the skew at port registers; each planted fault must fail it.
flat-timing-%: $(BUILD)/%/6_final.odb
	bash tests/flat_timing/run $*

flat-timing-faults: $(BUILD)/rxe_cluster/6_final.odb
	bash tests/flat_timing/run rxe_cluster --faults

# The B0 top on the B0 partitions, under the B0 constraints (10 ps of hold
# uncertainty), in its own folder.
flat-timing-b0: $(B0)/rxe_cluster/6_final.odb
	BUILD_ROOT=$(abspath $(B0)) SDC_DIR=$(abspath $(B0_SDC)) FLAT_TIMING_DIR=$(abspath $(BUILD))/flat_timing_b0 \
	  bash tests/flat_timing/run rxe_cluster

# The project's own scripts on the finished levels; each runs to its end and
# the target fails if any of them failed.
OWN_CHECKS := $(foreach level,$(LEVELS),scan-shift-$(level) targets-$(level) layout-$(level)) layout-faults \
  flat-timing-rxe_cluster flat-timing-faults reset-xsim $(foreach level,$(LEVELS),b0-check-$(level)) b0-faults flat-timing-b0

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=""; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (log $(OWN_DIR)/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

.PHONY: signoff own-checks layout-faults flat-timing-faults flat-timing-b0

# B0 TARGETS AND HAND-OFF
include $(FLOW)/checks/b0.mk
include $(FLOW)/handoff.mk
