# Unit tests of ECO eco1

BUILD ?= build
UNIT_ECO1_DIR := $(BUILD)/eco1/unit

.PHONY: unit-eco1

# The patched copies come from eco/eco1/eco1.mk ('make eco1-src'). The runner prints the closing
# line 'N passed, N failed' and exits non-zero on any failure.
unit-eco1: $(BUILD)/eco1/src/applied
	python3 tests/unit/eco1/run_eco1.py --src $(BUILD)/eco1/src/rtl --build $(UNIT_ECO1_DIR)
