# Timing repair on the routed database, judged with sign-off's extracted parasitics (a % in REPAIR_SPEF stands for
# the corner, SS or FF). Only the nets that the repair changes are routed again; every other wire, the clock nets
# among them, stays as routed. Writes 5_4_repair_placed.odb and its SDC into the repair variant; flow/txs/repair_route.tcl
# routes it to 5_route.odb, and the variant's finish stage then gives 6_final and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extraction.tcl]
load_routed_for_repair

# SDF* is barred to keep scan flops out of synthesis, which also left every flop at x1 (r9c: 130 ps from clock to
# output into fanout 6 on the worst path); the stronger scan flops have the same pins and function
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# clock nets and their drivers are left as built: in r14 the rerouted clock nets of two gated branches grew from
# 17.0 to 79.2 fF and from 28.7 to 99.1 fF, behind every worst hold path
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set_dont_touch [sta::find_net [$net getName]]
  incr clock_nets
}
utl::info FLW 955 "$clock_nets clock nets kept as routed"

# REPAIR_STEPS names the repairs to run: design, setup and hold (all three by default), or wires, unhold, sizes,
# slews, clkpins and dpin (below), which make their changes themselves and run without the estimate, judged with
# sign-off's parasitics alone. Whatever the order named, unhold, sizes, slews and clkpins choose their changes before
# dpin inserts a cell, and unhold and clkpins make theirs after it.
set steps [expr {[info exists ::env(REPAIR_STEPS)] && $::env(REPAIR_STEPS) ne "" ? $::env(REPAIR_STEPS) : "design setup hold"}]

# guides for every net, then the incremental router, which gives each net that the repair changes its new estimate
# (r14 repaired with extraction alone: EST-0027, and a BUFx2 sized for 88.8 fF that it did not see)
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
route_and_read_extraction [expr {"design" in $steps || "setup" in $steps || "hold" in $steps}]

# connections before the repair, to find the nets whose pins change or move
# A cell swapped to another Vt keeps its pins and its wires: the kit's three libraries differ only in the Vt layers of
# each cell's obstructions, so such a swap changes no net's signature (r14-changed: 1,952 changed nets against
# 6,269). With REPAIR_REROUTE = all the signature keeps the Vt and every wire is routed again, as in r14.
set reroute_all [expr {[info exists ::env(REPAIR_REROUTE)] && $::env(REPAIR_REROUTE) eq "all"}]
set ::strip_vt [expr {!$reroute_all}]
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $::strip_vt } {
      set master [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/$master/[$inst getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR_HOLD_MARGIN (ns) is the hold margin (the flow's HOLD_SLACK_MARGIN by default): a hold-only repair with no
# margin buffers only the endpoints that miss at sign-off
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] && $::env(REPAIR_HOLD_MARGIN) ne "" ? $::env(REPAIR_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# slew and capacitance first: on r12b's extraction 731 pins at SS stood over the Liberty's 0.32 ns (scan-input pins
# behind long chain links, and scan-enable pins), which the repair after global routing had not seen
if { "design" in $steps && [catch { repair_design -slew_margin $::env(SLEW_MARGIN) -verbose } message] } {
  utl::warn FLW 948 "design repair stopped: $message"
}

# wires: a buffer halfway along each long wire on the worst path to a failing setup endpoint at SS, where the wire
# from the driving pin to the path's load pin takes more than REPAIR_WIRE_DELAY ps. Those wires carry most of the
# delay that the Vt swaps leave (rel2's worst path: a BUFx6f with one load on 34.8 fF), and a buffer splits the
# wire's RC in two. The buffer drives that load alone.
if { "wires" in $steps } {
  set wire_limit [sta::time_sta_ui [expr {([info exists ::env(REPAIR_WIRE_DELAY)] ? $::env(REPAIR_WIRE_DELAY) : 40) * 1e-12}]]
  set wire_cell [expr {[info exists ::env(REPAIR_WIRE_CELL)] ? $::env(REPAIR_WIRE_CELL) : "BUFx6f_ASAP7_75t_SL"}]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set splits [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set driver ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" || $db_pin eq "" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL" } {
        set driver ""
        continue
      }
      set name "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
      if { [get_property $pin direction] eq "output" } {
        set driver [list $name $arrival]
        continue
      }
      if { $driver ne "" && $arrival - [lindex $driver 1] > $wire_limit && ![dict exists $splits $name] } {
        dict set splits $name [list [lindex $driver 0] [expr {$arrival - [lindex $driver 1]}]]
      }
      set driver ""
    }
  }
  # A buffer put beside a macro's corner (in its halo) crashed the resizer's legalizer (SIGFPE in
  # Opendp::pointOffMacro), so each goes at the standard cell nearest the wire's midpoint, which stands in a row.
  set bin [expr {5.0 * $units}]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } { continue }
    lassign [$inst getLocation] x y
    dict lappend cells "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y]
  }
  set inserted 0
  dict for {load_name entry} $splits {
    lassign $entry driver_name delay
    set load_box [[[$block findITerm $load_name] getInst] getBBox]
    set driver_box [[[$block findITerm $driver_name] getInst] getBBox]
    set mid_x [expr {([$load_box xMin] + [$driver_box xMin]) / 2.0}]
    set mid_y [expr {([$load_box yMin] + [$driver_box yMin]) / 2.0}]
    set best ""
    for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
      for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
        for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
          set key "[expr {int($mid_x / $bin) + $i}] [expr {int($mid_y / $bin) + $j}]"
          if { ![dict exists $cells $key] } { continue }
          foreach point [dict get $cells $key] {
            set distance [expr {abs([lindex $point 0] - $mid_x) + abs([lindex $point 1] - $mid_y)}]
            if { $best eq "" || $distance < [lindex $best 2] } { set best [list {*}$point $distance] }
          }
        }
      }
    }
    set x [expr {[lindex $best 0] / $units}]
    set y [expr {[lindex $best 1] / $units}]
    set buffer_name "wire_split_[incr inserted]"
    insert_buffer -buffer_cell $wire_cell -load_pins [list [sta::find_pin $load_name]] -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    utl::info FLW 996 [format "%s between %s and %s (wire %.1f ps)" $buffer_name $driver_name $load_name \
      [expr {[sta::time_ui_sta $delay] * 1e12}]]
  }
  utl::info FLW 997 "wires: $inserted long wires on failing paths split by a buffer"
  report_worst_slack -max
}

