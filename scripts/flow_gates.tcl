# gates of the CI flow on the placed database: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies; run from the repository root
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$results/3_place.odb"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/flow.sdc"}]
set failures {}

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $odb_file
source $platform/setRC.tcl

# constraints: every name must match, every endpoint must be constrained
tee -variable sdc_messages "read_sdc $sdc_file"
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
if {$unmatched} {
  lappend failures "$unmatched names in $sdc_file match nothing"
}
set setup_log [file rootname $::env(GATES_LOG)]_check_setup.log
check_setup -verbose -unconstrained_endpoints > $setup_log
if {[file size $setup_log]} {
  lappend failures "check_setup reports problems (see $setup_log)"
}

# macros: placed and fixed inside the core, on the manufacturing grid, clear of one another
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, expected 12"
}
set placement_log [file rootname $::env(GATES_LOG)]_check_placement.log
if {[catch {check_placement -verbose -report_file_name $placement_log} message]} {
  lappend failures "check_placement: $message"
}

# supplies: every supply pin on a net, and each net a connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flow gates passed: $odb_file"
