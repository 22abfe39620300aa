# GDS of a level from its final DEF: make gds BLOCK=phmm_tile|phmm_top

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TIMEOUT ?= 3600
GDS_CHECK_DIR = $(BUILD)/gds_check

GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
GDS_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
GDS_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELL_LAYOUTS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_KIT = $(GDS_TECHNOLOGY) $(GDS_LAYER_PROPERTIES) $(GDS_TECH_LEF) $(GDS_CELL_LEFS) $(GDS_CELL_LAYOUTS)

# macros of the top
# The kit ships no layout of its fakeram macros, so they are written as empty
# cells, which the sign-off takes as black boxes.
GDS_MACRO_LEFS_phmm_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_LEF)
GDS_MACRO_LAYOUTS_phmm_top = $(BUILD)/phmm_tile/final.gds
GDS_BLACK_BOXES_phmm_top = fakeram_256x64 fakeram7_64x256

# the merge of a DEF of a level: $(call stream_gds,DEF,BLOCK,GDS)
stream_gds = timeout $(GDS_TIMEOUT) $(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $(1) --out $(3) \
  --technology $(GDS_TECHNOLOGY) --layer-properties $(GDS_LAYER_PROPERTIES) --tech-lef $(GDS_TECH_LEF) \
  $(foreach lef,$(GDS_CELL_LEFS) $(GDS_MACRO_LEFS_$(2)),--lef $(lef)) \
  $(foreach layout,$(GDS_CELL_LAYOUTS) $(GDS_MACRO_LAYOUTS_$(2)),--layout $(layout)) \
  $(foreach name,$(GDS_BLACK_BOXES_$(2)),--black-box $(name))

.PHONY: gds gds-placed gds-bad

gds: $(BUILD)/$(BLOCK)/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/stream_gds.py $(GDS_KIT)
	@mkdir -p $(BUILD)/$*/logs
	$(call stream_gds,$<,$*,$@) 2>&1 | tee $(BUILD)/$*/logs/gds.log

$(BUILD)/phmm_top/final.gds: $(GDS_MACRO_LEFS_phmm_top) $(GDS_MACRO_LAYOUTS_phmm_top)

# the merge on the placed tile, which has no signal wires yet
GDS_TEST_DEF ?= $(BUILD)/phmm_tile/place.def
gds-placed: $(GDS_TEST_DEF) flow/common/stream_gds.py $(GDS_KIT)
	@mkdir -p $(GDS_CHECK_DIR)
	$(call stream_gds,$<,phmm_tile,$(GDS_CHECK_DIR)/phmm_tile_place.gds)

# Damaged copies of the placed tile: a cell that no library has, a macro with
# a LEF and no layout, a via that the DEF does not define, and a wire on a
# layer that the layer map lacks. Each must end the merge with exit 1 and a
# finding; a crash is exit 2.
GDS_MACRO_LEFS_bad_case = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_BAD_EDITS = \
  missing_cell:'0,/ TAPCELL_ASAP7_75t_R /s// MISSINGx1_ASAP7_75t_R /' \
  no_layout:'0,/ TAPCELL_ASAP7_75t_R /s// fakeram_256x64 /' \
  missing_via:'/^SPECIALNETS/,$$s/ VIA34_1_2_58_52$$/ VIA34_1_2_58_99/' \
  unmapped_layer:'/^SPECIALNETS/,$$s/NEW M6 288 /NEW Pad 288 /'

gds-bad: $(GDS_TEST_DEF) flow/common/stream_gds.py $(GDS_KIT)
	@mkdir -p $(GDS_CHECK_DIR)/bad
	@failed=0; \
	for edit in $(GDS_BAD_EDITS); do \
	  name=$${edit%%:*}; bad=$(GDS_CHECK_DIR)/bad/$$name.def; \
	  sed "$${edit#*:}" $< > $$bad; \
	  if cmp -s $< $$bad; then echo "gds-bad $$name: the edit changed nothing"; failed=1; continue; fi; \
	  $(call stream_gds,$$bad,bad_case,$(GDS_CHECK_DIR)/bad/$$name.gds) > $$bad.log 2>&1; status=$$?; \
	  grep "^FAIL" $$bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL gds:" $$bad.log; then echo "gds-bad $$name: refused, as it must be"; \
	  else echo "gds-bad $$name: exit $$status, where the merge must refuse it with 1"; failed=1; fi; \
	done; exit $$failed
