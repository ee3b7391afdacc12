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
# The base layout is release 1.1's, so its netlist comes from release 1.1's
# sources: the files kept under release/1.1 and the unchanged rest.
BASE_SOURCES := release/1.1
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(firstword $(wildcard $(BASE_SOURCES)/$(file)) $(file)))
SYNTH_LIBS := $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib,$(RUNTIME_LIBS)) \
  $(patsubst %,$(LIB_DIR)/%.lib,$(MACRO_LIBS))
SYNTH_INPUTS := $(BASE_RTL_FILES) flow/synth.tcl flow/setup.tcl $(SYNTH_LIBS)

# synthesis keeps one thread count whatever the other stages use, so its netlist repeats exactly
SYNTH_THREADS := 4

.PHONY: synth base-sources-check
synth: $(BUILD)/tph/1_synth.v

# every source of the base equals release 1.1's, file for file
base-sources-check:
	@for file in $(RTL_FILES); do \
	  source=$$(test -f $(BASE_SOURCES)/$$file && echo $(BASE_SOURCES)/$$file || echo $$file); \
	  echo "$$(sha256sum < $$source | cut -d' ' -f1)  $$file"; \
	done | diff $(BASE_SOURCES)/rtl.sha256 - \
	  || { echo "base-sources-check: the base's sources differ from release 1.1's"; exit 1; }
	@echo "base-sources-check: $(words $(RTL_FILES)) sources equal release 1.1's"

$(BUILD)/tph/1_synth.sha256: FORCE | libs
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/tph/1_synth.v: $(BUILD)/tph/1_synth.sha256 | base-sources-check
	@mkdir -p $(BUILD)/tph/reports $(BUILD)/tph/logs $(BUILD)/synth_work
	RTL_FILES="$(BASE_RTL_FILES)" INFLIGHT_ENTRIES="$(INFLIGHT_ENTRIES)" THREADS=$(SYNTH_THREADS) \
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
