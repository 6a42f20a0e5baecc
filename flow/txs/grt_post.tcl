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

# Every net estimated again from the finished global routes, then design rules and setup repaired on that, in rounds.
# r17-diag: the hook's setup repair reached -96.3 ps by its own estimate, and nothing after it cost slack by the
# timer's reading until every net was estimated again after the incremental route (-176.9 ps); the second design
# repair and its route then read -211.6 ps. Each round therefore starts from a full estimate, and its design repair
# is followed by a setup repair on the same estimate, with a small hold repair to mend what the setup repair breaks.
for {set round 1} {$round <= $::env(TXS_GRT_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  utl::info FLW 964 [format "global-route round %d starts at setup %.2f ps, TNS %.1f ps, hold %.2f ps" $round \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min]]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(TXS_SETUP_ITERATIONS) -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose} message]} {
    utl::warn FLW 965 "hold repair in round $round stopped: $message"
  }
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  detailed_placement

  # The incremental route has no congestion iterations, so a round that leaves overflow (rel7, round 1: GRT-0116
  # after 15 buffers and 150 resizes) is routed again in full, as the stage's first route was. The incremental route
  # writes no congestion report, so its warning is read from its output.
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion
  set routed [utl::teeStringEnd]
  if {[string match "*GRT-0115*" $routed]} {
    utl::warn FLW 967 "global-route round $round left overflow; every net is routed again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_reroute$round.rpt
  }
}

estimate_parasitics -global_routing
utl::info FLW 966 [format "global-route hook ends at setup %.2f ps, TNS %.1f ps, hold %.2f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]
report_worst_slack -max
report_worst_slack -min
report_tns
