# a reading of one stage database at one corner (DB, CORNER of SS TT FF, PARA placement or grt, SDC): slack and
# violating endpoints, register and port-register arrivals, clock-pin slew, slew over 320 ps, and the worst 100 setup
# endpoints by kind; figures for run records, estimated with the flow's parasitics, no verdict
set platform /opt/orfs/flow/platforms/asap7
set tag $::env(CORNER)
foreach vt {L R SL} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(DB)
cd [file dirname [file dirname [info script]]]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source flow/txs/setrc.tcl
if {$::env(PARA) eq "grt"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {[catch {estimate_parasitics -global_routing} msg]} { puts "GRT parasitics failed: $msg"; estimate_parasitics -placement }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "MEASURE $::env(DB) corner $tag sdc $::env(SDC) parasitics $::env(PARA)"
report_worst_slack -max
report_tns
report_worst_slack -min
# violating counts
set setup_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set hold_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "setup violating endpoints [llength $setup_ends]"
puts "hold violating endpoints [llength $hold_ends]"
set hold_si 0
foreach e $hold_ends { if {[string match */SI [get_full_name [get_property $e endpoint]]]} { incr hold_si } }
puts "hold violating on SI pins $hold_si"

# register arrivals
set arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set a [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} continue
  dict set arrivals [$inst getName] $a
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "registers %d arrival min %.1f max %.1f mean %.1f skew %.1f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [expr {[tcl::mathfunc::max {*}$values]-[tcl::mathfunc::min {*}$values]}]]

# port registers
set port_regs {}
set skip_ports {clk scan_en}
set front {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $skip_ports || [string match scan_in* $name] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend front [$bterm getNet] }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set m [$inst getMaster]
      if {[dict exists $arrivals [$inst getName]]} { dict set port_regs [$inst getName] 1; continue }
      if {[$m isSequential] || [$m isBlock]} continue
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend next [$o getNet] } }
    }
  }
  set front $next
}
set front {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_out* $name] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} { lappend front [$bterm getNet] }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set d [$net getFirstOutput]
    if {$d eq "NULL"} continue
    set inst [$d getInst]
    set m [$inst getMaster]
    if {[dict exists $arrivals [$inst getName]]} { dict set port_regs [$inst getName] 1; continue }
    if {[$m isSequential] || [$m isBlock]} continue
    foreach i [$inst getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend next [$i getNet] } }
  }
  set front $next
}
set worst 0.0
set over 0
foreach inst [dict keys $port_regs] {
  set d [expr {abs([dict get $arrivals $inst] - $mean)}]
  if {$d > $worst} { set worst $d }
  if {$d > 53.3} { incr over }
}
puts [format "port registers %d, worst %.1f ps from the mean, %d over 53.3" [dict size $port_regs] $worst $over]

# clock pin slew at register clock pins
set worst_slew 0.0
set slow_pins 0
foreach inst [dict keys $arrivals] {
  set s [get_property [sta::find_pin "$inst/CLK"] slew_max]
  if {$s > $worst_slew} { set worst_slew $s }
  if {$s > 60.0} { incr slow_pins }
}
puts [format "register clock pin slew max %.1f ps, %d pins over 60" $worst_slew $slow_pins]

# slew over the Liberty limit
set slew_over 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set p [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$p eq ""} continue
    set s [get_property $p slew_max]
    if {$s ne "" && $s > 320.0} { incr slew_over }
  }
}
puts "pins with slew over 320 ps: $slew_over"

# worst 100 setup endpoints by kind
set setup_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
set kinds {}
foreach e [lrange $setup_ends 0 99] {
  set name [get_full_name [get_property $e endpoint]]
  set cut [string last / $name]
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
  set inst [$block findInst $inst_name]
  if {$cut < 0 || $inst eq "NULL"} { set kind "output port" } else {
    set m [[$inst getMaster] getName]
    if {[string match ICG* $m]} { set kind "gate enable" } elseif {[[$inst getMaster] isBlock]} { set kind "macro pin" } elseif {[dict exists $port_regs $inst_name]} { set kind "port register" } else { set kind "register" }
  }
  dict incr kinds $kind
}
puts "worst 100 setup endpoints: $kinds"
foreach e [lrange $setup_ends 0 4] { puts [format "  %.1f %s" [get_property $e slack] [get_full_name [get_property $e endpoint]]] }
