# ==============================================================================
# Makefile : ring stop build
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all platform synth model FORCE
all: synth

FORCE:

# Rewrites the stamp only when the hashed content changes, so the targets that
# depend on it follow content and never file dates.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Seven-layer platform
# ------------------------------------------------------------------------------
# The script keeps its own hash stamp of the kit files it reads.
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7_7m

platform:
	$(PROJECT_DIR)/scripts/derive_platform.py $(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR   := $(BUILD_DIR)/synth
ORFS_WORK   := $(BUILD_DIR)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/ring_stop/base
NUM_CORES   := 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES)

SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
	$(PROJECT_DIR)/constraints/func.sdc \
	$(PROJECT_DIR)/flow/config.mk \
	$(PROJECT_DIR)/flow/synth_report.tcl \
	$(PLATFORM_DIR)/.inputs.sha256

synth: $(SYNTH_DIR)/ring_stop.v

$(SYNTH_DIR)/inputs.sha256: platform FORCE
	$(call update_stamp,$(SYNTH_INPUTS),$(ORFS))

# ORFS judges by dates, so its synthesis results are cleared before each run.
$(SYNTH_DIR)/ring_stop.v: $(SYNTH_DIR)/inputs.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/synth_report.tcl RUN_LOG_NAME_STEM=synth_report SYNTH_REPORT_DIR=$(SYNTH_DIR)
	cp $(ORFS_WORK)/reports/asap7/ring_stop/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	cp $(ORFS_RESULT)/1_2_yosys.sdc $(SYNTH_DIR)/ring_stop.sdc
	cp $(ORFS_RESULT)/1_2_yosys.v $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------
model:
	$(MAKE) -C $(PROJECT_DIR)/model

-include $(PROJECT_DIR)/flow/pnr.mk
-include $(PROJECT_DIR)/flow/backend.mk

# ------------------------------------------------------------------------------
# Test command
# ------------------------------------------------------------------------------
SIGNOFF      = signoff run $(PROJECT_DIR)/signoff/ring_stop.toml -j $(NUM_CORES)
CHECK_DIR   := $(BUILD_DIR)/check

.PHONY: check check-function check-flow check-own

check: check-function check-flow check-own

check-function: platform
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

check-flow: place
	$(SIGNOFF) --early $(BUILD_DIR)/flow/3_place.odb --out $(CHECK_DIR)/early
	$(MAKE) --no-print-directory floorplan-check floorplan-check-negative

# The four-state check must also fail once with an input left unknown.
check-own:
	@mkdir -p $(CHECK_DIR)
	bash $(PROJECT_DIR)/tests/xcheck/run_xcheck.sh
	@if XCHECK_LEAVE_X=apb_pwrite bash $(PROJECT_DIR)/tests/xcheck/run_xcheck.sh > $(CHECK_DIR)/xcheck_negative.log 2>&1; then \
	  echo "negative four-state check: the unknown input was not caught"; exit 1; \
	else \
	  tail -1 $(CHECK_DIR)/xcheck_negative.log; echo "negative four-state check: failed as it must"; \
	fi
