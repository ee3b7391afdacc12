BUILD ?= build

# further draws of sign-off's DRC, and the windows that the draws judged together
DRC_SEEDS ?= 11 12 13 14
DRC_DRAW_JOBS ?= 2
DRC_RUNS ?= $(wildcard $(BUILD)/signoff/whole $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed)))
DRC_WINDOWS := $(RELEASE_DIR)/reports/drc_windows.txt
DRC_WINDOWS_WORK := $(BUILD)/drc_windows_work
DRC_WINDOWS_SCRIPT := $(PYTHON_EXE) flow/drc_windows.py $(RELEASE_DIR)/6_final.def

.PHONY: drc-draws drc-draws-until drc-windows drc-windows-fails

# each draw in a folder of its own, since a run empties its folder
drc-draws:
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_DRAW_JOBS) --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.txt 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/drc_seed$$seed.txt; \
	done; exit $$status

drc-windows:
	@mkdir -p $(dir $(DRC_WINDOWS))
	$(DRC_WINDOWS_SCRIPT) $(DRC_RUNS) --out $(DRC_WINDOWS) --map $(DRC_WINDOWS:.txt=_map.txt) \
	  | tee $(DRC_WINDOWS:.txt=_summary.txt)

# draws from DRC_FIRST_SEED on, DRC_DRAW_PARALLEL at once, each counted in
# seed order against the whole run and the draws before it, until DRC_QUIET
# draws in a row add no window; at most DRC_MAX_DRAWS, and none started after
# DRC_UNTIL_MINUTES (0: no limit). A draw of this GDS that passed is used
# again, so the loop goes on where an earlier one stopped. A failed draw or
# count, or either limit, ends it with exit 1.
DRC_FIRST_SEED ?= 11
DRC_QUIET ?= 5
DRC_MAX_DRAWS ?= 40
DRC_DRAW_PARALLEL ?= 1
DRC_UNTIL_MINUTES ?= 0
DRC_UNTIL_LOG := $(RELEASE_DIR)/reports/drc_draws_until.txt
DRC_WINDOWS_CACHE := $(BUILD)/drc_windows_cache

drc-draws-until:
	@mkdir -p $(dir $(DRC_UNTIL_LOG))
	$(PYTHON_EXE) flow/drc_draws_until.py --config $(SIGNOFF_CONFIG) --gds $(RELEASE_DIR)/6_final.gds \
	  --whole $(BUILD)/signoff/whole --draws $(BUILD)/signoff \
	  --first-seed $(DRC_FIRST_SEED) --quiet $(DRC_QUIET) --max-draws $(DRC_MAX_DRAWS) \
	  --parallel $(DRC_DRAW_PARALLEL) --jobs $(DRC_DRAW_JOBS) --minutes $(DRC_UNTIL_MINUTES) \
	  --count "$(DRC_WINDOWS_SCRIPT) --out $(DRC_WINDOWS) --map $(DRC_WINDOWS:.txt=_map.txt) --cache $(DRC_WINDOWS_CACHE)" \
	  --summary $(DRC_WINDOWS:.txt=_summary.txt) --log $(DRC_UNTIL_LOG)

