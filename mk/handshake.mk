BUILD ?= build

# ingress and queue read handshakes and the clock stop, on the RTL
HANDSHAKE_WORK := $(BUILD)/handshake
HANDSHAKE_LINES := "^HANDSHAKE\|^ingress\|^queue read\|^clock stop\|took"

# mismatch lines of the faulty copies
HANDSHAKE_LOST := ^mismatch: ingress: beat [0-9]+ \(.*\) taken in cycle [0-9]+: line 0x[0-9a-f]+ to slice [0-6] never left east$$
HANDSHAKE_STRAY := ^mismatch: ingress: line 0x[0-9a-f]+ to slice [0-6] in cycle [0-9]+ is a line of beat [0-9]+ \(.*\), (offered from cycle [0-9]+ while tl_ready was low|on the port from cycle [0-9]+ with tl_valid low), never taken$$
HANDSHAKE_QUEUE := ^mismatch: ingress: queue line [0-9]+ differs from the fill merged with the taken beats in bytes 0x[0-9a-f]{16}(, with the bytes of beat [0-9]+ \(.*\), (offered from cycle [0-9]+ while tl_ready was low|on the port from cycle [0-9]+ with tl_valid low), never taken)?$$
HANDSHAKE_WRONG := ^mismatch: queue read: response [0-9]+ in cycle [0-9]+ carries line [0-9]+(, offered in cycle [0-9]+ with qr_req_ready low)?, expected line [0-9]+ accepted in cycle [0-9]+$$
HANDSHAKE_EXTRA := ^mismatch: queue read: response [0-9]+ in cycle [0-9]+ has no accepted request, it carries line [0-9]+(, offered in cycle [0-9]+ with qr_req_ready low)?$$

# patched copy of the RTL, run and required to fail: patch name
define handshake-fault
rm -rf $(HANDSHAKE_WORK)/$(1)_rtl
mkdir -p $(HANDSHAKE_WORK)/$(1)_rtl
cp --parents $(DFT_RTL) $(HANDSHAKE_WORK)/$(1)_rtl
patch -s -p1 -d $(HANDSHAKE_WORK)/$(1)_rtl < tests/handshake/$(1).patch
! tests/handshake/run.sh "$(addprefix $(HANDSHAKE_WORK)/$(1)_rtl/,$(DFT_RTL))" $(HANDSHAKE_WORK)/$(1) \
  > $(HANDSHAKE_WORK)/handshake_$(1).txt 2>&1
endef

# number of lines that match a pattern: patch name, pattern variable, count
define handshake-count
test $$(grep -Ec '$($(2))' $(HANDSHAKE_WORK)/handshake_$(1).txt) -eq $(3) \
  || { echo "$(1): expected $(3) lines of $(2)"; exit 1; }
endef

.PHONY: handshake-sim handshake-sim-fails

handshake-sim:
	@mkdir -p $(HANDSHAKE_WORK)
	tests/handshake/run.sh "$(DFT_RTL)" $(HANDSHAKE_WORK)/rtl > $(HANDSHAKE_WORK)/handshake_rtl.txt 2>&1 \
	  || { tail -30 $(HANDSHAKE_WORK)/handshake_rtl.txt; exit 1; }
	@grep -h $(HANDSHAKE_LINES) $(HANDSHAKE_WORK)/handshake_rtl.txt

