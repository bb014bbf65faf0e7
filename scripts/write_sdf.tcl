# SDF of the final layout at one corner
set odb $::env(CHECK_ODB)
set corner $::env(SDF_CORNER)
set sdc $::env(SDF_SDC)
set spef $::env(SDF_SPEF)
set sdf $::env(SDF_FILE)

proc stop {reason} {
    puts "write_sdf: $reason"
    puts "write_sdf: FAIL"
    exit 1
}

foreach file [list $odb $sdc $spef] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}
if {[file mtime $spef] < [file mtime $odb]} {
    stop "$spef is older than $odb, so it belongs to an earlier layout"
}

# Read the layout and only this corner's Liberty
read_db $odb
switch $corner {
    slow {
        set libs $::env(SLOW_LIBS)
    }
    fast {
        set libs $::env(FAST_LIBS)
    }
    default {
        stop "unknown corner $corner"
    }
}
foreach lib $libs {
    read_liberty $lib
}

# Read the mode's constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $sdc

# Read the sign-off extraction of this corner
read_spef $spef
puts "write_sdf: $corner corner, [llength $libs] Liberty files, $sdc, $spef"

# Report the worst paths, and the arrivals at the outputs that the benches time
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -to [get_ports {scan_out[*] mbist_done}] -path_delay min_max -format end -group_path_count 20

# Write the delays to the picosecond
write_sdf -digits 3 -no_timestamp -no_version $sdf.tmp
file rename -force $sdf.tmp $sdf
puts "write_sdf: wrote $sdf"
