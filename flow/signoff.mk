SIGNOFF ?= signoff
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps

signoff_levels := $(PARTITIONS) $(TOP)
signoff_checks := flat-timing ir-sum slvt-share $(addprefix scan-,$(signoff_levels)) reset-x floorplan
narrow_steps := narrow-build gemv_tile_narrow narrow-pins narrow-flat-timing narrow-scan narrow-floorplan
signoff_steps := $(signoff_levels) $(signoff_checks) $(narrow_steps)

# Every step runs even after another has failed. It leaves its verdict
# (pass, open or FAIL) in a status file, and the summary counts those.
record_step = @mkdir -p $(SIGNOFF_STEPS); \
  if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
  echo $$verdict > $(SIGNOFF_STEPS)/$(1).status; \
  echo "$$verdict  $(1)"

# Only SIGNOFF PASS passes. OPEN means that every miss is pending, which is
# still no sign-off.
# A level's run takes SIGNOFF_THREADS_<level> threads where that is set, else THREADS.
signoff_threads = $(or $(SIGNOFF_THREADS_$(1)),$(THREADS))
record_run = @mkdir -p $(SIGNOFF_STEPS); \
  $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(call signoff_threads,$(1)) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
  case "$$(tail -n 1 $(SIGNOFF_STEPS)/$(1).log)" in \
    "SIGNOFF PASS"*) verdict=pass ;; \
    "SIGNOFF OPEN"*) verdict=open ;; \
    *) verdict=FAIL ;; \
  esac; \
  echo $$verdict > $(SIGNOFF_STEPS)/$(1).status; \
  echo "$$verdict  $(1)  $$(tail -n 1 $(SIGNOFF_STEPS)/$(1).log)"

.PHONY: signoff-start signoff-build $(addprefix signoff-,$(signoff_steps))

# The step folder is emptied once, ahead of every step.
signoff-start:
	@rm -rf $(SIGNOFF_STEPS)

# every level to GDS, with the base revision's views
# The narrow revision's stages hash the base's layout without depending on it,
# so they are left to the narrow build's own make, once the base stands.
signoff-build: gds views-base | signoff-start

# sign-off runs
# A partition's run starts once its own layout and views stand, beside the
# tile's layout. The tile's run comes after its partitions' runs.
partition_outputs = $(addprefix $(BUILD)/$(1)/final.,odb v sdc spef gds) \
  $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typ.lib
$(foreach partition,$(PARTITIONS),$(eval signoff-$(partition): $(call partition_outputs,$(partition)) | signoff-start))
$(addprefix signoff-,$(PARTITIONS)):
	$(call record_run,$(@:signoff-%=%))

signoff-$(TOP): signoff-build $(addprefix signoff-,$(PARTITIONS))
	$(call record_run,$(TOP))

# project checks across the levels
# Flat timing also holds each revision's hand-off timing views to it, at
# every corner.
flat_corners = --corner SS --corner TT --corner FF

signoff-flat-timing: $(addprefix signoff-,$(signoff_levels))
	$(call record_step,flat-timing,bash tests/flat_timing.sh --views $(VIEWS_DIR)/base $(flat_corners))

signoff-ir-sum: $(addprefix signoff-,$(signoff_levels))
	$(call record_step,ir-sum,$(PYTHON) tests/ir_sum.py)

signoff-slvt-share: signoff-build
	$(call record_step,slvt-share,tests/slvt_share.py $(foreach level,$(signoff_levels),--db $(level)=$(BUILD)/$(level)/final.odb))

$(addprefix signoff-scan-,$(PARTITIONS)): signoff-scan-%: $(BUILD)/%/final.v | signoff-start
	$(call record_step,scan-$*,$(PYTHON) tests/scan/run.py $* --netlist $(BUILD)/$*/final.v)

signoff-scan-$(TOP): signoff-build
	$(call record_step,scan-$(TOP),$(PYTHON) tests/scan/run.py $(TOP) --netlist $(BUILD)/$(TOP)/final.v \
	  $(foreach partition,$(PARTITIONS),--partition $(BUILD)/$(partition)/final.v))

signoff-reset-x: signoff-build
	$(call record_step,reset-x,$(PYTHON) tests/reset_x/run.py)

# Named through a variable, so that make -n does not run it as a sub-make.
floorplan_check = $(MAKE) --no-print-directory THREADS=$(THREADS) check-floorplan

signoff-floorplan: signoff-build
	$(call record_step,floorplan,$(floorplan_check))

# narrow revision
# It starts from the base's placed tile, so it is built with its hand-off
# views by a make of its own once the base's placement, its scan chains (which
# the narrow's floorplan compares with its own) and the partitions stand,
# beside the base's later stages. Its run follows the tile's.
narrow_build = $(MAKE) --no-print-directory THREADS=$(THREADS) narrow views-narrow

signoff-narrow-build: $(BASE_TILE)/4_place.odb $(BASE_TILE)/4_place.sdc $(BASE_TILE)/1_synth.v $(BASE_TILE)/scan_chains.txt \
  $(abstract_views) $(partition_chains) $(partition_gds) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_typ.lib) \
  $(filter $(foreach p,$(PARTITIONS),$(VIEWS_DIR)/base/$(p)/%),$(base_view_files)) \
  | signoff-start
	$(call record_step,narrow-build,$(narrow_build))

signoff-gemv_tile_narrow: signoff-narrow-build signoff-$(TOP)
	$(call record_run,gemv_tile_narrow)

signoff-narrow-pins: signoff-narrow-build signoff-build
	$(call record_step,narrow-pins,$(narrow_pins))

# The narrow revision's tile is timed flat with the same partition layouts, and
# its chains are shifted through the same partition netlists.
signoff-narrow-flat-timing: signoff-gemv_tile_narrow $(addprefix signoff-,$(PARTITIONS))
	$(call record_step,narrow-flat-timing,bash tests/flat_timing.sh --tile $(SIGNOFF_DIR)/gemv_tile_narrow --work $(BUILD)/flat_narrow \
	  --views $(VIEWS_DIR)/narrow $(flat_corners))

signoff-narrow-scan: signoff-narrow-build signoff-build
	$(call record_step,narrow-scan,$(PYTHON) tests/scan/run.py $(TOP) --netlist $(NARROW_TILE)/final.v \
	  --chains $(NARROW_TILE)/scan_chains.txt --work $(BUILD)/scan/gemv_tile_narrow \
	  $(foreach partition,$(PARTITIONS),--partition $(BUILD)/$(partition)/final.v))

narrow_floorplan_check = $(MAKE) --no-print-directory THREADS=$(THREADS) check-narrow

signoff-narrow-floorplan: signoff-narrow-build
	$(call record_step,narrow-floorplan,$(narrow_floorplan_check))

# summary
signoff: $(addprefix signoff-,$(signoff_steps))
	@passed=0; failed=0; \
	for step in $(signoff_steps); do \
	  verdict=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo FAIL); \
	  if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-5s %s\n' $$verdict $$step; \
	done; \
	echo "logs in $(SIGNOFF_STEPS)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
