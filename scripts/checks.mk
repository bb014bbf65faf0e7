# Own sign-off checks of bfw

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_OR = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PY = $(CHECK_OR) -python
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
IVERILOG ?= iverilog -g2012
VVP ?= vvp -n

# Inputs: the final design by default, or the placed one with CHECK_STAGE=place
CHECK_STAGE ?= final
SIGNOFF_DIR ?= $(BUILD)/signoff/bfw
CHECK_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
ifeq ($(CHECK_STAGE),place)
CHECK_ODB ?= $(BUILD)/flow/7_place.odb
CHECK_NETLIST ?= $(CHECK_DIR)/7_place.v
CHECK_LAYOUT ?= $(CHECK_DIR)/7_place.def
CHECK_IR_DIR ?= $(CHECK_DIR)/ir
else
CHECK_ODB ?= $(FINAL_DIR)/11_final.odb
CHECK_NETLIST ?= $(FINAL_DIR)/11_final.v
CHECK_LAYOUT ?= $(FINAL_DIR)/11_final.gds
CHECK_IR_DIR ?= $(SIGNOFF_DIR)/ir
endif
CHECK_SDC ?= constraints/bfw_func.sdc
CHECK_CORNERS := slow typ fast
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

export CHECK_ODB CHECK_SDC CHECK_SPEF_DIR CHECK_IR_DIR PLATFORM_DIR SRAM_DIR MACROS PEAK_POWER_MW

# Kit simulation models
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(SRAM_DIR)/verilog
SRAM_MODELS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist
CHECK_MODELS := $(CHECK_DIR)/models/cells.v $(foreach model,$(SRAM_MODELS),$(CHECK_DIR)/models/$(model).v)
SIM_LIBS = $(CHECK_DIR)/models/cells.v $(CELL_VERILOG)/sg13g2_udp.v $(foreach model,$(SRAM_MODELS),$(1)/$(model).v)

.PHONY: checks checks-bad check-clock-tree check-supply-em check-clock-trunk check-topmetal2 check-scan-shift \
	check-xstate check-bist check-clock-tree-bad check-supply-em-bad check-clock-trunk-bad check-topmetal2-bad \
	check-scan-shift-bad check-xstate-bad check-bist-bad

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_TARGETS := check-clock-tree check-supply-em check-clock-trunk check-topmetal2 check-scan-shift check-xstate check-bist

# Run every check, going on past a failure, and count the results
checks:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
		start=$$(date +%s); \
		if $(CHECK_MAKE) $$target; then passed=$$((passed + 1)); result=PASS; \
		else failed=$$((failed + 1)); result=FAIL; fi; \
		echo "checks: $$target $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Plant each check's fault and expect the check to fail
checks-bad:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
		if $(CHECK_MAKE) $$target-bad; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-bad: $$passed faults caught, $$failed missed"; \
	[ $$failed -eq 0 ]

# Expect a check to fail and to name its planted fault: $(call expect_fail,name,command,pattern).
# A run counts as failed on a nonzero exit or on a line that ends in ": FAIL", since vvp exits 0 either way.
define expect_fail
	@mkdir -p $(CHECK_DIR)/bad
	@if $(2) > $(CHECK_DIR)/bad/$(1).log 2>&1 && ! grep -q ': FAIL$$' $(CHECK_DIR)/bad/$(1).log; then \
		echo "$(1): the check passed on its planted fault, see $(CHECK_DIR)/bad/$(1).log"; exit 1; \
	fi; \
	if ! grep -Eq '$(3)' $(CHECK_DIR)/bad/$(1).log; then \
		echo "$(1): the check failed, but not on its planted fault, see $(CHECK_DIR)/bad/$(1).log"; exit 1; \
	fi; \
	grep -E '$(3)' $(CHECK_DIR)/bad/$(1).log | head -n 2 | sed 's/^/    /'; \
	echo "$(1): caught"
endef

