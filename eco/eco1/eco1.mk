# ECO eco1 on the routed layout of release 1.0

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_DESIGN := eco/eco1/design.json
ECO1_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))
ECO1_TB := $(ECO1_SRC)/tb/bfw_tb.sv
RELEASE_DIR := $(ECO_DIR)

.PHONY: eco1-src eco1-synth eco1 eco1-gds bench-eco1

eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1: $(ECO1_DIR)/11_final.odb $(ECO1_DIR)/11_final.gds

# Copy the released RTL and testbench and apply the patches, again whenever any of them changes
$(ECO1_SRC)/applied.key: FORCE
	$(call stage_key,$@,$(SOURCES) tb/bfw_tb.sv $(ECO1_PATCHES),$(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_SRC)/applied.key
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
		echo "eco1: applied $$patch"; \
	done
	@touch $@

$(ECO1_SOURCES) $(ECO1_TB): $(ECO1_SRC)/applied ;

# Synthesis of the patched RTL by the release's own script and settings
$(ECO1_DIR)/1_synth.key: $(ECO1_SRC)/applied FORCE
	$(call stage_key,$@,$(ECO1_SOURCES) flow/synth.tcl $(ABC_SCRIPT) $(SLOW_LIBS),$(TOP) $(DONT_USE) $(CLOCK_PERIOD_PS))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.key
	@echo "eco1: synthesis of the patched RTL into $(ECO1_DIR)"
	@start=$$(date +%s); \
	RUN_DIR=$(ECO1_DIR) SOURCES="$(ECO1_SOURCES)" LANES= $(YOSYS) -q -l $(ECO1_DIR)/1_synth.log -c flow/synth.tcl && \
	echo "eco1: synthesis $$(( $$(date +%s) - start )) s, $$(cat $(ECO1_DIR)/1_synth.cells) cells"

# Testbench on the patched RTL
ECO1_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "").replace(" +seed=", ":") for a in json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"]))')
bench-eco1: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench BENCH_TB=$(ECO1_TB) \
		BENCH_RTL="$(ECO1_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)"

# Read patch of apb_regs, mapped to the kit's cells as synthesis maps the block
$(ECO1_DIR)/read_patch.v: eco/eco1/read_patch.sv $(ABC_SCRIPT)
	@mkdir -p $(@D)
	@$(YOSYS) -q -l $(ECO1_DIR)/read_patch.log -p "read_liberty -lib $(firstword $(SLOW_LIBS)); \
		read_slang --top read_patch $<; synth -flatten -top read_patch; \
		dfflibmap -liberty $(firstword $(SLOW_LIBS)); \
		abc -script $(ABC_SCRIPT) -liberty $(firstword $(SLOW_LIBS)) $(foreach cell,$(DONT_USE),-dont_use $(cell)) -D $(CLOCK_PERIOD_PS); \
		opt_clean -purge; hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; \
		check -assert -mapped; write_verilog -noattr -noexpr -nohex -nodec $@"
	@echo "eco1: read patch of $$(grep -c '^  sg13g2_' $@) cells"

# Cells and connections of the change, from the release's and the patched netlists
$(ECO1_DIR)/patch.json: $(ECO1_DIR)/1_synth.v $(RUN_DIR)/1_synth.v $(ECO1_DIR)/read_patch.v eco/eco1/derive.py
	@python3 eco/eco1/derive.py --old $(RUN_DIR)/1_synth.v --new $(ECO1_DIR)/1_synth.v --patch $(ECO1_DIR)/read_patch.v \
		--liberty $(firstword $(SLOW_LIBS)) --out $@.tmp | tee $(ECO1_DIR)/derive.log | cut -c 1-400
	@tail -n 1 $(ECO1_DIR)/derive.log | grep -q 'derive: PASS' && mv $@.tmp $@

# The ECO on the released routed database, then the release's final stage and GDS in ECO1_DIR
$(ECO1_DIR)/10_drt.key: $(RELEASE_DIR)/11_final.odb $(ECO1_DIR)/patch.json FORCE
	$(call stage_key,$@,$< $(ECO1_DIR)/patch.json eco/eco1/eco.py flow/common.tcl flow/layer_rc.tcl $(SDC_FILES),$(SCAN_CHAINS) $(HOLD_MARGIN) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(DRT_END_ITERATION) $(ECO_ANTENNA_ROUNDS))

$(ECO1_DIR)/10_drt.odb: $(ECO1_DIR)/10_drt.key
	@start=$$(date +%s); \
	RUN_DIR=$(ECO1_DIR) RELEASE_DIR=$(RELEASE_DIR) ECO1_DIR=$(ECO1_DIR) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_THREADS) -python -log $(ECO1_DIR)/12_eco1.log eco/eco1/eco.py; status=$$?; \
	grep '^eco1:' $(ECO1_DIR)/12_eco1.log; \
	echo "eco1: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

