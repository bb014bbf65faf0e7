# Release 2.1 of bfw: a metal-only ECO on release 2.0's spare cells

R21_DIR := $(BUILD)/r21
R21_SRC := $(R21_DIR)/src
R21_PATCHES := $(ECO1_PATCHES) eco/r21/rtl.patch eco/r21/tb.patch
R21_DESIGN := eco/r21/design.json
R21_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R21_DESIGN))
R21_TB := $(R21_SRC)/tb/bfw_tb.sv

.PHONY: r21-src r21-synth bench-r21 bench-r21-before

r21-src: $(R21_SRC)/applied
r21-synth: $(R21_DIR)/synth/1_synth.v

# Copy the released RTL and testbench and apply eco1's patches and then release 2.1's, again
# whenever any of them changes
$(R21_SRC)/applied.key: FORCE
	$(call stage_key,$@,$(SOURCES) tb/bfw_tb.sv $(R21_PATCHES),$(R21_PATCHES))

$(R21_SRC)/applied: $(R21_SRC)/applied.key
	@rm -rf $(R21_SRC)/rtl $(R21_SRC)/tb
	@mkdir -p $(R21_SRC)
	@cp -r rtl tb $(R21_SRC)/
	@for patch in $(R21_PATCHES); do \
		patch -s -d $(R21_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "r21: $$patch does not apply"; exit 1; }; \
		echo "r21: applied $$patch"; \
	done
	@touch $@

$(R21_SOURCES) $(R21_TB): $(R21_SRC)/applied ;

# Synthesis of the patched RTL by the release's own script and settings, which the sign-off tool
# compares with the ECO's netlist
$(R21_DIR)/synth/1_synth.key: $(R21_SRC)/applied FORCE
	$(call stage_key,$@,$(R21_SOURCES) flow/synth.tcl $(ABC_SCRIPT) $(SLOW_LIBS),$(TOP) $(DONT_USE) $(CLOCK_PERIOD_PS))

$(R21_DIR)/synth/1_synth.v: $(R21_DIR)/synth/1_synth.key
	@echo "r21: synthesis of the patched RTL into $(R21_DIR)/synth"
	@start=$$(date +%s); \
	RUN_DIR=$(R21_DIR)/synth SOURCES="$(R21_SOURCES)" LANES= $(YOSYS) -q -l $(R21_DIR)/synth/1_synth.log -c flow/synth.tcl && \
	echo "r21: synthesis $$(( $$(date +%s) - start )) s, $$(cat $(R21_DIR)/synth/1_synth.cells) cells"

# Testbench on the patched RTL, at two lanes and at three
R21_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "").replace(" +seed=", ":") for a in json.load(open("$(R21_DESIGN)"))["bench"]["plusargs"]))')
# The tests that release 2.1 adds, which must fail on release 2.0's RTL
R21_NEW_RUNS := end_after_reset bist_busy_start
bench-r21: $(R21_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R21_DIR)/bench BENCH_TB=$(R21_TB) \
		BENCH_RTL="$(R21_SOURCES)" BENCH_RUNS="$(R21_BENCH_RUNS)"

bench-r21-lanes3: $(R21_SRC)/applied
	@mkdir -p $(R21_DIR)/bench3
	@sed -E 's/parameter int LANES = [0-9]+;/parameter int LANES = 3;/' $(R21_SRC)/rtl/bfw_pkg.sv > $(R21_DIR)/bench3/bfw_pkg.sv
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R21_DIR)/bench3 BENCH_TB=$(R21_TB) \
		BENCH_RTL="$(patsubst $(R21_SRC)/rtl/bfw_pkg.sv,$(R21_DIR)/bench3/bfw_pkg.sv,$(R21_SOURCES))" BENCH_RUNS="$(R21_NEW_RUNS)"

