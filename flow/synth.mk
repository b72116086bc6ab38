PYTHON ?= python3
YOSYS ?= yosys

SYNTH_PERIOD_PS := 909

# threshold flavours, the first gives the flops
SYNTH_VT ?= LVT RVT

SYNTH_BLACKBOXES_gemv_tile := gemv_slice gemv_front

# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1, which the
# floorplan stage swaps for SDFHx1.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
  DFFLQ* DFFASRHQN* DHL* DLL*

asap7_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
synth_primary_tag := $(patsubst %VT,%,$(firstword $(SYNTH_VT)))

synth_vt_libs = $(asap7_lib_dir)/asap7sc7p5t_AO_$1_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_INVBUF_$1_SS_nldm_220122.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_OA_$1_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_SIMPLE_$1_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_SEQ_$1_SS_nldm_220123.lib
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call synth_vt_libs,$(vt)))
SYNTH_DFF_LIB := $(asap7_lib_dir)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib

# SRAMs, and the RVT library for the clock gate cell that the wrapper names
SYNTH_MACRO_LIBS := $(addprefix $(asap7_lib_dir)/,fakeram_256x64.lib fakeram7_256x34.lib fakeram_256x128.lib) \
  $(if $(filter RVT,$(SYNTH_VT)),,$(asap7_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

# rtl of a level
# design.json and designs/LEVEL.json list the files. Without them a partition
# takes every file in rtl/ except the tile's own.
synth_json = $(if $(filter gemv_tile,$1),design.json,designs/$1.json)
synth_fallback = $(if $(filter gemv_tile,$1),$(wildcard rtl/*.sv),$(filter-out rtl/gemv_tile%,$(wildcard rtl/*.sv)))
synth_files = $(if $(wildcard $(synth_json)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] if not name.startswith("sim/")))' $(synth_json)),$(synth_fallback))

synth_settings = $1 $(SYNTH_PERIOD_PS) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES_$1)

.PHONY: synth-force
synth-force:

.PRECIOUS: $(BUILD)/%/1_synth.hash $(BUILD)/%/1_synth.v

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# content stamp
# The stamp is rewritten only when the hash of the RTL, the script or the
# settings changes, so a new file date alone does not resynthesize.
$(BUILD)/%/1_synth.hash: synth-force
	@mkdir -p $(@D)
	@test -n "$(strip $(call synth_files,$*))" || { echo "synth: no RTL files for $*" >&2; exit 1; }
	@{ echo '$(call synth_settings,$*)'; sha256sum flow/synth.tcl $(call synth_files,$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $* changed"; fi

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.hash
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_FILES="$(call synth_files,$*)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DFF_LIB="$(SYNTH_DFF_LIB)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_$(synth_primary_tag) H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_$(synth_primary_tag) L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_$(synth_primary_tag) A Y" \
	SYNTH_ABC_DRIVER=BUFx2_ASAP7_75t_$(synth_primary_tag) SYNTH_ABC_LOAD_FF=3.898 \
	$(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_count.py $@
