# View written with the port drivers left in

# Keep set_driving_cell as the SDC has it, where flow/views.tcl would replace it
rename proc tcl_proc
tcl_proc proc {name arguments body} {
    if {$name eq "set_driving_cell"} return
    uplevel 1 [list tcl_proc $name $arguments $body]
}
rename rename tcl_rename
tcl_proc rename {from to} {
    if {$from eq "set_driving_cell"} return
    uplevel 1 [list tcl_rename $from $to]
}

source flow/views.tcl
