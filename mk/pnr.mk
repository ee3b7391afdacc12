THREADS ?= 4
BUILD ?= build

# floorplan sizes, set at RTL freeze
CORE_WIDTH ?= 177
CORE_HEIGHT ?= 213.5
CORE_MARGIN ?= 5.4

# signal routing stays on M2 to M7, M8 and M9 carry power
MAX_ROUTING_LAYER := M7

# openroad runs on six threads whatever THREADS says, so placement repeats exactly
PNR_THREADS := 6
PNR_DIR := $(BUILD)/tph
PNR_WORK := $(BUILD)/pnr_work
PNR_LIBS := $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib,$(RUNTIME_LIBS)) \
  $(patsubst %,$(LIB_DIR)/%.lib,$(MACRO_LIBS))
OPENROAD := openroad -exit -no_init -threads $(PNR_THREADS)

FLOORPLAN_INPUTS := $(PNR_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pdn.tcl $(PNR_LIBS)
# placement reads the functional constraints alone, and each mode's report its own
PLACE_INPUTS := $(PNR_DIR)/2_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan.tcl \
  constraints/func.sdc constraints/ports.tcl $(PNR_LIBS)
PLACE_MODES := func capture shift

.PHONY: floorplan place spares check-placed check-placed-fails picture

floorplan: $(PNR_DIR)/2_floorplan.odb

place: $(PNR_DIR)/3_place.odb $(patsubst %,$(PNR_DIR)/reports/place_timing_%.txt,$(PLACE_MODES))

# stages redone when the content of an input changes
$(PNR_DIR)/2_floorplan.sha256: FORCE $(FLOORPLAN_INPUTS)
	@mkdir -p $(@D)
	@{ sha256sum $(FLOORPLAN_INPUTS); echo "CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)" \
	  "CORE_MARGIN=$(CORE_MARGIN) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/3_place.sha256: FORCE $(PLACE_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.sha256
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -log $(PNR_DIR)/logs/2_floorplan.log flow/floorplan.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha256
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	$(OPENROAD) -log $(PNR_DIR)/logs/3_place.log flow/place.tcl | { grep -E "^(Error|\[ERROR)" || true; }

# spare cells, placed and fixed before the clock tree
SPARES_INPUTS := $(PNR_DIR)/3_place.odb flow/setup.tcl flow/spares.tcl $(PNR_LIBS)

spares: $(PNR_DIR)/3_spares.odb $(PNR_DIR)/reports/spares.png

$(PNR_DIR)/3_spares.sha256: FORCE $(SPARES_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(SPARES_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/3_spares.odb: $(PNR_DIR)/3_spares.sha256
	$(OPENROAD) -log $(PNR_DIR)/logs/3_spares.log flow/spares.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(PNR_DIR)/reports/spares.png: $(PNR_DIR)/3_spares.odb flow/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(PNR_THREADS) -log $(PNR_DIR)/logs/spares_picture.log flow/spares_picture.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(PNR_DIR)/reports/place_timing_%.txt: $(PNR_DIR)/3_place.odb constraints/%.sdc
	MODE=$* $(OPENROAD) -log $(PNR_DIR)/logs/3_place_timing_$*.log flow/place.tcl | { grep -E "^(Error|\[ERROR)" || true; }

# floorplan and scan targets on the placed design
CHECK_PLACED := openroad -exit -no_init -threads 1 -python flow/check_placed.py

check-placed: $(PNR_DIR)/3_place.odb
	$(CHECK_PLACED) $(PNR_DIR)/3_place.odb --chains $(PNR_DIR)/reports/scan_chains.txt --settings mk/pnr.mk \
	  2>&1 | tee $(PNR_DIR)/reports/check_placed.txt | grep -E "^(pass|FAIL|check_placed)"

# the check must fail on a cell in the keep-out, on the keep-out centred on the
# core's third instead of the die's, and on M8 as the top routing layer
check-placed-fails: $(PNR_DIR)/3_place.odb
	@mkdir -p $(PNR_WORK)
	PLACED_DB=$(PNR_DIR)/3_place.odb BAD_DB=$(PNR_WORK)/keepout_cell.odb \
	  openroad -exit -no_init -threads 1 tests/cases/keepout_cell.tcl > $(PNR_WORK)/keepout_cell.log
	if $(CHECK_PLACED) $(PNR_WORK)/keepout_cell.odb --chains $(PNR_DIR)/reports/scan_chains.txt \
	  --settings mk/pnr.mk > $(PNR_WORK)/check_keepout_cell.txt 2>&1; then \
	  echo "check_placed passed a cell in the keep-out"; exit 1; fi
	grep "^FAIL  no instance in the keep-out" $(PNR_WORK)/check_keepout_cell.txt
	PLACED_DB=$(PNR_DIR)/3_place.odb BAD_DB=$(PNR_WORK)/keepout_core_third.odb \
	  openroad -exit -no_init -threads 1 tests/cases/keepout_core_third.tcl > $(PNR_WORK)/keepout_core_third.log
	if $(CHECK_PLACED) $(PNR_WORK)/keepout_core_third.odb --chains $(PNR_DIR)/reports/scan_chains.txt \
	  --settings mk/pnr.mk > $(PNR_WORK)/check_keepout_core_third.txt 2>&1; then \
	  echo "check_placed passed the keep-out centred on the core's third"; exit 1; fi
	grep "^FAIL  keep-out centred at" $(PNR_WORK)/check_keepout_core_third.txt
	grep "^FAIL  keep-out x .* covers the monitor's" $(PNR_WORK)/check_keepout_core_third.txt
	sed 's/^MAX_ROUTING_LAYER := M7$$/MAX_ROUTING_LAYER := M8/' mk/pnr.mk > $(PNR_WORK)/settings_m8.mk
	if $(CHECK_PLACED) $(PNR_DIR)/3_place.odb --chains $(PNR_DIR)/reports/scan_chains.txt \
	  --settings $(PNR_WORK)/settings_m8.mk > $(PNR_WORK)/check_settings_m8.txt 2>&1; then \
	  echo "check_placed passed M8 as the top routing layer"; exit 1; fi
	grep "^FAIL  MAX_ROUTING_LAYER" $(PNR_WORK)/check_settings_m8.txt

.PHONY: FORCE
FORCE:

# layout picture
picture: $(PNR_DIR)/reports/layout.png

$(PNR_DIR)/reports/layout.png: $(PNR_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(PNR_DIR)/logs/picture.log flow/picture.tcl | { grep -E "^(Error|\[ERROR)" || true; }

# feed points for sign-off
# The floorplan writes them from the bump grid, and the configuration includes a
# committed copy, so that sign-off can be read before any layout exists. The
# copy must equal what the floorplan wrote.
POWER_SOURCES := signoff/tph.sources.toml

.PHONY: power-sources check-power-sources

power-sources: $(PNR_DIR)/2_floorplan.odb
	{ echo "# generated by flow/pdn.tcl at the floorplan and copied by 'make power-sources'"; \
	  cat $(PNR_DIR)/reports/power_sources.toml; } > $(POWER_SOURCES)

check-power-sources: $(PNR_DIR)/2_floorplan.odb
	@tail -n +2 $(POWER_SOURCES) | cmp -s - $(PNR_DIR)/reports/power_sources.toml \
	  || { echo "$(POWER_SOURCES) differs from the floorplan's feed points: run make power-sources"; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES) equals the floorplan's feed points"
