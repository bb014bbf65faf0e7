# Port slacks for the view check
set role $::env(CHECK_VIEW_ROLE)
set mode $::env(CHECK_VIEW_MODE)

# Read the flat block, or the view and its early companion as the one cell of a wrapper
if {$role eq "flat"} {
    foreach lib $::env(CHECK_VIEW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_VIEW_ODB)
    read_spef $::env(CHECK_VIEW_SPEF)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(CHECK_VIEW_LEF)
    read_liberty -max $::env(CHECK_VIEW_LIB)
    read_liberty -min $::env(CHECK_VIEW_EARLY)
    read_verilog $::env(CHECK_VIEW_WRAPPER)
    link_design bfw_top
}
puts "check_views: $role design read"

# Drop an option and, if it takes one, its value
proc without {arguments option valued} {
    set at [lsearch -exact $arguments $option]
    if {$at < 0} {
        return $arguments
    }
    return [lreplace $arguments $at [expr {$at + $valued}]]
}

# Count port budgets from the clock's edge at its pin, leave drivers out and bound every path
# with the clock latency in. The view holds no register, so it can answer only in these terms.
# The wrappers call through eval, since the timer reads each caller's command as a list.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_input_delay sdc_input_delay
proc set_input_delay {args} {
    set kept [without $args -reference_pin 1]
    eval sdc_input_delay $kept
}
rename set_output_delay sdc_output_delay
proc set_output_delay {args} {
    set kept [without $args -reference_pin 1]
    eval sdc_output_delay $kept
}
rename set_max_delay sdc_max_delay
proc set_max_delay {args} {
    set kept [without $args -ignore_clock_latency 0]
    eval sdc_max_delay $kept
}

# Leave the derates off the view, which carries the block's own
if {$role eq "view"} {
    rename set_timing_derate {}
    proc set_timing_derate {args} {}
}

set ::clock_tree_built 1
read_sdc constraints/bfw_$mode.sdc
if {$role eq "flat"} {
    read_spef $::env(CHECK_VIEW_SPEF)
}
puts "check_views: $role constraints of $mode read"

# Worst clocked slack of the paths from an input port, leaving out ends where the path stops at a
# pin that case analysis has cut off, which are no check of the port
proc input_slacks {port} {
    set slacks {}
    foreach rise_fall {rise fall} {
        set worst [dict create max INF min INF]
        foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end target_clk_edge] eq "NULL"} continue
            set side [$end min_max]
            set slack [sta::time_sta_ui [$end slack]]
            if {[dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]} {
                dict set worst $side $slack
            }
        }
        dict set slacks $rise_fall $worst
    }
    return [list [dict get $slacks rise max] [dict get $slacks fall max] [dict get $slacks rise min] [dict get $slacks fall min]]
}

# Write each port's worst slack, setup and hold, for a rising and a falling port
set file [open $::env(CHECK_VIEW_OUT) w]
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set clock [sta::is_clock_src [sta::get_port_pin $port]]
    if {$direction eq "input" && !$clock} {
        set slacks [input_slacks $port]
    } else {
        set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property
        }]
    }
    puts $file [join [list [get_full_name $port] $direction $clock {*}$slacks] \t]
    incr count
}
close $file
puts "check_views: $role slacks of $count ports written"