# Endpoints count as failing under a guard: REPAIR_SETUP_GUARD ps of setup and REPAIR_HOLD_GUARD ps of hold, since
# the changed nets' new wires move slacks by a few ps (vtf: a size kept with hold met by sign-off's parasitics left a
# register 0.8 ps short of hold once routed). The state is the worst slack, the endpoints under the guard and the
# total of their slacks less the guard, for setup and then hold.
set ::setup_guard [sta::time_sta_ui [expr {([info exists ::env(REPAIR_SETUP_GUARD)] && $::env(REPAIR_SETUP_GUARD) ne "" ? $::env(REPAIR_SETUP_GUARD) : 5) * 1e-12}]]
set ::hold_guard [sta::time_sta_ui [expr {([info exists ::env(REPAIR_HOLD_GUARD)] && $::env(REPAIR_HOLD_GUARD) ne "" ? $::env(REPAIR_HOLD_GUARD) : 3) * 1e-12}]]
# sizes: cells on the worst path to each failing setup endpoint at SS go one drive strength up (the same cell and Vt,
# such as OR3x2 to OR3x4), one at a time, judged like the Vt-swap repair's clock passes with sign-off's parasitics
# kept: a size stays only where the failing setup total improves, the worst setup slack is not worse, and hold gets no
# new failing endpoint nor a worse total. A resized cell keeps its pins and nets, so its wires' parasitics stand until
# it is legalized and its nets are routed again. Paths through a hold cell that the unhold step takes out are left to
# it. rel4's second family of misses (-14.6 ps into u_scan.g_entry[11]) was all SLVT, with weak drivers on long
# wires (an OR3x2 of 153 ps behind a 34.8 fF wire, an OR2x2 of 146 ps on 25.3 fF).
proc size_state {} {
  set state {}
  foreach delay {max min} guard [list $::setup_guard $::hold_guard] {
    set worst 0.0
    set total 0.0
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $guard]
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      set total [expr {$total + $slack - $guard}]
      set worst [expr {min($worst, $slack)}]
    }
    lappend state $worst [llength $ends] $total
  }
  return $state
}
# the drive strengths of each cell and Vt, for the sizes and slews steps
if { "sizes" in $steps || "slews" in $steps } {
  # the drive strengths of each cell and Vt that the flow may use (the flow's DONT_USE_CELLS, less the stronger
  # scan flops freed above)
  set drives [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> stem drive fast vt] } { continue }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] && ![regexp {^SDFHx[234]_} $name] } { set barred 1 }
      }
      if { $barred } { continue }
      dict lappend drives "$stem $vt" [list $drive [$master getWidth] $name]
    }
  }
  proc stronger { drives name } {
    if { ![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> stem drive fast vt] } { return "" }
    if { ![dict exists $drives "$stem $vt"] } { return "" }
    set best ""
    foreach entry [dict get $drives "$stem $vt"] {
      lassign $entry other width other_name
      if { $other <= $drive } { continue }
      if { $best eq "" || $other < [lindex $best 0] || ($other == [lindex $best 0] && $width < [lindex $best 1]) } {
        set best $entry
      }
    }
    return [lindex $best 2]
  }
}
# a size is kept only where the failing setup total improves (or, for a slew, stays), the worst setup slack is not
# worse, and hold gets no new failing endpoint nor a worse total
proc size_gains { state new_state require_gain } {
  set epsilon [sta::time_sta_ui 1e-13]
  lassign $state setup_worst setup_ends setup_total hold_worst hold_ends hold_total
  lassign $new_state new_setup_worst new_setup_ends new_setup_total new_hold_worst new_hold_ends new_hold_total
  if { $require_gain && $new_setup_total <= $setup_total + $epsilon } { return 0 }
  if { !$require_gain && ($new_setup_total < $setup_total - $epsilon || $new_setup_ends > $setup_ends) } { return 0 }
  return [expr {$new_setup_worst >= $setup_worst - $epsilon && $new_hold_total >= $hold_total - $epsilon
                && $new_hold_worst >= min($hold_worst, $::hold_guard) - $epsilon && $new_hold_ends <= $hold_ends}]
}
# unhold: a hold buffer of the flow (named hold<N> by repair_timing) that stands on the worst path to a failing setup
# endpoint at SS, in front of a net that it shares, goes, and each endpoint behind it whose hold would then miss gets a
# delay cell of the same kind at its data pin instead. rel4's worst setup path (-20.3 ps into a tag macro's address)
# ran through hold32951 (HB4xp67, 124 ps at SS) in front of a BUFx6f with seven loads, of which one register's path
# needed the delay at FF (5.9 ps of hold slack, the next 63 ps). Endpoints count where hold slack through the cell's
# output, at either corner, is under the cell's delay there plus REPAIR_UNHOLD_MARGIN ps. A cell stays where any such
# endpoint is not a register data pin, or has under REPAIR_DPIN_SETUP ps of setup slack beyond the new cell's delay
# at SS. Everything is chosen before any change, while every net still has sign-off's parasitics; the changes are
# made after the dpin step.
set unhold_plan {}
set considered {}
set resized 0
# unhold and sizes take turns, up to REPAIR_TURNS times: once sizes has mended a path, an endpoint's next path can run
# through another hold cell (rel4's vt: hold32344, 105.6 ps, into the tag macro's address pin, seen only after the
# first sizes), and once a hold cell is out, other paths need sizes
set turns [expr {[info exists ::env(REPAIR_TURNS)] ? $::env(REPAIR_TURNS) : 3}]
for {set turn 1} {$turn <= $turns} {incr turn} {
  set planned [llength $unhold_plan]
  set resized_before $resized
  if { "unhold" in $steps } {
    set unhold_margin [sta::time_sta_ui [expr {([info exists ::env(REPAIR_UNHOLD_MARGIN)] ? $::env(REPAIR_UNHOLD_MARGIN) : 5) * 1e-12}]]
    set unhold_setup [sta::time_sta_ui [expr {([info exists ::env(REPAIR_DPIN_SETUP)] ? $::env(REPAIR_DPIN_SETUP) : 60) * 1e-12}]]
    # the delay of a cell between its input and output on one corner's worst path through it
    proc cell_delay { cell_name delay corner } {
      set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $cell_name/Y] \
                              -group_path_count 1] 0]
      if { $path_end eq "" } { return "" }
      set arrivals [dict create]
      foreach point [get_property $path_end points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if { ![dict exists $arrivals $cell_name/A] || ![dict exists $arrivals $cell_name/Y] } { return "" }
      return [expr {[dict get $arrivals $cell_name/Y] - [dict get $arrivals $cell_name/A]}]
    }
    # in rounds: once a cell's paths are taken out, an endpoint's next path can run through another hold cell (rel4's
    # vt: hold32344, 105.6 ps, behind hold32951 into the same macro pin)
    set unhold_rounds [expr {[info exists ::env(REPAIR_UNHOLD_ROUNDS)] ? $::env(REPAIR_UNHOLD_ROUNDS) : 4}]
    for {set round 1} {$round <= $unhold_rounds} {incr round} {
      set hold_cells {}
      foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $::setup_guard] {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if { [get_property $pin direction] ne "output" } { continue }
          set cell_name [get_full_name [get_cells -of_objects $pin]]
          if { [regexp {^hold[0-9]+$} $cell_name] && $cell_name ni $hold_cells && $cell_name ni $considered } {
            lappend hold_cells $cell_name
          }
        }
      }
      if { [llength $hold_cells] == 0 } { break }
      foreach cell_name $hold_cells {
        lappend considered $cell_name
        set master [get_property [get_cells $cell_name] ref_name]
        set setup_delay [cell_delay $cell_name max slow]
        set pins [dict create]
        set keep ""
        foreach corner {slow fast} {
          set delay [cell_delay $cell_name min $corner]
          if { $delay eq "" || $setup_delay eq "" } { set keep "no path through it at $corner"; break }
          # names and slacks first: a slack query below updates timing, after which the path ends are stale (a crash
          # in sta::Path::vertex once a cell had been taken out of timing)
          set ends [lmap path_end [find_timing_paths -path_delay min -corner $corner -through [get_pins $cell_name/Y] \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$delay + $unhold_margin}]] {
                     list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] }]
          foreach end $ends {
            lassign $end pin_name slack
            set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
            if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
              set keep "$pin_name is not a register data pin"; break
            }
            set setup [get_property [sta::find_pin $pin_name] slack_max]
            if { $setup eq "" || $setup < $unhold_setup + $setup_delay } {
              set keep [format "%s has %.2f ps of setup slack" $pin_name [expr {[sta::time_ui_sta $setup] * 1e12}]]; break
            }
            if { ![dict exists $pins $pin_name] || $slack < [dict get $pins $pin_name] } { dict set pins $pin_name $slack }
            utl::info FLW 924 [format "%s (%s, %.2f ps at %s): %s has %.2f ps of hold slack through it" $cell_name $master \
              [expr {[sta::time_ui_sta $delay] * 1e12}] $corner $pin_name [expr {[sta::time_ui_sta $slack] * 1e12}]]
          }
          if { $keep ne "" } { break }
        }
        if { $keep ne "" } {
          utl::warn FLW 925 "$cell_name stays: $keep"
          continue
        }
        lappend unhold_plan [list $cell_name $master [dict keys $pins]]
        # the later steps time the design as it will be: a path through the cell is no longer there (rel4's vt: once
        # hold32951 was out, the same macro pin's next path, from u_ingress.buffer_read, read -18.8 ps at sign-off of
        # vtf, which the sizes step had left alone behind the hold cell's path)
        set_disable_timing [get_cells $cell_name]
        utl::info FLW 926 [format "%s (%s, %.2f ps at SS) to go, with a delay cell at %d data pins" $cell_name $master \
          [expr {[sta::time_ui_sta $setup_delay] * 1e12}] [dict size $pins]]
      }
    }
  }

  if { "sizes" in $steps } {
    set size_passes [expr {[info exists ::env(REPAIR_SIZE_PASSES)] ? $::env(REPAIR_SIZE_PASSES) : 3}]
    set skip_cells [lmap entry $unhold_plan { lindex $entry 0 }]
    set banned [dict create]
    set state [size_state]
    utl::info FLW 935 [format "sizes: setup %.2f ps on %d endpoints, hold %.2f ps on %d" \
      [expr {[sta::time_ui_sta [lindex $state 0]] * 1e12}] [lindex $state 1] \
      [expr {[sta::time_ui_sta [lindex $state 3]] * 1e12}] [lindex $state 4]]
    for {set pass 1} {$pass <= $size_passes} {incr pass} {
      set candidates {}
      foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $::setup_guard -sort_by_slack] {
        set cells {}
        set skip 0
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if { [get_property $pin direction] ne "output" } { continue }
          set db_pin [sta::sta_to_db_pin $pin]
          if { $db_pin eq "NULL" || $db_pin eq "" } { continue }
          set inst [$db_pin getInst]
          if { [$inst getName] in $skip_cells } { set skip 1; break }
          set net [$db_pin getNet]
          if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$inst getMaster] isBlock] } { continue }
          lappend cells [$inst getName]
        }
        if { !$skip } { lappend candidates {*}$cells }
      }
      set tried 0
      set kept 0
      foreach inst_name [lsort -unique $candidates] {
        if { [dict exists $banned $inst_name] } { continue }
        set inst [$block findInst $inst_name]
        set current [[$inst getMaster] getName]
        set next [stronger $drives $current]
        if { $next eq "" } { dict set banned $inst_name 1; continue }
        incr tried
        if { [catch { replace_cell $inst_name $next } done] || !$done } {
          utl::warn FLW 936 "$inst_name can't take $next"
          dict set banned $inst_name 1
          continue
        }
        set new_state [size_state]
        if { [size_gains $state $new_state 1] } {
          set state $new_state
          incr kept
          incr resized
          utl::info FLW 937 [format "sizes %d: %s %s to %s kept, setup %.2f ps on %d, hold %.2f ps on %d" $pass \
            $inst_name $current $next [expr {[sta::time_ui_sta [lindex $state 0]] * 1e12}] [lindex $state 1] \
            [expr {[sta::time_ui_sta [lindex $state 3]] * 1e12}] [lindex $state 4]]
        } else {
          replace_cell $inst_name $current
          dict set banned $inst_name 1
        }
        if { [lindex $state 1] == 0 } { break }
      }
      utl::info FLW 938 "sizes $pass: $tried cells tried one size up, $kept kept"
      if { $kept == 0 || [lindex $state 1] == 0 } { break }
    }
    utl::info FLW 939 "sizes: $resized cells resized"
  }
  if { [llength $unhold_plan] == $planned && $resized == $resized_before } { break }
}

