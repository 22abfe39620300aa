# Layout stages of both levels: make floorplan|place|picture BLOCK=phmm_tile|phmm_top
# Included by the root Makefile after tools/tools.mk, whose LAYOUT_RUN runs
# the layout scripts.

ifeq ($(LAYOUT_RUN),)
$(error LAYOUT_RUN is not set: include tools/tools.mk before flow/flow.mk)
endif

OPENROAD ?= openroad
PICTURE_TIMEOUT ?= 600
PICTURE_WIDTH_phmm_tile ?= 2000
# The top is 836 um wide: at this width a row of cells is still a pixel tall.
PICTURE_WIDTH_phmm_top ?= 7000
CHECK_TIMEOUT ?= 900

LAYOUT_DIR = $(BUILD)/$(BLOCK)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_COMMON = $(wildcard flow/common/*.tcl)
FLOW_SETTINGS = $(FLOW_COMMON) flow/$(BLOCK)/setup.tcl

# views of the routed tile that the top reads
TILE_LEF = $(TILE_VIEWS)/phmm_tile.lef
TILE_LIBS = $(foreach corner,slow typical fast,$(TILE_VIEWS)/phmm_tile_$(corner).lib)
TOP_INPUTS_phmm_top = $(TILE_LEF) $(TILE_SLOW_LIB)

# what the root Makefile reads
PLACED_NETLIST = $(LAYOUT_DIR)/place.v
PLACED_DEF_phmm_tile = $(BUILD)/phmm_tile/place.def
PLACED_DEF_phmm_top = $(BUILD)/phmm_top/place.def

# The layout reads the functional SDC with scan_en free (and scan_mode at the
# top), so that placement and repair also see the shift paths.
LAYOUT_ENV = BLOCK=$(BLOCK) BUILD_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) PHMM_SCAN_FREE=1 \
  TILE_VIEWS=$(TILE_VIEWS)

# Runs one stage script; its log stays in the block's logs folder.
# A level's own script of a stage goes first, else the common one.
stage_script = $(firstword $(wildcard flow/$(BLOCK)/$(1).tcl) flow/common/$(1).tcl)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) $(LAYOUT_RUN) $(call stage_script,$(1)) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; echo "$(BLOCK) $(1): failed, log in $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
	@grep -h "^pins:\|^spine \|^rows:\|^endpoints:\|^scan\|^clock gates:\|utilization\|^supply pins:\|^macros:\|^timing:\|^worst slack\|^tns\|^eco:\|^routing:" \
	  $(LAYOUT_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan place cts grt route eco final picture views check-floorplan check-floorplan-bad check-floorplan-bad-top

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.odb
picture: $(LAYOUT_DIR)/floorplan.png $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(SYNTH_SDC) constraints/phmm_common.sdc $(FLOW_SETTINGS) \
    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/$(BLOCK)/pin_order.tcl $(TOP_INPUTS_$(BLOCK))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb flow/$(BLOCK)/place.tcl flow/$(BLOCK)/scan.tcl \
    $(LAYOUT_TOOL_SETTINGS_FILE)
	$(call layout_stage,place)

# stages after placement: each restarts from the database of the one before
ROUTE_COMMON = flow/common/platform.tcl flow/common/timing.tcl flow/$(BLOCK)/setup.tcl
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(call stage_script,cts) $(ROUTE_COMMON)
	$(call layout_stage,cts)
$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb $(call stage_script,grt)
	$(call layout_stage,grt)
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/grt.odb $(call stage_script,route)
	$(call layout_stage,route)
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb $(call stage_script,eco)
	$(call layout_stage,eco)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb $(call stage_script,final)
	$(call layout_stage,final)
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.v: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.tsv: $(LAYOUT_DIR)/place.odb

# pictures
PICTURE_LEFS_phmm_top = $(abspath $(TILE_LEF)) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PICTURE_HIGHLIGHT_phmm_tile = ICG* DLL*
PICTURE_HIGHLIGHT_phmm_top = ICG* DLL*

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_LEFS="$(PICTURE_LEFS_$(BLOCK))" PICTURE_HIGHLIGHT="$(PICTURE_HIGHLIGHT_$(BLOCK))" \
	  PICTURE_WIDTH=$(PICTURE_WIDTH_$(BLOCK)) QT_QPA_PLATFORM=offscreen \
	  timeout $(PICTURE_TIMEOUT) $(OPENROAD) -no_init -gui flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_$*.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

# views of the routed tile, one session a corner, from the SDC without a driving cell
views: $(TILE_LEF) $(TILE_LIBS)

$(TILE_LEF): $(BUILD)/phmm_tile/final.odb flow/phmm_tile/abstract.tcl
	@mkdir -p $(TILE_VIEWS) $(BUILD)/phmm_tile/logs
	$(MAKE) --no-print-directory BLOCK=phmm_tile abstract-lef

$(TILE_VIEWS)/phmm_tile_%.lib: $(BUILD)/phmm_tile/final.odb flow/phmm_tile/abstract.tcl
	@mkdir -p $(TILE_VIEWS) $(BUILD)/phmm_tile/logs
	$(MAKE) --no-print-directory BLOCK=phmm_tile VIEW_CORNER=$* abstract-lib

.PHONY: abstract-lef abstract-lib
abstract-lef:
	$(LAYOUT_ENV) VIEW_CORNER=none $(LAYOUT_RUN) flow/phmm_tile/abstract.tcl \
	  > $(LAYOUT_DIR)/logs/abstract_lef.log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/abstract_lef.log; exit 1; }
abstract-lib:
	$(LAYOUT_ENV) VIEW_CORNER=$(VIEW_CORNER) PHMM_TIMING_VIEWS=1 $(LAYOUT_RUN) flow/phmm_tile/abstract.tcl \
	  > $(LAYOUT_DIR)/logs/abstract_$(VIEW_CORNER).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/abstract_$(VIEW_CORNER).log; exit 1; }

# floorplan and scan check on the placed layout
CHECK_LEFS_phmm_top = $(PICTURE_LEFS_phmm_top)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) CHECK_LEFS="$(CHECK_LEFS_$(BLOCK))"

# CHECK_STAGE=final checks the routed layout.
CHECK_STAGE ?= place
check-floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).def $(LAYOUT_DIR)/floorplan.def scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_BLOCK=$(BLOCK) CHECK_DEF=$(LAYOUT_DIR)/$(CHECK_STAGE).def CHECK_SIZE_DEF=$(LAYOUT_DIR)/floorplan.def \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The bad cases must fail the check, each on exactly the rules that its
# README lists: this target passes only if the check runs and finds those
# faults (exit 1), not if it passes, cannot run or fails elsewhere.
FLOORPLAN_BAD = tests/cases/floorplan_bad
FLOORPLAN_BAD_RULES_phmm_tile = aspect utilization pins layers scan_en scan
FLOORPLAN_BAD_RULES_phmm_top = wires supply channels chain_end record

define check_floorplan_bad
	@mkdir -p $(BUILD)/floorplan_bad
	@$(CHECK_ENV) CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_BLOCK=$(1) CHECK_DEF=$(FLOORPLAN_BAD)/$(1).def \
	  CHECK_SIZE_DEF=$(FLOORPLAN_BAD)/$(1).def timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad/$(1).log 2>&1; status=$$?; \
	  grep "^FAIL\|^check_floorplan" $(BUILD)/floorplan_bad/$(1).log; \
	  found=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/floorplan_bad/$(1).log | sort -u | tr '\n' ' '); \
	  wanted=$$(printf '%s\n' $(FLOORPLAN_BAD_RULES_$(1)) | sort -u | tr '\n' ' '); \
	  if [ $$status -eq 1 ] && [ "$$found" = "$$wanted" ]; then echo "check_floorplan failed the bad case $(1) on {$$found}, as it must"; \
	  else echo "check_floorplan ended with $$status on the bad case $(1), failing {$$found} where it must fail {$$wanted} with 1"; exit 1; fi
endef

# The top's case reads the routed tile's abstract, so CI, which lays out the
# tile through placement only, runs the tile's case alone.
check-floorplan-bad:
	$(call check_floorplan_bad,phmm_tile)

check-floorplan-bad-top: $(TILE_LEF)
	$(call check_floorplan_bad,phmm_top)
