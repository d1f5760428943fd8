# ECO 1 (not released): saturating event counters on release 1.2's routed design
#
# The patched sources (eco/sources.mk) are synthesized with the frozen
# synthesis script in a flow variant of their own, and the layout ECO edits
# release 1.2's 6_eco.odb. Each step keeps its result while the content of
# its inputs is unchanged, so a new checkout redoes only what changed.

ECO1_VARIANT := eco1
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/barasat_flc/$(ECO1_VARIANT)
ECO1_LOGS := $(FLOW_WORK)/logs/asap7/barasat_flc/$(ECO1_VARIANT)
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/barasat_flc/$(ECO1_VARIANT)
ORFS_ECO1 = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO1_VARIANT),$(ORFS))
ECO1_START := $(FLOW_RESULTS)/6_eco.odb
ECO1_START_SDC := $(FLOW_RESULTS)/6_eco.sdc
ECO1_SIGNOFF_CONFIG := signoff/barasat_flc_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/barasat_flc-eco1

.PHONY: eco1 eco1-synth eco1-bench eco1-edit eco1-route eco1-layout eco1-timing eco1-signoff-run

# Content stamp: $(call eco1_kept,step,files) is true when the step's
# inputs hash as they did when its results were made.
eco1_sum = $$(cat $(2) | sha1sum | cut -c1-40)
eco1_kept = sum=$(call eco1_sum,$(1),$(2)); test -f $(ECO1_RESULTS)/$(1).sha1 && test "$$(cat $(ECO1_RESULTS)/$(1).sha1)" = "$$sum"
eco1_stamp = echo "$$sum" > $(ECO1_RESULTS)/$(1).sha1

# Synthesis of the patched sources
# The patched files are listed when the recipe runs, since eco1-sources
# makes them after this file is read.
ECO1_SYNTH_INPUTS = $$sources $(filter-out $(PROJECT_DIR)/rtl/%,$(FLOW_INPUTS)) $(MACRO_VIEWS)

eco1-synth: eco1-sources $(MACRO_VIEWS)
	@mkdir -p $(ECO1_RESULTS)
	@sources="$$(echo $(PROJECT_DIR)/build/eco1/rtl/*.sv)"; \
	if $(call eco1_kept,synth,$(ECO1_SYNTH_INPUTS)); then \
	  echo "ECO 1 synthesis: inputs unchanged, $(ECO1_RESULTS)/1_2_yosys.v kept"; \
	else \
	  rm -f $(ECO1_RESULTS)/1_* $(ECO1_RESULTS)/synth.sha1; \
	  $(ORFS_ECO1) synth VERILOG_FILES="$$sources" || exit 1; \
	  grep -E '^ +[0-9]+ .* cells$$' $(ECO1_REPORTS)/synth_stat.txt | head -1; \
	  $(call eco1_stamp,synth); \
	fi

# Bench of the patched sources, early
eco1-bench: eco1-sources
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j 2 --out build/signoff/eco1-bench

# Netlist and placement edit
ECO1_EDIT_INPUTS = $(ECO1_START) $(ECO1_RESULTS)/1_2_yosys.v $(PROJECT_DIR)/eco/edit.tcl $(PROJECT_DIR)/flow/eco_contacts.tcl

eco1-edit: eco1-synth eco
	@if $(call eco1_kept,edit,$(ECO1_EDIT_INPUTS)); then \
	  echo "ECO 1 edit: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO1_RESULTS)/edit.sha1; \
	  ECO_START=$(ECO1_START) ECO_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v ECO_WORK=$(ECO1_RESULTS) \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/edit.tcl RUN_LOG_NAME_STEM=eco1_edit || exit 1; \
	  cat $(ECO1_RESULTS)/edit_report.txt; \
	  $(call eco1_stamp,edit); \
	fi

# Route of the ECO's nets alone, with every other net held
ECO1_ROUTE_INPUTS = $(ECO1_RESULTS)/edited.def $(ECO1_RESULTS)/route_nets.txt $(ECO1_RESULTS)/added_cells.txt $(PROJECT_DIR)/eco/route.tcl

