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

# draws from DRC_FIRST_SEED on, each counted against the whole run and the
# draws before it, until DRC_QUIET draws in a row add no window or
# DRC_MAX_DRAWS have run; a failed draw or count stops the loop
DRC_FIRST_SEED ?= 11
DRC_QUIET ?= 5
DRC_MAX_DRAWS ?= 40
DRC_UNTIL_LOG := $(RELEASE_DIR)/reports/drc_draws_until.txt

drc-draws-until:
	@mkdir -p $(dir $(DRC_UNTIL_LOG))
	test -d $(BUILD)/signoff/whole/drc
	runs="$(BUILD)/signoff/whole"; quiet=0; draws=0; seed=$(DRC_FIRST_SEED); : > $(DRC_UNTIL_LOG); \
	while [ $$quiet -lt $(DRC_QUIET) ] && [ $$draws -lt $(DRC_MAX_DRAWS) ]; do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_DRAW_JOBS) --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.txt 2>&1 || { tail -3 $(BUILD)/signoff/drc_seed$$seed.txt; exit 1; }; \
	  runs="$$runs $(BUILD)/signoff/drc_seed$$seed"; \
	  $(DRC_WINDOWS_SCRIPT) $$runs --out $(DRC_WINDOWS) --map $(DRC_WINDOWS:.txt=_map.txt) > $(DRC_WINDOWS:.txt=_summary.txt) \
	    || { tail -5 $(DRC_WINDOWS:.txt=_summary.txt); exit 1; }; \
	  new=$$(sed -n "s|^draw $(BUILD)/signoff/drc_seed$$seed: [0-9]* windows, \([0-9]*\) not judged before.*|\1|p" \
	    $(DRC_WINDOWS:.txt=_summary.txt)); \
	  test -n "$$new" || { echo "drc-draws-until: no count for seed $$seed"; exit 1; }; \
	  if [ $$new -eq 0 ]; then quiet=$$((quiet + 1)); else quiet=0; fi; \
	  echo "seed $$seed: $$(tail -1 $(BUILD)/signoff/drc_seed$$seed.txt); $$new new windows; $$quiet in a row without one" \
	    | tee -a $(DRC_UNTIL_LOG); \
	  seed=$$((seed + 1)); draws=$$((draws + 1)); \
	done; \
	grep -h "^windows" $(DRC_WINDOWS:.txt=_summary.txt) | tee -a $(DRC_UNTIL_LOG); \
	test $$quiet -ge $(DRC_QUIET) || { echo "drc-draws-until: $(DRC_MAX_DRAWS) draws without $(DRC_QUIET) quiet ones" | tee -a $(DRC_UNTIL_LOG); exit 1; }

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
	@echo "drc-windows-fails: both bad inputs failed"
