# Hand-off views of bfw
set run $::env(RUN_DIR)
set views $::env(VIEW_DIR)
set work $views/work
file mkdir $work

# Pieces of rectangle a left outside rectangle b, as {x0 y0 x1 y1}
proc subtract_rect {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $a]
    }
    set pieces {}
    if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
    return $pieces
}

proc microns {rect} {
    join [lmap value $rect { ord::dbu_to_microns $value }] " "
}

# Count the instances of a netlist written by write_verilog
proc count_instances {path} {
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^ \S+ \S+\s+\(} $line]} { incr count }
    }
    close $file
    return $count
}

if {$::env(VIEW_STEP) eq "abstract"} {
    read_db $run/11_final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set site [[lindex [$block getRows] 0] getSite]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "views: the die does not start at the origin"
    }
    if {$width % [$site getWidth] || $height % [$site getHeight]} {
        error "views: the die is not a whole number of [$site getName] sites"
    }

    # Write the abstract, then replace its obstructions. The bloated ones reach past the die, and
    # the one on TopMetal2 would cover the supply taps, which the chip grid must reach.
    write_abstract_lef -bloat_occupied_layers $work/bfw.raw.lef
    set file [open $work/bfw.raw.lef]
    set raw [split [read $file] \n]
    close $file
    set first [lsearch -regexp $raw {^  PIN }]
    set obstruction [lsearch -regexp $raw {^  OBS}]
    if {$first < 0 || $obstruction < $first} {
        error "views: write_abstract_lef gave no pins or no obstructions"
    }
    set layers [lmap line [lrange $raw $obstruction end] {
        if {![regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        set layer
    }]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {$layer ni $layers} { error "views: the block has no obstruction on $layer" }
    }

    # Collect the supply taps and the block's own TopMetal2 shapes
    set taps {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                    error "views: supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
                dict lappend taps [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach supply {VDD VSS} {
        if {![dict exists $taps $supply] || [llength [dict get $taps $supply]] != 5} {
            error "views: $supply has no five taps on TopMetal2"
        }
    }
    set top_shapes {}
    set overhangs {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$layer eq "TopMetal2"} {
                    lappend top_shapes $rect
                } elseif {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                    dict lappend overhangs $layer $rect
                }
            }
        }
    }
    foreach tap [concat {*}[dict values $taps]] {
        set top_shapes [concat {*}[lmap shape $top_shapes { subtract_rect $shape $tap }]]
    }

    # Write the abstract with its origin, symmetry and site. Supply metal that reaches past the die
    # stays in the obstructions, so that the chip top sees it.
    set outside {}
    foreach rect [concat $top_shapes {*}[dict values $overhangs]] {
        lassign $rect x0 y0 x1 y1
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { lappend outside $rect }
    }
    set file [open $views/bfw.lef w]
    puts $file "# Abstract of bfw, written by flow/views.tcl from $run/11_final.odb"
    if {[llength $outside]} {
        set reach [microns [list [tcl::mathfunc::min {*}[lmap rect $outside { lindex $rect 0 }]] [tcl::mathfunc::min {*}[lmap rect $outside { lindex $rect 1 }]] \
            [tcl::mathfunc::max {*}[lmap rect $outside { lindex $rect 2 }]] [tcl::mathfunc::max {*}[lmap rect $outside { lindex $rect 3 }]]]]
        set message "[llength $outside] supply shapes on [join [lsort [concat TopMetal2 [dict keys $overhangs]]] {, }] reach past the die, to $reach um"
        puts $file "# Note: $message. The obstructions include them."
        puts "views: note: $message"
    }
    puts $file [join [lrange $raw 0 [lsearch -regexp $raw {^MACRO }]] \n]
    puts $file "  CLASS BLOCK ;"
    puts $file "  ORIGIN 0 0 ;"
    puts $file "  FOREIGN bfw 0 0 ;"
    puts $file "  SIZE [ord::dbu_to_microns $width] BY [ord::dbu_to_microns $height] ;"
    puts $file "  SYMMETRY X Y ;"
    puts $file "  SITE [$site getName] ;"
    puts $file [join [lrange $raw $first [expr {$obstruction - 1}]] \n]
    puts $file "  OBS"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        puts $file "    LAYER $layer ;"
        puts $file "      RECT [microns [list 0 0 $width $height]] ;"
        if {[dict exists $overhangs $layer]} {
            foreach rect [lsort -unique [dict get $overhangs $layer]] {
                puts $file "      RECT [microns $rect] ;"
            }
        }
    }
    puts $file "    LAYER TopMetal2 ;"
    foreach shape $top_shapes {
        puts $file "      RECT [microns $shape] ;"
    }
    puts $file "  END"
    puts $file "END bfw"
    puts $file "END LIBRARY"
    close $file

    # Read the abstract back with the kit's LEF and hold it to the layout
    set copy [odb::dbDatabase_create]
    odb::read_lef $copy $::env(TECH_LEF)
    odb::read_lef $copy $::env(CELL_LEF)
    set master [[odb::read_lef $copy $views/bfw.lef] findMaster bfw]
    if {[$master getWidth] != $width || [$master getHeight] != $height || [$master getSite] eq "NULL"} {
        error "views: the abstract's size or site differs from the layout's"
    }
    set pins 0
    foreach mterm [$master getMTerms] {
        set bterm [$block findBTerm [$mterm getName]]
        if {$bterm eq "NULL"} { error "views: the abstract's pin [$mterm getName] is no port" }
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[llength $boxes] != 5} { error "views: [$mterm getName] has [llength $boxes] taps in the abstract" }
            continue
        }
        if {[llength $boxes] != 1} { error "views: [$mterm getName] has [llength $boxes] shapes in the abstract" }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == $height || [$box yMin] == 0} {
            set expected $::env(PIN_LAYER_VERTICAL)
        } elseif {[$box xMax] == $width || [$box xMin] == 0} {
            set expected $::env(PIN_LAYER_HORIZONTAL)
        } else {
            error "views: [$mterm getName] does not reach an edge of the abstract"
        }
        if {$layer ne $expected} { error "views: [$mterm getName] is on $layer at its edge, not $expected" }
        incr pins
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        error "views: the abstract has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
    }
    foreach box [$master getObstructions] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lindex $rect 0] < 0 || [lindex $rect 1] < 0 || [lindex $rect 2] > $width || [lindex $rect 3] > $height} {
            if {$rect ni $outside} { error "views: an obstruction on [[$box getTechLayer] getName] reaches past the die" }
        }
    }
    puts "views: bfw.lef has $pins signal pins on their edges, 5 taps a supply and [llength $top_shapes] TopMetal2 obstructions"

    # Copy the layout's netlist, and write it again with supply pins
    file copy -force $run/11_final.v $views/bfw.v
    file mtime $views/bfw.v [clock seconds]
    write_verilog -include_pwr_gnd $views/bfw.pg.v
    set counts [list [llength [$block getInsts]] [count_instances $views/bfw.v] [count_instances $views/bfw.pg.v]]
    if {[llength [lsort -unique $counts]] != 1} {
        error "views: instances in the layout, bfw.v and bfw.pg.v: $counts"
    }
    puts "views: bfw.v and bfw.pg.v have [lindex $counts 0] instances each"
    exit
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set name bfw_${mode}_$corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $run/11_final.odb
read_spef $spef

