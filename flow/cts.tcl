# Clock tree of bfw
source flow/common.tcl
source flow/clock_report.tcl
load_stage 7_place
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the macros' clock pins off the tree. The tree builder would put them on a macro tree of
# their own and balance it coarsely, so they are hung on the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
        if {[$net getName] ne "clk_core"} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not clk_core"
        }
        lappend pins $iterm
        $iterm disconnect
    }
    lappend macro_clocks $inst $pins
}
puts "cts: [dict size $macro_clocks] macros taken off the tree"

# Split each tie net, which synthesis left as one cell for thousands of pins, into a tie cell for
# every group of loads nearby, because the kit's fanout limit of 8 binds constants too
set band [ord::microns_to_dbu $::env(TIE_BAND)]
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    # Spare cells' ties (release 2.0) are dont_touch and each serves one cluster
    if {[$tie isDoNotTouch]} continue
    set output ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {$y / $band}] $x $y]
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]

    # Cut the sorted loads into groups of nearby pins, never across a band or a longer span
    set span [ord::microns_to_dbu $::env(TIE_SPAN)]
    set groups {}
    set members {}
    foreach load $loads {
        lassign $load iterm row x y
        if {[llength $members] > 0} {
            lassign [lindex $members 0] first_iterm first_row first_x
            if {[llength $members] >= $::env(CTS_CLUSTER_SIZE) || $row != $first_row || $x - $first_x > $span} {
                lappend groups $members
                set members {}
            }
        }
        lappend members $load
    }
    lappend groups $members

    set group 0
    foreach members $groups {
        set name "[$tie getName]_split_$group"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $copy_net
            incr x [lindex $member 2]
            incr y [lindex $member 3]
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr group
    }
    puts "cts: [$tie getName] split into $group tie cells for [llength $loads] loads"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# Buffer the test enables. The mode constraints hold them constant, so repair would skip them.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Build the trees of clk_core and pclk. Dummy loads are left out, since the tree builder finds
# no layout for its dummy inverter with two corners loaded (CTS-0118).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

# Return the nearest ungated register leaf whose input net has room for one more load
proc nearest_leaf {x y} {
    set best {}
    foreach iterm [[ord::get_db_block] getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![string match clknet* [$net getName]]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set leaf [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf* [[$leaf getMaster] getName]]} continue
        set upper [[$leaf findITerm A] getNet]
        if {$upper eq "NULL" || ![string match *_clk_core_regs [$upper getName]]} continue
        if {[llength [$upper getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
        set best [list $distance $leaf $upper]
    }
    return $best
}

# Drive each macro's clock pins from a buffer of their own beside the pins, fed from the net above
# the nearest register leaf, so the pins arrive with the leaf buffers, a little ahead of the registers
set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_buffers {}
foreach {inst pins} $macro_clocks {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    lassign [nearest_leaf $x $y] distance leaf upper
    if {$upper eq ""} {
        error "cts: no leaf near [$inst getName] with room for its clock buffer"
    }
    set name "clkbuf_macro_[regsub -all {\W+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    lappend macro_buffers $buffer
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by $name from [$upper getName], [format %.0f [ord::dbu_to_microns $distance]] um from its leaf"
}
global_connect
detailed_placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_tree cts

# The tree builder gives every leaf its strongest buffer, sg13g2_buf_16 for at most eight registers
# within 60 um: 45 um2 a leaf, 1.8 points of utilization over the tree's thousand leaves. Size each
# leaf, a buffer that drives no other buffer, to the smallest of the tree's buffers that keeps its
# sinks within the slew target at the slow corner. The levels above keep theirs, since smaller
# buffers there added 0.4 ns of insertion delay on the placement estimate.
proc size_clock_leaves {target} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|clksplit|delaybuf)_} [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm ne $output && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        set old [[$inst getMaster] getName]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction==input"]
        foreach size $::env(CTS_BUFFERS) {
            if {$size eq $old} break
            $inst swapMaster [[ord::get_db] findMaster $size]
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $target} {
                incr sized
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $old]
        }
    }
    return $sized
}
puts "cts: [size_clock_leaves $::env(CTS_LEAF_SLEW)] leaf buffers sized down"
detailed_placement
estimate_parasitics -placement
report_clock_tree leaves

