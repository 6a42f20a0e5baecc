# design rules first: the scan-input links and the scan-enable net are made after placement's repair, and on r12b
# 731 of their pins were over the 0.32 ns slew limit at sign-off
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# SDF* is barred to keep scan flops out of synthesis, which also left every flop at x1; the stronger scan flops have
# the same pins and function
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(TXS_SETUP_ITERATIONS) -verbose

# Hold buffers go in front of the failing pin alone. The resizer buffers a driver's failing loads together, which on
# r12b put a 105 ps BUFx2 in front of 22 loads of a flop's output on the worst setup path. Each failing pin that
# shares its net and has setup slack to spare is first given a buffer of its own, so the repair that follows works
# on a net with that pin only: a delay cell at a scan input, whose shift path has the whole period, else the
# smallest buffer.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set isolated_scan 0
set isolated_other 0
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
# Path ends go stale once the timing is updated (r16c's global-route hook stopped on one), so the pin names are
# read first, then their setup slacks, then the netlist changes.
set failing [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max $hold_margin] { get_full_name [get_property $path_end endpoint] }]
set failing [lmap pin_name $failing { list $pin_name [get_property [sta::find_pin $pin_name] slack_max] }]
foreach entry $failing {
  lassign $entry pin_name setup
  # the database keeps the brackets of bus names escaped
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set loads [llength [lmap load [[$iterm getNet] getITerms] { if {![$load isInputSignal]} continue; set load }]]
  if {$loads < 2} continue
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set cell HB4xp67_ASAP7_75t_L
    incr isolated_scan
  } else {
    if {$setup eq "" || $setup < 100.0} continue
    set cell BUFx2_ASAP7_75t_L
    incr isolated_other
  }
  set box [[$iterm getInst] getBBox]
  # without names of its own insert_buffer crashed in makeNewInstName (r16c's first attempt)
  set buffer_name "hold_isolation_[incr ::txs_isolation_index]"
  insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $pin_name]] \
    -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net
}
utl::info FLW 962 "hold: $isolated_scan scan inputs and $isolated_other other pins given a buffer of their own"

# the kit's delay cells are barred with the other xp cells by the platform; hold repair may use them
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(TXS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 963 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# hold buffers drive scan-input links that cross gate groups, so design rules are checked again after them
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
