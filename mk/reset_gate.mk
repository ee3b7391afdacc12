BUILD ?= build

# AXI control left over from a joint reset in test mode
RESET_GATE_WORK := $(BUILD)/reset_gate
RESET_GATE_PATCH := tests/reset_gate/no_gate.patch
RESET_GATE_OPEN_RTL := $(RESET_GATE_WORK)/no_gate_rtl

# table access error flag set by a core reset in every access state
RESET_GATE_ERROR_PATCH := tests/reset_gate/err_on_reset.patch
RESET_GATE_ERROR_RTL := $(RESET_GATE_WORK)/err_on_reset_rtl

# entry index, fall of core_rst_n after the handshake and mode of each write
# and read that takes the table and answers SLVERR where the Interface requires
# OKAY. In func the reset synchronizer adds three core cycles here, which moves
# the window from 4 to 6 in capture to 1 to 3. The Interface allows either
# response at 1 in func, so the write there fails only on the entry it left and
# the read, which answers SLVERR with 0, passes.
RESET_GATE_ERROR_WRITES := 0x46:4:capture 0x47:5:capture 0x48:6:capture 0xc4:2:func 0xc5:3:func
RESET_GATE_ERROR_READS := 0x66:4:capture 0x67:5:capture 0x68:6:capture 0xe4:2:func 0xe5:3:func
RESET_GATE_ERROR_OPEN_WRITES := 0xc3:1:func

# read word not captured while the core domain is in reset
RESET_GATE_CAPTURE_PATCH := tests/reset_gate/capture_in_reset.patch
RESET_GATE_CAPTURE_RTL := $(RESET_GATE_WORK)/capture_in_reset_rtl

# table access finished through a core reset in its table cycle
RESET_GATE_TABLE_PATCH := tests/reset_gate/table_cycle_in_reset.patch
RESET_GATE_TABLE_RTL := $(RESET_GATE_WORK)/table_cycle_in_reset_rtl

# write index, read index, fall of core_rst_n after the handshake and mode of
# the accesses whose table cycle is the first cycle of the reset
RESET_GATE_TABLE_POINTS := 0x45:0x65:3:capture 0xc2:0xe2:0:func

# table sweep alone on the final layout, run outside CI
RESET_GATE_LAYOUT ?= $(RELEASE_DIR)/6_final.odb
RESET_GATE_LAYOUT_WORK := $(RESET_GATE_WORK)/layout

# the same layout with the table access error flag stuck clear, and the write
# index, read index, fall of core_rst_n after the handshake and mode of every
# access that the Interface requires to answer SLVERR
RESET_GATE_STUCK_WORK := $(RESET_GATE_WORK)/stuck_error
RESET_GATE_STUCK_POINTS := 0x40:0x60:-2:capture 0x41:0x61:-1:capture 0x42:0x62:+0:capture 0x43:0x63:+1:capture \
  0x44:0x64:+2:capture 0x45:0x65:+3:capture 0xc0:0xe0:-2:func 0xc1:0xe1:-1:func 0xc2:0xe2:+0:func

.PHONY: reset-gate-sim reset-gate-sim-fails reset-gate-sim-layout reset-gate-sim-layout-fails

reset-gate-sim:
	@mkdir -p $(RESET_GATE_WORK)
	tests/reset_gate/run.sh rtl "$(DFT_RTL)" $(RESET_GATE_WORK)/rtl > $(RESET_GATE_WORK)/reset_gate_rtl.txt 2>&1 \
	  || { tail -30 $(RESET_GATE_WORK)/reset_gate_rtl.txt; exit 1; }
	@grep -h "^stale\|^held\|^table reset\|^RESET_GATE\|took" $(RESET_GATE_WORK)/reset_gate_rtl.txt