# slews: the driver of each signal net with a pin over its Liberty slew limit (report_check_types) goes one drive
# strength up, one at a time and up to REPAIR_SLEW_PASSES times, kept where the worst slew on that net falls and the
# sizes step's rule holds with no setup gain asked. rel4's vt had 200 pins over at SS: 61 clock-leaf inputs on the
# wide gates' driver nets, which this step leaves alone, and scan-enable, scan-input and data pins behind weak drivers.
proc net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } { continue }
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
if { "slews" in $steps } {
  set slew_passes [expr {[info exists ::env(REPAIR_SLEW_PASSES)] ? $::env(REPAIR_SLEW_PASSES) : 4}]
  set state [size_state]
  set banned [dict create]
  set resized 0
  for {set pass 1} {$pass <= $slew_passes} {incr pass} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers [dict create]
    set pins 0
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } { continue }
      incr pins
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" } { set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]] }
      if { $iterm eq "NULL" } {
        utl::warn FLW 906 "slews: $pin_name is not found in the database"
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock] } {
          dict set drivers [[$driver getInst] getName] $net
        }
      }
    }
    set tried 0
    set kept 0
    dict for {inst_name net} $drivers {
      if { [dict exists $banned $inst_name] } { continue }
      set inst [$block findInst $inst_name]
      set current [[$inst getMaster] getName]
      set next [stronger $drives $current]
      if { $next eq "" } { dict set banned $inst_name 1; continue }
      set slew_before [net_slew $net]
      incr tried
      if { [catch { replace_cell $inst_name $next } done] || !$done } {
        utl::warn FLW 907 "$inst_name can't take $next"
        dict set banned $inst_name 1
        continue
      }
      set slew_after [net_slew $net]
      set new_state [expr {$slew_after < $slew_before ? [size_state] : ""}]
      if { $new_state ne "" && [size_gains $state $new_state 0] } {
        set state $new_state
        incr kept
        incr resized
        utl::info FLW 908 [format "slews %d: %s %s to %s kept, %.1f to %.1f ps on %s" $pass $inst_name $current $next \
          [expr {[sta::time_ui_sta $slew_before] * 1e12}] [expr {[sta::time_ui_sta $slew_after] * 1e12}] [$net getName]]
      } else {
        replace_cell $inst_name $current
        dict set banned $inst_name 1
      }
    }
    utl::info FLW 909 "slews $pass: $pins pins over the limit, $tried drivers tried one size up, $kept kept"
    if { $kept == 0 } { break }
  }
  utl::info FLW 910 [format "slews: %d cells resized; setup %.2f ps on %d endpoints, hold %.2f ps on %d" $resized \
    [expr {[sta::time_ui_sta [lindex $state 0]] * 1e12}] [lindex $state 1] \
    [expr {[sta::time_ui_sta [lindex $state 3]] * 1e12}] [lindex $state 4]]
}

