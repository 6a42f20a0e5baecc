# Setup and hold repair on the routed database by threshold-voltage swaps alone, judged with sign-off's extracted
# parasitics (REPAIR_SPEF, a % standing for the corner, SS or FF). A swap keeps the cell's footprint, pins and wires:
# the kit's three libraries differ only in the Vt layers of each cell's obstructions. So no net is routed again: the
# swaps are written to 5_4_vt_swaps.txt and made on the routed database with its fill by flow/txs/vt_apply.tcl.
#
# The swaps are chosen here, with no wire estimate in the session at all, so that every net keeps sign-off's
# parasitics to the end. (repair_timing needs an estimate; with it, each net of a swapped cell was estimated again
# from its global route, and the first Vt-swap repair (repair-vt) read -42.37 ps where sign-off then read -48.5 ps,
# on a worst path that still held eight RVT cells.) The stage stops if any connection, place or footprint changed.
#
# Setup: each pass takes the worst path to every failing endpoint at SS and swaps each cell that drives a point of
# it one step faster (RVT to LVT to SLVT). A swap that makes hold at its output pin negative, or more negative than
# before, is undone, and that cell is not swapped faster again.
# Hold: each pass takes the worst path to every failing endpoint at FF and swaps each cell that drives a point of it
# one step slower (SLVT to LVT to RVT), where setup at its output pin has margin. A swap that leaves setup at its
# output pin under REPAIR_VT_SETUP_KEEP (ps), or takes a load pin's slew over the limit, is undone, and that cell is
# not swapped slower again.
# Cells on clock nets are never swapped, nor cells that an earlier step swapped the other way.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extraction.tcl]
load_routed_for_repair
foreach corner {slow fast} spef_corner {SS FF} {
  set spef [string map [list % $spef_corner] $::env(REPAIR_SPEF)]
  if { ![file exists $spef] } {
    utl::error FLW 941 "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    dict set result [$inst getName] [list $master [$inst getLocation] [lsort $nets]]
  }
  return $result
}
set before [connections]
set ::masters_before [dict create]
foreach inst [$block getInsts] {
  dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
}

proc env_or {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}
set setup_passes [env_or REPAIR_VT_SETUP_PASSES 10]
set hold_passes [env_or REPAIR_VT_HOLD_PASSES 6]
# slacks in this session are in the SDC's time unit
set setup_keep [sta::time_sta_ui [expr {[env_or REPAIR_VT_SETUP_KEEP 5] * 1e-12}]]
set ::max_paths [env_or REPAIR_VT_PATHS 5000]
set ::block $block

# the same cell in the next flavour, faster (+1) or slower (-1); "" where there is none
proc next_vt {master_name step} {
  set order {R L SL}
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt] } { return "" }
  set index [expr {[lsearch $order $vt] + $step}]
  if { $index < 0 || $index > 2 } { return "" }
  set name $stem[lindex $order $index]
  if { [[ord::get_db] findMaster $name] eq "NULL" } { return "" }
  return $name
}

# driving pins on the worst path to each failing endpoint: a dict of instance name to its output pin's name
proc path_drivers {delay} {
  set drivers [dict create]
  set ends [find_timing_paths -path_delay $delay -group_path_count $::max_paths -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } { continue }
      # the database's pin, and its name as the database and sta::find_pin spell it (get_full_name spells a name
      # with brackets otherwise, and findITerm missed every register: vtA swapped none)
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" || $db_pin eq "" } { continue }
      set pin_name "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
      set net [$db_pin getNet]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } { continue }
      set inst [$db_pin getInst]
      if { [[$inst getMaster] isBlock] } { continue }
      dict set drivers [$inst getName] $pin_name
    }
  }
  return [list [llength $ends] $drivers]
}

proc pin_slack {pin_name minmax} {
  return [get_property [sta::find_pin $pin_name] slack_$minmax]
}

# the worst slew at the load pins of a driving pin's net, in the SDC's time unit
proc load_slew {pin_name} {
  set worst 0.0
  set net [[$::block findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# driving pins of nets with a load pin over the slew limit, from report_check_types: a dict of instance name to
# its output pin's name
proc slew_drivers {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers [dict create]
  set pins 0
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } { continue }
    incr pins
    set iterm [$::block findITerm $pin_name]
    if { $iterm eq "NULL" } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } { continue }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock] } {
        dict set drivers [[$driver getInst] getName] "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  return [list $pins $drivers]
}

proc swap {inst_name master_name} {
  if { ![replace_cell $inst_name $master_name] } {
    utl::error FLW 984 "$inst_name can't take $master_name"
  }
  incr ::swaps_made
}

# cells of a dict (instance name to output pin) that may go one step faster: a list of instance, pin, master and
# hold slack at the pin
proc faster_candidates {drivers} {
  set tried {}
  dict for {inst_name pin_name} $drivers {
    if { [dict exists $::faster_banned $inst_name] } { continue }
    set current [[[$::block findInst $inst_name] getMaster] getName]
    if { [next_vt $current 1] eq "" } { continue }
    lappend tried [list $inst_name $pin_name $current [pin_slack $pin_name min]]
  }
  return $tried
}

# undo each faster swap that made hold at its output pin negative, or more negative than before; returns the count
proc undo_for_hold {tried} {
  set undone 0
  foreach entry $tried {
    lassign $entry inst_name pin_name current hold_before
    set hold_after [pin_slack $pin_name min]
    if { $hold_after < 0 && $hold_after < $hold_before } {
      swap $inst_name $current
      dict set ::faster_banned $inst_name 1
      incr undone
    } else {
      dict set ::slower_banned $inst_name 1
    }
  }
  return $undone
}

