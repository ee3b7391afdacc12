BUILD ?= build

# CTRL sampling against writes in flight, run outside CI
SAMPLING_WORK := $(BUILD)/sampling
SAMPLING_LAYOUT ?= $(RELEASE_DIR)/6_final.odb
SAMPLING_NETLIST ?= $(RELEASE_DIR)/1_synth.v
SAMPLING_PATCH := tests/sampling/late_sample.patch
SAMPLING_LATE_RTL := $(SAMPLING_WORK)/late_rtl

.PHONY: sampling-sim sampling-sim-rtl sampling-sim-netlist sampling-sim-fails

# The layout is not a prerequisite, so that a missing database fails the target
# instead of starting the release build.
sampling-sim:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh rtl "$(DFT_RTL)" $(SAMPLING_WORK)/rtl > $(SAMPLING_WORK)/sampling_rtl.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_rtl.txt; exit 1; }
	tests/sampling/run.sh database $(SAMPLING_LAYOUT) $(SAMPLING_WORK)/layout > $(SAMPLING_WORK)/sampling_layout.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_layout.txt; exit 1; }
	@grep -h "^SAMPLING\|took" $(SAMPLING_WORK)/sampling_rtl.txt $(SAMPLING_WORK)/sampling_layout.txt

sampling-sim-rtl:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh rtl "$(DFT_RTL)" $(SAMPLING_WORK)/rtl > $(SAMPLING_WORK)/sampling_rtl.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_rtl.txt; exit 1; }
	@grep -h "^SAMPLING\|took" $(SAMPLING_WORK)/sampling_rtl.txt

sampling-sim-netlist:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh netlist $(SAMPLING_NETLIST) $(SAMPLING_WORK)/netlist > $(SAMPLING_WORK)/sampling_netlist.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_netlist.txt; exit 1; }
	@grep -h "^SAMPLING\|took" $(SAMPLING_WORK)/sampling_netlist.txt

# The patched copy takes every CTRL bit one core cycle after its sample. The
# bench must fail on it with destination mismatches, every one of which fits a
# late sample, after checking every planned write.
sampling-sim-fails:
	rm -rf $(SAMPLING_LATE_RTL)
	mkdir -p $(SAMPLING_LATE_RTL)
	cp --parents $(DFT_RTL) $(SAMPLING_LATE_RTL)
	patch -s -p1 -d $(SAMPLING_LATE_RTL) < $(SAMPLING_PATCH)
	! tests/sampling/run.sh rtl "$(addprefix $(SAMPLING_LATE_RTL)/,$(DFT_RTL))" $(SAMPLING_WORK)/late \
	  > $(SAMPLING_WORK)/sampling_late.txt 2>&1
	grep -q "^mismatch: write " $(SAMPLING_WORK)/sampling_late.txt
	grep -Eq "^SAMPLING FAIL: ([1-9][0-9]*) mismatches, \1 as sampled one core cycle late," $(SAMPLING_WORK)/sampling_late.txt
	! grep -q "time-out\|timed out\|planned writes checked\|writes tell a sample\|not taken" $(SAMPLING_WORK)/sampling_late.txt
	! grep -q "^SAMPLING PASS" $(SAMPLING_WORK)/sampling_late.txt
	@grep "^SAMPLING FAIL" $(SAMPLING_WORK)/sampling_late.txt
	@echo "sampling-sim-fails: the late-sampling RTL failed with mismatches"