# Views of the placed design for development
$(CHECK_DIR)/7_place.v $(CHECK_DIR)/7_place.def: $(BUILD)/flow/7_place.odb scripts/placed_views.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$< CHECK_DIR=$(CHECK_DIR) $(CHECK_OR) -log $(CHECK_DIR)/placed_views.log scripts/placed_views.tcl

$(CHECK_DIR)/ir/VDD.current.csv: $(BUILD)/flow/7_place.odb scripts/grid_currents.tcl
	@mkdir -p $(CHECK_DIR)/ir
	CHECK_ODB=$< CHECK_IR_DIR=$(CHECK_DIR)/ir $(CHECK_OR) -log $(CHECK_DIR)/grid_currents.log scripts/grid_currents.tcl

ifeq ($(CHECK_STAGE),place)
check-scan-shift check-xstate check-bist check-xstate-bad check-scan-shift-bad check-bist-bad: $(CHECK_NETLIST)
check-topmetal2: $(CHECK_LAYOUT)
check-supply-em check-supply-em-bad: $(CHECK_IR_DIR)/VDD.current.csv
endif

# 1 utilization, skew and insertion delay, one session a corner so that no corner's views mix with another's
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		CHECK_CORNER=$$corner $(CHECK_OR) scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree.$$corner.log 2>&1; \
		grep '^check_clock_tree' $(CHECK_DIR)/clock_tree.$$corner.log || echo "check_clock_tree: $$corner did not run"; \
		grep -q "^check_clock_tree: $$corner PASS$$" $(CHECK_DIR)/clock_tree.$$corner.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check_clock_tree: FAIL"; exit 1; fi; \
	echo "check_clock_tree: PASS"

check-clock-tree-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@$(CHECK_PY) tests/cases/checks/damage_layout.py $(CHECK_ODB) $(CHECK_DIR)/bad/crowd.odb --fault crowd 2>&1 | grep '^damage'
	$(call expect_fail,check-clock-tree-bad,CHECK_CORNER=slow CHECK_ODB=$(CHECK_DIR)/bad/crowd.odb $(CHECK_OR) scripts/check_clock_tree.tcl,utilization +FAIL)

# 2 supply electromigration at 1.25 times the workload's currents
check-supply-em:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PY) scripts/check_supply_em.py $(CHECK_ODB) $(CHECK_IR_DIR) --tech-lef $(TECH_LEF) \
		> $(CHECK_DIR)/supply_em.log 2>&1; status=$$?; grep '^check_supply_em' $(CHECK_DIR)/supply_em.log; \
	tail -n 1 $(CHECK_DIR)/supply_em.log | grep -q 'check_supply_em: PASS$$' && exit $$status; \
	echo "check_supply_em: FAIL, see $(CHECK_DIR)/supply_em.log"; exit 1

check-supply-em-bad:
	@python3 tests/cases/checks/damage_currents.py $(CHECK_IR_DIR) $(CHECK_DIR)/bad/ir
	$(call expect_fail,check-supply-em-bad,$(CHECK_PY) scripts/check_supply_em.py $(CHECK_ODB) $(CHECK_DIR)/bad/ir --tech-lef $(TECH_LEF),TopMetal2 +FAIL)

# 3 clock trunk current
CHECK_TRUNK_ARGS = --sdc $(CHECK_SDC) --spef-dir $(CHECK_SPEF_DIR) --tech-lef $(TECH_LEF) --platform $(PLATFORM_DIR) \
	--sram $(SRAM_DIR) --macros "$(MACROS)"

check-clock-trunk:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PY) scripts/check_clock_trunk.py $(CHECK_ODB) $(CHECK_TRUNK_ARGS) > $(CHECK_DIR)/clock_trunk.log 2>&1; \
	status=$$?; grep '^check_clock_trunk' $(CHECK_DIR)/clock_trunk.log; \
	tail -n 1 $(CHECK_DIR)/clock_trunk.log | grep -q 'check_clock_trunk: PASS$$' && exit $$status; \
	echo "check_clock_trunk: FAIL, see $(CHECK_DIR)/clock_trunk.log"; exit 1

