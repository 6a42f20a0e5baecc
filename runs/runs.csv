run,netlist,stage,std_cells,utilization_pct,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,record
place_01,development netlist,detailed placement,23000,47.6,,,,,,,place_01_flow_scripts.rst
place_02,RTL snapshot,detailed placement,93378,56.3,-148.8,-125.9,11.7,0.10,,23309,place_02_first_synthesis.rst
place_ci,RTL snapshot (ci variant),detailed placement,102676,58.4,-2202.5,,,,,,place_02_first_synthesis.rst
place_03,RTL work tree between commits 40fd670 and 1fe63e6,detailed placement,92655,56.0,-205.1,-173.8,10.3,,,23284,place_03_second_synthesis.rst
synth_04,SCAN_DEPTH 48 (work tree at 19:40),synthesis,75822,,,,,,,,synth_04_scan_depth.rst
place_05,commit af0f0b1 (SCAN_DEPTH 48),detailed placement,76407,58,-22.2,-0.53,7.5,0.10,,20278,place_05_scan_depth_48.rst
cts_06,commit af0f0b1 (placement of place_05),clock tree trial (no repair),76407,,-199.1,-84.9,-78.1,,,,cts_06_macro_clocks.rst
place_06,commit 63bf608 (RTL af0f0b1; two corners),detailed placement,76407,58,-48.5,-3.63,-0.25,,,20294,cts_07_repair.rst
r6,commit 63bf608 (RTL af0f0b1),clock tree repair (stopped),,,-74.5,-18.4,,,,,cts_07_repair.rst
r7a,commit c3bfc35 (RTL af0f0b1),clock tree hold repair (stopped),,,-64.1,-1.70,-151.1,,,,cts_07_repair.rst
r7b,commit c49fab0 (RTL af0f0b1),clock tree hold repair (stopped),,,-63.4,-1.24,-120.1,,,,cts_07_repair.rst
place_08,branch layout-r8 (RTL af0f0b1; chains by clock gate),detailed placement,76407,,-66.8,-12.73,-0.25,,,,cts_07_repair.rst
r8,branch layout-r8 (RTL af0f0b1),global route (stopped with overflow),,,-105.2,-3.35,-46.6,48825 (iteration 20),,,grt_08_congestion.rst
place_09,commit a083ba8 (head RTL; chains by clock gate),detailed placement,77174,59,-185.5,-33.95,-0.22,,,20491,grt_08_congestion.rst
r9,commit a083ba8 (head RTL),global route (stopped with overflow),80150,58.7,-57.0,-4.63,-40.3,12366 (iteration 5),,20491,grt_08_congestion.rst
r9n,commit 730968c (head RTL; tree without NDR),global route (stopped while iterating),80150,58.7,-57.0,-4.63,-40.3,567 (iteration 5),,20491,grt_08_congestion.rst
r9a,commit 730968c (head RTL; r9n's tree),global route,,,,,,0 (17 iterations),,,grt_09_routing.rst
r9b,commit f9ba0aa (full M6 capacity at global route),global route; detailed route stopped in its second iteration,,,-268.2,-70.1,-59.9,0 (12 iterations),92330 (iteration 0),,grt_09_routing.rst
r9c,commit 8480783 (repair after global routing),detailed route stopped in iteration 4,,,-154.2,-33.2,1.5,0 (12 iterations),40384 (iteration 3),,grt_09_routing.rst
r9d,branch layout-r9d (r9c's tree; repair at global route in functional mode),global route after the first setup repair (ended by a machine restart in hold repair),,,-94.4,-20.9,,0,,,grt_09_routing.rst
r9e,branch layout-r9e (r9c's tree; derating near the platform's),global route (overflow left; ended by a machine restart),,,,,,619 (iteration 20),,,grt_09_routing.rst
r9f,branch layout-r9f (routability-driven placement),detailed placement (ended by a machine restart in the clock tree),,59,-217.4,,,,,,grt_09_routing.rst
r10a,branch layout-r10a (RTL af0f0b1 with its two later changes; padded routability-driven placement),detailed route iteration 3 (stopped by hand at 90% of it: 6582 violations),77174,59,-133.7,-134.9,-60.3,0 (r9c's derating),26604 (iteration 1),20708,drt_10_pin_access.rst
r10b,branch layout-r10b (routability-driven placement at density 0.56),global route,77174,59,-173.7,-100.0,-2.5,0 (r9c's derating),,20677,drt_10_pin_access.rst
r10c,branch layout-r10c (r10b's tree; M2 and M3 derated harder),global route before the repair hook (hook stopped in hold repair),,,-290.5,-271.5,-64.6,0 (15 extra iterations),,,drt_10_pin_access.rst
r10d,branch layout-r10d (r10a's tree; r10c's derating),detailed route iteration 1 (ended by a machine restart at 50% of it),77174,59,-275.5,-212.8,-7.8,0 (r10c's derating),49788 (iteration 0),,drt_10_pin_access.rst
r10e,branch layout-r10e (r10a with detailed routing ended after iteration 1),GDS (sign-off run ended by a machine restart),77174,62,-133.7,-134.9,-60.3,0 (r9c's derating),26604 (iteration 1),21747,drt_10_pin_access.rst
r11a,branch layout-r11a (r11b's tree; hook in functional mode with stronger scan flops; only new and resized cells legalized),global route after the repair hook,77174,,-204.3 (functional mode),-58.3 (functional mode),-59.7,0 (r9c's derating),,,drt_11_full_pass.rst
r11b,commit b6fe7cb (base variant: r10a's placement; detailed routing without a limit),detailed route iteration 13 (stopped: about 19 minutes an iteration on 1.3 cores' worth of work),77174,59,-133.7,-134.9,-60.3,0 (r9c's derating),1564 (iteration 12),20708,drt_11_full_pass.rst
r11c,commit b6fe7cb (variant first: r11b's global route; detailed routing ended after iteration 1),GDS and full sign-off run,77162,62,-223.5 (sign-off SS),-75.4 (sign-off SS),-63.5 (sign-off FF),0 (r9c's derating),25861,21569,drt_11_full_pass.rst
r11d,branch layout-r11d (r11b's placement; tree without -no_insertion_delay),global route after the repair hook,77174,,-184.8,-127.5,-40.3,0 (r9c's derating),,,drt_11_full_pass.rst
r11e,branch layout-r11e (r11b's tree; hook in functional mode with stronger scan flops; base legalization),global route after the repair hook,77174,,-150.6 (functional mode),-36.2 (functional mode),-60.3,0 (r9c's derating),,,drt_11_full_pass.rst
r12x,branch layout-r12x (r11b's tree; global-route adjustments 0.5/0.4/0.2 on M2 to M4),detailed route (clean at iteration 47); final stage; ECO repair (routing stopped),77174,,-328.4 (global route after the hook); -399.0 (finish extraction),-225.6; -468.4,-44.1; -71.0,0 (0.5/0.4/0.2),0,,drt_12_hotspot.rst
r12a,commit 6a3d94c (grid with 12.5 um top straps and M7 every 5.4 um; placer and router at 0.4-0.5/0.3-0.4/0.2),global route (stopped before the hook's repair),77174,,-584.5 (before repair),-637.7 (before repair),-122.4 (before repair),0,,,drt_12_hotspot.rst
r12b,commit 9b7524d (r12a's tree; adjustments 0.35/0.3/0.15 and critical nets first),detailed route (clean at iteration 14); final stage and GDS,77174,,-167.6 (global route after the hook),-46.0,-33.5,0,0,,drt_12_hotspot.rst
r12b-eco,commit 250f98d (ECO stage on r12b's routed database; 14 threads),ECO detailed route (stopped at 6645 violations after iteration 10 of its second pass),77174,,-145.9 (estimated after repair),-26.5 (estimated),+10.0 (estimated),,6645 (router),,drt_12_hotspot.rst
r12b-eco2,commit 40e9e51 (ECO stage on r12b's routed database: design repair; 61 leaf clock buffers moved; every wire routed again; 8 threads),ECO detailed route (clean at iteration 12); final stage; GDS; sign-off,77162,62.9,-408.9 (sign-off SS),-324.0 (sign-off SS),-194.7 (sign-off FF),0,0,13892,eco_13_reroute.rst
r13,commit ad34182 in a clean clone (make signoff FINAL_VARIANT=eco; base at 7 threads reproduced r12b; ECO without clock moves),ECO detailed route (clean); final stage; GDS; stopped in sign-off by the machine's stop,77162,,,,,,0 (router),,eco_13_reroute.rst
r14,commit ad34182 in a clean clone on a new machine (make signoff FINAL_VARIANT=eco; 7 threads; base reproduced r12b; ECO without clock moves),ECO detailed route (clean at iteration 14); final stage; GDS; sign-off (FAIL on record); own checks,77162,62.9,-706.3 (sign-off SS),-837.8 (sign-off SS),-302.6 (sign-off SS),,0,13892,eco_13_reroute.rst
r14-changed,working tree on commit ad34182 (ECO on r14's base with ECO_REROUTE=changed and Vt swaps kept out of the changed nets; 8 threads),"ECO detailed route (stopped: 9,138 after iteration 1, then DRT-1231 and a restart at 52,698)",77162,,,,,,9138 (router),,eco_13_reroute.rst
r14-base,"r14's base variant (= r12b) judged at commit 8940967, where it became the default sign-off database","sign-off (OPEN, 25 checks pass, record among them); own checks",77162,62.7,-250.7 (sign-off SS),-103.7 (sign-off SS),-42.4 (sign-off FF),0,0,13838,eco_13_reroute.rst
r15,commit 4f0fa4d in a clean clone on a new machine (make final; 7 threads; reproduced r12b),"detailed route (clean); final stage; GDS; sign-off (OPEN, 25 checks pass)",77162,62.7,-250.7 (sign-off SS),-103.7 (sign-off SS),-42.4 (sign-off FF),0,0,13838,repair_15_incremental.rst
repair-15,working tree of commit 2946494 on r15 (repair with sign-off's extraction; changed nets only; clock nets kept; 4 threads),"repair (estimated setup -131.6 ps, hold +10.0 ps); detailed route stopped at 70% of iteration 0 (27,057 violations) to free memory",77162,,-131.6 (repair estimate),,+10.0 (repair estimate),,27057 (router; unfinished),,repair_15_incremental.rst
r15-tree,parent of commit 46097f9 (= r12b's flow; read again for r16),clock tree with repair,88294,62.1,-143.1,-20.5 (func read),-76.9,,,13801,cts_16_tree.rst
r15-grt,parent of commit 46097f9 (= r12b's flow; read again for r16),global route after the hook,91017,62.7,-167.6,-34.9 (func read),-33.5,0,,14017,cts_16_tree.rst
r16a,working tree on commit 46097f9 (r15's placement; first stage tree; setup repair at 100%),clock tree (stopped in setup repair after 30 minutes),,,-63.0 (repair in progress),,,,,,cts_16_tree.rst
r16b,working tree (r15's placement; stage tree and balance trials without repair),clock tree without repair,,,,,,,,,cts_16_tree.rst
r16c,tree of commit ad7cad4 on r15's placement (tree stage before the isolation lookup was corrected; global route with it),clock tree with repair; global route after the hook (one design repair),87717,61.8,-84.5,-4.9 (func read),-56.9,0,,13714,cts_16_tree.rst
r16d,commit ad7cad4 with the corrected isolation and the second design repair (r15's placement),clock tree with repair; global route after the hook,87935,61.9,-79.1,-4.2 (func read),+8.6,0,,13726,cts_16_tree.rst
r16e,r16d's flow with trees of the builder under wide clock gates (r15's placement),clock tree with repair; global route after the hook,89254,62.4,-150.5,-15.1 (func read),-25.0,0,,13895,cts_16_tree.rst
r15-eco,ECO on r15's routed base (eco/eco.tcl and eco/eco_route.tcl at commit d85f350; 4 threads),ECO repair of the interface paths; detailed route of the changed nets (clean at iteration 5); final stage; GDS; sign-off (FAIL: slack clocks electrical goal record),91022,62.7,-250.7 (sign-off SS),-103 (sign-off SS),-42.4 (sign-off FF),0,0,13840,eco_15_north_pins.rst
r17a,commit 6d0a0f2 in a clean clone (clock-gate enable RTL; r15's flow; 7 threads),global route after the hook,,,-406.4 (flow SS),-217.6 (flow SS),-60.8 (flow),0,,,grt_17_gate_enables.rst
r17,r17a's placement with the tree and global route of commit 73305f9 (stage-built tree; 7 threads),clock tree (-16.9 ps; hold met); global route after the hook,87587,,-211.6 (GRT estimate SS),-65.9 (GRT estimate SS),-16.1 (flow),0,,,grt_17_gate_enables.rst
r17-diag,r17's global-route stage again with a slack report after each hook step (diagnostic copy of the hook),global route after the hook (same as r17),87587,,-211.6 (GRT estimate SS),,-16.1 (flow),0,,,grt_17_gate_enables.rst
r18a,r17's tree database through the global-route stage of commit d500da4 (hook rounds; earlier estimates; 7 threads),global route after the hook (two rounds),,,-131.4 (flow SS),-32.9 (flow SS),+10.0 (flow),0,,,grt_18_calibration.rst
r18a-repair,r18a's hook database through flow/txs/grt_repair.tcl of commit 3905637 (raised estimates; 7 threads),repair on the global routes in a session of its own,,,-82.9 (GRT estimate SS),-18.8 (GRT estimate SS),+10.0 (flow),,,,grt_18_calibration.rst
r18c,commit d500da4 in a clean clone (raised estimates; hook rounds; 8 threads) then flow/txs/grt_repair.tcl and make final at commit 3905637,clock tree (-20.6 ps; skew 96.8 ps); global route after the hook (-50.7 ps; hold -105.5 ps) and the repair session (-15.6 ps by estimate); detailed route clean after 17 iterations; final stage; GDS; sign-off (OPEN: slack clocks electrical goal),89542,62.44,-73.9 (sign-off SS),-13.2 (sign-off SS),-15.8 (sign-off FF),0,0,13748,grt_18_calibration.rst
r19,r18c's placement with the tree of commit 78f5980 (wide gates copied by region) and two repair passes on the global routes (commit b602c8d; 8 threads),clock tree (-27.8 ps; skew 42.2 ps); global route after the hook (-82.6 ps; hold +9.1 ps); repair pass 1 (-59.4 ps) and pass 2 (-49.9 ps by estimate); detailed routing stood at 103 to 180 violations from iteration 10 and ended with the session unfinished,,,-49.9 (GRT estimate SS),-2.56 (GRT estimate SS),+10.0 (flow),0,,,grt_18_calibration.rst
eco18,r18c's routed database through make do-eco of commit 248ab7e (8 threads),ECO: 302 context pins north; repair of the interface paths (-29.4 ps by estimate); detailed route (one stop on a pin without access point; retry in the same session; the router's count stood at 808 but sign-off found none); finish; GDS; sign-off (FAIL: record written; OPEN: slack clocks electrical goal),89543,62.44,-71.8 (sign-off SS),-13.0 (sign-off SS),-16.9 (sign-off FF),,0,13749,eco_18_north_pins.rst
eco18b,as eco18 with each context port cell moved under its pin (commit cf3276b) and route sessions (commit c4cc4fa),ECO (+1.1 ps by estimate; 209 cells added; 302 moved); three route sessions (clean after 5 iterations in the third); finish; GDS; sign-off (FAIL: record written; OPEN: slack clocks electrical goal); context inputs +10.5 ps at SS against eco18's +27.1,89751,,-71.4 (sign-off SS),-13.0 (sign-off SS),-16.5 (sign-off FF),,0,13798,eco_18_north_pins.rst
rel,release 1.0: make signoff NUM_CORES=8 in a clean clone of commit 248ab7e fast-forwarded to c1b2b7c during detailed routing,base flow (identical to r18c byte for byte); ECO (identical to eco18); signoff run --release on both (FAIL: slack clocks electrical goal; record passes); own checks on both (clock tree and no-loss fail); 235 minutes,89542,62.44,-73.9 (sign-off SS),-13.2 (sign-off SS),-15.8 (sign-off FF),0,0,13748,README.md
rep19,r18c's routed database with its sign-off extraction through make do-repair of branch repair-19 (commit cd18047; 8 threads),repair on the extraction (-7.2 ps by it; 650 resizings; 103 buffers; 1 hold buffer); legalization moved 1021 cells; 3521 nets routed again in route sessions; stopped at 6295 violations after iteration 9 of the third session,,,-7.2 (repair estimate SS),-0.84 (repair estimate SS),,,6295,,repair_19_routed.rst
repair-vt,r18c's routed database with its sign-off extraction through make do-repair-vt (commits eb88203 to a625234; 8 threads),Vt swaps alone on the extraction: 591 swaps (-42.37 ps; total -1.51 ns; hold -15.75 ps unchanged); attempts 1 to 5 stopped or gave a database with 1576 open nets (the router's incremental state dropped their wires); attempt 6 made the swaps in a session with no router (every net keeps its wires); finish; GDS; sign-off (FAIL: record; OPEN: slack clocks electrical goal; routing DRC LVS IR pass),89542,62.44,-48.5 (sign-off SS),-3.97 (sign-off SS),-15.8 (sign-off FF),,,,repair_19_routed.rst
vtA,r18c's routed database (release 1.0's copy) with release 1.0's extraction through flow/txs/vt_repair.tcl of commit 1ab6ad2 without slew passes (4 threads),Vt swaps with the extraction kept: 2163 swaps; session setup -37.30 ps (51 endpoints) and hold -9.45 ps (11); swaps made with no router; finish; GDS; sign-off equal to the session (FAIL: record; OPEN: slack clocks electrical goal),89542,62.44,-37.3 (sign-off SS),-0.45 (sign-off SS),-9.4 (sign-off FF),,0,13748,repair_20_vt_signoff.rst
rel2,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record at commit bb37590 in a clone whose build folder holds release 1.0's base stages,extraction; Vt-swap repair (2294 swaps: setup; slew; hold) into the variant vt; ECO on vt (two route sessions; clean); sign-off of both (OPEN: slack clocks electrical goal; record written); own checks (clock tree and no-loss fail); 88 minutes,89542,62.44,-37.3 (sign-off SS),-0.24 (sign-off SS),-7.9 (sign-off FF),,0,13748,repair_20_vt_signoff.rst
vth,vt (rel2) with rel2's extraction through REPAIR_STEPS=hold REPAIR_HOLD_MARGIN=1 make do-repair at commit c9536f9 (8 threads),hold repair only (scan_en free: SE pins in view; 1 hold buffer; -1.68 ps by the session); 77 changed nets routed in one session (clean at iteration 21); finish; GDS; sign-off stopped after slack and electrical: setup -168.3 ps on 492 endpoints; hold -210 ps at FF; clkleaf_495/A slew 0.903 ns; not taken,89543,,-168.3 (sign-off SS),-47.4 (sign-off SS),-210 (sign-off FF),,0,,repair_20_vt_signoff.rst
rel3,make signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_FLAGS=--record in a clean clone of main at commit 69d52e5 with an empty build folder,base flow from synthesis (global-route repair -15.69 ps and hold -4.92 ps as r18c; detailed routing clean after 35 iterations); make vt (2294 swaps; -37.30 ps on 29 and hold -7.89 ps on 6 in the session as rel2); the ECO route session was killed by the kernel for memory (30.8 GB) beside two other runs; no sign-off run,89542,62.44,-37.3 (session SS),-0.24 (session SS),-7.9 (session FF),,0,,repair_21_clock_passes.rst
rel4,make signoff NUM_CORES=8 CPUS=7-14 SIGNOFF_FLAGS=--record at commit 5915b44 in a clone whose build folder holds rel3's base stages,extraction; Vt-swap repair with clock passes (2332 swaps; 11 clock cells; 155 registers) into the variant vt; ECO on vt (two route sessions); sign-off of both (OPEN: slack clocks electrical goal; record written); own checks,89542,62.44,-20.3 (sign-off SS),-0.068 (sign-off SS),-7.2 (sign-off FF),,0,13748,repair_21_clock_passes.rst
vtr,rel3's vt with rel3's extraction through REPAIR_STEPS="wires dpin" make do-repair at commit 5915b44 (4 threads; the route session again from its retry database with 6),7 buffers on long wires of failing paths and 6 delay cells at the hold misses' D pins; 26 nets routed again (no clock net); second route session clean; finish; GDS; sign-off of parasitics slack clocks electrical routing: hold met at every corner (+0.1 ps at FF); setup -233.4 ps on 2017 endpoints (the split wires grew longer); not taken,89555,,-233.4 (sign-off SS),-100.5 (sign-off SS),+0.1 (sign-off FF),,0,,repair_21_clock_passes.rst
vtd,rel4's vt with its extraction through REPAIR_STEPS=dpin make do-repair REPAIR_VARIANT=vtd at commit 6aa0745 (8 threads),4 delay cells (BUFx2 RVT) at the four hold misses' D pins; 8 nets routed again; clean; finish; GDS; sign-off of parasitics slack clocks electrical routing: hold met at every corner (+0.012 ps at FF); setup -20.3 ps on 6 as vt; taken as the final base in rel5,89546,,-20.3 (sign-off SS),-0.068 (sign-off SS),+0.012 (sign-off FF),,0,,repair_22_fix.rst
vtf,rel4's vt with its extraction through REPAIR_STEPS="unhold sizes dpin" at commit a9203fe (8 threads),hold32951 out with one HB4xp67 at the pin behind it; 3 sizes; 4 delay cells; 21 nets routed again; clean; sign-off of parasitics slack electrical routing (clocks stopped by hand): setup -18.8 ps on 4 (the same macro pin's next path); hold -0.8 ps at FF on one register; not taken,,,-18.8 (sign-off SS),-0.044 (sign-off SS),-0.8 (sign-off FF),,0,,repair_22_fix.rst
fix,rel4's vt with the extraction of vt through REPAIR_STEPS="unhold sizes slews clkpins dpin" make do-repair REPAIR_VARIANT=fix at commit 44317b3 (8 threads),5 hold cells out with 18 HB4xp67 at the pins behind them; 39 sizes; 55 slew sizes; 3 clock pins moved; 22 delay cells; 342 nets routed again (third route session clean after 15 iterations); sign-off of the base (--record; later replaced): clocks pass; hold met; setup -204.8 ps on 411 endpoints (a resized flop's output net rerouted to 64.4 fF); slew 153 pins at SS with 0.908 ns worst; not taken,,,-204.8 (sign-off SS),-57.7 (sign-off SS),met,,0,,repair_22_fix.rst
rel5,make signoff's steps one by one at commit 44317b3 in rel4's clone (rel3's base stages; rel4's vt) with vtd as the final base,ECO on vtd (its first route session killed by the kernel for memory; the second clean after 4 iterations); sign-off of both with --record (OPEN: base setup clocks electrical goal; ECO setup hold clocks electrical goal); own checks (clock tree and no-loss fail),89546,62.44,-20.3 (sign-off SS),-0.068 (sign-off SS),+0.012 (sign-off FF),,0,13748,repair_22_fix.rst
vtc,rel4's vt with the extraction of vt through REPAIR_STEPS="dpin clkpins" REPAIR_HOLD_GUARD=0 make do-repair REPAIR_VARIANT=vtc at commit 44317b3 (8 threads),4 delay cells and 3 clock pins moved to sibling leaves; 12 nets routed again; clean; sign-off of parasitics slack clocks electrical routing: clocks pass every item; setup -30.3 ps on 26 endpoints (from a moved flop); hold -6.6 ps at FF on 2; not taken,89546,,-30.3 (sign-off SS),-0.187 (sign-off SS),-6.6 (sign-off FF),,0,,repair_22_fix.rst
vuh,vtd with its extraction through REPAIR_STEPS=unhold make do-repair REPAIR_VARIANT=vuh at commit 5270705 (8 threads),hold32951 hold32882 and hold32359 out with 6 HB4xp67 at the data pins behind them; 15 nets routed again; clean; sign-off of parasitics slack clocks electrical routing (routing's DRC tile killed for memory): setup -18.8 ps on 5; hold met,,,-18.8 (sign-off SS),-0.063 (sign-off SS),met,,,,repair_23_rounds.rst
vuhv,vuh with its extraction through make do-repair-vt REPAIR_VARIANT=vuhv (3 threads),49 Vt swaps; no net routed again; sign-off of parasitics slack clocks electrical routing: setup -14.6 ps on 4; hold met; clock pins as vtd,,,-14.6 (sign-off SS),-0.029 (sign-off SS),met,,0,,repair_23_rounds.rst
vcc,vtd with its extraction through REPAIR_STEPS=clkclone REPAIR_CLOCK_PIN_SLEW=65 make do-repair REPAIR_VARIANT=vcc (7 threads),a copy of clkleaf_1511 for its two slow clock pins; 3 nets routed again; clean; sign-off of parasitics slack clocks electrical routing: clocks pass every item; setup -20.2 ps on 6; hold -10.7 ps at FF on 14 (the copy's feed net routed shorter); not taken alone,,,-20.2 (sign-off SS),-0.068 (sign-off SS),-10.7 (sign-off FF),,0,,repair_23_rounds.rst
vuc,vtd with its extraction through REPAIR_STEPS="unhold clkclone" REPAIR_CLOCK_PIN_SLEW=65 make do-repair REPAIR_VARIANT=vuc (8 threads),vuh's and vcc's changes; 18 nets routed again; clean; sign-off of parasitics slack clocks electrical routing: clocks pass every item; setup -18.8 ps on 5; hold -12.2 ps at FF on 14,,,-18.8 (sign-off SS),-0.063 (sign-off SS),-12.2 (sign-off FF),,0,,repair_23_rounds.rst
vucd,vuc with its extraction through REPAIR_STEPS=dpin REPAIR_HOLD_GUARD=0 make do-repair REPAIR_VARIANT=vucd (7 threads),14 delay cells (BUFx2 RVT); 28 nets routed again; clean; sign-off of parasitics slack clocks electrical routing: hold met (+0.11 ps at FF); clocks pass every item; setup -18.8 ps on 5,,,-18.8 (sign-off SS),-0.063 (sign-off SS),+0.11 (sign-off FF),,0,,repair_23_rounds.rst
vucs,vtd with its extraction through REPAIR_STEPS="unhold sizes clkclone" REPAIR_CLOCK_PIN_SLEW=65 make do-repair REPAIR_VARIANT=vucs (8 threads),unhold; 40 cells one size up; the clock-pin copy; 190 nets routed again; clean; sign-off of parasitics slack clocks electrical routing: clocks pass every item; setup -16.3 ps on 17 (new worst from u_scan.g_entry[43].u_entry.qpn[7] to u_scan.leader_q[41]); hold -15.1 ps at FF on 16; not taken,,,-16.3 (sign-off SS),-0.060 (sign-off SS),-15.1 (sign-off FF),,0,,repair_23_rounds.rst
rel7,make signoff NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record in a clean clone of 99486f2 (the mended sources) started again at 699b5ac after its global-route stage stopped on overflow,"synthesis (77033 cells); clock tree (-20.7 ps); global route with no overflow and the hook (round 1 left overflow after its incremental route and every net was routed again; -58.3 ps and hold -62.4 ps at its end); repair session (-8.95 ps and hold +9.9 ps by estimate); detailed routing at 584 violations after iteration 13 when the session landed; started again on the same global route in the next session, the same counts, iterations 12 and 13 taking 12.9 and 13.7 minutes of one worker; stopped in iteration 14 as not converging (the hotspot traced to scan links buffered at the same midpoints)",87010,62,-8.95 (GRT estimate SS),-0.077 (GRT estimate SS),+9.9 (flow),0,,21540,flow_24_mended_sources.rst
rel7b,"rel7's clone at cb0e11b (each gate group stitched from its nearer end) from global placement: make grt then make fix (12 threads on CPUs 3-14); then make do-eco FINAL_VARIANT=fix (8 threads) beside signoff run signoff/txs.toml -D flow_variant=fix --record -j 6, and signoff/txs_eco.toml --record -j 8 beside make own-checks","placed chains 104.5 mm (rel7 153.5 mm) and 108 wire buffers (1,132); clock tree -15.2 ps, hold +9.1 ps; global route 1,156 mm, no overflow, +2.44 ps and hold +10.00 ps after the hook; detailed routing clean after 14 iterations in 36 minutes; vt: 906 swaps (sign-off's extraction of the routed base -46.13 ps on 214, hold -5.71 ps on 8); fix1: one delay cell; fix2, fix3 and fix changed nothing; base sign-off SIGNOFF FAIL, 24 passing: setup and hold met everywhere (slack failed only on its stale pending row), clocks fail on port-register skew 72.7 ps at SS on 2 of 746, 52 slew pins at SS, rate 872; own checks pass (register skew 149.2 ps SS, 120.8 ps FF)",70522,61.29,+0.35 (sign-off SS),0,+0.72 (sign-off FF),0,0,13347,flow_24_mended_sources.rst
rel8,"clean clone of 5074963 brought to 9004197 before placement and to 56c8282 before the last repair round: make grt and make signoff NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record up to make fix's fourth round, its fifth round (dpin) by hand as do-fix runs it; then make do-eco FINAL_VARIANT=fix (8 threads) beside signoff run signoff/txs.toml -D flow_variant=fix --record -j 6, and signoff/txs_eco.toml --record -j 8 beside make own-checks","chains start and end on ungated flops or flops of gates under 64 flops, every design repair aims at 288 ps (SLEW_MARGIN 10); placement: 232 buffers in 94 nets for slew; clock tree -22.9 ps, hold +9.84 ps; global route 1,160 mm, no overflow, +0.21 ps and hold +10.01 ps after the hook; detailed routing clean after 15 iterations in 73 minutes (iterations 8 to 10 of one worker on a spot north of the window's bank-0 handle macro); vt: 676 swaps (extraction of the routed base -55.82 ps on 152, hold -15.43 ps on 37); fix1 8 delay cells, fix2 nothing, fix3 2, fix4 (Vt) left hold -3.78 ps, fix 1 delay cell; base sign-off SIGNOFF OPEN, 25 passing: setup and hold met everywhere, port-register skew 44.2 ps (pass), clock-pin slew 64.8 ps at TT on 2 pins, 14 slew pins at SS, rate 872; own checks pass but the clock tree (150.7 ps at SS); ECO SIGNOFF FAIL on setup -0.11 ps at SS on 1 endpoint",70522,61.36,+0.11 (sign-off SS),0,+0.77 (sign-off FF),0,0,13370,flow_25_chain_ends.rst
