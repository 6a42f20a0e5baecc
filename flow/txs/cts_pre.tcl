# the tree builder would put the macros on a tree of their own, clocked well ahead of the registers, so their clock
# pins are taken off clk here and hung on the register tree once it is built
set ::txs_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::txs_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::txs_macro_clock_pins] macro clock pins taken off the tree"

# Each register group gets one stage between the tree and its registers: its clock gate, placed at the registers,
# or for an ungated group a leaf buffer. A gate whose registers do not fit one leaf drives one level of leaf buffers.
# The tree builder then balances the stage inputs only, since its own trees below the gates put up to three levels
# under a gate and clocked those registers up to 200 ps after the ungated ones (r12b).
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set leaf_size 24
set leaf_span [expr {40 * $units}]
set gate_load_limit 22.0
set clock_vt $::env(TXS_CLOCK_VT)
set leaf_master [$db findMaster BUFx12_ASAP7_75t_$clock_vt]
set drive_master [$db findMaster BUFx24_ASAP7_75t_$clock_vt]
array set ::txs_index {clkleaf 0 clkdrive 0}

proc txs_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc txs_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc txs_centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# bisection across the wider side until each group is small and compact enough for one driver
proc txs_split {points size span} {
  set count [llength $points]
  lassign [txs_span $points] width height
  if {$count <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set left [expr {max(1, ($groups / 2) * $count / $groups)}]
  return [concat [txs_split [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
    [txs_split [lrange $sorted $left end] $size $span]]
}

# wire estimate of a group's net in fF: 0.17 fF/um over its half perimeter, stretched with the pin count
proc txs_load {points pin_cap} {
  lassign [txs_span $points] width height
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {($width + $height) / double($units) * (1 + 0.3 * sqrt([llength $points]))}]
  return [expr {0.17 * $length + $pin_cap * [llength $points]}]
}

proc txs_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc txs_leaf {parent points master prefix} {
  set block [ord::get_db_block]
  set name "${prefix}_[incr ::txs_index($prefix)]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  txs_place $buffer {*}[txs_centre $points]
  return $buffer
}

# gate drive by estimated load, from the kit's TT tables: about 45 ps of slew at 6, 11, 16, 22 and 27 fF
proc txs_gate_master {load vt} {
  set drive 5
  foreach {limit size} {6 1 11 2 16 3 22 4} {
    if {$load <= $limit} {
      set drive $size
      break
    }
  }
  return [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_$vt]
}

set skip_nets {}
set direct 0
set buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set points [lmap iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    txs_point $iterm
  }]
  if {![llength $points]} continue
  lappend skip_nets [$gated getName]
  set groups [txs_split $points $leaf_size $leaf_span]
  set load [txs_load $points 0.6]
  if {[llength $groups] == 1 && $load <= $gate_load_limit} {
    txs_place $inst {*}[txs_centre $points]
    incr direct
  } else {
    set buffers {}
    foreach group $groups {
      set buffer [txs_leaf $gated $group $leaf_master clkleaf]
      lappend skip_nets "[$buffer getName]_net"
      lappend buffers [txs_point [$buffer findITerm A]]
    }
    set load [txs_load $buffers 1.25]
    txs_place $inst {*}[txs_centre $buffers]
    incr buffered
    # A gate whose leaves lie too far apart for its own drive gets one strong buffer beside it: on r16a the gates of
    # u_ctx_data's entries, 138 registers over 150 um, took 139 ps from gate to registers against 78 ps typical.
    # After global routing these drivers still clock their farthest leaves 107 to 152 ps late (r16c, r16d). Trees of
    # the builder in their place (r16e) measured worse: port registers 62.2 ps from the mean, setup -150.5 ps.
    if {$load > $gate_load_limit} {
      set driver [txs_leaf $gated $buffers $drive_master clkdrive]
      lappend skip_nets "[$driver getName]_net"
      set load 3.0
    }
  }
  $inst swapMaster [txs_gate_master $load $clock_vt]
}

# ungated registers
set clock_net [[$block findBTerm clk] getNet]
set points [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  txs_point $iterm
}]
set ungated 0
foreach group [txs_split $points $leaf_size $leaf_span] {
  set buffer [txs_leaf $clock_net $group $leaf_master clkleaf]
  lappend skip_nets "[$buffer getName]_net"
  incr ungated
}
# names go as one string: a Tcl list would brace the escaped brackets of bus names
set_cts_config -skip_nets [join $skip_nets]
utl::info FLW 960 "clock gates: $direct drive their registers, $buffered drive leaf buffers ($::txs_index(clkdrive) through a\
  driver); $ungated leaves of ungated registers; $::txs_index(clkleaf) leaf buffers"