# Move a clock input to the register tree net within reach whose arrival, plus the delay from the
# input to the sinks behind it, comes closest to the target. Gated branches are never candidates.
proc feed_from_tree {input delay target} {
    set block [ord::get_db_block]
    set inst [$input getInst]
    set pin "[$inst getName]/[[$input getMTerm] getName]"
    set best [$input getNet]
    set error [expr {abs([clock_arrival $pin] + $delay - $target)}]
    set reach [ord::microns_to_dbu $::env(CTS_FEED_REACH)]
    lassign [$inst getLocation] x y
    foreach driver [$block getInsts] {
        if {![string match clkbuf_* [$driver getName]] || $driver eq $inst} continue
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
        set net [[$driver findITerm X] getNet]
        if {$net eq "NULL" || ![string match *_clk_core_regs [$net getName]]} continue
        if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
        set arrival [clock_arrival [$driver getName]/X]
        if {$arrival eq ""} continue
        set predicted [expr {$arrival + $delay}]
        if {abs($predicted - $target) < $error} {
            set error [expr {abs($predicted - $target)}]
            set best $net
        }
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
    }
    return [list [$best getName] $error]
}

# Return the clock pins of the registers behind a gated clock net, through the tree's buffers
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            set sinks [concat $sinks [gated_sinks [[$inst findITerm X] getNet]]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

# Near the west and east edges the leaves arrive late, so feed each macro buffer from the net
# that puts the macro pins the wanted lead ahead of the register mean
proc feed_macros {buffers} {
    set mean [register_mean_arrival]
    foreach buffer $buffers {
        set name [$buffer getName]
        set delay [expr {[clock_arrival $name/X] - [clock_arrival $name/A]}]
        lassign [feed_from_tree [$buffer findITerm A] $delay [expr {$mean - $::env(CTS_MACRO_LEAD)}]] net error
        puts "cts: $name fed from $net, [format %.3f $error] ns from the wanted arrival"
    }
}
feed_macros $macro_buffers
set mean [register_mean_arrival]

# The tree builder balances the clock gates' own tree coarsely and the gated registers came out
# 0.4 ns early, so feed each gate from the register tree net that brings its registers to the mean
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set times {}
    foreach sink $sinks {
        lappend times [clock_arrival $sink]
    }
    set behind [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set delay [expr {$behind - [clock_arrival [$gate getName]/CLK]}]
    lassign [feed_from_tree [$gate findITerm CLK] $delay $mean] net error
    puts "cts: [$gate getName] fed from $net, its [llength $sinks] registers [format %.3f $error] ns from the mean"
}

# Insert a delay buffer ahead of a clock input, beside its cell
proc delay_clock_input {input} {
    set block [ord::get_db_block]
    set inst [$input getInst]
    incr ::delay_buffers
    set number 0
    while {[$block findInst clkdly_[incr number]] ne "NULL"} {}
    set name clkdly_$number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Delay the gates whose registers still arrive early, one buffer at a time ahead of the gate's
# clock pin, until the next buffer would overshoot the mean
set ::delay_buffers 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set step 0.0
    while {1} {
        set times {}
        foreach sink $sinks {
            lappend times [clock_arrival $sink]
        }
        set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$early < 0.5 * $step || $early < $::env(CTS_GATE_TOLERANCE)} break
        set before [clock_arrival [$gate getName]/CLK]
        delay_clock_input [$gate findITerm CLK]
        set step [expr {[clock_arrival [$gate getName]/CLK] - $before}]
    }
    puts "cts: [$gate getName] registers [format %.3f $early] ns early"
}
puts "cts: $::delay_buffers delay buffers ahead of clock gates"

