# Flat timing and clock insertion of the top with its sixteen tiles, on the
# netlists and parasitics of the whole sign-off runs of both levels:
#   make flat-timing | clock-hierarchy | flat-timing-bad | clock-hierarchy-bad

STA ?= sta
HIER_TIMEOUT ?= 3600
HIER_THREADS = 2
# A flat session of the routed top and tiles peaks at 7.4 GiB. Each session
# is held below the 8 GB that a run may take on the shared build machine, so
# that a larger one stops and fails instead.
HIER_MEMORY_KB ?= 8300000

HIER_DIR = $(BUILD)/flat
HIER_SIGNOFF_DIR ?= $(BUILD)/signoff
HIER_TOP_NETLIST ?= $(HIER_SIGNOFF_DIR)/phmm_top/layout/final.v
HIER_TILE_NETLIST ?= $(HIER_SIGNOFF_DIR)/phmm_tile/layout/final.v
HIER_TOP_PARASITICS ?= $(HIER_SIGNOFF_DIR)/phmm_top/parasitics
HIER_TILE_PARASITICS ?= $(HIER_SIGNOFF_DIR)/phmm_tile/parasitics
HIER_SDC = constraints/phmm_top.func.sdc

FLAT_CORNERS = SS FF
CLOCK_CORNERS = SS TT FF

# One session: $(1) script, $(2) corner, $(3) run name, $(4) more settings.
# The layout's scan setting is cleared, because the sign-off mode holds
# scan_en and scan_mode at 0.
define hier_session
mkdir -p $(HIER_DIR)/logs $(HIER_DIR)/work/$(3) && \
( ulimit -v $(HIER_MEMORY_KB) && env -u PHMM_SCAN_FREE -u PHMM_TIMING_VIEWS \
  PLATFORM_DIR=$(PLATFORM_DIR) HIER_CORNER=$(2) HIER_SDC=$(HIER_SDC) \
  HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) \
  HIER_TOP_SPEF=$(HIER_TOP_PARASITICS)/$(2).spef HIER_TILE_SPEF=$(HIER_TILE_PARASITICS)/$(2).spef \
  HIER_REPORT=$(HIER_DIR)/$(3).rpt HIER_WORK=$(HIER_DIR)/work/$(3) $(4) \
  timeout $(HIER_TIMEOUT) $(STA) -threads $(HIER_THREADS) -no_init -no_splash -exit scripts/$(1).tcl \
  > $(HIER_DIR)/logs/$(3).log 2>&1 ); status=$$?; rm -rf $(HIER_DIR)/work/$(3)
endef

# Every corner runs, and the target fails if any of them does.
define hier_corners
	@command -v $(STA) >/dev/null || { echo "missing on this machine: $(STA)"; exit 1; }
	@failed=""; for corner in $(2); do \
	  echo "$(1) at $$corner, log in $(HIER_DIR)/logs/$(1).$$corner.log"; \
	  $(call hier_session,$(1),$$corner,$(1).$$corner); \
	  grep -h "^FIGURE\|^FAIL\|^result" $(HIER_DIR)/logs/$(1).$$corner.log; \
	  [ $$status -eq 0 ] || { echo "$(1) at $$corner: exit $$status"; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) failed at$$failed"; exit 1; fi
endef

.PHONY: flat-timing clock-hierarchy flat-timing-bad clock-hierarchy-bad

flat-timing:
	$(call hier_corners,flat_timing,$(FLAT_CORNERS))

clock-hierarchy:
	$(call hier_corners,clock_hierarchy,$(CLOCK_CORNERS))

# bad cases
# Each passes only if the check ends with exit 1 and names the fault that was
# planted: a check that stops on an error also ends with exit 1, but names no
# fault. The inputs are made from the sign-off runs' own files by
# tests/hierarchy/make_bad_inputs.py.
HIER_BAD_DIR = $(HIER_DIR)/bad
HIER_BAD_TILE = u_tile_5
HIER_BAD_GENERATOR = python3 tests/hierarchy/make_bad_inputs.py
HIER_CHAIN_CELL = BUFx2_ASAP7_75t_R
HIER_CHAIN_LENGTH = 48
HIER_CAP_FACTOR = 10

# $(1) script, $(2) corner, $(3) case, $(4) settings, $(5) patterns that the log must hold
define hier_bad_case
	@echo "$(1), bad case $(3) at $(2), log in $(HIER_DIR)/logs/$(1).bad_$(3).log"
	@$(call hier_session,$(1),$(2),$(1).bad_$(3),$(4)); \
	  grep -h "^FAIL" $(HIER_DIR)/logs/$(1).bad_$(3).log; \
	  if [ $$status -ne 1 ]; then echo "$(1) ended with $$status on bad case $(3), where it must fail with 1"; exit 1; fi; \
	  for pattern in $(5); do \
	    grep -q -- "$$pattern" $(HIER_DIR)/logs/$(1).bad_$(3).log \
	      || { echo "$(1) failed bad case $(3) without '$$pattern'"; exit 1; }; \
	  done; \
	  echo "$(1) failed bad case $(3), as it must"
