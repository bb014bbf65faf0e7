# Scan stitching of bfw by placement
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# A flop whose Q feeds only the D of one other flop may be a synchronizer's first stage
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]}]
}

# Trace a flop's functional clock back through gates, buffers and the test clock mux to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        switch -glob $master {
            sg13g2_*lgcp* {set pin CLK}
            sg13g2_mux2* {set pin A0}
            sg13g2_buf* - sg13g2_inv* {set pin A}
            default {return ""}
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    return ""
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} {
    error "stitch: $count scan flops for $chains chains"
}

# Cut the die into vertical stripes of equal flop count, one a chain, so chains differ by one flop at most.
# Each chain runs south in the west half of its stripe and back north in the east half.
set flops [lsort -integer -index 1 $flops]
set start 0
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    set members [concat $down $up]

    # End every chain on a clk_core flop that is no synchronizer stage, so that scan_out is timed
    # from clk_core in every mode. Swap the last flop with the nearest one that qualifies.
    for {set last [expr {$size - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $members $last 0]
        if {![feeds_one_flop $inst] && [clock_port $inst] eq "clk_core"} break
    }
    if {$last < 0} {
        error "stitch: chain $chain holds no clk_core flop to end on"
    }
    if {$last != $size - 1} {
        set tail [lindex $members end]
        lset members end [lindex $members $last]
        lset members $last $tail
    }
    lappend ordered $members
}

# Find or make the net on a flop's Q
proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out, in place of the RTL's tie on scan_out
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach member [lindex $ordered $chain] {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        lappend ties $old
    }
    $output connect $net
    set last [lindex $ordered $chain end 0]
    puts "stitch: chain $chain of [llength [lindex $ordered $chain]] flops ends on [$last getName], clocked from [clock_port $last]"
}

# Remove tie cells left without a load
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}
