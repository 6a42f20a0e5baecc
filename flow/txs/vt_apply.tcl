# The Vt swaps of flow/txs/vt_repair.tcl made on the routed database in a session with no router and no timing, so
# that every wire stays: each line of 5_4_vt_swaps.txt names a cell and its new master. The stage stops if a master
# is missing, a swap changes the footprint, or any net's wires change in number. Writes the repair variant's
# 5_route.odb and its SDC.
read_db $::env(RESULTS_DIR)/$::env(REPAIR_FROM)/5_route.odb
set block [ord::get_db_block]
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } { incr count }
  }
  return $count
}
set wired_before [wired_nets]
set stream [open $::env(RESULTS_DIR)/5_4_vt_swaps.txt]
set swapped 0
foreach line [split [string trim [read $stream]] "\n"] {
  # a name keeps its backslashes (u_ctx_data.g_entry\[3\]...), so the line is split at its space, not read as a list
  if { ![regexp {^(\S+) (\S+)$} $line -> name master_name] } {
    utl::error FLW 960 "unreadable swap: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 960 "unknown cell or master: $line"
  }
  if { [$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight] } {
    utl::error FLW 961 "the swap of $name to $master_name changes its footprint"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
set wired_after [wired_nets]
if { $wired_after != $wired_before } {
  utl::error FLW 957 "[expr {$wired_before - $wired_after}] nets lost their wires"
}
utl::info FLW 962 "$swapped Vt swaps made; $wired_after nets keep their wires"
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(REPAIR_FROM)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
