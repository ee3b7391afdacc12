BUILD ?= build

# static IR drop in shift and at 1.25 times the functional peak, on the final layout
# unless IR_DB points at another database
IR_DB ?= $(RELEASE_DIR)/6_final.odb
IR_SOURCES ?= $(BUILD)/tph/reports/power_sources.toml
IR_REPORTS ?= $(RELEASE_DIR)/reports
IR_WORK := $(BUILD)/ir
IR_OPENROAD := openroad -exit -no_init -threads 4
IR_MODES := shift peak

.PHONY: ir ir-shift ir-peak ir-fails

ir: ir-shift ir-peak

$(addprefix ir-,$(IR_MODES)): ir-%: $(IR_DB) flow/ir.tcl
	@mkdir -p $(IR_REPORTS) $(IR_WORK)
	MODE=$* IR_DB=$(IR_DB) IR_SOURCES=$(IR_SOURCES) IR_REPORTS=$(IR_REPORTS) IR_WORK=$(IR_WORK) \
	  $(IR_OPENROAD) flow/ir.tcl > $(IR_WORK)/ir_$*.log 2>&1 || { tail -n 20 $(IR_WORK)/ir_$*.log; exit 1; }
	cat $(IR_REPORTS)/ir_$*.txt

# the check must fail when each net is fed at one point only
ir-fails: $(IR_DB) flow/ir.tcl tests/cases/ir_one_feed.toml
	@mkdir -p $(IR_WORK)/fails
	if MODE=shift IR_DB=$(IR_DB) IR_SOURCES=tests/cases/ir_one_feed.toml IR_REPORTS=$(IR_WORK)/fails \
	  IR_WORK=$(IR_WORK)/fails $(IR_OPENROAD) flow/ir.tcl > $(IR_WORK)/fails/ir_shift.log 2>&1; then \
	  echo "the IR check passed with one feed point a net"; exit 1; fi
	grep -A3 "^net" $(IR_WORK)/fails/ir_shift.txt
	grep "^ir_shift FAIL" $(IR_WORK)/fails/ir_shift.txt
