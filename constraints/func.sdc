# units: ps and fF

# functional mode holds the scan enable low; every clock gate then follows its functional enable
set_case_analysis 0 [get_ports scan_en]

source constraints/flow.sdc
