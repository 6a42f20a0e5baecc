source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_5_eco.sdc
set project_root [file dirname [file dirname [file normalize [info script]]]]

# nets without wires only; the rest keep theirs
source [file join $project_root flow txs route_retry.tcl]
route_with_retries $::env(LOG_DIR)/5_6_eco_route.log $::env(REPORTS_DIR)/5_eco_drc.rpt
if {![design_is_routed]} {
  utl::error FLW 977 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_5_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
