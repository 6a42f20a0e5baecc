source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc

set block [ord::get_db_block]
set eco_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $eco_dir]
cd $project_root

# Parasitics are estimated from placement. This OpenROAD cannot mix the base layout's extracted parasitics with
# estimates: after read_spef, a net estimated again kept its extracted values, and the repair stopped with EST-0104
# (inconsistent parasitics state), as it did with global-route estimates of the moved nets alone. Sign-off extracts
# the result afresh.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc eco/func.sdc
set_propagated_clock [all_clocks]

# the eco variant's flow SDC leaves scan_en free, as the base's does
unset_case_analysis [get_ports scan_en]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
set_case_analysis 0 [get_ports scan_en]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# interface groups
set context_in [get_ports {ctx_fill_valid ctx_fill_data[*] ctx_req_ready ctx_wb_ready}]
set context_out [get_ports {ctx_req_valid ctx_req_data[*] ctx_wb_valid ctx_wb_data[*] ctx_fill_ready}]
set issue_in [get_ports iss_ready]
set issue_out [get_ports {iss_valid iss_data[*] iss_last iss_way[*]}]

proc worst_slack {direction ports side corner} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc report_interfaces {stage} {
  global context_in context_out issue_in issue_out
  set stream [open $::env(REPORTS_DIR)/eco_interfaces.rpt a]
  foreach {label direction ports} [list "context inputs" from $context_in "context outputs" to $context_out \
                                     "iss_ready" from $issue_in "issue outputs" to $issue_out] {
    set line [format "%-16s %-16s" $stage $label]
    foreach corner {slow fast} {
      append line [format "  %s setup %8s hold %8s" $corner [worst_slack $direction $ports max $corner] \
        [worst_slack $direction $ports min $corner]]
    }
    puts $stream $line
    utl::info FLW 971 $line
  }
  close $stream
}

file delete $::env(REPORTS_DIR)/eco_interfaces.rpt
report_interfaces "base pins"

# connections and places before the ECO, to find what changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "[$bterm getName]/[$box xMin]/[$box yMin]"
      }
    }
  }
  return [lsort $pins]
}

proc physical_only {inst} {
  regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set clock_nets [sta::find_all_clk_nets]
set clock_before [dict create]
foreach net $clock_nets {
  dict set clock_before [$net getName] [net_signature $net]
}

# pins
source eco/pins.tcl

# The wires to the old south pins go. The global router leaves nets that have wires alone, so with the flow's settings
# it gives guides to the moved nets only.
foreach name $context_pins {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# every net estimated again, the moved ones to their new pins
estimate_parasitics -placement
report_interfaces "north pins"

# The repair may touch only the paths between the interface ports and their registers: every other cell and net is
# dont_touch. Registers, clock gates, macros and clock nets stay as they are even on those paths.
set free_cells [dict create]
set free_nets [dict create]
foreach name [concat $context_pins [ports iss_*]] {
  dict set free_nets [[$block findBTerm $name] getNet] 1
}
foreach pin [concat [get_fanout -from [concat $context_in $issue_in] -flat] [get_fanin -to [concat $context_out $issue_out] -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set free_nets [sta::sta_to_db_net [$pin net]] 1
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {^(DFF|SDF|ICG|fake)} [[$inst getMaster] getName]]} {
    dict set free_cells $inst 1
  }
}
foreach net $clock_nets {
  dict unset free_nets $net
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $free_cells $inst]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $free_nets $net]}]
}
utl::info FLW 972 "repair limited to [dict size $free_cells] cells and [dict size $free_nets] nets on the interface paths"

# From here on only the interface paths are timed, so that the repair spends nothing on paths between registers,
# which it may not change anyway. The exceptions are never removed: unset_path_exceptions over every register pair
# took this session past 29 GB on r15's tree database. Detailed routing therefore runs in a session of its own
# (eco/eco_route.tcl). Buffers and sizing only: no pin swap, cloning or buffer removal (r12x's repair crashed in
# buffer removal).
set registers [all_registers]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_false_path -from $registers -to $registers
set_false_path -from $registers -to $clock_gates
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
if {[catch {repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_iterations 2000 -verbose} message]} {
  utl::warn FLW 978 "setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -max_iterations 2000 -verbose} message]} {
  utl::warn FLW 979 "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Unchanged cells are locked while the new and resized ones are legalized. A buffer that the repair put over a macro
# may be up to 42 um from the nearest row, beyond the placer's default reach of 100 rows (27 um).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {50 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets lose their wires and are routed again; the rest keep theirs
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
report_interfaces "repaired"

# frozen parts
set added 0
set resized 0
set moved 0
set cells_now 0
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    continue
  }
  incr cells_now
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - $cells_now}]
set changed_clock_nets 0
foreach net $clock_nets {
  if {[dict get $clock_before [$net getName]] ne [net_signature $net]} {
    incr changed_clock_nets
  }
}
set share [expr {100.0 * ($added + $moved) / [dict size $cells_before]}]
set stream [open $::env(REPORTS_DIR)/eco_cells.rpt w]
foreach {key value} [list base_cells [dict size $cells_before] cells_added $added cells_removed $removed \
                       cells_resized $resized cells_moved $moved added_and_moved_pct [format %.3f $share] \
                       nets_rerouted $rerouted clock_nets_changed $changed_clock_nets] {
  puts $stream "$key $value"
  utl::info FLW 973 "$key $value"
}
close $stream
if {$removed || $changed_clock_nets} {
  utl::error FLW 974 "$removed cells removed, $changed_clock_nets clock nets changed"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