check-clock-trunk-bad: check-clock-trunk-narrow-bad
	@mkdir -p $(CHECK_DIR)/bad
	@$(CHECK_PY) tests/cases/checks/damage_layout.py $(CHECK_ODB) $(CHECK_DIR)/bad/trunk.odb --fault trunk 2>&1 | grep '^damage'
	$(call expect_fail,check-clock-trunk-bad,$(CHECK_PY) scripts/check_clock_trunk.py $(CHECK_DIR)/bad/trunk.odb $(CHECK_TRUNK_ARGS),Via2 +1 cuts +FAIL)

# Trunk at default width, run by check-clock-trunk-bad
.PHONY: check-clock-trunk-narrow-bad
check-clock-trunk-narrow-bad:
	@mkdir -p $(CHECK_DIR)/bad; rm -f $(CHECK_DIR)/bad/narrow_trunk.odb
	@$(CHECK_PY) tests/cases/checks/damage_layout.py $(CHECK_ODB) $(CHECK_DIR)/bad/narrow_trunk.odb --fault narrow_trunk 2>&1 | grep '^damage'
	$(call expect_fail,check-clock-trunk-narrow-bad,$(CHECK_PY) scripts/check_clock_trunk.py $(CHECK_DIR)/bad/narrow_trunk.odb $(CHECK_TRUNK_ARGS),narrow clk_core Metal[2-5] 0.20 um .* FAIL)

# 4 TopMetal2 wide-line spacing on the layout
check-topmetal2:
	@$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECK_LAYOUT) --lef $(CHECK_LEFS) --map $(PLATFORM_DIR)/sg13g2.map

check-topmetal2-bad:
	$(call expect_fail,check-topmetal2-bad,$(KLAYOUT_PYTHON) scripts/check_topmetal2.py tests/cases/checks/topmetal2_close.def --lef $(TECH_LEF) --map $(PLATFORM_DIR)/sg13g2.map,1 of them beside a wide line)

# Kit models for Icarus. Flop and latch outputs get 0.1 ns and macro read data 0.3 ns, because with
# zero delays a flop behind a deeper clock branch takes the value that its neighbour has just loaded.
$(CHECK_DIR)/models/cells.v: $(CELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
		-e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	@test $$(grep -c '#0.1' $@) -gt 10 || { echo "checks: no flop output found to delay in $<"; rm $@; exit 1; }

$(CHECK_DIR)/models/%.v: $(SRAM_VERILOG)/%.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; \
	  sed -e 's/^assign \([AB]_\)\{0,1\}DOUT= *\(dr_[ab_]*r\);/assign #0.3 \1DOUT = \2;/' $<; } > $@

# Broken macro for the BIST fault: port A reads bit 0 of address 5 inverted
$(CHECK_DIR)/bad/models/%.v: $(CHECK_DIR)/models/%.v
	@mkdir -p $(@D)
	sed -e 's/dr_a_r<=mem_arr\[A_ADDR_MUX\];/dr_a_r<=mem_arr[A_ADDR_MUX] ^ (A_ADDR_MUX == 5);/' $< > $@

# Kit models unchanged for the runs with layout delays, which take every delay from the SDF
SDF_MODELS := $(foreach model,$(SRAM_MODELS),$(CHECK_DIR)/sdf/models/$(model).v)
SDF_LIBS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v $(SDF_MODELS)

$(CHECK_DIR)/sdf/models/%.v: $(SRAM_VERILOG)/%.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; cat $<; } > $@

