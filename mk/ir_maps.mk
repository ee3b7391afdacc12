BUILD ?= build

# IR-drop maps of both rails in each mode, from the reports of make ir-shift and ir-peak
IR_REPORTS ?= $(RELEASE_DIR)/reports
IR_MAP_DEF ?= $(RELEASE_DIR)/6_final.def
IR_MAP_BUMPS ?= $(BUILD)/tph/reports/bumps.toml

# Qt draws the text, so klayout runs with its GUI classes on the offscreen platform.
IR_MAP_KLAYOUT := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx

.PHONY: ir-maps

# The layout and the reports are not prerequisites, so that a map never starts the
# flow. The script refuses a layout newer than the report or another database.
ir-maps:
	for mode in peak shift; do \
	  $(IR_MAP_KLAYOUT) -rd mode=$$mode -rd report_dir=$(IR_REPORTS) -rd def_file=$(IR_MAP_DEF) \
	    -rd bump_file=$(IR_MAP_BUMPS) -r flow/ir_maps.py || exit 1; \
	done
