# Carnotite-PHMM build of the tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= phmm_tile
BUILD = build
# The top's whole run of L13 took over two hours with the deck on six cores.
SIGNOFF_TIMEOUT ?= 14400
# Cores of each whole sign-off run, and its further options: a release run
# passes --record, so that runs/signoff.csv holds the figures of its layouts.
SIGNOFF_JOBS ?= 14
SIGNOFF_FLAGS ?=
EARLY_TIMEOUT ?= 1800

# synthesis
SYNTH_DIR = $(BUILD)/$(BLOCK)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(BLOCK).v
SYNTH_SDC = constraints/$(BLOCK).func.sdc

# RTL of a level, from its design JSON. The macros' simulation models stay out
# of synthesis, and so do the tile's units at the top, where it is a black box.
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
TILE_UNITS = $(filter-out rtl/phmm_pkg.sv rtl/phmm_clock_gate.sv rtl/phmm_tile.sv,$(call DESIGN_FILES,phmm_tile))
SYNTH_FILES = $(filter-out rtl/macro_models/%,$(if $(filter phmm_top,$(BLOCK)),\
  $(filter-out $(TILE_UNITS),$(call DESIGN_FILES,phmm_top)),$(call DESIGN_FILES,$(BLOCK))))
SYNTH_INPUTS = $(SYNTH_FILES) $(SYNTH_SDC) constraints/phmm_common.sdc tools/synth.tcl \
  $(SYNTH_DIR)/settings.txt $(SYNTH_VIEWS_$(BLOCK))
SYNTH_VIEWS_phmm_top = $(wildcard $(TILE_SLOW_LIB))

# views of the hardened tile, as the top reads them
TILE_VIEWS = $(BUILD)/phmm_tile/views
TILE_SLOW_LIB = $(TILE_VIEWS)/phmm_tile_slow.lib

# A stage is redone when the content of its inputs changes: each stamp holds
# the sums of its inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# The settings of the synthesis run count by their values, not by the file
# that holds them.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/settings.txt
	$(call content_stamp,$(SYNTH_INPUTS))
	@printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/files.f

include tools/tools.mk
include flow/flow.mk
include $(filter-out flow/flow.mk,$(wildcard flow/*.mk)) $(wildcard scripts/*.mk)

.PHONY: synth synth-all equivalence early early-tile early-top check signoff

synth: $(SYNTH_NETLIST)

synth-all:
	$(MAKE) synth BLOCK=phmm_tile
	$(MAKE) synth BLOCK=phmm_top

# equivalence of the last netlist of the CI flow, the tile after global
# placement, against its RTL
EQUIV_NETLIST ?= $(PLACED_NETLIST)
equivalence:
	$(MAKE) BLOCK=phmm_tile equivalence-run

# constraints and taps of every level before routing: the tile on its placed
# layout, the top on its synthesized netlist
early: early-tile early-top

early-tile:
	$(MAKE) BLOCK=phmm_tile place
	timeout $(EARLY_TIMEOUT) signoff run signoff/phmm_tile.toml --early $(PLACED_DEF_phmm_tile)

early-top:
	$(MAKE) BLOCK=phmm_top synth
	timeout $(EARLY_TIMEOUT) signoff run signoff/phmm_top.toml --early $(BUILD)/phmm_top/synth/phmm_top.v

# the test command, which CI runs
check:
	bash .ci/run steps

# full rebuild and sign-off, tile first, then the project's own checks
# Every step runs even when an earlier one fails, so that one run gives every
# result; the target fails if any step did. The sign-off command ends with 0
# on SIGNOFF OPEN, where every miss stands in signoff/pending. Once both
# sign-off runs have ended, the project's checks run in five lanes side by
# side. The steps of one lane share build folders and run in turn, and each
# lane's log is printed whole when all have ended. The flat sessions take
# about 7 GB and 20 to 26 minutes each, so the flat and clock checks and
# their bad cases are spread over three lanes.
SIGNOFF_RUNS = signoff-tile signoff-top
SIGNOFF_LANES = \
  "equivalence check-floorplan-final check-floorplan-bad check-floorplan-bad-top \
   scan-shift-tile scan-shift-top scan-shift-bad reset-xcheck reset-xcheck-bad \
   stall-latency stall-latency-bad reset-sweep reset-sweep-bad handoff handoff-bad" \
  "flat-timing clock-hierarchy-bad" \
  "flat-timing-bad" \
  "clock-hierarchy" \
  "stall-power stall-power-bad slvt-share slvt-share-bad"
SIGNOFF_LOGS = $(BUILD)/signoff_steps

signoff:
	rm -rf $(BUILD)/phmm_tile $(BUILD)/phmm_top $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; for step in $(SIGNOFF_RUNS); do \
	  echo "== make signoff: $$step, $$(date -u +%FT%TZ)"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	lane=0; for steps in $(SIGNOFF_LANES); do \
	  lane=$$((lane + 1)); \
	  echo "== make signoff: lane $$lane started, $$(date -u +%FT%TZ): $$steps"; \
	  ( for step in $$steps; do \
	      echo "== make signoff: $$step, $$(date -u +%FT%TZ)"; \
	      $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_LOGS)/failed.$$lane; \
	    done; echo "== make signoff: lane $$lane ended, $$(date -u +%FT%TZ)" ) \
	    > $(SIGNOFF_LOGS)/lane$$lane.log 2>&1 & \
	done; \
	wait; \
	for log in $(SIGNOFF_LOGS)/lane*.log; do cat $$log; done; \
	failed="$$failed $$(cat $(SIGNOFF_LOGS)/failed.* 2>/dev/null | tr '\n' ' ')"; \
	if [ -n "$${failed// /}" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-tile signoff-top check-floorplan-final scan-shift-tile scan-shift-top reset-xcheck stall-latency
signoff-tile:
	$(MAKE) BLOCK=phmm_tile final views gds
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/phmm_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) BLOCK=phmm_top final gds
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/phmm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

check-floorplan-final:
	$(MAKE) BLOCK=phmm_tile check-floorplan CHECK_STAGE=final
	$(MAKE) BLOCK=phmm_top check-floorplan CHECK_STAGE=final

scan-shift-tile:
	$(MAKE) BLOCK=phmm_tile scan-shift

scan-shift-top:
	$(MAKE) BLOCK=phmm_top scan-shift

reset-xcheck:
	scripts/reset_xcheck.sh

stall-latency:
	scripts/stall_latency.sh
