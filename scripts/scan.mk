# Scan shift simulation through every chain
#   make scan-shift BLOCK=phmm_tile|phmm_top [SCAN_SHIFT_STAGE=place] [SCAN_SHIFT_TILE_STAGE=final]
#   make scan-shift-bad [SCAN_SHIFT_BAD_CASES="tile_open ..."]

.PHONY: scan-shift scan-shift-bad scan-shift-bad-case

SCAN_SHIFT_STAGE ?= final
SCAN_SHIFT_TILE_STAGE ?= $(SCAN_SHIFT_STAGE)
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SHIFT_TIMEOUT ?= 900
SCAN_SHIFT_SEED ?= 1

scan_shift_stage = $(if $(filter phmm_tile,$(1)),$(SCAN_SHIFT_TILE_STAGE),$(SCAN_SHIFT_STAGE))
scan_shift_netlist = $(BUILD)/$(1)/$(call scan_shift_stage,$(1)).v
# The clock tree stage reorders the chains and keeps the placed order beside
# the placed layout, so a stage's own record goes first.
scan_shift_record = $(firstword $(wildcard $(BUILD)/$(1)/$(call scan_shift_stage,$(1)).scan_chains.tsv) \
  $(BUILD)/$(1)/scan_chains.tsv)

# The top's chains run through the tiles' chains, so the top is simulated with
# the tile's netlist and checked against both records.
SCAN_SHIFT_ARGS_phmm_tile = --block phmm_tile --record $(call scan_shift_record,phmm_tile) \
  --sdc constraints/phmm_tile.shift.sdc
SCAN_SHIFT_ARGS_phmm_top = --block phmm_top --record $(call scan_shift_record,phmm_top) \
  --sdc constraints/phmm_top.shift.sdc \
  --tile-netlist $(call scan_shift_netlist,phmm_tile) --tile-record $(call scan_shift_record,phmm_tile) \
  $(foreach model,$(wildcard rtl/macro_models/*.sv),--macro-model $(model))

SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SIM_COMMAND)" \
  --sim-options "$(SCAN_SIM_OPTIONS)" --seed $(SCAN_SHIFT_SEED)

scan-shift scan-shift-bad-case: SIM_TIMEOUT = $(SCAN_SHIFT_TIMEOUT)

scan-shift:
	$(SCAN_SHIFT) $(SCAN_SHIFT_ARGS_$(BLOCK)) --netlist $(call scan_shift_netlist,$(BLOCK)) \
	  --out $(SCAN_SHIFT_DIR)/$(BLOCK)

# bad cases: level, then the fault
SCAN_SHIFT_BAD_CASES ?= tile_open tile_skip tile_swap top_swap
SCAN_SHIFT_BAD_tile_open = phmm_tile --fault open --chain 2
SCAN_SHIFT_BAD_tile_skip = phmm_tile --fault skip --chain 3
SCAN_SHIFT_BAD_tile_swap = phmm_tile --fault swap --chain 0 --other-chain 1
SCAN_SHIFT_BAD_top_swap = phmm_top --fault swap --chain 6 --other-chain 7

scan-shift-bad:
	@status=0; for case in $(SCAN_SHIFT_BAD_CASES); do \
	  $(MAKE) --no-print-directory scan-shift-bad-case SCAN_SHIFT_CASE=$$case || status=1; \
	done; exit $$status

# Each bad netlist must fail the check with exit 1, on exactly the chains that
# its fault breaks. Exit 2 (could not run) or a fail on other chains does not
# count.
SCAN_SHIFT_CASE_DIR = $(SCAN_SHIFT_DIR)/bad/$(SCAN_SHIFT_CASE)
SCAN_SHIFT_CASE_LEVEL = $(firstword $(SCAN_SHIFT_BAD_$(SCAN_SHIFT_CASE)))
SCAN_SHIFT_CASE_FAULT = $(wordlist 2,$(words $(SCAN_SHIFT_BAD_$(SCAN_SHIFT_CASE))),$(SCAN_SHIFT_BAD_$(SCAN_SHIFT_CASE)))

scan-shift-bad-case:
	@test -n "$(SCAN_SHIFT_CASE_LEVEL)" || { echo "no bad case '$(SCAN_SHIFT_CASE)'"; exit 1; }
	@rm -rf $(SCAN_SHIFT_CASE_DIR) && mkdir -p $(SCAN_SHIFT_CASE_DIR)
	@python3 tests/scan_shift/make_bad_netlist.py --netlist $(call scan_shift_netlist,$(SCAN_SHIFT_CASE_LEVEL)) \
	  --record $(BUILD)/$(SCAN_SHIFT_CASE_LEVEL)/scan_chains.tsv $(SCAN_SHIFT_CASE_FAULT) \
	  --out $(SCAN_SHIFT_CASE_DIR)/$(SCAN_SHIFT_CASE_LEVEL).v --affected $(SCAN_SHIFT_CASE_DIR)/affected
	@status=0; $(SCAN_SHIFT) $(SCAN_SHIFT_ARGS_$(SCAN_SHIFT_CASE_LEVEL)) --netlist $(SCAN_SHIFT_CASE_DIR)/$(SCAN_SHIFT_CASE_LEVEL).v \
	  --out $(SCAN_SHIFT_CASE_DIR) > $(SCAN_SHIFT_CASE_DIR)/check.log 2>&1 || status=$$?; \
	  grep -h "FAIL\|cannot run" $(SCAN_SHIFT_CASE_DIR)/check.log; \
	  expected=$$(cat $(SCAN_SHIFT_CASE_DIR)/affected); \
	  failing=$$(awk -F'\t' '$$NF == "fail" {print $$1}' $(SCAN_SHIFT_CASE_DIR)/result.tsv 2>/dev/null | xargs); \
	  if [ $$status -eq 1 ] && [ "$$failing" = "$$expected" ]; then \
	    echo "scan_shift failed the $(SCAN_SHIFT_CASE) case on chains $$failing, as it must"; \
	  else \
	    echo "scan_shift ended with $$status on the $(SCAN_SHIFT_CASE) case, failing chains '$$failing'," \
	      "where it must fail with 1 on chains $$expected"; \
	    exit 1; \
	  fi