# clkpins: a register clock pin over REPAIR_CLOCK_PIN_SLEW ps at SS moves to the leaf buffer beside its own (a load of
# the same clock net, so behind the same clock gate) that stands nearest to it, where that one is nearer by more than
# REPAIR_CLOCK_PIN_GAIN um. In rel4's vt, clkleaf_1511 at (72, 16) clocked 22 flops within 5 um and two 22 um away,
# at (50, 9) and (50, 15), whose pins read 61.2 ps at TT (60 allowed) while its sibling clkleaf_1510 stands at
# (46, 11). Both leaf nets are routed again; every other clock net keeps its wires.
set clkpin_plan {}
set clkclone_plan [dict create]
if { "clkpins" in $steps || "clkclone" in $steps } {
  set pin_limit [sta::time_sta_ui [expr {([info exists ::env(REPAIR_CLOCK_PIN_SLEW)] ? $::env(REPAIR_CLOCK_PIN_SLEW) : 60) * 1e-12}]]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set pin_gain [expr {([info exists ::env(REPAIR_CLOCK_PIN_GAIN)] ? $::env(REPAIR_CLOCK_PIN_GAIN) : 5) * $units}]
  proc inst_distance { a b } {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { continue }
      set pin_name "[$inst getName]/CLK"
      set pin [sta::find_pin $pin_name]
      if { $pin eq "NULL" || $pin eq "" } { continue }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if { $slew <= $pin_limit } { continue }
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } { set driver [$other getInst] }
      }
      if { $driver eq "" } { continue }
      if { "clkclone" in $steps } {
        dict lappend clkclone_plan [$driver getName] $iterm
        utl::info FLW 906 [format "%s: %.1f ps at SS, behind %s" $pin_name [expr {[sta::time_ui_sta $slew] * 1e12}] \
          [$driver getName]]
        continue
      }
      set feed ""
      foreach other [$driver getITerms] {
        if { [$other isInputSignal] && [$other getNet] ne "NULL" } { set feed [$other getNet] }
      }
      set best ""
      set best_distance [inst_distance $driver $inst]
      set own_distance $best_distance
      if { $feed ne "" } {
        foreach other [$feed getITerms] {
          set sibling [$other getInst]
          if { $sibling eq $driver || ![$other isInputSignal] || [[$sibling getMaster] isBlock] } { continue }
          set out ""
          foreach sibling_iterm [$sibling getITerms] {
            if { [$sibling_iterm isOutputSignal] } { set out [$sibling_iterm getNet] }
          }
          if { $out eq "" || $out eq "NULL" || [$out getSigType] ne "CLOCK" } { continue }
          set distance [inst_distance $sibling $inst]
          if { $distance < $best_distance } { set best [list $sibling $out]; set best_distance $distance }
        }
      }
      if { $best eq "" || $best_distance > $own_distance - $pin_gain } {
        utl::warn FLW 903 [format "%s: %.1f ps at SS, no leaf beside %s nearer by %.0f um" $pin_name \
          [expr {[sta::time_ui_sta $slew] * 1e12}] [$driver getName] [expr {$pin_gain / $units}]]
        continue
      }
      lappend clkpin_plan [list $iterm [lindex $best 1]]
      utl::info FLW 904 [format "%s: %.1f ps at SS, from %s (%.1f um) to %s (%.1f um)" $pin_name \
        [expr {[sta::time_ui_sta $slew] * 1e12}] [$driver getName] [expr {$own_distance / $units}] \
        [[lindex $best 0] getName] [expr {$best_distance / $units}]]
    }
  }
}

