# Timing ECO on the routed bfw
source flow/common.tcl
load_stage 11_final
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the extracted parasitics of each corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell and its place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with fill taken out. Unchanged cells are locked around legalization, so that only new
# and resized cells move.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of every net on a new, resized or moved cell, and route them again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed new, resized or moved cells, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/10_drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# Repair antennas that the new routes made, a few rounds at most
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    puts "eco: antenna repair round $round"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $::env(ECO_DIR)/10_drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/10_drt_antennas.rpt

# Fill again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set violations 0
if {[file exists $::env(ECO_DIR)/10_drt_violations.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $::env(ECO_DIR)/10_drt_violations.rpt]]]]
}
puts "eco: $violations routing violations"

write_db $::env(ECO_DIR)/10_drt.odb
