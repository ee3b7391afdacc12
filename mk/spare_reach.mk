BUILD ?= build

# distance from every unit's registers to the spare clusters still free, on a final layout; every
# unit's control registers must lie within the threshold of a whole free cluster
SPARE_REACH_DEF ?= $(RELEASE_DIR)/6_final.def
SPARE_REACH_RST := $(RELEASE_DIR)/reports/spare_reach.rst
SPARE_REACH_THRESHOLD ?= 40
SPARE_REACH_WORK := $(BUILD)/spare_reach
SPARE_REACH_LEFS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_REACH := python3 flow/spare_reach.py $(addprefix --lef ,$(SPARE_REACH_LEFS)) --spares flow/spares.tcl
SPARE_REACH_FAULTS := no_spares short_cluster stray_register unparsed_line

.PHONY: spare-reach spare-reach-fails

# The layout is not a prerequisite, so that the table never starts the flow.
spare-reach:
	@mkdir -p $(dir $(SPARE_REACH_RST))
	$(SPARE_REACH) $(SPARE_REACH_DEF) --rst $(SPARE_REACH_RST) --threshold $(SPARE_REACH_THRESHOLD) --require-control \
	  | tee $(SPARE_REACH_RST:.rst=.txt)

# the script must fail on a missing layout, on one without spare cells, with a
# cluster short of a cell, with a register in no unit, with a line it cannot read
# and with register patterns that differ from those of the spare placement
spare-reach-fails:
	@mkdir -p $(SPARE_REACH_WORK)
	if $(SPARE_REACH) $(SPARE_REACH_WORK)/absent.def --rst $(SPARE_REACH_WORK)/absent.rst \
	  > $(SPARE_REACH_WORK)/absent.txt 2>&1; then \
	  echo "spare_reach passed a missing layout"; exit 1; fi
	grep "^FAIL  layout .* not found" $(SPARE_REACH_WORK)/absent.txt
	for fault in $(SPARE_REACH_FAULTS); do \
	  awk -v fault=$$fault -f tests/cases/spare_reach_faults.awk $(SPARE_REACH_DEF) > $(SPARE_REACH_WORK)/$$fault.def; \
	  if $(SPARE_REACH) $(SPARE_REACH_WORK)/$$fault.def --rst $(SPARE_REACH_WORK)/$$fault.rst \
	    > $(SPARE_REACH_WORK)/$$fault.txt 2>&1; then \
	    echo "spare_reach passed the layout with $$fault"; exit 1; fi; \
	  rm $(SPARE_REACH_WORK)/$$fault.def; \
	done
	grep "^FAIL  no spare clusters" $(SPARE_REACH_WORK)/no_spares.txt
	grep "^FAIL  1 spare clusters without the whole mix .*spare_07" $(SPARE_REACH_WORK)/short_cluster.txt
	grep "^FAIL  1 registers in no unit (first table_write_stray" $(SPARE_REACH_WORK)/stray_register.txt
	grep "^FAIL  1 lines of COMPONENTS and NETS not parsed" $(SPARE_REACH_WORK)/unparsed_line.txt
	awk -v fault=stale_pattern -f tests/cases/spare_reach_faults.awk flow/spares.tcl > $(SPARE_REACH_WORK)/spares.tcl
	if $(SPARE_REACH:flow/spares.tcl=$(SPARE_REACH_WORK)/spares.tcl) $(SPARE_REACH_DEF) \
	  --rst $(SPARE_REACH_WORK)/stale_pattern.rst > $(SPARE_REACH_WORK)/stale_pattern.txt 2>&1; then \
	  echo "spare_reach passed a payload pattern that differs from the spare placement"; exit 1; fi
	grep "^FAIL  payload_pattern in .* is not the one copied here" $(SPARE_REACH_WORK)/stale_pattern.txt
	if $(SPARE_REACH) $(SPARE_REACH_DEF) --rst $(SPARE_REACH_WORK)/near.rst --threshold 5 --require-control \
	  > $(SPARE_REACH_WORK)/near.txt 2>&1; then \
	  echo "spare_reach passed control registers beyond a 5 um reach"; exit 1; fi
	grep "^FAIL  control registers of .* units beyond 5 um" $(SPARE_REACH_WORK)/near.txt
	@echo "spare-reach-fails: every broken input failed"
