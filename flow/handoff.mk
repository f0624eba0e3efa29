# =============================================================================
# handoff.mk : hand-off views and abutment checks
# =============================================================================

# Included after backend.mk, whose settings, platform and final database the
# views share.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

HANDOFF_DIR       ?= build/handoff
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift
HANDOFF_DB        := $(PNR_OUT)/6_final.odb
HANDOFF_STAMPS    := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_NEGATIVE  := $(HANDOFF_DIR)/negative
HANDOFF_SDC_LIB   := /opt/signoff/sdc.tcl

HANDOFF_COMMON    = $(PNR_SCRIPTS)/load.tcl $(PNR_SCRIPTS)/stage_common.tcl $(PNR_LAYER_RC)
HANDOFF_SETTINGS  = $(HANDOFF_THREADS) $(PNR_DONT_USE) $(PNR_LAYERS) $(PNR_CLOCK_LAYERS) $(PNR_VT_LIST)

HANDOFF_ENV = $(PNR_ENV) \
              REPORT_DIR=$(HANDOFF_DIR)/reports \
              THREADS=$(HANDOFF_THREADS) \
              HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_NETLISTS = $(HANDOFF_DIR)/ring_stop.v $(HANDOFF_DIR)/ring_stop_power.v
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ring_stop_$(corner).spef)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ring_stop_$(corner).lib)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ring_stop_$(mode).sdc)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# As for the flow stages, a stamp is rewritten only when the hash of its
# inputs changes. The stamps live beside the views, so nothing is written
# under the flow's folder.
# $(1) view, $(2) files hashed, $(3) targets made first
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(HANDOFF_SETTINGS)'; } > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# $(1) log, $(2) script, $(3) environment of the view
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad $(2) $(3) -> $(1).log"
	@env $(HANDOFF_ENV) $(3) $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) $(PNR_SCRIPTS)/$(2) \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -40 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call handoff_stamp,lef,$(HANDOFF_DB) $(PNR_SCRIPTS)/load.tcl $(PNR_LAYER_RC) $(PNR_SCRIPTS)/handoff_lef.tcl,$(HANDOFF_DB)))
$(eval $(call handoff_stamp,views,$(HANDOFF_DB) $(HANDOFF_COMMON) $(PNR_SCRIPTS)/handoff_views.tcl \
  $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_PLATFORM)/setRC.tcl $(PNR_LIB_FILES),$(HANDOFF_DB)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_stamp,sdc_$(mode),$(HANDOFF_DB) $(HANDOFF_SPEFS) \
  constraints/$(mode).sdc $(HANDOFF_SDC_LIB) $(PNR_LIB_FILES) $(HANDOFF_COMMON) $(PNR_SCRIPTS)/handoff_sdc.tcl,$(HANDOFF_SPEFS))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,lib_$(corner),$(HANDOFF_DB) \
  $(HANDOFF_DIR)/ring_stop_$(corner).spef constraints/func.sdc $(HANDOFF_SDC_LIB) $(PNR_LIB_FILES) \
  $(HANDOFF_COMMON) $(PNR_SCRIPTS)/handoff_lib.tcl,$(HANDOFF_DIR)/ring_stop_$(corner).spef)))

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/ring_stop.lef: $(HANDOFF_STAMPS)/lef.sha
	$(call handoff_run,lef,handoff_lef.tcl)

# One extraction gives both netlists and the three SPEFs.
$(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/views.sha
	$(call handoff_run,views,handoff_views.tcl)

# Each mode and each corner in an openroad session of its own
$(HANDOFF_SDCS): $(HANDOFF_DIR)/ring_stop_%.sdc: $(HANDOFF_STAMPS)/sdc_%.sha
	$(call handoff_run,sdc_$*,handoff_sdc.tcl,MODE=$* SDC_FILE=constraints/$*.sdc)

$(HANDOFF_LIBS): $(HANDOFF_DIR)/ring_stop_%.lib: $(HANDOFF_STAMPS)/lib_%.sha
	$(call handoff_run,lib_$*,handoff_lib.tcl,CORNER=$* SDC_FILE=constraints/func.sdc)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: handoff abutment-check abutment-check-negative abutment-timing abutment-timing-negative

handoff: $(HANDOFF_DIR)/ring_stop.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

abutment-check: $(HANDOFF_DIR)/ring_stop.lef
	python3 tests/abutment_check.py $<

# A copy of the abstract with ring_cw_out_dat[0] one database unit higher must
# fail on that pin, and the check must have run to its verdict.
abutment-check-negative: $(HANDOFF_DIR)/ring_stop.lef
	@mkdir -p $(HANDOFF_NEGATIVE)
	python3 tests/abutment_check.py --write-bad $(HANDOFF_NEGATIVE)/ring_stop_pin_moved.lef $<
	@python3 tests/abutment_check.py $(HANDOFF_NEGATIVE)/ring_stop_pin_moved.lef \
	  > $(HANDOFF_NEGATIVE)/abutment_check.log 2>&1; \
	status=$$?; cat $(HANDOFF_NEGATIVE)/abutment_check.log; \
	if [ $$status -ne 0 ] && grep -q 'ring_cw_out_dat\[0\] y' $(HANDOFF_NEGATIVE)/abutment_check.log && \
	   grep -q '^ABUTMENT CHECK FAIL' $(HANDOFF_NEGATIVE)/abutment_check.log; then \
	  echo "negative abutment check: failed as it must"; \
	else \
	  echo "negative abutment check: the moved pin was not caught"; exit 1; \
	fi

ABUTMENT_TIMING = env PLATFORM_DIR=$(PNR_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) \
                  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) tests/abutment_timing.tcl

abutment-timing: $(HANDOFF_LIBS) $(HANDOFF_DIR)/ring_stop.lef
	@mkdir -p $(HANDOFF_DIR)/abutment
	@$(ABUTMENT_TIMING) > $(HANDOFF_DIR)/abutment/abutment_timing.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|ABUTMENT)' $(HANDOFF_DIR)/abutment/abutment_timing.log; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_DIR)/abutment/abutment_timing.log; exit 1; fi

# At a 300 ps period and 300 ps of hold uncertainty, setup and hold must both
# fail at both corners.
abutment-timing-negative: $(HANDOFF_LIBS) $(HANDOFF_DIR)/ring_stop.lef
	@mkdir -p $(HANDOFF_NEGATIVE)
	@ABUTMENT_PERIOD=300 ABUTMENT_HOLD_UNCERTAINTY=300 ABUTMENT_DIR=$(HANDOFF_NEGATIVE)/abutment \
	  $(ABUTMENT_TIMING) > $(HANDOFF_NEGATIVE)/abutment_timing.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|ABUTMENT)' $(HANDOFF_NEGATIVE)/abutment_timing.log; \
	missed=""; \
	for check in "SS setup" "SS hold " "FF setup" "FF hold "; do \
	  grep -q "^FAIL  $$check" $(HANDOFF_NEGATIVE)/abutment_timing.log || missed="$$missed $$check"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missed" ] && grep -q '^ABUTMENT TIMING FAIL' $(HANDOFF_NEGATIVE)/abutment_timing.log; then \
	  echo "negative abutment timing: failed as it must"; \
	else \
	  echo "negative abutment timing: not caught:$$missed"; exit 1; \
	fi
