BUILD ?= build

# setup paths at ss grouped by start and end unit: the final layout with its
# extraction, or a placed or routed stage with the flow's estimates
PATH_STAGE ?= 6_final
PATH_MODE ?= func
PATH_WORK := $(BUILD)/paths_work
PATH_JSON := $(PATH_WORK)/$(PATH_STAGE)_$(PATH_MODE).json
PATH_REPORT := $(RELEASE_DIR)/reports/path_groups_$(PATH_STAGE)_$(PATH_MODE).txt

.PHONY: path-groups path-groups-fails

path-groups: $(RELEASE_DIR)/$(PATH_STAGE).odb
	@mkdir -p $(PATH_WORK) $(dir $(PATH_REPORT))
	PATH_STAGE=$(PATH_STAGE) PATH_MODE=$(PATH_MODE) PATH_SDC=constraints/$(PATH_MODE).sdc PATH_OUT=$(PATH_JSON) \
	  openroad -exit -no_init -threads 4 -log $(PATH_WORK)/$(PATH_STAGE)_$(PATH_MODE).log flow/path_groups.tcl > /dev/null
	python3 flow/path_groups.py $(PATH_JSON) --below 20 $(if $(filter 6_final,$(PATH_STAGE)),,$(if $(filter 3_place,$(PATH_STAGE)),--ideal)) \
	  | tee $(PATH_REPORT)

# the grouping must fail on a report without paths and on one that is not json
path-groups-fails:
	@mkdir -p $(PATH_WORK)
	echo '{"checks": []}' > $(PATH_WORK)/empty.json
	if python3 flow/path_groups.py $(PATH_WORK)/empty.json > $(PATH_WORK)/empty.log 2>&1; then \
	  echo "path_groups passed a report without paths"; exit 1; fi
	grep "^path_groups: no path in" $(PATH_WORK)/empty.log
	echo 'Startpoint: x' > $(PATH_WORK)/text.json
	if python3 flow/path_groups.py $(PATH_WORK)/text.json > $(PATH_WORK)/text.log 2>&1; then \
	  echo "path_groups passed a text report"; exit 1; fi
	grep "^path_groups: .* is not a path report" $(PATH_WORK)/text.log
	@echo "path-groups-fails: both bad inputs failed"