# Check that every cell in use has a model of this corner, and note any of another corner
regexp {^([a-z]+)_([0-9p]+V)_(m?[0-9]+C)$} $corner -> corner_class corner_voltage corner_temperature
set estimates {}
set notes {}
foreach lib $::env(VIEW_LIBS) {
    if {![regexp {_([a-z]+)_([0-9p]+V)_(m?[0-9]+C)\.lib$} $lib -> class voltage temperature]} {
        error "views: no corner in the name of $lib"
    }
    if {$class ne $corner_class || $voltage ne $corner_voltage} {
        lappend estimates "Estimate: [file tail $lib] is a $class model at $voltage, so the arcs through its cells are estimates."
    } elseif {$temperature ne $corner_temperature} {
        lappend notes "Note: [file tail $lib] is characterized at [string map {m - C { C}} $temperature], the kit's nearest model to this corner."
    }
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
    if {[sta::find_liberty_cell $master] eq "NULL"} {
        error "views: $master has no model at $corner"
    }
}

# Leave the port drivers out. A driving cell would be counted into every arc, and the
# chip top would then read hold from this block as better than it is.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Record the derates as the SDC sets them, since write_timing_model leaves them out
set derates {}
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
    if {[llength $args] != 3 || [lindex $args 0] ni {-early -late} || [lindex $args 1] ni {-cell_delay -net_delay}} {
        error "views: set_timing_derate $args is not a global cell or net derate, which the view can't carry"
    }
    dict set ::derates [string range [lindex $args 0] 1 end] [string range [lindex $args 1] 1 end] [lindex $args 2]
    eval sdc_timing_derate $args
}

