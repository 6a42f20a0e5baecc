r12b-eco2, r13 and r14: the ECO stage routed whole, and ``make signoff`` from a clean clone
=========================================================================================

r12b-eco2 is the ECO stage on r12b's routed database in the working tree (commit 40e9e51's ECO script, 8
threads, ``make do-eco NUM_CORES=8``). r13 is ``make signoff FINAL_VARIANT=eco NUM_CORES=7`` in a fresh
clone, started at commit 4259f51 and brought to commit ad34182 (which changes only the ECO script) before its
ECO stage began; the machine stopped during its sign-off run, and its databases were lost with it. r14 is the
same command in a fresh clone at commit ad34182 on a new machine, with an empty build folder.

What the ECO stage changed
--------------------------

r12b's ECO (commit 250f98d) routed only the 5,939 nets whose connections or cells had changed, between the old
wires of the rest. Its second routing fell by only 1 to 3% an iteration and stood at 6,645 violations after
iteration 10. Commit 40e9e51:

- runs the full global route with the flow's ``GLOBAL_ROUTE_ARGS`` (critical nets first), so that the guides
  are made as those under which the flow's own routing converged;
- runs ``repair_design`` before setup repair, for the slew misses that sign-off found on r12b (731 pins at SS);
- destroys the wires of the changed nets before the incremental global route, and every other wire after it,
  then routes the whole design on the new guides. Destroying every wire before the incremental route made that
  route take every net as changed: it had not ended after 17 minutes on one thread and was stopped;
- moved each leaf clock buffer whose registers saw more than 50 ps at SS to their centre (see below; since
  commit ad34182 only when ``ECO_CLOCK_SLEW_PS`` is given).

r12b-eco2
---------

Repair, read with the finish stage's extraction (``6_final.spef``) for both corners: setup -250.7 ps (TNS
-103.7 ns), hold -42.4 ps before it. ``repair_design``: 141 slew misses, 108 buffers in 141 nets, 98 cells
resized (EST-0027: the changed nets are estimated without wire load). Setup repair: 1,784 cells resized (85 up,
1,699 to a faster Vt), 19 pin swaps, -145.9 ps, endpoint TNS -28.0 ns over 720 endpoints. Hold repair: 560
buffers, +10.0 ps, 0.2% more area. 61 of the 66 clock nets over 50 ps had their leaf buffer moved 5 to 60 um;
all were legalized within 5.1 um of their registers' centre. 6,375 nets had changed.

Detailed routing of all 91,808 nets, 8 threads, violations after each iteration::

    iteration    0       1       2      3     4     5     6    7    8    9   10   11   12
    r12b-eco2  55,163  15,807  14,761  1,231  327   177   106  79   47   47   25   25    0
    r12b flow  51,175  16,488  15,771  1,813  872   397   256  203  178  158  72   33   18 (0 at 14)

Clean after 12 iterations in 53 min 36 s (6 h 05 min of processor time, 22.3 GB at peak), 1,169,769 um and
1,333,832 vias. Finish and GDS ran in the eco variant for the first time, in 5 minutes.

