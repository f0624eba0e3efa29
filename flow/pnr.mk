# =============================================================================
# pnr.mk : floorplan, placement and global-route probe stages
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

PNR_THREADS        ?= 8
PNR_OUT            ?= build/flow
PNR_SYNTH          ?= $(if $(SYNTH_DIR),$(SYNTH_DIR),build/synth)
PNR_NETLIST        ?= $(PNR_SYNTH)/ring_stop.v
PNR_SDC            ?= $(PNR_SYNTH)/ring_stop.sdc
PNR_SHIFT_SDC      ?= constraints/shift.sdc
PNR_LAYER_RC       ?= flow/layer_rc.tcl
PNR_PLATFORM       ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),build/platform/asap7_7m)
PNR_LIB_DIR        ?= $(PNR_PLATFORM)/lib/NLDM
PNR_SITE           ?= asap7sc7p5t
PNR_TAP_CELL       ?= TAPCELL_ASAP7_75t_R
PNR_DONT_USE       ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PNR_LAYERS         ?= M2 M7
PNR_CLOCK_LAYERS   ?= M4 M7
PNR_VT_LIST        ?=
OPENROAD           ?= openroad

PNR_SCRIPTS        := flow/scripts
PNR_STAMPS         := $(PNR_OUT)/stamps
PNR_LOGS           := $(PNR_OUT)/logs

