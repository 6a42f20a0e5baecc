# Nantes-TXS

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It takes
128-bit descriptor summaries from the work-queue fetch engine, holds 256 of them in SRAM, groups descriptors of one
connection into batches of up to eight, pins each batch's connection context in a 4-way cache of 1,024 contexts, and
sends one 256-bit descriptor-plus-context beat per cycle to the packet builder. It is one flat block in ASAP7 with twelve
SRAM macros, clocked at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout of r12b, M2 to M7](runs/final_12b_layout.png)

The design is **not signed off**. The RTL is frozen (commit `af0f0b1`, with three later changes that carry their
reasons). Run r12b is the first layout with a clean detailed route: the router's checker finds no marker, and
sign-off's routing, DRC, LVS and static-drop checks pass on it. Sign-off on r12b's routed database ends
**SIGNOFF OPEN** (24 checks pass). Timing misses by 250.7 ps at SS after extraction and hold by 42.4 ps at FF, the clock tree's skew and
clock-pin slew are over their limits, and slew on scan pins is over 0.32 ns. Every miss stands in `signoff/pending`.
`make signoff` ran from a clean clone to GDS, through the timing ECO, sign-off and the own checks in 4 h 09 min
(r14, commit `ad34182`): it reproduced r12b's routed database exactly, and its ECO stage now routes clean, but
the ECO's database measured worse at sign-off (setup -706.3 ps at SS, hold -302.6 ps), so sign-off and the own
checks read the routed database before it by default: on r14's, at commit `8940967`, sign-off ends **SIGNOFF
OPEN** (25 checks pass, the record among them) with r12b's figures to the last digit. See "Closed and open" below.

The ECO revision (`make eco`, `signoff/txs_eco.toml`) moves the 302 context pins to the north edge over the
hot-state row and repairs only the moved paths. On r15's routed base it added 5 cells and moved 7 (0.013% of
91,017), routed clean, and passes sign-off's `[frozen]` checks, so its clock network is the base's. Its sign-off run
ends **SIGNOFF FAIL** on the base's own misses (slack, clocks, electrical, issue rate, each now pending for
`txs_eco` too) and on its record, which has no row yet. The project's no-loss check fails by 0.1 ps of hold at TT
and up to 1.8 ps of shift-mode setup. See `runs/eco_15_north_pins.rst`.

## Targets and results

