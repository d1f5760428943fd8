# Power by mode and static IR drop by rail of a routed database

# Another run's database and sign-off output are given on the command line,
# for example POWER_RESULTS=... POWER_SIGNOFF_DIR=... POWER_SPEF=.../%s.spef.
# A %s in POWER_SPEF stands for the corner (TT, SS).
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_DB ?= $(POWER_RESULTS)/6_$(STAGE).odb
POWER_SPEF ?= $(POWER_RESULTS)/6_$(STAGE).spef
POWER_SIGNOFF_DIR ?= $(abspath $(PROJECT_DIR)/$(SIGNOFF_OUT))
# POWER_SDC_COMMIT takes the mode constraints of that commit instead of the
# checkout's, for a run built before the constraints last changed.
POWER_SDC_COMMIT ?=
POWER_SDC_DIR := $(if $(POWER_SDC_COMMIT),$(CHECKS_WORK)/power/sdc_$(POWER_SDC_COMMIT),$(PROJECT_DIR)/flow/sdc)
POWER_RUN ?= newest build
POWER_FIGURES ?= $(CHECKS_WORK)/power/power_modes.txt
# Every load takes as many scan_clk cycles as the longest chain: the ten
# clk_fl chains of 796 flops in run R16 (doc/scan_chain_map.txt).
POWER_CHAIN_LENGTH ?= 796

POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) POWER_LIMITS=$(PROJECT_DIR)/signoff/barasat_flc.limits.toml \
	POWER_BUMPS=$(PROJECT_DIR)/signoff/barasat_flc.bumps.toml POWER_CHAIN_LENGTH=$(POWER_CHAIN_LENGTH) \
	POWER_MACRO_VIEWS="$(wildcard $(PROJECT_DIR)/build/views/*.lib)"

.PHONY: power-modes power-modes-update power-modes-case

power-modes: $(MACRO_VIEWS) power-modes-case
ifneq ($(POWER_SDC_COMMIT),)
	mkdir -p $(POWER_SDC_DIR)
	for mode in func shift capture; do \
	  git -C $(PROJECT_DIR) show $(POWER_SDC_COMMIT):flow/sdc/$$mode.sdc > $(POWER_SDC_DIR)/$$mode.sdc || exit 1; \
	done
endif
	$(POWER_ENV) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) \
	  POWER_SDC_DIR=$(POWER_SDC_DIR) POWER_SDC_SOURCE="$(if $(POWER_SDC_COMMIT),commit $(POWER_SDC_COMMIT),the checkout)" \
	  POWER_RUN="$(POWER_RUN)" POWER_WORK=$(CHECKS_WORK)/power/sessions \
	  POWER_OUT=$(POWER_FIGURES) $(CHECKS_DIR)/power_modes.sh

# The committed figures of views/power_modes.txt
power-modes-update: power-modes
	cp $(POWER_FIGURES) $(PROJECT_DIR)/views/power_modes.txt

# A sign-off report whose power check names no workload run
checks-cases: power-modes-case

power-modes-case:
	$(CHECKS_DIR)/expect_failure.sh $(CHECKS_WORK)/cases/power-modes.log "unparsed sign-off power item" \
	  python3 $(CHECKS_DIR)/power_modes.py --report $(CHECKS_CASES)/power_report_no_workload.json \
	  --work $(CHECKS_WORK)/cases/power --run case --chain-length $(POWER_CHAIN_LENGTH) --supply-TT 0.7 \
	  --database none --spef none --signoff none --sdc-source none --out $(CHECKS_WORK)/cases/power/power_modes.txt
