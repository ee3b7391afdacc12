BUILD ?= build

# standard-cell power by unit and cell class, from the table of a sign-off run's power check
POWER_RUN ?= $(BUILD)/signoff/whole
POWER_DB ?= $(RELEASE_DIR)/6_final.odb
POWER_TABLE := $(RELEASE_DIR)/reports/power_breakdown.tsv
POWER_WORK := $(BUILD)/power_work
POWER_BREAKDOWN := openroad -exit -no_init -threads 1 -python flow/power_breakdown.py

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	@mkdir -p $(dir $(POWER_TABLE))
	$(POWER_BREAKDOWN) $(POWER_DB) --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --out $(POWER_TABLE) 2>&1 | tee $(POWER_TABLE:.tsv=.txt) | grep -v "^\[INFO"

# the script must fail on a table with a line cut short, with an instance
# that the layout lacks, with a row missing, and on a report without figures
power-breakdown-fails:
	@mkdir -p $(POWER_WORK)
	awk 'NR == 100 { sub(/\t[^\t]*$$/, "") } { print }' $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/short_line.tsv
	awk 'NR == 100 { sub(/^[^\t]*/, "no_such_cell") } { print }' $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/renamed.tsv
	awk 'NR != 100' $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/dropped.tsv
	echo '{"figures": {}}' > $(POWER_WORK)/no_figures.json
	for fault in short_line renamed dropped; do \
	  if $(POWER_BREAKDOWN) $(POWER_DB) --instances $(POWER_WORK)/$$fault.tsv --report $(POWER_RUN)/report.json \
	    --out $(POWER_WORK)/$$fault.out.tsv > $(POWER_WORK)/$$fault.txt 2>&1; then \
	    echo "power_breakdown passed the table with $$fault"; exit 1; fi; \
	done
	if $(POWER_BREAKDOWN) $(POWER_DB) --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_WORK)/no_figures.json \
	  --out $(POWER_WORK)/no_figures.out.tsv > $(POWER_WORK)/no_figures.txt 2>&1; then \
	  echo "power_breakdown passed a report without figures"; exit 1; fi
	grep "^FAIL  .* line 100 not parsed" $(POWER_WORK)/short_line.txt
	grep "^FAIL  1 instances of the table are not in" $(POWER_WORK)/renamed.txt
	grep "^FAIL  1 instances of .* are not in the table" $(POWER_WORK)/dropped.txt
	grep "^FAIL  report .* lacks the figures" $(POWER_WORK)/no_figures.txt
	@echo "power-breakdown-fails: every broken input failed"
