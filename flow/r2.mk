# Release 2.0 of bfw

# A new base from synthesis, with spare cells for metal-only ECOs (doc/release_2.rst). It has
# release 1.1's function, the locked RTL with eco/eco1/rtl.patch as make eco1 applies it into a
# copy, and runs the release's own stages in R2_DIR through a make of its own, with the spare
# cells put down in the placement stage. Release 1.0's folders, keys and settings are untouched.

R2_DIR := $(BUILD)/r2
# Placement and routing repeat byte for byte only at one thread count
R2_THREADS := 12
R2_SIGNOFF_OUT := $(BUILD)/signoff/bfw_r2
# Setup repair at global route may buffer: the paths that sizing left short there are a gate
# driving a long wire into the macro pin channels and a register's fanout tree (runs/r2_closure_2)
R2_GRT_MOVES := sizeup,swap,split,buffer,clone
# Clock gates whose registers the tree stage left later than the mean by more than this (ns) give
# delay buffers back (runs/r2_tree)
R2_GATE_LATE := 0.20
# The extraction that the timing ECO reads is named in full, because the release's value reaches
# the make of release 2.0 through the environment and would win over its default
R2_VARS := RUN_DIR=$(R2_DIR) DESIGN_JSON=$(ECO1_DESIGN) SPARES=1 GRT_SETUP_MOVES=$(R2_GRT_MOVES) CTS_GATE_LATE=$(R2_GATE_LATE) \
	FLOW_THREADS=$(R2_THREADS) SIGNOFF_CONFIG=signoff/bfw_r2.toml ROUTE_SIGNOFF=$(R2_DIR)/signoff/route \
	ECO_SPEF_SLOW=$(R2_DIR)/signoff/route/parasitics/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(R2_DIR)/signoff/route/parasitics/fast_1p32V_m40C.spef
R2_MAKE = $(MAKE) --no-print-directory $(R2_VARS)


# Any flow target of the release, built for release 2.0: make r2-STAGE (r2-synth, r2-place, ...)
r2-%: $(ECO1_SRC)/applied
	@$(R2_MAKE) $*

r2: r2-eco

# Spare cells, which the placement stage puts down with SPARES=1 (flow/spares.tcl, doc/spares.rst):
# the cluster's gates, delay cells and diodes with
# their counts, its reset scan flops on the grid and near the units, the grid's pitch, the dense
# grid's pitch and radius round the APB register file, status transfer and sequencer, and the
# clearances from macros and the core's edge
SPARE_GATES := sg13g2_inv_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
	sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
SPARE_FLOP := sg13g2_sdfrbpq_1
SPARE_FLOPS := 1
SPARE_DENSE_FLOPS := 2
SPARE_PITCH := 350
SPARE_DENSE_PITCH := 60
SPARE_DENSE_RADIUS := 170
SPARE_MACRO_CLEARANCE := 20
SPARE_CORE_CLEARANCE := 10
# Gaps between macros up to this high are pin channels, which get clusters along their middle
SPARE_CHANNEL_MAX := 120
# The kit's fanout limit of 8 binds tie cells too
SPARE_TIE_FANOUT := 8
export SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_DENSE_FLOPS SPARE_PITCH SPARE_DENSE_PITCH SPARE_DENSE_RADIUS
export SPARE_MACRO_CLEARANCE SPARE_CORE_CLEARANCE SPARE_CHANNEL_MAX SPARE_TIE_FANOUT

SPARE_SETTINGS = $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_DENSE_FLOPS) $(SPARE_PITCH) \
	$(SPARE_DENSE_PITCH) $(SPARE_DENSE_RADIUS) $(SPARE_MACRO_CLEARANCE) $(SPARE_CORE_CLEARANCE) \
	$(SPARE_CHANNEL_MAX) $(SPARE_TIE_FANOUT)
# What make r2-check-floorplan holds the layout to: the clusters that the points above give, every
# cell within SPARE_SPREAD um of its cluster's centre, every register within SPARE_REACH um of a
# cluster, and within SPARE_UNIT_REACH um of each unit's centre the spares for a change of eco1's
# size: clk_core flops, pclk flops, gates, delay cells and diodes (doc/spares.rst)
SPARE_GRID_CLUSTERS := 42
SPARE_DENSE_CLUSTERS := 27
SPARE_SPREAD := 40
SPARE_REACH := 500
SPARE_UNIT_REACH := 200
SPARE_UNIT_NEED := 33 16 200 6 4

