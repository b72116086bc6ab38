KLAYOUT ?= klayout

# stage inputs
# The tile stitches its chains behind the partitions' own, so it reads their chain reports.
partition_chains = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/scan_chains.txt)
partition_gds = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
cts_inputs = $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.sdc $(CONSTRAINTS)/$(1).sdc \
  flow/cts.tcl flow/scan_stitch.tcl $(wildcard flow/$(1)/cts_steps.tcl flow/$(1)/gate_guard.tcl) $(call level_inputs,$(1)) $(if $(filter $(TOP),$(1)),$(partition_chains))
route_inputs = $(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/5_cts.sdc $(CONSTRAINTS)/$(1).sdc flow/route.tcl $(wildcard flow/$(1)/route_steps.tcl flow/$(1)/gate_guard.tcl) \
  $(call level_inputs,$(1))
eco_inputs = $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_route.sdc $(BUILD)/$(1)/6_route.spef \
  $(CONSTRAINTS)/$(1).sdc flow/eco.tcl $(wildcard flow/$(1)/eco_*.tcl flow/$(1)/gate_guard.tcl) $(call level_inputs,$(1))
final_inputs = $(BUILD)/$(1)/6_eco.odb $(BUILD)/$(1)/6_eco.sdc flow/finish.tcl flow/stream.py \
  $(call level_inputs,$(1)) $(if $(filter $(TOP),$(1)),$(partition_gds))

define backend_rules
$(foreach stage,cts route eco final,$(eval $(call digest_rule,$(1),$(stage))))

$(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/5_cts.sdc $(BUILD)/$(1)/scan_chains.txt &: $(BUILD)/$(1)/cts.digest
	$$(call run_stage,$(1),$(OPENROAD) -exit -no_init flow/cts.tcl,5_cts,$(BUILD)/$(1)/5_cts.odb)
	@grep "^cts:" $(BUILD)/$(1)/logs/5_cts.log

# the layout picture needs the GUI, drawn off screen
$(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_route.sdc $(BUILD)/$(1)/6_route.spef &: $(BUILD)/$(1)/route.digest
	$$(call run_stage,$(1),QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init flow/route.tcl,6_route,$(BUILD)/$(1)/6_route.odb)
	@grep "^routed:" $(BUILD)/$(1)/logs/6_route.log

$(BUILD)/$(1)/6_eco.odb $(BUILD)/$(1)/6_eco.sdc $(BUILD)/$(1)/6_eco.spef &: $(BUILD)/$(1)/eco.digest
	$$(call run_stage,$(1),$(OPENROAD) -exit -no_init flow/eco.tcl,6_eco,$(BUILD)/$(1)/6_eco.odb)
	@# Without repairs the stage copies the route's parasitics, and the copy keeps their date.
	@touch $(BUILD)/$(1)/6_eco.spef
	@grep "^eco:\|^eco patch:" $(BUILD)/$(1)/logs/6_eco.log

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc \
  $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.digest
	$$(call run_stage,$(1),KLAYOUT=$(KLAYOUT) $(OPENROAD) -exit -no_init flow/finish.tcl,7_final,$(BUILD)/$(1)/final.odb)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/6_eco.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(PARTITIONS) $(TOP),$(eval $(call backend_rules,$(level))))

.PHONY: gds views
gds: $(BUILD)/$(TOP)/final.gds

# views of a routed layout
# A revision is a build folder and a level. Its views are written beside the
# layout and gathered in $(BUILD)/views/<revision>/<level>. The sessions take
# VIEWS_THREADS threads, so that views can be made on a build whose stages
# recorded another thread count in their digests.
VIEWS_THREADS ?= $(THREADS)
VIEWS_DIR := $(BUILD)/views

view_env = LEVEL=$(2) LEVEL_DIR=$(1) BUILD_DIR=$(BUILD) FLOW_DIR=flow THREADS=$(VIEWS_THREADS)
run_view = @echo "$(3) $(1)"; start=$$(date +%s); \
  cd $(CURDIR) && $(call view_env,$(1),$(2)) $(4) > $(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(1)/logs/$(3).log; rm -f $(5); exit 1; }; \
  echo "$(3) $(1) took $$(( $$(date +%s) - start )) s"

# modes as the sign-off configurations form them
mode_files_func = $(CONSTRAINTS)/$(1)_func.sdc $(CONSTRAINTS)/$(1).sdc
mode_files_shift = $(CONSTRAINTS)/$(1)_shift.sdc

# session inputs
# The tile's sessions read the partitions' timing views at their own corner.
view_level_inputs = $(BUILD)/$(2)/1_synth.v flow/tech.tcl flow/$(2)/config.tcl \
  $(if $(filter $(TOP),$(2)),$(partition_configs) \
    $(foreach p,$(PARTITIONS),$(addprefix $(BUILD)/$(p)/$(p)_,slow.lib typ.lib fast.lib)))
views_inputs = $(1)/final.odb $(1)/final.sdc $(1)/final.spef flow/views.tcl $(call view_level_inputs,$(1),$(2))
modes_inputs = $(1)/final.odb $(1)/final.spef flow/mode_sdc.tcl $(call view_level_inputs,$(1),$(2)) \
  $(call mode_files_func,$(2)) $(call mode_files_shift,$(2))

define view_digest_rule
$(1)/$(3).digest: $(call $(3)_inputs,$(1),$(2)) pnr-force
	@mkdir -p $$(@D)/logs
	@{ echo "threads $(VIEWS_THREADS)"; sha256sum $(call $(3)_inputs,$(1),$(2)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# abstract and timing views
# Each corner is written in a session of its own, because with several corners
# loaded the fast view took the slow clock-to-output. The tile is floorplanned
# on the partitions' views.
define views_rules
$(eval $(call view_digest_rule,$(1),$(2),views))

$(1)/$(2).lef $(1)/$(2)_slow.lib $(1)/$(2)_fast.lib $(1)/$(2)_typ.lib &: $(1)/views.digest
	$$(call run_view,$(1),$(2),8_views_slow,CORNER=SS $(OPENROAD) -exit -no_init flow/views.tcl,$(1)/$(2).lef)
	$$(call run_view,$(1),$(2),8_views_fast,CORNER=FF $(OPENROAD) -exit -no_init flow/views.tcl,$(1)/$(2).lef)
	$$(call run_view,$(1),$(2),8_views_typ,CORNER=TT $(OPENROAD) -exit -no_init flow/views.tcl,$(1)/$(2).lef)
endef

# mode constraints, resolved on the routed tree at SS
define modes_rules
$(eval $(call view_digest_rule,$(1),$(2),modes))

$(3)/$(2)_func.sdc $(3)/$(2)_shift.sdc &: $(1)/modes.digest
	@mkdir -p $(3)
	$$(call run_view,$(1),$(2),8_mode_func,CORNER=SS MODE_SDC="$(call mode_files_func,$(2))" \
	  MODE_OUT=$(3)/$(2)_func.sdc $(OPENROAD) -exit -no_init flow/mode_sdc.tcl,$(3)/$(2)_func.sdc)
	$$(call run_view,$(1),$(2),8_mode_shift,CORNER=SS MODE_SDC="$(call mode_files_shift,$(2))" \
	  MODE_OUT=$(3)/$(2)_shift.sdc $(OPENROAD) -exit -no_init flow/mode_sdc.tcl,$(3)/$(2)_func.sdc)
endef

define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# hand-off folder of a revision: name, build folder, level
# The kit's extraction rules hold a single model with no corner, so one
# extraction serves SS, TT and FF, and each corner's name links to it.
define handoff_rules
$(eval $(call views_rules,$(2),$(3)))
$(eval $(call modes_rules,$(2),$(3),$(VIEWS_DIR)/$(1)/$(3)))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3).gds,$(2)/final.gds))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3).v,$(2)/final.v))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3).spef,$(2)/final.spef))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3).lef,$(2)/$(3).lef))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3)_ss.lib,$(2)/$(3)_slow.lib))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3)_tt.lib,$(2)/$(3)_typ.lib))
$(eval $(call copy_rule,$(VIEWS_DIR)/$(1)/$(3)/$(3)_ff.lib,$(2)/$(3)_fast.lib))

$(foreach corner,ss tt ff,$(VIEWS_DIR)/$(1)/$(3)/$(3)_$(corner).spef): $(VIEWS_DIR)/$(1)/$(3)/$(3).spef
	ln -sf $(3).spef $$@

view_files += $(addprefix $(VIEWS_DIR)/$(1)/$(3)/$(3),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef \
  _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
endef

# revisions
view_files :=
$(foreach level,$(PARTITIONS) $(TOP),$(eval $(call handoff_rules,base,$(BUILD)/$(level),$(level))))
base_view_files := $(view_files)

.PHONY: views-base
views-base: $(base_view_files)
views: $(view_files)
