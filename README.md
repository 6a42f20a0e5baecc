# Nantes-TXS

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It takes
128-bit descriptor summaries from the work-queue fetch engine, holds 256 of them in SRAM, groups descriptors of one
connection into batches of up to eight, pins each batch's connection context in a 4-way cache of 1,024 contexts, and
sends one 256-bit descriptor-plus-context beat per cycle to the packet builder. It is one flat block in ASAP7 with twelve
SRAM macros, clocked at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C). It comes in two revisions: the base, and
the ECO revision, which moves the context-memory interface to the north edge with tighter port budgets.

![routed layout of r18c, M2 to M7](runs/final_18c_layout.png)

The design is **not signed off**, and release 1.0 is not named. The best routed base database is now r18c: commit
`3905637` (the RTL of `6d0a0f2`, the stage-built tree of `73305f9`, flow estimates raised to sign-off's extraction
and timing repair on the global routes in a session of its own), built in one clean clone at 8 threads (`make grt` at
`d500da4`, then the repair session and `make final` at `3905637`). Sign-off on it ends **SIGNOFF OPEN** with 24 checks passing: setup misses by 73.9 ps at SS (r15:
250.7 ps) and hold by 15.8 ps at FF (r15: 42.4 ps), the port-register skew now passes, 2 clock pins are 1.2 ps over
the 60 ps slew limit at TT, slew is over 0.32 ns on 411 pins at SS (143 of them on the wide clock gates' driver
nets), and the sustained rate is 999 against 1,000. The ECO revision has so far been made only on the earlier base
r15 (r15-eco, `make eco`: 302 pins moved, 5 cells added, 7 moved, 0.013% of the 3% allowed, routed clean); its
sign-off ends **SIGNOFF FAIL** on r15's own misses and on its record, and its frozen checks pass. Every miss stands in
`signoff/pending`.

`make signoff NUM_CORES=8` at the head builds r18c's configuration (r18c itself was built once; at a fixed thread
count the flow has repeated exactly before, as r15 did r12b) and then the ECO revision on it, which no run has made
yet. The branch `r19` copies each wide clock gate by region in place of its BUFx24 driver net: at global route it reads register skew 167.4 ps (r18c 241.7 ps), one pin over 0.32 ns (r18c 35),
but setup -49.9 ps against -15.6 ps by the flow's estimate; it is being routed and is not signed off. See "Closed and
open".

## Targets and results

Figures name their run and commit. r18c: `make grt NUM_CORES=8` in a clean clone at `d500da4`, the repair session of
`3905637` (`make do-grt-repair`), then `make final` at `3905637`; sign-off `signoff run signoff/txs.toml -D
flow_variant=base --record -j 7` (signoff 1.6d, 35 minutes), which wrote `runs/signoff.csv`; own checks on its
database and netlist with the checks of the head (`make own-checks`, the floorplan check and the netlist
simulations again after the fixes of the head). r15 and its sign-off are at commit `4f0fa4d` with the limits of
`46097f9` (`runs/repair_15_incremental.rst`). r15-eco is `make do-eco` with the ECO scripts of `5afb5e9` on r15's
database, signed off with `signoff run signoff/txs_eco.toml -j 4` (`runs/eco_15_north_pins.rst`). Records:
`runs/grt_18_calibration.rst` (r18a, r18c, r19), `runs/grt_17_gate_enables.rst`, `runs/cts_16_tree.rst`,
`runs/runs.csv`, and the worst paths of r18c's sign-off in `runs/signoff_paths/`.

