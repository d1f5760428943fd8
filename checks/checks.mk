# Own checks beside sign-off: clock controllers, reset X, scan shift, Vt mix, clock trees, scan_en, timing models

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CHECKS_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS ?= $(PROJECT_DIR)/build/flow/results/asap7/barasat_flc/base
NUM_CORES ?= 4

CHECKS_WORK := $(PROJECT_DIR)/build/checks
CHECKS_CASES := $(PROJECT_DIR)/tests/cases
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS := $(wildcard $(PROJECT_DIR)/model/macros/*.sv)
CHECKS_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# Netlists and databases. The signed-off design is the routed one after the
# ECO stage (6_eco.*); STAGE=final takes the flow's own instead.
STAGE ?= eco
SYNTH_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/1_2_yosys.v))
OCC_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_$(STAGE).v) $(SYNTH_NETLIST))
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
CAPTURE_NETLIST ?= $(FLOW_RESULTS)/6_$(STAGE).v
VT_DESIGN ?= $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_$(STAGE).odb 5_route.odb 4_cts.odb 3_place.odb)) $(SYNTH_NETLIST))
VT_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
VT_PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
CLOCK_DB ?= $(FLOW_RESULTS)/6_$(STAGE).odb
# Sign-off's output folder, from the project folder
SIGNOFF_OUT ?= build/signoff/barasat_flc
CLOCK_SPEF_DIR ?= $(abspath $(PROJECT_DIR)/$(SIGNOFF_OUT))/parasitics
CLOCK_SPEF ?= $(wildcard $(FLOW_RESULTS)/6_$(STAGE).spef)
SCAN_EN_DB ?= $(CLOCK_DB)
SCAN_EN_SPEF_DIR ?= $(CLOCK_SPEF_DIR)

.PHONY: checks checks-cases occ-sim xcheck xcheck-rtl xcheck-netlist scan-sim scan-example vt-share clock-check \
	scan-en-check chain-map capture-sim occ-sim-case xcheck-case scan-sim-case capture-sim-case vt-share-case \
	clock-check-case scan-en-check-case model-check model-check-case model-check-case-model

checks: occ-sim xcheck scan-sim capture-sim vt-share clock-check scan-en-check model-check

checks-cases: occ-sim-case xcheck-case scan-sim-case capture-sim-case vt-share-case clock-check-case scan-en-check-case model-check-case

# Kit models for netlist simulation
# Flop and latch outputs get 20 ps, because the clock trees simulate with zero
# delay and a flop would otherwise race the next one on a deeper branch.
CHECKS_KIT := $(CHECKS_WORK)/kit/asap7_cells.v

$(CHECKS_KIT): $(KIT_MODELS)
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' \
	  $(KIT_MODELS) $(KIT_VERILOG)/empty.v > $@.tmp
	test "$$(grep -c 'buf #(0.02)' $@.tmp)" -gt 20
	mv $@.tmp $@

# Clock controllers, cut from the synthesized netlist
occ-sim: $(CHECKS_KIT)
	$(CHECKS_DIR)/occ_sim.sh "$(OCC_NETLIST)" $(CHECKS_WORK)/occ $(CHECKS_KIT) u_occ_fl:clk_fl u_occ_lk:clk_lk

occ-sim-case: $(CHECKS_KIT)
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/occ-sim.log "3 pulses" \
	  $(CHECKS_DIR)/occ_sim.sh $(CHECKS_CASES)/occ_three_pulses.v $(CHECKS_WORK)/cases/occ $(CHECKS_KIT) u_occ_fl:clk_fl
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/occ-sim-runt.log "RUNT [0-9]+ phases shorter than 450 ps" \
	  $(CHECKS_DIR)/occ_sim.sh $(CHECKS_CASES)/occ_mode_change_runt.v $(CHECKS_WORK)/cases/occ-runt $(CHECKS_KIT) u_occ_fl:clk_fl

# Reset X check on the synthesized netlist. Icarus 13 cannot compile the RTL
# itself (packed array parameters and variable indexes into packed 2-D
# arrays), so xcheck-rtl is kept to show that and is not part of checks.
xcheck: xcheck-netlist

xcheck-rtl:
	$(CHECKS_DIR)/xcheck.sh $(CHECKS_WORK)/xcheck $(CHECKS_DIR)/xcheck_tb.sv \
	  $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) $(MACRO_MODELS) $(KIT_MODELS)

xcheck-netlist: $(CHECKS_KIT)
	test -f "$(XCHECK_NETLIST)" || { echo "FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_WORK)/xcheck-netlist
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(CHECKS_WORK)/xcheck-netlist/netlist_r.v
	$(CHECKS_DIR)/xcheck.sh $(CHECKS_WORK)/xcheck-netlist/run $(CHECKS_DIR)/xcheck_tb.sv \
	  $(CHECKS_WORK)/xcheck-netlist/netlist_r.v $(MACRO_MODELS) $(CHECKS_KIT)

xcheck-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/xcheck.log "fl_rx_ready is x" \
	  $(CHECKS_DIR)/xcheck.sh $(CHECKS_WORK)/cases/xcheck $(CHECKS_DIR)/xcheck_tb.sv \
	  $(CHECKS_CASES)/xcheck_ready_not_reset.sv

# Scan shift through every chain
scan-sim: $(CHECKS_KIT)
	python3 $(CHECKS_DIR)/scan_sim.py --netlist "$(SCAN_NETLIST)" --models $(CHECKS_KIT) $(MACRO_MODELS) \
	  --out $(CHECKS_WORK)/scan/$(notdir $(basename $(SCAN_NETLIST)))

# The synthesized netlist with flops swapped and stitched, standing in for the final one
scan-example: $(CHECKS_KIT)
	mkdir -p $(CHECKS_WORK)/scan-example
	python3 $(CHECKS_DIR)/scan_stitch.py --netlist "$(SYNTH_NETLIST)" --models $(CHECKS_KIT) $(MACRO_MODELS) \
	  --out $(CHECKS_WORK)/scan-example/stitched.v
	python3 $(CHECKS_DIR)/scan_sim.py --netlist $(CHECKS_WORK)/scan-example/stitched.v \
	  --models $(CHECKS_KIT) $(MACRO_MODELS) --out $(CHECKS_WORK)/scan/example

scan-sim-case: $(CHECKS_KIT)
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/scan-sim.log "open_net has no driver" \
	  python3 $(CHECKS_DIR)/scan_sim.py --netlist $(CHECKS_CASES)/scan_chain_open.v \
	  --models $(CHECKS_KIT) $(MACRO_MODELS) --out $(CHECKS_WORK)/cases/scan

# Chain map of the final netlist, kept in the repository beside the scan test procedure
CHAIN_MAP ?= $(PROJECT_DIR)/doc/scan_chain_map.txt
CHAIN_MAP_SOURCE ?= $(notdir $(CAPTURE_NETLIST))

chain-map: $(CHECKS_KIT)
	python3 $(CHECKS_DIR)/chain_map.py --netlist "$(CAPTURE_NETLIST)" --models $(CHECKS_KIT) $(MACRO_MODELS) \
	  --out $(CHAIN_MAP) --source "$(CHAIN_MAP_SOURCE)"

# At-speed capture in clk_fl and clk_lk against a prediction from the same netlist
CAPTURE_RUN = python3 $(CHECKS_DIR)/capture_sim.py --models $(CHECKS_KIT) $(MACRO_MODELS) --jobs $(NUM_CORES)

capture-sim: $(CHECKS_KIT)
	$(CAPTURE_RUN) --netlist "$(CAPTURE_NETLIST)" --out $(CHECKS_WORK)/capture/$(notdir $(basename $(CAPTURE_NETLIST)))

capture-sim-case: $(CHECKS_KIT)
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/capture-sim.log "mismatch: clk_fl .*u_sync_request\.q" \
	  $(CAPTURE_RUN) --netlist "$(CAPTURE_NETLIST)" --domains clk_fl --fault $(CHECKS_CASES)/capture_d_inverted.txt \
	  --out $(CHECKS_WORK)/cases/capture

# SLVT share of the newest design, utilization at floorplan and after placement
VT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECKS_OPENROAD) $(CHECKS_DIR)/vt_share.tcl

vt-share:
	set -o pipefail; status=0; \
	VT_DESIGN="$(VT_DESIGN)" $(VT_RUN) | grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' || status=1; \
	env -u VT_DESIGN FLOORPLAN_DB="$(VT_FLOORPLAN_DB)" $(VT_RUN) | grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' || status=1; \
	if [ -f "$(VT_PLACED_DB)" ]; then \
	  env -u VT_DESIGN PLACED_DB="$(VT_PLACED_DB)" $(VT_RUN) | grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' || status=1; \
	else \
	  echo "note: no placed database $(VT_PLACED_DB) yet"; \
	fi; \
	case "$(VT_DESIGN)" in *.odb) \
	  env -u VT_DESIGN PLACED_DB="$(VT_DESIGN)" $(VT_RUN) | grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' || status=1 ;; \
	esac; \
	exit $$status

vt-share-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/vt-share.log "SLVT share .* is above" \
	  env VT_DESIGN=$(CHECKS_CASES)/vt_slvt_heavy.v $(VT_RUN)
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/vt-share-floorplan.log "outside 56% \+- 2" \
	  env FLOORPLAN_DB=$(CHECKS_CASES)/floorplan_core_oversized.def $(VT_RUN)

# Clock trees of the routed database, one openroad session for each mode and corner
CLOCK_RUN = CLOCK_WORK=$(CHECKS_WORK)/clock PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	CLOCK_MACRO_VIEWS="$(wildcard $(PROJECT_DIR)/build/views/*.lib)"

clock-check:
	CLOCK_DB="$(CLOCK_DB)" CLOCK_SDC_DIR=$(PROJECT_DIR)/flow/sdc CLOCK_SPEF_DIR="$(CLOCK_SPEF_DIR)" \
	  CLOCK_SPEF="$(CLOCK_SPEF)" $(CLOCK_RUN) $(CHECKS_DIR)/clock_check.sh

clock-check-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/clock-check.log "from the port to .* over 420" \
	  env CLOCK_DB=$(CHECKS_CASES)/clock_tree_too_deep.v CLOCK_SDC_FILE=$(CHECKS_CASES)/clock_tree_too_deep.sdc \
	  CLOCK_SPEF=none CLOCK_MODES=func $(CLOCK_RUN) CLOCK_WORK=$(CHECKS_WORK)/cases/clock $(CHECKS_DIR)/clock_check.sh

# Fall of scan_en at every SE pin against each controller's wait, capture
# constraints with scan_en free, sign-off's parasitics at SS and FF
SCAN_EN_RUN = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	SCAN_EN_MACRO_VIEWS="$(wildcard $(PROJECT_DIR)/build/views/*.lib)"

scan-en-check:
	SCAN_EN_DB="$(SCAN_EN_DB)" SCAN_EN_SDC=$(PROJECT_DIR)/flow/sdc/capture.sdc SCAN_EN_SPEF_DIR="$(SCAN_EN_SPEF_DIR)" \
	  SCAN_EN_WORK=$(CHECKS_WORK)/scan-en $(SCAN_EN_RUN) $(CHECKS_DIR)/scan_en_check.sh

scan-en-check-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/scan-en-check.log "scan_en reaches .* over the .* limit" \
	  env SCAN_EN_DB=$(CHECKS_CASES)/scan_en_long_wire.v SCAN_EN_SDC=$(CHECKS_CASES)/scan_en_long_wire.sdc \
	  SCAN_EN_SPEF=$(CHECKS_CASES)/scan_en_long_wire.spef SCAN_EN_CONTROLLERS=u_occ_fl:clk_fl \
	  $(SCAN_EN_RUN) SCAN_EN_WORK=$(CHECKS_WORK)/cases/scan-en $(CHECKS_DIR)/scan_en_check.sh

# Liberty models of the hand-off against the flat netlist and SPEF they came from
# The tolerance is 5 ps: the models take their setup and hold at a 20 ps
# input edge and their clock-to-output from a load table, while the flat
# design sees the BUFx4 driver's edge and the port net's own RC.
MODEL_HANDOFF ?= $(PROJECT_DIR)/build/handoff
MODEL_RUN = PLATFORM_DIR=$(PLATFORM_DIR) MODEL_NETLIST=$(MODEL_HANDOFF)/barasat_flc.v \
	MODEL_SPEF_PATTERN=$(MODEL_HANDOFF)/barasat_flc_%s.spef MODEL_SDC_SOURCE=$(PROJECT_DIR)/flow/sdc/func.sdc \
	MODEL_MACRO_VIEWS="$(wildcard $(PROJECT_DIR)/build/views/*.lib)" MODEL_TOLERANCE=5

model-check: $(addprefix $(MODEL_HANDOFF)/,barasat_flc.v barasat_flc_SS.spef barasat_flc_FF.spef barasat_flc_func_SS.lib barasat_flc_func_FF.lib)
	$(MODEL_RUN) MODEL_WORK=$(CHECKS_WORK)/model MODEL_CORNERS="SS FF" \
	  MODEL_LIBERTY_PATTERN=$(MODEL_HANDOFF)/barasat_flc_func_%s.lib $(CHECKS_DIR)/model_check.sh

model-check-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/model-check.log "[0-9]+ clock_to_output figures off by more than 5 ps" \
	  env $(MODEL_RUN) MODEL_WORK=$(CHECKS_WORK)/cases/model MODEL_CORNERS=SS \
	  MODEL_LIBERTY_PATTERN=$(CHECKS_CASES)/model_clock_driver_%s.lib.gz $(CHECKS_DIR)/model_check.sh

# The bad model of the case: written from the signed-off SDC as it is, so the
# clock port's BUFx4 driver sits in every arc and the 5 fF output load is
# counted twice. Remake it only with the database it is compared against.
model-check-case-model: $(MACRO_VIEWS)
	mkdir -p $(CHECKS_WORK)/cases
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(PROJECT_DIR)/flow/sdc/func.sdc \
	  VIEWS_LIBS="$(call views_libraries,SS)" VIEWS_MODEL=$(CHECKS_WORK)/cases/model_clock_driver_SS.lib \
	  VIEWS_LIBRARY=barasat_flc_func_SS_clock_driver VIEWS_ARRIVALS=$(CHECKS_WORK)/cases/model_clock_driver_arrivals.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWS_OPENROAD) $(PROJECT_DIR)/views/model.tcl > $(CHECKS_WORK)/cases/model_clock_driver.log 2>&1
	gzip -n -c $(CHECKS_WORK)/cases/model_clock_driver_SS.lib > $(CHECKS_CASES)/model_clock_driver_SS.lib.gz