# dpin: a delay cell in front of each register data pin with under REPAIR_HOLD_GUARD ps of hold slack at sign-off's
# extraction (vtd and vtf: cells put only at the misses left others 0.8 ps short once routed), in functional mode
# (scan_en held low, so no scan-enable pin is touched), where that pin has more than REPAIR_DPIN_SETUP ps of setup
# slack at SS. The hold misses that the Vt-swap repair leaves are registers whose capture clock comes late through a
# wide gate's driver net, and every cell before them that could take a slower Vt has under 5 ps of setup, so the
# delay goes at the register alone. Each cell is placed at its register, legalized among the cells kept in place,
# and its two nets are routed as the other changed nets are.
if { "dpin" in $steps } {
  set need_setup [sta::time_sta_ui [expr {([info exists ::env(REPAIR_DPIN_SETUP)] ? $::env(REPAIR_DPIN_SETUP) : 60) * 1e-12}]]
  set dpin_cell [expr {[info exists ::env(REPAIR_DPIN_CELL)] ? $::env(REPAIR_DPIN_CELL) : "BUFx2_ASAP7_75t_R"}]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  # pin names first, then their setup slacks, then the netlist changes (path ends go stale once timing is updated)
  set failing [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                                -slack_max $::hold_guard] { get_full_name [get_property $path_end endpoint] }]
  set failing [lmap pin_name $failing { list $pin_name [get_property [sta::find_pin $pin_name] slack_max] \
                                          [get_property [sta::find_pin $pin_name] slack_min] }]
  set inserted 0
  set dpin_pins {}
  set unhold_pins [concat {*}[lmap entry $unhold_plan { lindex $entry 2 }]]
  foreach entry $failing {
    lassign $entry pin_name setup hold
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      utl::warn FLW 991 "hold miss at $pin_name: not a register's data pin, left alone"
      continue
    }
    # a pin that the unhold step gives a hold cell's kind of delay cell (HB4xp67, 37 ps at FF) needs no other
    if { $pin_name in $unhold_pins } {
      utl::info FLW 912 [format "hold at %s (%.2f ps) is left to the unhold step's delay cell" $pin_name \
        [expr {[sta::time_ui_sta $hold] * 1e12}]]
      continue
    }
    if { $setup eq "" || $setup < $need_setup } {
      utl::warn FLW 992 [format "hold miss at %s (%.2f ps): setup slack %.2f ps is too small for a delay cell" \
        $pin_name [expr {[sta::time_ui_sta $hold] * 1e12}] [expr {[sta::time_ui_sta $setup] * 1e12}]]
      continue
    }
    set box [[$iterm getInst] getBBox]
    set buffer_name "hold_dpin_[incr inserted]"
    insert_buffer -buffer_cell $dpin_cell -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    lappend dpin_pins $pin_name
    utl::info FLW 993 [format "%s in front of %s (hold %.2f ps, setup %.2f ps)" $buffer_name $pin_name \
      [expr {[sta::time_ui_sta $hold] * 1e12}] [expr {[sta::time_ui_sta $setup] * 1e12}]]
  }
  utl::info FLW 994 "dpin: [llength $failing] data pins miss hold, $inserted given a delay cell"
}