# The layout is not a prerequisite, so that a missing database fails the target
# instead of starting the release build.
reset-gate-sim-layout:
	@mkdir -p $(RESET_GATE_WORK)
	tests/reset_gate/run.sh database $(RESET_GATE_LAYOUT) $(RESET_GATE_LAYOUT_WORK) \
	  > $(RESET_GATE_WORK)/reset_gate_layout.txt 2>&1 \
	  || { tail -30 $(RESET_GATE_WORK)/reset_gate_layout.txt; exit 1; }
	@grep -h "^table reset\|^RESET_GATE\|took" $(RESET_GATE_WORK)/reset_gate_layout.txt

# The netlist with the error flag tied low must fail on the write and read of
# both tables at every RESET_GATE_STUCK_POINTS entry, each answering OKAY where
# the Interface requires SLVERR, and on the PASID_HI read after each of those
# PASID_LO reads, which returns the bits of the read that should have failed.
# It must fail on nothing else. The OKAY writes are not checked for their
# entries, because the response mismatch is reported first.
reset-gate-sim-layout-fails:
	@test -f $(RESET_GATE_LAYOUT) || { echo "$(RESET_GATE_LAYOUT) is missing"; exit 1; }
	rm -rf $(RESET_GATE_STUCK_WORK)
	mkdir -p $(RESET_GATE_STUCK_WORK)
	NETLIST_DB=$(RESET_GATE_LAYOUT) NETLIST_OUT=$(RESET_GATE_STUCK_WORK)/tph.v \
	  openroad -exit -no_init -threads 1 tests/reset_gate/stuck_error.tcl > $(RESET_GATE_STUCK_WORK)/netlist.log 2>&1
	grep -q "^data input of tbl_err.* tied low" $(RESET_GATE_STUCK_WORK)/netlist.log
	! tests/reset_gate/run.sh netlist $(RESET_GATE_STUCK_WORK)/tph.v $(RESET_GATE_STUCK_WORK) \
	  > $(RESET_GATE_WORK)/reset_gate_stuck_error.txt 2>&1
	for point in $(RESET_GATE_STUCK_POINTS); do \
	  IFS=: read -r write_index read_index offset mode <<< "$$point"; \
	  for access in write:$$write_index read:$$read_index; do \
	    index=$${access#*:}; \
	    for table in ST_ENTRY:0x400:4 PASID_LO:0x800:8; do \
	      IFS=: read -r name base stride <<< "$$table"; \
	      prefix=$$(printf "mismatch: table reset: %s of %s[%s] (0x%03x) with core_rst_n low from handshake%s in %s answered OKAY" \
	        $${access%:*} $$name $$index $$(( base + stride * index )) $$offset $$mode); \
	      expected=("$$prefix, Interface requires SLVERR"); \
	      if [ $$access = read:$$read_index ] && [ $$name = PASID_LO ]; then \
	        expected+=("$$prefix, then PASID_HI reads 0x00000003, expected 0x00000001"); \
	      fi; \
	      for line in "$${expected[@]}"; do \
	        grep -Fxq "$$line" $(RESET_GATE_WORK)/reset_gate_stuck_error.txt || { echo "missing: $$line"; exit 1; }; \
	      done; \
	    done; \
	  done; \
	done
	grep -Fxq "RESET_GATE FAIL: 45 mismatches, 0 other errors in the table sweep at the ports only" \
	  $(RESET_GATE_WORK)/reset_gate_stuck_error.txt
	! grep -q "^error:\|time-out\|^RESET_GATE PASS" $(RESET_GATE_WORK)/reset_gate_stuck_error.txt
	@grep -h "^mismatch\|^RESET_GATE FAIL" $(RESET_GATE_WORK)/reset_gate_stuck_error.txt
	@echo "reset-gate-sim-layout-fails: the layout netlist with the table access error flag stuck clear failed on every access that a core reset must answer SLVERR"

# The patched copy passes the AXI registers to the core without the hold flag.
# The bench must fail on it with exactly these mismatches, and with the setup of
# every case reached: the stale counter clear, STEER_EN held at 1 through the
# first cycles after the reset, and a table write requested while the AXI
# domain is held. The stale STEER_EN case passes on it, because the steering
# stage takes STEER_EN two cycles after the first beat, when the first axi_clk
# edge after the reset has already cleared the register.
#
# The copy with the old error flag must fail on the writes and reads of both
# tables at RESET_GATE_ERROR_WRITES and RESET_GATE_ERROR_READS, which answer
# SLVERR where the Interface requires OKAY, and on the writes at
# RESET_GATE_ERROR_OPEN_WRITES, which answer SLVERR with the new entry in the
# table. It must fail on nothing else.
#
# The copy that captures no read word in reset must fail on the first read of
# each table that took the table before the reset, in capture and in func, and
# on the PASID_HI read after it. Each of those reads answers OKAY, as required,
# with a stale word.
#
# The copy that lets an access finish through a reset in its table cycle must
# fail on the writes and reads of both tables at RESET_GATE_TABLE_POINTS, which
# answer OKAY where the Interface requires SLVERR. Their data and entries are
# right, so the response is all that shows the fault.
reset-gate-sim-fails:
	rm -rf $(RESET_GATE_OPEN_RTL)
	mkdir -p $(RESET_GATE_OPEN_RTL)
	cp --parents $(DFT_RTL) $(RESET_GATE_OPEN_RTL)
	patch -s -p1 -d $(RESET_GATE_OPEN_RTL) < $(RESET_GATE_PATCH)
	! tests/reset_gate/run.sh rtl "$(addprefix $(RESET_GATE_OPEN_RTL)/,$(DFT_RTL))" $(RESET_GATE_WORK)/no_gate \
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

	rm -rf $(RESET_GATE_ERROR_RTL)
	mkdir -p $(RESET_GATE_ERROR_RTL)
	cp --parents $(DFT_RTL) $(RESET_GATE_ERROR_RTL)
	patch -s -p1 -d $(RESET_GATE_ERROR_RTL) < $(RESET_GATE_ERROR_PATCH)
	! tests/reset_gate/run.sh rtl "$(addprefix $(RESET_GATE_ERROR_RTL)/,$(DFT_RTL))" $(RESET_GATE_WORK)/err_on_reset \
	  > $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt 2>&1
	for point in $(RESET_GATE_ERROR_WRITES:%=write:%) $(RESET_GATE_ERROR_READS:%=read:%); do \
	  IFS=: read -r access index offset mode <<< "$$point"; \
	  for table in ST_ENTRY PASID_LO; do \
	    grep -Eq "^mismatch: table reset: $$access of $$table\[$$index\] \(0x[0-9a-f]{3}\) with core_rst_n low from handshake\+$$offset in $$mode answered SLVERR, Interface requires OKAY$$" \
	      $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt || { echo "no $$access mismatch of $$table[$$index] at +$$offset in $$mode"; exit 1; }; \
	  done; \
	done
	for point in $(RESET_GATE_ERROR_OPEN_WRITES); do \
	  IFS=: read -r index offset mode <<< "$$point"; \
	  for table in ST_ENTRY PASID_LO; do \
	    grep -Eq "^mismatch: table reset: write of $$table\[$$index\] \(0x[0-9a-f]{3}\) with core_rst_n low from handshake\+$$offset in $$mode answered SLVERR, reads 0x[0-9a-f_]+, expected the old 0x[0-9a-f_]+$$" \
	      $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt || { echo "no mismatch of $$table[$$index] at +$$offset in $$mode"; exit 1; }; \
	  done; \
	done
	grep -q "^RESET_GATE FAIL: 22 mismatches, 0 other errors" $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt
	! grep -q "^error:\|time-out\|^RESET_GATE PASS\|^mismatch: stale\|^mismatch: held\|^mismatch: .*Interface requires SLVERR" \
	  $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt
	@grep -h "^mismatch\|^RESET_GATE FAIL" $(RESET_GATE_WORK)/reset_gate_err_on_reset.txt
	@echo "reset-gate-sim-fails: the RTL with the old error flag failed on the table writes and reads that a core reset answered SLVERR after they took the table"

	rm -rf $(RESET_GATE_CAPTURE_RTL)
	mkdir -p $(RESET_GATE_CAPTURE_RTL)
	cp --parents $(DFT_RTL) $(RESET_GATE_CAPTURE_RTL)
	patch -s -p1 -d $(RESET_GATE_CAPTURE_RTL) < $(RESET_GATE_CAPTURE_PATCH)
	! tests/reset_gate/run.sh rtl "$(addprefix $(RESET_GATE_CAPTURE_RTL)/,$(DFT_RTL))" $(RESET_GATE_WORK)/capture_in_reset \
	  > $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt 2>&1
	for point in 0x66:4:capture 0xe3:1:func; do \
	  IFS=: read -r index offset mode <<< "$$point"; \
	  for table in ST_ENTRY PASID_LO; do \
	    grep -Eq "^mismatch: table reset: read of $$table\[$$index\] \(0x[0-9a-f]{3}\) with core_rst_n low from handshake\+$$offset in $$mode answered OKAY with 0x[0-9a-f]+, expected 0x[0-9a-f]+$$" \
	      $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt || { echo "no read mismatch of $$table[$$index] at +$$offset in $$mode"; exit 1; }; \
	  done; \
	  grep -Eq "^mismatch: table reset: read of PASID_LO\[$$index\] .* in $$mode answered OKAY, then PASID_HI reads" \
	    $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt || { echo "no PASID_HI mismatch at +$$offset in $$mode"; exit 1; }; \
	done
	grep -q "^RESET_GATE FAIL: 6 mismatches, 0 other errors" $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt
	! grep -q "^error:\|time-out\|^RESET_GATE PASS\|^mismatch: stale\|^mismatch: held\|^mismatch: table reset: write of\|^mismatch: .*Interface requires" \
	  $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt
	@grep -h "^mismatch\|^RESET_GATE FAIL" $(RESET_GATE_WORK)/reset_gate_capture_in_reset.txt
	@echo "reset-gate-sim-fails: the RTL that captures no read word in reset failed on the reads that took the table before the reset"

	rm -rf $(RESET_GATE_TABLE_RTL)
	mkdir -p $(RESET_GATE_TABLE_RTL)
	cp --parents $(DFT_RTL) $(RESET_GATE_TABLE_RTL)
	patch -s -p1 -d $(RESET_GATE_TABLE_RTL) < $(RESET_GATE_TABLE_PATCH)
	! tests/reset_gate/run.sh rtl "$(addprefix $(RESET_GATE_TABLE_RTL)/,$(DFT_RTL))" $(RESET_GATE_WORK)/table_cycle_in_reset \
	  > $(RESET_GATE_WORK)/reset_gate_table_cycle_in_reset.txt 2>&1
	for point in $(RESET_GATE_TABLE_POINTS); do \
	  IFS=: read -r write_index read_index offset mode <<< "$$point"; \
	  for table in ST_ENTRY PASID_LO; do \
	    for access in write:$$write_index read:$$read_index; do \
	      grep -Eq "^mismatch: table reset: $${access%:*} of $$table\[$${access#*:}\] \(0x[0-9a-f]{3}\) with core_rst_n low from handshake\+$$offset in $$mode answered OKAY, Interface requires SLVERR$$" \
	        $(RESET_GATE_WORK)/reset_gate_table_cycle_in_reset.txt || { echo "no $$access mismatch of $$table at +$$offset in $$mode"; exit 1; }; \
	    done; \
	  done; \
	done
	grep -q "^RESET_GATE FAIL: 8 mismatches, 0 other errors" $(RESET_GATE_WORK)/reset_gate_table_cycle_in_reset.txt
	! grep -q "^error:\|time-out\|^RESET_GATE PASS\|^mismatch: stale\|^mismatch: held\|^mismatch: .*Interface requires OKAY" \
	  $(RESET_GATE_WORK)/reset_gate_table_cycle_in_reset.txt
	@grep -h "^mismatch\|^RESET_GATE FAIL" $(RESET_GATE_WORK)/reset_gate_table_cycle_in_reset.txt
	@echo "reset-gate-sim-fails: the RTL that finishes a table access through a reset in its table cycle failed on the accesses that answered OKAY"