set ::clock_tree_built 1
read_sdc constraints/bfw_$mode.sdc

# Read the parasitics again, because the SDC's arrival queries keep each net's reduced model
read_spef $spef
foreach side {early late} {
    if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
        error "views: the $side cell and net derates differ"
    }
}
set early [dict get $derates early cell_delay]
set late [dict get $derates late cell_delay]

# List the drivers whose nets have no or partial parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set partial {}
set unread 0
set spare_outputs 0
set section ""
foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$section eq "partial"} {
            lappend partial $driver
        } elseif {[set bterm [[ord::get_db_block] findBTerm $driver]] ne "NULL" && [[$bterm getNet] getITermCount] == 0} {
            incr unread
        } elseif {[string match spare_* $driver] && [set iterm [[ord::get_db_block] findITerm $driver]] ne "NULL" &&
                  ([set net [$iterm getNet]] eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0))} {
            # A spare gate's output, or a spare tie cell whose only load a metal-only ECO took
            incr spare_outputs
        } else {
            error "views: $driver drives loads with no parasitics"
        }
    }
}

# Write the mode's constraints once, from the slow corner
if {$corner_class eq "slow"} {
    write_sdc -no_timestamp -digits 4 $work/bfw_$mode.sdc
    set file [open $work/bfw_$mode.sdc]
    set text [read $file]
    close $file
    set file [open $views/bfw_$mode.sdc w]
    puts $file "# Constraints of bfw in mode $mode, written by flow/views.tcl from constraints/bfw_$mode.sdc"
    puts $file "# on $run/11_final.odb at $corner. Port delays count from the clk_core register nearest the"
    puts $file "# mean clock arrival at this corner (their -reference_pin). Port drivers are left out."
    puts -nonewline $file $text
    close $file
}

# Find each output's earliest and latest arrival after the launching clock edge, on paths from
# registers. A path from an input port has no clock tree, so its tag has no CRPR pin.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals {}
foreach port [get_ports -filter "direction == output"] {
    set port_name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rise_fall {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rise_fall $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] -> clock mark crpr] || $crpr eq "null"} continue
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
                set key "$port_name $clock $mark $rise_fall $side"
                if {![dict exists $arrivals $key] || ($side eq "max") == ($time > [dict get $arrivals $key])} {
                    dict set arrivals $key $time
                }
            }
            $paths finish
        }
    }
}

# Read the parasitics again before writing the raw view, since the nets reduced for the arrivals
# above keep the port loads that write_timing_model leaves out
read_spef $spef
write_timing_model -library_name $name -cell_name bfw $work/$name.raw.lib

# Read them once more, since write_timing_model leaves the nets reduced without the port loads
read_spef $spef

# Find each input's setup and hold at the clock pin as write_timing_model does, but with the
# block's derates: data delay from the port less clock delay to the register, plus the check.
set arcs {}
foreach port [get_ports -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set port_name [get_full_name $port]
    foreach rise_fall {rise fall} {
        foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [$end is_output_delay]} continue
            set data [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
            if {[$end min_max] eq "max"} {
                set kind setup
                set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
            } else {
                set kind hold
                set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
            }
            set key "$port_name $rise_fall [get_name [sta::ClockEdge_clock $edge]] [sta::ClockEdge_transition $edge] $kind"
            if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                dict set arcs $key $value
            }
        }
    }
}