# Five faulty copies, each of which must fail in its own case with exactly
# these mismatches and no other error. The copy that takes a beat on tl_valid
# alone lets beats offered with tl_ready low reach the egress port and queue
# memory and loses beats from the skid entry. The copy with port flip-flops on
# the ingress takes the contents of the cycle before each acceptance. The two
# queue read copies answer requests that were never accepted, or the line
# offered the cycle before. The copy whose credit counters are clocked from the
# credit-return port loses the refund of the last return before the clock
# stop, so the burst after the restart stops one line short. Every count
# depends on the bench's scripts and must be renewed when they change.
handshake-sim-fails:
	@mkdir -p $(HANDSHAKE_WORK)
	$(call handshake-fault,valid_alone)
	$(call handshake-count,valid_alone,HANDSHAKE_LOST,3)
	$(call handshake-count,valid_alone,HANDSHAKE_STRAY,7)
	$(call handshake-count,valid_alone,HANDSHAKE_QUEUE,5)
	grep -q "^mismatch: ingress: BEATS_ACCEPTED rose by 110, expected 64$$" $(HANDSHAKE_WORK)/handshake_valid_alone.txt
	grep -q "^mismatch: ingress: LINES_EAST rose by 47, expected 43$$" $(HANDSHAKE_WORK)/handshake_valid_alone.txt
	grep -q "^mismatch: ingress: LINES_LOCAL_PARTIAL rose by 32, expected 35$$" $(HANDSHAKE_WORK)/handshake_valid_alone.txt
	grep -q "^HANDSHAKE FAIL: 18 mismatches, 0 other errors$$" $(HANDSHAKE_WORK)/handshake_valid_alone.txt
	! grep -q "^error:\|time-out\|^HANDSHAKE PASS\|^mismatch: queue read\|^mismatch: clock stop" \
	  $(HANDSHAKE_WORK)/handshake_valid_alone.txt
	@grep "^HANDSHAKE FAIL" $(HANDSHAKE_WORK)/handshake_valid_alone.txt

	$(call handshake-fault,late_beat)
	$(call handshake-count,late_beat,HANDSHAKE_LOST,9)
	$(call handshake-count,late_beat,HANDSHAKE_STRAY,7)
	$(call handshake-count,late_beat,HANDSHAKE_QUEUE,14)
	grep -q "^mismatch: ingress: BEATS_ACCEPTED rose by 67, expected 66$$" $(HANDSHAKE_WORK)/handshake_late_beat.txt
	grep -q "^mismatch: ingress: LINES_EAST rose by 49, expected 51$$" $(HANDSHAKE_WORK)/handshake_late_beat.txt
	grep -q "^mismatch: ingress: LINES_LOCAL_PARTIAL rose by 39, expected 36$$" $(HANDSHAKE_WORK)/handshake_late_beat.txt
	grep -q "^HANDSHAKE FAIL: 33 mismatches, 0 other errors$$" $(HANDSHAKE_WORK)/handshake_late_beat.txt
	! grep -q "^error:\|time-out\|^HANDSHAKE PASS\|^mismatch: queue read\|^mismatch: clock stop" \
	  $(HANDSHAKE_WORK)/handshake_late_beat.txt
	@grep "^HANDSHAKE FAIL" $(HANDSHAKE_WORK)/handshake_late_beat.txt

	$(call handshake-fault,request_without_ready)
	$(call handshake-count,request_without_ready,HANDSHAKE_WRONG,24)
	$(call handshake-count,request_without_ready,HANDSHAKE_EXTRA,7)
	grep -q "^mismatch: queue read: QUEUE_READS rose by 64, expected 25$$" \
	  $(HANDSHAKE_WORK)/handshake_request_without_ready.txt
	grep -q "^HANDSHAKE FAIL: 32 mismatches, 0 other errors$$" $(HANDSHAKE_WORK)/handshake_request_without_ready.txt
	! grep -q "^error:\|time-out\|^HANDSHAKE PASS\|^mismatch: ingress\|^mismatch: clock stop" \
	  $(HANDSHAKE_WORK)/handshake_request_without_ready.txt
	@grep "^HANDSHAKE FAIL" $(HANDSHAKE_WORK)/handshake_request_without_ready.txt

	$(call handshake-fault,late_request)
	$(call handshake-count,late_request,HANDSHAKE_WRONG,22)
	grep -q "^mismatch: queue read: 28 of 30 accepted requests answered$$" $(HANDSHAKE_WORK)/handshake_late_request.txt
	grep -q "^mismatch: queue read: QUEUE_READS rose by 28, expected 30$$" $(HANDSHAKE_WORK)/handshake_late_request.txt
	grep -q "^HANDSHAKE FAIL: 24 mismatches, 0 other errors$$" $(HANDSHAKE_WORK)/handshake_late_request.txt
	! grep -q "^error:\|time-out\|^HANDSHAKE PASS\|^mismatch: ingress\|^mismatch: clock stop\|no accepted request" \
	  $(HANDSHAKE_WORK)/handshake_late_request.txt
	@grep "^HANDSHAKE FAIL" $(HANDSHAKE_WORK)/handshake_late_request.txt

	$(call handshake-fault,credit_gate)
	grep -q "^mismatch: clock stop: burst of 17 lines to slice 3 from cycle [0-9]*: 15 left with no credit returned, expected 16$$" \
	  $(HANDSHAKE_WORK)/handshake_credit_gate.txt
	grep -q "^mismatch: clock stop: burst to slice 3: 15 of 17 lines left after one credit return, expected all$$" \
	  $(HANDSHAKE_WORK)/handshake_credit_gate.txt
	grep -q "^HANDSHAKE FAIL: 2 mismatches, 0 other errors$$" $(HANDSHAKE_WORK)/handshake_credit_gate.txt
	! grep -q "^error:\|time-out\|^HANDSHAKE PASS\|^mismatch: ingress\|^mismatch: queue read" \
	  $(HANDSHAKE_WORK)/handshake_credit_gate.txt
	@grep "^HANDSHAKE FAIL" $(HANDSHAKE_WORK)/handshake_credit_gate.txt
	@echo "handshake-sim-fails: the copies that take a beat on tl_valid alone or a cycle late, take a queue read without qr_req_ready or a cycle late, and clock the credit counters from the return port each failed in their own case"
