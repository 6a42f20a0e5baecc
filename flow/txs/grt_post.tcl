# Global routing's parasitics show long nets that placement's estimate missed (r9b: buffers of 3x driving 30 fF with
# 145 ps of slew, -268 ps against -57 after the tree), so slew and setup are repaired here, bounded as in the tree
# stage, and the changed nets routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
source [file join [file dirname [info script]] repair.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Design rules once more on the routes of the repaired nets: on r16c 57 pins were over the slew limit after the
# incremental route, where the repair had left none by its estimate.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
