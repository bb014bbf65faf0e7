# Metal density of the block layout

DENSITY_DIR := $(BUILD)/density
DENSITY_GDS ?= $(BUILD)/flow/eco/11_final.gds
DENSITY_LOG ?= $(DENSITY_DIR)/$(notdir $(patsubst %/,%,$(dir $(DENSITY_GDS)))).log
DENSITY_PYTHON ?= $(PYTHON_EXE)
DENSITY_THREADS ?= 4
DENSITY_CHECK = timeout 3600 $(DENSITY_PYTHON) scripts/check_density.py --threads $(DENSITY_THREADS)

.PHONY: check-density check-density-bad

# Measure every metal layer. The log's last line decides, because tee hides the exit status.
check-density:
	@mkdir -p $(DENSITY_DIR)
	@echo "check-density: $(DENSITY_GDS), log $(DENSITY_LOG)"
	@$(DENSITY_CHECK) $(DENSITY_GDS) 2>&1 | tee $(DENSITY_LOG)
	@tail -n 1 $(DENSITY_LOG) | grep -q '^check_density: PASS$$'

# Expect the check to fail and to name its fault: $(call density_expect_fail,case,arguments,pattern)
define density_expect_fail
	@echo "check-density-bad: $(1)"
	@if $(DENSITY_CHECK) $(2) > $(DENSITY_DIR)/bad/$(1).log 2>&1; then \
		echo "check-density-bad: $(1) passed, see $(DENSITY_DIR)/bad/$(1).log"; exit 1; \
	fi; \
	if ! tail -n 1 $(DENSITY_DIR)/bad/$(1).log | grep -q '^check_density: FAIL$$' || \
		! grep -Eq '$(3)' $(DENSITY_DIR)/bad/$(1).log; then \
		echo "check-density-bad: $(1) failed, but not on its fault, see $(DENSITY_DIR)/bad/$(1).log"; exit 1; \
	fi; \
	grep -E '$(3)' $(DENSITY_DIR)/bad/$(1).log | head -n 2 | sed 's/^/    /'; \
	echo "check-density-bad: $(1) caught"
endef

# Plant each fault in a small test layout, after a clean one that must pass
check-density-bad:
	@mkdir -p $(DENSITY_DIR)/bad
	@rm -f $(DENSITY_DIR)/bad/*.gds
	@$(DENSITY_PYTHON) tests/cases/density/make_layouts.py $(DENSITY_DIR)/bad
	@echo "check-density-bad: clean"
	@$(DENSITY_CHECK) $(DENSITY_DIR)/bad/clean.gds > $(DENSITY_DIR)/bad/clean.log 2>&1 \
		|| { echo "check-density-bad: clean layout failed, see $(DENSITY_DIR)/bad/clean.log"; exit 1; }
	@tail -n 1 $(DENSITY_DIR)/bad/clean.log
	$(call density_expect_fail,dense_window,$(DENSITY_DIR)/bad/dense_window.gds,Metal3 window .* over M3Fil.k max 75%: FAIL$$)
	$(call density_expect_fail,empty_layer,$(DENSITY_DIR)/bad/empty_layer.gds,TopMetal2 has no drawn shapes .*: FAIL$$)
	$(call density_expect_fail,missing_layout,$(DENSITY_DIR)/bad/missing.gds,no layout .*missing.gds: FAIL$$)
	$(call density_expect_fail,missing_layer_map,$(DENSITY_DIR)/bad/clean.gds --lyp $(DENSITY_DIR)/bad/missing.lyp,no layer properties .*missing.lyp: FAIL$$)
	@echo "check-density-bad: every fault caught"
