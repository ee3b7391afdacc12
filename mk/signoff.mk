SIGNOFF_JOBS ?= $(THREADS)

.PHONY: bench mutants coverage early ci signoff-whole signoff

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

early: $(BUILD)/tph/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/tph/3_place.odb --out $(BUILD)/signoff/early

# SIGNOFF_RECORD=--record renews runs/signoff.csv, outside CI
SIGNOFF_RECORD ?=

# the whole run compares the committed views with those just built
signoff-whole: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/whole

ci:
	bash scripts/ci_checks.sh

# The whole run and every check of the project's own, each run even when an
# earlier one fails, so that one pass shows every miss. The own checks run two
# at a time beside the whole run; each has its own work folder.
SIGNOFF_STEPS := signoff-whole check-power-sources check-final check-final-fails ir-shift ir-peak ir-fails \
  shift-sim shift-sim-negative xcheck-sim xcheck-sim-negative bench-window bench-idle-fails \
  formal-mutant formal-mutant-fails formal-axi-hold formal-axi-hold-fails \
  formal-inflight-east formal-inflight-east-fails formal-counters formal-counters-fails views-check views-check-fails spare-reach spare-reach-fails \
  sampling-sim sampling-sim-fails reset-gate-sim reset-gate-sim-fails reset-gate-sim-layout reset-gate-sim-layout-fails \
  handshake-sim handshake-sim-fails
SIGNOFF_LANES ?= 3

# the IR maps come from the reports of ir-shift and ir-peak, the power
# breakdown from the whole run's power table, the DRC window count from its draw and the
# setup path groups from the final layout
signoff: $(RELEASE_DIR)/6_final.gds
	status=0; $(MAKE) -k -j $(SIGNOFF_LANES) $(SIGNOFF_STEPS) || status=$$?; \
	  $(MAKE) -k ir-maps power-breakdown power-breakdown-fails drc-windows drc-windows-fails path-groups path-groups-fails \
	  || status=1; exit $$status
