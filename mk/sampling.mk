BUILD ?= build

# CTRL sampling against writes in flight, run outside CI
SAMPLING_WORK := $(BUILD)/sampling
SAMPLING_LAYOUT ?= $(RELEASE_DIR)/6_final.odb
SAMPLING_NETLIST ?= $(RELEASE_DIR)/1_synth.v
SAMPLING_PATCH := tests/sampling/late_sample.patch
SAMPLING_LATE_RTL := $(SAMPLING_WORK)/late_rtl
SAMPLING_HELD_RTL := $(SAMPLING_WORK)/held_rtl
SAMPLING_CORE_RTL := $(SAMPLING_WORK)/core_reset_rtl
SAMPLING_STEER_RTL := $(SAMPLING_WORK)/steer_reset_rtl
SAMPLING_LINES := "^SAMPLING\|^stall case\|^partial case\|^reset case\|took"

# patched copy of the RTL: folder, patch
define sampling-copy
rm -rf $(1)
mkdir -p $(1)
cp --parents $(DFT_RTL) $(1)
patch -s -p1 -d $(1) < $(2)
endef

.PHONY: sampling-sim sampling-sim-rtl sampling-sim-netlist sampling-sim-fails

# The layout is not a prerequisite, so that a missing database fails the target
# instead of starting the release build.
sampling-sim:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh rtl "$(DFT_RTL)" $(SAMPLING_WORK)/rtl > $(SAMPLING_WORK)/sampling_rtl.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_rtl.txt; exit 1; }
	tests/sampling/run.sh database $(SAMPLING_LAYOUT) $(SAMPLING_WORK)/layout > $(SAMPLING_WORK)/sampling_layout.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_layout.txt; exit 1; }
	@grep -h $(SAMPLING_LINES) $(SAMPLING_WORK)/sampling_rtl.txt $(SAMPLING_WORK)/sampling_layout.txt

sampling-sim-rtl:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh rtl "$(DFT_RTL)" $(SAMPLING_WORK)/rtl > $(SAMPLING_WORK)/sampling_rtl.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_rtl.txt; exit 1; }
	@grep -h $(SAMPLING_LINES) $(SAMPLING_WORK)/sampling_rtl.txt

sampling-sim-netlist:
	@mkdir -p $(SAMPLING_WORK)
	tests/sampling/run.sh netlist $(SAMPLING_NETLIST) $(SAMPLING_WORK)/netlist > $(SAMPLING_WORK)/sampling_netlist.txt 2>&1 \
	  || { tail -30 $(SAMPLING_WORK)/sampling_netlist.txt; exit 1; }
	@grep -h $(SAMPLING_LINES) $(SAMPLING_WORK)/sampling_netlist.txt

# Four faulty copies, each of which must fail after every planned write is
# checked, with mismatches of its own kind only. The late copy takes every CTRL
# bit one core cycle after its sample, so every mismatch fits a late sample,
# partial lines among them. The held copy applies DEFAULT_DEST and
# ST_INVALID_LOCAL when a write leaves C2, which only the write held in C2 in
# each stall trial shows. The core-reset copy clears CTRL with the core reset
# instead of the AXI reset, and the last copy leaves STEER_EN set through an
# AXI reset.
sampling-sim-fails:
	$(call sampling-copy,$(SAMPLING_LATE_RTL),$(SAMPLING_PATCH))
	! tests/sampling/run.sh rtl "$(addprefix $(SAMPLING_LATE_RTL)/,$(DFT_RTL))" $(SAMPLING_WORK)/late \
	  > $(SAMPLING_WORK)/sampling_late.txt 2>&1
	grep -q "^mismatch: write " $(SAMPLING_WORK)/sampling_late.txt
	grep -q "^mismatch: partial write " $(SAMPLING_WORK)/sampling_late.txt
	grep -Eq "^SAMPLING FAIL: ([1-9][0-9]*) mismatches, \1 as sampled one core cycle late," $(SAMPLING_WORK)/sampling_late.txt
	! grep -q "time-out\|timed out\|planned writes checked\|writes tell a sample\|not taken\|setup:" $(SAMPLING_WORK)/sampling_late.txt
	! grep -q "^SAMPLING PASS" $(SAMPLING_WORK)/sampling_late.txt
	@grep "^SAMPLING FAIL" $(SAMPLING_WORK)/sampling_late.txt
	$(call sampling-copy,$(SAMPLING_HELD_RTL),tests/sampling/held_sample.patch)
	! tests/sampling/run.sh rtl "$(addprefix $(SAMPLING_HELD_RTL)/,$(DFT_RTL))" $(SAMPLING_WORK)/held \
	  > $(SAMPLING_WORK)/sampling_held.txt 2>&1
	test $$(grep -Ec "^mismatch: stalled write [0-9]+ .* steered before the CTRL write" $(SAMPLING_WORK)/sampling_held.txt) -eq 3
	grep -q "^SAMPLING FAIL: 3 mismatches, 0 as sampled one core cycle late, 0 as sampled one core cycle early, 0 other errors" \
	  $(SAMPLING_WORK)/sampling_held.txt
	@grep "^mismatch\|^SAMPLING FAIL" $(SAMPLING_WORK)/sampling_held.txt
	$(call sampling-copy,$(SAMPLING_CORE_RTL),tests/sampling/core_reset_ctrl.patch)
	! tests/sampling/run.sh rtl "$(addprefix $(SAMPLING_CORE_RTL)/,$(DFT_RTL))" $(SAMPLING_WORK)/core_reset \
	  > $(SAMPLING_WORK)/sampling_core_reset.txt 2>&1
	grep -q "^mismatch: reset write [0-9]* .* expected [a-z0-9 ]*, seen dropped; core reset from" $(SAMPLING_WORK)/sampling_core_reset.txt
	grep -q "^mismatch: reset write [0-9]* .* expected dropped, seen [a-z0-9 ]*; AXI reset from" $(SAMPLING_WORK)/sampling_core_reset.txt
	grep -q "^error: reset case: CTRL reads 0x00000000 after the core reset, expected 0x00000061" \
	  $(SAMPLING_WORK)/sampling_core_reset.txt
	! grep -q "^mismatch: write \|^mismatch: stalled\|^mismatch: partial\|; joint reset from\|setup:" \
	  $(SAMPLING_WORK)/sampling_core_reset.txt
	@grep "^SAMPLING FAIL" $(SAMPLING_WORK)/sampling_core_reset.txt
	$(call sampling-copy,$(SAMPLING_STEER_RTL),tests/sampling/steer_en_reset.patch)
	! tests/sampling/run.sh rtl "$(addprefix $(SAMPLING_STEER_RTL)/,$(DFT_RTL))" $(SAMPLING_WORK)/steer_reset \
	  > $(SAMPLING_WORK)/sampling_steer_reset.txt 2>&1
	grep -q "^mismatch: reset write [0-9]* .* expected dropped, seen [a-z0-9 ]*; AXI reset from" $(SAMPLING_WORK)/sampling_steer_reset.txt
	grep -q "^mismatch: reset write [0-9]* .* expected dropped, seen [a-z0-9 ]*; joint reset from" $(SAMPLING_WORK)/sampling_steer_reset.txt
	! grep -q "^mismatch: write \|^mismatch: stalled\|^mismatch: partial\|; core reset from\|setup:" \
	  $(SAMPLING_WORK)/sampling_steer_reset.txt
	@grep "^SAMPLING FAIL" $(SAMPLING_WORK)/sampling_steer_reset.txt
	@echo "sampling-sim-fails: the late, held, core-reset and STEER_EN-reset copies failed with their own mismatches"
