BUILD ?= build

# hand-off views of the release layout
VIEWS_DIR := $(RELEASE_DIR)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_DB := $(RELEASE_DIR)/6_final.odb
VIEWS_SPEF := $(RELEASE_DIR)/6_final.spef
VIEWS_GDS := $(RELEASE_DIR)/6_final.gds
VIEWS_CHAINS := $(BUILD)/tph/reports/scan_chains.txt
VIEWS_OPENROAD := openroad -exit -no_init -threads 2
VIEWS_CORNERS := ss ff
VIEWS_MODES := func capture shift
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(patsubst %,tph_$(mode)_%,$(VIEWS_CORNERS)))
VIEWS_NOTE ?= sign-off state of this layout: the README and signoff/pending of the commit that made it
VIEWS_ENV = DESIGN_DIR=$(RELEASE_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_CHAINS=$(VIEWS_CHAINS) VIEWS_NOTE="$(VIEWS_NOTE)"

# the small views are committed under views/, the large ones only summed
VIEWS_SMALL := tph.lef $(patsubst %,tph_%.lib,$(VIEWS_CORNERS)) $(patsubst %,%.sdc,$(VIEWS_SDC)) \
  tph_scan_chains.txt
VIEWS_LARGE := tph.gds tph.v tph.spef

.PHONY: views views-update views-check views-check-fails

views: $(VIEWS_DIR)/SHA256SUMS $(patsubst %,$(VIEWS_WORK)/%.figures,$(VIEWS_SDC))

# the stitching report is written with the placed database
$(VIEWS_CHAINS): $(BUILD)/tph/3_place.odb

$(VIEWS_DIR)/tph.lef $(VIEWS_DIR)/tph.v $(VIEWS_DIR)/tph_scan_chains.txt &: $(VIEWS_DB) $(VIEWS_CHAINS) \
  flow/views.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=layout $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }

# one session for each corner
$(VIEWS_DIR)/tph_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) constraints/func.sdc constraints/ports.tcl flow/views.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=model CORNER=$* $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# each mode's SDC at each corner, one session each, with the figures that views-check compares
define views_sdc_writing
$(VIEWS_DIR)/tph_%_$(1).sdc $(VIEWS_WORK)/tph_%_$(1).figures: $(VIEWS_DB) $(VIEWS_SPEF) constraints/%.sdc constraints/ports.tcl \
  flow/views.tcl flow/setup.tcl flow/views_timing.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=sdc MODE=$$* CORNER=$(1) $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/sdc_$$*_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/sdc_$$*_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_writing,$(corner))))

# Both corners share the one SPEF, because the platform's extraction rules
# have a single corner.
$(VIEWS_DIR)/tph.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_DIR)/tph.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_DIR)/SHA256SUMS: $(addprefix $(VIEWS_DIR)/,$(VIEWS_SMALL) $(VIEWS_LARGE))
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_SMALL) $(VIEWS_LARGE) > SHA256SUMS.part
	mv $@.part $@
	cat $@

# copies for the repository, which sign-off compares with the build ([[rebuilt]])
views-update: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_SMALL)) views/

# each view read once by a tool that uses it: the abstract and both models in
# a test top in OpenROAD, and each mode's SDC of each corner in OpenSTA on the
# netlist and SPEF at that corner, where its worst setup and hold must come
# within 2 ps of sign-off's in that mode and corner
VIEWS_CHECKED := $(VIEWS_WORK)/check
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_CHECKED)
VIEWS_STA := sta -no_init -no_splash -threads 2 -exit

$(VIEWS_CHECKED)/block.txt: $(addprefix $(VIEWS_DIR)/,tph.lef tph_ss.lib tph_ff.lib tph.v) flow/views_check.tcl
	@mkdir -p $(VIEWS_CHECKED)
	CHECK=block $(VIEWS_CHECK_ENV) $(VIEWS_OPENROAD) flow/views_check.tcl > $@.part 2>&1 \
	  || { mv $@.part $(VIEWS_CHECKED)/block.failed; tail -n 20 $(VIEWS_CHECKED)/block.failed; exit 1; }
	mv $@.part $@

# sign-off's slack in each mode and corner, from a slack run of its own on the final layout
# A failed slack check still reports its figures, so only an error (exit 2) stops here.
VIEWS_SIGNOFF := $(BUILD)/signoff/views-slack
VIEWS_SIGNOFF_SLACK := $(VIEWS_CHECKED)/signoff_slack.txt

