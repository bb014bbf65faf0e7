# Release 2.2 of bfw: a metal-only ECO on release 2.1's layout, with more of release 2.0's spare cells

R22_DIR := $(BUILD)/r22
R22_SRC := $(R22_DIR)/src
R22_PATCHES := $(R21_PATCHES) eco/r22/rtl.patch eco/r22/tb.patch
R22_DESIGN := eco/r22/design.json
R22_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R22_DESIGN))
R22_TB := $(R22_SRC)/tb/bfw_tb.sv

.PHONY: r22-src r22-synth bench-r22 bench-r22-before

r22-src: $(R22_SRC)/applied
r22-synth: $(R22_DIR)/synth/1_synth.v

# Copy the released RTL and testbench and apply eco1's, release 2.1's and release 2.2's patches, again
# whenever any of them changes
$(R22_SRC)/applied.key: FORCE
	$(call stage_key,$@,$(SOURCES) tb/bfw_tb.sv $(R22_PATCHES),$(R22_PATCHES))

$(R22_SRC)/applied: $(R22_SRC)/applied.key
	@rm -rf $(R22_SRC)/rtl $(R22_SRC)/tb
	@mkdir -p $(R22_SRC)
	@cp -r rtl tb $(R22_SRC)/
	@for patch in $(R22_PATCHES); do \
		patch -s -d $(R22_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "r22: $$patch does not apply"; exit 1; }; \
		echo "r22: applied $$patch"; \
	done
	@touch $@

$(R22_SOURCES) $(R22_TB): $(R22_SRC)/applied ;

# Synthesis of the patched RTL by the release's own script and settings, which the sign-off tool
# compares with the ECO's netlist
$(R22_DIR)/synth/1_synth.key: $(R22_SRC)/applied FORCE
	$(call stage_key,$@,$(R22_SOURCES) flow/synth.tcl $(ABC_SCRIPT) $(SLOW_LIBS),$(TOP) $(DONT_USE) $(CLOCK_PERIOD_PS))

$(R22_DIR)/synth/1_synth.v: $(R22_DIR)/synth/1_synth.key
	@echo "r22: synthesis of the patched RTL into $(R22_DIR)/synth"
	@start=$$(date +%s); \
	RUN_DIR=$(R22_DIR)/synth SOURCES="$(R22_SOURCES)" LANES= $(YOSYS) -q -l $(R22_DIR)/synth/1_synth.log -c flow/synth.tcl && \
	echo "r22: synthesis $$(( $$(date +%s) - start )) s, $$(cat $(R22_DIR)/synth/1_synth.cells) cells"

# Testbench on the patched RTL, at two lanes and at three
R22_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "").replace(" +seed=", ":") for a in json.load(open("$(R22_DESIGN)"))["bench"]["plusargs"]))')
# The test that release 2.2 adds, which must fail on release 2.1's RTL
R22_NEW_RUNS := cfg_after_reset
bench-r22: $(R22_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R22_DIR)/bench BENCH_TB=$(R22_TB) \
		BENCH_RTL="$(R22_SOURCES)" BENCH_RUNS="$(R22_BENCH_RUNS)"

bench-r22-lanes3: $(R22_SRC)/applied
	@mkdir -p $(R22_DIR)/bench3
	@sed -E 's/parameter int LANES = [0-9]+;/parameter int LANES = 3;/' $(R22_SRC)/rtl/bfw_pkg.sv > $(R22_DIR)/bench3/bfw_pkg.sv
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R22_DIR)/bench3 BENCH_TB=$(R22_TB) \
		BENCH_RTL="$(patsubst $(R22_SRC)/rtl/bfw_pkg.sv,$(R22_DIR)/bench3/bfw_pkg.sv,$(R22_SOURCES))" BENCH_RUNS="$(R22_NEW_RUNS)"

