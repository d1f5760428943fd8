# Barasat-FLC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_WORK := $(PROJECT_DIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/barasat_flc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/barasat_flc/$(FLOW_VARIANT)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS with '=', so ours must come from the
# command line. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own makefile is not safe to run in parallel (its grouped
# results have rules of one output each), so it runs serially even under
# make -j; the threads of each stage come from NUM_CORES.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: macro-views restamp synth floorplan place cts route final eco picture ci-place check-place

# SRAM Liberty views without power groups
MACRO_VIEWS := $(addprefix $(PROJECT_DIR)/build/views/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram_256x64.lib)

macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: $(PROJECT_DIR)/flow/macro_views.tcl
	tclsh $< $(PROJECT_DIR)/build/views $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(notdir $(MACRO_VIEWS)))

# Register views with the clock gates' when condition taken out, as sign-off
# reads them, so that shift times the registers behind the gates
GATE_VIEWS := $(PROJECT_DIR)/build/views/gates
GATE_LIBS := $(foreach vt,L R SL,$(foreach corner,SS FF,$(GATE_VIEWS)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(GATE_LIBS): $(GATE_VIEWS)/%: $(PLATFORM_DIR)/lib/NLDM/%
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test "$$(cat $< | wc -l)" -gt "$$(cat $@ | wc -l)" || { echo "FAIL: no clock gate condition in $<"; rm $@; exit 1; }

# Results kept across a new checkout
# The flow decides by file dates, and a new checkout dates every source after
# the results of an earlier build. When the flow's inputs hash as they did
# when the results were made, the results are dated after the sources and the
# SRAM views again, in stage order, so that the flow goes on from them. The
# views come first: synthesis reads them, so results dated before them are
# made again. The final stage writes its GDS after its report, so the two
# GDS files come last. The flow's inputs are the RTL, the flow's scripts, settings,
# constraints and pins, and the cells that it may not use. The ECO stage's
# script and settings are stamped apart (ECO_STAMP, over the flow's inputs
# too), so that a change to the ECO alone keeps the routed design and redoes
# only the ECO; its results are dated last, and only when that stamp holds.
# The stage recipes in this file are not hashed: a change to one of them
# needs its results removed.
ECO_ONLY_INPUTS := $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/eco_contacts.tcl $(PROJECT_DIR)/flow/clock_leaf.tcl
FLOW_INPUTS := $(filter-out $(ECO_ONLY_INPUTS),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/flow/*.tcl \
	$(PROJECT_DIR)/flow/*.mk $(PROJECT_DIR)/flow/*.py $(PROJECT_DIR)/flow/sdc/*.sdc $(PROJECT_DIR)/flow/pins/*.pins)))
FLOW_SETTINGS = DONT_USE_CELLS=$(DONT_USE_CELLS) HOLD_MODES=$(HOLD_MODES) $(foreach stage,CTS GRT,$(foreach mode,$(HOLD_MODES),HOLD_MARGIN_$(stage)_$(mode)=$(HOLD_MARGIN_$(stage)_$(mode)))) \
	$(foreach mode,$(HOLD_MODES),HOLD_MACRO_MARGIN_GRT_$(mode)=$(HOLD_MACRO_MARGIN_GRT_$(mode)))
FLOW_STAMP := $(FLOW_RESULTS)/inputs.sha1
FLOW_INPUTS_SUM = $$({ cat $(FLOW_INPUTS); echo '$(FLOW_SETTINGS)'; } | sha1sum | cut -c1-40)
RECORD_STAMP = @echo "$(FLOW_INPUTS_SUM)" > $(FLOW_STAMP)
ECO_INPUTS := $(ECO_ONLY_INPUTS) $(PROJECT_DIR)/flow/hold_fix.tcl $(PROJECT_DIR)/flow/scan_sizes.tcl \
	$(sort $(wildcard $(PROJECT_DIR)/flow/sdc/*.sdc))
ECO_SETTINGS = ECO_STEPS=$(ECO_STEPS) ECO_REROUTE=$(ECO_REROUTE) ECO_HOLD_MARGIN_shift=$(ECO_HOLD_MARGIN_shift) \
	ECO_HOLD_MARGIN_func=$(ECO_HOLD_MARGIN_func) ECO_HOLD_MARGIN_capture=$(ECO_HOLD_MARGIN_capture) ECO_HOLD_TRIGGER=$(ECO_HOLD_TRIGGER) \
	ECO_CLOCK_LEAF_SLEW=$(ECO_CLOCK_LEAF_SLEW) ECO_CLOCK_NET_SLEW=$(ECO_CLOCK_NET_SLEW) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS)
ECO_STAMP := $(FLOW_RESULTS)/eco_inputs.sha1
ECO_INPUTS_SUM = $$({ cat $(FLOW_INPUTS) $(ECO_INPUTS); echo '$(FLOW_SETTINGS) $(ECO_SETTINGS)'; } | sha1sum | cut -c1-40)

restamp: $(MACRO_VIEWS) $(GATE_LIBS)
	@if [ -f $(FLOW_STAMP) ] && [ "$$(cat $(FLOW_STAMP))" = "$(FLOW_INPUTS_SUM)" ]; then \
	  time=$$(stat -c %Y $(FLOW_INPUTS) $(ECO_INPUTS) $(MACRO_VIEWS) $(GATE_LIBS) | sort -n | tail -1); \
	  time=$$((time + 1)); \
	  find $(FLOW_WORK)/objects/asap7/barasat_flc/$(FLOW_VARIANT) -type f -exec touch -d @$$time {} + 2>/dev/null; \
	  for file in $$(ls $(FLOW_RESULTS) | grep -v '^[0-9]') $$(ls $(FLOW_RESULTS) | grep '^[0-9]' | grep -v -e '^6_eco' -e '^6_.*\.gds$$' | sort) \
	    $$(ls $(FLOW_RESULTS) | grep -x -e 6_1_merged.gds) $$(ls $(FLOW_RESULTS) | grep -x -e 6_final.gds); do \
	    time=$$((time + 1)); touch -d @$$time $(FLOW_RESULTS)/$$file; \
	  done; \
	  find $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/barasat_flc/$(FLOW_VARIANT) -type f -exec touch -d @$$time {} + 2>/dev/null; \
	  echo "Flow inputs unchanged since $(FLOW_RESULTS) was made: its results are kept"; \
	  if [ -f $(ECO_STAMP) ] && [ "$$(cat $(ECO_STAMP))" = "$(ECO_INPUTS_SUM)" ]; then \
	    for file in $$(ls $(FLOW_RESULTS) | grep '^6_eco'); do \
	      time=$$((time + 1)); touch -d @$$time $(FLOW_RESULTS)/$$file; \
	    done; \
	    echo "ECO inputs unchanged as well: its results are kept"; \
	  fi; \
	fi

# Flow stages, each saved as a database by the flow
synth: restamp $(MACRO_VIEWS)
	$(ORFS) synth
	$(RECORD_STAMP)

floorplan: synth
	$(ORFS) floorplan
	$(RECORD_STAMP)

place: floorplan
	$(ORFS) place
	$(RECORD_STAMP)

# Scan chains, clock trees and repair, then routing, fill and GDS
# After the clock tree stage and after global routing, hold is repaired once
# more in each sign-off mode (flow/mode_hold.tcl, one session a mode, on the
# clock gate views that sign-off times), and the result takes the stage's
# database's place, so that the next stage starts from it.
cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_2_hold.odb
	$(RECORD_STAMP)

route: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_hold.odb
	$(ORFS) route
	$(RECORD_STAMP)

# Hold margins at the clock tree and global route stages
# From the global route to the routed design, shift hold falls most on
# fabric input ports (their input delay follows the mean tree latency, which
# falls 15 ps, while a leaf near the ports falls 13), on scan links and on
# SRAM pins: among endpoints within 20 ps of their limit at global route, by
# up to 8.8, 10.0 and 15.6 ps in runs R12 and R13. The global route stage
# keeps shift 14 ps above its limit, and shift's SRAM pins 20, so that the
# routed design stays above the ECO's 2 ps trigger with 2 ps to spare.
# func and capture lost 1.4 ps at worst and keep 10 and 14. The clock tree
# stage only clears misses.
HOLD_MODES ?= shift func capture
HOLD_MARGIN_CTS_shift ?= 0
HOLD_MARGIN_CTS_func ?= 0
HOLD_MARGIN_CTS_capture ?= 0
HOLD_MARGIN_GRT_shift ?= 14
HOLD_MARGIN_GRT_func ?= 10
HOLD_MARGIN_GRT_capture ?= 10
HOLD_MACRO_MARGIN_GRT_shift ?= 20
HOLD_MACRO_MARGIN_GRT_func ?= 14
HOLD_MACRO_MARGIN_GRT_capture ?= 14

# One session for each mode: $(call mode_hold,input,output stem,parasitics,stage)
mode_hold = input=$(1); \
	for set in $(foreach mode,$(HOLD_MODES),$(mode):$(HOLD_MARGIN_$(4)_$(mode)):$(HOLD_MACRO_MARGIN_$(4)_$(mode))); do \
	  mode=$${set%%:*}; margins=$${set\#*:}; macro=$${margins\#*:}; \
	  env $${macro:+HOLD_MACRO_MARGIN=$$macro} HOLD_GATE_VIEWS=$(GATE_VIEWS) HOLD_MODE=$$mode HOLD_INPUT=$$input \
	    HOLD_PARASITICS=$(3) HOLD_MARGIN=$${margins%%:*} HOLD_OUTPUT=$(FLOW_RESULTS)/$(2)_$$mode.odb \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mode_hold.tcl RUN_LOG_NAME_STEM=$(2)_$$mode || exit 1; \
	  input=$(FLOW_RESULTS)/$(2)_$$mode.odb; \
	done; \
	cp $$input $(FLOW_RESULTS)/$(2).odb

$(FLOW_RESULTS)/4_2_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb $(PROJECT_DIR)/flow/mode_hold.tcl $(GATE_LIBS)
	$(call mode_hold,$<,4_2_hold,placement,CTS)
	cp $@ $(FLOW_RESULTS)/4_cts.odb
	touch $@

$(FLOW_RESULTS)/5_1_hold.odb: $(FLOW_RESULTS)/5_1_grt.odb $(PROJECT_DIR)/flow/mode_hold.tcl $(GATE_LIBS)
	$(call mode_hold,$<,5_1_hold,global_routing,GRT)
	cp $@ $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

final: route
	$(ORFS) finish
	$(RECORD_STAMP)

# Repair of the routed design in a flow variant of its own
# One session splits clock nets whose sinks see too much slew
# (flow/clock_leaf.tcl), one for each mode repairs hold on the routed
# parasitics, then, only if a step added, resized or moved a cell, one
# routes the nets
# of those cells; the flow's final report and GDS steps run on its result,
# which is copied back beside the source as 6_eco.odb, .gds, .v, .spef and
# .sdc. With nothing repaired, the routed design itself is copied as 6_eco.
# Later mode sessions estimate the nets that earlier ones changed, and after
# the route every mode is timed once more on the ECO's own extraction, which
# must match its netlist (no STA-1651).
# Kept wires that land on a pin on a gcell line, which stopped the route
# with DRT-1231 (no access point) in R10, R12 and R13, are routed afresh
# from the start (flow/eco_contacts.tcl). A route that still stops on
# DRT-1231 runs again with the nets of those pins routed afresh, at most
# five times. ECO_REROUTE = all, the fallback, routes every signal net
# again from its guide instead (R11: 2 h 40 min on 14 threads).
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/barasat_flc/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/barasat_flc/$(ECO_VARIANT)
ECO_STEPS ?= shift func capture
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_ENV = ECO_SOURCE_DIR=$(FLOW_RESULTS) ECO_TOUCHED=$(ECO_RESULTS)/touched.txt \
	ECO_BLOCKED_PINS=$(ECO_RESULTS)/blocked_pins.txt ECO_REROUTE=$(ECO_REROUTE)
ECO_REROUTE ?= touched
ECO_HOLD_MARGIN_shift ?= 10
ECO_HOLD_MARGIN_func ?= 8
ECO_HOLD_MARGIN_capture ?= 8
# A mode whose worst hold on the routed parasitics is at or above the
# trigger (ps) is not repaired (flow/mode_hold.tcl, run R12).
ECO_HOLD_TRIGGER ?= 2
# A clock net is split before the hold steps (flow/clock_leaf.tcl, run R19)
# where a register clock pin's slew at the slow corner exceeds the first
# bound (ps) or another sink's exceeds the second. Sign-off's limit is 60 ps
# at TT at the registers; on wire-bound leaves the slow corner reads about
# the same (R19: 153.4 ps at SS, 150.8 at TT).
ECO_CLOCK_LEAF_SLEW ?= 55
ECO_CLOCK_NET_SLEW ?= 200
# Hold rounds: after the route, a mode and corner whose hold on the ECO's own
# extraction is under the trigger gets another round of the hold steps on
# that design and another route, up to this many rounds in all (run R20:
# the clock net split moved clk_lk arrivals that the hold steps had only
# estimated, and the route read -10.3 ps).
ECO_HOLD_ROUNDS ?= 2

eco: $(FLOW_RESULTS)/6_eco.odb

$(FLOW_RESULTS)/6_eco.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_ONLY_INPUTS) $(PROJECT_DIR)/flow/mode_hold.tcl \
		$(wildcard $(PROJECT_DIR)/flow/sdc/*.sdc) $(GATE_LIBS)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/touched.txt $(ECO_RESULTS)/blocked_pins.txt
	touch $(ECO_RESULTS)/touched.txt
	HOLD_GATE_VIEWS=$(GATE_VIEWS) CLOCK_LEAF_INPUT=$(FLOW_RESULTS)/6_final.odb CLOCK_LEAF_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_LEAF_SLEW=$(ECO_CLOCK_LEAF_SLEW) CLOCK_NET_SLEW=$(ECO_CLOCK_NET_SLEW) CLOCK_LEAF_OUTPUT=$(ECO_RESULTS)/6_eco_clock.odb ECO_TOUCHED=$(ECO_RESULTS)/touched.txt \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_leaf.tcl RUN_LOG_NAME_STEM=6_eco_clock
	input=$(ECO_RESULTS)/6_eco_clock.odb; parasitics=$(FLOW_RESULTS)/6_final.spef; \
	for hold_round in $$(seq 1 $(ECO_HOLD_ROUNDS)); do \
	  suffix=$$([ $$hold_round = 1 ] || echo _round$$hold_round); \
	  if [ $$hold_round -gt 1 ]; then \
	    low=$$(for step in $(ECO_STEPS); do grep 'FLW-0965' $(ECO_LOGS)/6_eco_timing_$$step.log; done \
	      | sed -E 's/.*hold (-?[0-9.]+) ps.*/\1/' | awk -v trigger=$(ECO_HOLD_TRIGGER) '$$1 < trigger' | wc -l); \
	    test $$low -gt 0 || break; \
	    echo "ECO: $$low mode and corner timings under the $(ECO_HOLD_TRIGGER) ps hold trigger after the route, hold round $$hold_round"; \
	    cp $(ECO_LOGS)/6_eco_route.log $(ECO_LOGS)/6_eco_route_hold$$((hold_round - 1)).log; \
	    for step in $(ECO_STEPS); do cp $(ECO_LOGS)/6_eco_timing_$$step.log $(ECO_LOGS)/6_eco_timing_$${step}_hold$$((hold_round - 1)).log; done; \
	    for kind in odb spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_RESULTS)/6_eco_routed$$((hold_round - 1)).$$kind || exit 1; done; \
	    input=$(ECO_RESULTS)/6_eco_routed$$((hold_round - 1)).odb; parasitics=$(ECO_RESULTS)/6_eco_routed$$((hold_round - 1)).spef; \
	    rm -f $(ECO_RESULTS)/touched.txt $(ECO_RESULTS)/blocked_pins.txt; touch $(ECO_RESULTS)/touched.txt; \
	  fi; \
	  for pair in $(foreach step,$(ECO_STEPS),$(step):$(ECO_HOLD_MARGIN_$(step))); do \
	    step=$${pair%%:*}; \
	    HOLD_GATE_VIEWS=$(GATE_VIEWS) HOLD_MODE=$$step HOLD_INPUT=$$input HOLD_PARASITICS=$$parasitics \
	      HOLD_MARGIN=$${pair#*:} HOLD_TRIGGER=$(ECO_HOLD_TRIGGER) HOLD_OUTPUT=$(ECO_RESULTS)/6_eco_$$step$$suffix.odb HOLD_TOUCHED=$(ECO_RESULTS)/touched.txt \
	      $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mode_hold.tcl RUN_LOG_NAME_STEM=6_eco_$$step$$suffix || exit 1; \
	    input=$(ECO_RESULTS)/6_eco_$$step$$suffix.odb; \
	  done; \
	  if [ ! -s $(ECO_RESULTS)/touched.txt ]; then \
	    if [ $$hold_round = 1 ]; then \
	      echo "ECO: no cell repaired, the routed design stands as 6_eco"; \
	      for kind in gds v spef sdc odb; do cp $(FLOW_RESULTS)/6_final.$$kind $(FLOW_RESULTS)/6_eco.$$kind || exit 1; done; \
	      echo "$(ECO_INPUTS_SUM)" > $(ECO_STAMP); \
	      exit 0; \
	    fi; \
	    echo "FAIL: hold round $$hold_round repaired no cell, with hold under the trigger"; exit 1; \
	  fi; \
	  for round in 1 2 3 4 5; do \
	    $(ECO_ENV) ECO_INPUT=$$input \
	      $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_route && break; \
	    cp $(ECO_LOGS)/6_eco_route.log $(ECO_LOGS)/6_eco_route_round$$round.log; \
	    grep -o 'DRT-1231\] Pin [^ ]*' $(ECO_LOGS)/6_eco_route.log | cut -d' ' -f3 \
	      >> $(ECO_RESULTS)/blocked_pins.txt || { echo "FAIL: ECO route stopped, and not on DRT-1231"; exit 1; }; \
	    echo "ECO route round $$round stopped on DRT-1231: $$(wc -l < $(ECO_RESULTS)/blocked_pins.txt) pins to route afresh"; \
	    test $$round -lt 5 || { echo "FAIL: ECO route still blocked after five rounds"; exit 1; }; \
	  done; \
	  $(ORFS_ECO) do-6_report do-gds || exit 1; \
	  for step in $(ECO_STEPS); do \
	    HOLD_GATE_VIEWS=$(GATE_VIEWS) HOLD_MODE=$$step HOLD_INPUT=$(ECO_RESULTS)/6_final.odb HOLD_PARASITICS=$(ECO_RESULTS)/6_final.spef \
	      HOLD_REPORT_ONLY=1 $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mode_hold.tcl RUN_LOG_NAME_STEM=6_eco_timing_$$step || exit 1; \
	    if grep -q STA-1651 $(ECO_LOGS)/6_eco_timing_$$step.log; then \
	      echo "FAIL: the ECO's extraction does not match its netlist in $$step (STA-1651)"; exit 1; \
	    fi; \
	    grep 'FLW-0965' $(ECO_LOGS)/6_eco_timing_$$step.log || { echo "FAIL: no timing of $$step after the ECO"; exit 1; }; \
	    test -z "$$suffix" || cp $(ECO_LOGS)/6_eco_timing_$$step.log $(ECO_LOGS)/6_eco_timing_$$step$$suffix.log; \
	  done; \
	done; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || exit 1; \
	for kind in gds v spef sdc odb; do cp $(ECO_RESULTS)/6_final.$$kind $(FLOW_RESULTS)/6_eco.$$kind || exit 1; done; \
	echo "$(ECO_INPUTS_SUM)" > $(ECO_STAMP)

# Picture of the final layout
PICTURE_GDS ?= $(FLOW_RESULTS)/6_final.gds
PICTURE_OUT ?= $(PROJECT_DIR)/runs/layout.png

picture:
	mkdir -p $(PROJECT_DIR)/runs
	klayout -zz -rd gds=$(PICTURE_GDS) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$(PICTURE_OUT) -r $(PROJECT_DIR)/flow/layout_picture.py

# CI: synthesis through global placement, then the placement checks
ci-place: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb LEGAL=0

# Constraints of every mode, SRAMs, supplies, floorplan and scan targets
PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
LEGAL ?= 1
CHECK_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PLACED_DB=$(PLACED_DB) LEGAL=$(LEGAL) \
	MACRO_VIEW_DIR=$(PROJECT_DIR)/build/views FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk

check-place: $(MACRO_VIEWS)
	mkdir -p $(FLOW_LOGS)
	status=0; \
	for mode in func shift capture; do \
	  MODE=$$mode $(CHECK_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/check_place.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/check_place_$$mode.log || status=1; \
	done; \
	$(CHECK_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan.log || status=1; \
	exit $$status

# Any other flow target, for example orfs-clean_place
orfs-%:
	$(ORFS) $*
include project.mk
include views/views.mk
include checks/power.mk

# Bump table of the sign-off configuration, from the floorplan
bumps: floorplan
	cp $(FLOW_WORK)/bumps.toml signoff/barasat_flc.bumps.toml.new
	{ echo "# Generated by flow/bumps.tcl from the floorplan of the committed flow; remake with make bumps."; cat signoff/barasat_flc.bumps.toml.new; } > signoff/barasat_flc.bumps.toml
	rm signoff/barasat_flc.bumps.toml.new
