# Function, sign-off and CI targets
SIGNOFF_CONFIG := signoff/barasat_flc.toml
SIGNOFF_CORES ?= 4

include model/murphi/model.mk
include checks/checks.mk

.PHONY: bench function early eco1-early ci signoff-run signoff signoff-frozen signoff-eco1

# RTL bench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the placed database, every mode and corner
early: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

# Continuous integration: about 30 minutes
# The ECO level's function checks run on the patched copy, and its early
# run on the synthesis of that copy, since CI places release 1.2 only.
ci: function ci-place early eco1-function eco1-early

eco1-early: eco1-synth
	signoff run $(ECO1_SIGNOFF_CONFIG) --early $(ECO1_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

# Full sign-off of the routed design, then the project's own checks
# SIGNOFF_ARGS=--record writes runs/signoff.csv, which the record check
# compares later runs with; commit it after a change that moves the figures.
# Sign-off writes to SIGNOFF_OUT (checks/checks.mk), where the own checks
# read its parasitics and power; a sign-off run kept elsewhere is checked
# with SIGNOFF_OUT set to its folder.
SIGNOFF_ARGS ?=

signoff-run: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Both levels in one run: release 1.2 from an empty build to its sign-off
# and own checks, and ECO 1 on release 1.2's routed design. The patched
# sources are synthesized and their bench is run beside release 1.2's flow.
# Release 1.2's views, sign-off and checks then run beside the ECO's edit
# and route, each side on about half of the cores, and the ECO's views,
# sign-off and checks follow its route. Each part runs even when an earlier
# one fails, and the target fails if any of them did.
SIGNOFF_SIDE_CORES ?= 6
ECO1_CORES ?= 8

signoff: final eco1-synth eco1-bench
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -k signoff-frozen signoff-eco1

signoff-frozen:
	status=0; \
	$(MAKE) --no-print-directory picture PICTURE_GDS=$(FLOW_RESULTS)/6_eco.gds || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) || status=1; \
	$(MAKE) --no-print-directory -k checks NUM_CORES=$(SIGNOFF_SIDE_CORES) || status=1; \
	exit $$status

signoff-eco1:
	$(MAKE) --no-print-directory eco1 NUM_CORES=$(ECO1_CORES)
	status=0; \
	$(MAKE) --no-print-directory eco1-picture || status=1; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	$(MAKE) --no-print-directory eco1-signoff-run SIGNOFF_CORES=$(ECO1_CORES) || status=1; \
	$(MAKE) --no-print-directory eco1-checks NUM_CORES=$(ECO1_CORES) || status=1; \
	exit $$status

# Picture of a database before its GDS exists (global route by default)
PICTURE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram_256x64.lef)

picture-def:
	mkdir -p build/picture runs
	echo "read_db $(PICTURE_DB); write_def build/picture/layout.def" > build/picture/write_def.tcl
	openroad -exit -no_init build/picture/write_def.tcl
	klayout -zz -rd def_file=build/picture/layout.def -rd lefs="$(PICTURE_LEFS)" -rd out=runs/layout.png -r flow/layout_picture_def.py
include eco/sources.mk