Figures name their run. r12b is the base variant at commit `9b7524d` (grid, placement and tree of commit
`6a3d94c`, global route of `9b7524d`), routed to the end, finished and streamed to GDS; its sign-off figures come
from `signoff run signoff/txs.toml -D flow_variant=base --out build/signoff/r12b_rec -j 14 --record` (signoff
1.6d) at commit `6e464c7`, which ended **SIGNOFF OPEN** in 23 minutes, and its own checks from `make own-checks
FINAL_VARIANT=base SIGNOFF_OUT=build/signoff/r12b_base` (the run before it, at `97caade`, on the same database).
r14 is `make signoff FINAL_VARIANT=eco NUM_CORES=7 CPUS=0-6` in a clean clone at commit `ad34182`, with an empty
build folder; its base variant matched r12b's at every stage read (placement, global route, each detailed-routing
iteration), and its figures after the ECO are in `runs/eco_13_reroute.rst`. On its base database, `signoff run
signoff/txs.toml --out build/signoff/r14_base -j 14` at commit `8940967` (17 minutes) and `make own-checks
SIGNOFF_OUT=build/signoff/r14_base` gave every figure of the table below again (setup -250.7 ps, hold -42.4 ps,
port skew 131.0 ps, clock-pin slew 100.1 ps, SLVT 13.30%, register skew 254.8 ps at SS and 183.7 ps at FF). Earlier runs (r11c and before) are in
their records. Records: `runs/eco_13_reroute.rst`, `runs/drt_12_hotspot.rst`, `runs/drt_11_full_pass.rst`,
`runs/runs.csv`, `runs/signoff.csv` (recorded from r12b).

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock | 937.5 MHz (1066.6 ps) at SS | setup -250.7 ps at SS in func mode (1,466 endpoints, 103.7 ns), +99.1 ps at TT, +258.5 ps at FF; hold -14.9 ps (SS), -24.6 ps (TT), -42.4 ps (FF), 95 endpoints at FF, on scan-input pins | `r12b`, sign-off |
| shift mode | 100 MHz; hold at FF read (R11) | setup +5.30 ns at SS; hold as in func mode, -42.4 ps at FF | `r12b`, sign-off |
| sustained issue rate | 1,000 descriptors per 1,000 cycles | 999 (seeds 1 to 8: 999, 999, 1,000, 997, 1,000, 999, 999, 999; 53 bubbles in the eight windows, 8 with the write-back table full and 45 from lookup backlog) | bench `test=workload` and `make bench-bubbles` at commit `c9408fa` |
| average batch | 2.00 or more | 2.20 | bench `test=workload` |
| arrival to issue on a hit | at most 8 edges | 7 | bench `test=latency` |
| cells | about 50,000; the planned size is the synthesized count | 77,245 after synthesis with the twelve macros, derived unit by unit in the specification (Cell count); for r12b's RTL `make synth` gives 77,174 and sign-off counted 77,162 without the macros, with 70,711 logic cells and 91,017 placed cells in its final layout | `make synth` at commit `c9408fa`; `r12b`, sign-off |
| SLVT share | at most 25% of cells | 13.30% of cells | `r12b`, `make own-checks` |
| utilization | 56% at the start | 62.70% in the final layout, macros included | `r12b`, `make own-checks` |
| outline | about 1.6:1 | core 237.6 x 146.88 um (1.62:1), die 241.92 x 151.2 um, fixed at RTL freeze | `flow/txs/config.mk` |
| clock tree | skew and insertion within the specification's 150 ps and 600 ps | register skew 254.8 ps and macro skew 218.1 ps at SS, 183.7 ps at FF; insertion 342.2 to 597.0 ps at SS; sign-off: port-register skew 131.0 ps at SS against 53.3, clock-pin slew 100.1 ps at TT against 60 | `r12b`, `make own-checks`, sign-off |
| routing layers | signals M1 to M7, power M8 and M9 | kept; no global-route overflow; detailed route clean (0 router violations, 1,156,203 um, 1,320,686 vias); no DRC marker outside the stock classes; LVS trace clean | `r12b`, sign-off |
| static IR drop | within 3% per rail | 2.08% on VSS (14.6 mV), 1.67% on VDD (11.7 mV), with 1.5 mW added to each macro's Liberty power | `r12b`, sign-off; map `runs/final_12b_ir_drop.png` |
| ECO revision | context pins north, context 560/530 ps, issue 500 ps, no loss elsewhere, at most 3% of instances added or moved, clock network as the base | 302 pins on the north edge over the hot-state row (M5); 5 cells added, 7 moved, 27 resized (0.013%); routed clean (369 nets); `[frozen]` passes (clock tree unchanged); moved paths meet the ECO budgets where they are their endpoint's worst path (context inputs +7.9 ps at SS); setup -250.7 ps and hold -42.4 ps elsewhere, the base's own misses | `r15-eco`, sign-off; `runs/eco_15_north_pins.rst` |

