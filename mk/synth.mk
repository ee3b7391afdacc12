THREADS ?= 4
BUILD ?= build

# run-time liberty
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/lib
CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  asap7sc7p5t_AO_$(flavour)_$(corner)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(flavour)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(flavour)_$(corner)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(flavour)_$(corner)_nldm_211120))
SEQ_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123))
MACRO_LIBS := fakeram_256x128 fakeram7_256x32 fakeram7_256x34
RUNTIME_LIBS := $(patsubst %,$(LIB_DIR)/%.lib,$(CELL_LIBS) $(SEQ_LIBS) $(MACRO_LIBS))

.PHONY: libs
libs: $(RUNTIME_LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp
	mv $@.tmp $@

$(LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_LIB)/asap7sc7p5t_SEQ_%.lib flow/liberty_copy.tcl
	tclsh flow/liberty_copy.tcl gate $< $@

$(LIB_DIR)/fakeram%.lib: $(PLATFORM_LIB)/fakeram%.lib flow/liberty_copy.tcl
	tclsh flow/liberty_copy.tcl power $< $@

# synthesis, redone when the content of an input changes
RTL_FILES := $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json), \
  rtl/tph_pkg.sv $(filter-out rtl/tph_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SYNTH_LIBS := $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib,$(RUNTIME_LIBS)) \
  $(patsubst %,$(LIB_DIR)/%.lib,$(MACRO_LIBS))
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/setup.tcl $(SYNTH_LIBS)

# synthesis keeps one thread count whatever the other stages use, so its netlist repeats exactly
SYNTH_THREADS := 4

.PHONY: synth
synth: $(BUILD)/tph/1_synth.v

$(BUILD)/tph/1_synth.sha256: FORCE | libs
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/tph/1_synth.v: $(BUILD)/tph/1_synth.sha256
	@mkdir -p $(BUILD)/tph/reports $(BUILD)/tph/logs $(BUILD)/synth_work
	RTL_FILES="$(RTL_FILES)" INFLIGHT_ENTRIES="$(INFLIGHT_ENTRIES)" THREADS=$(SYNTH_THREADS) \
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) yosys -c flow/synth.tcl -l $(BUILD)/tph/logs/1_synth.log > /dev/null

# every mode's constraints on the synthesized netlist, before and after the tree
MODES := func capture shift

.PHONY: constraints-check $(addprefix constraints-check-,$(MODES))
constraints-check: $(addprefix constraints-check-,$(MODES))

$(addprefix constraints-check-,$(MODES)): constraints-check-%: $(BUILD)/tph/1_synth.v
	MODE=$* openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/tph/logs/constraints_$*.log \
	  flow/check_constraints.tcl > /dev/null
	@grep -q "^constraints clean" $(BUILD)/tph/logs/constraints_$*.log

.PHONY: FORCE
FORCE:
