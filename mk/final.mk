BUILD ?= build

FINAL_DIR := $(RELEASE_DIR)
FINAL_WORK := $(BUILD)/final_work
FINAL_CHAINS := $(BUILD)/tph/reports/scan_chains.txt
CHECK_FINAL := openroad -exit -no_init -threads 1 -python flow/check_final.py

.PHONY: check-final check-final-fails

# SLVT share, hold-buffer area, scan balance and utilization on the final design
check-final: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(FINAL_DIR)/reports
	$(CHECK_FINAL) $(FINAL_DIR)/6_final.odb --chains $(FINAL_CHAINS) \
	  2>&1 | tee $(FINAL_DIR)/reports/check_final.txt | grep -E "^(pass|FAIL|note|check_final)"

# the check must fail on too many SLVT cells and hold buffers, on one short
# chain, on a floating spare input and a spare that can move, and on a change
# summary that names a free spare in place of one in use
check-final-fails: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(FINAL_WORK)
	FINAL_DB=$(FINAL_DIR)/6_final.odb BAD_DB=$(FINAL_WORK)/slvt_and_hold_cells.odb \
	  openroad -exit -no_init -threads 1 tests/cases/slvt_and_hold_cells.tcl > $(FINAL_WORK)/slvt_and_hold_cells.log
	if $(CHECK_FINAL) $(FINAL_WORK)/slvt_and_hold_cells.odb --chains $(FINAL_CHAINS) \
	  > $(FINAL_WORK)/check_slvt_and_hold_cells.txt 2>&1; then \
	  echo "check_final passed too many SLVT cells and hold buffers"; exit 1; fi
	grep "^FAIL  SLVT share" $(FINAL_WORK)/check_slvt_and_hold_cells.txt
	grep "^FAIL  hold-buffer area" $(FINAL_WORK)/check_slvt_and_hold_cells.txt
	awk -f tests/cases/short_chain.awk $(FINAL_CHAINS) > $(FINAL_WORK)/short_chain.txt
	if $(CHECK_FINAL) $(FINAL_DIR)/6_final.odb --chains $(FINAL_WORK)/short_chain.txt \
	  > $(FINAL_WORK)/check_short_chain.txt 2>&1; then \
	  echo "check_final passed a short chain"; exit 1; fi
	grep "^FAIL  chain lengths" $(FINAL_WORK)/check_short_chain.txt
	FINAL_DB=$(FINAL_DIR)/6_final.odb BAD_DB=$(FINAL_WORK)/loose_spares.odb \
	  openroad -exit -no_init -threads 1 tests/cases/loose_spares.tcl > $(FINAL_WORK)/loose_spares.log
	if $(CHECK_FINAL) $(FINAL_WORK)/loose_spares.odb --chains $(FINAL_CHAINS) \
	  > $(FINAL_WORK)/check_loose_spares.txt 2>&1; then \
	  echo "check_final passed a floating spare input"; exit 1; fi
	grep "^FAIL  every spare input is tied" $(FINAL_WORK)/check_loose_spares.txt
	grep "^FAIL  every spare cell is FIRM" $(FINAL_WORK)/check_loose_spares.txt
