# Spare cells of bfw

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} { return [ord::microns_to_dbu $value] }

# Cluster contents, master and count, from SPARE_GATES; SPARE_FLOPS reset scan flops in a grid
# cluster and SPARE_DENSE_FLOPS in a cluster near the units
set gates $::env(SPARE_GATES)
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_lo [$db findMaster sg13g2_tielo]
set tie_hi [$db findMaster sg13g2_tiehi]
foreach {name count} $gates {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no cell $name"
    }
}

# The clock nets of the domains before the tree is built
set domain_nets {}
foreach domain {clk_core pclk_int} {
    set net [$block findNet $domain]
    if {$net eq "NULL"} {
        error "spares: no clock net $domain"
    }
    dict set domain_nets $domain $net
}
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "spares: no net scan_en"
}

# Blocked areas: the macros and a halo round them, so clusters stay out of the pin channels
set halo [um $::env(SPARE_MACRO_CLEARANCE)]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set edge [um $::env(SPARE_CORE_CLEARANCE)]
proc free_point {x y} {
    global blocked core edge
    if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# The units that get the dense spares, each found by its registers: the APB register file is every
# pclk register outside the status transfer, the status transfer is cdc_stat, and the sequencer is
# seq with the registers that synthesis named after its outputs
set units [dict create \
    apb [dict create patterns {}] \
    stat [dict create patterns {u_cdc_stat.*}] \
    seq [dict create patterns {u_seq.* phase* pi_start* bist_start* wgt_avail*}]]
proc unit_of {inst} {
    global units
    set name [$inst getName]
    foreach unit {stat seq} {
        foreach pattern [dict get $units $unit patterns] {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq "pclk_int"} {
        return apb
    }
    return ""
}
set centers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set unit [unit_of $inst]
    if {$unit eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend centers $unit [list $x $y]
}
foreach unit {apb stat seq} {
    if {![dict exists $centers $unit]} {
        error "spares: no register of unit $unit found"
    }
    set sx 0
    set sy 0
    set points [dict get $centers $unit]
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    dict set units $unit center [list $cx $cy]
    puts [format "spares: unit %s has %d registers, centre (%.1f, %.1f) um" $unit [llength $points] \
        [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
}

# Cluster points: the regular grid, then the dense grid within the radius of each unit's centre.
# A dense point too close to a grid point or an earlier dense point is dropped.
set points {}
set pitch [um $::env(SPARE_PITCH)]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[free_point $x $y]} {
            lappend points [list grid $x $y clk_core]
        }
    }
}
# The pin channels between facing macros hold their collar and port registers, which the grid
# leaves far from any cluster: put clusters along each channel's middle at the grid's pitch
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach lower $macros {
    foreach upper $macros {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$gap <= 2 * $halo || $gap > [um $::env(SPARE_CHANNEL_MAX)]} continue
        set x0 [expr {max([$lower xMin], [$upper xMin])}]
        set x1 [expr {min([$lower xMax], [$upper xMax])}]
        if {$x1 - $x0 < $pitch / 2} continue
        set y [expr {([$lower yMax] + [$upper yMin]) / 2}]
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
            if {[free_point $x $y]} {
                lappend points [list chan $x $y clk_core]
            }
        }
    }
}
set grid_count [llength $points]
set dense_pitch [um $::env(SPARE_DENSE_PITCH)]
set radius [um $::env(SPARE_DENSE_RADIUS)]
# The APB register file's dense points are on pclk. The others take the clock of most registers
# within a pitch, since the status transfer's registers are mostly on clk_core.
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lappend registers [list $x $y [expr {$clock ne "NULL" && [$clock getName] eq "pclk_int" ? "pclk_int" : "clk_core"}]]
}
proc local_domain {x y} {
    global registers dense_pitch
    set pclk 0
    set core 0
    foreach register $registers {
        lassign $register rx ry domain
        if {abs($rx - $x) + abs($ry - $y) > $dense_pitch} continue
        if {$domain eq "pclk_int"} {
            incr pclk
        } else {
            incr core
        }
    }
    return [expr {$pclk > $core ? "pclk_int" : "clk_core"}]
}
foreach unit {apb stat seq} {
    lassign [dict get $units $unit center] cx cy
    for {set dy -$radius} {$dy <= $radius} {incr dy $dense_pitch} {
        for {set dx -$radius} {$dx <= $radius} {incr dx $dense_pitch} {
            if {abs($dx) + abs($dy) > $radius} continue
            set x [expr {$cx + $dx}]
            set y [expr {$cy + $dy}]
            if {![free_point $x $y]} continue
            set near 0
            foreach point $points {
                if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < $dense_pitch} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend points [list $unit $x $y [expr {$unit eq "apb" ? "pclk_int" : [local_domain $x $y]}]]
            }
        }
    }
}
puts "spares: $grid_count grid and channel clusters, [expr {[llength $points] - $grid_count}] dense clusters"

# Put a cell down at a point
proc add_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie a list of input pins to a constant, at most SPARE_TIE_FANOUT pins on each tie cell
proc tie_pins {prefix master pins x y} {
    set block [ord::get_db_block]
    set count 0
    set net ""
    foreach pin $pins {
        if {$count % $::env(SPARE_TIE_FANOUT) == 0} {
            set name "${prefix}_[string range [$master getName] 7 end]_[expr {$count / $::env(SPARE_TIE_FANOUT)}]"
            set tie [add_cell $name $master $x $y]
            set net [odb::dbNet_create $block "${name}_net"]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
        }
        $pin connect $net
        incr count
    }
}

# Build the clusters. Cells start on one spot and the legalizer spreads them over the rows nearby.
set cluster 0
set spare_flops {}
set cell_count 0
set cell_area 0
foreach point $points {
    lassign $point zone x y domain
    set prefix [format "spare_%s_%03d" $zone $cluster]
    set inputs {}
    foreach {name count} $gates {
        set master [$db findMaster $name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [add_cell "${prefix}_[string range $name 7 end]_$k" $master $x $y]
            incr cell_count
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![string match sg13g2_antenna* $name]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set flops [expr {$zone in {grid chan} ? $::env(SPARE_FLOPS) : $::env(SPARE_DENSE_FLOPS)}]
    set data {}
    set resets {}
    for {set k 0} {$k < $flops} {incr k} {
        set inst [add_cell "${prefix}_flop_$k" $flop_master $x $y]
        incr cell_count
        set cell_area [expr {$cell_area + [$flop_master getWidth] * [$flop_master getHeight]}]
        [$inst findITerm CLK] connect [dict get $domain_nets $domain]
        [$inst findITerm SCE] connect $scan_en
        lappend data [$inst findITerm D]
        lappend resets [$inst findITerm RESET_B]
        lappend spare_flops [list $inst $x $y $domain]
    }
    tie_pins $prefix $tie_lo [concat $inputs $data] $x $y
    tie_pins $prefix $tie_hi $resets $x $y
    incr cluster
}

# Connect the supplies first, since global_connect skips dont_touch cells
global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "spares: $unpowered supply pins unconnected"
}

# Gates, diodes, ties and the tie nets are dont_touch, so that no repair sizes, buffers or removes
# them; the flops stay free for the tree builder (ODB-0370 stops it on a dont_touch flop)
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getMaster] eq $flop_master} continue
    $inst setDoNotTouch 1
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Report
set area 0
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares: %d clusters, %d spare cells with their ties, %d spare flops, %.0f um2" $cluster $spares \
    [llength $spare_flops] [expr {double($area) / $dbu / $dbu}]]
