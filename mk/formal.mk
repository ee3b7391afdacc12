# split_mutant.sby names these paths, so they do not follow BUILD
FORMAL_DIR := build/formal_mutant
FORMAL_SBY := tests/formal/split_mutant.sby
FORMAL_OBSERVABLE := load_off hold_overwritten

.PHONY: formal-mutant formal-mutant-fails

$(FORMAL_DIR)/%/tph_split_mutant.sv: rtl/tph_split.sv tests/formal/mutate.sh
	tests/formal/mutate.sh $* $@

# k-induction, with the base case and the step in two processes
formal-mutant: $(FORMAL_DIR)/equivalent/tph_split_mutant.sv
	status=0; \
	  sby -f -j 2 -d $(FORMAL_DIR)/equivalent/sby $(FORMAL_SBY) equivalent \
	    > $(FORMAL_DIR)/equivalent/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(FORMAL_DIR)/equivalent/sby.log || true; \
	  test $$status -eq 0
	grep -q "^PASS 0 " $(FORMAL_DIR)/equivalent/sby/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/equivalent/sby.log

# each change that is seen at the outputs must give a counterexample trace
# from reset that breaks an output comparison
formal-mutant-fails: $(FORMAL_OBSERVABLE:%=$(FORMAL_DIR)/%/tph_split_mutant.sv)
	for variant in $(FORMAL_OBSERVABLE); do \
	  status=0; \
	  sby -f -j 2 -d $(FORMAL_DIR)/$$variant/sby $(FORMAL_SBY) $$variant \
	    > $(FORMAL_DIR)/$$variant/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(FORMAL_DIR)/$$variant/sby.log || true; \
	  test $$status -eq 2; \
	  grep -q "^FAIL 2 " $(FORMAL_DIR)/$$variant/sby/status; \
	  test -s $(FORMAL_DIR)/$$variant/sby/engine_0/trace.vcd; \
	  grep -q "failed assertion tph_split_miter\.equal_" $(FORMAL_DIR)/$$variant/sby.log; \
	done
	@echo "formal-mutant-fails: every observable change gave a counterexample"

# axi_hold.sby names the changed copy, so these do not follow BUILD either
AXI_HOLD_DIR := build/formal_axi_hold
AXI_HOLD_SBY := tests/formal/axi_hold.sby
AXI_HOLD_CHANGES := clear_early

.PHONY: formal-axi-hold formal-axi-hold-fails

$(AXI_HOLD_DIR)/%/tph_clkgen.sv: rtl/tph_clkgen.sv tests/formal/axi_hold_mutate.sh
	tests/formal/axi_hold_mutate.sh $* $@

# k-induction from any state, then each kind of change of the flag reached
# from a joint reset, which shows that the assumptions leave it room
formal-axi-hold:
	mkdir -p $(AXI_HOLD_DIR)/proof $(AXI_HOLD_DIR)/reach
	status=0; \
	  sby -f -j 2 -d $(AXI_HOLD_DIR)/proof/sby $(AXI_HOLD_SBY) proof \
	    > $(AXI_HOLD_DIR)/proof/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(AXI_HOLD_DIR)/proof/sby.log || true; \
	  test $$status -eq 0
	grep -q "^PASS 0 " $(AXI_HOLD_DIR)/proof/sby/status
	grep -q "successful proof by k-induction" $(AXI_HOLD_DIR)/proof/sby.log
	status=0; \
	  sby -f -j 2 -d $(AXI_HOLD_DIR)/reach/sby $(AXI_HOLD_SBY) reach \
	    > $(AXI_HOLD_DIR)/reach/sby.log 2>&1 || status=$$?; \
	  grep -E "reached cover|DONE" $(AXI_HOLD_DIR)/reach/sby.log || true; \
	  test $$status -eq 0
	grep -q "^PASS 0 " $(AXI_HOLD_DIR)/reach/sby/status
	test "$$(grep -c "summary: *reached cover statement" $(AXI_HOLD_DIR)/reach/sby.log)" -eq 3

# each change must give a counterexample trace that breaks the property itself
formal-axi-hold-fails: $(AXI_HOLD_CHANGES:%=$(AXI_HOLD_DIR)/%/tph_clkgen.sv)
	for variant in $(AXI_HOLD_CHANGES); do \
	  status=0; \
	  sby -f -j 2 -d $(AXI_HOLD_DIR)/$$variant/sby $(AXI_HOLD_SBY) $$variant \
	    > $(AXI_HOLD_DIR)/$$variant/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(AXI_HOLD_DIR)/$$variant/sby.log || true; \
	  test $$status -eq 2; \
	  grep -q "^FAIL 2 " $(AXI_HOLD_DIR)/$$variant/sby/status; \
	  test -s $(AXI_HOLD_DIR)/$$variant/sby/engine_0/trace.vcd; \
	  grep -q "failed assertion tph_axi_hold_check\.flag_on_axi_edge " $(AXI_HOLD_DIR)/$$variant/sby.log; \
	done
	@echo "formal-axi-hold-fails: every change gave a counterexample"

