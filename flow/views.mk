# Hand-off views of bfw

# Views of the delivered layout, timed on the sign-off tool's parasitics
VIEW_DIR ?= $(BUILD)/views
SIGNOFF_DIR ?= $(BUILD)/signoff/bfw
VIEW_SPEF_DIR = $(SIGNOFF_DIR)/parasitics
VIEW_MODES := func bist shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C := $(TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C := $(FAST_LIBS)

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef)
VIEW_LATE := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bfw_$(mode)_$(corner).lib))
VIEW_EARLY := $(VIEW_LATE:.lib=_early.lib)
VIEW_FILES := $(VIEW_DIR)/bfw.gds $(VIEW_DIR)/bfw.lef $(VIEW_DIR)/bfw.v $(VIEW_DIR)/bfw.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bfw_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/bfw_$(mode).sdc) $(VIEW_LATE) $(VIEW_EARLY)

.PHONY: views check-views check-views-bad
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEW_DIR)"

$(VIEW_DIR)/bfw.gds: $(FINAL_DIR)/11_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Extract the layout with the sign-off tool where the sign-off run's parasitics are missing or older
# than the layout, as they are before the first sign-off run, which then extracts it again. The
# parasitics of a run named by SIGNOFF_DIR are taken as they are.
ifeq ($(SIGNOFF_DIR),$(BUILD)/signoff/bfw)
$(VIEW_SPEFS) &: $(FINAL_DIR)/11_final.odb
	@mkdir -p $(dir $(SIGNOFF_DIR))
	$(SIGNOFF) run signoff/bfw.toml -D layout=$(FINAL_DIR) --only parasitics --out $(SIGNOFF_DIR) > $(SIGNOFF_DIR).views.log 2>&1; \
	tail -n 3 $(SIGNOFF_DIR).views.log; test $(foreach spef,$(VIEW_SPEFS),-f $(spef) -a) -d $(VIEW_SPEF_DIR)
endif

$(VIEW_DIR)/bfw_%.spef: $(VIEW_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists, with and without supply pins
$(VIEW_DIR)/bfw.lef $(VIEW_DIR)/bfw.v $(VIEW_DIR)/bfw.pg.v &: $(FINAL_DIR)/11_final.odb $(FINAL_DIR)/11_final.v flow/views.tcl
	@mkdir -p $(VIEW_DIR)/work
	@start=$$(date +%s); \
	VIEW_STEP=abstract RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) \
		$(OR_RUN) flow/views.tcl > $(VIEW_DIR)/work/abstract.log 2>&1; status=$$?; \
	grep '^views:\|^Error' $(VIEW_DIR)/work/abstract.log; \
	echo "views: abstract in $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $(VIEW_DIR)/bfw.pg.v

# One session for each mode and corner, with that corner's Liberty alone
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(patsubst $(view_mode)_%,%,$*)
$(VIEW_LATE): $(VIEW_DIR)/bfw_%.lib: $(FINAL_DIR)/11_final.odb $(VIEW_SPEFS) flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)/work
	@start=$$(date +%s); \
	VIEW_STEP=timing VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_LIBS="$(VIEW_LIBS_$(view_corner))" \
	VIEW_SPEF=$(VIEW_SPEF_DIR)/$(view_corner).spef RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) \
		$(OR_RUN) flow/views.tcl > $(VIEW_DIR)/work/bfw_$*.log 2>&1; status=$$?; \
	grep '^views:\|^Error' $(VIEW_DIR)/work/bfw_$*.log; \
	echo "views: $(view_mode) at $(view_corner) in $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 -a -f $@

# Each mode's SDC comes from its slow session, and each early view with its view
$(VIEW_DIR)/bfw_%.sdc: $(VIEW_DIR)/bfw_%_slow_1p08V_125C.lib
	@test -f $@
$(VIEW_EARLY): $(VIEW_DIR)/bfw_%_early.lib: $(VIEW_DIR)/bfw_%.lib
	@test -f $@

# Own check: each Liberty view against the flat block's port timing at its mode and corner.
# Views and flat block agree to about a picosecond, and a wrong corner or a port driver moves
# arcs by tens of picoseconds, so 5 ps parts the two.
VIEW_CHECK_DIR = $(VIEW_DIR)/work/check
CHECK_VIEWS_TOLERANCE_PS := 5
CHECK_VIEWS_JOBS ?= 1
CHECK_VIEWS = python3 scripts/check_views.py --view-dir $(VIEW_DIR) --odb $(FINAL_DIR)/11_final.odb \
	--spef-dir $(VIEW_SPEF_DIR) --tolerance-ps $(CHECK_VIEWS_TOLERANCE_PS) --threads $(THREADS) --jobs $(CHECK_VIEWS_JOBS)

check-views: $(VIEW_LATE) $(VIEW_EARLY) $(VIEW_DIR)/bfw.lef
	@$(CHECK_VIEWS) --work $(VIEW_CHECK_DIR) --modes $(VIEW_MODES) \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) "$(VIEW_LIBS_$(corner))") 2>&1 | tee $(VIEW_CHECK_DIR).log; \
	tail -n 1 $(VIEW_CHECK_DIR).log | grep -q '^check_views: PASS$$'

# The check must fail on a view of the other corner and on a view written with the port drivers in
VIEW_BAD_DIR = $(VIEW_DIR)/work/bad
check-views-bad: $(VIEW_DIR)/bfw_func_fast_1p32V_m40C.lib $(VIEW_DIR)/bfw_func_fast_1p32V_m40C_early.lib $(VIEW_DIR)/bfw.lef
	@mkdir -p $(VIEW_BAD_DIR)
	@VIEW_STEP=timing VIEW_MODE=func VIEW_CORNER=slow_1p08V_125C VIEW_LIBS="$(SLOW_LIBS)" \
	VIEW_SPEF=$(VIEW_SPEF_DIR)/slow_1p08V_125C.spef RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_BAD_DIR) \
		$(OR_RUN) tests/cases/views/driven_view.tcl > $(VIEW_BAD_DIR)/driven_view.log 2>&1 || \
		{ tail -n 3 $(VIEW_BAD_DIR)/driven_view.log; echo "check-views-bad: the driven view was not written"; exit 1; }
	@for fault in other_corner:$(VIEW_DIR)/bfw_func_fast_1p32V_m40C.lib driven:$(VIEW_BAD_DIR)/bfw_func_slow_1p08V_125C.lib; do \
		name=$${fault%%:*}; view=$${fault#*:}; \
		$(CHECK_VIEWS) --work $(VIEW_BAD_DIR)/$$name --modes func --corner slow_1p08V_125C "$(SLOW_LIBS)" --view $$view \
			> $(VIEW_BAD_DIR)/$$name.log 2>&1; \
		if tail -n 1 $(VIEW_BAD_DIR)/$$name.log | grep -q '^check_views: PASS$$'; then \
			echo "check-views-bad: $$name passed the check, see $(VIEW_BAD_DIR)/$$name.log"; exit 1; \
		fi; \
		grep -m 2 'disagrees' $(VIEW_BAD_DIR)/$$name.log | sed 's/^/    /'; \
		grep -q 'disagrees' $(VIEW_BAD_DIR)/$$name.log || { echo "check-views-bad: $$name failed, but on no disagreement"; exit 1; }; \
		echo "check-views-bad: $$name caught"; \
	done
