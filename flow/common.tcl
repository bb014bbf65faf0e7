# Shared setup of the OpenROAD stages

set run $::env(RUN_DIR)

# Read the kit's Liberty at both corners, macros included
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Open a stage's database with timing views and the flow's constraints
proc load_stage {name} {
    read_db $::run/$name.odb
    read_corners
    set_dont_use $::env(DONT_USE)
    read_sdc $::env(FLOW_SDC)
    source flow/layer_rc.tcl
}

proc save_stage {name} {
    write_db $::run/$name.odb.tmp
    file rename -force $::run/$name.odb.tmp $::run/$name.odb
}
