# =============================================================================
# release.mk : release checksums of the final views
# =============================================================================

# Included after backend.mk, whose final views and platform the sums read.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

RELEASE_SUMS     := $(PNR_OUT)/release_sums.txt
RELEASE_NEGATIVE := $(PNR_OUT)/negative/release_sums
RELEASE_FLOW     := $(abspath $(PNR_OUT))
release_sums      = python3 $(abspath scripts/release_sums.py)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: release-sums release-sums-negative

# md5 of the final DEF, database and netlist, of the GDS with its dates zeroed
# and of the technology LEF, with the tool versions. A rebuild of the release
# into another empty folder must give SAME on every line of
#   scripts/release_sums.py compare build/flow/release_sums.txt OTHER/build/flow/release_sums.txt
release-sums: $(PNR_OUT)/6_final.odb
	$(release_sums) write --platform $(PNR_PLATFORM) $(PNR_OUT) $(RELEASE_SUMS)

# A GDS copy with one coordinate byte changed must hash differently, and a copy
# whose dates alone differ must hash the same. A truncated GDS and a DEF with a
# path in its header must stop the script without writing the sums, and sums
# with another Yosys version must compare DIFFERS.
release-sums-negative: release-sums
	@rm -rf $(RELEASE_NEGATIVE)
	@mkdir -p $(RELEASE_NEGATIVE)/flow
	$(release_sums) write-bad-gds $(PNR_OUT)/6_final.gds $(RELEASE_NEGATIVE)/byte.gds $(RELEASE_NEGATIVE)/date.gds
	head -c 1000000 $(PNR_OUT)/6_final.gds > $(RELEASE_NEGATIVE)/truncated.gds
	{ echo '# Written in /tmp/release'; cat $(PNR_OUT)/6_final.def; } > $(RELEASE_NEGATIVE)/flow/6_final.def
	for view in odb v gds; do ln -s $(RELEASE_FLOW)/6_final.$$view $(RELEASE_NEGATIVE)/flow/; done
	sed 's/^yosys .*/yosys              Yosys 0.0/' $(RELEASE_SUMS) > $(RELEASE_NEGATIVE)/other_yosys.txt
	@cd $(RELEASE_NEGATIVE); missed=""; \
	original=$$($(release_sums) gds $(RELEASE_FLOW)/6_final.gds | cut -d' ' -f1); \
	byte=$$($(release_sums) gds byte.gds | cut -d' ' -f1); \
	date=$$($(release_sums) gds date.gds | cut -d' ' -f1); \
	echo "GDS dump md5: final $$original, byte changed $$byte, dates changed $$date"; \
	if [ -z "$$original" ] || [ -z "$$byte" ] || [ "$$byte" = "$$original" ]; then missed="$$missed byte"; fi; \
	if [ -z "$$original" ] || [ "$$date" != "$$original" ] || cmp -s date.gds $(RELEASE_FLOW)/6_final.gds; then \
	  missed="$$missed date"; fi; \
	$(release_sums) gds truncated.gds > truncated.log 2>&1; status=$$?; cat truncated.log; \
	if [ $$status -eq 0 ] || ! grep -q '^release_sums: GDS' truncated.log; then missed="$$missed truncated"; fi; \
	$(release_sums) write --platform $(abspath $(PNR_PLATFORM)) flow dated_def.txt > def.log 2>&1; status=$$?; cat def.log; \
	if [ $$status -eq 0 ] || [ -e dated_def.txt ] || ! grep -q 'line 1 may hold a date or a path' def.log; then missed="$$missed def"; fi; \
	$(release_sums) compare $(abspath $(RELEASE_SUMS)) other_yosys.txt > compare.log 2>&1; status=$$?; \
	grep -E '^(DIFFERS|RELEASE)' compare.log; \
	if [ $$status -ne 1 ] || ! grep -q '^DIFFERS  yosys' compare.log; then missed="$$missed compare"; fi; \
	if [ -n "$$missed" ]; then echo "negative release sums: not caught:$$missed"; exit 1; fi; \
	echo "negative release sums: failed as they must on each of the five inputs"
