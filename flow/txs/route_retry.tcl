# Detailed routing on a database that was routed before. The router can stop with DRT-1231 (a pin without an access
# point) on nets that the change did not touch: on r12b in its third pass, on the SE pins of two flops. Those nets'
# wires are destroyed too, and the router runs again. The pins are read from the run's log, where the router names them.
proc route_with_retries {log_file drc_report} {
  set block [ord::get_db_block]
  set attempt 0
  while { [catch { detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 } message] } {
    incr attempt
    set stream [open $log_file]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set destroyed 0
    foreach pin [lsort -unique $pins] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$cut - 1}]]]]
      }
      if { $inst eq "NULL" } { continue }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
      set wire [[$iterm getNet] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    if { $attempt > 3 || $destroyed == 0 } {
      utl::error FLW 946 "detailed routing stopped: $message"
    }
    utl::warn FLW 947 "detailed routing stopped ($message); wires of $destroyed nets destroyed, routing again"
  }
}
