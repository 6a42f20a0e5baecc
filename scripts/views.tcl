# One hand-off view of one revision, in a session of its own: VIEW is lef, liberty (at the one corner whose Liberty
# files are given) or sdc (of one mode).
set view $::env(VIEW)
set output $::env(OUTPUT)

if {$view ne "lef"} {
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
}
read_db $::env(DESIGN_FILE)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# the mode's SDC with the project's own files inlined, optionally without set_driving_cell
proc inline_sdc {file drop_driver} {
  set lines {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
      lappend lines {*}[inline_sdc $included $drop_driver]
    } elseif {!($drop_driver && [regexp {^set_driving_cell\s} $line])} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

read_spef $::env(SPEF)
set ::clock_tree_built 1

# write_timing_model counts the board's driving cell into every input arc, so the Liberty view is written from the
# mode's SDC without set_driving_cell
if {$view eq "liberty"} {
  set sdc [file rootname $output]_timing_model.sdc
  set stream [open $sdc w]
  puts $stream [join [inline_sdc $::env(MODE_SDC) 1] \n]
  close $stream
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name txs $output
} else {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $output
}
