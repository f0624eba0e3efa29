# =============================================================================
# backend.mk : scan, clock tree, routing and final views
# =============================================================================

# Included after pnr.mk, whose settings, stamps and run macro the stages share.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

BACKEND_COMMON = $(PNR_SCRIPTS)/load.tcl $(PNR_SCRIPTS)/stage_common.tcl
BACKEND_KLAYOUT = $(PNR_PLATFORM)/KLayout/asap7.lyt $(PNR_PLATFORM)/KLayout/asap7.lyp \
                  $(PNR_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(eval $(call pnr_stamp,3_5_scan,$(PNR_OUT)/3_place.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/scan_stitch.tcl,$(PNR_OUT)/3_place.odb))
$(eval $(call pnr_stamp,4_cts,$(PNR_OUT)/3_5_scan.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/cts.tcl,$(PNR_OUT)/3_5_scan.odb))
$(eval $(call pnr_stamp,5_1_grt,$(PNR_OUT)/4_cts.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/groute.tcl,$(PNR_OUT)/4_cts.odb))
$(eval $(call pnr_stamp,5_2_route,$(PNR_OUT)/5_1_grt.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/droute.tcl,$(PNR_OUT)/5_1_grt.odb))
$(eval $(call pnr_stamp,5_3_eco,$(PNR_OUT)/5_2_route.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/eco_names.tcl $(PNR_SCRIPTS)/eco_apply.tcl,$(PNR_OUT)/5_2_route.odb))
$(eval $(call pnr_stamp,6_final,$(PNR_OUT)/5_3_eco.odb $(PNR_SDC) $(BACKEND_COMMON) \
  $(PNR_SCRIPTS)/finish.tcl $(BACKEND_KLAYOUT),$(PNR_OUT)/5_3_eco.odb))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(PNR_OUT)/3_5_scan.odb: $(PNR_STAMPS)/3_5_scan.sha
	$(call pnr_run,3_5_scan,scan_stitch.tcl)

$(PNR_OUT)/4_cts.odb: $(PNR_STAMPS)/4_cts.sha
	$(call pnr_run,4_cts,cts.tcl)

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

.PHONY: scan_stitch cts groute droute eco finish layout \
        scan-shift scan-shift-negative layer-check layer-check-negative clock-report

scan_stitch: $(PNR_OUT)/3_5_scan.odb

cts: $(PNR_OUT)/4_cts.odb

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

# A copy of the GDS with one box on the M8 layer number must fail the check.
layer-check-negative: $(PNR_OUT)/6_final.odb
	python3 tests/layer_check.py --platform $(PNR_PLATFORM) --write-bad $(PNR_OUT)/layer_check_bad.gds \
	  $(PNR_OUT)/6_final.gds
	! python3 tests/layer_check.py --platform $(PNR_PLATFORM) $(PNR_OUT)/layer_check_bad.gds

clock-report: $(PNR_OUT)/6_final.odb
	env $(PNR_ENV) CHECK_DB=$(PNR_OUT)/6_final.odb $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) \
	  tests/clock_report.tcl
