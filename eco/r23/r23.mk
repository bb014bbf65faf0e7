# Release 2.3 of bfw: release 2.2's function on release 2.2's layout, with a gap between the
# covariance macros that meet back to back in release 2.2

R23_DIR := $(BUILD)/r23
R23_ECO_DIR := $(R23_DIR)/eco
R23_BASE := $(R22_ECO_DIR)
# The gap between the macros: over NW.b1's 1.8 um of PWell between NWells of different nets (NW.b,
# same net, wants 0.62 and Metal2's M2.b 0.21), a whole number of 0.42 um Metal3 tracks, and under
# the 4 um at which the lowest Metal5 strap of the macro grid would leave the moved macro's pins
R23_MACRO_GAP := 2.1

.PHONY: r23-layout
r23-layout: $(R23_ECO_DIR)/11_final.odb $(R23_ECO_DIR)/11_final.gds

$(R23_ECO_DIR)/10_drt.key: r22-layout FORCE
	$(call stage_key,$@,$(R23_BASE)/11_final.odb $(R23_BASE)/spares_used.txt eco/r23/eco.py,$(R23_MACRO_GAP) $(GRT_ADJUSTMENTS) $(DRT_END_ITERATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(R23_ECO_DIR)/10_drt.odb: $(R23_ECO_DIR)/10_drt.key
	@start=$$(date +%s); \
	RELEASE_DIR=$(R23_BASE) R23_ECO_DIR=$(R23_ECO_DIR) R23_MACRO_GAP=$(R23_MACRO_GAP) $(OR_STAGE_PY) -log $(R23_ECO_DIR)/10_eco.log eco/r23/eco.py; status=$$?; \
	grep '^r23:' $(R23_ECO_DIR)/10_eco.log; \
	echo "r23: macro gap ECO $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

$(R23_ECO_DIR)/11_final.key: $(R23_ECO_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)

$(R23_ECO_DIR)/11_final.odb: $(R23_ECO_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(R23_ECO_DIR) $(OR_STAGE) -log $(R23_ECO_DIR)/11_final.log flow/final.tcl; status=$$?; \
	grep '^final:' $(R23_ECO_DIR)/11_final.log; \
	echo "r23: final $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# The kit's DRC decks along every macro edge: release 2.2's layout fails here, release 2.3's must not
.PHONY: check-macro-drc-r22 check-macro-drc-r23
check-macro-drc-r22: r22-layout
	@$(MAKE) --no-print-directory check-macro-drc MACRO_DRC_GDS=$(R22_ECO_DIR)/11_final.gds MACRO_DRC_DIR=$(BUILD)/macro-drc/r22
check-macro-drc-r23: r23-layout
	@$(MAKE) --no-print-directory check-macro-drc MACRO_DRC_GDS=$(R23_ECO_DIR)/11_final.gds MACRO_DRC_DIR=$(BUILD)/macro-drc/r23

# Sign-off of release 2.3: the layout above, the sign-off tool with --record, and the own steps of
# release 2.2 on release 2.3's layout, with the macro-edge DRC check. Each step runs whatever the
# one before gave, and the target fails if any of them failed.
R23_SIGNOFF_OUT := $(BUILD)/signoff/bfw_r23
R23_CHECK_VARS := FINAL_DIR=$(R23_ECO_DIR) SIGNOFF_DIR=$(R23_SIGNOFF_OUT) VIEW_DIR=$(BUILD)/views-r23 \
	CHECK_DIR=$(BUILD)/checks-r23 CHECK_SOURCES="$(R22_SOURCES)" CHECK_ODB=$(R23_ECO_DIR)/11_final.odb \
	CHECK_NETLIST=$(R23_ECO_DIR)/11_final.v CHECK_LAYOUT=$(R23_ECO_DIR)/11_final.gds \
	CHECK_SPEF_DIR=$(R23_SIGNOFF_OUT)/parasitics CHECK_IR_DIR=$(R23_SIGNOFF_OUT)/ir \
	DENSITY_GDS=$(R23_ECO_DIR)/11_final.gds DENSITY_LOG=$(BUILD)/density/r23.log ECO1_VIEWS=0
R23_CHECK_MAKE = $(MAKE) --no-print-directory $(R2_VARS) $(R23_CHECK_VARS)
R23_STEPS := tool macro_drc floorplan checks sdf density views
.PHONY: signoff-r23 signoff-r23-own release-r23
signoff-r23: r23-layout r22-synth $(RUN_DIR)/6_pdn.odb $(IMAGE_DIR)/r23.png
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach step,$(R23_STEPS),$(BUILD)/signoff/r23-$(step).status)
	@echo "signoff: signoff run signoff/bfw_r23.toml --record, log in $(BUILD)/signoff/bfw_r23.log"; \
	$(SIGNOFF) run signoff/bfw_r23.toml --record --out $(R23_SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw_r23.log 2>&1; \
	echo $$? > $(BUILD)/signoff/r23-tool.status; \
	tail -40 $(BUILD)/signoff/bfw_r23.log
	@$(MAKE) --no-print-directory signoff-r23-own

# The steps of signoff-r23 after the sign-off tool, which read its parasitics and currents. Each
# is also a target of its own (make r23-own-STEP), so that a step can run beside another.
R23_OWN_macro_drc = $(MAKE) --no-print-directory check-macro-drc-r23
R23_OWN_floorplan = $(OR_PY) scripts/check_floorplan.py $(R23_ECO_DIR)/11_final.odb --stage final --spares flow/r2.mk \
	--used $(R23_ECO_DIR)/spares_used.txt --reference $(RUN_DIR)/6_pdn.odb
R23_OWN_checks = $(R23_CHECK_MAKE) checks
R23_OWN_sdf = $(R23_CHECK_MAKE) check-scan-shift-sdf check-bist-sdf
R23_OWN_density = $(R23_CHECK_MAKE) check-density
R23_OWN_views = $(R23_CHECK_MAKE) views check-views
R23_OWN_STEPS := macro_drc floorplan checks sdf density views
.PHONY: $(foreach step,$(R23_OWN_STEPS),r23-own-$(step))
$(foreach step,$(R23_OWN_STEPS),r23-own-$(step)): r23-own-%:
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: release 2.3 step $*"; $(R23_OWN_$*); echo $$? > $(BUILD)/signoff/r23-$*.status

signoff-r23-own:
	@rm -f $(foreach step,$(R23_OWN_STEPS),$(BUILD)/signoff/r23-$(step).status)
	@for step in $(R23_OWN_STEPS); do $(MAKE) --no-print-directory r23-own-$$step; done
	@for step in $(R23_STEPS); do echo "signoff: release 2.3 step $$step exit $$(cat $(BUILD)/signoff/r23-$$step.status 2>/dev/null || echo missing)"; done
	@for step in $(R23_STEPS); do test "$$(cat $(BUILD)/signoff/r23-$$step.status 2>/dev/null)" = 0 || \
		{ echo "signoff: release 2.3 failed"; exit 1; }; done
	@echo "signoff: release 2.3, every step passed"

# The release run of release 2.3 in the same checkout, after make signoff
release-r23:
	$(SIGNOFF) run signoff/bfw_r23.toml --release --out $(BUILD)/signoff/bfw_r23-release -j $(THREADS)

# The layout picture with the moved macros marked
$(R23_DIR)/macro_marks.txt: r23-layout eco/r23/marks.py
	@$(OR_PY) eco/r23/marks.py $(R22_ECO_DIR)/11_final.odb $(R23_ECO_DIR)/11_final.odb $@
$(IMAGE_DIR)/r23.png: $(R23_DIR)/macro_marks.txt flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(R23_ECO_DIR)/11_final.def -rd png_file=$@ -rd marks_file=$<

# make signoff signs off release 2.3; make signoff-r22 release 2.2, make signoff-r21 release 2.1,
# make signoff-r2 release 2.0, make signoff-1x releases 1.0 and 1.1
.PHONY: signoff
signoff: signoff-r23