eco1-route: eco1-edit
	@if $(call eco1_kept,route,$(ECO1_ROUTE_INPUTS)); then \
	  echo "ECO 1 route: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO1_RESULTS)/route.sha1; \
	  start=$$(date +%s); \
	  ECO_WORK=$(ECO1_RESULTS) $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco1_route || exit 1; \
	  echo "ECO 1 route: $$(( $$(date +%s) - start )) s"; \
	  grep -E 'FLW-101[234]' $(ECO1_LOGS)/eco1_route.log; \
	  grep -q 'FLW-1013\] Detailed route ended with 0 violations' $(ECO1_LOGS)/eco1_route.log \
	    || { echo "FAIL: the ECO route left violations"; exit 1; }; \
	  $(call eco1_stamp,route); \
	fi

# Routed design, setup, final report and GDS
# The counters' top bits lose up to 130 ps of setup to the detector, which
# eco/setup_swap.tcl wins back by SLVT swaps down to the margin (ps).
ECO1_SETUP_MARGIN ?= 15
ECO1_LAYOUT_INPUTS = $(ECO1_RESULTS)/edited.odb $(ECO1_RESULTS)/routed_scratch.def $(ECO1_RESULTS)/routed_nets.txt \
	$(ECO1_START_SDC) $(PROJECT_DIR)/eco/wires.py $(PROJECT_DIR)/eco/final.tcl $(PROJECT_DIR)/eco/setup_swap.tcl \
	$(PROJECT_DIR)/eco/apply_swaps.tcl $(PROJECT_DIR)/flow/sdc/func.sdc $(GATE_LIBS)

eco1-layout: eco1-route $(GATE_LIBS)
	@if $(call eco1_kept,layout,$(ECO1_LAYOUT_INPUTS)); then \
	  echo "ECO 1 layout: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO1_RESULTS)/layout.sha1 $(ECO1_RESULTS)/6_*; \
	  python3 $(PROJECT_DIR)/eco/wires.py --routed $(ECO1_RESULTS)/routed_scratch.def \
	    --nets $(ECO1_RESULTS)/routed_nets.txt --out $(ECO1_RESULTS)/routed_wires.tcl || exit 1; \
	  ECO_WORK=$(ECO1_RESULTS) ECO_START_SDC=$(ECO1_START_SDC) \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/final.tcl RUN_LOG_NAME_STEM=eco1_final || exit 1; \
	  ECO_DESIGN=$(ECO1_RESULTS)/6_1_fill.odb ECO_WORK=$(ECO1_RESULTS) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	    HOLD_GATE_VIEWS=$(GATE_VIEWS) $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/setup_swap.tcl \
	    RUN_LOG_NAME_STEM=eco1_setup_swap || exit 1; \
	  grep 'FLW-1023' $(ECO1_LOGS)/eco1_setup_swap.log; \
	  ECO_DESIGN=$(ECO1_RESULTS)/6_1_fill.odb ECO_WORK=$(ECO1_RESULTS) \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/apply_swaps.tcl RUN_LOG_NAME_STEM=eco1_apply_swaps || exit 1; \
	  $(ORFS_ECO1) do-6_report do-gds || exit 1; \
	  cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc || exit 1; \
	  $(call eco1_stamp,layout); \
	fi

# Timing and hold repair by the ECO stage's own rules
# The release's ECO stage runs on the ECO's design as a flow variant: each
# mode is timed on the ECO's extraction and repaired only below the trigger,
# and with nothing repaired the design is copied as 6_eco.
ECO1_TIMING_INPUTS = $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.sdc $(ECO_INPUTS)

eco1-timing: eco1-layout $(GATE_LIBS)
	@if $(call eco1_kept,timing,$(ECO1_TIMING_INPUTS)) && test -f $(ECO1_RESULTS)/6_eco.odb; then \
	  echo "ECO 1 timing: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO1_RESULTS)/timing.sha1 $(ECO1_RESULTS)/6_eco.*; \
	  $(MAKE) --no-print-directory eco FLOW_VARIANT=$(ECO1_VARIANT) || exit 1; \
	  $(call eco1_stamp,timing); \
	fi

eco1: eco1-timing