# the unhold step's changes: the delay cells at the data pins first, then the hold cell goes (a pin that the dpin
# step has given a cell keeps the hold cell, since the two delays would be needed together)
if { ![info exists dpin_pins] } { set dpin_pins {} }
set units [expr {double([$block getDbUnitsPerMicron])}]
set unhold_count 0
foreach entry $unhold_plan {
  lassign $entry cell_name master pins
  set shared [lmap pin_name $pins { expr {$pin_name in $dpin_pins ? $pin_name : [continue]} }]
  if { $shared ne "" } {
    utl::warn FLW 927 "$cell_name stays: [lindex $shared 0] has a delay cell from the dpin step"
    continue
  }
  foreach pin_name $pins {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    set box [[$iterm getInst] getBBox]
    set buffer_name "hold_move_[incr unhold_count]"
    insert_buffer -buffer_cell $master -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    utl::info FLW 928 "$buffer_name ($master) in front of $pin_name, for $cell_name"
  }
  # the resizer's remove_buffers refuses the HB cells (RSZ-0097), so the loads move to the input net by odb
  set inst [$block findInst $cell_name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if { [llength [$out_net getBTerms]] > 0 || [$in_net getSigType] ne "SIGNAL" } {
    utl::error FLW 929 "$cell_name drives a port or sits on a $in_net net"
  }
  set moved 0
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] eq $inst } { continue }
    $iterm disconnect
    $iterm connect $in_net
    incr moved
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  utl::info FLW 933 "$cell_name removed, its $moved loads moved to [$in_net getName]"
}