# SDF of the layout for one mode and corner, from that corner's Liberty and sign-off SPEF. The SDF
# follows the SPEF rather than the database, so that these rules never start the flow. Icarus's
# $sdf_annotate searches the top scope linearly for every entry, which on this flat netlist runs for
# hours, and it splits escaped instance names at their dots. The netlist carries the delays instead:
# each timed output and each load pin gets a delayed assign, with the worst arc of the corner (max at
# slow, min at fast).
SDF_SPEF_slow := slow_1p08V_125C
SDF_SPEF_fast := fast_1p32V_m40C
SDF_PICK_slow := max
SDF_PICK_fast := min

define sdf_rules
$(CHECK_DIR)/sdf/$(1)_$(2).sdf: $(CHECK_SPEF_DIR)/$(SDF_SPEF_$(2)).spef constraints/bfw_$(1).sdc scripts/write_sdf.tcl
	@mkdir -p $$(@D)
	@SDF_CORNER=$(2) SDF_SDC=constraints/bfw_$(1).sdc SDF_SPEF=$(CHECK_SPEF_DIR)/$(SDF_SPEF_$(2)).spef SDF_FILE=$$@ \
		$(CHECK_OR) scripts/write_sdf.tcl > $(CHECK_DIR)/sdf/$(1)_$(2).sdf.log 2>&1 \
		|| { tail -n 5 $(CHECK_DIR)/sdf/$(1)_$(2).sdf.log; rm -f $$@; exit 1; }
	@grep '^write_sdf' $(CHECK_DIR)/sdf/$(1)_$(2).sdf.log
	@test -s $$@

$(CHECK_DIR)/sdf/$(1)_$(2).v: $(CHECK_DIR)/sdf/$(1)_$(2).sdf scripts/sdf_netlist.py
	@python3 scripts/sdf_netlist.py $(CHECK_NETLIST) $$< $$@ --pick $(SDF_PICK_$(2)) || { rm -f $$@; exit 1; }
endef
$(foreach mode,shift bist,$(foreach corner,slow fast,$(eval $(call sdf_rules,$(mode),$(corner)))))

# Run with layout delays: $(call sdf_sim,bench,netlist,vvp,log,plusargs).
# The bench fails a run whose outputs settle within 1 ns of the clock edge, because a zero-delay
# netlist settles within 0.2 ns and the layout's clock tree alone takes longer than that.
define sdf_sim
	rm -f $(3); \
	$(IVERILOG) -o $(3) $(1) $(2) $(SDF_LIBS) 2>&1 | grep -v 'sorry: ifnone'; \
	if [ ! -f $(3) ]; then echo "$(4): the bench did not build"; failed=1; \
	else timeout 1200 $(VVP) $(3) $(5) +settle_min=1.0 2>&1 | grep -v '\$$finish' | tee $(4); fi
endef

# RTL as Yosys elaborates it, since Icarus cannot read the RTL's assertions and array parameters
CHECK_SOURCES ?= $(SOURCES)
$(CHECK_DIR)/bfw_rtl.v: $(CHECK_SOURCES)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(CHECK_DIR)/bfw_rtl.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) \
		read_slang --top $(TOP) $(CHECK_SOURCES); hierarchy -top $(TOP); proc; chformal -remove; opt_clean; bwmuxmap; \
		write_verilog -noattr $@"

# 5 scan shift through every chain
check-scan-shift: $(CHECK_MODELS)
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/scan.plusargs
	@rm -f $(CHECK_DIR)/scan_shift.vvp
	@$(IVERILOG) -o $(CHECK_DIR)/scan_shift.vvp scripts/scan_shift_tb.sv $(CHECK_NETLIST) \
		$(call SIM_LIBS,$(CHECK_DIR)/models) 2>&1 | grep -v 'sorry: ifnone' || true
	@test -f $(CHECK_DIR)/scan_shift.vvp || { echo "scan_shift: FAIL, the bench did not build"; exit 1; }
	@timeout 1200 $(VVP) $(CHECK_DIR)/scan_shift.vvp $$(cat $(CHECK_DIR)/scan.plusargs) | grep -v '\$$finish' \
		| tee $(CHECK_DIR)/scan_shift.log
	@tail -n 1 $(CHECK_DIR)/scan_shift.log | grep -q 'scan_shift: PASS$$'

