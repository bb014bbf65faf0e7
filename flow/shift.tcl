# Hold repair of bfw in scan shift
source flow/common.tcl
set ::env(FLOW_SDC) $::env(SHIFT_SDC)
load_stage 8_repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Repair hold in the shift mode, where both domains run on clk_core and the pclk branch behind
# its clock mux lags the core tree. Shift setup has 50 ns, and the buffers land on the scan and
# crossing paths, which the functional mode does not time between registers.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_design
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "shift: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"

save_stage 8_shift