# Shortest and longest delay from an input port to an output port, for a combinational arc
proc port_delay {from to rise_fall side} {
    set ends [find_timing_paths -from [get_ports $from] -${rise_fall}_to [get_ports $to] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "views: no $side path from $from to a $rise_fall at $to"
    }
    set end [lindex $ends 0]
    return [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
}

# Put the derated figures into a timing group of the raw view, or drop a check that is not found.
# The early variant holds the earliest arrival at each output, with the late table's slope.
proc patch_timing {pin lines variant} {
    upvar #0 arcs arcs arrivals arrivals used used dropped dropped early early late late
    set related ""
    set type ""
    foreach line $lines {
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
    }
    set check [regexp {^(setup|hold)_(rising|falling)$} $type -> kind edge]
    if {$check} {
        set edge [expr {$edge eq "rising" ? "^" : "v"}]
    } elseif {$type in {rising_edge falling_edge}} {
        set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
    } elseif {$type ni {combinational min_clock_tree_path max_clock_tree_path}} {
        error "views: $pin has a $type arc, which the view does not handle"
    }
    set scale [expr {$type eq "min_clock_tree_path" ? $early : $late}]
    set kept {}
    set table {}
    set tables 0
    foreach line $lines {
        if {![llength $table] && [regexp {^\s*(\w+)\(\w+\) \{$} $line -> table_name]} {
            set table [list $line]
            set keep 1
            continue
        }
        if {![llength $table]} {
            lappend kept $line
            continue
        }
        if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
            if {$check && [regexp {^(rise|fall)_constraint$} $table_name -> rise_fall]} {
                set key "$pin $rise_fall $related $edge $kind"
                if {[dict exists $arcs $key]} {
                    set line [format {%svalues("%.5f");} $indent [expr {[dict get $arcs $key] * 1e9}]]
                    dict set used $key 1
                } else {
                    if {$variant eq "late"} { lappend dropped $key }
                    set keep 0
                }
            } elseif {!$check && [regexp {^cell_(rise|fall)$} $table_name -> rise_fall]} {
                set values [lmap value [split $numbers ,] { expr {$value * $scale} }]
                if {$variant eq "early" && $type in {rising_edge falling_edge}} {
                    set key "$pin $related $edge $rise_fall"
                    if {![dict exists $arrivals "$key min"] || ![dict exists $arrivals "$key max"]} {
                        error "views: no register path to a $rise_fall at $pin after $related $edge"
                    }
                    set shortest [expr {[dict get $arrivals "$key min"] * 1e9}]
                    set longest [expr {[dict get $arrivals "$key max"] * 1e9}]
                    set values [lmap value $values { expr {$shortest + $early / $late * ($value - $longest)} }]
                } elseif {$variant eq "early" && $type eq "combinational"} {
                    set shortest [expr {[port_delay $related $pin $rise_fall min] * 1e9}]
                    set longest [expr {[port_delay $related $pin $rise_fall max] * 1e9}]
                    set values [lmap value $values { expr {$shortest + $early / $late * ($value - $longest)} }]
                }
                set line "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
            } elseif {$check || $table_name ni {rise_transition fall_transition}} {
                error "views: $pin has a $table_name table under $type"
            }
        }
        lappend table $line
        if {[regexp {^\s*\}$} $line]} {
            if {$keep} {
                set kept [concat $kept $table]
                incr tables
            }
            set table {}
        }
    }
    if {!$tables} {
        return {}
    }
    return $kept
}