# A second round of the timing ECO, on the first round's routed layout and the sign-off tool's
# extraction of it. It runs flow/eco.tcl once more, with settings that change only what that
# extraction fails: on the development layout of runs/r2_route, one setup endpoint at -0.008 ns
# (a macro read through the first round's output buffer and two wire buffers) and one macro output
# at 64.34 fF against 64. Sizing alone repairs setup; no drive or skew buffers, and macro inputs
# are left at the slews that passed (0.381 ns at most there). Hold is repaired only under
# R2_ECO2_HOLD_MARGIN, which no endpoint was under there (19 were under the first round's 0.08 ns),
# so the round does not add the delay cells that a full hold pass would.
R2_ECO2_DIR := $(R2_DIR)/eco2
R2_ECO2_SIGNOFF := $(R2_DIR)/signoff/eco
R2_ECO2_SPEF_SLOW := $(R2_ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef
R2_ECO2_SPEF_FAST := $(R2_ECO2_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
R2_ECO2_HOLD_MARGIN := 0.04
R2_ECO2_SETTINGS := ECO_MACRO_SLEW=1.0 ECO_SETUP_MARGIN=0.05 ECO_SETUP_ROUNDS=4 ECO_SETUP_BUFFER=0 \
	ECO_SKEW_BUFFERS=0 ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_REPAIR=1 \
	HOLD_MARGIN=$(R2_ECO2_HOLD_MARGIN)
$(R2_ECO2_SPEF_SLOW) $(R2_ECO2_SPEF_FAST) &: $(R2_DIR)/eco/11_final.gds
	@mkdir -p $(R2_ECO2_SIGNOFF)
	$(SIGNOFF) run signoff/bfw_r2.toml -D layout=$(R2_DIR)/eco --only parasitics --out $(R2_ECO2_SIGNOFF) > $(R2_ECO2_SIGNOFF).log 2>&1; \
	tail -n 3 $(R2_ECO2_SIGNOFF).log; test -f $(R2_ECO2_SPEF_SLOW) -a -f $(R2_ECO2_SPEF_FAST)
$(R2_ECO2_DIR)/10_drt.key: $(R2_DIR)/eco/11_final.odb $(R2_ECO2_SPEF_SLOW) $(R2_ECO2_SPEF_FAST) FORCE
	$(call stage_key,$@,$< $(R2_ECO2_SPEF_SLOW) $(R2_ECO2_SPEF_FAST) flow/common.tcl flow/layer_rc.tcl flow/clock_report.tcl flow/eco.tcl,$(GRT_ADJUSTMENTS) $(GRT_SETUP_MARGIN) $(FILL_CELLS) $(DRT_END_ITERATION) $(ECO_ANTENNA_ROUNDS) $(ECO_DRIVE_SLEW) $(R2_ECO2_SETTINGS))
$(R2_ECO2_DIR)/10_drt.odb: $(R2_ECO2_DIR)/10_drt.key
	@start=$$(date +%s); \
	RUN_DIR=$(R2_DIR)/eco ECO_DIR=$(R2_ECO2_DIR) ECO_SPEF_SLOW=$(R2_ECO2_SPEF_SLOW) ECO_SPEF_FAST=$(R2_ECO2_SPEF_FAST) $(R2_ECO2_SETTINGS) \
		$(OR_STAGE) -log $(R2_ECO2_DIR)/12_eco.log flow/eco.tcl; status=$$?; \
	echo "eco round 2: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@
$(R2_ECO2_DIR)/11_final.key: $(R2_ECO2_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)
$(R2_ECO2_DIR)/11_final.odb: $(R2_ECO2_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(R2_ECO2_DIR) $(OR_STAGE) -log $(R2_ECO2_DIR)/11_final.log flow/final.tcl; status=$$?; \
	echo "final: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@
.PHONY: eco2
eco2: $(R2_ECO2_DIR)/11_final.odb $(R2_ECO2_DIR)/11_final.gds

# Release 2.0's layout: the whole flow to the second ECO round's routed database and GDS
R2_FINAL := $(R2_ECO2_DIR)
.PHONY: r2-layout
r2-layout: $(ECO1_SRC)/applied
	@$(R2_MAKE) eco2

# The layout picture with the spare clusters marked
$(R2_DIR)/spare_marks.txt: r2-layout flow/spare_marks.py
	@$(OR_PY) flow/spare_marks.py $(R2_FINAL)/11_final.odb $@ 10
$(IMAGE_DIR)/r2.png: $(R2_DIR)/spare_marks.txt flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(R2_FINAL)/11_final.def -rd png_file=$@ -rd marks_file=$<

# The floorplan targets with the spares, on the placed database
.PHONY: r2-check-floorplan r2-check-floorplan-bad
r2-check-floorplan: $(ECO1_SRC)/applied $(RUN_DIR)/6_pdn.odb
	@$(R2_MAKE) place
	$(OR_PY) scripts/check_floorplan.py $(R2_DIR)/7_place.odb --stage place --spares flow/r2.mk --reference $(RUN_DIR)/6_pdn.odb

# The check must fail on each spare fault planted in a copy
R2_FLOORPLAN_FAULTS := $(FLOORPLAN_FAULTS) spare_missing spare_moved spare_untied spare_unchained
r2-check-floorplan-bad: r2-check-floorplan
	@for fault in $(R2_FLOORPLAN_FAULTS); do \
		$(OR_PY) tests/cases/floorplan/perturb.py $(R2_DIR)/7_place.odb $(R2_DIR)/bad.odb --fault $$fault || exit 1; \
		if $(OR_PY) scripts/check_floorplan.py $(R2_DIR)/bad.odb --stage place --spares flow/r2.mk --reference $(RUN_DIR)/6_pdn.odb; then \
			echo "r2-check-floorplan-bad: $$fault passed the check"; exit 1; \
		fi; \
		echo "r2-check-floorplan-bad: $$fault caught"; \
	done

# Constraints and taps of release 2.0 on its placed database with the spares
.PHONY: r2-signoff-early
r2-signoff-early: r2-check-floorplan $(RUN_DIR)/6_pdn.odb
	$(SIGNOFF) run signoff/bfw_r2.toml --early $(R2_DIR)/7_place.odb --out $(BUILD)/signoff-early-r2

# Sign-off of release 2.0 from a clean checkout: the whole flow, the sign-off tool with --record,
# the floorplan targets with the spares, the project's own checks, scan shift and BIST with the
# layout's delays, the metal density, and the hand-off views with their check. The [frozen] start
# is release 1.0's power-grid stage, which make builds in a minute. Each step runs whatever the one
# before gave, and the target fails if any of them failed.
R2_CHECK_VARS := FINAL_DIR=$(R2_FINAL) SIGNOFF_DIR=$(R2_SIGNOFF_OUT) VIEW_DIR=$(BUILD)/views-r2 \
	CHECK_DIR=$(BUILD)/checks-r2 CHECK_SOURCES="$(ECO1_SOURCES)" CHECK_ODB=$(R2_FINAL)/11_final.odb \
	CHECK_NETLIST=$(R2_FINAL)/11_final.v CHECK_LAYOUT=$(R2_FINAL)/11_final.gds \
	CHECK_SPEF_DIR=$(R2_SIGNOFF_OUT)/parasitics CHECK_IR_DIR=$(R2_SIGNOFF_OUT)/ir \
	DENSITY_GDS=$(R2_FINAL)/11_final.gds DENSITY_LOG=$(BUILD)/density/r2.log ECO1_VIEWS=0
R2_CHECK_MAKE = $(MAKE) --no-print-directory $(R2_VARS) $(R2_CHECK_VARS)
R2_STEPS := tool floorplan checks sdf density views
.PHONY: signoff-r2 signoff-r2-own
signoff-r2: r2-layout $(RUN_DIR)/6_pdn.odb $(IMAGE_DIR)/r2.png
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach step,$(R2_STEPS),$(BUILD)/signoff/r2-$(step).status)
	@echo "signoff: signoff run signoff/bfw_r2.toml --record, log in $(BUILD)/signoff/bfw_r2.log"; \
	$(SIGNOFF) run signoff/bfw_r2.toml --record --out $(R2_SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw_r2.log 2>&1; \
	echo $$? > $(BUILD)/signoff/r2-tool.status; \
	tail -40 $(BUILD)/signoff/bfw_r2.log
	@$(MAKE) --no-print-directory signoff-r2-own

# The steps of signoff-r2 after the sign-off tool, which read its parasitics and currents
signoff-r2-own:
	@rm -f $(foreach step,$(filter-out tool,$(R2_STEPS)),$(BUILD)/signoff/r2-$(step).status)
	@echo "signoff: floorplan targets and spares on the release 2.0 layout"; \
	$(OR_PY) scripts/check_floorplan.py $(R2_FINAL)/11_final.odb --stage final --spares flow/r2.mk --reference $(RUN_DIR)/6_pdn.odb; \
	echo $$? > $(BUILD)/signoff/r2-floorplan.status
	@echo "signoff: the project's own checks on the release 2.0 layout"
	@$(R2_CHECK_MAKE) checks; echo $$? > $(BUILD)/signoff/r2-checks.status
	@echo "signoff: scan shift and BIST with the release 2.0 layout's delays"
	@$(R2_CHECK_MAKE) check-scan-shift-sdf check-bist-sdf; echo $$? > $(BUILD)/signoff/r2-sdf.status
	@echo "signoff: metal density of the release 2.0 GDS"
	@$(R2_CHECK_MAKE) check-density; echo $$? > $(BUILD)/signoff/r2-density.status
	@echo "signoff: hand-off views of the release 2.0 layout, and their check"
	@$(R2_CHECK_MAKE) views check-views; echo $$? > $(BUILD)/signoff/r2-views.status
	@if grep -qv '^0$$' $(BUILD)/signoff/r2-*.status; then echo "signoff: release 2.0 failed"; exit 1; fi
	@echo "signoff: release 2.0, every step passed"

# Port timing of release 1.1's and 2.0's views side by side, for the integration guide. It needs
# both sets of views in the build (make signoff-1x and make signoff-r2).
.PHONY: r2-port-timing
r2-port-timing:
	python3 scripts/port_timing.py --label "Release 1.1" $(BUILD)/views-eco1 --label "Release 2.0" $(BUILD)/views-r2 \
		--rst $(BUILD)/port_timing.rst

# The release run of release 2.0 in the same checkout, after make signoff-r2
.PHONY: release-r2
release-r2:
	$(SIGNOFF) run signoff/bfw_r2.toml --release --out $(BUILD)/signoff/bfw_r2-release -j $(THREADS)