# worst slack, failing endpoints and total by a path search: after replace_cell, sta::worst_slack and
# sta::total_negative_slack kept stale endpoints (-566.83 ps where the worst path read -45.11 ps)
proc path_state {delay} {
  set worst 0.0
  set total 0.0
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  return [list $worst [llength $ends] $total]
}

proc report_state {label} {
  lassign [path_state max] setup setup_ends total
  lassign [path_state min] hold hold_ends
  utl::info FLW 980 [format "%s: setup %.2f ps on %d endpoints (%.2f ns in all), hold %.2f ps on %d endpoints" \
    $label [expr {[sta::time_ui_sta $setup] * 1e12}] $setup_ends [expr {[sta::time_ui_sta $total] * 1e9}] \
    [expr {[sta::time_ui_sta $hold] * 1e12}] $hold_ends]
  return $hold
}

# the parasitics of a net stay sign-off's through a swap (checked on the first swap's output net)
set ::checked_net ""
proc net_load {net_name} {
  sta::with_output_to_variable text [list report_net -digits 6 $net_name]
  return $text
}

set ::faster_banned [dict create]
set ::slower_banned [dict create]
set ::swaps_made 0
set hold_start [report_state "sign-off's extraction"]

for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  lassign [path_drivers max] ends drivers
  if { $ends == 0 } { break }
  set tried [faster_candidates $drivers]
  foreach entry $tried {
    lassign $entry inst_name pin_name current
    set faster [next_vt $current 1]
    if { $::checked_net eq "" } {
      set ::checked_net [[[$block findITerm $pin_name] getNet] getName]
      set load_before [net_load $::checked_net]
    }
    swap $inst_name $faster
  }
  if { $::checked_net ne "" && [info exists load_before] } {
    set load_after [net_load $::checked_net]
    utl::info FLW 981 "parasitics of $::checked_net before and after its driver's swap:\n$load_before\n$load_after"
    unset load_before
  }
  set undone [undo_for_hold $tried]
  utl::info FLW 982 "setup pass $pass: $ends failing endpoints, [llength $tried] cells one step faster, $undone undone for hold"
  report_state "after setup pass $pass"
  if { [env_or REPAIR_VT_DEBUG 0] } {
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
  }
  if { [llength $tried] == $undone } { break }
}

# Slew: each pass swaps the driver of each net with a load pin over the limit one step faster (a stronger output
# stage), where hold at its output pin stays as it was; nets of the clock tree are left to the tree.
set slew_passes [env_or REPAIR_VT_SLEW_PASSES 3]
set ::slew_limit [sta::time_sta_ui [expr {[env_or REPAIR_VT_SLEW_LIMIT 320] * 1e-12}]]
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  lassign [slew_drivers] pins drivers
  set tried [faster_candidates $drivers]
  foreach entry $tried {
    lassign $entry inst_name pin_name current
    swap $inst_name [next_vt $current 1]
  }
  set undone [undo_for_hold $tried]
  utl::info FLW 985 "slew pass $pass: $pins load pins over the limit, [llength $tried] driving cells one step faster, $undone undone for hold"
  if { [llength $tried] == $undone } { break }
}
lassign [slew_drivers] pins drivers
utl::info FLW 986 "$pins load pins over the slew limit after the slew passes"

for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  lassign [path_drivers min] ends drivers
  if { $ends == 0 } { break }
  set tried {}
  dict for {inst_name pin_name} $drivers {
    if { [dict exists $::slower_banned $inst_name] } { continue }
    if { [pin_slack $pin_name max] < $setup_keep } { continue }
    set inst [$block findInst $inst_name]
    set current [[$inst getMaster] getName]
    set slower [next_vt $current -1]
    if { $slower eq "" } { continue }
    lappend tried [list $inst_name $pin_name $current]
  }
  set with_slew {}
  foreach entry $tried {
    lassign $entry inst_name pin_name current
    lappend with_slew [list {*}$entry [load_slew $pin_name]]
    swap $inst_name [next_vt $current -1]
  }
  set tried $with_slew
  set undone 0
  foreach entry $tried {
    lassign $entry inst_name pin_name current slew_before
    set slew_after [load_slew $pin_name]
    if { [pin_slack $pin_name max] < $setup_keep || ($slew_after > $::slew_limit && $slew_after > $slew_before) } {
      swap $inst_name $current
      dict set ::slower_banned $inst_name 1
      incr undone
    } else {
      dict set ::faster_banned $inst_name 1
    }
  }
  utl::info FLW 983 "hold pass $pass: $ends failing endpoints, [llength $tried] cells one step slower, $undone undone for setup"
  report_state "after hold pass $pass"
  if { [llength $tried] == $undone } { break }
}

set hold_end [report_state "after the swaps"]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 4
set after [connections]
set changed 0
dict for {name record} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $record } {
    incr changed
    if { $changed <= 10 } {
      utl::warn FLW 951 "changed beyond a Vt swap: $name $record"
    }
  }
}
if { $changed || [dict size $before] != [dict size $after] } {
  utl::error FLW 952 "$changed cells changed beyond a Vt swap"
}
if { $hold_end < $hold_start } {
  utl::error FLW 956 "hold got worse with the swaps"
}
set stream [open $::env(RESULTS_DIR)/5_4_vt_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $::masters_before $name] && [dict get $::masters_before $name] ne $master } {
    puts $stream "$name $master"
    incr swapped
  }
}
close $stream
utl::info FLW 953 "$swapped Vt swaps written to 5_4_vt_swaps.txt"