# the count must fail on a draw without window files and on a window file
# that falls in no single window
drc-windows-fails:
	rm -rf $(DRC_WINDOWS_WORK)
	mkdir -p $(DRC_WINDOWS_WORK)/empty/drc $(DRC_WINDOWS_WORK)/spread/drc
	if $(DRC_WINDOWS_SCRIPT) $(DRC_WINDOWS_WORK)/empty --out $(DRC_WINDOWS_WORK)/empty.txt \
	  > $(DRC_WINDOWS_WORK)/empty.log 2>&1; then echo "drc_windows passed a draw without windows"; exit 1; fi
	grep "^FAIL  no window files" $(DRC_WINDOWS_WORK)/empty.log
	$(PYTHON_EXE) -c "import klayout.db as db, sys; \
	  layout = db.Layout(); layout.dbu = 0.001; cell = layout.create_cell('tph'); layer = layout.layer(19, 0); \
	  [cell.shapes(layer).insert(db.DBox(x, y, x + 0.1, y + 0.1)) for x in (5.0, 55.0, 105.0) for y in (5.0, 55.0)]; \
	  layout.write(sys.argv[1])" $(DRC_WINDOWS_WORK)/spread/drc/window0.gds
	if $(DRC_WINDOWS_SCRIPT) $(DRC_WINDOWS_WORK)/spread --out $(DRC_WINDOWS_WORK)/spread.txt \
	  > $(DRC_WINDOWS_WORK)/spread.log 2>&1; then echo "drc_windows passed a file spread over windows"; exit 1; fi
	grep "^FAIL  .*window0.gds does not fall clearly in one window" $(DRC_WINDOWS_WORK)/spread.log
	# a failed placement is not cached, and a cache entry that does not fit its draw fails
	for pass in 1 2; do \
	  if $(DRC_WINDOWS_SCRIPT) $(DRC_WINDOWS_WORK)/spread --out $(DRC_WINDOWS_WORK)/spread.txt --cache $(DRC_WINDOWS_WORK)/cache \
	    > $(DRC_WINDOWS_WORK)/spread_cached$$pass.log 2>&1; then echo "drc_windows passed a cached spread file"; exit 1; fi; \
	  grep -q "^FAIL  .*window0.gds does not fall clearly in one window" $(DRC_WINDOWS_WORK)/spread_cached$$pass.log; \
	done
	test ! -d $(DRC_WINDOWS_WORK)/cache || test -z "$$(ls $(DRC_WINDOWS_WORK)/cache)"
	mkdir -p $(DRC_WINDOWS_WORK)/cache
	key=$$($(PYTHON_EXE) -c "import hashlib, sys; print(hashlib.sha256(b'window0.gds\0' + open(sys.argv[1], 'rb').read()).hexdigest())" \
	  $(DRC_WINDOWS_WORK)/spread/drc/window0.gds); printf '1 1\n2 2\n' > $(DRC_WINDOWS_WORK)/cache/$$key.txt
	if $(DRC_WINDOWS_SCRIPT) $(DRC_WINDOWS_WORK)/spread --out $(DRC_WINDOWS_WORK)/spread.txt --cache $(DRC_WINDOWS_WORK)/cache \
	  > $(DRC_WINDOWS_WORK)/cache_bad.log 2>&1; then echo "drc_windows passed a cache entry of two windows for one file"; exit 1; fi
	grep "^FAIL  cache .* holds 2 placements for 1 files" $(DRC_WINDOWS_WORK)/cache_bad.log
	# a DEF without placed cells fails the count of what the never-judged windows hold
	mkdir -p $(DRC_WINDOWS_WORK)/one/drc
	$(PYTHON_EXE) -c "import klayout.db as db, sys; \
	  layout = db.Layout(); layout.dbu = 0.001; cell = layout.create_cell('tph'); layer = layout.layer(19, 0); \
	  [cell.shapes(layer).insert(db.DBox(x, y, x + 0.1, y + 0.1)) for x in (3.0, 5.0, 7.0) for y in (3.0, 5.0, 7.0)]; \
	  layout.write(sys.argv[1])" $(DRC_WINDOWS_WORK)/one/drc/window0.gds
	$(DRC_WINDOWS_SCRIPT) $(DRC_WINDOWS_WORK)/one --out $(DRC_WINDOWS_WORK)/one.txt > $(DRC_WINDOWS_WORK)/one.log 2>&1 \
	  || { cat $(DRC_WINDOWS_WORK)/one.log; echo "drc_windows failed a window file in window (0, 0)"; exit 1; }
	grep "^windows judged 1 of" $(DRC_WINDOWS_WORK)/one.log
	grep -E "^(UNITS|DIEAREA)" $(RELEASE_DIR)/6_final.def > $(DRC_WINDOWS_WORK)/no_cells.def
	if $(PYTHON_EXE) flow/drc_windows.py $(DRC_WINDOWS_WORK)/no_cells.def $(DRC_WINDOWS_WORK)/one --out $(DRC_WINDOWS_WORK)/no_cells.txt \
	  > $(DRC_WINDOWS_WORK)/no_cells.log 2>&1; then echo "drc_windows passed a DEF without placed cells"; exit 1; fi
	grep "^FAIL  no placed cells in the COMPONENTS" $(DRC_WINDOWS_WORK)/no_cells.log
	# the loop of draws fails without the whole run's drc folder
	if $(PYTHON_EXE) flow/drc_draws_until.py --config $(SIGNOFF_CONFIG) --gds $(DRC_WINDOWS_WORK)/spread/drc/window0.gds \
	  --whole $(DRC_WINDOWS_WORK)/empty_run --draws $(DRC_WINDOWS_WORK) --first-seed 1 --quiet 5 --max-draws 1 \
	  --parallel 1 --jobs 1 --minutes 0 --count "true" --summary $(DRC_WINDOWS_WORK)/until_summary.txt \
	  --log $(DRC_WINDOWS_WORK)/until.log > $(DRC_WINDOWS_WORK)/until_out.log 2>&1; then \
	  echo "drc-draws-until passed without the whole run"; exit 1; fi
	grep "^drc-draws-until: FAIL no drc folder" $(DRC_WINDOWS_WORK)/until.log
	@echo "drc-windows-fails: every bad input failed"
