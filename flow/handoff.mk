# Views of both levels for the chip team
#   make handoff [HANDOFF_DIR=...] [HANDOFF_REBUILD=no]
#   make handoff-bad

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS = phmm_tile phmm_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
# levels whose timing views rest on the SRAMs' typical-only models
HANDOFF_ESTIMATES = phmm_top

# handoff first rebuilds both levels through their own targets, from RTL if
# need be. HANDOFF_REBUILD=no takes the layouts in $(BUILD) as they stand.
HANDOFF_REBUILD ?= yes

# The views name the layouts by their absolute paths, which no rule of the
# layout stages matches: make compares their times but never rebuilds them
# from here, whatever BLOCK is.
HANDOFF_FROM = $(abspath $(BUILD))
HANDOFF_TILE_VIEWS = $(HANDOFF_FROM)/phmm_tile/views
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.txt

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(HANDOFF_TILE_VIEWS)

# One layout session: $(1) level, $(2) script, $(3) log name, $(4) more settings.
# It starts without the layout's scan and view settings, which only $(4) sets.
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	env -u PHMM_SCAN_FREE -u PHMM_TIMING_VIEWS $(HANDOFF_ENV) BLOCK=$(1) BUILD_DIR=$(HANDOFF_FROM)/$(1) $(4) \
	  $(LAYOUT_RUN) $(2) \
	  > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(3).log; echo "handoff: $(3) failed"; exit 1; }
	@test -s $@ || { echo "handoff: $(3) wrote no $@"; exit 1; }
endef

define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff: $< is missing or empty"; exit 1; }
	cp $< $@
endef

# views that every level has
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_pg.v: $(HANDOFF_FROM)/$(1)/final_pg.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).scan_chains.tsv: $(HANDOFF_FROM)/$(1)/scan_chains.tsv
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).pin_order.tcl: flow/$(1)/pin_order.tcl
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_FROM)/$(1)/final.odb flow/handoff/parasitics.tcl
	$$(call handoff_session,$(1),flow/handoff/parasitics.tcl,$(1)_$$*.spef,VIEW_CORNER=$$* VIEW_FILE=$$@)

# The constraints are resolved without the layout's scan setting or the
# views' missing driver, as the sign-off reads them.
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_FROM)/$(1)/final.odb constraints/$(1).%.sdc \
    constraints/phmm_common.sdc flow/handoff/constraints.tcl
	$$(call handoff_session,$(1),flow/handoff/constraints.tcl,$(1).$$*.sdc,SDC_FILE=constraints/$(1).$$*.sdc VIEW_FILE=$$@)

$(HANDOFF_DIR)/$(1)/$(1).pins.rst: $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff/pin_tables.py
	python3 flow/handoff/pin_tables.py --lef $$< --macro $(1) > $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The tile's abstract and timing views are the ones that the top was built with.
$(HANDOFF_DIR)/phmm_tile/phmm_tile.lef: $(HANDOFF_TILE_VIEWS)/phmm_tile.lef
	$(handoff_copy)

$(HANDOFF_DIR)/phmm_tile/phmm_tile_%.lib: $(HANDOFF_TILE_VIEWS)/phmm_tile_%.lib
	$(handoff_copy)

# The top's views are written as the tile's are: from the functional SDC with
# scan free and without the driving cell, one corner a session.
HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_FROM)/phmm_top/final.odb flow/phmm_top/abstract.tcl \
  $(HANDOFF_TILE_VIEWS)/phmm_tile.lef
HANDOFF_TOP_VIEW_ENV = VIEW_DIR=$(HANDOFF_DIR)/phmm_top SDC_FILE=constraints/phmm_top.func.sdc PHMM_SCAN_FREE=1

$(HANDOFF_DIR)/phmm_top/phmm_top.lef: $(HANDOFF_TOP_VIEW_INPUTS)
	$(call handoff_session,phmm_top,flow/phmm_top/abstract.tcl,phmm_top.lef,$(HANDOFF_TOP_VIEW_ENV) VIEW_CORNER=none)

$(HANDOFF_DIR)/phmm_top/phmm_top_%.lib: $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_TILE_VIEWS)/phmm_tile_%.lib \
    constraints/phmm_top.func.sdc constraints/phmm_common.sdc
	$(call handoff_session,phmm_top,flow/phmm_top/abstract.tcl,phmm_top_$*.lib,\
	  $(HANDOFF_TOP_VIEW_ENV) PHMM_TIMING_VIEWS=1 VIEW_CORNER=$*)

# every view of every level, checked and listed
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),\
  .gds .lef .v _pg.v .scan_chains.tsv .pin_order.tcl .pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))

HANDOFF_CHECK = python3 flow/handoff/manifest.py --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODES) --estimates $(HANDOFF_ESTIMATES)

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) flow/handoff/manifest.py
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --out $@

.PHONY: handoff handoff-views handoff-bad

handoff:
ifeq ($(HANDOFF_REBUILD),yes)
	$(MAKE) --no-print-directory BLOCK=phmm_tile final views gds
	$(MAKE) --no-print-directory BLOCK=phmm_top final gds
endif
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_MANIFEST)

# bad case
# A copy of the hand-off, made of links, without the top's fast timing view
# and with an empty typical SPEF of the tile. The check must fail it with
# exit 1 on exactly those two files, and write no manifest.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)_bad
HANDOFF_BAD_FAULTS = "FAIL empty: phmm_tile/phmm_tile_typical.spef" "FAIL missing: phmm_top/phmm_top_fast.lib"

handoff-bad: $(HANDOFF_MANIFEST)
	@rm -rf $(HANDOFF_BAD_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_BAD_DIR)/$$level; \
	  for file in $(abspath $(HANDOFF_DIR))/$$level/*; do ln -s $$file $(HANDOFF_BAD_DIR)/$$level/; done; \
	done
	@rm $(HANDOFF_BAD_DIR)/phmm_top/phmm_top_fast.lib $(HANDOFF_BAD_DIR)/phmm_tile/phmm_tile_typical.spef
	@touch $(HANDOFF_BAD_DIR)/phmm_tile/phmm_tile_typical.spef
	@$(HANDOFF_CHECK) --dir $(HANDOFF_BAD_DIR) --out $(HANDOFF_BAD_DIR)/manifest.txt \
	  > $(HANDOFF_BAD_DIR)/check.log 2>&1; status=$$?; cat $(HANDOFF_BAD_DIR)/check.log; \
	  found=$$(grep "^FAIL" $(HANDOFF_BAD_DIR)/check.log | sort | tr '\n' '|'); \
	  wanted=$$(printf '%s\n' $(HANDOFF_BAD_FAULTS) | sort | tr '\n' '|'); \
	  if [ $$status -eq 1 ] && [ "$$found" = "$$wanted" ] && [ ! -e $(HANDOFF_BAD_DIR)/manifest.txt ]; then \
	    echo "the hand-off check failed the bad case on its two files, as it must"; \
	  else echo "the hand-off check ended with $$status on the bad case, where it must fail with 1 on exactly: $(HANDOFF_BAD_FAULTS)"; exit 1; fi
