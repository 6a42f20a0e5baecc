set platform $::env(FLOW_HOME)/platforms/asap7
set design_file $::env(DESIGN_FILE)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing reaches [dict get $settings MAX_ROUTING_LAYER], not M7"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "signal routing starts at [dict get $settings MIN_ROUTING_LAYER]"
}

if {[file extension $design_file] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

# outline about 1.6:1, east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
if {$ratio < 1.5 || $ratio > 1.7} {
  fail [format "die aspect ratio %.2f, not about 1.6" $ratio]
}

# utilization: cells, taps and macros over the core; fill and decap cells of a final database are left out
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 50 || $utilization > 66} {
  fail [format "utilization %.1f%% outside 50%% to 66%%" $utilization]
}

# macro rows
proc row_of {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set minimum_channel [expr {14.0 * $dbu}]
set rows [dict create \
  hot [list {u_ctx_data.g_way*.u_hot.u_macro} fakeram_256x128 north] \
  tags [list {u_ctx_tags.g_way*.u_tag.u_macro} fakeregfile_128x64 north] \
  window [list {u_window.g_bank*.u_h*.u_macro} fakeregfile_128x64 south]]
dict for {row spec} $rows {
  lassign $spec pattern master edge
  set insts [row_of $pattern]
  if {[llength $insts] != 4} {
    fail "$row row has [llength $insts] macros, not 4"
    continue
  }
  set position 0
  foreach inst $insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} { fail "$name is [[$inst getMaster] getName], not $master" }
    set expected [expr {$position % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { fail "$name is [$inst getOrient], not $expected" }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} { fail "$name is not flush with the north edge" }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} { fail "$name is not flush with the south edge" }
    if {$position > 0} {
      set gap [expr {[$box xMin] - $previous_east}]
      if {$position % 2 == 1 && $gap < $minimum_channel} {
        fail [format "channel before %s is %.2f um, under 14 um" $name [um $gap]]
      }
      if {$position % 2 == 0 && $gap != 0} {
        fail [format "%s does not abut its neighbour's back (gap %.3f um)" $name [um $gap]]
      }
    }
    set previous_east [$box xMax]
    incr position
  }
  dict set rows $row [list [[lindex $insts 0] getBBox] [[lindex $insts end] getBBox]]
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
if {[dict exists $rows hot] && [llength [dict get $rows hot]] == 2} {
  lassign [dict get $rows hot] hot_first hot_last
  lassign [dict get $rows tags] tag_first tag_last
  lassign [dict get $rows window] window_first window_last
  set hot_west [$hot_first xMin]
  set hot_east [$hot_last xMax]
  if {($hot_west + $hot_east) / 2 < $centre_x} { fail "hot-state row is not in the east half" }
  if {[$core xMax] - $hot_east > 20 * $dbu} { fail "hot-state row leaves more than the issue column east of it" }
  if {[$tag_last xMax] > $hot_west} { fail "tag row is not west of the hot-state row" }
  if {[$window_last xMax] > $centre_x} { fail "window row reaches into the east half" }
}

# keep-outs: no cell but taps inside the macro halos
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} { puts "keep-out: [$inst getName] at [um [$box xMin]] [um [$box yMin]] near [$macro getName]" }
    }
  }
}
if {$intruders} { fail "$intruders cells inside macro keep-outs" }

# pins: sides, spans and layers
proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
# the ECO revision has the context pins on the north edge, over the hot-state row
set context_edge [expr {[info exists ::env(CONTEXT_EDGE)] ? $::env(CONTEXT_EDGE) : "south"}]
set pin_rules [list desc_* west clk west rst_n west scan_en west scan_in* west rel_* north iss_* east scan_out* east \
  ctx_* $context_edge]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "port $name is on $layer" }
  set side [side_of $box]
  set expected ""
  foreach {pattern wanted} $pin_rules {
    if {[string match $pattern $name]} { set expected $wanted; break }
  }
  if {$expected eq ""} { fail "port $name has no side rule"; continue }
  if {$side ne $expected} { fail "port $name is on the $side side, not $expected"; continue }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match desc_* $name] && abs($y - $centre_y) > 0.25 * [$die dy]} {
    fail "ingress port $name is away from the centre of the west edge"
  }
  if {[info exists hot_west] && $side eq "north" && $x > $hot_west && $x < $hot_east && ![string match ctx_* $name]} {
    fail "port $name stands over the hot-state row"
  }
  if {[string match rel_* $name] && [info exists tag_first] && $x > [$tag_first xMin]} {
    fail "release port $name is not at the west end of the north edge"
  }
  if {[string match ctx_* $name] && [info exists hot_west] && ($x < $hot_west || $x > $hot_east)} {
    fail "context port $name is not along the hot-state row"
  }
}