# Patch every timing group of the raw view, make its supply pins pg_pins and map their voltages
proc patch_view {raw variant} {
    upvar #0 supplies supplies corner_voltage corner_voltage
    set body {}
    set group {}
    set pin ""
    set skip ""
    foreach line $raw {
        if {$skip ne ""} {
            if {$line eq $skip} { set skip "" }
            continue
        }
        if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent supply] && [dict exists $supplies $supply]} {
            lappend body "${indent}pg_pin(\"$supply\") \{" "$indent  voltage_name : $supply;" \
                "$indent  pg_type : [dict get $supplies $supply];" "$indent\}"
            set skip "$indent\}"
            continue
        }
        if {[llength $group] || [regexp {^\s*timing\(\) \{$} $line]} {
            lappend group $line
            set depth [expr {[regexp -all {\{} [join $group]] - [regexp -all {\}} [join $group]]}]
            if {$depth == 0} {
                set body [concat $body [patch_timing $pin $group $variant]]
                set group {}
            }
            continue
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        lappend body $line
        if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
            dict for {supply type} $supplies {
                set voltage [expr {$type eq "primary_power" ? [string map {p . V {}} $corner_voltage] : 0}]
                lappend body "${indent}voltage_map ($supply, $voltage);"
            }
        }
    }
    return $body
}

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [[$bterm getNet] getSigType] {
        POWER { dict set supplies [$bterm getName] primary_power }
        GROUND { dict set supplies [$bterm getName] primary_ground }
    }
}
set file [open $work/$name.raw.lib]
set raw [split [read $file] \n]
close $file
if {[lsearch -regexp $raw {time_unit\s*:\s*"1ns"}] < 0} {
    error "views: the raw view is not in ns"
}
set used {}
set dropped {}
set bodies [dict create late [patch_view $raw late] early [patch_view $raw early]]
set missing [lmap key [dict keys $arcs] { if {[dict exists $used $key]} continue; set key }]
if {[llength $missing]} {
    error "views: checks found with no arc in the raw view: [lrange $missing 0 9]"
}

# Write the view and its early companion, each with a header that says what it rests on
set dropped_pins [lsort -unique [lmap key $dropped { lindex $key 0 }]]
set common [list \
    "Written by flow/views.tcl from $run/11_final.odb, [file tail $spef] and constraints/bfw_$mode.sdc," \
    "with Liberty [join [lmap lib $::env(VIEW_LIBS) { file tail $lib }] {, }]." \
    "Arcs count from the edge at the clock pin. They include the clock tree and the derates of the block's" \
    "constraints ($early early, $late late), and leave out clock uncertainty, port drivers and port loads."]
if {[llength $dropped]} {
    lappend common "[llength $dropped] checks that the block's constraints leave out (hold between asynchronous clocks) have no arc: [join $dropped_pins {, }]."
}
if {[llength $partial]} {
    lappend common "Note: the nets driven by [join $partial {, }] have partial parasitics in this layout (an open in the clock trunk), so arcs through them rest on an incomplete extraction."
}
if {$spare_outputs} {
    lappend common "$spare_outputs outputs of spare cells drive nothing."
}
if {$unread} {
    lappend common "$unread unread inputs have no parasitics and no loads."
}
set common [concat $common $estimates $notes]
set titles [dict create \
    late [list "Timing view of bfw in mode $mode at $corner. Clock-to-output arcs hold the latest arrival, and ${name}_early.lib" \
        "holds the earliest. Read this one with read_liberty -max and that one with -min."] \
    early [list "Early companion of the timing view $name.lib. Clock-to-output and combinational arcs hold the earliest" \
        "arrival at the output, and every other arc is the same. Read it with read_liberty -min."]]
foreach variant {late early} {
    set library [expr {$variant eq "late" ? $name : "${name}_early"}]
    set file [open $views/$library.lib w]
    puts $file "/*"
    foreach line [concat [dict get $titles $variant] $common] {
        puts $file "  $line"
    }
    puts $file "*/"
    foreach line [dict get $bodies $variant] {
        if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"[expr {$variant eq "late" ? "Timing view" : "Early timing view"}] of bfw in mode $mode at $corner, written by flow/views.tcl\";"
        } elseif {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        }
        puts $file $line
    }
    close $file
}
puts "views: $name.lib and ${name}_early.lib have [dict size $arcs] setup and hold arcs, [llength $dropped] left out"
