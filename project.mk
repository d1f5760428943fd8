# Function, sign-off and CI targets
SIGNOFF_CONFIG := signoff/barasat_flc.toml
SIGNOFF_CORES ?= 4

include model/murphi/model.mk
include checks/checks.mk

.PHONY: bench function early ci signoff-run signoff

# RTL bench through sign-off; function adds coverage, mutants and the
# faults of signoff/barasat_flc.toml, which the bench must catch
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the placed database, every mode and corner
early: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

# Continuous integration: about 30 minutes
# eco1-function keeps the counter patch building on the current sources.
ci: function ci-place early eco1-function

# Full sign-off of the routed design, then the project's own checks
# SIGNOFF_ARGS=--record writes runs/signoff.csv, which the record check
# compares later runs with; commit it after a change that moves the figures.
# Sign-off writes to SIGNOFF_OUT (checks/checks.mk), where the own checks
# read its parasitics and power; a sign-off run kept elsewhere is checked
# with SIGNOFF_OUT set to its folder.
SIGNOFF_ARGS ?=

signoff-run: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The routed design from an empty build to its sign-off and own checks.
# Each part after the ECO stage runs even when an earlier one fails, and
# the target fails if any of them did.
signoff: final
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory picture PICTURE_GDS=$(FLOW_RESULTS)/6_eco.gds || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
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
