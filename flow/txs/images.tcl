read_db $::env(RESULTS_DIR)/3_place.odb
set out $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area by region of the floorplan
set hot_west 1e9
set hot_south 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set hot_west [expr {min($hot_west, [$box xMin])}]
  set hot_south [expr {min($hot_south, [$box yMin])}]
  set hot_east [$box xMax]
}
proc region_of {x y} {
  global hot_west hot_east hot_south
  if {$x >= $hot_east} { return "east column" }
  if {$x < $hot_west} { return "west of the hot-state row" }
  if {$y >= $hot_south} { return "hot-state channels" }
  return "under the hot-state row"
}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr areas $region [expr {[$master getWidth] * [$master getHeight]}]
}
set summary [open $out/3_place_regions.txt w]
puts $summary [format "%-28s %s" region "cell area (um2)"]
dict for {region area} $areas {
  puts $summary [format "%-28s %.0f" $region [expr {$area / double($dbu) / $dbu}]]
}
close $summary

# boxes for the pictures: die, macros and cells by kind
set boxes [open $out/3_place_boxes.tsv w]
proc write_box {channel kind box} {
  global dbu
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match ICG* $name]} {
    set kind register
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  write_box $boxes $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    write_box $boxes pin [$bpin getBBox]
  }
}
close $boxes

# density and estimated congestion maps
gui::dump_heatmap Placement $out/3_place_density.csv
gui::dump_heatmap RUDY $out/3_place_congestion.csv
