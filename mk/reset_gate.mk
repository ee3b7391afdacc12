BUILD ?= build

# AXI control left over from a joint reset in test mode
RESET_GATE_WORK := $(BUILD)/reset_gate
RESET_GATE_PATCH := tests/reset_gate/no_gate.patch
RESET_GATE_OPEN_RTL := $(RESET_GATE_WORK)/no_gate_rtl

.PHONY: reset-gate-sim reset-gate-sim-fails

reset-gate-sim:
	@mkdir -p $(RESET_GATE_WORK)
	tests/reset_gate/run.sh "$(DFT_RTL)" $(RESET_GATE_WORK)/rtl > $(RESET_GATE_WORK)/reset_gate_rtl.txt 2>&1 \
	  || { tail -30 $(RESET_GATE_WORK)/reset_gate_rtl.txt; exit 1; }
	@grep -h "^stale\|^held\|^RESET_GATE\|took" $(RESET_GATE_WORK)/reset_gate_rtl.txt

# The patched copy passes the AXI registers to the core without the hold flag.
# The bench must fail on it with exactly these mismatches, and with the setup of
# every case reached: the stale counter clear, STEER_EN held at 1 through the
# first cycles after the reset, and a table write requested while the AXI
# domain is held. The stale STEER_EN case passes on it, because the steering
# stage takes STEER_EN two cycles after the first beat, when the first axi_clk
# edge after the reset has already cleared the register.
reset-gate-sim-fails:
	rm -rf $(RESET_GATE_OPEN_RTL)
	mkdir -p $(RESET_GATE_OPEN_RTL)
	cp --parents $(DFT_RTL) $(RESET_GATE_OPEN_RTL)
	patch -s -p1 -d $(RESET_GATE_OPEN_RTL) < $(RESET_GATE_PATCH)
	! tests/reset_gate/run.sh "$(addprefix $(RESET_GATE_OPEN_RTL)/,$(DFT_RTL))" $(RESET_GATE_WORK)/no_gate \
	  > $(RESET_GATE_WORK)/reset_gate_no_gate.txt 2>&1
	grep -Eq "^mismatch: stale counter clear: BEATS_ACCEPTED is ([0-9]+), expected ([0-9]+) " $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -Eq "^mismatch: held STEER_EN: beat taken in cycle [0-9]+ left east to slice 5 " $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -Eq "^mismatch: held STEER_EN: BEATS_ACCEPTED 1, WRITES_DISABLED 0, LINES_EAST 1," $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -q "^mismatch: stale table request: TABLE_ACCESSES is 1 after the reset, expected 0" $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -q "^mismatch: stale table request: ST_ENTRY\[0x32\] reads 0x4b4b5db6, expected 0x00001924" \
	  $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -Eq "^mismatch: stale table request: beat through ST_ENTRY\[0x32\] .* first to slice 6," $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	grep -q "^RESET_GATE FAIL: 6 mismatches, 0 other errors" $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	! grep -q "^error:\|time-out\|^RESET_GATE PASS\|^mismatch: stale STEER_EN" $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	@grep -h "^mismatch\|^RESET_GATE FAIL" $(RESET_GATE_WORK)/reset_gate_no_gate.txt
	@echo "reset-gate-sim-fails: the RTL without the gating failed on the stale counter clear, the held STEER_EN and the stale table request"
