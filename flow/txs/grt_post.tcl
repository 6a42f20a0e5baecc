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

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
