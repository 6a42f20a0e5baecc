# One corner of one mode from the final database and sign-off's extracted parasitics: the constraint, annotation and
# coverage reports read before any repair, then the worst setup and hold paths and the delay calculation of the last
# stage of the worst setup path.
set out $::env(REPORT_DIR)
file mkdir $out

read_db $::env(DESIGN_FILE)
foreach lib $::env(LIBERTY) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# constraints, coverage and parasitics
check_setup -verbose > $out/check_setup.txt
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
report_check_types -max_delay -min_delay -clock_gating_setup -clock_gating_hold -max_slew -max_capacitance \
  -max_fanout -violators > $out/check_types.txt
report_parasitic_annotation -report_unannotated > $out/parasitics.txt

# worst paths
report_worst_slack -max > $out/summary.txt
report_worst_slack -min >> $out/summary.txt
report_tns >> $out/summary.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set pins [lmap point [get_property $worst points] {get_property $point pin}]
if {[llength $pins] >= 3} {
  report_dcalc -from [lindex $pins end-2] -to [lindex $pins end-1] -max > $out/dcalc_worst_setup.txt
}

# scan-enable network, timed in shift mode only: the worst path each way, and every SE pin's arrival
if {[string match *shift.sdc $::env(MODE_SDC)]} {
  report_checks -from [get_ports scan_en] -path_delay max -digits 1 > $out/scan_en_setup.txt
  report_checks -from [get_ports scan_en] -path_delay min -digits 1 > $out/scan_en_hold.txt
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 40000 -endpoint_path_count 1 -format end \
    > $out/scan_en_pins_max.txt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 40000 -endpoint_path_count 1 -format end \
    > $out/scan_en_pins_min.txt
}
