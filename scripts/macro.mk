# Spacing markers inside the SRAMs' own abstracts
#   make macro-pin-spacing macro-pin-spacing-bad
# Both read the whole sign-off's drc markers of the top.

.PHONY: macro-pin-spacing macro-pin-spacing-bad

MACRO_CHECK_DIR = $(BUILD)/macro_pin_spacing
TOP_DRC_MARKERS = $(BUILD)/signoff/phmm_top/drc/violations.txt
MACRO_PIN_SPACING = python3 scripts/macro_pin_spacing.py \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --def $(BUILD)/phmm_top/final.def

macro-pin-spacing:
	$(MACRO_PIN_SPACING) --violations $(TOP_DRC_MARKERS)

macro-pin-spacing-bad:
	@mkdir -p $(MACRO_CHECK_DIR)
	@python3 tests/macro_pin_spacing/make_bad.py $(TOP_DRC_MARKERS) $(MACRO_CHECK_DIR)/bad_violations.txt
	@$(MACRO_PIN_SPACING) --violations $(MACRO_CHECK_DIR)/bad_violations.txt > $(MACRO_CHECK_DIR)/bad.log 2>&1; \
	  status=$$?; cat $(MACRO_CHECK_DIR)/bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^macro_pin_spacing: FAIL: 1 of .* markers lie outside" $(MACRO_CHECK_DIR)/bad.log; then \
	    echo "macro_pin_spacing failed the bad case, as it must"; \
	  else echo "macro_pin_spacing ended with $$status on the bad case, where it must fail on the moved marker"; exit 1; fi