# the clkpins step's moves
foreach entry $clkpin_plan {
  lassign $entry iterm new_net
  # both leaf nets are dont_touch from the start of the session, which odb enforces; they keep the mark
  set old_net [$iterm getNet]
  $old_net setDoNotTouch 0
  $new_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $old_net setDoNotTouch 1
  $new_net setDoNotTouch 1
}
if { [llength $clkpin_plan] > 0 } {
  utl::info FLW 905 "clkpins: [llength $clkpin_plan] register clock pins moved to a nearer leaf"
}

# clkclone: the clock pins over the limit behind one leaf buffer move to a copy of that buffer, fed by the leaf's own
# input net and placed among them. Unlike a move to a sibling leaf (vtc: u_window.g_refill[0].word[7] clocked 41.7 ps
# later at SS, setup -30.3 ps from it), the copy clocks them earlier: on vtd, with its new net taken as 2 fF, the
# arrival at word[7]/CLK fell from 456.5 to 428.4 ps at SS, setup from it rose from 6.0 to 45.4 ps and hold from it
# at FF fell from 39.1 to 13.6 ps, alike for ten buffers from BUFx2 to BUFx12 in three Vts. The copy stays only where
# the worst setup (SS) and hold (FF) slack of paths from and to the moved registers is no worse than before, or above
# the guard; the leaf's input net, its own net and the copy's net are routed again.
proc clone_slacks { names } {
  set result {}
  foreach name $names {
    set cell [sta::find_instance $name]
    if { $cell eq "NULL" || $cell eq "" } { utl::error FLW 910 "clkclone: no instance $name in the timing graph" }
    foreach {dir delay corner} {from max slow to max slow from min fast to min fast} {
      set ends [find_timing_paths -$dir $cell -path_delay $delay -corner $corner -group_path_count 1]
      lappend result [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
    }
  }
  return $result
}
set clkclone_count 0
dict for {leaf_name iterms} $clkclone_plan {
  set leaf [$block findInst $leaf_name]
  set feed [[$leaf findITerm A] getNet]
  set old_net [[$leaf findITerm Y] getNet]
  set names [lmap iterm $iterms { [$iterm getInst] getName }]
  set slacks_before [clone_slacks $names]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set clone_name "clkclone_[incr clkclone_count]"
  set clone [odb::dbInst_create $block [$leaf getMaster] $clone_name]
  $clone setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block ${clone_name}_net]
  $clone_net setSigType CLOCK
  foreach net [list $feed $old_net] { $net setDoNotTouch 0 }
  [$clone findITerm A] connect $feed
  [$clone findITerm Y] connect $clone_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $clone_net
  }
  set slacks_after [clone_slacks $names]
  set worse {}
  set index 0
  foreach b $slacks_before a $slacks_after {
    set guard [expr {($index % 4) < 2 ? $::setup_guard : $::hold_guard}]
    if { $a < $b && $a < $guard } { lappend worse [lindex $names [expr {$index / 4}]] }
    incr index
  }
  utl::info FLW 907 [format "%s (%s) for %d clock pins behind %s: worst setup from/to and hold from/to %s ps, before %s ps" \
    $clone_name [[$leaf getMaster] getName] [llength $iterms] $leaf_name \
    [join [lmap v $slacks_after { format %.1f [expr {[sta::time_ui_sta $v] * 1e12}] }] /] \
    [join [lmap v $slacks_before { format %.1f [expr {[sta::time_ui_sta $v] * 1e12}] }] /]]
  if { $worse ne "" } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $old_net
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    utl::warn FLW 908 "$clone_name not kept: paths of [lsort -unique $worse] would be worse and under the guard"
  } else {
    $clone_net setDoNotTouch 1
  }
  foreach net [list $feed $old_net] { $net setDoNotTouch 1 }
}
if { [dict size $clkclone_plan] > 0 } {
  utl::info FLW 909 "clkclone: [dict size $clkclone_plan] leaf buffers considered"
}