# Hand-off views of the ECO, apart from release 1.2's
# Liberty and the budget are the ECO's own and are committed in views/eco1.
# The LEF and the model SDCs are built again and must equal release 1.2's.
ECO1_HANDOFF := $(PROJECT_DIR)/build/handoff-eco1
ECO1_VIEWS = $(MAKE) --no-print-directory VIEWS_RESULTS=$(ECO1_RESULTS) STAGE=eco HANDOFF=$(ECO1_HANDOFF) \
	VIEWS_COMMIT=$(PROJECT_DIR)/views/eco1 VIEWS_COMMITTED="$(notdir $(VIEWS_MODELS)) barasat_flc.budget.toml"

.PHONY: eco1-views eco1-views-update eco1-picture eco1-checks eco1-route-check eco1-cone-equiv eco1-cone-equiv-case

eco1-views: eco1
	$(ECO1_VIEWS) views

eco1-views-update: eco1
	$(ECO1_VIEWS) views-update

eco1-picture: eco1
	$(MAKE) --no-print-directory picture PICTURE_GDS=$(ECO1_RESULTS)/6_eco.gds PICTURE_OUT=$(PROJECT_DIR)/runs/layout_eco1.png

# Sign-off and own checks of the ECO level
# The floorplan and placement figures of vt-share are release 1.2's, which
# the ECO does not change.
eco1-signoff-run: $(MACRO_VIEWS)
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS)

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k checks FLOW_RESULTS=$(ECO1_RESULTS) STAGE=eco CHECKS_WORK=$(PROJECT_DIR)/build/checks-eco1 \
	  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) MODEL_HANDOFF=$(ECO1_HANDOFF) \
	  VT_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb VT_PLACED_DB=$(FLOW_RESULTS)/3_place.odb || status=1; \
	$(MAKE) --no-print-directory eco1-route-check || status=1; \
	$(MAKE) --no-print-directory eco1-cone-equiv || status=1; \
	exit $$status

# The router's check of the ECO's routed design
ECO1_ROUTE_CHECK := $(PROJECT_DIR)/build/checks-eco1/route

eco1-route-check:
	@mkdir -p $(ECO1_ROUTE_CHECK)
	@ECO_DESIGN=$(ECO1_RESULTS)/6_eco.odb ECO_WORK=$(ECO1_ROUTE_CHECK) ECO_NETS=$(ECO1_RESULTS)/routed_nets.txt \
	  $(OPENROAD) $(PROJECT_DIR)/eco/route_check.tcl > $(ECO1_ROUTE_CHECK)/route_check.log 2>&1; status=$$?; \
	grep -E 'FLW-104[135]' $(ECO1_ROUTE_CHECK)/route_check.log; \
	test $$status = 0 || { echo "FAIL: route check, see $(ECO1_ROUTE_CHECK)/route_check.log"; exit 1; }

# Next states of the CRC units against the patched synthesis
# The sign-off's proof leaves these registers undecided, since two mappings
# of the same parity trees defeat its SAT sweep; their algebraic normal forms
# are compared instead.
ECO1_CONE_REGISTERS = u_ds_fabric.u_ds_crc68_gen.* u_ds_fabric.u_ds_half_check.* \
	u_us_fabric.u_us_half_crc_gen.* u_link.u_us_crc68_check.* u_us_fabric.u_us_fl_tx.*
ECO1_CONE_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) $(MACRO_VIEWS)

eco1-cone-equiv: $(MACRO_VIEWS)
	@mkdir -p $(PROJECT_DIR)/build/checks-eco1
	python3 $(PROJECT_DIR)/checks/cone_equiv.py --gold $(ECO1_RESULTS)/1_2_yosys.v --gate $(ECO1_RESULTS)/6_eco.v \
	  --liberty $(ECO1_CONE_LIBERTY) $(foreach pattern,$(ECO1_CONE_REGISTERS),--register '$(pattern)') \
	  --hold scan_en=0 --hold scan_mode=0 --report $(PROJECT_DIR)/build/checks-eco1/cone_equiv.txt

# One XOR2 of a CRC cone made an XNOR2, which the comparison must name
eco1-cone-equiv-case: $(MACRO_VIEWS)
	sh $(PROJECT_DIR)/tests/cases/cone_equiv_fault.sh $(PROJECT_DIR)/build/checks-eco1/cases \
	  $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/6_eco.v
