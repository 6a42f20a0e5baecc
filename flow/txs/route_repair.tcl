# Timing repair on the routed database, judged with extracted parasitics (a % in REPAIR_SPEF stands for the corner; the
# kit has one set of extraction rules, so one file may serve both). Writes 5_route.odb and its SDC into the repair
# variant, whose finish stage then gives 6_final and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_FROM)/5_route.odb $::env(REPAIR_FROM)/5_route.sdc

# setup is repaired in functional mode, where scan_en is held low: the flow's SDC leaves it free and so times the
# scan-enable tree at the functional clock, which no sign-off mode does (shift mode runs at 10 ns)
set ::clock_tree_built 1
set project_root [file dirname [file dirname $::env(TXS_SDC)]]
cd $project_root
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# SDF* is barred to keep scan flops out of synthesis, which also left every flop at x1 (r9c: 130 ps from clock to
# output into fanout 6 on the worst path); the stronger scan flops have the same pins and function
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# extracted parasitics for each corner
foreach corner {slow fast} {
  set spef [string map [list % $corner] $::env(REPAIR_SPEF)]
  if { ![file exists $spef] } {
    utl::error FLW 941 "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# connections before the repair, to find the nets whose pins change or move
set block [ord::get_db_block]
# With REPAIR_REROUTE = changed, a cell swapped to another Vt keeps its pins and its wires: the kit's three libraries
# differ only in the Vt layers of each cell's obstructions, so such a swap changes no net's signature (r14-changed:
# 1,952 changed nets against 6,269). With REPAIR_REROUTE = all the signature keeps the Vt, as in r14.
set ::strip_vt [expr {[info exists ::env(REPAIR_REROUTE)] && $::env(REPAIR_REROUTE) eq "changed"}]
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

# The resizer estimates changed nets from the incremental global router: without it, it crashed in the router's
# callback on the first resized cell (r11c). A full global route first gives every net its guides again.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
# the flow's own arguments, so that the guides are those under which its detailed routing converged
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
} else {
  global_route -congestion_iterations 30 -allow_congestion
}
global_route -start_incremental

# Clock leaf buffers far from their registers: on r12b, 33 register clock pins stood over the 60 ps limit at TT
# (66 to 100 ps at SS), on eight leaf nets whose BUFx12 lay 9 to 46 um from its registers' centre. Each leaf
# buffer whose registers see more than REPAIR_CLOCK_SLEW_PS at the slow corner (50 ps was tried, against 60 at TT) is moved
# to their centre and legalized there with the repair's cells.
# Run so on r12b (50 ps, 61 buffers moved 5 to 60 um), the buffers above them then drove up to 72 fF of new wire,
# and a moved leaf's delay rose to 242 ps: sign-off read hold -194.7 ps at FF and setup -408.9 ps at SS, which the
# repair's timer, holding those nets' old extracted parasitics, had not seen. So the move is made only when
# REPAIR_CLOCK_SLEW_PS is given.
set clock_slew_limit [expr {[env_var_exists_and_non_empty REPAIR_CLOCK_SLEW_PS] ? $::env(REPAIR_CLOCK_SLEW_PS) : "none"}]
set slow_leaf_nets [dict create]
set clock_sinks {}
if { $clock_slew_limit ne "none" } {
  set clock_sinks [$block getInsts]
}
foreach inst $clock_sinks {
  if { ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] } { continue }
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
  set slew [get_property [sta::find_pin "[$inst getName]/CLK"] slew_max]
  set net [$iterm getNet]
  if { $slew > $clock_slew_limit && (![dict exists $slow_leaf_nets [$net getName]] ||
                                      $slew > [dict get $slow_leaf_nets [$net getName]]) } {
    dict set slow_leaf_nets [$net getName] $slew
  }
}
set moved_clock_buffers [dict create]
dict for {name slew} $slow_leaf_nets {
  set net [$block findNet $name]
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $xs] } {
    utl::info FLW 950 [format "clock net %s: %.1f ps at its registers, driver not a buffer, left" $name $slew]
    continue
  }
  set box [$driver getBBox]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [expr {(abs($cx - ([$box xMin] + [$box xMax]) / 2) + abs($cy - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
  if { $distance < 5.0 } {
    utl::info FLW 951 [format "clock net %s: %.1f ps at its registers, buffer %.1f um from their centre, left" $name $slew $distance]
    continue
  }
  $driver setLocation [expr {$cx - [[$driver getMaster] getWidth] / 2}] [expr {$cy - [[$driver getMaster] getHeight] / 2}]
  $driver setPlacementStatus PLACED
  dict set moved_clock_buffers [$driver getName] [list $cx $cy]
  utl::info FLW 952 [format "clock net %s: %.1f ps at its registers, buffer %s moved %.1f um to their centre" \
    $name $slew [$driver getName] $distance]
}
utl::info FLW 953 "[dict size $slow_leaf_nets] clock nets over $clock_slew_limit ps, [dict size $moved_clock_buffers] leaf buffers moved"

# slew and capacitance first: on r12b's extraction 731 pins at SS stood over the Liberty's 0.32 ns (scan-input pins
# behind long chain links, and scan-enable pins), which the repair after global routing had not seen
if { [catch { repair_design -verbose } message] } {
  utl::warn FLW 948 "design repair stopped: $message"
}

# setup next, then hold with the flow's margin over both modes' paths
# No buffer is removed: on r12x's clean route openroad crashed after 217 moves (-399.0 -> -248.4 ps), with and
# without rebuffering, in the buffer-removal move (UnbufferMove, estimateSlewsAfterBufferRemoval, stitchTrees).
# On r11c's unfinished routing the repair stopped after 60 moves on a net whose global route missed pins
# (RSZ-0074); what it changed stands.
if { [catch { repair_timing -setup -skip_buffer_removal -repair_tns $::env(REPAIR_TNS_PERCENT) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose } message] } {
  utl::warn FLW 945 "setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT) -verbose } message] } {
  utl::warn FLW 942 "hold repair stopped: $message"
}
# only new and resized cells are legalized; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } { continue }
  if { [dict exists $moved_clock_buffers $name] } { continue }
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name centre} $moved_clock_buffers {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 954 [format "%s legalized %.1f um from its registers' centre" $name \
    [expr {(abs([lindex $centre 0] - ([$box xMin] + [$box xMax]) / 2) + abs([lindex $centre 1] - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]]
}

# Wires of every net whose connections or cells changed are routed again; with REPAIR_REROUTE = all (the default),
# every signal and clock wire is destroyed and the whole design routed again on the new guides. On r12b, routing
# only the 5,939 changed nets between the old wires fell by 1 to 3% an iteration and stood at 6,645 violations after
# iteration 10; the flow's own routing of the same placement was clean after 15 iterations. The changed nets' wires
# go before the incremental global route, which reroutes those nets; the rest after it, since with every wire
# destroyed first the incremental route took every net as changed (r12b: no end after 17 minutes on one thread).
set reroute_all [expr {![info exists ::env(REPAIR_REROUTE)] || $::env(REPAIR_REROUTE) eq "all"}]
proc destroy_wires { block changed_only } {
  global before
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]}]
    if { $changed_only != $changed } { continue }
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
global_route -end_incremental
if { $reroute_all } {
  set rerouted [destroy_wires $block 0]
  utl::info FLW 949 "wires of the $rerouted unchanged nets destroyed as well"
}

source [file join [file dirname [info script]] route_retry.tcl]
route_with_retries $::env(LOG_DIR)/5_4_repair.log $::env(REPORTS_DIR)/5_repair_drc.rpt
if { ![design_is_routed] } {
  utl::error FLW 944 "nets left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# slack after the repair comes from the finish stage's extraction and from sign-off
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(REPAIR_FROM)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
