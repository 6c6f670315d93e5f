# -----------------------------------------------------------------------------
# conformance.mk          DVB-T2 conformance test on the model and the RTL
# -----------------------------------------------------------------------------

CONFORMANCE         := $(BUILD)/conformance
CONFORMANCE_THREADS ?= 2
RELEASE_1_0         := 5f62f1b
RELEASE_1_0_COPY    := $(CONFORMANCE)/release_1_0

.PHONY: conformance test-conformance-1.0 test-conformance-bad-load

# Both parts always run, and either one's miss fails the target.
conformance:
	@mkdir -p $(BUILD)/reports
	status=0; \
	python3 tests/conformance/conformance.py check-model 2>&1 | tee $(BUILD)/reports/conformance_model.txt || status=1; \
	FMUX_LEVEL=$(LEVEL) BUILD_DIR=$(CONFORMANCE)/rtl CONFORMANCE_THREADS=$(CONFORMANCE_THREADS) \
	    tests/conformance/run_rtl.sh 2>&1 | tee $(BUILD)/reports/conformance_rtl.txt || status=1; \
	exit $$status

# Release 1.0's RTL must miss exactly the facts listed in
# tests/conformance/release_1_0_misses.txt, with every run complete. It has
# the level fmux only.
test-conformance-1.0:
	@[ "$(LEVEL)" = fmux ] || { echo "CONFORMANCE FAIL: release 1.0 has no level $(LEVEL)"; exit 1; }
	@mkdir -p $(BUILD)/reports
	rm -rf $(RELEASE_1_0_COPY)
	mkdir -p $(RELEASE_1_0_COPY)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_1_0_COPY)
	FMUX_LEVEL=fmux RTL_DIR=$(RELEASE_1_0_COPY)/rtl BUILD_DIR=$(RELEASE_1_0_COPY)/build \
	    CONFORMANCE_THREADS=$(CONFORMANCE_THREADS) EXPECT_MISS=tests/conformance/release_1_0_misses.txt \
	    tests/conformance/run_rtl.sh 2>&1 | tee $(BUILD)/reports/conformance_release_1_0.txt

# One continual pilot of the extended full list is loaded one carrier off in
# the RTL's table alone. The comparison with the model must then miss exactly
# the facts listed in tests/conformance/bad_load_misses.txt.
test-conformance-bad-load:
	@mkdir -p $(BUILD)/reports
	FMUX_LEVEL=$(LEVEL) CONFORMANCE_BAD_LOAD=1 BUILD_DIR=$(CONFORMANCE)/bad_load \
	    CONFORMANCE_THREADS=$(CONFORMANCE_THREADS) EXPECT_MISS=tests/conformance/bad_load_misses.txt \
	    tests/conformance/run_rtl.sh 2>&1 | tee $(BUILD)/reports/conformance_bad_load.txt
