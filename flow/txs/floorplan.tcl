set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# macros of one row, by master and instance pattern, in index order
proc row_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      regexp {\[(\d+)\][^\[]*$} [regsub {\.u_macro$} $name ""] -> index
      lappend found [list $index [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 901 "expected 4 macros $master $pattern, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }]
}

# facing pairs, MY then R0, pins into the channel; neighbouring pairs back to back
proc place_row {insts x y channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position 0
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    set x [expr {$x + $width + ($position % 2 == 0 ? $channel : 0)}]
    incr position
  }
  return $x
}

proc row_width {insts channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[llength $insts] / 2 * $channel}]
  foreach inst $insts {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  return $width
}

set channel 14.04
set issue_column 18.0
set site_width 0.054

# hot state, north edge, east half, west of the issue column
set hot [row_macros fakeram_256x128 {u_ctx_data.*.u_hot.u_macro}]
set hot_height [expr {[[[lindex $hot 0] getMaster] getHeight] / double($dbu)}]
set hot_x [expr {$core_ux - $issue_column - [row_width $hot $channel]}]
set hot_x [expr {$core_lx + floor(($hot_x - $core_lx) / $site_width) * $site_width}]
place_row $hot $hot_x [expr {$core_uy - $hot_height}] $channel

# tags, north edge, back to back with the hot-state row
set tags [row_macros fakeregfile_128x64 {u_ctx_tags.*.u_tag.u_macro}]
set tag_height [expr {[[[lindex $tags 0] getMaster] getHeight] / double($dbu)}]
set tag_x [expr {$hot_x - [row_width $tags $channel]}]
place_row $tags $tag_x [expr {$core_uy - $tag_height}] $channel

# window, south edge, centred in the west half: bank 0 head and handle, then bank 1
set window {}
foreach bank {0 1} {
  foreach part {head handle} {
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $name eq "u_window.g_bank\[$bank\].u_$part.u_macro"} {
        lappend window $inst
      }
    }
  }
}
if {[llength $window] != 4} {
  utl::error FLW 902 "expected 4 window macros, found [llength $window]"
}
set west_centre [expr {(3 * $core_lx + $core_ux) / 4}]
set window_x [expr {$west_centre - [row_width $window $channel] / 2}]
set window_x [expr {$core_lx + round(($window_x - $core_lx) / $site_width) * $site_width}]
place_row $window $window_x $core_ly $channel

foreach inst [concat $hot $tags $window] {
  $inst setPlacementStatus FIRM
}
