# narrow revision
# The tile's outline with its east edge at narrow_width, from the same netlists.
# Its folder holds a level folder of the tile's name beside links to the
# partitions' folders, so the stage scripts read it as they read build/.
NARROW := $(BUILD)/gemv_tile_narrow
NARROW_TILE := $(NARROW)/$(TOP)
BASE_TILE := $(BUILD)/$(TOP)

narrow_env = LEVEL=$(TOP) BUILD_DIR=$(NARROW) FLOW_DIR=flow THREADS=$(THREADS) \
  SDC_FILE=$(CONSTRAINTS)/$(TOP).sdc NARROW_BASE=$(BASE_TILE)

# stage inputs
# The base's files enter the digests but are no prerequisites, so that make
# narrow never rebuilds the base, whose digests hold its own thread count. The
# base must stand first (make gds).
narrow_level = flow/tech.tcl flow/$(TOP)/config.tcl $(partition_configs)
narrow_floorplan_inputs = eco/narrow_floorplan.tcl flow/scan_stitch.tcl flow/$(TOP)/cts_steps.tcl flow/$(TOP)/gate_guard.tcl flow/pin_table.tcl \
  flow/$(TOP)/pins.tcl \
  $(narrow_level)
narrow_floorplan_base = $(BASE_TILE)/4_place.odb $(BASE_TILE)/1_synth.v $(abstract_views) $(partition_chains)
narrow_pdn_inputs = $(NARROW_TILE)/2_floorplan.odb flow/pdn.tcl $(narrow_level)
narrow_pdn_base = $(abstract_views)
narrow_place_inputs = $(NARROW_TILE)/3_pdn.odb eco/narrow_place.tcl eco/strip_use.tcl $(narrow_level)
narrow_place_base = $(BASE_TILE)/4_place.sdc $(abstract_views)
narrow_cts_inputs = $(NARROW_TILE)/4_place.odb $(NARROW_TILE)/4_place.sdc $(CONSTRAINTS)/$(TOP).sdc \
  eco/narrow_cts.tcl flow/cts.tcl flow/$(TOP)/cts_steps.tcl flow/$(TOP)/gate_guard.tcl flow/$(TOP)/crossings.tcl $(narrow_level)
narrow_cts_base = $(abstract_views)
narrow_grt_inputs = $(NARROW_TILE)/5_cts.odb $(NARROW_TILE)/5_cts.sdc $(CONSTRAINTS)/$(TOP).sdc \
  eco/narrow_grt.tcl eco/strip_use.tcl flow/route.tcl flow/$(TOP)/route_steps.tcl flow/$(TOP)/gate_guard.tcl $(narrow_level)
narrow_grt_base = $(abstract_views)
narrow_route_inputs = $(NARROW_TILE)/5_cts.odb $(NARROW_TILE)/5_cts.sdc $(CONSTRAINTS)/$(TOP).sdc \
  flow/route.tcl flow/$(TOP)/route_steps.tcl flow/$(TOP)/gate_guard.tcl $(narrow_level)
narrow_route_base = $(abstract_views)
narrow_eco_inputs = $(NARROW_TILE)/6_route.odb $(NARROW_TILE)/6_route.sdc $(NARROW_TILE)/6_route.spef \
  $(CONSTRAINTS)/$(TOP).sdc eco/narrow_eco.tcl flow/eco.tcl $(wildcard flow/$(TOP)/eco_*.tcl) flow/$(TOP)/gate_guard.tcl $(narrow_level)
narrow_eco_base = $(abstract_views)
narrow_final_inputs = $(NARROW_TILE)/6_eco.odb $(NARROW_TILE)/6_eco.sdc flow/finish.tcl flow/stream.py $(narrow_level)
narrow_final_base = $(abstract_views) $(partition_gds)

define narrow_digest_rule
$(NARROW_TILE)/$(1).digest: $(narrow_$(1)_inputs) pnr-force
	@mkdir -p $$(@D)/logs
	@{ echo "threads $(THREADS)"; sha256sum $(narrow_$(1)_inputs) $(narrow_$(1)_base); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,floorplan pdn place cts grt route eco final,$(eval $(call narrow_digest_rule,$(stage))))

narrow_stage = @echo "$(2) narrow"; start=$$(date +%s); \
  cd $(CURDIR) && $(narrow_env) $(1) > $(NARROW_TILE)/logs/$(2).log 2>&1 \
  || { tail -20 $(NARROW_TILE)/logs/$(2).log; rm -f $(3); exit 1; }; \
  echo "$(2) narrow took $$(( $$(date +%s) - start )) s"

# stages
$(NARROW_TILE)/2_floorplan.odb $(NARROW_TILE)/scan_chains.txt &: $(NARROW_TILE)/floorplan.digest
	@$(foreach partition,$(PARTITIONS),ln -sfn ../$(partition) $(NARROW)/$(partition);)
	@ln -sf ../../$(TOP)/1_synth.v $(NARROW_TILE)/1_synth.v
	$(call narrow_stage,$(OPENROAD) -exit -no_init eco/narrow_floorplan.tcl,2_floorplan,$(NARROW_TILE)/2_floorplan.odb)
	@grep "^floorplan:" $(NARROW_TILE)/logs/2_floorplan.log
	@cmp -s $(NARROW_TILE)/scan_chains.txt $(BASE_TILE)/scan_chains.txt \
	  || { echo "floorplan narrow: chains differ from the base's"; rm -f $(NARROW_TILE)/2_floorplan.odb; exit 1; }

