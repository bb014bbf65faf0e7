# The kit's DRC decks along every macro edge of a GDS (scripts/check_macro_drc.py)

MACRO_DRC_DIR ?= $(BUILD)/macro-drc/block
MACRO_DRC_GDS ?= $(FINAL_DIR)/11_final.gds
MACRO_DRC_JOBS ?= 4
MACRO_DRC_THREADS ?= 2
MACRO_DRC = timeout 7200 $(PYTHON_EXE) scripts/check_macro_drc.py

.PHONY: check-macro-drc check-macro-drc-bad

# The log's last line decides, because tee hides the exit status
check-macro-drc:
	@rm -rf $(MACRO_DRC_DIR) && mkdir -p $(MACRO_DRC_DIR)
	@echo "check-macro-drc: $(MACRO_DRC_GDS), log $(MACRO_DRC_DIR)/check.log"
	@$(MACRO_DRC) $(MACRO_DRC_GDS) $(MACRO_DRC_DIR) -j $(MACRO_DRC_JOBS) --threads $(MACRO_DRC_THREADS) 2>&1 | tee $(MACRO_DRC_DIR)/check.log
	@tail -n 1 $(MACRO_DRC_DIR)/check.log | grep -q '^check_macro_drc: PASS$$'

# Two covariance macros back to back: with no gap the check must fail on NW.b and M2.b, with
# release 2.3's gap (eco/r23/r23.mk) it must pass. A 100 um stretch of the meeting edges keeps the
# run short.
MACRO_DRC_CASE_BOX := 380,100,480,200
MACRO_DRC_CASE_GAP = $(R23_MACRO_GAP)
check-macro-drc-bad:
	@rm -rf $(BUILD)/macro-drc/bad && mkdir -p $(BUILD)/macro-drc/bad
	@$(PYTHON_EXE) tests/cases/macro_drc/make_layouts.py $(BUILD)/macro-drc/bad --gap $(MACRO_DRC_CASE_GAP)
	@if $(MACRO_DRC) $(BUILD)/macro-drc/bad/abut.gds $(BUILD)/macro-drc/bad/abut --box $(MACRO_DRC_CASE_BOX) -j 3 \
		--threads $(MACRO_DRC_THREADS) > $(BUILD)/macro-drc/bad/abut.log 2>&1; then \
		cat $(BUILD)/macro-drc/bad/abut.log; echo "check-macro-drc-bad: macros back to back passed"; exit 1; \
	fi
	@tail -n 1 $(BUILD)/macro-drc/bad/abut.log | grep -q '^check_macro_drc: FAIL$$' && \
		grep -q '^check_macro_drc: NW.b: ' $(BUILD)/macro-drc/bad/abut.log && \
		grep -q '^check_macro_drc: M2.b: ' $(BUILD)/macro-drc/bad/abut.log || \
		{ cat $(BUILD)/macro-drc/bad/abut.log; echo "check-macro-drc-bad: macros back to back failed, but not on NW.b and M2.b"; exit 1; }
	@grep -E '^check_macro_drc: (NW|M2)\.b: ' $(BUILD)/macro-drc/bad/abut.log | sed 's/^/    /'
	@echo "check-macro-drc-bad: macros back to back caught"
	@$(MACRO_DRC) $(BUILD)/macro-drc/bad/apart.gds $(BUILD)/macro-drc/bad/apart --box $(MACRO_DRC_CASE_BOX) -j 3 \
		--threads $(MACRO_DRC_THREADS) > $(BUILD)/macro-drc/bad/apart.log 2>&1 || \
		{ cat $(BUILD)/macro-drc/bad/apart.log; echo "check-macro-drc-bad: macros $(MACRO_DRC_CASE_GAP) um apart failed"; exit 1; }
	@echo "check-macro-drc-bad: macros $(MACRO_DRC_CASE_GAP) um apart pass"
