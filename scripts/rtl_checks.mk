# Four-state reset check, stall latency and reset sweep, each also on a copy of
# the RTL with a planted fault, which it must fail
#   make reset-xcheck-bad stall-latency-bad reset-sweep reset-sweep-bad

.PHONY: reset-xcheck-bad stall-latency-bad reset-sweep reset-sweep-bad

RTL_BAD_DIR = $(BUILD)/own_checks/bad

# $(1) script, $(2) patch, $(3) start of the failure line that the fault must give
define rtl_check_bad
	@rm -rf $(RTL_BAD_DIR)/$(1) && mkdir -p $(RTL_BAD_DIR)/$(1)
	@cp -r rtl $(RTL_BAD_DIR)/$(1)/rtl
	@patch -s -p1 -d $(RTL_BAD_DIR)/$(1) < $(2)
	@OWN_CHECK_OUT=$(RTL_BAD_DIR)/$(1)/run scripts/$(1).sh $(RTL_BAD_DIR)/$(1)/rtl \
	  > $(RTL_BAD_DIR)/$(1)/check.log 2>&1; status=$$?; tail -5 $(RTL_BAD_DIR)/$(1)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^$(1): FAIL: $(3)" $(RTL_BAD_DIR)/$(1)/check.log; then \
	    echo "$(1) failed the planted fault ($(2)), as it must"; \
	  else echo "$(1) ended with $$status on the planted fault ($(2)), where it must fail with '$(3)'"; exit 1; fi
endef

reset-xcheck-bad:
	$(call rtl_check_bad,reset_xcheck,tests/reset_xcheck/drop_score_valid_reset.patch,see the lines above)

stall-latency-bad:
	$(call rtl_check_bad,stall_latency,tests/stall_latency/one_spine_stage.patch,latency)

reset-sweep:
	scripts/reset_sweep.sh

# The planted fault needs only the runs of its own list.
reset-sweep-bad: export RESET_SWEEP_RUNS = tests/reset_sweep/bad_runs.txt
reset-sweep-bad:
	$(call rtl_check_bad,reset_sweep,tests/reset_sweep/apb_reset_request.patch,[0-9]* of [0-9]* runs failed)
