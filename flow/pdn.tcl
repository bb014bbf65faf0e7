# Power grid of bfw
source flow/common.tcl
read_db $run/5_scan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Size for the electromigration limits at the assumed peak power
set supply_current [expr {$::env(POWER_MARGIN) * $::env(PEAK_POWER_MW) / 1.08}]
set tap_current [expr {0.4 * $supply_current}]
puts "pdn: [format %.0f $supply_current] mA a rail at $::env(POWER_MARGIN) x $::env(PEAK_POWER_MW) mW and 1.08 V"
puts "pdn: up to [format %.0f $tap_current] mA at one tap, [format %.0f [expr {$tap_current / 2}]] mA each way along the ring"

# Connect cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal straps, ring in the die margin
define_pdn_grid -name core -voltage_domains CORE
# The TopMetal1 sides are 7 um wide so that both lines, their spacing and offset (20 um) stay inside
# the 20.16 um margin east and west
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {7.0 6.0} -spacings {5.0 5.0} -core_offsets {1.0 1.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 12.5 -spacing 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 100.0 -offset 25.0 -spacing 45.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid: Metal5 straps across the macros' Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Add the supply taps as block pins on the TopMetal2 ring
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set taps {
    VDD north {1 6} VDD north {1 2} VDD north {5 6} VDD south {1 3} VDD south {2 3}
    VSS north {1 3} VSS north {2 3} VSS south {1 6} VSS south {1 2} VSS south {5 6}
}
set layer [$tech findLayer TopMetal2]
set half [expr {[ord::microns_to_dbu 10.0] / 2}]
set sources [dict create VDD {} VSS {}]
foreach {name edge fraction} $taps {
    set net [$block findNet $name]
    set x [expr {[$die xMin] + $width * [lindex $fraction 0] / [lindex $fraction 1]}]

    # Find the net's ring line on this edge
    set ring {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box getDX] < $width / 2} continue
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$ring eq "" || ($edge eq "north" && $middle > [lindex $ring 1]) || ($edge eq "south" && $middle < [lindex $ring 1])} {
                set ring [list $box $middle]
            }
        }
    }
    lassign $ring box y
    if {$box eq "" || abs($y - ($edge eq "north" ? [$die yMax] : [$die yMin])) > [ord::microns_to_dbu 30.0]} {
        error "pdn: no $name ring on TopMetal2 within 30 um of the $edge edge"
    }

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {int($x) - $half}] [$box yMin] [expr {int($x) + $half}] [$box yMax]
    $pin setPlacementStatus FIRM
    dict lappend sources $name [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns $y]]
    puts "pdn: $name tap on the $edge ring, [ord::dbu_to_microns [$box getDY]] um wide, at [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns $y]"
}

# Print the taps as signoff sources
dict for {name list} $sources {
    puts "pdn: sources.$name = \[[join $list {, }]\]"
}

# Check every supply pin
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_pdn
