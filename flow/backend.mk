# =============================================================================
# backend.mk : scan, clock tree, routing and final views
# =============================================================================

# Included after pnr.mk, whose settings, stamps and run macro the stages share.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

BACKEND_COMMON = $(PNR_SCRIPTS)/load.tcl $(PNR_SCRIPTS)/stage_common.tcl $(PNR_LAYER_RC)
BACKEND_KLAYOUT = $(PNR_PLATFORM)/KLayout/asap7.lyt $(PNR_PLATFORM)/KLayout/asap7.lyp \
                  $(PNR_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(eval $(call pnr_stamp,3_5_scan,$(PNR_OUT)/3_place.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/scan_stitch.tcl,$(PNR_OUT)/3_place.odb))
$(eval $(call pnr_stamp,4_cts,$(PNR_OUT)/3_5_scan.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/cts.tcl,$(PNR_OUT)/3_5_scan.odb))
$(eval $(call pnr_stamp,4_2_shift,$(PNR_OUT)/4_cts.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/shift_hold.tcl $(PNR_SCRIPTS)/func_report.tcl,$(PNR_OUT)/4_cts.odb))
$(eval $(call pnr_stamp,5_1_grt,$(PNR_OUT)/4_2_shift.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/groute.tcl $(PNR_SCRIPTS)/slew.tcl,$(PNR_OUT)/4_2_shift.odb))
$(eval $(call pnr_stamp,5_2_route,$(PNR_OUT)/5_1_grt.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/droute.tcl,$(PNR_OUT)/5_1_grt.odb))
$(eval $(call pnr_stamp,5_3_eco,$(PNR_OUT)/5_2_route.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/eco_names.tcl $(PNR_SCRIPTS)/eco_apply.tcl $(PNR_SCRIPTS)/slew.tcl,$(PNR_OUT)/5_2_route.odb))
$(eval $(call pnr_stamp,6_final,$(PNR_OUT)/5_3_eco.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/final_picture.py signoff/ring_stop.power.toml \
  $(BACKEND_KLAYOUT),$(PNR_OUT)/5_3_eco.odb))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(PNR_OUT)/3_5_scan.odb: $(PNR_STAMPS)/3_5_scan.sha
	$(call pnr_run,3_5_scan,scan_stitch.tcl)

$(PNR_OUT)/4_cts.odb: $(PNR_STAMPS)/4_cts.sha
	$(call pnr_run,4_cts,cts.tcl)

$(PNR_OUT)/4_2_shift.odb: $(PNR_STAMPS)/4_2_shift.sha
	$(call pnr_run,4_2_shift,shift_hold.tcl)

$(PNR_OUT)/5_1_grt.odb: $(PNR_STAMPS)/5_1_grt.sha
	$(call pnr_run,5_1_grt,groute.tcl)

$(PNR_OUT)/5_2_route.odb: $(PNR_STAMPS)/5_2_route.sha
	$(call pnr_run,5_2_route,droute.tcl)

$(PNR_OUT)/5_3_eco.odb: $(PNR_STAMPS)/5_3_eco.sha
	$(call pnr_run,5_3_eco,eco.tcl)

$(PNR_OUT)/6_final.odb: $(PNR_STAMPS)/6_final.sha
	$(call pnr_run,6_final,finish.tcl)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: scan_stitch cts shift_hold groute droute eco finish layout \
        scan-shift scan-shift-negative layer-check layer-check-negative spacing-check spacing-check-negative \
        clock-report hold-report chain-links

scan_stitch: $(PNR_OUT)/3_5_scan.odb

cts: $(PNR_OUT)/4_cts.odb

shift_hold: $(PNR_OUT)/4_2_shift.odb

groute: $(PNR_OUT)/5_1_grt.odb

droute: $(PNR_OUT)/5_2_route.odb

eco: $(PNR_OUT)/5_3_eco.odb

finish: $(PNR_OUT)/6_final.odb

layout: finish

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

scan-shift: $(PNR_OUT)/6_final.odb
	tests/scan_shift/run_scan_shift.sh $(PNR_OUT)/6_final.v $(PNR_OUT)/reports/4_cts_scan_chains.txt

# The same netlist with one chain cut must fail the shift test.
scan-shift-negative: $(PNR_OUT)/6_final.odb
	! tests/scan_shift/run_scan_shift.sh --cut $(PNR_OUT)/6_final.v $(PNR_OUT)/reports/4_cts_scan_chains.txt

layer-check: $(PNR_OUT)/6_final.odb
	python3 tests/layer_check.py --platform $(PNR_PLATFORM) $(PNR_OUT)/6_final.gds

# Copies of the GDS with one box on the M8 layer number, of the technology LEF
# with the kit's M8, of the RC rules with one M8 section and of the feed points
# with one on M8 must each fail on their own line.
LAYER_NEGATIVE ?= $(PNR_OUT)/negative/layer_check
layer_check     = python3 tests/layer_check.py --platform $(PNR_PLATFORM)

# $(1) case, $(2) options and GDS, $(3) start of the line that must fail
layer_negative  = $(layer_check) $(2) > $(LAYER_NEGATIVE)/$(1).log 2>&1; status=$$?; \
	grep '^FAIL' $(LAYER_NEGATIVE)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  $(3)' $(LAYER_NEGATIVE)/$(1).log; then missed="$$missed $(1)"; fi

layer-check-negative: $(PNR_OUT)/6_final.odb
	@mkdir -p $(LAYER_NEGATIVE)
	$(layer_check) --write-bad $(LAYER_NEGATIVE)/bad.gds $(PNR_OUT)/6_final.gds
	$(layer_check) --write-bad-lef $(LAYER_NEGATIVE)/bad_tech.lef
	$(layer_check) --write-bad-rules $(LAYER_NEGATIVE)/bad.rules
	$(layer_check) --write-bad-power $(LAYER_NEGATIVE)/bad_power.toml
	@missed=""; \
	$(call layer_negative,gds,$(LAYER_NEGATIVE)/bad.gds,M8   GDS layer); \
	$(call layer_negative,lef,--tech-lef $(LAYER_NEGATIVE)/bad_tech.lef $(PNR_OUT)/6_final.gds,technology LEF); \
	$(call layer_negative,rules,--rules $(LAYER_NEGATIVE)/bad.rules $(PNR_OUT)/6_final.gds,RC rules); \
	$(call layer_negative,power,--power $(LAYER_NEGATIVE)/bad_power.toml $(PNR_OUT)/6_final.gds,IR feed points); \
	if [ -n "$$missed" ]; then echo "negative layer check: not caught:$$missed"; exit 1; fi; \
	echo "negative layer check: failed as it must on each of the four copies"

# Every gap on M1, M2 and M3 of the whole die against the kit's 18 nm floor,
# short edges and corners included
spacing_check = python3 tests/spacing_check.py --platform $(PNR_PLATFORM)
SPACING_NEGATIVE ?= $(PNR_OUT)/negative/spacing_check

spacing-check: $(PNR_OUT)/6_final.odb
	$(spacing_check) --report $(PNR_OUT)/reports/spacing_check.txt $(PNR_OUT)/6_final.gds

# A copy of the GDS with bars 12 nm apart on each layer must fail, with every
# added gap found.
spacing-check-negative: $(PNR_OUT)/6_final.odb
	@mkdir -p $(SPACING_NEGATIVE)
	$(spacing_check) --write-bad $(SPACING_NEGATIVE)/bad.gds $(PNR_OUT)/6_final.gds
	$(spacing_check) --negative $(SPACING_NEGATIVE)/bad.gds

# Hold slack at SS, TT and FF in each mode, with the port paths apart
hold-report: $(PNR_OUT)/6_final.odb
	for mode in func shift; do \
	  env $(PNR_ENV) CHECK_DB=$(PNR_OUT)/6_final.odb CHECK_SPEF=$(PNR_OUT)/6_final.spef HOLD_MODE=$$mode \
	    $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) tests/hold_report.tcl || exit 1; \
	done

