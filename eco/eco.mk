# =============================================================================
# eco.mk : counter-clear fix on the release 1.3 database
# =============================================================================

# Included after the base flow's makefiles, whose settings, stamps and
# platform the fix shares. The base RTL, bench and flow stay as released; the
# fix patches copies of them under build/eco/.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_ORFS     := $(abspath $(ECO_DIR)/orfs)
ECO_FLOW     := $(ECO_DIR)/flow
ECO_SCRIPTS  := eco/scripts
ECO_BASE_DB  := $(PNR_OUT)/6_final.odb
ECO_BASE_SUMS := eco/release_1_3_sums.txt

ECO_ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/eco/config.mk \
	WORK_HOME=$(ECO_ORFS) \
	NUM_CORES=$(NUM_CORES)
ECO_ORFS_RESULT := $(ECO_ORFS)/results/asap7/ring_stop/base

.PHONY: eco-src eco-synth eco-base-sums

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The copy is patched in a scratch folder and synchronised by content, so a
# file keeps its date, and the stages below their stamps, when nothing moved.
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_PATCHES) applied to copies of rtl/ and tb/ in $(ECO_SRC)"

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The base's synthesis settings, read through eco/config.mk
$(ECO_SYNTH)/inputs.sha256: eco-src platform FORCE
	$(call update_stamp,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) eco/config.mk flow/config.mk constraints/func.sdc \
	  flow/synth_report.tcl $(PLATFORM_DIR)/.inputs.sha256,$(ECO_ORFS_RUN))

$(ECO_SYNTH)/ring_stop.v: $(ECO_SYNTH)/inputs.sha256
	$(ECO_ORFS_RUN) clean_synth
	$(ECO_ORFS_RUN) synth
	$(ECO_ORFS_RUN) run RUN_SCRIPT=$(PROJECT_DIR)/flow/synth_report.tcl RUN_LOG_NAME_STEM=synth_report \
	  SYNTH_REPORT_DIR=$(abspath $(ECO_SYNTH))
	cp $(ECO_ORFS)/reports/asap7/ring_stop/base/synth_stat.txt $(ECO_SYNTH)/synth_stat.txt
	cp $(ECO_ORFS_RESULT)/1_2_yosys.sdc $(ECO_SYNTH)/ring_stop.sdc
	cp $(ECO_ORFS_RESULT)/1_2_yosys.v $@.new
	mv $@.new $@

eco-synth: $(ECO_SYNTH)/ring_stop.v

# -----------------------------------------------------------------------------
# Base sums
# -----------------------------------------------------------------------------

# The fix starts from the rebuilt release 1.3 database, which must be the
# taped-out one: every line of its sums must equal the committed ones.
eco-base-sums: release-sums
	python3 scripts/release_sums.py compare $(ECO_BASE_SUMS) $(RELEASE_SUMS)

# -----------------------------------------------------------------------------
# Fix stages
# -----------------------------------------------------------------------------

ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS    := $(ECO_FLOW)/logs
ECO_USED    := $(ECO_REPORTS)/eco_used_spares.txt
ECO_HELD    := M5,M6,M7,V4,V5,V6

ECO_ENV = $(PNR_ENV) FLOW_OUT=$(ECO_FLOW) REPORT_DIR=$(ECO_REPORTS) THREADS=$(PNR_THREADS) \
          ECO_BASE_DB=$(ECO_BASE_DB)

# $(1) stage, $(2) command
define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "$(1) -> $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); \
	env $(ECO_ENV) $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -40 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

.PHONY: eco-map eco-route eco-finish eco-masks eco-handoff eco-release-sums eco-old-rule

$(ECO_STAMPS)/eco_1_map.sha: eco-base-sums FORCE
	$(call update_stamp,$(ECO_BASE_DB) $(ECO_SCRIPTS)/counter_fix.py $(PNR_LIB_FILES),$(PNR_SETTINGS))

$(ECO_FLOW)/eco_1_map.odb: $(ECO_STAMPS)/eco_1_map.sha
	$(call eco_run,eco_1_map,ECO_OUT_DB=$@ ECO_USED_SPARES=$(ECO_USED) ECO_REPORT=$(ECO_REPORTS)/eco_1_map.rpt \
	  $(OPENROAD) -python -exit $(ECO_SCRIPTS)/counter_fix.py)

$(ECO_STAMPS)/eco_2_route.sha: $(ECO_FLOW)/eco_1_map.odb FORCE
	$(call update_stamp,$(ECO_BASE_DB) $(ECO_FLOW)/eco_1_map.odb $(ECO_SCRIPTS)/route_fix.py,$(PNR_SETTINGS))

$(ECO_FLOW)/eco_2_route.odb: $(ECO_STAMPS)/eco_2_route.sha
	$(call eco_run,eco_2_route,ECO_MAP_DB=$(ECO_FLOW)/eco_1_map.odb ECO_ROUTE_DB=$@ \
	  ECO_REPORT=$(ECO_REPORTS)/eco_2_route.rpt $(OPENROAD) -python -exit $(ECO_SCRIPTS)/route_fix.py)