check-scan-shift-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/checks/damage_netlist.py $(CHECK_NETLIST) $(CHECK_DIR)/bad/scan.v --fault scan_enable
	@python3 scripts/scan_chains.py $(CHECK_DIR)/bad/scan.v --plusargs $(CHECK_DIR)/bad/scan.plusargs > /dev/null
	@$(IVERILOG) -o $(CHECK_DIR)/bad/scan_shift.vvp scripts/scan_shift_tb.sv $(CHECK_DIR)/bad/scan.v \
		$(call SIM_LIBS,$(CHECK_DIR)/models) 2>&1 | grep -v 'sorry: ifnone' || true
	$(call expect_fail,check-scan-shift-bad,$(VVP) $(CHECK_DIR)/bad/scan_shift.vvp $$(cat $(CHECK_DIR)/bad/scan.plusargs),chain [0-7] FAIL)

# Scan shift with the layout's delays, slow for setup and fast for hold
.PHONY: check-scan-shift-sdf check-scan-shift-sdf-bad check-bist-sdf

check-scan-shift-sdf: $(CHECK_DIR)/sdf/shift_slow.v $(CHECK_DIR)/sdf/shift_fast.v $(SDF_MODELS)
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/scan.plusargs | tail -n 1
	@failed=0; \
	for corner in slow fast; do \
		echo "scan_shift: $$corner corner"; \
		$(call sdf_sim,scripts/scan_shift_tb.sv,$(CHECK_DIR)/sdf/shift_$$corner.v,$(CHECK_DIR)/sdf/scan_shift_$$corner.vvp,$(CHECK_DIR)/sdf/scan_shift_$$corner.log,$$(cat $(CHECK_DIR)/scan.plusargs)); \
		tail -n 1 $(CHECK_DIR)/sdf/scan_shift_$$corner.log | grep -q 'scan_shift: PASS$$' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "scan_shift_sdf: FAIL"; exit 1; fi; \
	echo "scan_shift_sdf: PASS"

# Planted hold fault: one scan flop's clock 5 ns late at the fast corner, which no zero-delay run sees
check-scan-shift-sdf-bad: $(CHECK_DIR)/sdf/shift_fast.sdf $(SDF_MODELS)
	@mkdir -p $(CHECK_DIR)/bad
	@rm -f $(CHECK_DIR)/bad/shift_fast.v $(CHECK_DIR)/bad/scan_shift_sdf.vvp
	@python3 tests/cases/checks/damage_sdf.py $< $(CHECK_DIR)/bad/shift_fast.sdf
	@python3 scripts/sdf_netlist.py $(CHECK_NETLIST) $(CHECK_DIR)/bad/shift_fast.sdf $(CHECK_DIR)/bad/shift_fast.v --pick min
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/bad/scan.plusargs > /dev/null
	@$(IVERILOG) -o $(CHECK_DIR)/bad/scan_shift_sdf.vvp scripts/scan_shift_tb.sv $(CHECK_DIR)/bad/shift_fast.v \
		$(SDF_LIBS) 2>&1 | grep -v 'sorry: ifnone' || true
	$(call expect_fail,check-scan-shift-sdf-bad,$(VVP) $(CHECK_DIR)/bad/scan_shift_sdf.vvp $$(cat $(CHECK_DIR)/bad/scan.plusargs) +settle_min=1.0,chain [0-7] FAIL)

