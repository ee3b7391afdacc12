SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 4
INFLIGHT_ENTRIES ?= 32
export THREADS INFLIGHT_ENTRIES

BUILD := build
RELEASE := 3.1
RELEASE_DIR := $(BUILD)/tph
SIGNOFF_CONFIG := signoff/tph.toml

-include mk/synth.mk
-include mk/pnr.mk
-include mk/backend.mk
-include mk/eco.mk
-include mk/dft.mk
-include mk/model.mk
-include mk/signoff.mk
-include mk/final.mk
-include mk/ir.mk
-include mk/bench_checks.mk
-include mk/ir_maps.mk
-include mk/formal.mk
-include mk/views.mk
-include mk/spare_reach.mk
-include mk/sampling.mk
-include mk/reset_gate.mk
-include mk/handshake.mk
-include mk/power.mk
-include mk/drc_windows.mk
-include mk/paths.mk

.PHONY: help
help:
	@echo "make bench        testbench on the RTL through signoff (lock, design, bench)"
	@echo "make mutants      mutant runs of the testbench through signoff"
	@echo "make model        protocol models (rumur), outside CI"
	@echo "make synth        Yosys synthesis of the RTL to $(BUILD)/tph/1_synth.v"
	@echo "make floorplan    floorplan, pins, macros, keep-out, taps and grid"
	@echo "make place        scan swap, global placement, stitching, repair"
	@echo "make spares       spare-cell clusters placed and fixed, with their picture"
	@echo "make check-placed floorplan and scan targets on the placed design"
	@echo "make early        signoff --early on the placed database"
	@echo "make cts, route, finish, gds   clock tree, routing, fill and GDS of release $(RELEASE)"
	@echo "make check-final  SLVT share, hold-buffer area, scan balance and utilization of the final layout"
	@echo "make spare-reach  distance from each unit's registers to the free spare clusters"
	@echo "make ir-shift, make ir-peak   static IR drop in shift and at 1.25 times the functional peak"
	@echo "make eco          repair of the routed database and routing again (not in the chain)"
	@echo "make power-breakdown   standard-cell power by unit and cell class, from the power check's table"
	@echo "make signoff      every stage to the release GDS, the whole sign-off run and the project's own checks"
	@echo "make ci           what CI runs"
