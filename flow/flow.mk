# Physical flow of bfw

include flow/config.mk

RUN_DIR ?= $(BUILD)/flow$(if $(LANES),/lanes$(LANES))
ECO_DIR := $(RUN_DIR)/eco
# The delivered layout is the one after the timing ECO
FINAL_DIR := $(ECO_DIR)
OPENROAD ?= openroad
YOSYS ?= yosys

SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CLOCK_PERIOD_PS := 7142

# SYNTH_BOOTH=1 maps multipliers with Booth encoding (the trial of runs/r2_booth, not adopted).
# SPARES=1 puts release 2.0's spare cells down in the placement stage, and PLACE_RECOVER sizes down
# the cells with more setup slack than it gives at the end of placement (flow/r2.mk).
SYNTH_BOOTH ?=
SPARES ?=
PLACE_RECOVER ?=
GRT_SETUP_MOVES ?=
CTS_GATE_LATE ?=

export RUN_DIR TOP LANES THREADS SOURCES CLOCK_PERIOD_PS DONT_USE ABC_SCRIPT SYNTH_BOOTH SPARES PLACE_RECOVER GRT_SETUP_MOVES CTS_GATE_LATE
export PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS
export UTILIZATION GROWTH CORE_WIDTH CORE_HEIGHT DIE_MARGIN PIN_CHANNEL BAND_HEIGHT MACRO_HALO
export PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL SCAN_CHAINS PEAK_POWER_MW POWER_MARGIN
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE
export TIE_BAND TIE_SPAN CTS_DELAY_BUFFER CTS_GATE_TOLERANCE CTS_MACRO_LEAD CTS_FEED_REACH CTS_SKEW_TARGET CTS_LEAF_SLEW CTS_PORT_DELAY_MAX CTS_SETUP_MARGIN CTS_HOLD_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT
export GRT_ADJUSTMENTS GRT_SETUP_MARGIN GRT_SETUP_GATE GRT_HOLD_GATE FILL_CELLS DRT_END_ITERATION DRT_ANTENNA_ROUNDS

FLOW_SDC := constraints/bfw_func.sdc
SHIFT_SDC := constraints/bfw_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
export FLOW_SDC SHIFT_SDC

# Each stage's key holds the checksums of what it reads and is rewritten only when they change,
# so a stage reruns on a change of content and never on a bare change of date.
define stage_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key changed: $(1)"; fi
endef

SIGNOFF ?= signoff
OR_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
OR_PY = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python
OR_STAGE = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)
OR_STAGE_PY = $(OR_STAGE) -python

.PHONY: flow synth floorplan macros pins scan pdn place cts repair shift grt drt final eco gds images check-floorplan check-floorplan-bad FORCE
flow: place
synth: $(RUN_DIR)/1_synth.v
floorplan: $(RUN_DIR)/2_floorplan.odb
macros: $(RUN_DIR)/3_macros.odb
pins: $(RUN_DIR)/4_pins.odb
scan: $(RUN_DIR)/5_scan.odb
pdn: $(RUN_DIR)/6_pdn.odb
place: $(RUN_DIR)/7_place.odb
cts: $(RUN_DIR)/8_cts.odb
repair: $(RUN_DIR)/8_repair.odb
shift: $(RUN_DIR)/8_shift.odb
grt: $(RUN_DIR)/9_grt.odb
drt: $(RUN_DIR)/10_drt.odb
final: $(RUN_DIR)/11_final.odb $(RUN_DIR)/11_final.gds
eco: $(ECO_DIR)/11_final.odb $(ECO_DIR)/11_final.gds

# 1 synthesis
$(RUN_DIR)/1_synth.key: FORCE
	$(call stage_key,$@,$(SOURCES) flow/synth.tcl $(ABC_SCRIPT) $(SLOW_LIBS),$(TOP) $(LANES) $(DONT_USE) $(CLOCK_PERIOD_PS)$(if $(filter 1,$(SYNTH_BOOTH)), booth))

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.key
	@echo "synth: $(TOP) LANES=$(or $(LANES),default) into $(RUN_DIR)"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(RUN_DIR)/1_synth.log -c flow/synth.tcl && \
	echo "synth: $$(( $$(date +%s) - start )) s"

