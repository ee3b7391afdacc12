BUILD ?= build

# openroad threads: twelve for detailed routing, four elsewhere
BACKEND_THREADS := 4
DETAILED_ROUTE_THREADS := 12
BACKEND_OPENROAD := openroad -exit -no_init
BACKEND_DIR := $(BUILD)/tph
BACKEND_WORK := $(BUILD)/backend_work
BACKEND_MODES := func capture shift
BACKEND_CORNERS := ss ff
comma := ,

# setup at ss, hold at ff
BACKEND_LIBS := $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib \
  %_FF_nldm_211120.lib %_FF_nldm_220122.lib %_FF_nldm_220123.lib,$(RUNTIME_LIBS)) \
  $(patsubst %,$(LIB_DIR)/%.lib,$(MACRO_LIBS))
BACKEND_SDC := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/ports.tcl

CTS_INPUTS := $(BACKEND_DIR)/3_spares.odb flow/setup.tcl flow/cts.tcl flow/eco_skew.tcl $(BACKEND_SDC) $(BACKEND_LIBS)
GLOBAL_ROUTE_INPUTS := $(BACKEND_DIR)/4_cts.odb flow/setup.tcl flow/route.tcl $(BACKEND_SDC) $(BACKEND_LIBS)
DETAILED_ROUTE_INPUTS := $(BACKEND_DIR)/5_1_grt.odb flow/route.tcl
FINISH_INPUTS := $(BACKEND_DIR)/5_fix.odb flow/setup.tcl flow/extract.tcl flow/finish.tcl $(BACKEND_LIBS)
GDS_INPUTS := $(BACKEND_DIR)/6_final.def flow/gds.py

BACKEND_TIMING = $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_CORNERS), \
  $(BACKEND_DIR)/reports/$(1)_timing_$(mode)_$(corner).txt))

.PHONY: cts route finish gds backend

cts: $(BACKEND_DIR)/4_cts.odb $(call BACKEND_TIMING,cts)

route: $(BACKEND_DIR)/5_route.odb

finish: $(BACKEND_DIR)/6_final.odb $(call BACKEND_TIMING,final)

gds: $(BACKEND_DIR)/6_final.gds

backend: cts route finish gds

# stages redone when the content of an input changes
$(BACKEND_DIR)/4_cts.sha256: FORCE $(CTS_INPUTS)
	@sha256sum $(CTS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/5_1_grt.sha256: FORCE $(GLOBAL_ROUTE_INPUTS)
	@sha256sum $(GLOBAL_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/5_route.sha256: FORCE $(DETAILED_ROUTE_INPUTS)
	@{ sha256sum $(DETAILED_ROUTE_INPUTS); echo "DETAILED_ROUTE_THREADS=$(DETAILED_ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/6_final.sha256: FORCE $(FINISH_INPUTS)
	@sha256sum $(FINISH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/6_final.gds.sha256: FORCE $(GDS_INPUTS)
	@sha256sum $(GDS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock tree, its edits (shift phase counter, port registers, enable nets),
# then repair in sessions of one mode: setup at ss, hold at ss and
# ff together in func and capture, the divided clock's hold at ff alone, hold
# in shift at each corner, and setup at ss again
CTS_REPAIRS := setup,func,ss,4_1_edits,4_2_setup hold,func,ss+ff,4_2_setup,4_3_hold_func \
  hold,func,ff,4_3_hold_func,4_4_hold_axi hold,capture,ss+ff,4_4_hold_axi,4_5_hold_capture \
  hold,shift,ff,4_5_hold_capture,4_6_hold_shift hold,shift,ss,4_6_hold_shift,4_7_hold_shift_ss \
  recover,func,ss,4_7_hold_shift_ss,4_cts

$(BACKEND_DIR)/4_cts.odb: $(BACKEND_DIR)/4_cts.sha256
	@mkdir -p $(BACKEND_DIR)/reports $(BACKEND_DIR)/logs
	rm -f $(BACKEND_DIR)/4_*.odb
	$(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/4_1_tree.log flow/cts.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	TREE_EDITS=1 $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/4_1_edits.log flow/cts.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	$(foreach step,$(CTS_REPAIRS),REPAIR="$(subst $(comma), ,$(step))" $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) \
	  -log $(BACKEND_DIR)/logs/4_repair_$(word 1,$(subst $(comma), ,$(step)))_$(word 2,$(subst $(comma), ,$(step)))_$(word 3,$(subst $(comma), ,$(step))).log \
	  flow/cts.tcl | { grep -E "^(Error|\[ERROR)" || true; } && ) true
	SUMMARY=1 $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/4_cts_summary.log flow/cts.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	test -s $@

$(BACKEND_DIR)/reports/cts_timing_%.txt: $(BACKEND_DIR)/4_cts.odb
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/4_cts_timing_$*.log \
	  flow/cts.tcl | { grep -E "^(Error|\[ERROR)" || true; }

# global route with repair, then detailed route
$(BACKEND_DIR)/5_1_grt.odb: $(BACKEND_DIR)/5_1_grt.sha256
	@mkdir -p $(BACKEND_DIR)/reports $(BACKEND_DIR)/logs
	rm -f $@ $(BACKEND_DIR)/5_1_grt_unrepaired.odb
	ROUTE_STEP=global $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/5_1_grt.log \
	  flow/route.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	test -s $@

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/5_route.sha256
	rm -f $@
	ROUTE_STEP=detailed $(BACKEND_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) -log $(BACKEND_DIR)/logs/5_2_route.log \
	  flow/route.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	test -s $@
	grep -qx "router_markers 0" $(BACKEND_DIR)/reports/5_route_summary.txt

# fill, final views, parasitics and picture
$(BACKEND_DIR)/6_final.odb: $(BACKEND_DIR)/6_final.sha256
	QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/6_final.log \
	  flow/finish.tcl | { grep -E "^(Error|\[ERROR)" || true; }

$(BACKEND_DIR)/6_final.def $(BACKEND_DIR)/6_final.v $(BACKEND_DIR)/6_final.spef: $(BACKEND_DIR)/6_final.odb

$(BACKEND_DIR)/reports/final_timing_%.txt: $(BACKEND_DIR)/6_final.odb
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(BACKEND_OPENROAD) -threads $(BACKEND_THREADS) -log $(BACKEND_DIR)/logs/6_final_timing_$*.log \
	  flow/finish.tcl | { grep -E "^(Error|\[ERROR)" || true; }

# stream out with the platform's layer map
$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.gds.sha256
	klayout -zz -rd design_name=tph -rd in_def=$(BACKEND_DIR)/6_final.def -rd out_file=$(BACKEND_DIR)/6_final_part.gds \
	  -r flow/gds.py 2>&1 | tee $(BACKEND_DIR)/logs/6_gds.log
	mv $(BACKEND_DIR)/6_final_part.gds $@

.PHONY: FORCE
FORCE:
