KLAYOUT ?= klayout

# stage inputs
# The tile stitches its chains behind the partitions' own, so it reads their chain reports.
partition_chains = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/scan_chains.txt)
partition_gds = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
cts_inputs = $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.sdc $(CONSTRAINTS)/$(1).sdc \
  flow/cts.tcl flow/scan_stitch.tcl $(wildcard flow/$(1)/cts_steps.tcl) $(call level_inputs,$(1)) $(if $(filter $(TOP),$(1)),$(partition_chains))
route_inputs = $(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/5_cts.sdc $(CONSTRAINTS)/$(1).sdc flow/route.tcl $(wildcard flow/$(1)/route_steps.tcl) \
  $(call level_inputs,$(1))
eco_inputs = $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_route.sdc $(BUILD)/$(1)/6_route.spef \
  $(CONSTRAINTS)/$(1).sdc flow/eco.tcl $(wildcard flow/$(1)/eco_steps.tcl) $(call level_inputs,$(1))
final_inputs = $(BUILD)/$(1)/6_eco.odb $(BUILD)/$(1)/6_eco.sdc flow/finish.tcl flow/stream.py \
  $(call level_inputs,$(1)) $(if $(filter $(TOP),$(1)),$(partition_gds))
views_inputs = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final.spef flow/views.tcl flow/tech.tcl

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
	@grep "^eco:" $(BUILD)/$(1)/logs/6_eco.log

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc \
  $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.digest
	$$(call run_stage,$(1),KLAYOUT=$(KLAYOUT) $(OPENROAD) -exit -no_init flow/finish.tcl,7_final,$(BUILD)/$(1)/final.odb)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/6_eco.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef

# routed partition views
# The tile is floorplanned on these.
define views_rules
$(eval $(call digest_rule,$(1),views))

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typ.lib &: $(BUILD)/$(1)/views.digest
	$$(call run_stage,$(1),CORNER=SS $(OPENROAD) -exit -no_init flow/views.tcl,8_views_slow,$(BUILD)/$(1)/$(1).lef)
	$$(call run_stage,$(1),CORNER=FF $(OPENROAD) -exit -no_init flow/views.tcl,8_views_fast,$(BUILD)/$(1)/$(1).lef)
	$$(call run_stage,$(1),CORNER=TT $(OPENROAD) -exit -no_init flow/views.tcl,8_views_typ,$(BUILD)/$(1)/$(1).lef)
endef

$(foreach level,$(PARTITIONS) $(TOP),$(eval $(call backend_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call views_rules,$(partition))))

hand_off_views = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib \
    $(BUILD)/$(p)/$(p)_fast.lib $(BUILD)/$(p)/$(p)_typ.lib) \
  $(foreach level,$(PARTITIONS) $(TOP),$(addprefix $(BUILD)/$(level)/final.,v sdc spef gds))

.PHONY: gds views
gds: $(BUILD)/$(TOP)/final.gds
views: $(hand_off_views)