endef

$(HIER_BAD_DIR)/tile_caps.SS.spef: $(HIER_TILE_PARASITICS)/SS.spef tests/hierarchy/make_bad_inputs.py
	@mkdir -p $(@D)
	$(HIER_BAD_GENERATOR) scale-caps --spef $< --factor $(HIER_CAP_FACTOR) --out $@

$(HIER_BAD_DIR)/tile_dropped.SS.spef: $(HIER_TILE_PARASITICS)/SS.spef tests/hierarchy/make_bad_inputs.py
	@mkdir -p $(@D)
	$(HIER_BAD_GENERATOR) drop-nets --spef $< --count 20 --out $@

$(HIER_BAD_DIR)/tile_renamed.SS.spef: $(HIER_TILE_PARASITICS)/SS.spef tests/hierarchy/make_bad_inputs.py
	@mkdir -p $(@D)
	$(HIER_BAD_GENERATOR) rename-net --spef $< --name bad_case_unknown_net --out $@

$(HIER_BAD_DIR)/tile_unlinked.v: $(HIER_TILE_NETLIST) tests/hierarchy/make_bad_inputs.py
	@mkdir -p $(@D)
	$(HIER_BAD_GENERATOR) rename-module --netlist $< --module phmm_tile --to phmm_tile_unlinked --out $@

$(HIER_BAD_DIR)/top_chain.%.v $(HIER_BAD_DIR)/top_chain.%.spef: $(HIER_TOP_NETLIST) \
    $(HIER_TOP_PARASITICS)/%.spef tests/hierarchy/make_bad_inputs.py
	@mkdir -p $(@D)
	$(HIER_BAD_GENERATOR) clock-chain --netlist $(HIER_TOP_NETLIST) --spef $(HIER_TOP_PARASITICS)/$*.spef \
	  --instance $(HIER_BAD_TILE) --pin clk --buffers $(HIER_CHAIN_LENGTH) --cell $(HIER_CHAIN_CELL) \
	  --out-netlist $(HIER_BAD_DIR)/top_chain.$*.v --out-spef $(HIER_BAD_DIR)/top_chain.$*.spef

flat-timing-bad: $(addprefix $(HIER_BAD_DIR)/,tile_caps.SS.spef tile_dropped.SS.spef tile_renamed.SS.spef \
    tile_unlinked.v top_chain.FF.v top_chain.FF.spef)
	$(call hier_bad_case,flat_timing,SS,missing,HIER_TILE_SPEF=$(HIER_BAD_DIR)/absent.spef,"^FAIL missing: ")
	$(call hier_bad_case,flat_timing,SS,unlinked,HIER_TILE_NETLIST=$(HIER_BAD_DIR)/tile_unlinked.v,"^FAIL unlinked: ")
	$(call hier_bad_case,flat_timing,SS,unannotated,\
	  HIER_SPEF_SUBSTITUTE=$(HIER_BAD_TILE)=$(HIER_BAD_DIR)/tile_dropped.SS.spef,"^FAIL annotation: ")
	$(call hier_bad_case,flat_timing,SS,unknown_net,\
	  HIER_SPEF_SUBSTITUTE=$(HIER_BAD_TILE)=$(HIER_BAD_DIR)/tile_renamed.SS.spef,"^FAIL spef: " "bad_case_unknown_net")
	$(call hier_bad_case,flat_timing,SS,wire_caps,\
	  HIER_SPEF_SUBSTITUTE=$(HIER_BAD_TILE)=$(HIER_BAD_DIR)/tile_caps.SS.spef,"^FAIL setup: .* at $(HIER_BAD_TILE)/")
	$(call hier_bad_case,flat_timing,SS,boundary_reread,HIER_BAD_SKIP_REREAD=1,"^FAIL boundary: ")
	$(call hier_bad_case,flat_timing,FF,clock_chain,\
	  HIER_TOP_NETLIST=$(HIER_BAD_DIR)/top_chain.FF.v HIER_TOP_SPEF=$(HIER_BAD_DIR)/top_chain.FF.spef,\
	  "^FAIL hold: .* at $(HIER_BAD_TILE)/")

clock-hierarchy-bad: $(HIER_BAD_DIR)/top_chain.SS.v $(HIER_BAD_DIR)/top_chain.SS.spef
	$(call hier_bad_case,clock_hierarchy,SS,clock_chain,\
	  HIER_TOP_NETLIST=$(HIER_BAD_DIR)/top_chain.SS.v HIER_TOP_SPEF=$(HIER_BAD_DIR)/top_chain.SS.spef,\
	  "^FAIL insertion: .* at $(HIER_BAD_TILE)/" "^FAIL skew: .* to $(HIER_BAD_TILE)/")