| target | requirement | base, r18c | base, r15 | ECO revision, r15-eco (on r15) |
| --- | --- | --- | --- | --- |
| core clock, setup | 937.5 MHz (1066.6 ps) at SS | -73.9 ps at SS (735 endpoints, 13.2 ns), +162.2 ps at TT, +282.0 ps at FF | -250.7 ps at SS (1,466 endpoints, 103.7 ns), +99.1 ps at TT, +258.5 ps at FF | -250.7 ps at SS (1,463 endpoints), +99.2 ps at TT, +188.8 ps at FF |
| hold | met at every corner | +17.7 ps (SS), +14.4 ps (TT), -15.8 ps (FF), 30 endpoints at FF | -14.9 ps (SS), -24.6 ps (TT), -42.4 ps (FF), 95 endpoints at FF, on scan-input pins | -14.9, -24.7, -42.4 ps, 101 endpoints at FF |
| shift mode | 100 MHz | setup +5.45 ns at SS; hold as in func mode | setup +5.30 ns at SS; hold as in func mode; every gated flop's scan input timed (`make shift-coverage`, R16) | setup +5.44 ns at SS |
| port budgets | base: in 480/450/400 ps, out 480/420/400 ps; ECO: context 560/530 ps, issue 500 ps | met on every port path | met on every port path | met: context inputs +7.9 ps at SS, context outputs +176.6 ps, `iss_ready` +157.1 ps, issue outputs +197.8 ps; the applied budgets read from the run's SDC audit (`runs/eco_15_north_pins.rst`) |
| no loss outside the moved interfaces | ECO no worse than the base, never negative | | | fails: the base's negative setup and hold remain; hold at TT 0.1 ps and shift setup 0.2 to 1.8 ps below the base (`make no-loss`) |
| frozen clock network, flops, macros; at most 3% changed | ECO | | | frozen checks pass; 5 cells added, 7 moved, 27 resized: 0.013% |
| sustained issue rate | 1,000 descriptors per 1,000 cycles | 999 (bench `test=workload`; seeds 1 to 8: 997 to 1,000) | same RTL figure | r15's RTL |
| average batch, hit latency | 2.00 or more; at most 8 edges | 2.20; 7 | 2.20; 7 | 2.20; 7 |
| cells | about 50,000; the planned size is the synthesized count | 77,233 after synthesis (sign-off), 89,542 placed in the final layout | 77,162 after synthesis, 91,017 placed | 91,022 placed |
| SLVT share | at most 25% of cells | 14.85% | 13.30% | 13.33% |
| utilization | 56% at the start | 62.44% in the final layout | 62.70% | 62.70% |
| outline | about 1.6:1, die area at most 36,600 um2 | core 237.6 x 146.88 um (1.62:1), die 241.92 x 151.2 um (36,578 um2) | same | same |
| clock tree | register skew 150 ps (own check), port registers within 53.3 ps, clock-pin slew 60 ps at TT | register skew 271.8 ps SS, 244.6 ps FF, insertion up to 668.4 ps (600); port registers 44.7 ps (pass); clock-pin slew 61.2 ps on 2 pins | register skew 254.8 ps SS, 183.7 ps FF; port registers 131.0 ps; clock-pin slew 100.1 ps | the base's tree: 254.9 ps; port registers 131.9 ps; 100.1 ps |
| slew | Liberty limit 0.32 ns | 411 pins over at SS, 135 at TT, 131 at FF | 731 pins over at SS | 738 at SS |
| routing layers | signals M1 to M7, power M8 and M9 | kept; clean detailed route (17 iterations); DRC and LVS pass | kept; clean detailed route; DRC and LVS pass | kept; ECO routing clean after 5 iterations; DRC and LVS pass |
| static IR drop | within 3% per rail | 2.10% on VSS, 1.67% on VDD, with 1.5 mW for each macro (estimate: typical-only SRAM models) | 2.08% on VSS, 1.67% on VDD | 2.08% on VSS |
| power | reported | 106.9 mW at TT on the workload | 101.4 mW | |
| pins | base: context south; ECO: context north, the rest in place | as r15 | `doc/pins_base.txt` | `doc/pins_eco.txt` |

Coverage and mutants: r18c's whole sign-off run gave the same figures and the same survivors as the run below: lines
99.43%, branches 99.10%, mutants 28 of 30 and 16 of 20, the twelve bench runs and 24 gate-level runs passing (12 on
the synthesized and 12 on the final netlist). Coverage and mutants (`signoff run signoff/txs.toml --only
lock,design,bench,coverage,mutants --out build/signoff/ver2 -j 2` at commit `6daed8b`, 20 minutes on two cores of a loaded machine): lines 99.43% (1,042 of 1,048), branches
99.10% (438 of 442), mutants 93.3% (28 of 30) of the general draw and 80% (16 of 20) in control logic; the bars are
90%, 90%, 26 of 30 and 14 of 20. Sign-off simulated the twelve bench runs in 6.4 s. Every caught mutant's last run
ends on a BENCH FAIL line, so none was counted as caught for a run that only ran long. Before the clock-gate enable
change the figures were 99.81%, 99.31%, 29 of 30 and 17 of 20 (run at `faceca8`). The four branches not reached are
listed in the run's `coverage/uncovered.txt` (`txs_ctx_tags.sv` line 564, `txs_ctx_tags_queue.sv` 129,
`txs_ingress.sv` 283, and `txs_scan_entry.sv` 254, a `LIMIT` pin result). Mutant 26, the issue engine's way register
loaded in idle drain cycles, survived the runs at `8240074` and `0b3d820`. It changes a beat only when a connection's
next batch follows its own last batch in another way and context memory changed the context in between, because
otherwise the running state equals the refilled one. Since `6daed8b` the order run does this and catches it. The
holder of the new way first takes all four batch numbers there, because the stale batch number that the mutant reads
depends on the registers' start. The survivors and their reasons are listed under "Closed and open".

## Closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes for both revisions
(`doc/integration.rst`), review table (`doc/design_review.rst`, R1 to R17), the two Murphi models and the Python
reference model, the RTL of every unit, the top-level bench (twelve runs), constraints for both modes and the ECO's
own SDCs, the flow to GDS with scan, clock gates, the tree and the power grid, the ECO revision's script, the
hand-off views (`make views`, built from r15 and r15-eco), whole sign-off runs of both revisions, the project's own
checks with their self-tests, and CI. CI (`.ci/run`, which calls `make ci`) passed in a clean clone with an empty
HOME at commit `3e0696a` in 9 minutes 29 seconds on 8 cores beside a detailed route (and at `b602c8d` of the branch
`r19` in 12 minutes 22 seconds); later commits change the README, the pending list and the repair stage's script
(`flow/txs/route_repair.tcl`), which CI does not run.

| check | command | result | on |
| --- | --- | --- | --- |
| scan flush through all 16 chains (Icarus) | `make sim-checks` | pass: 996 or 997 flops a chain, 2,058 shift edges | final netlists of r18c, r12b and r15-eco |
| four-state reset (Icarus), control outputs known | `make sim-checks` | pass | final netlists of r18c, r12b and r15-eco |
| SLVT share and utilization | `make cell-mix` | pass: 14.85% and 62.44% (r18c), 13.30% and 62.70% (r15), 13.33% and 62.70% (r15-eco) | final databases |
| floorplan, pins, macros, chains and scan enables traced in the database | `make floorplan-check` | pass on r18c and r15, and on r15-eco with the context pins north | final databases, CI |
| clock insertion and skew, each corner alone | `make clock-tree-slow clock-tree-fast` | fail: r18c register skew 271.8 ps (SS) and 244.6 ps (FF) over 150 ps, insertion 668.4 ps over 600 ps at SS; r15 254.8 and 183.7 ps; the ECO keeps the base's tree | r18c, r15, r15-eco |
| shift-mode timing of the scan inputs, gated and ungated flops | `make shift-coverage` | all 15,564 gated and 382 ungated flops timed for setup and hold at SS and FF | r15 |
| ECO's loss outside the moved interfaces | `make no-loss` | fail (see the table above) | r15 against r15-eco |
| self-tests (each check on a planted fault) | `make sim-selftest phys-selftest no-loss-selftest shift-coverage-selftest proof-entry-gate-selftest` | every check fails as it should; `selftest-scan-enable` is new | sim and phys self-tests on r18c's final netlist and database (the ideal-clock test on r18c's placement); no-loss and shift-coverage on r15's runs; the proof on the head's RTL |

The head fixes two of the own checks, which r18c's database showed up. The floorplan check followed the scan-enable
net through buffers only, and failed on 637 flops whose enable passes a hold delay cell (HB4xp67, 762 of them on
those paths); it now follows the kit's HB cells too, and `selftest-scan-enable` disconnects one flop's SE and sees it
fail. The netlist simulations had a model of ICGx1 in LVT only, and stopped on the stage-built tree's ICGx1 to ICGx4
in SLVT (Icarus status 82); `scripts/sim.mk` now writes a wrapper of that model for every other clock-gate cell in
the kit's Liberty (`build/own-sim/cells/asap7_icg.v`, generated, not committed). The self-test that unclocks a flop
now clears the dont_touch mark that the repair on the global routes leaves on clock nets in the database.

Open, each with its figure in `signoff/pending`:

- Timing on the routed base r18c: setup -73.9 ps at SS (735 endpoints), hold -15.8 ps at FF (30 endpoints).
  - The worst path starts at `u_scan.leader_q[31]`, an SDFHx1 whose output drives 20.9 fF at 268.7 ps of slew,
    where the flow's global-route estimate read -15.6 ps: the flow's estimates, raised by 9% and 19% to sign-off's
    extraction (`runs/grt_18_calibration.rst`), still read about 58 ps better than sign-off on this database.
  - The repair stage on the routed database (`make repair`) reads sign-off's extraction and keeps clock nets and the
    wires of unchanged nets. On r18c (repair-18c) its setup repair of 5% of the failing endpoints reached -42.3 ps by
    its own estimate (968 Vt swaps, 31 cells sized up, 6 buffers, then 226 hold buffers). Two fixes of commit `86d9c71` took it to
    detailed routing: legality is checked without the padding the placer could not keep among locked cells, and the
    incremental route allows congestion as the stage's first global route does. Its routing had not ended when this
    was written, so it is not judged. On r15 it reached -131.6 ps and +10.0 ps by estimate and its routing was stopped (repair-15).