$(ECO_STAMPS)/6_final.sha: $(ECO_FLOW)/eco_2_route.odb FORCE
	$(call update_stamp,$(ECO_FLOW)/eco_2_route.odb $(PNR_SDC) $(BACKEND_COMMON) $(ECO_SCRIPTS)/finish_fix.tcl \
	  $(BACKEND_KLAYOUT),$(PNR_SETTINGS))

$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/6_final.sha
	$(call eco_run,6_final,$(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(ECO_SCRIPTS)/finish_fix.tcl)

eco-map: $(ECO_FLOW)/eco_1_map.odb

eco-route: $(ECO_FLOW)/eco_2_route.odb

eco-finish: $(ECO_FLOW)/6_final.odb

# Masks remade by the fix, from the two GDS files; M5 to M7 and V4 to V6
# must not change.
# The picture shows the window of the used spare groups and the counters.
ECO_WINDOW := 8 5 68 62

eco-masks: $(ECO_FLOW)/6_final.odb
	$${PYTHON_EXE:-python3} $(ECO_SCRIPTS)/mask_diff.py --held $(ECO_HELD) --report $(ECO_REPORTS)/masks.rpt \
	  $(PNR_OUT)/6_final.gds $(ECO_FLOW)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(ECO_SCRIPTS)/fix_picture.py -rd before=$(PNR_OUT)/6_final.gds \
	  -rd after=$(ECO_FLOW)/6_final.gds -rd box="$(ECO_WINDOW)" -rd png=$(ECO_REPORTS)/fix.png

# Hand-off views of the fix, by the base scripts into their own folder. The
# base rules are not reused, because they name the base database.
ECO_HANDOFF     := $(ECO_DIR)/handoff
ECO_HANDOFF_ENV  = $(HANDOFF_ENV) FLOW_OUT=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) REPORT_DIR=$(ECO_HANDOFF)/reports

# $(1) log, $(2) script, $(3) environment of the view
eco_view = env $(ECO_HANDOFF_ENV) $(3) $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) $(PNR_SCRIPTS)/$(2) \
	  > $(ECO_HANDOFF)/logs/$(1).log 2>&1 || { tail -40 $(ECO_HANDOFF)/logs/$(1).log; exit 1; }

eco-handoff: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_HANDOFF)/logs $(ECO_HANDOFF)/reports
	$(call eco_view,lef,handoff_lef.tcl)
	$(call eco_view,views,handoff_views.tcl)
	for mode in $(HANDOFF_MODES); do \
	  $(call eco_view,sdc_$$mode,handoff_sdc.tcl,MODE=$$mode SDC_FILE=constraints/$$mode.sdc); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call eco_view,lib_$$corner,handoff_lib.tcl,CORNER=$$corner SDC_FILE=constraints/func.sdc); \
	done
	python3 tests/abutment_check.py $(ECO_HANDOFF)/ring_stop.lef

eco-release-sums: $(ECO_FLOW)/6_final.odb
	$(release_sums) write --platform $(PNR_PLATFORM) $(ECO_FLOW) $(ECO_FLOW)/release_sums.txt

# Fault of the fix's sign-off: the release 1.3 counter rule in the patched
# copy. It patches from inside the copy, since patch refuses a path through
# the link that build/ may be.
eco-old-rule:
	patch -p1 -s -d $(ECO_SRC) < tests/faults/old_counter_rule.patch

# -----------------------------------------------------------------------------
# Own checks on the fix
# -----------------------------------------------------------------------------

.PHONY: eco-spare-check eco-spare-check-negative eco-layer-check eco-spacing-check eco-scan-shift eco-hold-report

ECO_SPARE_ARGS = CHECK_DB=$(ECO_FLOW)/6_final.odb SPARE_USED=$(ECO_USED) \
                 SPARE_PLAN=$(PNR_OUT)/reports/3_place_spares.txt

# Every spare where the plan put it; the used ones off their ties
eco-spare-check: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory spare-check $(ECO_SPARE_ARGS)

# Bad copies drawn from the spares that the fix left free
eco-spare-check-negative: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory spare-check-negative $(ECO_SPARE_ARGS) \
	  SPARE_NEGATIVE=$(BUILD_DIR)/checks_work/eco_spare_check

eco-layer-check: $(ECO_FLOW)/6_final.odb
	python3 tests/layer_check.py --platform $(PNR_PLATFORM) $(ECO_FLOW)/6_final.gds

# The base's spacing check, whose negative case runs on the base GDS
eco-spacing-check: $(ECO_FLOW)/6_final.odb
	$(spacing_check) --report $(ECO_REPORTS)/spacing_check.txt $(ECO_FLOW)/6_final.gds

# The chains are the base's: the fix rewires no scan pin.
eco-scan-shift: $(ECO_FLOW)/6_final.odb
	SCAN_SHIFT_WORK=$(BUILD_DIR)/check/eco_scan_shift tests/scan_shift/run_scan_shift.sh $(ECO_FLOW)/6_final.v $(PNR_OUT)/reports/4_cts_scan_chains.txt

eco-hold-report: $(ECO_FLOW)/6_final.odb
	for mode in func shift; do \
	  env $(ECO_ENV) CHECK_DB=$(ECO_FLOW)/6_final.odb CHECK_SPEF=$(ECO_FLOW)/6_final.spef HOLD_MODE=$$mode \
	    $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) tests/hold_report.tcl || exit 1; \
	done
