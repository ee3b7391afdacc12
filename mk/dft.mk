BUILD ?= build

# scan shift and four-state simulations, run outside CI
DFT_DIR := $(RELEASE_DIR)
DFT_WORK := $(BUILD)/dft
DFT_LAYOUT ?= $(firstword $(wildcard $(DFT_DIR)/6_final.odb) $(BUILD)/tph/3_place.odb)
SCAN_CHAINS ?= $(BUILD)/tph/reports/scan_chains.txt
DFT_RTL := $(if $(RTL_FILES),$(RTL_FILES),rtl/tph_pkg.sv $(filter-out rtl/tph_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: shift-sim shift-sim-negative xcheck-sim xcheck-sim-negative

shift-sim: $(DFT_LAYOUT)
	@mkdir -p $(DFT_DIR)/reports
	tests/shift/run.sh $(DFT_LAYOUT) $(SCAN_CHAINS) $(DFT_WORK)/shift > $(DFT_DIR)/reports/shift_sim.txt 2>&1 \
	  || { tail -30 $(DFT_DIR)/reports/shift_sim.txt; exit 1; }
	@tail -4 $(DFT_DIR)/reports/shift_sim.txt

# A chain link exchanged between groups 0 and 1, and a model that expects every
# group one core edge late, must both fail with mismatches at scan_out.
shift-sim-negative: $(DFT_LAYOUT)
	@mkdir -p $(DFT_DIR)/reports
	! tests/shift/run.sh $(DFT_LAYOUT) $(SCAN_CHAINS) $(DFT_WORK)/shift_swap --swap --error-limit 20 \
	  > $(DFT_DIR)/reports/shift_sim_swap.txt 2>&1
	grep -q "^SHIFT FAIL$$" $(DFT_DIR)/reports/shift_sim_swap.txt
	grep -q "scan_out .*, expected" $(DFT_DIR)/reports/shift_sim_swap.txt
	! tests/shift/run.sh $(DFT_LAYOUT) $(SCAN_CHAINS) $(DFT_WORK)/shift_late --phase-offset 1 --error-limit 20 \
	  > $(DFT_DIR)/reports/shift_sim_late.txt 2>&1
	grep -q "^SHIFT FAIL$$" $(DFT_DIR)/reports/shift_sim_late.txt
	grep -q "scan_out .*, expected" $(DFT_DIR)/reports/shift_sim_late.txt
	@echo "shift-sim-negative: both bad inputs failed"

xcheck-sim: $(DFT_DIR)/1_synth.v $(DFT_LAYOUT)
	@mkdir -p $(DFT_DIR)/reports
	tests/xcheck/run.sh rtl "$(DFT_RTL)" $(DFT_WORK)/xcheck_rtl > $(DFT_DIR)/reports/xcheck_rtl.txt 2>&1 \
	  || { tail -30 $(DFT_DIR)/reports/xcheck_rtl.txt; exit 1; }
	tests/xcheck/run.sh netlist $(DFT_DIR)/1_synth.v $(DFT_WORK)/xcheck_synth > $(DFT_DIR)/reports/xcheck_synth.txt 2>&1 \
	  || { tail -30 $(DFT_DIR)/reports/xcheck_synth.txt; exit 1; }
	tests/xcheck/run.sh database $(DFT_LAYOUT) $(DFT_WORK)/xcheck_layout > $(DFT_DIR)/reports/xcheck_layout.txt 2>&1 \
	  || { tail -30 $(DFT_DIR)/reports/xcheck_layout.txt; exit 1; }
	@grep -h "passed\|XCHECK" $(DFT_DIR)/reports/xcheck_rtl.txt $(DFT_DIR)/reports/xcheck_synth.txt \
	  $(DFT_DIR)/reports/xcheck_layout.txt

# Without a joint reset the axi_clk divider is never reset, so axi_clk_phase
# must be reported unknown.
xcheck-sim-negative: $(DFT_DIR)/1_synth.v
	@mkdir -p $(DFT_DIR)/reports
	! tests/xcheck/run.sh netlist $(DFT_DIR)/1_synth.v $(DFT_WORK)/xcheck_no_joint --skip-joint-reset \
	  > $(DFT_DIR)/reports/xcheck_no_joint.txt 2>&1
	grep -q "^XCHECK FAIL$$" $(DFT_DIR)/reports/xcheck_no_joint.txt
	grep -q "^axi_clk_phase  *unknown" $(DFT_DIR)/reports/xcheck_no_joint.txt
	@echo "xcheck-sim-negative: the run without a joint reset failed"