# Release 2.2's new test on release 2.1's RTL: it must fail there
bench-r22-before: $(R22_SRC)/applied $(R21_SRC)/applied
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(R22_DIR)/bench-before BENCH_TB=$(R22_TB) \
		BENCH_RTL="$(R21_SOURCES)" BENCH_RUNS="$(R22_NEW_RUNS)" > $(R22_DIR)/bench-before.log 2>&1; then \
		cat $(R22_DIR)/bench-before.log; echo "r22: the new test passes on release 2.1's RTL"; exit 1; \
	fi; \
	cat $(R22_DIR)/bench-before.log; \
	for run in $(R22_NEW_RUNS); do \
		grep -q "bench: $$run .*FAIL" $(R22_DIR)/bench-before.log || { echo "r22: $$run did not fail on release 2.1's RTL"; exit 1; }; \
	done; \
	echo "r22: the new test fails on release 2.1's RTL"

# The metal-only change on release 2.1's routed layout, then the release's final stage and GDS
R22_ECO_DIR := $(R22_DIR)/eco
R22_BASE := $(R21_ECO_DIR)
.PHONY: r22-layout
r22-layout: $(R22_ECO_DIR)/11_final.odb $(R22_ECO_DIR)/11_final.gds

$(R22_ECO_DIR)/10_drt.key: r21-layout FORCE
	$(call stage_key,$@,$(R22_BASE)/11_final.odb $(R22_BASE)/spares_used.txt eco/r22/eco.py,$(GRT_ADJUSTMENTS) $(DRT_END_ITERATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(R22_ECO_DIR)/10_drt.odb: $(R22_ECO_DIR)/10_drt.key
	@start=$$(date +%s); \
	RELEASE_DIR=$(R22_BASE) R22_ECO_DIR=$(R22_ECO_DIR) $(OR_STAGE_PY) -log $(R22_ECO_DIR)/10_eco.log eco/r22/eco.py; status=$$?; \
	grep '^r22:' $(R22_ECO_DIR)/10_eco.log; \
	echo "r22: metal-only ECO $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

$(R22_ECO_DIR)/11_final.key: $(R22_ECO_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)

$(R22_ECO_DIR)/11_final.odb: $(R22_ECO_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(R22_ECO_DIR) $(OR_STAGE) -log $(R22_ECO_DIR)/11_final.log flow/final.tcl; status=$$?; \
	grep '^final:' $(R22_ECO_DIR)/11_final.log; \
	echo "r22: final $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# Function checks of release 2.2 as CI runs them
.PHONY: signoff-function-r22
signoff-function-r22: $(R22_SRC)/applied
	$(SIGNOFF) run signoff/bfw_r22.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function-r22

# Sign-off of release 2.2 from a clean checkout: release 2.0's flow, the ECOs of 2.1 and 2.2, the sign-off tool
# with --record, the floorplan targets with the used spares, the project's own checks, scan shift
# and BIST with the layout's delays, the metal density, and the hand-off views with their check.
# Each step runs whatever the one before gave, and the target fails if any of them failed.
R22_SIGNOFF_OUT := $(BUILD)/signoff/bfw_r22
R22_CHECK_VARS := FINAL_DIR=$(R22_ECO_DIR) SIGNOFF_DIR=$(R22_SIGNOFF_OUT) VIEW_DIR=$(BUILD)/views-r22 \
	CHECK_DIR=$(BUILD)/checks-r22 CHECK_SOURCES="$(R22_SOURCES)" CHECK_ODB=$(R22_ECO_DIR)/11_final.odb \
	CHECK_NETLIST=$(R22_ECO_DIR)/11_final.v CHECK_LAYOUT=$(R22_ECO_DIR)/11_final.gds \
	CHECK_SPEF_DIR=$(R22_SIGNOFF_OUT)/parasitics CHECK_IR_DIR=$(R22_SIGNOFF_OUT)/ir \
	DENSITY_GDS=$(R22_ECO_DIR)/11_final.gds DENSITY_LOG=$(BUILD)/density/r22.log ECO1_VIEWS=0
R22_CHECK_MAKE = $(MAKE) --no-print-directory $(R2_VARS) $(R22_CHECK_VARS)
R22_STEPS := tool floorplan checks sdf density views
.PHONY: signoff-r22 signoff-r22-own release-r22
signoff-r22: r22-layout r22-synth $(RUN_DIR)/6_pdn.odb $(IMAGE_DIR)/r22.png
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach step,$(R22_STEPS),$(BUILD)/signoff/r22-$(step).status)
	@echo "signoff: signoff run signoff/bfw_r22.toml --record, log in $(BUILD)/signoff/bfw_r22.log"; \
	$(SIGNOFF) run signoff/bfw_r22.toml --record --out $(R22_SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw_r22.log 2>&1; \
	echo $$? > $(BUILD)/signoff/r22-tool.status; \
	tail -40 $(BUILD)/signoff/bfw_r22.log
	@$(MAKE) --no-print-directory signoff-r22-own

# The steps of signoff-r22 after the sign-off tool, which read its parasitics and currents
signoff-r22-own:
	@rm -f $(foreach step,$(filter-out tool,$(R22_STEPS)),$(BUILD)/signoff/r22-$(step).status)
	@echo "signoff: floorplan targets and spares on the release 2.2 layout"; \
	$(OR_PY) scripts/check_floorplan.py $(R22_ECO_DIR)/11_final.odb --stage final --spares flow/r2.mk \
		--used $(R22_ECO_DIR)/spares_used.txt --reference $(RUN_DIR)/6_pdn.odb; \
	echo $$? > $(BUILD)/signoff/r22-floorplan.status
	@echo "signoff: the project's own checks on the release 2.2 layout"
	@$(R22_CHECK_MAKE) checks; echo $$? > $(BUILD)/signoff/r22-checks.status
	@echo "signoff: scan shift and BIST with the release 2.2 layout's delays"
	@$(R22_CHECK_MAKE) check-scan-shift-sdf check-bist-sdf; echo $$? > $(BUILD)/signoff/r22-sdf.status
	@echo "signoff: metal density of the release 2.2 GDS"
	@$(R22_CHECK_MAKE) check-density; echo $$? > $(BUILD)/signoff/r22-density.status
	@echo "signoff: hand-off views of the release 2.2 layout, and their check"
	@$(R22_CHECK_MAKE) views check-views; echo $$? > $(BUILD)/signoff/r22-views.status
	@if grep -qv '^0$$' $(BUILD)/signoff/r22-*.status; then echo "signoff: release 2.2 failed"; exit 1; fi
	@echo "signoff: release 2.2, every step passed"

# The release run of release 2.2 in the same checkout, after make signoff
release-r22:
	$(SIGNOFF) run signoff/bfw_r22.toml --release --out $(BUILD)/signoff/bfw_r22-release -j $(THREADS)

# The layout picture with the clusters of the used spares marked
$(R22_DIR)/spare_marks.txt: r22-layout flow/spare_marks.py
	@$(OR_PY) flow/spare_marks.py $(R22_ECO_DIR)/11_final.odb $@ 10 $(R22_ECO_DIR)/spares_used.txt
$(IMAGE_DIR)/r22.png: $(R22_DIR)/spare_marks.txt flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(R22_ECO_DIR)/11_final.def -rd png_file=$@ -rd marks_file=$<


# Unit tests of the count logic that release 1.1 added, on release 2.2's RTL
.PHONY: unit-r22
unit-r22: $(R22_SRC)/applied
	python3 tests/unit/eco1/run_eco1.py --src $(R22_SRC)/rtl --build $(R22_DIR)/unit

# Timing of the paths that the ECO rewired, on the sign-off tool's parasitics (make signoff)
.PHONY: r22-paths
r22-paths:
	@mkdir -p $(R22_DIR)/paths
	RUN_DIR=$(R22_ECO_DIR) R22_SPEF_DIR=$(R22_SIGNOFF_OUT)/parasitics $(OR_RUN) -log $(R22_DIR)/paths/paths.log eco/r22/paths.tcl > /dev/null
	@grep -E '^(Startpoint|Endpoint|Path Type|Corner|Scene| *-?[0-9.]+ +slack)' $(R22_DIR)/paths/paths.log

# Port timing of release 2.2's func views, to compare with release 2.0's rows of the integration
# guide, from build/views-r22 (make signoff)
.PHONY: r22-port-timing
r22-port-timing:
	python3 scripts/port_timing.py --label "Release 2.2" $(BUILD)/views-r22 --rst $(BUILD)/port_timing_r22.rst