- Clock tree: the wide clock gates drive their leaves through BUFx24 driver nets that their global routes make far
  longer than placement's estimate (one net of 13 leaves over 166 um: 63.8 fF to 110.1 fF), so r18c's register skew
  is 271.8 ps (own check), two clock pins are 1.2 ps over the 60 ps slew limit at TT, and 143 leaf inputs are over
  0.32 ns. The branch `r19` copies each such gate by region; it reads 167.4 ps of skew and one pin over 0.32 ns by
  the global-route estimate, and loses setup (-49.9 ps against -15.6 ps by the same estimate); it is routed next.
- Slew over 0.32 ns on 411 pins at SS: besides the 143 leaf inputs, data pins (SI, QN, SE and others) whose nets the
  flow's estimate put under the limit.
- The ECO revision has been made on r15 only. Its sign-off there is FAIL on r15's misses and on `record`, which needs a
  run with `--record`; the no-loss check fails by 0.1 ps of hold at TT and 0.2 to 1.8 ps of shift setup, not traced.
  `make signoff` at the head makes it on r18c, which has not been run.
- Release 1.0: not named. No `make signoff` of both revisions has run in a clean clone at one commit, no `signoff run
  --release` has run (`make release` runs it on both), and the base is not signed off.
- The sustained rate: 999 descriptors per 1,000 cycles against 1,000. `make bench-bubbles` counts 53 bubbles over
  seeds 1 to 8, 45 from lookup backlog (the tag read ports) and 8 with the write-back table full. Three attempts have
  been made. The third (branch `rate-attempt-3`: pins and releases in queues of their own, lookups ahead of waiting
  releases, a ten-entry write-back table) gave 1,000 on six of the eight seeds, but it left the general mutant draw
  at 25 of 30 against 26, added 2,033 cells and changed the architecture without a review or a layout, so it is not
  taken.
- The cell count: 77,162 after synthesis against about 50,000 first planned; the planned size is now the
  synthesized count, derived unit by unit in the specification.