# Release 2.1's new tests on release 2.0's RTL: each must fail there
bench-r21-before: $(R21_SRC)/applied $(ECO1_SRC)/applied
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(R21_DIR)/bench-before BENCH_TB=$(R21_TB) \
		BENCH_RTL="$(ECO1_SOURCES)" BENCH_RUNS="$(R21_NEW_RUNS)" > $(R21_DIR)/bench-before.log 2>&1; then \
		cat $(R21_DIR)/bench-before.log; echo "r21: the new tests pass on release 2.0's RTL"; exit 1; \
	fi; \
	cat $(R21_DIR)/bench-before.log; \
	for run in $(R21_NEW_RUNS); do \
		grep -q "bench: $$run .*FAIL" $(R21_DIR)/bench-before.log || { echo "r21: $$run did not fail on release 2.0's RTL"; exit 1; }; \
	done; \
	echo "r21: every new test fails on release 2.0's RTL"

# The metal-only change on release 2.0's routed layout, then the release's final stage and GDS
R21_ECO_DIR := $(R21_DIR)/eco
R21_BASE := $(R2_FINAL)
.PHONY: r21-layout
r21-layout: $(R21_ECO_DIR)/11_final.odb $(R21_ECO_DIR)/11_final.gds

$(R21_ECO_DIR)/10_drt.key: r2-layout FORCE
	$(call stage_key,$@,$(R21_BASE)/11_final.odb eco/r21/eco.py,$(GRT_ADJUSTMENTS) $(DRT_END_ITERATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(R21_ECO_DIR)/10_drt.odb: $(R21_ECO_DIR)/10_drt.key
	@start=$$(date +%s); \
	RELEASE_DIR=$(R21_BASE) R21_ECO_DIR=$(R21_ECO_DIR) $(OR_STAGE_PY) -log $(R21_ECO_DIR)/10_eco.log eco/r21/eco.py; status=$$?; \
	grep '^r21:' $(R21_ECO_DIR)/10_eco.log; \
	echo "r21: metal-only ECO $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

$(R21_ECO_DIR)/11_final.key: $(R21_ECO_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)

$(R21_ECO_DIR)/11_final.odb: $(R21_ECO_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(R21_ECO_DIR) $(OR_STAGE) -log $(R21_ECO_DIR)/11_final.log flow/final.tcl; status=$$?; \
	grep '^final:' $(R21_ECO_DIR)/11_final.log; \
	echo "r21: final $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# Function checks of release 2.1 as CI runs them
.PHONY: signoff-function-r21
signoff-function-r21: $(R21_SRC)/applied
	$(SIGNOFF) run signoff/bfw_r21.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function-r21

# Sign-off of release 2.1 from a clean checkout: release 2.0's flow and the ECO, the sign-off tool
# with --record, the floorplan targets with the used spares, the project's own checks, scan shift
# and BIST with the layout's delays, the metal density, and the hand-off views with their check.
# Each step runs whatever the one before gave, and the target fails if any of them failed.
R21_SIGNOFF_OUT := $(BUILD)/signoff/bfw_r21
R21_CHECK_VARS := FINAL_DIR=$(R21_ECO_DIR) SIGNOFF_DIR=$(R21_SIGNOFF_OUT) VIEW_DIR=$(BUILD)/views-r21 \
	CHECK_DIR=$(BUILD)/checks-r21 CHECK_SOURCES="$(R21_SOURCES)" CHECK_ODB=$(R21_ECO_DIR)/11_final.odb \
	CHECK_NETLIST=$(R21_ECO_DIR)/11_final.v CHECK_LAYOUT=$(R21_ECO_DIR)/11_final.gds \
	CHECK_SPEF_DIR=$(R21_SIGNOFF_OUT)/parasitics CHECK_IR_DIR=$(R21_SIGNOFF_OUT)/ir \
	DENSITY_GDS=$(R21_ECO_DIR)/11_final.gds DENSITY_LOG=$(BUILD)/density/r21.log ECO1_VIEWS=0
R21_CHECK_MAKE = $(MAKE) --no-print-directory $(R2_VARS) $(R21_CHECK_VARS)
R21_STEPS := tool floorplan checks sdf density views
.PHONY: signoff-r21 signoff-r21-own release-r21
signoff-r21: r21-layout r21-synth $(RUN_DIR)/6_pdn.odb $(IMAGE_DIR)/r21.png
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach step,$(R21_STEPS),$(BUILD)/signoff/r21-$(step).status)
	@echo "signoff: signoff run signoff/bfw_r21.toml --record, log in $(BUILD)/signoff/bfw_r21.log"; \
	$(SIGNOFF) run signoff/bfw_r21.toml --record --out $(R21_SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw_r21.log 2>&1; \
	echo $$? > $(BUILD)/signoff/r21-tool.status; \
	tail -40 $(BUILD)/signoff/bfw_r21.log
	@$(MAKE) --no-print-directory signoff-r21-own

# The steps of signoff-r21 after the sign-off tool, which read its parasitics and currents
signoff-r21-own:
	@rm -f $(foreach step,$(filter-out tool,$(R21_STEPS)),$(BUILD)/signoff/r21-$(step).status)
	@echo "signoff: floorplan targets and spares on the release 2.1 layout"; \
	$(OR_PY) scripts/check_floorplan.py $(R21_ECO_DIR)/11_final.odb --stage final --spares flow/r2.mk \
		--used $(R21_ECO_DIR)/spares_used.txt --reference $(RUN_DIR)/6_pdn.odb; \
	echo $$? > $(BUILD)/signoff/r21-floorplan.status
	@echo "signoff: the project's own checks on the release 2.1 layout"
	@$(R21_CHECK_MAKE) checks; echo $$? > $(BUILD)/signoff/r21-checks.status
	@echo "signoff: scan shift and BIST with the release 2.1 layout's delays"
	@$(R21_CHECK_MAKE) check-scan-shift-sdf check-bist-sdf; echo $$? > $(BUILD)/signoff/r21-sdf.status
	@echo "signoff: metal density of the release 2.1 GDS"
	@$(R21_CHECK_MAKE) check-density; echo $$? > $(BUILD)/signoff/r21-density.status
	@echo "signoff: hand-off views of the release 2.1 layout, and their check"
	@$(R21_CHECK_MAKE) views check-views; echo $$? > $(BUILD)/signoff/r21-views.status
	@if grep -qv '^0$$' $(BUILD)/signoff/r21-*.status; then echo "signoff: release 2.1 failed"; exit 1; fi
	@echo "signoff: release 2.1, every step passed"

# The release run of release 2.1 in the same checkout, after make signoff
release-r21:
	$(SIGNOFF) run signoff/bfw_r21.toml --release --out $(BUILD)/signoff/bfw_r21-release -j $(THREADS)

# The layout picture with the clusters of the used spares marked
$(R21_DIR)/spare_marks.txt: r21-layout flow/spare_marks.py
	@$(OR_PY) flow/spare_marks.py $(R21_ECO_DIR)/11_final.odb $@ 10 $(R21_ECO_DIR)/spares_used.txt
$(IMAGE_DIR)/r21.png: $(R21_DIR)/spare_marks.txt flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(R21_ECO_DIR)/11_final.def -rd png_file=$@ -rd marks_file=$<


# Unit tests of the count logic that release 1.1 added, on release 2.1's RTL
.PHONY: unit-r21
unit-r21: $(R21_SRC)/applied
	python3 tests/unit/eco1/run_eco1.py --src $(R21_SRC)/rtl --build $(R21_DIR)/unit

# Port timing of release 2.1's func views, to compare with release 2.0's rows of the integration
# guide, from build/views-r21 (make signoff)
.PHONY: r21-port-timing
r21-port-timing:
	python3 scripts/port_timing.py --label "Release 2.1" $(BUILD)/views-r21 --rst $(BUILD)/port_timing_r21.rst