# 2 floorplan
$(RUN_DIR)/2_floorplan.key: $(RUN_DIR)/1_synth.v FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/floorplan.tcl $(SDC_FILES),$(UTILIZATION) $(GROWTH) $(CORE_WIDTH) $(CORE_HEIGHT) $(DIE_MARGIN) $(PIN_CHANNEL) $(BAND_HEIGHT))

# 3 macros
$(RUN_DIR)/3_macros.key: $(RUN_DIR)/2_floorplan.odb FORCE
	$(call stage_key,$@,$< flow/macros.py,$(PIN_CHANNEL) $(BAND_HEIGHT) $(MACRO_HALO))

# 4 pins
$(RUN_DIR)/4_pins.key: $(RUN_DIR)/3_macros.odb FORCE
	$(call stage_key,$@,$< flow/pins.py,$(PIN_LAYER_VERTICAL) $(PIN_LAYER_HORIZONTAL))

# 5 scan replacement
$(RUN_DIR)/5_scan.key: $(RUN_DIR)/4_pins.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/scan.tcl,$(SCAN_CHAINS))

# 6 power grid
$(RUN_DIR)/6_pdn.key: $(RUN_DIR)/5_scan.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/pdn.tcl,$(PEAK_POWER_MW) $(POWER_MARGIN))

# 7 placement
$(RUN_DIR)/7_place.key: $(RUN_DIR)/6_pdn.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/place.tcl flow/stitch.tcl $(SDC_FILES)$(if $(filter 1,$(SPARES)), flow/spares.tcl),$(PLACE_DENSITY) $(SETUP_MARGIN) $(SCAN_CHAINS)$(if $(filter 1,$(SPARES)), $(SPARE_SETTINGS))$(if $(PLACE_RECOVER), recover $(PLACE_RECOVER)))

# 8 to 11 clock tree, routing and final views
$(RUN_DIR)/8_cts.key: $(RUN_DIR)/7_place.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/cts.tcl flow/clock_report.tcl $(SDC_FILES),$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MACRO_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(TIE_BAND) $(TIE_SPAN) $(CTS_DELAY_BUFFER) $(CTS_GATE_TOLERANCE) $(CTS_MACRO_LEAD) $(CTS_FEED_REACH) $(CTS_SKEW_TARGET) $(CTS_LEAF_SLEW) $(CTS_PORT_DELAY_MAX)$(if $(CTS_GATE_LATE), $(CTS_GATE_LATE)))
$(RUN_DIR)/8_repair.key: $(RUN_DIR)/8_cts.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/repair.tcl flow/clock_report.tcl $(SDC_FILES),$(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT))
$(RUN_DIR)/8_shift.key: $(RUN_DIR)/8_repair.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/shift.tcl $(SDC_FILES),$(CTS_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT))
$(RUN_DIR)/9_grt.key: $(RUN_DIR)/8_shift.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/grt.tcl flow/clock_report.tcl,$(GRT_ADJUSTMENTS) $(GRT_SETUP_GATE) $(GRT_HOLD_GATE) $(GRT_SETUP_MARGIN) $(HOLD_BUFFER_PERCENT)$(if $(GRT_SETUP_MOVES), $(GRT_SETUP_MOVES)))
$(RUN_DIR)/10_drt.key: $(RUN_DIR)/9_grt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/drt.tcl,$(FILL_CELLS) $(DRT_END_ITERATION) $(DRT_ANTENNA_ROUNDS))
$(RUN_DIR)/11_final.key: $(RUN_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)

