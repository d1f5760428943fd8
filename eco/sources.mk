# ECO 1 sources: release 1.2's RTL, testbench and model with the counter patch

ECO1_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR ?= $(abspath $(dir $(ECO1_MAKEFILE))/..)
SIGNOFF_CORES ?= 4

ECO1_PATCH := $(PROJECT_DIR)/eco/counter_saturate.patch
ECO1_FOLDERS := rtl tb model
ECO1_FROZEN := $(shell find $(addprefix $(PROJECT_DIR)/,$(ECO1_FOLDERS)) -type f)
ECO1_COPY := $(PROJECT_DIR)/build/eco1
ECO1_COPY_STAMP := $(ECO1_COPY)/sources.stamp
ECO1_SIGNOFF_CONFIG := signoff/barasat_flc_eco1.toml

.PHONY: eco1-sources eco1-function

eco1-sources: $(ECO1_COPY_STAMP)

# The copy is patched in a folder of its own and moved in only when every
# hunk applied exactly (no fuzz). A patch that no longer fits the frozen
# sources stops the build and removes the old copy, so that no later step
# runs on a copy of an earlier patch.
$(ECO1_COPY_STAMP): $(ECO1_PATCH) $(ECO1_FROZEN) $(ECO1_MAKEFILE)
	rm -rf $(ECO1_COPY)/patching
	mkdir -p $(ECO1_COPY)/patching
	cp -r $(addprefix $(PROJECT_DIR)/,$(ECO1_FOLDERS)) $(ECO1_COPY)/patching/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_COPY)/patching -i $(ECO1_PATCH) \
	  || { rm -rf $(addprefix $(ECO1_COPY)/,$(ECO1_FOLDERS)) $@; echo "FAIL: $(ECO1_PATCH) does not apply to $(ECO1_FOLDERS)"; exit 1; }
	rm -rf $(addprefix $(ECO1_COPY)/,$(ECO1_FOLDERS))
	mv $(addprefix $(ECO1_COPY)/patching/,$(ECO1_FOLDERS)) $(ECO1_COPY)/
	rmdir $(ECO1_COPY)/patching
	touch $@

# RTL bench, coverage and mutants of the ECO level
eco1-function: eco1-sources
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco1-function