$(VIEWS_SIGNOFF)/report.json: $(VIEWS_DB) $(wildcard signoff/*.toml) $(patsubst %,constraints/%.sdc,$(VIEWS_MODES)) \
  constraints/ports.tcl
	@mkdir -p $(VIEWS_WORK)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack --out $(VIEWS_SIGNOFF) \
	  > $(VIEWS_WORK)/signoff_slack.log 2>&1 || test $$? -eq 1
	test -s $@

$(VIEWS_SIGNOFF_SLACK): $(VIEWS_SIGNOFF)/report.json
	@mkdir -p $(VIEWS_CHECKED)
	jq -r '.figures | to_entries[] | select(.key | test("^(setup|hold)_slack_.+_ns$$")) | "\(.key) \(.value)"' \
	  $< > $@.part
	mv $@.part $@

# one session for each mode and corner
define views_sdc_reading
$(VIEWS_CHECKED)/sdc_%_$(1).txt: $(addprefix $(VIEWS_DIR)/,tph_%_$(1).sdc tph.v tph.spef) $(VIEWS_WORK)/tph_%_$(1).figures \
  $(VIEWS_SIGNOFF_SLACK) flow/views_check.tcl flow/views_timing.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_CHECKED)
	CHECK=sdc MODE=$$* CORNER=$(1) VIEWS_FIGURES=$(VIEWS_WORK)/tph_$$*_$(1).figures VIEWS_SIGNOFF=$(VIEWS_SIGNOFF_SLACK) \
	  $(VIEWS_CHECK_ENV) $(VIEWS_STA) flow/views_check.tcl > $$@.part 2>&1 \
	  || { mv $$@.part $(VIEWS_CHECKED)/sdc_$$*_$(1).failed; tail -n 20 $(VIEWS_CHECKED)/sdc_$$*_$(1).failed; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_reading,$(corner))))

VIEWS_READINGS := $(patsubst tph_%,$(VIEWS_CHECKED)/sdc_%.txt,$(VIEWS_SDC))

views-check: $(VIEWS_CHECKED)/block.txt $(VIEWS_READINGS)
	cat $^ > $(VIEWS_DIR)/readback.txt
	grep -h "every item passed" $^

# the check must fail on an abstract that lost a pin, on an SDC that names a
# port the netlist does not have, on an SDC that lost the multicycle path of
# the AXI handshake outputs, and on an FF view whose port budgets are 3 ps
# longer, as a reference register 3 ps off the mean arrival would give
VIEWS_BAD := $(VIEWS_WORK)/bad
VIEWS_BAD_ENV = VIEWS_SIGNOFF=$(VIEWS_SIGNOFF_SLACK) CHECK=sdc MODE=func

views-check-fails: views $(VIEWS_SIGNOFF_SLACK)
	@mkdir -p $(VIEWS_BAD)/timing $(VIEWS_BAD)/budget
	cp $(addprefix $(VIEWS_DIR)/,tph_ss.lib tph_ff.lib tph_func_ss.sdc) $(VIEWS_BAD)/
	for folder in $(VIEWS_BAD) $(VIEWS_BAD)/timing $(VIEWS_BAD)/budget; do \
	  ln -sf $(abspath $(VIEWS_DIR)/tph.v $(VIEWS_DIR)/tph.spef) $$folder/; done
	awk '/^  PIN tl_valid$$/ { skip = 1 } !skip { print } /^  END tl_valid$$/ { skip = 0 }' $(VIEWS_DIR)/tph.lef \
	  > $(VIEWS_BAD)/tph.lef
	sed -i '0,/get_ports {tl_valid}/s//get_ports {tl_valid_lost}/' $(VIEWS_BAD)/tph_func_ss.sdc
	awk '/^set_multicycle_path -setup/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/tph_func_ss.sdc > $(VIEWS_BAD)/timing/tph_func_ss.sdc
	! cmp -s $(VIEWS_DIR)/tph_func_ss.sdc $(VIEWS_BAD)/timing/tph_func_ss.sdc
	awk '/^set_(in|out)put_delay [0-9.]+ .* -max / { $$2 = sprintf("%.4f", $$2 + 3) } { print }' \
	  $(VIEWS_DIR)/tph_func_ff.sdc > $(VIEWS_BAD)/budget/tph_func_ff.sdc
	! cmp -s $(VIEWS_DIR)/tph_func_ff.sdc $(VIEWS_BAD)/budget/tph_func_ff.sdc
	if CHECK=block VIEWS_DIR=$(VIEWS_BAD) VIEWS_WORK=$(VIEWS_BAD) $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_BAD)/block.txt 2>&1; then echo "views-check passed an abstract without tl_valid"; exit 1; fi
	grep "^FAIL  abstract and SS model" $(VIEWS_BAD)/block.txt
	if $(VIEWS_BAD_ENV) CORNER=ss VIEWS_FIGURES=$(VIEWS_WORK)/tph_func_ss.figures VIEWS_DIR=$(VIEWS_BAD) \
	  VIEWS_WORK=$(VIEWS_BAD) $(VIEWS_STA) flow/views_check.tcl > $(VIEWS_BAD)/sdc_func_ss.txt 2>&1; then \
	  echo "views-check passed an SDC that names a missing port"; exit 1; fi
	grep "^FAIL  read_sdc gives no message" $(VIEWS_BAD)/sdc_func_ss.txt
	if $(VIEWS_BAD_ENV) CORNER=ss VIEWS_FIGURES=$(VIEWS_WORK)/tph_func_ss.figures VIEWS_DIR=$(VIEWS_BAD)/timing \
	  VIEWS_WORK=$(VIEWS_BAD)/timing $(VIEWS_STA) flow/views_check.tcl > $(VIEWS_BAD)/timing/sdc_func_ss.txt 2>&1; then \
	  echo "views-check passed an SDC without the multicycle path"; exit 1; fi
	grep "^FAIL  worst setup slack at ss" $(VIEWS_BAD)/timing/sdc_func_ss.txt
	if $(VIEWS_BAD_ENV) CORNER=ff VIEWS_FIGURES=$(VIEWS_WORK)/tph_func_ff.figures VIEWS_DIR=$(VIEWS_BAD)/budget \
	  VIEWS_WORK=$(VIEWS_BAD)/budget $(VIEWS_STA) flow/views_check.tcl > $(VIEWS_BAD)/budget/sdc_func_ff.txt 2>&1; then \
	  echo "views-check passed an FF view with port budgets 3 ps longer"; exit 1; fi
	grep "^FAIL  worst setup slack at ff" $(VIEWS_BAD)/budget/sdc_func_ff.txt
	grep "^views-check sdc func ff: 1 failed$$" $(VIEWS_BAD)/budget/sdc_func_ff.txt
	@echo "views-check-fails: the four bad views failed"
