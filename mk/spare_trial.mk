BUILD ?= build

# metal-only ECO on the routed release database, tried once with a change
# that keeps the function; the trial is judged by its own sign-off
# configuration and is not released. It edits release 1.1's base, and its
# rtl check reads the checkout's RTL, so it signs off only from release 1.1's
# commit.
TRIAL_DIR := $(BUILD)/tph_trial
TRIAL_CHANGE ?= eco/trial_inverters.tcl
TRIAL_START := $(BUILD)/tph/6_final.odb
TRIAL_INPUTS := $(TRIAL_START) flow/setup.tcl flow/eco_metal.tcl $(TRIAL_CHANGE)
TRIAL_OPENROAD := openroad -exit -no_init
TRIAL_CONFIG := signoff/tph_spare_trial.toml

.PHONY: spare-trial spare-trial-signoff

spare-trial: $(TRIAL_DIR)/6_final.gds

$(TRIAL_DIR)/5_eco.sha256: FORCE $(TRIAL_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(TRIAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRIAL_DIR)/5_eco.odb: $(TRIAL_DIR)/5_eco.sha256
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	rm -f $@
	DESIGN_DIR=$(TRIAL_DIR) ECO_START=$(TRIAL_START) ECO_CHANGE=$(TRIAL_CHANGE) \
	  $(TRIAL_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) -log $(TRIAL_DIR)/logs/5_eco.log flow/eco_metal.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	grep -qx "router_markers 0" $(TRIAL_DIR)/reports/eco_summary.txt

$(TRIAL_DIR)/6_final.odb: $(TRIAL_DIR)/5_eco.odb flow/finish.tcl
	DESIGN_DIR=$(TRIAL_DIR) QT_QPA_PLATFORM=offscreen $(TRIAL_OPENROAD) -threads $(BACKEND_THREADS) \
	  -log $(TRIAL_DIR)/logs/6_final.log flow/finish.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(TRIAL_DIR)/6_final.gds: $(TRIAL_DIR)/6_final.odb flow/gds.py
	klayout -zz -rd design_name=tph -rd in_def=$(TRIAL_DIR)/6_final.def -rd out_file=$(TRIAL_DIR)/6_final_part.gds \
	  -r flow/gds.py 2>&1 | tee $(TRIAL_DIR)/logs/6_gds.log
	mv $(TRIAL_DIR)/6_final_part.gds $@

spare-trial-signoff: $(TRIAL_DIR)/6_final.gds
	signoff run $(TRIAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tph_spare_trial
