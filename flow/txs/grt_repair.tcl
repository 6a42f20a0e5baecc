# Timing repair on the global routes in a session of its own, after the global-route stage: the hook's database
# (5_1_grt_hook.odb) is loaded, every net estimated from its global routes, design rules, setup and hold repaired,
# the changed nets routed again, and the result written as 5_1_grt.odb for detailed routing.
# In the global-route stage's own session each repair's gain was lost once every net was estimated again after the
# incremental route: r17-diag (-96.3 by the repair's estimate, -176.9 ps after), r18a's rounds (-65.4 and -67.5 by
# the repair, -127.8 and -131.4 after) and r18c's (-44.9 and -81.1, then -176.6 and -255.1 ps with hold at -68.3 ps).
# On r18a's database loaded afresh, the same steps kept their gain through the incremental route and a full
# estimate (-131.4 to -53.7 ps, then -53.8 ps), with one corner or two.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_hook.odb 5_1_grt_hook.sdc
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc txs_reading {tag} {
  utl::info FLW 970 [format "%s: setup %.2f ps, TNS %.1f ps, hold %.2f ps" $tag [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# the clock nets stay as the tree and the global router left them (r14: rerouted clock nets of two gated branches
# grew from 17.0 to 79.2 fF and from 28.7 to 99.1 fF)
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set_dont_touch [sta::find_net [$net getName]]
  incr clock_nets
}
utl::info FLW 971 "$clock_nets clock nets kept as routed"

source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
txs_reading "loaded"

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
# the stronger scan flops have the same pins and function as SDFHx1
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(TXS_SETUP_ITERATIONS) -verbose
txs_reading "after setup repair, by its estimate"
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TXS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 972 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
detailed_placement
check_placement -verbose
# overflow after the incremental route (its warning read from its output): every net routed again, as in the
# stage's rounds
utl::teeStringBegin
global_route -end_incremental -allow_congestion
set routed [utl::teeStringEnd]
if {[string match "*GRT-0115*" $routed]} {
  utl::warn FLW 968 "the repair's incremental route left overflow; every net is routed again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_reroute.rpt
}

estimate_parasitics -global_routing
txs_reading "after the incremental route, every net estimated again"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
