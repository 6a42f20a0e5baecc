# The base placement is made again first, by the flow's own script, so that every other pin lands exactly where the
# base revision has it; the context group then moves from the south edge to the north edge in the same order.
set eco_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $eco_dir]

proc pin_shapes {} {
  set shapes [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set shapes [$bterm getName] $boxes
  }
  return $shapes
}

set shapes_before [pin_shapes]
source [file join $project_root flow txs pins.tcl]

# context memory, north edge over the hot-state row, in the base order
set context_pins [ports ctx_req_valid ctx_req_ready ctx_req_data* ctx_fill_valid ctx_fill_ready ctx_fill_data* \
  ctx_wb_valid ctx_wb_ready ctx_wb_data*]
spread $context_pins north [expr {$hot_row_west + 1}] [expr {$hot_row_east - 1}]

# every other pin unchanged, every context pin on the north edge in M5
set shapes_after [pin_shapes]
set die_top [[$block getDieArea] yMax]
set moved 0
set previous_x -1
foreach name $context_pins {
  set x [lindex [dict get $shapes_after $name] 1]
  if {$x <= $previous_x} {
    utl::error FLW 963 "context pin $name is out of order at x = $x"
  }
  set previous_x $x
}
dict for {name boxes} $shapes_after {
  if {$name in $context_pins} {
    if {[llength $boxes] != 5 || [lindex $boxes 0] ne "M5" || [lindex $boxes 4] != $die_top} {
      utl::error FLW 960 "context pin $name is not on the north edge in M5: $boxes"
    }
    incr moved
  } elseif {$boxes ne [dict get $shapes_before $name]} {
    utl::error FLW 961 "pin $name moved: [dict get $shapes_before $name] -> $boxes"
  }
}
utl::info FLW 962 "$moved context pins on the north edge from x = [format %.3f [expr {$hot_row_west + 1}]] to [format %.3f [expr {$hot_row_east - 1}]] um, [expr {[dict size $shapes_after] - $moved}] pins unchanged"
