# Timing of the paths that release 2.2 changes
source flow/common.tcl
load_stage 11_final
set ::clock_tree_built 1
source $::env(FLOW_SDC)
read_spef -corner slow $::env(R22_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(R22_SPEF_DIR)/fast_1p32V_m40C.spef

# Setup at the slow corner and hold at the fast one, at both registers whose data the ECO rewired
foreach pin {u_chan_if.cfg_seen$_DFF_PN0_/D u_cdc_stat.u_bundle.held_q[4]$_DFFE_PP_/D} {
    report_checks -path_delay max -scenes slow -to [get_pins $pin] -digits 3
    report_checks -path_delay min -scenes fast -to [get_pins $pin] -digits 3
}
