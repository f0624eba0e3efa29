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
# depend on it follow content and never file dates. The temporary file is the
# shell's own, so two makes running at once cannot mix their stamps.
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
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
-include $(PROJECT_DIR)/flow/handoff.mk
-include $(PROJECT_DIR)/flow/release.mk
-include $(PROJECT_DIR)/eco/eco.mk

# ------------------------------------------------------------------------------
# Test command
# ------------------------------------------------------------------------------
SIGNOFF      = signoff run $(PROJECT_DIR)/signoff/ring_stop.toml -j $(NUM_CORES)
SIGNOFF_ECO  = signoff run $(PROJECT_DIR)/signoff/ring_stop_eco.toml -j $(NUM_CORES)
CHECK_DIR   := $(BUILD_DIR)/check

.PHONY: check check-function check-flow check-own

check: check-function check-flow check-own

# The fix's sign-off runs on the patched copies that eco-src writes.
check-function: platform
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function
	$(MAKE) --no-print-directory eco-src
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function_eco

check-flow: place
	$(SIGNOFF) --early $(BUILD_DIR)/flow/3_place.odb --out $(CHECK_DIR)/early
	$(MAKE) --no-print-directory floorplan-check floorplan-check-negative

# The four-state check must also fail once with an input left unknown. The
# spacing check must pass a small layout at 18 nm and fail it at 12 nm.
check-own: platform
	@mkdir -p $(CHECK_DIR)
	python3 tests/spacing_check.py --platform $(PLATFORM_DIR) --self-test $(CHECK_DIR)/spacing_self_test
	bash $(PROJECT_DIR)/tests/xcheck/run_xcheck.sh
	@if XCHECK_LEAVE_X=apb_pwrite bash $(PROJECT_DIR)/tests/xcheck/run_xcheck.sh > $(CHECK_DIR)/xcheck_negative.log 2>&1; then \
	  echo "negative four-state check: the unknown input was not caught"; exit 1; \
	else \
	  tail -1 $(CHECK_DIR)/xcheck_negative.log; echo "negative four-state check: failed as it must"; \
	fi

# ------------------------------------------------------------------------------
# Layout figures
# ------------------------------------------------------------------------------
# SLVT share, utilization, scan chains and feed points of a database. A
# database from before scan stitching needs CHECK_SCAN=0.
CHECK_DB        ?= $(PNR_OUT)/6_final.odb
CHECK_SCAN      ?= 1
FEED_POINTS     ?= signoff/ring_stop.power.toml
LAYOUT_NEGATIVE := $(BUILD_DIR)/checks_work/layout_figures

.PHONY: layout-figures layout-figures-negative

layout-figures: $(CHECK_DB)
	CHECK_DB=$< CHECK_SCAN=$(CHECK_SCAN) FEED_POINTS=$(FEED_POINTS) \
	  $(OPENROAD) -no_init -exit tests/layout_figures.tcl

# A copy with 40 % SLVT cells, one scan flop's SI left open, chain 0 ending on
# a flop named as a synchronizer's first stage, and a feed point gap on one VDD
# strap must fail on each of them.
layout-figures-negative: $(CHECK_DB)
	@mkdir -p $(LAYOUT_NEGATIVE)
	CHECK_DB=$< FEED_POINTS=$(FEED_POINTS) NEGATIVE_DIR=$(LAYOUT_NEGATIVE) \
	  $(OPENROAD) -no_init -exit tests/layout_figures_negative.tcl > $(LAYOUT_NEGATIVE)/generate.log 2>&1
	@CHECK_DB=$(LAYOUT_NEGATIVE)/layout_figures_bad.odb CHECK_SCAN=$(CHECK_SCAN) \
	  FEED_POINTS=$(LAYOUT_NEGATIVE)/layout_figures_bad_feed_points.toml \
	  $(OPENROAD) -no_init -exit tests/layout_figures.tcl > $(LAYOUT_NEGATIVE)/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|N/A|LAYOUT)' $(LAYOUT_NEGATIVE)/check.log; \
	missed=""; \
	grep -q '^FAIL  SLVT share' $(LAYOUT_NEGATIVE)/check.log || missed="$$missed SLVT"; \
	grep -q '^FAIL  feed points VDD' $(LAYOUT_NEGATIVE)/check.log || missed="$$missed feed"; \
	if [ "$(CHECK_SCAN)" != 0 ]; then \
	  grep -q '^FAIL  scan chains end at scan_out' $(LAYOUT_NEGATIVE)/check.log || missed="$$missed chain"; \
	  grep -q '^FAIL  chain ends off synchronizers' $(LAYOUT_NEGATIVE)/check.log || missed="$$missed end"; \
	fi; \
	if [ $$status -ne 0 ] && [ -z "$$missed" ] && grep -q '^LAYOUT FIGURES FAIL' $(LAYOUT_NEGATIVE)/check.log; then \
	  echo "negative layout figures: failed as they must"; \
	else \
	  echo "negative layout figures: not caught:$$missed"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spares against the plan written at placement. A database from before the
# clock tree needs CHECK_SPARE_FLOP_DONT_TOUCH=0.
SPARE_PLAN                  ?= $(PNR_OUT)/reports/3_place_spares.txt
CHECK_SPARE_FLOP_DONT_TOUCH ?= 1
SPARE_USED                  ?=
SPARE_NEGATIVE              ?= $(BUILD_DIR)/checks_work/spare_check
spare_check_env              = env $(PNR_ENV) SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$(SPARE_USED) \
                               CHECK_SPARE_FLOP_DONT_TOUCH=$(CHECK_SPARE_FLOP_DONT_TOUCH)

