# Workload power of both levels by kind of cell, from each level's sign-off run
#   make power-breakdown [SIGNOFF_DIR=build/signoff]

.PHONY: power-breakdown

SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_BREAKDOWN_DIR = $(BUILD)/power_breakdown

# Each level is written to a file of its own, and make fails on the first
# level that cannot be read.
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@for level in phmm_tile phmm_top; do \
	  python3 scripts/power_breakdown.py --level $$level \
	    --power $(SIGNOFF_DIR)/$$level/power/instances.tsv --def $(SIGNOFF_DIR)/$$level/layout/final.def \
	    > $(POWER_BREAKDOWN_DIR)/$$level.txt; status=$$?; cat $(POWER_BREAKDOWN_DIR)/$$level.txt; \
	  if [ $$status -ne 0 ]; then echo "power-breakdown: $$level failed"; exit 1; fi; echo; \
	done