# 12 timing ECO on the routed database, timed on the sign-off tool's extraction of each corner,
# since the flow's own extraction read setup 0.4 ns better at the slow corner. Its routed database
# goes to ECO_DIR as 10_drt.odb, and the final stage and the GDS then run there as in RUN_DIR.
SIGNOFF_CONFIG ?= signoff/bfw.toml
ROUTE_SIGNOFF ?= $(BUILD)/signoff/route
ROUTE_PARASITICS := $(ROUTE_SIGNOFF)/parasitics
ECO_SPEF_SLOW ?= $(ROUTE_PARASITICS)/slow_1p08V_125C.spef
ECO_SPEF_FAST ?= $(ROUTE_PARASITICS)/fast_1p32V_m40C.spef
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(RUN_DIR)/11_final.gds
	@mkdir -p $(ROUTE_SIGNOFF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(RUN_DIR) --only parasitics --out $(ROUTE_SIGNOFF) > $(ROUTE_SIGNOFF).log 2>&1; \
	tail -n 3 $(ROUTE_SIGNOFF).log; test -f $(ECO_SPEF_SLOW) -a -f $(ECO_SPEF_FAST)
export ECO_DIR ECO_SPEF_SLOW ECO_SPEF_FAST ECO_MACRO_SLEW ECO_ANTENNA_ROUNDS ECO_REPAIR ECO_SETUP_MARGIN ECO_SETUP_ROUNDS ECO_CLOCK_SLEW ECO_SKEW_BUFFERS ECO_SETUP_BUFFER ECO_DRIVE_SLEW ECO_CAP_MARGIN
$(ECO_DIR)/10_drt.key: $(RUN_DIR)/11_final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	$(call stage_key,$@,$< $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) flow/common.tcl flow/layer_rc.tcl flow/clock_report.tcl flow/eco.tcl,$(GRT_ADJUSTMENTS) $(GRT_SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS) $(DRT_END_ITERATION) $(ECO_ANTENNA_ROUNDS) $(ECO_MACRO_SLEW) $(ECO_REPAIR) $(ECO_SETUP_MARGIN) $(ECO_SETUP_ROUNDS) $(ECO_CLOCK_SLEW) $(ECO_SKEW_BUFFERS) $(ECO_SETUP_BUFFER) $(ECO_DRIVE_SLEW) $(ECO_CAP_MARGIN))
$(ECO_DIR)/10_drt.odb: $(ECO_DIR)/10_drt.key
	@start=$$(date +%s); \
	$(OR_STAGE) -log $(ECO_DIR)/12_eco.log flow/eco.tcl; status=$$?; \
	echo "eco: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@