# Remove the gates' tree buffers that are left without a load
set removed 1
set count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr count
        set removed 1
    }
}
puts "cts: $count clock buffers left without a load removed"
detailed_placement
estimate_parasitics -placement

# Release 2.0 sets CTS_GATE_LATE. The gate delays above were judged before the new buffers had
# wires, and once placed and estimated they left one gate's registers 0.63 ns after the mean there.
# Take delay buffers back, nearest the gate first, from each gate whose registers are later than
# the mean by more, estimating the wires again after each.
if {[info exists ::env(CTS_GATE_LATE)] && $::env(CTS_GATE_LATE) ne ""} {
    set taken 0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
        set removed 0
        while {1} {
            set times {}
            foreach sink $sinks {
                lappend times [clock_arrival $sink]
            }
            set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            set input [$gate findITerm CLK]
            set buffer [[[$input getNet] getFirstOutput] getInst]
            if {$late <= $::env(CTS_GATE_LATE) || ![string match clkdly_* [$buffer getName]]} break
            set net [$input getNet]
            set upper [[$buffer findITerm A] getNet]
            $input disconnect
            $input connect $upper
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            incr removed
        }
        if {$removed > 0} {
            puts "cts: [$gate getName] registers [format %.3f $late] ns late after $removed delay buffers taken back"
            incr taken $removed
        }
    }
    incr ::delay_buffers -$taken
    puts "cts: $taken delay buffers taken back from late clock gates"
}

# Split every clock net over the fanout limit into groups of nearby loads, each behind a buffer of
# its own. The tree builder gave the small pclk tree a single level of 32 leaves.
set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set groups [expr {int(ceil([llength $loads] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set name "clksplit_[incr split]"
        set buffer [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block "${name}_net"]
        $group_net setSigType CLOCK
        set x 0
        set y 0
        set members [lrange $loads $first [expr {$first + $size - 1}]]
        foreach member $members {
            lassign $member iterm load_x load_y
            $iterm disconnect
            $iterm connect $group_net
            incr x $load_x
            incr y $load_y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "cts: [$net getName] split into $groups groups of at most $size loads"
}
detailed_placement
estimate_parasitics -placement

# Return the register clock pins on a net
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {^(RM_IHPSG13_|sg13g2_s?lgcp)} [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks "[[$iterm getInst] getName]/CLK"
    }
    return $sinks
}

# Delay a leaf, one buffer at a time ahead of its buffer, until its earliest sink is no earlier
# than the target, at most count buffers, and take the last buffer back if it makes a sink later
# than the latest register
proc delay_leaf {leaf sinks target latest count} {
    for {set added 0} {$added < $count} {incr added} {
        set times {}
        foreach sink $sinks {
            lappend times [clock_arrival $sink]
        }
        if {[tcl::mathfunc::min {*}$times] >= $target} break
        set buffer [delay_clock_input [$leaf findITerm A]]
        set times {}
        foreach sink $sinks {
            lappend times [clock_arrival $sink]
        }
        if {[tcl::mathfunc::max {*}$times] > $latest} {
            set upper [[$buffer findITerm A] getNet]
            set net [[$buffer findITerm X] getNet]
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $upper
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr ::delay_buffers -1
            break
        }
    }
}

# The leaves nearest the root arrive well ahead of those at the die's corners. Delay each leaf
# whose earliest register is more than the skew target ahead of the latest register, one buffer at
# a time ahead of the leaf buffer, and take the last buffer back if it makes the leaf the latest.
set registers [lindex [clock_sink_arrivals] 0]
set latest [tcl::mathfunc::max {*}[dict values $registers]]
set floor [expr {$latest - $::env(CTS_SKEW_TARGET)}]
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set leaves {}
dict for {pin time} $registers {
    if {$time >= $floor} continue
    set net [[[dict get $by_name [string map {\\ ""} [file dirname $pin]]] findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(clkbuf|clkdly|clksplit)_} [$driver getName]] || [string match clkbuf_macro_* [$driver getName]]} continue
    dict set leaves [$driver getName] $driver
}
set before $::delay_buffers
dict for {name leaf} $leaves {
    set sinks [leaf_sinks [[$leaf findITerm X] getNet]]
    delay_leaf $leaf $sinks $floor $latest 1000
}
puts "cts: [dict size $leaves] leaves over [format %.3f $::env(CTS_SKEW_TARGET)] ns ahead of the latest register, [expr {$::delay_buffers - $before}] delay buffers ahead of them"
detailed_placement
estimate_parasitics -placement

# Feed the macros again for the mean that the delayed leaves moved
feed_macros $macro_buffers
detailed_placement
estimate_parasitics -placement

# Return the register that drives a pin through buffers and inverters, or nothing
proc driving_register {iterm} {
    for {set hop 0} {$hop < 4} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} return
        set iterm [$inst findITerm A]
    }
}