# Routed wire from each scan pin to its chain end
chain-links: $(PNR_OUT)/6_final.odb
	env $(PNR_ENV) CHECK_DB=$(PNR_OUT)/6_final.odb $(OPENROAD) -python -exit tests/chain_links.py

clock-report: $(PNR_OUT)/6_final.odb
	env $(PNR_ENV) CHECK_DB=$(PNR_OUT)/6_final.odb $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) \
	  tests/clock_report.tcl

# A study of one setup path at global route and after extraction. It builds
# nothing: it reads the databases already in PNR_OUT.
TRACE_FROM ?= ring_cw_in_snp[2]
TRACE_TO   ?= u_snp.cw.slot_own_mark$$_SDFF_PP0_/D

.PHONY: path-trace

path-trace:
	for stage in grt final; do \
	  env $(PNR_ENV) TRACE_STAGE=$$stage TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
	    $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(PNR_SCRIPTS)/path_trace.tcl \
	    > $(PNR_LOGS)/path_trace_$$stage.log 2>&1 || { tail -20 $(PNR_LOGS)/path_trace_$$stage.log; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Layer capacitance
# -----------------------------------------------------------------------------

# flow/layer_rc.tcl is committed. This remakes it from the routed database of
# the current build, with the lengths of the global route and of the router.
CORRELATE_DIR := $(PNR_OUT)/correlate_rc
CORRELATE_RUN ?= $(shell git log -1 --format=%h 2>/dev/null)

.PHONY: correlate-rc

correlate-rc: $(PNR_OUT)/5_2_route.odb
	@mkdir -p $(CORRELATE_DIR)
	env $(PNR_ENV) CORRELATE_DB=$(PNR_OUT)/5_1_grt.odb CORRELATE_SPEF=$(PNR_OUT)/reports/5_2_route.spef \
	  CORRELATE_CSV=$(CORRELATE_DIR)/global.csv \
	  $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(PNR_SCRIPTS)/correlate_rc.tcl > $(CORRELATE_DIR)/global.log 2>&1
	env $(PNR_ENV) CORRELATE_DB=$(PNR_OUT)/5_2_route.odb CORRELATE_SPEF=$(PNR_OUT)/reports/5_2_route.spef \
	  CORRELATE_CSV=$(CORRELATE_DIR)/routed.csv CORRELATE_DRT_WIRELENGTH=1 \
	  $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(PNR_SCRIPTS)/correlate_rc.tcl > $(CORRELATE_DIR)/routed.log 2>&1
	python3 scripts/fit_layer_rc.py --run "$(CORRELATE_RUN)" --platform-rc $(PNR_PLATFORM)/setRC.tcl \
	  $(CORRELATE_DIR)/global.csv $(CORRELATE_DIR)/routed.csv $(PNR_LAYER_RC)
