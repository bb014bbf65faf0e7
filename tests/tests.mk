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

# Port timing table of the views, which must fail on each damaged copy of a small view set
PORT_TIMING_CASES := tests/cases/port_timing
PORT_TIMING_FAULTS := missing_file stray_port broken_group truncated no_arcs short_index
.PHONY: test-port-timing
test-port-timing:
	python3 scripts/port_timing.py --label good $(PORT_TIMING_CASES)/good
	@for fault in $(PORT_TIMING_FAULTS); do \
		python3 $(PORT_TIMING_CASES)/damage_views.py $(PORT_TIMING_CASES)/good $(BUILD)/port-timing-bad --fault $$fault || exit 1; \
		if python3 scripts/port_timing.py --label good $(PORT_TIMING_CASES)/good --label bad $(BUILD)/port-timing-bad; then \
			echo "test-port-timing: $$fault passed"; exit 1; \
		fi; \
		echo "test-port-timing: $$fault caught"; \
	done

# Design, testbench and lock of the release as the sign-off tool judges them. Coverage and mutants
# run on the ECO's patched design (signoff-function-eco1), which holds the release's RTL too.
signoff-function:
	$(SIGNOFF) run signoff/bfw.toml --only lock,design,bench --out $(BUILD)/signoff-function

# The ECO's patch applied, synthesized and compared with the release's netlist
eco1-derive: $(BUILD)/eco1/patch.json

# constraints and taps on the placed database
signoff-early: place
	$(SIGNOFF) run signoff/bfw.toml --early $(BUILD)/flow/7_place.odb --out $(BUILD)/signoff-early

# The locked files against every configuration. bfw_r22's lock runs with its function checks.
.PHONY: signoff-lock
signoff-lock:
	$(SIGNOFF) run signoff/bfw.toml --only lock --out $(BUILD)/signoff-lock
	$(SIGNOFF) run signoff/bfw_eco1.toml --only lock --out $(BUILD)/signoff-lock-eco1
	$(SIGNOFF) run signoff/bfw_r2.toml --only lock --out $(BUILD)/signoff-lock-r2
	$(SIGNOFF) run signoff/bfw_r21.toml --only lock --out $(BUILD)/signoff-lock-r21
	$(SIGNOFF) run signoff/bfw_r23.toml --only lock --out $(BUILD)/signoff-lock-r23

# The function checks run on release 2.2's RTL and testbench, which release 2.3 keeps, and the new
# test of release 2.2 must also fail on release 2.1's RTL. Release 2.0's synthesis, placement with
# the spares, floorplan check and early sign-off stand in for release 1.0's placement, which make
# still rebuilds; releases 2.1 to 2.3 are ECOs on release 2.0's layout. The macro-edge DRC check
# must fail on two macros back to back and pass on them at release 2.3's gap.
ci: test-model test-port-timing unit unit-r22 signoff-lock signoff-function-r22 bench-r22-before r2-check-floorplan r2-check-floorplan-bad r2-signoff-early check-macro-drc-bad