$(ECO1_DIR)/11_final.key: $(ECO1_DIR)/10_drt.odb FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/layer_rc.tcl flow/final.tcl flow/clock_report.tcl,)

$(ECO1_DIR)/11_final.odb: $(ECO1_DIR)/11_final.key
	@start=$$(date +%s); \
	RUN_DIR=$(ECO1_DIR) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_THREADS) -log $(ECO1_DIR)/11_final.log flow/final.tcl; status=$$?; \
	grep '^final:' $(ECO1_DIR)/11_final.log; \
	echo "eco1: final $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# Views, checks and sign-off of the ECO layout, by the release's own rules pointed at ECO1_DIR
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/bfw_eco1
# The checks' inputs are named in full, because the release's values reach a sub-make through the
# environment and would win over its defaults
ECO1_VARS := FINAL_DIR=$(ECO1_DIR) SIGNOFF_DIR=$(ECO1_SIGNOFF_OUT) VIEW_DIR=$(BUILD)/views-eco1 \
	CHECK_DIR=$(BUILD)/checks-eco1 CHECK_SOURCES="$(ECO1_SOURCES)" CHECK_ODB=$(ECO1_DIR)/11_final.odb \
	CHECK_NETLIST=$(ECO1_DIR)/11_final.v CHECK_LAYOUT=$(ECO1_DIR)/11_final.gds \
	CHECK_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics CHECK_IR_DIR=$(ECO1_SIGNOFF_OUT)/ir
ECO1_MAKE = $(MAKE) --no-print-directory $(ECO1_VARS)

.PHONY: checks-eco1 views-eco1 check-views-eco1 signoff-eco1 signoff-function-eco1
checks-eco1: eco1
	@$(ECO1_MAKE) checks

views-eco1: eco1
	@$(ECO1_MAKE) views

check-views-eco1: eco1
	@$(ECO1_MAKE) check-views

$(IMAGE_DIR)/eco1.png: $(ECO1_DIR)/11_final.odb flow/image.py
	@mkdir -p $(IMAGE_DIR)
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(ECO1_DIR)/11_final.def -rd png_file=$@

# Function checks of the patched design, as CI runs them
signoff-function-eco1: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/bfw_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function-eco1

# Whole sign-off of the ECO layout: the sign-off tool with --record, the floorplan targets, the
# project's own checks, scan shift and BIST with the layout's delays, and the hand-off views. Each
# step runs whatever the one before gave, and the target fails if any of them failed.
signoff-eco1: eco1 $(IMAGE_DIR)/eco1.png
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/eco1-*.status
	@echo "signoff: signoff run signoff/bfw_eco1.toml --record, log in $(BUILD)/signoff/bfw_eco1.log"; \
	$(SIGNOFF) run signoff/bfw_eco1.toml --record --out $(ECO1_SIGNOFF_OUT) -j $(THREADS) > $(BUILD)/signoff/bfw_eco1.log 2>&1; \
	echo $$? > $(BUILD)/signoff/eco1-tool.status; \
	tail -40 $(BUILD)/signoff/bfw_eco1.log
	@$(MAKE) --no-print-directory signoff-eco1-own

# The steps of signoff-eco1 after the sign-off tool, which read its parasitics and currents
.PHONY: signoff-eco1-own
signoff-eco1-own:
	@rm -f $(foreach step,floorplan checks sdf views,$(BUILD)/signoff/eco1-$(step).status)
	@echo "signoff: floorplan targets on the ECO layout"; \
	$(OR_PY) scripts/check_floorplan.py $(ECO1_DIR)/11_final.odb --stage final; \
	echo $$? > $(BUILD)/signoff/eco1-floorplan.status
	@echo "signoff: the project's own checks on the ECO layout"
	@$(ECO1_MAKE) checks; echo $$? > $(BUILD)/signoff/eco1-checks.status
	@echo "signoff: scan shift and BIST with the ECO layout's delays"
	@$(ECO1_MAKE) check-scan-shift-sdf check-bist-sdf; echo $$? > $(BUILD)/signoff/eco1-sdf.status
	@echo "signoff: hand-off views of the ECO layout, and their check"
	@$(ECO1_MAKE) views check-views; echo $$? > $(BUILD)/signoff/eco1-views.status
	@if grep -qv '^0$$' $(BUILD)/signoff/eco1-*.status; then echo "signoff: eco1 failed"; exit 1; fi

# make views and make check-views cover the ECO layout too, except where the release's sign-off
# writes its own views beside the ECO's (ECO1_VIEWS=0)
ECO1_VIEWS ?= 1
ifeq ($(FINAL_DIR)$(ECO1_VIEWS),$(ECO_DIR)1)
views: views-eco1
check-views: check-views-eco1
endif