# Return 1 if a net reaches, through buffers and inverters, only macro inputs and scan inputs
proc feeds_macros_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL" && ![feeds_macros_only $output]} {
            return 0
        }
    }
    return 1
}

# The registers that drive a macro's inputs (address, enables, write data and the BIST collar's)
# launch into its hold window, and the covariance macros want 0.89 ns of hold at B_DIN at the slow
# corner. Their leaves arrived up to 0.3 ns ahead of the macro's clock pin, and hold repair then
# put 2,400 delay cells into the pin channels, where legalization pushed some beyond the macro.
# Delay each leaf whose registers all feed macros only, until its earliest register is no earlier
# than the earliest of those macros' clock pins, and never past the latest register. The write
# paths into those registers gain the same time.
set port_registers {}
foreach {inst pins} $macro_clocks {
    set macro_arrival [clock_arrival [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set register [driving_register $iterm]
        if {$register eq ""} continue
        set name [$register getName]
        if {![dict exists $port_registers $name] || [dict get $port_registers $name] > $macro_arrival} {
            dict set port_registers $name $macro_arrival
        }
    }
}
set leaves {}
dict for {name target} $port_registers {
    set register [$block findInst $name]
    if {![feeds_macros_only [[$register findITerm Q] getNet]]} continue
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![regexp {^(clkbuf|clkdly|clksplit|delaybuf)_} [$leaf getName]] || [string match clkbuf_macro_* [$leaf getName]]} continue
    set key [$leaf getName]
    if {![dict exists $leaves $key] || [dict get $leaves $key] > $target} {
        dict set leaves $key $target
    }
}
set registers [lindex [clock_sink_arrivals] 0]
set latest [tcl::mathfunc::max {*}[dict values $registers]]
set before $::delay_buffers
dict for {name target} $leaves {
    set leaf [$block findInst $name]
    set sinks {}
    set pure 1
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set sink [$iterm getInst]
        # A spare flop (release 2.0) drives only a scan input, so it leaves the leaf pure
        if {![string match spare_* [$sink getName]] && (![dict exists $port_registers [$sink getName]] || ![feeds_macros_only [[$sink findITerm Q] getNet]])} {
            set pure 0
        }
        lappend sinks "[$sink getName]/CLK"
    }
    if {!$pure || [llength $sinks] == 0} continue
    delay_leaf $leaf $sinks $target $latest $::env(CTS_PORT_DELAY_MAX)
}
puts "cts: [dict size $port_registers] registers drive macro inputs, [dict size $leaves] of their leaves, [expr {$::delay_buffers - $before}] delay buffers ahead of those that feed macros only"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree
estimate_parasitics -placement
report_clock_tree cts
report_clock_trunk cts
report_check_types -max_fanout -violators

save_stage 8_cts