# 6 four-state reset check on the RTL and on the netlist
check-xstate: $(CHECK_MODELS) $(CHECK_DIR)/bfw_rtl.v
	@failed=0; \
	for design in rtl:$(CHECK_DIR)/bfw_rtl.v netlist:$(CHECK_NETLIST); do \
		name=$${design%%:*}; file=$${design#*:}; \
		echo "check_xstate: $$name $$file"; \
		rm -f $(CHECK_DIR)/xstate_$$name.vvp; \
		$(IVERILOG) -o $(CHECK_DIR)/xstate_$$name.vvp scripts/xstate_tb.sv $$file \
			$(call SIM_LIBS,$(CHECK_DIR)/models) 2>&1 | grep -v 'sorry: ifnone'; \
		timeout 600 $(VVP) $(CHECK_DIR)/xstate_$$name.vvp 2>&1 | grep -v '\$$finish' | tee $(CHECK_DIR)/xstate_$$name.log; \
		tail -n 1 $(CHECK_DIR)/xstate_$$name.log | grep -q 'xstate: PASS$$' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check_xstate: FAIL"; exit 1; fi; \
	echo "check_xstate: PASS"

check-xstate-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/checks/damage_netlist.py $(CHECK_NETLIST) $(CHECK_DIR)/bad/held.v --fault held_state
	@$(IVERILOG) -o $(CHECK_DIR)/bad/xstate.vvp scripts/xstate_tb.sv $(CHECK_DIR)/bad/held.v \
		$(call SIM_LIBS,$(CHECK_DIR)/models) 2>&1 | grep -v 'sorry: ifnone' || true
	$(call expect_fail,check-xstate-bad,$(VVP) $(CHECK_DIR)/bad/xstate.vvp,ch_ready +FAIL)

# 7 March C- BIST on the netlist with the kit's macro models
check-bist: $(CHECK_MODELS)
	@rm -f $(CHECK_DIR)/bist.vvp
	@$(IVERILOG) -o $(CHECK_DIR)/bist.vvp scripts/bist_tb.sv $(CHECK_NETLIST) \
		$(call SIM_LIBS,$(CHECK_DIR)/models) 2>&1 | grep -v 'sorry: ifnone' || true
	@test -f $(CHECK_DIR)/bist.vvp || { echo "bist: FAIL, the bench did not build"; exit 1; }
	@timeout 1200 $(VVP) $(CHECK_DIR)/bist.vvp | grep -v '\$$finish' | tee $(CHECK_DIR)/bist.log
	@tail -n 1 $(CHECK_DIR)/bist.log | grep -q 'bist: PASS$$'

check-bist-bad: $(CHECK_MODELS) $(foreach model,$(SRAM_MODELS),$(CHECK_DIR)/bad/models/$(model).v)
	@$(IVERILOG) -o $(CHECK_DIR)/bad/bist.vvp scripts/bist_tb.sv $(CHECK_NETLIST) \
		$(CHECK_DIR)/models/cells.v $(CELL_VERILOG)/sg13g2_udp.v \
		$(foreach model,$(SRAM_MODELS),$(CHECK_DIR)/bad/models/$(model).v) 2>&1 | grep -v 'sorry: ifnone' || true
	$(call expect_fail,check-bist-bad,$(VVP) $(CHECK_DIR)/bad/bist.vvp,mbist_fail 1)

# BIST with the layout's delays, slow for setup at 140 MHz and fast for hold
check-bist-sdf: $(CHECK_DIR)/sdf/bist_slow.v $(CHECK_DIR)/sdf/bist_fast.v $(SDF_MODELS)
	@failed=0; \
	for corner in slow fast; do \
		echo "bist: $$corner corner"; \
		$(call sdf_sim,scripts/bist_tb.sv,$(CHECK_DIR)/sdf/bist_$$corner.v,$(CHECK_DIR)/sdf/bist_$$corner.vvp,$(CHECK_DIR)/sdf/bist_$$corner.log,); \
		tail -n 1 $(CHECK_DIR)/sdf/bist_$$corner.log | grep -q 'bist: PASS$$' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bist_sdf: FAIL"; exit 1; fi; \
	echo "bist_sdf: PASS"
