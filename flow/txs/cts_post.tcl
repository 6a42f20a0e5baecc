set block [ord::get_db_block]

# ungated leaf nets of the register tree
set leaf_nets {}
set visited {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      } elseif {[$master isSequential] && ![string match ICG* $name]} {
        set has_register 1
      }
    }
    if {$has_register} { lappend leaf_nets $net }
  }
  set front $next
}
if {![llength $leaf_nets]} {
  utl::error FLW 931 "no ungated leaf net found on clk"
}

proc txs_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {0 0}
}

# each macro gets a clock buffer of its own beside its pins, fed from the net above the nearest leaf, so that its
# pins load neither a leaf nor the leaf's wire and its clock arrives with the registers'
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::env(TXS_CLOCK_VT)]
set macro_pins {}
set macro_buffers {}
foreach entry $::txs_macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net $leaf_nets {
    lassign [txs_driver_location $net] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set parent ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
  }

  set name [regsub -all {[\\\[\]]} "clkbuf_macro_$inst_name" _]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lappend macro_buffers [list $buffer $inst [lindex $pin_names 0]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set macro_box [$inst getBBox]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    $buffer setLocation [expr {[$macro_box xMin] - $gap}] $py
  } else {
    $buffer setLocation [expr {[$macro_box xMax] + $gap}] $py
  }
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "$inst_name [join $pin_names /] on [$parent getName] by $name"
}
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TXS_SDC)
estimate_parasitics -placement

# Stage balance. The tree builder balances the stage inputs (a gate's clock pin, or an ungated leaf buffer's input),
# but below them a gate that drives its registers takes about 30 ps and a gate with leaf buffers 60 to 140 ps
# (r16a). Buffers in front of the early stage inputs bring each stage's register mean up to a common target.
proc txs_arrival {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
  return $arrival
}

proc txs_stage {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  if {![string match clkleaf_* [$inst getName]]} { return "" }
  set above [[[$inst findITerm A] getNet] getFirstOutput]
  if {$above ne "NULL" && [string match clkdrive_* [[$above getInst] getName]]} {
    set above [[[[$above getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$above ne "NULL" && [string match ICG* [[[$above getInst] getMaster] getName]]} {
    return [[$above getInst] findITerm CLK]
  }
  return [$inst findITerm A]
}

proc txs_insert_delay {iterm master name} {
  set block [ord::get_db_block]
  set parent [$iterm getNet]
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect $parent
  [$delay findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $delay setLocation {*}[[$iterm getInst] getLocation]
  $delay setPlacementStatus PLACED
}

# The target is the first pass's upper quartile of the stage means; recomputed each pass it crept up 20 ps as the
# early stages were raised (r16b). A delay in front of a tree buffer serves every stage it drives. One BUFx4 adds
# about 21 ps at the slow corner (r16a: the earliest stage mean rose 21.4 to 21.7 ps a pass).
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(TXS_CLOCK_VT)]
set delay_step 21.0
for {set pass 0} {$pass < 3} {incr pass} {
  set stages {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set stage [txs_stage [$inst findITerm CLK]]
    if {$stage eq ""} continue
    set arrival [txs_arrival "[$inst getName]/CLK"]
    if {$arrival eq ""} continue
    dict lappend stages $stage $arrival
  }
  set means {}
  dict for {stage arrivals} $stages {
    dict set means $stage [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set sorted [lsort -real [dict values $means]]
  if {$pass == 0} {
    set target [lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}]]
  }

  set feeds {}
  dict for {stage mean} $means {
    dict lappend feeds [[$stage getNet] getName] [list $stage [expr {round(($target - $mean) / $delay_step)}]]
  }
  set shared 0
  set single 0
  dict for {net_name entries} $feeds {
    set steps [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set common 0
    if {$steps > 0 && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]
        && [llength [$net getITerms]] == [llength $entries] + 1} {
      set common $steps
      for {set index 0} {$index < $common} {incr index} {
        txs_insert_delay [[$driver getInst] findITerm A] $delay_master "clkdelay_[incr ::txs_delay_index]"
        incr shared
      }
    }
    foreach entry $entries {
      lassign $entry stage steps
      for {set index $common} {$index < $steps} {incr index} {
        txs_insert_delay $stage $delay_master "clkdelay_[incr ::txs_delay_index]"
        incr single
      }
    }
  }
  utl::info FLW 961 [format "stage balance %d: %d stages, means %.1f to %.1f ps, target %.1f ps; delay buffers: %d shared, %d single" \
    $pass [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target $shared $single]
  if {$shared + $single == 0} break
  estimate_parasitics -placement
}

# each macro's clock is delayed by a chain in front of its buffer to the registers' mean arrival
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set arrival [txs_arrival "[$inst getName]/CLK"]
  if {$arrival eq ""} continue
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
foreach entry $macro_buffers {
  lassign $entry buffer inst pin_name
  set macro_pin [sta::find_pin "[$inst getName]/$pin_name"]
  set added 0
  while {$added < 16} {
    set arrival [get_property $macro_pin arrival_max_rise]
    if {$arrival >= $register_mean - 15.0} break
    txs_insert_delay [$buffer findITerm A] $delay_master "[$buffer getName]_delay_$added"
    incr added
  }
  utl::info FLW 934 "[$inst getName] clock at [format %.1f $arrival] ps against a register mean of [format %.1f $register_mean] ps, $added delay buffers"
}
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] repair.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