$(ECO_DIR)/11_final.key: $(ECO_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)
$(ECO_DIR)/11_final.odb: $(ECO_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(ECO_DIR) $(OR_STAGE) -log $(ECO_DIR)/11_final.log flow/final.tcl; status=$$?; \
	echo "final: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# Warnings of names that match nothing: port, pin, instance, clock, net, empty -from/-through/-to
UNMATCHED := \[WARNING STA-(0366|0363|0349|0351|0361|0471|0472|0473)\]

# OpenROAD stages: Tcl or Python script of the same name
$(RUN_DIR)/%.odb: $(RUN_DIR)/%.key
	@stage=$$(echo $* | sed 's/^[0-9]*_//'); \
	start=$$(date +%s); \
	if [ -f flow/$$stage.py ]; then \
		$(OR_STAGE_PY) -log $(RUN_DIR)/$*.log flow/$$stage.py; \
	else \
		$(OR_STAGE) -log $(RUN_DIR)/$*.log flow/$$stage.tcl; \
	fi; \
	status=$$?; \
	echo "$$stage: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if grep -E '$(UNMATCHED)' $(RUN_DIR)/$*.log; then echo "$$stage: a constraint matches nothing"; exit 1; fi; \
	test $$status -eq 0 -a -f $@

.PRECIOUS: $(RUN_DIR)/%.key $(RUN_DIR)/%.odb

# Floorplan and scan targets on the placed database
check-floorplan: $(RUN_DIR)/7_place.odb
	$(OR_PY) scripts/check_floorplan.py $< --stage place

# The check must fail on each fault planted in a copy of the placed database
FLOORPLAN_FAULTS := macro_in_band flipped_macro pin_on_wrong_edge short_chain wire_above
check-floorplan-bad: $(RUN_DIR)/7_place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
		$(OR_PY) tests/cases/floorplan/perturb.py $< $(RUN_DIR)/bad.odb --fault $$fault || exit 1; \
		if $(OR_PY) scripts/check_floorplan.py $(RUN_DIR)/bad.odb --stage place; then \
			echo "check-floorplan-bad: $$fault passed the check"; exit 1; \
		fi; \
		echo "check-floorplan-bad: $$fault caught"; \
	done

# 11 GDS, streamed by KLayout from the final DEF with the kit's cell layouts
KLAYOUT ?= klayout
export SRAM_DIR MACROS TOP
gds: $(RUN_DIR)/11_final.gds
%/11_final.gds: %/11_final.odb flow/gds.py
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$*/11_final.def -rd gds_file=$@.tmp > $*/11_gds.log 2>&1 || { tail -20 $*/11_gds.log; exit 1; }; \
	mv $@.tmp $@; \
	tail -1 $*/11_gds.log; \
	echo "gds: $$(( $$(date +%s) - start )) s"

# Layout pictures of the placed and the final database
IMAGE_DIR := runs/img
images: $(IMAGE_DIR)/placed.png $(IMAGE_DIR)/final.png
$(RUN_DIR)/7_place.def: $(RUN_DIR)/7_place.odb
	STAGE_DB=$< STAGE_DEF=$@ $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/def.tcl > /dev/null
$(IMAGE_DIR)/placed.png: $(RUN_DIR)/7_place.def flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$< -rd png_file=$@
$(IMAGE_DIR)/final.png: $(FINAL_DIR)/11_final.odb flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(FINAL_DIR)/11_final.def -rd png_file=$@

include flow/views.mk

# Sign-off of releases 1.0 and 1.1 from a clean checkout: the whole flow to GDS, the pictures, the
# sign-off tool, then the floorplan targets, the project's own checks and the hand-off views, which
# read the tool's parasitics, and the same for the layout of ECO eco1, which may run beside it
# (make -j2 signoff-1x). Each step runs whatever the one before gave, and the target fails if any of
# them failed. make signoff signs off release 2.1 (eco/r21/r21.mk).
SIGNOFF_OUT := $(BUILD)/signoff/bfw
RELEASE_STATUS := $(foreach step,tool floorplan checks sdf views,$(BUILD)/signoff/$(step).status)
.PHONY: signoff-1x signoff-release
signoff-1x: signoff-release signoff-eco1
	@if grep -qv '^0$$' $(RELEASE_STATUS) $(BUILD)/signoff/eco1-*.status; then echo "signoff: failed"; exit 1; fi
	@echo "signoff: releases 1.0 and 1.1, every step passed"

signoff-release: $(FINAL_DIR)/11_final.gds images
	@mkdir -p $(BUILD)/signoff
	@rm -f $(RELEASE_STATUS)
	@echo "signoff: signoff run signoff/bfw.toml --record, log in $(BUILD)/signoff/bfw.log"; \
	$(SIGNOFF) run signoff/bfw.toml --record --out $(SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw.log 2>&1; \
	echo $$? > $(BUILD)/signoff/tool.status; \
	tail -40 $(BUILD)/signoff/bfw.log
	@echo "signoff: floorplan targets on the final layout"; \
	$(OR_PY) scripts/check_floorplan.py $(FINAL_DIR)/11_final.odb --stage final; \
	echo $$? > $(BUILD)/signoff/floorplan.status
	@echo "signoff: the project's own checks"
	@$(MAKE) --no-print-directory checks; echo $$? > $(BUILD)/signoff/checks.status
	@echo "signoff: scan shift and BIST with the layout's delays"
	@$(MAKE) --no-print-directory check-scan-shift-sdf check-bist-sdf; echo $$? > $(BUILD)/signoff/sdf.status
	@echo "signoff: hand-off views on the run's parasitics, and their check"
	@$(MAKE) --no-print-directory views check-views ECO1_VIEWS=0; echo $$? > $(BUILD)/signoff/views.status
	@if grep -qv '^0$$' $(RELEASE_STATUS); then echo "signoff: release failed"; exit 1; fi