Coverage and mutants (`signoff run signoff/txs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ver2
-j 2` at commit `6daed8b`, 20 minutes on two cores of a loaded machine): lines 99.43% (1,042 of 1,048), branches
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

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), the
two Murphi models and the Python reference model, the RTL of every unit and its freeze, the top-level bench (twelve
runs), constraints for both modes, the flow to GDS with scan, clock gates, the tree and the power grid, whole
sign-off runs, the project's own checks with their self-tests, and CI: its model tests, sign-off checks and
flow run side by side and passed in a clean clone with an empty HOME in 10 minutes 41 seconds at commit `fbaa38f`
(the same at `429ac77` and, on a new machine, pinned to 8 cores beside a flow run, at `ad34182`; 11 minutes 14 seconds at `fb481ed`; 14 minutes 52
seconds at `b6fe7cb`). Detailed routing and static drop are closed on
r12b. The sign-off run at commit `6e464c7` on its routed database (`signoff run signoff/txs.toml -D
flow_variant=base --out build/signoff/r12b_rec -j 14 --record`, 23 minutes) ended **SIGNOFF OPEN**: 24 checks
passed (lock, size, placement, structure, design, grid, bench, crossings, equivalence, coverage, macros, lvs, gate
simulation of both netlists in 22 of 22 runs, parasitics, corners, power, ir, drc, mutants, routing, exceptions,
constrained, sdc and rtl; antenna is not applicable, as the kit has no antenna rules), and slack, clocks,
electrical and the issue-rate goal are open, each on the pending list with its figure. The run before it, at
`97caade`, ended FAIL only on the four pending rows (routing, drc, lvs, ir) that no longer failed, since removed,
and on the record of r11c's figures. `make signoff` from a clean clone (r14, commit `ad34182`, 4 h 09 min) built
everything to GDS, ran the ECO stage, sign-off on the ECO's database and the own checks; it ended with exit status
2: **SIGNOFF FAIL** on the record check alone (setup and hold slack worse than r12b's recorded figures; 24 checks
passed, slack, clocks, electrical and goals open), and the own clock-tree check failing at both corners, as on
r12b. The same sign-off on r14's base database, the default since commit `8940967`, ended **SIGNOFF OPEN** with
25 checks passed (the record among them), in 17 minutes.

Since commit `c9408fa` every clock gate's enable comes from registers or a few gate levels (the specification's
Clock-gate enables), which takes away the deep enable cones behind r12b's worst path and r11d's: on the synthesized
netlist at SS with ideal clocks and no wires (`make enable-timing`), the latest enable arrives at 607.7 ps, against
846.6 ps with the RTL before it. The bench, coverage and
mutants pass on it, and a run of the bench with the RTL before and after the change side by side showed no difference
at the ports. No layout has been built from it yet, so every timing figure above is still r12b's. The planned size
is the synthesized count, 77,245 cells at that commit with the smallest accepted `SCAN_DEPTH`, against the
requirement's first figure of about 50,000; the specification derives it unit by unit (Cell count), and the scan set
alone takes 42,289 cells.