``signoff run signoff/txs.toml -D flow_variant=eco --out build/signoff/r12b_eco -j 8`` (commit 40e9e51), 21
minutes: **SIGNOFF FAIL**, 24 checks pass (routing, drc, lvs and ir among them; drop 2.08% VSS and 1.67% VDD);
open: slack, clocks, electrical, the issue-rate goal; failed: record (its figures are worse than r12b's):

==========================  ============================  =================================
figure                      r12b (sign-off)               r12b-eco2 (sign-off)
==========================  ============================  =================================
setup, SS                   -250.7 ps, 1,466 endpoints    -408.9 ps, 2,487 endpoints, 324 ns
setup, TT                   +99.1 ps                      -82.9 ps
hold, SS / TT / FF          -14.9 / -24.6 / -42.4 ps      -168.4 / -179.5 / -194.7 ps
slew over 0.32 ns, SS       731 pins (worst 555.8 ps)     292 pins (worst 714.2 ps)
clock-pin slew, TT          100.1 ps, 33 pins             398.3 ps, 46 pins
port-register skew, SS      131.0 ps, 78 registers        141.8 ps, 66 registers
power                       101.41 mW                     101.75 mW
==========================  ============================  =================================

Two causes, read in sign-off's reports:

- The clock moves. The worst hold path at FF (u_window.g_refill[1].word[14] to u_scan.g_entry[45]'s qpn[14])
  is captured through clkbuf_3_2_0 of entry 45's data clock, one of the moved leaf buffers: the buffer above it
  now drives 72.3 fF, and the moved buffer's delay is 242 ps. The ECO's timer had kept those nets' old extracted
  parasitics, so its hold repair never saw the new skew. The move is off since commit ad34182.
- New detours. The worst setup path at SS (u_ingress.buffer_read to u_ctx_tags.forward_fill_set_match) has
  313 ps in one AO21x2 behind net _030104_, which sign-off's extraction gives 57.1 fF after the ECO against
  21.4 fF on r12b: routed again whole, some of the nets that the flow's routing had kept short took detours,
  and no repair follows the ECO's routing.

r13
---

The base stages reproduced r12b exactly at 7 threads: the same detailed-placement HPWL (862,773.8 um), the same
global-route slack before the hook's repair (-260.57 ps setup, -80.56 ps hold) and the same detailed-route
violations after each iteration (51,175, 16,488, 15,771, 1,813, ...). Its ECO stage (commit ad34182, no clock
moves) repaired as r12b-eco2 did (1,784 cells resized, 560 hold buffers, 6,269 changed nets); its detailed
routing went 53,728, 15,917, 15,468, ..., 3, 3, 0 and was clean. Finish and GDS ended; the machine stopped while
``signoff run`` was in its DRC check, so r13 has no sign-off figures.

r14
---

``make signoff FINAL_VARIANT=eco NUM_CORES=7 CPUS=0-6`` in a fresh clone at commit ad34182 with an empty build
folder, on a new machine: started 15:19:51, ended 19:28:43 (4 h 08 min 52 s); exit status 2 (sign-off FAIL on its
record check, and the own clock-tree check failing at both corners). Stages: synthesis to the base variant's GDS in
2 h 22 min (detailed routing 4,189 s, violations 51,175, 16,488, 15,771, 1,813, ..., 18, 18, 0: r12b's again);
the ECO stage in 1 h 16 min (the same repair as r13: 141 slew misses, 108 buffers, 98 cells resized; 1,784
resized for setup, 19 pin swaps; 472 hold endpoints, 560 hold buffers; 6,269 changed nets; detailed routing
53,728, 15,917, 15,468, 1,643, 311, 84, 60, 51, 51, 10, 8, 8, 3, 3, 0); finish and GDS in 6 minutes; ``signoff
run`` in 21 minutes; the own checks in 4 minutes.

``signoff run signoff/txs.toml -D flow_variant=eco`` (signoff 1.6d): **SIGNOFF FAIL**, 24 checks pass (routing,
drc, lvs, ir at 2.08%, gatesim 22 of 22, equiv, coverage, mutants among them); open: slack, clocks, electrical,
goals; failed: record, on setup and hold slack only:

==========================  ============================  =================================
figure                      r12b (sign-off, recorded)     r14 after its ECO (sign-off)
==========================  ============================  =================================
setup, SS / TT / FF         -250.7 / +99.1 / +258.5 ps    -706.3 / -343.2 / -159.0 ps
setup endpoints, SS         1,466, 103.7 ns               2,578, 837.8 ns
hold, SS / TT / FF          -14.9 / -24.6 / -42.4 ps      -302.6 / -296.0 / -293.8 ps (61 to 69 endpoints)
slew over 0.32 ns, SS       731 pins (worst 555.8 ps)     273 pins (worst 1,573 ps)
clock-pin slew, TT          100.1 ps, 33 pins             130.7 ps, 41 pins
port-register skew, SS      131.0 ps, 78 registers        139.3 ps, 66 registers
power                       101.41 mW                     101.60 mW
cell area                   13,838 um2                    13,892 um2
==========================  ============================  =================================

Own checks on the ECO database: SLVT 15.03% of cells, utilization 62.85%, floorplan and 16 chains traced, scan
flush and four-state reset pass; clock tree fails at both corners (SS: register insertion 333.4 to 905.1 ps, skew
571.7 ps, macro skew 405.7 ps; FF: 207.3 to 661.6 ps, skew 454.3 ps, macro skew 362.1 ps). Worst paths:
``runs/signoff_paths_r14_eco/``.

With no clock buffer moved, the ECO's database is worse than r12b-eco2's. Read in sign-off's reports and in the
finish stage's extraction of both variants (every net's capacitance compared):

- Hold: both worst hold paths end on registers of scan entry 16's data clock, whose net
  ``clknet_1_0_0_u_scan.g_entry[16].u_entry.data_clk`` has 79.2 fF after the ECO against 17.0 fF before it; the
  buffer below it takes 336 ps at FF. Entry 23's net of the same level went from 28.7 to 99.1 fF. Of 91,140 nets,
  16 grew to over twice their capacitance and by over 10 fF, these two clock nets among them; ``_030104_``, which
  r12b-eco2 had detoured, is again among them (21.4 to 58.3 fF). All wires destroyed, the router no longer keeps
  the routes of the nets that timing had been repaired on.
- Setup: the worst path (scan entry 38's ``qpn[4]`` to ``u_ctx_tags.forward_fill_set_match``) runs through
  ``load_slew30165``, a BUFx2 that the ECO's design repair inserted and that drives 88.8 fF with a 545 ps slew,
  then an XNOR2 at 780 ps. Each repair in the ECO logs EST-0027 ("no estimated parasitics. Using wire load
  models."): the nets that the repair makes carry no extracted parasitics and no estimate, so the repair sizes
  their drivers for pin loads only. The next ECO must estimate the changed nets from the incremental global route
  (``estimate_parasitics -global_routing`` after ``global_route -start_incremental``) before it repairs, and keep
  the routes of the nets it does not change.

Since the ECO's database is worse on every timing figure, ``make signoff`` and ``signoff/txs.toml`` now judge the
routed database before it (the base variant, as r12b); the ECO stays available as ``FINAL_VARIANT=eco``.

r14-changed
-----------

The ECO stage on r14's base results (copied into the working tree) with ``ECO_REROUTE=changed``, 8 threads, in
the working tree with the net signature made blind to Vt swaps in that mode (a Vt swap keeps every pin; the kit's
three libraries differ only in the Vt layers of each cell's obstructions, read by comparing the LEF files). The
repair was r14's; 1,952 changed nets against 6,269. Its detailed routing went 44,921 then 9,138 (r14: 53,728 then
15,917), then stopped with DRT-1231 on two pins; the script destroyed those two nets' wires and called the router
again, which began at iteration 0 with 52,698 violations. The first attempt was stopped at 18:20 to keep r14's
memory (both routers near 21 GB on a 47 GB machine), the second, after that restart, at 19:36 for the session's
time. The changed-only route is not judged: neither attempt reached the end of routing.

r14-base
--------

r14's base database, which is r12b's, judged at commit 8940967 (where it became the default): ``signoff run
signoff/txs.toml --out build/signoff/r14_base -j 14`` in 17 minutes, **SIGNOFF OPEN**, 25 checks pass, the record
among them (every recorded figure within its band: setup -250.7 ps, hold -42.4 ps, cell area 13,838 um2, power
101.41 mW); open: slack, clocks, electrical, goals. ``make own-checks SIGNOFF_OUT=build/signoff/r14_base``: SLVT
13.30%, utilization 62.70%, floorplan and chains, scan flush and four-state reset pass; clock tree fails (register
skew 254.8 ps at SS, 183.7 ps at FF), as on r12b.
