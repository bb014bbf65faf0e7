# Placement of bfw
source flow/common.tcl
load_stage 6_pdn
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Spare cells of release 2.0, whose flops the stitcher then takes into the chains
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
    source flow/spares.tcl
}

# Stitch scan chains by place
source flow/stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup at both corners
detailed_placement
estimate_parasitics -placement
# Leave rebuffering out, which strung long buffer chains on side paths here
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
detailed_placement

# Release 2.0 recovers area by sizing down cells with more setup slack than PLACE_RECOVER (ns)
if {[info exists ::env(PLACE_RECOVER)] && $::env(PLACE_RECOVER) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(PLACE_RECOVER)
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# Report at the slow corner, clocks ideal
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
puts "place: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# Connect the supplies of added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "place: $unpowered supply pins unconnected"
}

# Check the macros are on the manufacturing grid and inside the core
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "place: macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] leaves the core"
    }
}

# Fail on an unconstrained endpoint or an unclocked register
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $run/7_place.setup
if {[file size $run/7_place.setup] > 0} {
    puts [string range [read [open $run/7_place.setup]] 0 2000]
    error "place: check_setup found unconstrained or unclocked timing, see $run/7_place.setup"
}

save_stage 7_place
