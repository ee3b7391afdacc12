BUILD ?= build

# macro activity in the power window of the workload run, on the RTL
BENCH_WINDOW_DIR := $(BUILD)/bench_idle
BENCH_WINDOW_JOBS ?= 2
BENCH_WINDOW_CHECK := tests/window/tph_window_check.sv
BENCH_WINDOW_FILES := $(shell jq -r '.files[], .bench.files[]' design.json)
BENCH_WINDOW_MODELS := $(wildcard sim/models/*.sv)
BENCH_WINDOW_SIM := $(BENCH_WINDOW_DIR)/obj/bench
BENCH_WINDOW_RUN := +test=workload +seed=1 +period_ns=0.909

.PHONY: bench-window bench-idle-fails

# The check binds a monitor to every macro model. Sign-off's testbench may not reach inside the
# design, so the check is built here from the testbench files with its own file added.
$(BENCH_WINDOW_SIM): design.json $(BENCH_WINDOW_FILES) $(BENCH_WINDOW_MODELS) $(BENCH_WINDOW_CHECK)
	@mkdir -p $(BENCH_WINDOW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module tph_tb -Mdir $(BENCH_WINDOW_DIR)/obj -o bench -j $(BENCH_WINDOW_JOBS) \
	  $(BENCH_WINDOW_MODELS) $(BENCH_WINDOW_FILES) $(BENCH_WINDOW_CHECK) > $(BENCH_WINDOW_DIR)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(BENCH_WINDOW_DIR)/build.log; exit 1; }

bench-window: $(BENCH_WINDOW_SIM)
	$(BENCH_WINDOW_SIM) $(BENCH_WINDOW_RUN) > $(BENCH_WINDOW_DIR)/workload.log 2>&1
	@grep "^FIGURE peak\|^WINDOW CHECK\|^BENCH" $(BENCH_WINDOW_DIR)/workload.log
	grep -q "^WINDOW CHECK [1-9][0-9]* cycles .*, 10 macros, 0 idle unit cycles$$" $(BENCH_WINDOW_DIR)/workload.log
	! grep -q "^BENCH MISMATCH\|^BENCH FAIL" $(BENCH_WINDOW_DIR)/workload.log
	grep -q "^BENCH PASS$$" $(BENCH_WINDOW_DIR)/workload.log

# A peak beat that writes one line of bank 0 alone leaves bank 1 idle for its read and
# merged-write cycles, which must be the only mismatches of the run.
bench-idle-fails: $(BENCH_WINDOW_SIM)
	$(BENCH_WINDOW_SIM) $(BENCH_WINDOW_RUN) +peak_idle_bank=1 > $(BENCH_WINDOW_DIR)/idle_bank1.log 2>&1
	@grep "^FIGURE peak\|^WINDOW CHECK\|^BENCH" $(BENCH_WINDOW_DIR)/idle_bank1.log
	grep -q "^BENCH MISMATCH .*: bank 1 idle at cycle [0-9]* .* inside the power window" $(BENCH_WINDOW_DIR)/idle_bank1.log
	! grep "^BENCH MISMATCH" $(BENCH_WINDOW_DIR)/idle_bank1.log | grep -v ": bank 1 idle at cycle"
	grep -q "^BENCH FAIL" $(BENCH_WINDOW_DIR)/idle_bank1.log
	! grep -q "^BENCH PASS$$" $(BENCH_WINDOW_DIR)/idle_bank1.log
	@echo "bench-idle-fails: the run with bank 1 idle in the window failed"