| check | command | result | on |
| --- | --- | --- | --- |
| scan flush through all 16 chains (Icarus) | `make sim-checks` | pass: 996 or 997 flops a chain, 2,058 shift edges, every flop probed 67 times | final netlist of `r12b` |
| four-state reset (Icarus), control outputs known | `make sim-checks` | pass: known from edge 0 | final netlist of `r12b` |
| SLVT share and utilization | `make cell-mix` | pass: 13.30% of cells, 62.70% | `r12b` final database |
| floorplan, pins, macros, chains traced in the database | `make floorplan-check` | pass: 16 chains of 996 or 997 flops traced (CI runs it on its own placement) | `r12b` final database, CI |
| clock insertion and skew, each corner alone | `make clock-tree-slow clock-tree-fast` | fail at both corners: register skew 254.8 ps (SS) and 183.7 ps (FF) over 150 ps, macro skew 218.1 ps (SS); insertion 342.2 to 597.0 ps (SS) within 600 ps | `r12b`, sign-off's extracted parasitics |
| self-tests (each check on a planted fault) | `make sim-selftest phys-selftest` | every check fails as it should | physical: `r11c` final database (the ideal-clock test on the `r11b` placement); simulation: `place_05` netlist; not run again on `r12b` |

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Timing: setup -250.7 ps at SS after extraction on r12b's routed database, against -167.6 ps at global route.
  The worst paths end at clock gates' enables and at registers on the ungated tree: the tree, built with
  `-no_insertion_delay` to limit hold buffers, clocks each gated branch later by the gate and the buffers below it.
  Hold misses (-42.4 ps at FF) lie on scan-input pins, where the hook's hold repair stops at its 1% buffer limit.
  The timing ECO on the routed database reaches -145.9 ps and +10.0 ps (estimated) on r12b, and since commit
  `40e9e51` it routes clean by destroying every wire and routing the whole design again (r14: clean at iteration
  14). Sign-off reads its database worse: setup -706.3 ps at SS, hold -302.6 ps (r14). Sixteen nets grew to over
  twice their capacitance in that reroute, two clock nets among them (17.0 to 79.2 fF behind the worst hold
  paths), and its repair sized new buffers with no wire estimate (EST-0027; a BUFx2 driving 88.8 fF on the worst
  setup path). Routing only the changed nets (`ECO_REROUTE=changed`, Vt swaps left out: 1,952 nets) was tried on
  r14's base and stopped unfinished for time. So `make signoff` reads the routed database before the repair stage by default
  (`FINAL_VARIANT=repair` for the repair stage's). Earlier experiments on the
  tree and the hook (r11a, r11d, r11e) are in `runs/drt_11_full_pass.rst`. Every flop is SDFHx1, because the scan
  cells are barred from synthesis by `dont_use`; the ECO stage frees the stronger ones.
- Clock skew (port registers 131.0 ps at SS against 53.3 ps) and clock-pin slew (100.1 ps at TT against 60 ps, on
  33 pins behind clock gates), from the same tree.
- Slew over 0.32 ns on 731 pins at SS, on scan-input and scan-enable pins.
- The sustained rate: 999 descriptors per 1,000 cycles against 1,000. `make bench-bubbles` counts the bubbles of the
  workload's window by cause: over seeds 1 to 8 there are 53, 45 of them from lookup backlog (the tag pipeline
  serves a release ahead of every waiting lookup, so bursts of one-beat batches of new connections need two tag
  cycles a beat) and 8 with the write-back table full (fewer than three free entries while one hot-state way takes
  several batches in a row). Serving lookups first while the tag queue holds no pin and at most two entries, for at
  most three cycles of the head, together with a ten-entry table, gave 1,000 on seven of the eight seeds and 999 on
  seed 7 in a trial build, but the bench's fills run then failed its setup for scenario e (E1 never accepted 4 to 6
  cycles after A1's release, because releases were held at the port), and a probe of that trial (not kept) measured
  up to 23 cycles from a release's acceptance to its tag read in the crowding run, against 12 at most at `c9408fa`
  (fills run), so the interface's rule that a release and a lookup accepted more than eight cycles apart keep their
  order would need review. It is not taken. Serving
  lookups first only while the queue holds one entry passes the bench but leaves 999 on six of the eight seeds.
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
| `make first-pass` | the variant `first` on a copy of the base variant's global route: two detailed-routing iterations, then the final stage and GDS, for an early sign-off run (`-D flow_variant=first`) |
| `make repair` | the repair stage on the routed database, called the timing ECO in runs up to r14 (setup in functional mode, hold with `scan_en` free, every wire routed again; `REPAIR_REROUTE=changed` routes only the changed nets), finished to GDS in the `repair` variant; sign-off and the own checks read it with `FINAL_VARIANT=repair` (it measured worse than the routed database in r14, see "Closed and open") |
| `make eco` | the ECO revision on the routed base database (`eco/eco.tcl`): context pins on the north edge, the ECO's budgets (`eco/func.sdc`, `eco/shift.sdc`), repair of the moved paths and routing of the changed nets, finished to GDS in the variant `eco` |
| `make signoff` | both revisions to GDS (and the repair stage with `FINAL_VARIANT=repair`), `signoff run` on `signoff/txs.toml` and `signoff/txs_eco.toml`, then the own checks on both final databases and netlists, and the ECO's loss against the base outside the moved interfaces (`make no-loss`) |
| `make views` | hand-off views of both revisions into `build/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF of each corner and the SDC of each mode (`views-base`, `views-eco` for one) |
| `make pin-table` | `doc/pins_base.txt` and `doc/pins_eco.txt` from the final databases |
| `make sim-checks`, `phys-checks` | the own checks; `sim-selftest` and `phys-selftest` plant a fault for each, `no-loss-selftest` damages a copy of the runs in `tests/cases/no_loss/` |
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
