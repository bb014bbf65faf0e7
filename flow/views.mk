# Hand-off views of bfw

# GDS, abstract LEF, netlist, SPEF, SDC and one Liberty view a corner
VIEW_DIR := $(BUILD)/views
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
.PHONY: views
views: $(FINAL_DIR)/11_final.gds
	@mkdir -p $(VIEW_DIR)
	RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" $(OR_RUN) -log $(VIEW_DIR)/slow.log flow/views.tcl
	RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=typ VIEW_LIBS="$(TYP_LIBS)" $(OR_RUN) -log $(VIEW_DIR)/typ.log flow/views.tcl
	RUN_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" $(OR_RUN) -log $(VIEW_DIR)/fast.log flow/views.tcl
	@ls $(VIEW_DIR)
