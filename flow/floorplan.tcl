# Floorplan of bfw
source flow/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_corners
read_verilog $run/1_synth.v
link_design $::env(TOP)
set_dont_use $::env(DONT_USE)
read_sdc $::env(FLOW_SDC)

# Remove the buffers that ABC left, before any clock tree exists
remove_buffers

# Sum standard-cell and macro area, and what scan replacement will add to the flops
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# Take the outline fixed at RTL freeze, so that a later RTL change cannot move it
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set core_area [expr {$width * $height}]
set growth $::env(GROWTH)
set start [expr {($cell_area + $scan_area + $macro_area) / $core_area}]
set expected [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $core_area}]
puts "floorplan: $cells standard cells of [format %.0f $cell_area] um2, scan adds [format %.0f $scan_area] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.2f $width] x [format %.2f $height] um, utilization [format %.1f [expr {100 * $start}]]% now and [format %.1f [expr {100 * $expected}]]% with $growth times the cells for the tree, repair and hold"
if {$expected > $::env(UTILIZATION)} {
    puts "floorplan: WARNING the expected utilization is over the [expr {100 * $::env(UTILIZATION)}]% limit"
}
set site_width 0.48
set row_height 3.78

# Make room for the architecture's macro floorplan
set cov_width 702.83
set cov_height 136.97
set wgt_height 118.78
set column [expr {6 * $cov_height + 3 * $::env(PIN_CHANNEL)}]
set needed [expr {$column + $::env(BAND_HEIGHT) + $wgt_height}]
if {$height < $needed} {
    error "floorplan: core height [format %.2f $height] um is under the [format %.2f $needed] um that the macro columns, band and weight macros take"
}
if {$width < 2 * $cov_width + 200} {
    error "floorplan: core width [format %.2f $width] um leaves under 200 um for the spine"
}

# Die 20 um larger on every side, rounded up to the site and row grid
set margin $::env(DIE_MARGIN)
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, margins [format %.2f $margin_x] and [format %.2f $margin_y] um"

# Put tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_floorplan
