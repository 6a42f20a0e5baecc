set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# ports by pattern, bus bits in ascending order
proc ports {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list $index $name]
      }
    }
    if {![llength $group]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend found {*}[lmap entry [lsort -integer -index 0 $group] { lindex $entry 1 }]
  }
  return $found
}

# pins of one group spread evenly over a span of one edge, in the given order
proc spread {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set pitch [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

set centre [expr {$die_height / 2}]
set hot_row_east [expr {$core_ux - 18.0}]
set hot_row_west [expr {$hot_row_east - 94.96}]

# west: ingress at the centre, clock and reset below it, scan inputs further down
spread [ports desc_valid desc_ready desc_data*] west [expr {$centre - 32}] [expr {$centre + 32}]
spread [ports clk rst_n] west [expr {$centre - 36}] [expr {$centre - 33}]
spread [ports scan_en scan_in*] west [expr {$centre - 50}] [expr {$centre - 38}]

# north: release at the west end; the part over the hot-state row stays free
spread [ports rel_valid rel_ready rel_data*] north 4 28

# east: issue and scan outputs
spread [ports iss_valid iss_ready iss_last iss_way* iss_data*] east [expr {$centre - 58}] [expr {$centre + 58}]
spread [ports scan_out*] east [expr {$centre - 64}] [expr {$centre - 59}]

# south: context memory under the hot-state row
spread [ports ctx_req_valid ctx_req_ready ctx_req_data* ctx_fill_valid ctx_fill_ready ctx_fill_data* \
  ctx_wb_valid ctx_wb_ready ctx_wb_data*] south [expr {$hot_row_west + 1}] [expr {$hot_row_east - 1}]
