# Tests and checks

SIGNOFF ?= signoff
PYTEST = python3 -m pytest -q -p no:cacheprovider

-include tests/unit/arith/arith.mk
-include tests/unit/mem/mem.mk
-include tests/unit/infra/infra.mk
-include tests/bench.mk
-include tests/unit/eco1/eco1.mk

.PHONY: test-model unit signoff-function eco1-derive signoff-early ci

# reference model against an exact eigensolver
test-model:
	$(PYTEST) model/

unit: unit-arith unit-mem unit-infra

# Design, testbench and lock of the release as the sign-off tool judges them. Coverage and mutants
# run on the ECO's patched design (signoff-function-eco1), which holds the release's RTL too.
signoff-function:
	$(SIGNOFF) run signoff/bfw.toml --only lock,design,bench --out $(BUILD)/signoff-function

# The ECO's patch applied, synthesized and compared with the release's netlist
eco1-derive: $(BUILD)/eco1/patch.json

# constraints and taps on the placed database
signoff-early: place
	$(SIGNOFF) run signoff/bfw.toml --early $(BUILD)/flow/7_place.odb --out $(BUILD)/signoff-early

ci: test-model unit unit-eco1 signoff-function signoff-function-eco1 eco1-derive check-floorplan check-floorplan-bad signoff-early
