# supplies of the buffers that placement added
global_connect

# worst placed paths with their logic depth, for the RTL owners
set report_dir $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout input_pin} \
  -digits 1 > $report_dir/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold_paths.rpt

set summary [open $report_dir/3_place_worst.txt w]
puts $summary [format "%-8s %-6s %-6s %-60s %s" slack cells logic startpoint endpoint]
set clock_ports [lmap source [get_property [all_clocks] sources] { get_full_name $source }]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]

  # an ideal clock path starts at the clock port; the data path starts at the register's clock pin
  if {[get_full_name [lindex $pins 0]] in $clock_ports && [llength $pins] > 1} {
    set pins [lrange $pins 1 end]
  }
  set drivers {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} { lappend drivers $pin }
  }
  if {![[lindex $pins 0] is_top_level_port]} { set drivers [lrange $drivers 1 end] }
  set logic 0
  foreach pin $drivers {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { incr logic }
  }
  puts $summary [format "%-8s %-6d %-6d %-60s %s" [sta::format_time [$path_end slack] 1] [llength $drivers] $logic \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $summary

report_tns
report_wns
report_worst_slack -min
report_design_area
