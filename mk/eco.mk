# threshold swaps on the routed database: extraction in a session of its own,
# then a functional round (setup at ss, slew, port-register skew, hold at ff)
# and a shift round (hold at ff), each keeping every wire; then the nets over
# the slew limit or within 30 ps of it are split by place with buffers, and
# routed again
ECO_THREADS := 4

ECO_INPUTS := $(BACKEND_DIR)/5_route.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl $(BACKEND_SDC) $(BACKEND_LIBS)

.PHONY: eco
eco: $(BACKEND_DIR)/5_eco.odb

$(BACKEND_DIR)/5_eco.sha256: FORCE $(ECO_INPUTS)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/5_eco.odb: $(BACKEND_DIR)/5_eco.sha256
	rm -f $(BACKEND_DIR)/5_eco.spef $(BACKEND_DIR)/5_eco_func.odb $(BACKEND_DIR)/5_eco_shift.odb $@
	ECO_STEP=extract $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_eco_extract.log \
	  flow/eco.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	ECO_STEP=swap ECO_MODE=func ECO_INPUT=5_route ECO_OUTPUT=5_eco_func \
	  $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_eco_func.log flow/eco.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	ECO_STEP=swap ECO_MODE=shift ECO_INPUT=5_eco_func ECO_OUTPUT=5_eco_shift \
	  $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_eco_shift.log flow/eco.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	ECO_STEP=repair $(BACKEND_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) -log $(BACKEND_DIR)/logs/5_eco_repair.log \
	  flow/eco.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	ECO_STEP=clean $(BACKEND_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) -log $(BACKEND_DIR)/logs/5_eco_clean.log \
	  flow/eco.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	test -s $(BACKEND_DIR)/5_eco_func.odb && test -s $(BACKEND_DIR)/5_eco_shift.odb && test -s $@
	grep -qx "router_markers 0" $(BACKEND_DIR)/reports/5_eco_clean.txt

# last fixes on the repaired layout (flow/eco_fix.tcl): extraction in a
# session of its own, faster thresholds above clock pins near the clock slew
# limit (tt), slower thresholds above the earliest port registers (ss),
# slower thresholds on hold paths at ff in func and in shift,
# then repeaters on nets near the data slew limit and the route of the nets
# that they touch
FIX_INPUTS := $(BACKEND_DIR)/5_eco.odb flow/setup.tcl flow/extract.tcl flow/eco_fix.tcl flow/eco_skew.tcl $(BACKEND_SDC) \
  $(BACKEND_LIBS) $(filter %_TT_nldm_211120.lib %_TT_nldm_220122.lib %_TT_nldm_220123.lib,$(RUNTIME_LIBS))

.PHONY: eco-fix
eco-fix: $(BACKEND_DIR)/5_fix.odb

$(BACKEND_DIR)/5_fix.sha256: FORCE $(FIX_INPUTS)
	@{ sha256sum $(FIX_INPUTS); echo "DETAILED_ROUTE_THREADS=$(DETAILED_ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/5_fix.odb: $(BACKEND_DIR)/5_fix.sha256
	rm -f $(BACKEND_DIR)/5_fix.spef $(BACKEND_DIR)/5_fix_clock.odb $(BACKEND_DIR)/5_fix_window.odb $(BACKEND_DIR)/5_fix_func.odb \
	  $(BACKEND_DIR)/5_fix_shift.odb $(BACKEND_DIR)/reports/5_fix_drc.rpt $@
	FIX_STEP=extract $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_fix_extract.log \
	  flow/eco_fix.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	FIX_STEP=clock $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_fix_clock.log \
	  flow/eco_fix.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	FIX_STEP=window $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_fix_window.log \
	  flow/eco_fix.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	FIX_STEP=hold FIX_MODE=func FIX_INPUT=5_fix_window FIX_OUTPUT=5_fix_func \
	  $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_fix_func.log flow/eco_fix.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	FIX_STEP=hold FIX_MODE=shift FIX_INPUT=5_fix_func FIX_OUTPUT=5_fix_shift \
	  $(BACKEND_OPENROAD) -threads $(ECO_THREADS) -log $(BACKEND_DIR)/logs/5_fix_shift.log flow/eco_fix.tcl \
	  | { grep -E "^(Error|\[ERROR)" || true; }
	FIX_STEP=route $(BACKEND_OPENROAD) -threads $(DETAILED_ROUTE_THREADS) \
	  -log $(BACKEND_DIR)/logs/5_fix_route.log flow/eco_fix.tcl | { grep -E "^(Error|\[ERROR)" || true; }
	test -s $(BACKEND_DIR)/5_fix_clock.odb && test -s $(BACKEND_DIR)/5_fix_window.odb && test -s $(BACKEND_DIR)/5_fix_func.odb \
	  && test -s $(BACKEND_DIR)/5_fix_shift.odb && test -s $@
	grep -qx "router_markers 0" $(BACKEND_DIR)/reports/5_fix_route.txt