# Everything a stage reads besides its scripts and the database before it. The
# globs are expanded when the stamp is written, after the platform is derived.
PNR_PLATFORM_FILES  = $(PNR_PLATFORM)/lef/*.lef \
                      $(PNR_PLATFORM)/setRC.tcl \
                      $(PNR_PLATFORM)/openRoad/make_tracks.tcl
PNR_LIB_FILES       = $(PNR_LIB_DIR)/asap7sc7p5t_*_nldm_2*.lib* \
                      $(PNR_LIB_DIR)/fakeregfile_*.lib
PNR_SETTINGS        = $(PNR_THREADS) $(PNR_SITE) $(PNR_TAP_CELL) $(PNR_DONT_USE) \
                      $(PNR_LAYERS) $(PNR_CLOCK_LAYERS) $(PNR_VT_LIST)

PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM) \
          LIB_DIR=$(PNR_LIB_DIR) \
          FLOW_OUT=$(PNR_OUT) \
          REPORT_DIR=$(PNR_OUT)/reports \
          THREADS=$(PNR_THREADS) \
          NETLIST=$(PNR_NETLIST) \
          SDC_FILE=$(PNR_SDC) \
          SHIFT_SDC=$(PNR_SHIFT_SDC) \
          LAYER_RC=$(PNR_LAYER_RC) \
          PLACE_SITE=$(PNR_SITE) \
          TAP_CELL_NAME=$(PNR_TAP_CELL) \
          DONT_USE_CELLS="$(PNR_DONT_USE)" \
          MIN_ROUTING_LAYER=$(word 1,$(PNR_LAYERS)) \
          MAX_ROUTING_LAYER=$(word 2,$(PNR_LAYERS)) \
          MIN_CLK_ROUTING_LAYER=$(word 1,$(PNR_CLOCK_LAYERS)) \
          VT_LIST="$(PNR_VT_LIST)" \
          QT_QPA_PLATFORM=offscreen

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a touched file alone.
# $(1) stage, $(2) files hashed, $(3) targets made first
define pnr_stamp
$(PNR_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(PNR_SETTINGS)'; } > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# $(1) stage, $(2) script
define pnr_run
	@mkdir -p $(PNR_LOGS)
	@echo "openroad $(2) -> $(1).log"
	@start=$$(date +%s); \
	env $(PNR_ENV) $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(PNR_SCRIPTS)/$(2) \
	  > $(PNR_LOGS)/$(1).log 2>&1 || { tail -40 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_LOGS)/times.txt
endef

$(eval $(call pnr_stamp,1_1_floorplan,$(PNR_NETLIST) $(PNR_SDC) $(PNR_PLATFORM_FILES) \
  $(PNR_LIB_FILES) $(PNR_SCRIPTS)/load.tcl $(PNR_LAYER_RC) $(PNR_SCRIPTS)/floorplan.tcl,platform $(PNR_NETLIST)))
$(eval $(call pnr_stamp,1_2_scan,$(PNR_OUT)/1_1_floorplan.odb $(PNR_SCRIPTS)/scan_replace.tcl,$(PNR_OUT)/1_1_floorplan.odb))
$(eval $(call pnr_stamp,2_1_pdn,$(PNR_OUT)/1_2_scan.odb $(PNR_SCRIPTS)/pdn.tcl,$(PNR_OUT)/1_2_scan.odb))
$(eval $(call pnr_stamp,2_2_pins,$(PNR_OUT)/2_1_pdn.odb $(PNR_SCRIPTS)/pins.tcl,$(PNR_OUT)/2_1_pdn.odb))
$(eval $(call pnr_stamp,3_place,$(PNR_OUT)/2_2_pins.odb $(PNR_SDC) $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/spares.tcl,$(PNR_OUT)/2_2_pins.odb))
$(eval $(call pnr_stamp,4_groute_probe,$(PNR_OUT)/3_place.odb $(PNR_SCRIPTS)/groute_probe.tcl,$(PNR_OUT)/3_place.odb))
$(eval $(call pnr_stamp,feed_points,$(PNR_OUT)/2_1_pdn.odb $(PNR_SCRIPTS)/feed_points.tcl,$(PNR_OUT)/2_1_pdn.odb))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(PNR_OUT)/1_1_floorplan.odb: $(PNR_STAMPS)/1_1_floorplan.sha
	$(call pnr_run,1_1_floorplan,floorplan.tcl)

$(PNR_OUT)/1_2_scan.odb: $(PNR_STAMPS)/1_2_scan.sha
	$(call pnr_run,1_2_scan,scan_replace.tcl)

$(PNR_OUT)/2_1_pdn.odb: $(PNR_STAMPS)/2_1_pdn.sha
	$(call pnr_run,2_1_pdn,pdn.tcl)

$(PNR_OUT)/2_2_pins.odb: $(PNR_STAMPS)/2_2_pins.sha
	$(call pnr_run,2_2_pins,pins.tcl)

$(PNR_OUT)/3_place.odb: $(PNR_STAMPS)/3_place.sha
	$(call pnr_run,3_place,place.tcl)

$(PNR_OUT)/4_groute_probe.odb: $(PNR_STAMPS)/4_groute_probe.sha
	$(call pnr_run,4_groute_probe,groute_probe.tcl)

$(PNR_OUT)/feed_points.toml: $(PNR_STAMPS)/feed_points.sha
	$(call pnr_run,feed_points,feed_points.tcl)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan place groute_probe feed_points floorplan-check floorplan-check-negative FORCE

floorplan: $(PNR_OUT)/2_2_pins.odb

place: $(PNR_OUT)/3_place.odb

groute_probe: $(PNR_OUT)/4_groute_probe.odb

feed_points: $(PNR_OUT)/feed_points.toml

floorplan-check: $(PNR_OUT)/3_place.odb
	env $(PNR_ENV) CHECK_DB=$< $(OPENROAD) -no_init -exit tests/floorplan_check.tcl

# A copy of the placed database with one ring pin moved must fail the check on
# its bit alignment, and the check must have run to its verdict.
PNR_NEGATIVE = $(PNR_OUT)/negative

floorplan-check-negative: $(PNR_OUT)/3_place.odb
	@mkdir -p $(PNR_NEGATIVE)
	env $(PNR_ENV) CHECK_DB=$< NEGATIVE_DB=$(PNR_NEGATIVE)/3_place_pin_moved.odb \
	  $(OPENROAD) -no_init -exit tests/floorplan_check_negative.tcl > $(PNR_NEGATIVE)/generate.log 2>&1
	@env $(PNR_ENV) CHECK_DB=$(PNR_NEGATIVE)/3_place_pin_moved.odb \
	  $(OPENROAD) -no_init -exit tests/floorplan_check.tcl > $(PNR_NEGATIVE)/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|N/A|FLOORPLAN)' $(PNR_NEGATIVE)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  ring bit alignment' $(PNR_NEGATIVE)/check.log && \
	   grep -q '^FLOORPLAN CHECK FAIL' $(PNR_NEGATIVE)/check.log; then \
	  echo "negative floorplan check: failed as it must"; \
	else \
	  echo "negative floorplan check: the moved pin was not caught"; exit 1; \
	fi

FORCE:
