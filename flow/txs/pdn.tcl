add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# extent of the two-port macro rows
set row_lx 1e9
set row_ux 0
set row_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set row_lx [expr {min($row_lx, [$box xMin] / double($dbu))}]
  set row_ux [expr {max($row_ux, [$box xMax] / double($dbu))}]
  set row_height [expr {max($row_height, [$box getDY] / double($dbu))}]
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 4.0

# top straps on a 25 um pitch, VDD centred on the bump columns and rows
set strap_pitch 25.0
set strap_offset 12.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary

# the two-port rows draw about twice the average current: halve the top strap pitch over them
set first [expr {ceil(($row_lx - $core_lx - $strap_offset - $strap_pitch / 2) / $strap_pitch)}]
set last [expr {floor(($row_ux - $core_lx - $strap_offset - $strap_pitch / 2) / $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 2 + $first * $strap_pitch}] -number_of_straps [expr {int($last - $first) + 1}] -starts_with POWER -extend_to_boundary
set south_count [expr {int(ceil($row_height / $strap_pitch))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 2}] -number_of_straps $south_count -starts_with POWER -extend_to_boundary
set north_first [expr {floor(($core_uy - $core_ly - $row_height - $strap_offset - $strap_pitch / 2) / $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 2 + $north_first * $strap_pitch}] -number_of_straps $south_count \
  -starts_with POWER -extend_to_boundary

# the deck wants 45 nm between V6 cuts and wider spacing of V8 cuts than pdngen's default arrays
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# macros: M5 straps over each macro join its M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