# setup next, then hold with the flow's margin over both modes' paths
# No buffer is removed: on r12x's clean route openroad crashed after 217 moves (-399.0 -> -248.4 ps), with and
# without rebuffering, in the buffer-removal move (UnbufferMove, estimateSlewsAfterBufferRemoval, stitchTrees).
# On r11c's unfinished routing the repair stopped after 60 moves on a net whose global route missed pins
# (RSZ-0074); what it changed stands.
# REPAIR_SETUP_ARGS adds to the setup repair's options, such as -sequence sizeup to allow no move but stronger cells
set setup_args [expr {[info exists ::env(REPAIR_SETUP_ARGS)] ? $::env(REPAIR_SETUP_ARGS) : ""}]
if { "setup" in $steps && [catch { repair_timing -setup -skip_buffer_removal -repair_tns $::env(REPAIR_TNS_PERCENT) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose {*}$setup_args } message] } {
  utl::warn FLW 945 "setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
if { "hold" in $steps && [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT) -verbose } message] } {
  utl::warn FLW 942 "hold repair stopped: $message"
}
report_worst_slack -max
report_worst_slack -min
# only new and resized cells are legalized; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } { continue }
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# the flow's padding, without which new cells abut flops and can leave a pin with no access point (DRT-1231)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Among locked neighbours the placer cannot always keep the padding: on r18c 125 cells were placed closer than one
# site (DPL-0011, no overlap, no placement failure), and check_placement then stopped the stage (DPL-0033). The check
# is of legality alone; a pin left without access shows in detailed routing.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Wires of every net whose connections or cells changed are routed again; with REPAIR_REROUTE = all, every signal
# and clock wire is destroyed and the whole design routed again on the new guides (r14: 16 nets detoured). On r12b, routing
# only the 5,939 changed nets between the old wires fell by 1 to 3% an iteration and stood at 6,645 violations after
# iteration 10; the flow's own routing of the same placement was clean after 15 iterations. The changed nets' wires
# go before the incremental global route, which reroutes those nets; the rest after it, since with every wire
# destroyed first the incremental route took every net as changed (r12b: no end after 17 minutes on one thread).
proc destroy_wires { block changed_only } {
  global before
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]}]
    if { $changed_only != $changed } { continue }
    # vth's 77 changed nets for one hold buffer were never named, so a clock leaf's 0.90 ns could not be traced
    if { $changed_only && $count < 200 } {
      utl::info FLW 995 "route again: $name ([$net getSigType], [llength [$net getITerms]] pins)"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
set rerouted [destroy_wires $block 1]
utl::info FLW 943 "$rerouted changed nets to route again"
# the guides of the routed database are made allowing congestion (above), so the incremental route must allow it too:
# on r18c it stopped with GRT-0116 after 1,224 changed nets; the detailed router works from the wires it keeps
global_route -end_incremental -allow_congestion
if { $reroute_all } {
  set rerouted [destroy_wires $block 0]
  utl::info FLW 949 "wires of the $rerouted unchanged nets destroyed as well"
}

# detailed routing runs in a session of its own (flow/txs/repair_route.tcl), which the Makefile starts again on a
# retry database when the router stops on a pin without an access point
orfs_write_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
file copy -force $::env(RESULTS_DIR)/$::env(REPAIR_FROM)/5_route.sdc $::env(RESULTS_DIR)/5_4_repair_placed.sdc
