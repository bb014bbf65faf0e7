# Global routing of bfw
source flow/common.tcl
source flow/clock_report.tcl
load_stage 8_shift
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of the upper layers than of crowded Metal2, which keeps detailed routing short
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the clock trunk at double width and spacing
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
estimate_parasitics -placement
foreach net [report_clock_trunk grt] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Route
global_route -congestion_iterations 50 -congestion_report_file $run/9_grt_congestion.rpt -verbose

# Repair setup by sizing and swapping alone, then hold with scan_en free, on the calibrated
# global-route parasitics. Rebuffering is left out here, because every new buffer reroutes its nets
# at once, and a pass with it took over ten minutes. Setup reads 0.133 ns worse here than at sign-off.
estimate_parasitics -global_routing
set moves "sizeup,swap"
if {[info exists ::env(GRT_SETUP_MOVES)] && $::env(GRT_SETUP_MOVES) ne ""} {
    set moves $::env(GRT_SETUP_MOVES)
}
repair_timing -setup -setup_margin 0.0 -sequence $moves
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(GRT_HOLD_GATE) -setup_margin 0.0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Legalize the resized and new cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $run/9_grt_congestion_repair.rpt

# Protect gates from long wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas

# Report at both corners
estimate_parasitics -global_routing
report_clock_tree grt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3
}
report_design_area
puts "grt: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts "grt: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"

# Judge the routes against the gate for detailed routing. The calibrated global-route estimate reads
# setup 0.133 ns worse and hold 0.049 ns better than the sign-off extraction of the routed layout.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set met [expr {$setup >= $::env(GRT_SETUP_GATE) && $hold >= $::env(GRT_HOLD_GATE)}]
puts [format "grt: gate for detailed routing %s: setup %.3f ns against %.3f, hold with scan_en free %.3f ns against %.3f" \
    [expr {$met ? "met" : "missed"}] $setup $::env(GRT_SETUP_GATE) $hold $::env(GRT_HOLD_GATE)]

save_stage 9_grt
