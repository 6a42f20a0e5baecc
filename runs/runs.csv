run,netlist,stage,std_cells,utilization_pct,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,record
place_01,development netlist,detailed placement,23000,47.6,,,,,,,place_01_flow_scripts.rst
place_02,RTL snapshot,detailed placement,93378,56.3,-148.8,-125.9,11.7,0.10,,23309,place_02_first_synthesis.rst
place_ci,RTL snapshot (ci variant),detailed placement,102676,58.4,-2202.5,,,,,,place_02_first_synthesis.rst
place_03,RTL work tree between commits 40fd670 and 1fe63e6,detailed placement,92655,56.0,-205.1,-173.8,10.3,,,23284,place_03_second_synthesis.rst
synth_04,SCAN_DEPTH 48 (work tree at 19:40),synthesis,75822,,,,,,,,synth_04_scan_depth.rst
place_05,commit af0f0b1 (SCAN_DEPTH 48),detailed placement,76407,58,-22.2,-0.53,7.5,0.10,,20278,place_05_scan_depth_48.rst
