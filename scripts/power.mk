# Stall-held power and SLVT share of both levels
#   make stall-power slvt-share [POWER_STAGE=place]
#   make stall-power-bad slvt-share-bad

.PHONY: stall-power stall-power-bad slvt-share slvt-share-bad

# final netlists; place is for development before the layout is finished
POWER_STAGE ?= final
POWER_DIR = $(BUILD)/power
POWER_ENV = POWER_STAGE=$(POWER_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS)
power_netlist = $(BUILD)/$(1)/$(POWER_STAGE).v

stall-power:
	$(POWER_ENV) scripts/stall_power.sh --out $(POWER_DIR)/stall

slvt-share:
	python3 scripts/slvt_share.py --tile $(call power_netlist,phmm_tile) --top $(call power_netlist,phmm_top)

# bad cases
# Each check must fail its bad case with exit 1 and on its limit: a run that
# passes, cannot run or fails for another reason does not count.
stall-power-bad:
	@$(POWER_ENV) scripts/stall_power.sh --activity-only --out $(POWER_DIR)/stall
	@python3 tests/stall_power/make_bad.py $(POWER_DIR)/stall/activity $(POWER_DIR)/stall_bad/activity
	@$(POWER_ENV) scripts/stall_power.sh --activity $(POWER_DIR)/stall_bad/activity --out $(POWER_DIR)/stall_bad \
	  > $(POWER_DIR)/stall_bad/check.log 2>&1; status=$$?; cat $(POWER_DIR)/stall_bad/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^stall_power: FAIL: stall-held power is .* above the limit" \
	    $(POWER_DIR)/stall_bad/check.log; then \
	    echo "stall_power failed the bad case on its limit, as it must"; \
	  else echo "stall_power ended with $$status on the bad case, where it must fail on its limit with 1"; exit 1; fi

slvt-share-bad:
	@python3 tests/slvt_share/make_bad.py $(call power_netlist,phmm_tile) $(POWER_DIR)/slvt_bad/phmm_tile.v
	@python3 scripts/slvt_share.py --tile $(POWER_DIR)/slvt_bad/phmm_tile.v --top $(call power_netlist,phmm_top) \
	  > $(POWER_DIR)/slvt_bad/check.log 2>&1; status=$$?; cat $(POWER_DIR)/slvt_bad/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^slvt_share: FAIL: SLVT share above" $(POWER_DIR)/slvt_bad/check.log; then \
	    echo "slvt_share failed the bad case on its limit, as it must"; \
	  else echo "slvt_share ended with $$status on the bad case, where it must fail on its limit with 1"; exit 1; fi
