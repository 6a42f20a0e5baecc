set block [ord::get_db_block]
set chain_count 16

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc port_buffer {name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# the net that a scan input reaches behind its port buffer; a buffer is added where buffer_ports found no load
proc scan_input_net {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    utl::error FLW 931 "scan_in\[$index\] already drives logic"
  }
  set buffer [port_buffer "scan_in_buffer_$index"]
  place_beside $buffer $bterm
  [$buffer findITerm A] connect $net
  set inner [new_net "scan_in_$index"]
  [$buffer findITerm Y] connect $inner
  return $inner
}

# the scan output port takes the last flop in place of the tie cell that held it low
proc connect_scan_output {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $bterm disconnect
    set outer [new_net "scan_out_$index"]
    $bterm connect $outer
    set buffer [port_buffer "scan_out_buffer_$index"]
    place_beside $buffer $bterm
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  if {$tie_net eq "NULL"} return
  foreach iterm [$tie_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1
        && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $tie_net
      break
    }
  }
}

# scan flops by placement: equal bands from south to north, each chain west to east
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $clock_net]
}

# Within a band, the flops of one clock gate follow each other, groups in the order of their mean x, so that a shift
# path crosses from one gated branch of the tree to another only between groups; such crossings miss hold by the
# difference of the branches.
proc order_by_gate {members} {
  set groups {}
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set keyed {}
  dict for {clock_net group} $groups {
    set sum 0
    foreach member $group { incr sum [lindex $member 0] }
    lappend keyed [list [expr {$sum / [llength $group]}] [lsort -integer -index 0 $group]]
  }
  set ordered {}
  set previous_x {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set group [lindex $entry 1]
    # Each group starts at its end nearer the flop before it. Groups that span the band otherwise leave a link back
    # across it at each boundary, and repair_design buffers those links at the same midpoints (rel7's detailed-routing
    # hotspot).
    if {$previous_x ne "" && abs($previous_x - [lindex $group end 0]) < abs($previous_x - [lindex $group 0 0])} {
      set group [lreverse $group]
    }
    lappend ordered {*}$group
    set previous_x [lindex $group end 0]
  }
  return $ordered
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 932 "only $total scan flops"
}

# A chain's first flop (reached from scan_in) and its last (driving scan_out) are port registers, which the port
# budgets hold within 53.3 ps of the mean clock arrival. On rel7b the clock gates of 64 flops or more (the scan entries'
# data gates) clocked their flops up to 501.5 ps at SS, against a mean of 376.8 ps, and the first flops of chains 5 and
# 6 were two of them; the ungated flops (352.3 to 411.3 ps) and those of every smaller gate (at most 412.3 ps) stayed
# within the budget. Each chain therefore starts on its band's westernmost such flop, nearest the scan inputs, and ends
# on the easternmost, nearest the scan outputs; a band without two of them takes the flops of its smallest gates.
# The hook is sourced inside a proc, so the procs' shared variables are global by name.
set ::txs_clock_port_net [[[$block findBTerm clk] getNet] getName]
set ::txs_gate_size {}
foreach flop $flops {
  dict incr ::txs_gate_size [lindex $flop 3]
}
proc end_rank {member} {
  set clock_net [lindex $member 3]
  set size [dict get $::txs_gate_size $clock_net]
  if {$clock_net eq $::txs_clock_port_net || $size < 64} { return 0 }
  return $size
}
proc chain_ends {members} {
  set ranked [lsort -integer -index 0 [lmap member $members { list [end_rank $member] $member }]]
  set bound [lindex $ranked 1 0]
  set candidates [lsort -integer -index 0 [lmap entry $ranked {
    if {[lindex $entry 0] > $bound} continue
    lindex $entry 1
  }]]
  return [list [lindex $candidates 0] [lindex $candidates end]]
}

set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]
  lassign [chain_ends $members] head tail
  set inner [lmap member $members {
    if {$member eq $head || $member eq $tail} continue
    set member
  }]
  utl::info FLW 940 [format "chain %d starts on %s (%s, %d flops) and ends on %s (%s, %d flops)" $chain \
    [[lindex $head 2] getName] [lindex $head 3] [dict get $::txs_gate_size [lindex $head 3]] \
    [[lindex $tail 2] getName] [lindex $tail 3] [dict get $::txs_gate_size [lindex $tail 3]]]
  set previous [scan_input_net $chain]
  set position 0
  foreach member [list $head {*}[order_by_gate $inner] $tail] {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_[string map {\\ "" . _ \[ _ \] _} [$inst getName]]_qn"]
      $output connect $previous
    }
    puts $order "$chain $position [$inst getName]"
    incr position
  }
  connect_scan_output $chain $previous
}
close $order
global_connect
utl::info FLW 930 "stitched $total scan flops into $chain_count chains"
