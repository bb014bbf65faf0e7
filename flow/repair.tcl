# Timing repair of bfw after the clock tree
source flow/common.tcl
source flow/clock_report.tcl
load_stage 8_cts
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_clock_skew -setup -digits 3

# Repair setup, then hold, at both corners with the budgets counted from the built tree. This runs
# in a session of its own, since repair_design crashed on the tree stage's edits in the same one.
repair_design -slew_margin 20 -cap_margin 20
# Leave rebuffering out. With it the repair strung 50 buffers on one side path here and ended
# 0.6 ns worse than sizing and swaps alone.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"

# Repair hold with scan_en free, so that the scan capture and shift paths on the clk_core tree are
# held too. The functional mode holds it low, which would leave them to the routed ECO.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Repair slew and load again behind the hold buffers, which drove macro inputs at 2 ns of slew
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report at both corners
estimate_parasitics -placement
report_clock_tree repair
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "repair: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts "repair: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"

save_stage 8_repair
