BUILD ?= build

# Release 1.2 is release 1.1's layout, rebuilt from its own sources under
# build/tph, with the metal-only change below applied to its final database.
# The changed RTL is synthesised on its own so that sign-off can compare the
# patched layout with it.
RELEASE_CHANGE := eco/st_invalid_local.tcl
RELEASE_START := $(BUILD)/tph/6_final.odb
RELEASE_OPENROAD := openroad -exit -no_init
RELEASE_SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/setup.tcl $(SYNTH_LIBS)
RELEASE_ECO_INPUTS := $(RELEASE_START) flow/setup.tcl flow/eco_metal.tcl $(RELEASE_CHANGE)

.PHONY: release release-synth release-timing

release: $(RELEASE_DIR)/6_final.gds
release-synth: $(RELEASE_DIR)/1_synth.v

# netlist of the changed RTL
$(RELEASE_DIR)/1_synth.sha256: FORCE | libs
	@mkdir -p $(@D)
	@{ sha256sum $(RELEASE_SYNTH_INPUTS); echo "INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_DIR)/1_synth.v: $(RELEASE_DIR)/1_synth.sha256
	@mkdir -p $(RELEASE_DIR)/reports $(RELEASE_DIR)/logs $(BUILD)/synth_work_release
	DESIGN_DIR=$(RELEASE_DIR) SYNTH_WORK=$(BUILD)/synth_work_release RTL_FILES="$(RTL_FILES)" \
	  INFLIGHT_ENTRIES="$(INFLIGHT_ENTRIES)" THREADS=$(SYNTH_THREADS) YOSYS_MAX_THREADS=$(SYNTH_THREADS) \
	  yosys -c flow/synth.tcl -l $(RELEASE_DIR)/logs/1_synth.log > /dev/null

# the change, on release 1.1's final database
$(RELEASE_DIR)/5_eco.sha256: FORCE $(RELEASE_ECO_INPUTS)
	@mkdir -p $(@D)
	@{ sha256sum $(RELEASE_ECO_INPUTS); echo "DETAILED_ROUTE_THREADS=$(DETAILED_ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_DIR)/5_eco.odb: $(RELEASE_DIR)/5_eco.sha256
	@mkdir -p $(RELEASE_DIR)/logs $(RELEASE_DIR)/reports
	rm -f $@
	DESIGN_DIR=$(RELEASE_DIR) ECO_START=$(RELEASE_START) ECO_CHANGE=$(RELEASE_CHANGE) \
	  $(RELEASE_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) -log $(RELEASE_DIR)/logs/5_eco.log flow/eco_metal.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	grep -qx "router_markers 0" $(RELEASE_DIR)/reports/eco_summary.txt

$(RELEASE_DIR)/6_final.odb: $(RELEASE_DIR)/5_eco.odb flow/finish.tcl
	DESIGN_DIR=$(RELEASE_DIR) QT_QPA_PLATFORM=offscreen $(RELEASE_OPENROAD) -threads $(BACKEND_THREADS) \
	  -log $(RELEASE_DIR)/logs/6_final.log flow/finish.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(RELEASE_DIR)/6_final.def $(RELEASE_DIR)/6_final.v $(RELEASE_DIR)/6_final.spef: $(RELEASE_DIR)/6_final.odb

$(RELEASE_DIR)/6_final.gds: $(RELEASE_DIR)/6_final.odb flow/gds.py
	klayout -zz -rd design_name=tph -rd in_def=$(RELEASE_DIR)/6_final.def -rd out_file=$(RELEASE_DIR)/6_final_part.gds \
	  -r flow/gds.py 2>&1 | tee $(RELEASE_DIR)/logs/6_gds.log
	mv $(RELEASE_DIR)/6_final_part.gds $@

# setup and hold through every net that the change touched, before and after it
RELEASE_PATHS := $(foreach corner,ss ff,$(RELEASE_DIR)/reports/eco_paths_$(corner).txt)

release-timing: $(RELEASE_PATHS)

$(RELEASE_DIR)/reports/eco_paths_%.txt: $(RELEASE_DIR)/6_final.odb $(BUILD)/tph/6_final.odb flow/eco_paths.tcl
	for which in before after; do \
	  CORNER=$* WHICH=$$which BEFORE_DIR=$(BUILD)/tph AFTER_DIR=$(RELEASE_DIR) \
	    $(RELEASE_OPENROAD) -threads 4 -log $(RELEASE_DIR)/logs/eco_paths_$*_$$which.log flow/eco_paths.tcl \
	    > /dev/null || exit 1; \
	  test -s $(RELEASE_DIR)/reports/eco_paths_$*_$$which.tsv || exit 1; \
	done
	{ printf 'item\tsetup before\thold before\tclock before\tsetup after\thold after\tclock after\n'; \
	  awk -F'\t' -v OFS='\t' 'FNR == NR { before[$$1] = $$2 OFS $$3 OFS $$4; next } \
	    { print $$1, ($$1 in before ? before[$$1] : "-" OFS "-" OFS "-"), $$2, $$3, $$4 }' \
	    $(RELEASE_DIR)/reports/eco_paths_$*_before.tsv $(RELEASE_DIR)/reports/eco_paths_$*_after.tsv | sort; } > $@
	cat $@