- Mutants that survive (the run at `6daed8b` above): mutants 1 and 11 of the general draw and mutants 91, 101, 104
  and 109 of the control draw. No test at the ports can tell any of them from the design, for these reasons:
  - Mutants 1, 11 and 109 open a scan entry's control clock gate on more cycles: 1 on every fill event (entry 4),
    11 in every cycle (the SE pin of entry 20's gate inverted), 109 on every pin result (entry 2). When no event
    applies, the registers behind the gate reload what they hold, except `lookup_due`, which the scan unit reads only
    from an entry in `LOOK`. `make proof-entry-gate` proves with SymbiYosys (k-induction at depth 8, BMC to 24
    cycles) that an entry whose control gate also opens on any other cycles equals the entry as designed at every
    output that the scan unit reads. It assumes only what the scan unit drives: inserts into the target entry alone,
    lookup numbers as the scan unit keeps them, a leader read only from last cycle's leader, and a lookup sent only
    while the tag pipeline is ready. `make proof-entry-gate-selftest` plants three enables that each lack one
    condition, and the proof fails on each.
  - Mutant 91 writes a tag word back unchanged after a release of count 0, which takes one cycle of the way's write
    port. The pins run sends 160 such releases against the fills of four new lines of that way, and only the issue
    and `rel_ready` timing change, which the interface leaves free.
  - Mutant 104 sends `SET_FREE` on every release that leaves pins on its line. Entries blocked on that set look
    their connection up again and are blocked again, so only lookup cycles are lost.
  - Mutant 101 lets the tag pipeline report idle while over-count pulses are still pending. A status read would
    miss a count only with four or more pending, and no run, nor a stress probe of 180 burst-and-read trials, held
    more than one.
- Scenario c of the model-checking document never sends a pin operation in the bench; the `GONE` result is reached by
  the second round of scenario d instead.
- Equivalence is compared with `scan_en` low only, and the scan outputs are not compared (sign-off's notes); the
  scan flush covers the chains.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, and `rumur` (Debian) for `make model`. `.ci/run` installs what the image
lacks.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: the reference model's tests, sign-off lock, design, bench, coverage and mutant checks, and, side by side with them, synthesis and placement with the flow gates, `signoff run --early` and the floorplan and chain check |
| `make bench` | the bench runs in Verilator, a few seconds each |
| `make bench-bubbles` | the sustained workload for seeds 1 to 8 with a probe that counts the bubbles of its window by cause (write-back table full, lookup backlog, fill, pin, batch numbers, supply) |
| `make synth-units` | synthesis with each unit kept as a module, for the cell count of each unit |
| `make enable-timing` | the latest clock-gate enables of the synthesized netlist at SS with ideal clocks and no wires |
| `make enable-depth` | the depth of every clock gate's enable in two-input gate levels, from the RTL |
| `make proof-entry-gate` | the SymbiYosys proof that a scan entry whose control clock gate opens on further cycles equals the entry as designed; `proof-entry-gate-selftest` plants three faults in the enable |
| `make model` | both Murphi models, and each rule they forced switched back to show its counterexample (outside CI, about 5 minutes) |
| `make model-python` | the reference model's tests |
| `make place`, `cts`, `grt`, `route`, `final` | the flow up to that stage; `make do-cts` and the like run one stage on the databases already built, `make do-drt` detailed routing alone, `make do-gds` the GDS again |
| `make do-grt-repair` | timing repair on the global routes in a session of its own (`flow/txs/grt_repair.tcl`); `make grt` runs it once for each database that the global-route stage writes, and keeps the stage's own result as `5_1_grt_hook.odb` |
| `make first-pass` | the variant `first` on a copy of the base variant's global route: two detailed-routing iterations, then the final stage and GDS, for an early sign-off run (`-D flow_variant=first`) |
| `make repair` | the repair stage on the routed database, called the timing ECO in runs up to r14: sign-off's extraction of the base (`SIGNOFF_OUT`) read in, setup in functional mode, hold with `scan_en` free, clock nets and unchanged wires kept, only the changed nets routed again (`REPAIR_REROUTE=all` routes everything), finished to GDS in the `repair` variant; sign-off and the own checks read it with `FINAL_VARIANT=repair` (not yet judged, see "Closed and open") |
| `make eco` | the ECO revision on the routed base database (`eco/eco.tcl`): context pins on the north edge, the ECO's budgets (`eco/func.sdc`, `eco/shift.sdc`), repair of the moved paths and routing of the changed nets, finished to GDS in the variant `eco` |
| `make signoff` | both revisions to GDS (and the repair stage with `FINAL_VARIANT=repair`), `signoff run` on `signoff/txs.toml` and `signoff/txs_eco.toml`, then the own checks on both final databases and netlists, and the ECO's loss against the base outside the moved interfaces (`make no-loss`) |
| `make release` | `signoff run --release` on both revisions as built, each into a folder of its own under `build/signoff-release/` (every check; an open item fails it); `make signoff SIGNOFF_FLAGS=--record` records a run's figures |
| `make views` | hand-off views of both revisions into `build/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF of each corner and the SDC of each mode (`views-base`, `views-eco` for one) |
| `make pin-table` | `doc/pins_base.txt` and `doc/pins_eco.txt` from the final databases |
| `make sim-checks`, `phys-checks` | the own checks; `sim-selftest` and `phys-selftest` plant a fault for each, `no-loss-selftest` damages a copy of the runs in `tests/cases/no_loss/` |
| `make shift-coverage` | the scan-input pins that sign-off timed in shift mode, flops behind gates and ungated flops counted apart |
| `make timing-reports` | constraint, annotation and path reports of each mode at each corner, one session each |
| `make flow-images`, `layout-image`, `ir-map` | pictures of the placement, the final layout and the drop map; `SIGNOFF_OUT` names the sign-off run that `ir-map`, `timing-excerpts`, `timing-reports` and `own-checks` read (default `build/signoff/txs`) |
| `make timing-excerpts` | the worst setup and hold path of each mode at SS and FF, copied from the last sign-off run into `runs/signoff_paths/` |

Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `txs.sv` is the top |
| `sim/` | simulation models of the two SRAM macros and of the clock-gate cell |
| `tb/` | the self-checking top-level bench, the scan-flush and reset benches for the netlist, and in `tb/proof/` the proof for the scan entry's control clock gate |
| `model/` | Python reference model and its tests; Murphi models in `model/murphi/` |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/txs/` | flow configuration and hook scripts |
| `eco/` | the ECO revision: its script, pin placement and SDCs |
| `scripts/` | flow gates, the floorplan and chain check, and the own checks |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, the feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | run table, run records, pictures |
| `tests/cases/` | inputs that the project's own checks are tested on |
