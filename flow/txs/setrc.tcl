source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's estimates are raised to what sign-off extracts. On r15, sign-off's extraction at SS put 8.8% more wire
# capacitance on the signal nets than the estimate from the same database's global routes (5.3% more on the clock
# nets), and its worst path read 66 ps slower (-234.0 against -167.6 ps); on r17's tree, the estimate from global
# routes put 9.6% more capacitance on the signal nets than placement's, and the tree stage's -16.9 ps read -180.3 ps.
# The platform's signal layers are read from its file and set again with 9% more capacitance, and the placement
# estimate of signal wire with 19% more (1.096 times 1.088). The clock wire below takes M5's raised figures.
set txs_layer_cap_scale 1.09
set txs_signal_wire_cap_scale 1.19
set txs_platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set txs_scaled 0
foreach line [split [read $txs_platform_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $txs_layer_cap_scale}]
    incr txs_scaled
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set_wire_rc -signal -resistance $r -capacitance [expr {$c * $txs_signal_wire_cap_scale}]
    incr txs_scaled
  }
}
close $txs_platform_rc
if {$txs_scaled != 7} {
  error "setrc.tcl: expected six signal layers and the signal wire in the platform's setRC.tcl, found $txs_scaled"
}

# the platform's clock wire is 51 ohm/um; the tree runs on M5 and above
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid; the platform leaves them without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