# pin groups: each spread along its edge in placement order, bus bits ascending
proc group_positions {patterns} {
  set positions {}
  foreach pattern $patterns {
    set members {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend members [list $index $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend positions {*}[lsort -integer -index 0 $members]
  }
  return $positions
}
set pin_groups [list \
  scan {scan_en scan_in*} y \
  clock {clk rst_n} y \
  ingress {desc_valid desc_ready desc_data*} y \
  release {rel_valid rel_ready rel_data*} x \
  issue {iss_valid iss_ready iss_last iss_way* iss_data*} y \
  scan_out {scan_out*} y \
  context {ctx_req_valid ctx_req_ready ctx_req_data* ctx_fill_valid ctx_fill_ready ctx_fill_data* ctx_wb_valid ctx_wb_ready ctx_wb_data*} x]
foreach {group patterns axis} $pin_groups {
  set members [group_positions $patterns]
  if {[llength $members] < 2} continue
  set coordinates [lmap member $members { lindex $member [expr {$axis eq "x" ? 2 : 3}] }]
  set span [expr {[tcl::mathfunc::max {*}$coordinates] - [tcl::mathfunc::min {*}$coordinates]}]
  set pitch [expr {$span / ([llength $coordinates] - 1)}]
  if {[um $pitch] < 0.192} {
    fail [format "$group pins stand %.3f um apart on average, closer than four tracks" [um $pitch]]
  }
  # tracks move a pin by up to half a track, so a gap under half the group's mean pitch is a crowded pin
  for {set index 1} {$index < [llength $coordinates]} {incr index} {
    set gap [expr {[lindex $coordinates $index] - [lindex $coordinates [expr {$index - 1}]]}]
    set name [lindex $members $index 1]
    if {$gap <= 0} {
      fail "$group pin $name is out of order along its edge"
      break
    }
    if {$gap < $pitch / 2} {
      fail [format "$group pin %s stands %.3f um from its neighbour, under half the group's mean pitch of %.3f um" \
        $name [um $gap] [um $pitch]]
      break
    }
  }
}

# top layers carry power only
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
# the routed signal wires' layers are sign-off's routing check (top_layer)

# scan chains as listed
proc driver_net {net} {
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      # buffers, and the kit's hold delay cells (HB*, non-inverting), which hold repair puts on scan-enable nets
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
  return NULL
}
set chain_count 16
set listed {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chain_file [open $::env(SCAN_CHAINS)]
  foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
      dict lappend listed $chain [list $position $name]
    } else {
      fail "scan chain file line not understood: $line"
    }
  }
  close $chain_file
} else {
  fail "no scan chain file given"
}
set listed_chains [lsort -integer [dict keys $listed]]
set expected_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend expected_chains $chain }
if {$listed_chains ne $expected_chains} {
  fail "scan chain file lists chains [join $listed_chains {, }], not 0 to [expr {$chain_count - 1}]"
}
set listed_flops {}
dict for {chain entries} $listed {
  set index 0
  foreach entry $entries {
    lassign $entry position name
    if {$position != $index} {
      fail "chain $chain lists position $position where $index was due"
      break
    }
    incr index
  }
  foreach entry $entries {
    set name [lindex $entry 1]
    if {[dict exists $listed_flops $name]} {
      fail "$name is listed in chains [dict get $listed_flops $name] and $chain"
    }
    dict set listed_flops $name $chain
  }
}

# hold buffers on a scan path are passed through, so the loads are searched across buffers
proc scan_loads {net} {
  set found {}
  set seen {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# scan chains as stitched, from scan_in to scan_out
set stitched {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set last "scan_in\[$chain\]"
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set reached [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
      if {![llength $loads]} {
        fail "chain $chain is broken after $last"
      } else {
        fail "chain $chain branches after $last to [join [lrange $reached 0 2] {, }]"
      }
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends at $object" }
      break
    }
    set name [$object getName]
    if {[dict exists $stitched $name]} {
      fail "$name is stitched into chain [dict get $stitched $name] and chain $chain"
      break
    }
    dict set stitched $name $chain
    lappend members $name
    set output [$object findITerm QN]
    if {$output eq "NULL"} { set output [$object findITerm Q] }
    set net [$output getNet]
    set last $name
  }
  lappend lengths [llength $members]

  # the file must follow the stitched order
  set entries [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
  set position 0
  foreach member $members {
    set entry [lindex $entries $position]
    if {$entry eq ""} break
    if {[lindex $entry 1] ne $member} {
      fail "chain $chain position $position is $member in the database, [lindex $entry 1] in the file"
      break
    }
    incr position
  }
  if {[llength $entries] != [llength $members]} {
    fail "chain $chain has [llength $members] flops in the database, [llength $entries] in the file"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] differ by more than one"
}

# every flop stitched, every scan enable from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set unstitched {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {![dict exists $stitched [$inst getName]]} { lappend unstitched [$inst getName] }
  if {[string match SDF* $master] && [driver_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
    fail "scan flop [$inst getName] takes SE from elsewhere"
  }
}
if {[llength $unstitched]} {
  fail "[llength $unstitched] flops in no chain, first [lindex $unstitched 0]"
}
if {[llength $lengths]} {
  puts "scan chains: [llength $lengths] traced, [dict size $stitched] flops,\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] in each"
}

foreach failure [lrange $failures 0 40] {
  puts "not met: $failure"
}
if {[llength $failures]} {
  puts "FAIL floorplan check: [llength $failures] failures on $design_file"
  exit 1
}
puts "PASS floorplan check: $design_file"
