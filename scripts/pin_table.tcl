read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] <= [$die xMin]} {
    lappend rows [list west $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    lappend rows [list east $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
  } elseif {[$box yMax] >= [$die yMax]} {
    lappend rows [list north $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    lappend rows [list south $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
  } else {
    utl::error FLW 980 "port [$bterm getName] is not on an edge"
  }
}

set stream [open $::env(OUTPUT) w]
puts $stream "# pins of the $::env(REVISION) revision, read from its layout database by scripts/pin_table.tcl (make pin-table);"
puts $stream "# order counts along each edge from its west or south end, and x and y are the pin centre in um"
puts $stream [format "%-6s %5s  %-18s %-5s %9s %9s" edge order port layer x y]
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $stream [format "%-6s %5d  %-18s %-5s %9.3f %9.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $stream