.PHONY: spare-check spare-check-negative

spare-check: $(CHECK_DB)
	$(spare_check_env) CHECK_DB=$< $(OPENROAD) -no_init -exit tests/spare_check.tcl

# $(1) copy, $(2) item that must fail
spare_negative = $(spare_check_env) REPORT_DIR=$(SPARE_NEGATIVE)/$(1) CHECK_DB=$(SPARE_NEGATIVE)/$(1).odb \
	$(OPENROAD) -no_init -exit tests/spare_check.tcl > $(SPARE_NEGATIVE)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|SPARE)' $(SPARE_NEGATIVE)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  $(2)' $(SPARE_NEGATIVE)/$(1).log || \
	   ! grep -q '^SPARE CHECK FAIL' $(SPARE_NEGATIVE)/$(1).log; then missed="$$missed $(1)"; fi

# Copies with one spare moved by a site, one spare output driving a buffer
# and one spare input taken off its tie net must each fail on their own line.
spare-check-negative: $(CHECK_DB)
	@mkdir -p $(SPARE_NEGATIVE)/spare_moved $(SPARE_NEGATIVE)/spare_loaded $(SPARE_NEGATIVE)/spare_untied
	CHECK_DB=$< NEGATIVE_DIR=$(SPARE_NEGATIVE) \
	  $(OPENROAD) -no_init -exit tests/spare_check_negative.tcl > $(SPARE_NEGATIVE)/generate.log 2>&1
	@missed=""; \
	$(call spare_negative,spare_moved,spares as planned); \
	$(call spare_negative,spare_loaded,outputs open); \
	$(call spare_negative,spare_untied,inputs on group tie nets); \
	if [ -n "$$missed" ]; then echo "negative spare check: not caught:$$missed"; exit 1; fi; \
	echo "negative spare check: failed as it must on each of the three copies"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The flow is rebuilt to the GDS, then the sign-off command and the own checks
# run one after another. Each step runs whatever the steps before it gave, and
# the target fails at the end if any of them failed.
SIGNOFF_OUT   := $(BUILD_DIR)/signoff/ring_stop
SIGNOFF_ECO_OUT := $(BUILD_DIR)/signoff/ring_stop_eco
SIGNOFF_STEPS := $(BUILD_DIR)/signoff/steps
OWN_CHECKS    := layer-check layer-check-negative spacing-check spacing-check-negative scan-shift scan-shift-negative clock-report hold-report chain-links \
                 layout-figures layout-figures-negative spare-check spare-check-negative \
                 abutment-check abutment-check-negative abutment-timing abutment-timing-negative \
                 release-sums release-sums-negative check-own
ECO_STEPS     := eco-base-sums eco-build signoff-eco eco-masks eco-spare-check eco-spare-check-negative \
                 eco-layer-check eco-spacing-check eco-scan-shift eco-hold-report eco-release-sums
STEP_MAKE      = $(MAKE) --no-print-directory

# $(1) step, $(2) command. The output goes to the terminal and to the step's
# log, and the exit status to a file of its own.
signoff_step = { $(2); echo $$? > $(SIGNOFF_STEPS)/$(1).status; } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log
own_step     = $(call signoff_step,$(1),$(STEP_MAKE) $(1))

.PHONY: signoff

# Only SIGNOFF PASS counts for the command, since OPEN still leaves items on
# the pending list.
signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory handoff
	$(call signoff_step,signoff,$(SIGNOFF) --out $(SIGNOFF_OUT))
	$(call own_step,layer-check)
	$(call own_step,layer-check-negative)
	$(call own_step,spacing-check)
	$(call own_step,spacing-check-negative)
	$(call own_step,scan-shift)
	$(call own_step,scan-shift-negative)
	$(call own_step,clock-report)
	$(call own_step,hold-report)
	$(call own_step,chain-links)
	$(call own_step,layout-figures)
	$(call own_step,layout-figures-negative)
	$(call own_step,spare-check)
	$(call own_step,spare-check-negative)
	$(call own_step,abutment-check)
	$(call own_step,abutment-check-negative)
	$(call own_step,abutment-timing)
	$(call own_step,abutment-timing-negative)
	$(call own_step,release-sums)
	$(call own_step,release-sums-negative)
	$(call own_step,check-own)
	$(call own_step,eco-base-sums)
	$(call signoff_step,eco-build,$(STEP_MAKE) eco-synth eco-finish eco-handoff)
	$(call signoff_step,signoff-eco,$(SIGNOFF_ECO) --out $(SIGNOFF_ECO_OUT))
	$(call own_step,eco-masks)
	$(call own_step,eco-spare-check)
	$(call own_step,eco-spare-check-negative)
	$(call own_step,eco-layer-check)
	$(call own_step,eco-spacing-check)
	$(call own_step,eco-scan-shift)
	$(call own_step,eco-hold-report)
	$(call own_step,eco-release-sums)
	@failed=0; \
	for step in signoff $(OWN_CHECKS) $(ECO_STEPS); do \
	  status=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo none); \
	  detail="exit $$status"; \
	  if [ $$step = signoff ] || [ $$step = signoff-eco ]; then \
	    detail=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_STEPS)/$$step.log | tail -1 | cut -d' ' -f1-2); \
	    [ "$$detail" = "SIGNOFF PASS" ] && status=0 || status=1; \
	    [ -n "$$detail" ] || detail="no verdict"; \
	  fi; \
	  if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s  %-24s %s\n' $$result $$step "$$detail"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "MAKE SIGNOFF FAIL ($$failed steps)"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"
