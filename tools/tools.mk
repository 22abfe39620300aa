# Tool commands of the flow: synthesis (gatesyn), place and route (laypnr),
# simulation (poppy) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# time-outs in seconds
SYNTH_TIMEOUT ?= 1800
LAYOUT_TIMEOUT ?= 5400
SIM_TIMEOUT ?= 600
EQCHECK_TIMEOUT ?= 3600

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQCHECK_THREADS ?= 4

# command lines for the layout scripts and simulations
LAYPNR_RUN = LAYOUT_TOOL_SETTINGS=$(LAYPNR_SETTINGS_$(BLOCK)) \
  timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_init -exit

# laypnr's own settings of a level, sourced by its placement
LAYPNR_SETTINGS_phmm_top = tools/laypnr_top.tcl

# hold repair that stops at its margin
# laypnr's repair_timing -hold also pads ends that already meet -hold_margin,
# as far as the room left after the misses goes. -hold_missed_only keeps it at
# the margin, as OpenROAD's repair is. The layout scripts pass these options
# only where a level's settings ask for a hold repair to the margin.
LAYPNR_HOLD_TO_MARGIN = -hold_missed_only
POPPY_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim

# synthesis
# The macros' timing views go last, and the tile is a black box at the top
# until its own views exist.
SYNTH_MACRO_LIBS_phmm_top = \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(wildcard $(TILE_SLOW_LIB))
SYNTH_BLACKBOXES_phmm_top = phmm_tile
SYNTH_SETTINGS = $(GATESYN) threads $(SYNTH_THREADS) macros $(SYNTH_MACRO_LIBS_$(BLOCK)) \
  blackboxes $(SYNTH_BLACKBOXES_$(BLOCK))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	@echo "synthesis of $(BLOCK), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(BLOCK))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(BLOCK))" \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(BLOCK) $(SYNTH_DIR)/files.f \
	  $(SYNTH_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# equivalence of a netlist against the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below. The scan outputs
# leave both sides, scan_en is held at 0, and the taps, which have no logic,
# are dropped.
EQCHECK_DIR = $(BUILD)/$(BLOCK)/eqcheck
EQCHECK_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

$(EQCHECK_DIR)/eqcheck.pass: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.py
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@echo "equivalence of $(EQUIV_NETLIST) against the RTL, logs in $(EQCHECK_DIR)"
	@python3 tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --top $(BLOCK) \
	  --out $(EQCHECK_DIR)/in/net.v --job $(EQCHECK_DIR)/job.yaml \
	  --libs "$(EQCHECK_LIBS)" --remove-port scan_out --hold scan_en=0 \
	  --clock clk --ignore-cell TAPCELL_ASAP7_75t_R --wall $(EQCHECK_TIMEOUT) --threads $(EQCHECK_THREADS)
	@timeout $(SYNTH_TIMEOUT) $(GATESYN) ref --top $(BLOCK) --remove-port scan_out \
	  $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v \
	  $$(cat $(SYNTH_DIR)/files.f) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@cd $$(readlink -f $(EQCHECK_DIR)) && timeout $$(( $(EQCHECK_TIMEOUT) + 120 )) \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status (only 0 is a pass)"; exit 1; fi
	touch $@

# tool-neutral names that the rest of the project uses
LAYOUT_RUN = HOLD_TO_MARGIN_OPTIONS='$(LAYPNR_HOLD_TO_MARGIN)' $(LAYPNR_RUN)
LAYOUT_TOOL_SETTINGS_FILE = $(LAYPNR_SETTINGS_$(BLOCK))
SIMULATOR = $(POPPY)
SIM_COMMAND = $(POPPY_SIM)
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

.PHONY: check-tools equivalence-run
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null || { echo "missing on this machine: $$command"; exit 1; }; \
	done

equivalence-run: $(EQCHECK_DIR)/eqcheck.pass

# scan shift simulation of netlists
# The cell models' specify blocks carry no delays, so they are left out. Poppy
# runs one worker beside its main thread with --threads 1, which keeps a run to
# two cores (--threads 2 took three).
SCAN_SIM_OPTIONS = -nospecify --threads 1 --build-threads 1

# stall-power dump: unpacked arrays in the VCD, one worker beside the main thread
POWER_SIM_OPTIONS = --threads 1 --build-threads 1 +vcd_arrays

# reset sweep: one worker beside the main thread, and the design's registers and
# memories starting at random values drawn from START_SEED. The design's own
# assertions are left out of these runs, because from a random start they fire
# in the first cycles, before the reset synchronizers have acted.
START_SEED ?= 1
SWEEP_SIM_OPTIONS = --threads 1 --build-threads 1
RANDOM_START_OPTIONS = --two-state=random:$(START_SEED) --two-state-fast --two-state-module phmm_top \
  --two-state-no-assert