# inflight_east.sby names these paths as well
INFLIGHT_EAST_DIR := build/formal_inflight_east
INFLIGHT_EAST_SBY := tests/formal/inflight_east.sby

.PHONY: formal-inflight-east formal-inflight-east-fails

$(INFLIGHT_EAST_DIR)/proof/tph_inflight_mutant.sv: rtl/tph_inflight.sv tests/formal/inflight_mutate.sh
	tests/formal/inflight_mutate.sh mutant $@

$(INFLIGHT_EAST_DIR)/local_sent/tph_inflight.sv: rtl/tph_inflight.sv tests/formal/inflight_mutate.sh
	tests/formal/inflight_mutate.sh local_sent $@

$(INFLIGHT_EAST_DIR)/local_sent/tph_inflight_mutant.sv: rtl/tph_inflight.sv tests/formal/inflight_mutate.sh
	tests/formal/inflight_mutate.sh local_sent_mutant $@

# mutant 21 against tph_inflight, with the east flag invariant of every entry
formal-inflight-east: $(INFLIGHT_EAST_DIR)/proof/tph_inflight_mutant.sv
	status=0; \
	  sby -f -j 2 -d $(INFLIGHT_EAST_DIR)/proof/sby $(INFLIGHT_EAST_SBY) proof \
	    > $(INFLIGHT_EAST_DIR)/proof/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(INFLIGHT_EAST_DIR)/proof/sby.log || true; \
	  test $$status -eq 0
	grep -q "^PASS 0 " $(INFLIGHT_EAST_DIR)/proof/sby/status
	grep -q "successful proof by k-induction" $(INFLIGHT_EAST_DIR)/proof/sby.log

# a local line marked as sent must break the invariant in a trace from reset
formal-inflight-east-fails: $(INFLIGHT_EAST_DIR)/local_sent/tph_inflight.sv $(INFLIGHT_EAST_DIR)/local_sent/tph_inflight_mutant.sv
	status=0; \
	  sby -f -j 2 -d $(INFLIGHT_EAST_DIR)/local_sent/sby $(INFLIGHT_EAST_SBY) local_sent \
	    > $(INFLIGHT_EAST_DIR)/local_sent/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(INFLIGHT_EAST_DIR)/local_sent/sby.log || true; \
	  test $$status -eq 2
	grep -q "^FAIL 2 " $(INFLIGHT_EAST_DIR)/local_sent/sby/status
	test -s $(INFLIGHT_EAST_DIR)/local_sent/sby/engine_0/trace.vcd
	grep -q "failed assertion tph_inflight_miter\.\\\\gen_entry\[[0-9]*\]\.sent_is_east " $(INFLIGHT_EAST_DIR)/local_sent/sby.log
	@echo "formal-inflight-east-fails: the changed design gave a counterexample"

# counters_mutant.sby names these paths too
COUNTERS_DIR := build/formal_counters
COUNTERS_SBY := tests/formal/counters_mutant.sby

.PHONY: formal-counters formal-counters-fails

$(COUNTERS_DIR)/%/tph_counters_mutant.sv: rtl/tph_counters.sv tests/formal/counters_mutate.sh
	tests/formal/counters_mutate.sh $* $@

# mutant 8 (counter 2's clock gate held open) against tph_counters, by
# k-induction with every register equal in both copies
formal-counters: $(COUNTERS_DIR)/open/tph_counters_mutant.sv
	status=0; \
	  sby -f -j 2 -d $(COUNTERS_DIR)/open/sby $(COUNTERS_SBY) open \
	    > $(COUNTERS_DIR)/open/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(COUNTERS_DIR)/open/sby.log || true; \
	  test $$status -eq 0
	grep -q "^PASS 0 " $(COUNTERS_DIR)/open/sby/status
	grep -q "successful proof by k-induction" $(COUNTERS_DIR)/open/sby.log

# a gate enable without the event term must give a counterexample trace from
# reset that breaks the output comparison
formal-counters-fails: $(COUNTERS_DIR)/events_lost/tph_counters_mutant.sv
	status=0; \
	  sby -f -j 2 -d $(COUNTERS_DIR)/events_lost/sby $(COUNTERS_SBY) events_lost \
	    > $(COUNTERS_DIR)/events_lost/sby.log 2>&1 || status=$$?; \
	  grep -E "summary|DONE" $(COUNTERS_DIR)/events_lost/sby.log || true; \
	  test $$status -eq 2
	grep -q "^FAIL 2 " $(COUNTERS_DIR)/events_lost/sby/status
	test -s $(COUNTERS_DIR)/events_lost/sby/engine_0/trace.vcd
	grep -q "failed assertion tph_counters_miter\.equal_rd_value " $(COUNTERS_DIR)/events_lost/sby.log
	@echo "formal-counters-fails: the enable without events gave a counterexample"
