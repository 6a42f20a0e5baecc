read_db $::env(DESIGN_FILE)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(MODE_SDC)

set gates [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L"]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
puts "clock-gate enables: [llength $enables]"
report_checks -path_delay max -to $enables -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -to $enables -format full