$(NARROW_TILE)/3_pdn.odb: $(NARROW_TILE)/pdn.digest
	$(call narrow_stage,$(OPENROAD) -exit -no_init flow/pdn.tcl,3_pdn,$@)

$(NARROW_TILE)/4_place.odb $(NARROW_TILE)/4_place.sdc $(NARROW_TILE)/4_place.def &: $(NARROW_TILE)/place.digest
	$(call narrow_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init eco/narrow_place.tcl,4_place,$(NARROW_TILE)/4_place.odb)
	@grep "^place\|^placed:" $(NARROW_TILE)/logs/4_place.log

$(NARROW_TILE)/5_cts.odb $(NARROW_TILE)/5_cts.sdc &: $(NARROW_TILE)/cts.digest
	$(call narrow_stage,$(OPENROAD) -exit -no_init eco/narrow_cts.tcl,5_cts,$(NARROW_TILE)/5_cts.odb)
	@grep "^cts:" $(NARROW_TILE)/logs/5_cts.log

# The route stage also writes 6_grt.odb, so this one is known by its DEF and figures.
$(NARROW_TILE)/6_grt.def $(NARROW_TILE)/6_grt.metrics &: $(NARROW_TILE)/grt.digest
	$(call narrow_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init eco/narrow_grt.tcl,6_grt,$(NARROW_TILE)/6_grt.metrics)
	@grep "^grt:\|^global route:" $(NARROW_TILE)/logs/6_grt.log

$(NARROW_TILE)/6_route.odb $(NARROW_TILE)/6_route.sdc $(NARROW_TILE)/6_route.spef &: $(NARROW_TILE)/route.digest
	$(call narrow_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init flow/route.tcl,6_route,$(NARROW_TILE)/6_route.odb)
	@grep "^routed:" $(NARROW_TILE)/logs/6_route.log

$(NARROW_TILE)/6_eco.odb $(NARROW_TILE)/6_eco.sdc $(NARROW_TILE)/6_eco.spef &: $(NARROW_TILE)/eco.digest
	$(call narrow_stage,$(OPENROAD) -exit -no_init eco/narrow_eco.tcl,6_eco,$(NARROW_TILE)/6_eco.odb)
	@touch $(NARROW_TILE)/6_eco.spef
	@grep "^eco:\|^eco patch:" $(NARROW_TILE)/logs/6_eco.log

$(NARROW_TILE)/final.odb $(NARROW_TILE)/final.def $(NARROW_TILE)/final.v $(NARROW_TILE)/final.sdc \
  $(NARROW_TILE)/final.spef $(NARROW_TILE)/final.gds &: $(NARROW_TILE)/final.digest
	$(call narrow_stage,KLAYOUT=$(KLAYOUT) $(OPENROAD) -exit -no_init flow/finish.tcl,7_final,$(NARROW_TILE)/final.odb)

# floorplan and scan targets of the narrow revision's placement
check-narrow: $(NARROW_TILE)/4_place.odb
	cd $(CURDIR) && $(narrow_env) CHECK_NARROW=1 $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# pins against the base
narrow_pins = $(PYTHON) tools/compare_pins.py $(BASE_TILE)/final.def $(NARROW_TILE)/final.def

.PHONY: narrow check-narrow floorplan-narrow pdn-narrow place-narrow cts-narrow grt-narrow route-narrow eco-narrow final-narrow pins-narrow
narrow: $(NARROW_TILE)/final.gds
floorplan-narrow: $(NARROW_TILE)/2_floorplan.odb
pdn-narrow: $(NARROW_TILE)/3_pdn.odb
place-narrow: $(NARROW_TILE)/4_place.odb
cts-narrow: $(NARROW_TILE)/5_cts.odb
grt-narrow: $(NARROW_TILE)/6_grt.metrics
route-narrow: $(NARROW_TILE)/6_route.odb
eco-narrow: $(NARROW_TILE)/6_eco.odb
final-narrow: $(NARROW_TILE)/final.gds
pins-narrow: $(NARROW_TILE)/final.def
	$(narrow_pins)

# hand-off views of the narrow revision
# The tile's are written from its own layout. The partitions are the base's,
# not re-hardened for it, so their views are the base's files.
$(eval $(call handoff_rules,narrow,$(NARROW_TILE),$(TOP)))
narrow_view_files := $(filter-out $(base_view_files),$(view_files))
narrow_partition_views = $(foreach p,$(PARTITIONS),$(addprefix $(VIEWS_DIR)/narrow/$(p)/$(p),.gds .lef _ss.lib _tt.lib _ff.lib .v \
  .spef _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc))
$(foreach file,$(narrow_partition_views),$(eval $(call copy_rule,$(file),$(subst /narrow/,/base/,$(file)))))
.PHONY: views-narrow
views-narrow: $(narrow_view_files) $(narrow_partition_views)
views: $(view_files) $(narrow_partition_views)
