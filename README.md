# Nantes-TXS

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It takes
128-bit descriptor summaries from the work-queue fetch engine, holds 256 of them in SRAM, groups descriptors of one
connection into batches of up to eight, pins each batch's connection context in a 4-way cache of 1,024 contexts, and
sends one 256-bit descriptor-plus-context beat per cycle to the packet builder. It is one flat block in ASAP7 with twelve
SRAM macros, clocked at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C). It comes in two revisions: the base, and
the ECO revision, which moves the context-memory interface to the north edge with tighter port budgets.

![routed layout of the base revision (run rel6, the variant vucdv), M2 to M7](runs/final_rel6_layout.png)

The design is **not signed off**, and the sources at the head are not laid out yet. Since run rel6, whose layout
and sign-off give the figures below, four faults have been mended in the sources, each with a test that fails before
the mend and passes after it:

| fault | mend | test |
| --- | --- | --- |
| a refill after a flush carried the flushed line's state, and the memory's change to the context was lost | the issue unit's running state serves only a batch whose first member read comes right after the last member read of its line | four trials in the bench's `fills` run (D2 0 to 3,000 cycles after the writeback); eight errors on rel6's RTL |
| the sustained rate fell to 659 descriptors per 1,000 cycles when nearly every lookup misses | four changes in the context data unit and the tag pipeline (see "Closed and open"); 872 at the head, still under the goal | the workload run measures three phases at the requirement's edge |
| the 34 release pins stood on neighbouring tracks, out of order (an integer pitch of 0) | floating-point pitch; the pins spread from x = 4.33 to 27.66 um | the floorplan check judges each pin group's order and spacing; `selftest-pin-groups` places the pins as before and the check fails |
| `scan_en` was timed in no sign-off mode | shift mode leaves it free, with the 40% tester budget | `make shift-coverage` counts the SE pins that sign-off timed; it has not yet run on a layout of the mended sources |

Run rel7 lays the base revision out again from these sources (`runs/flow_24_mended_sources.rst`): `make signoff
NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record` in a clean clone, started at `99486f2` with an empty build folder. Its
global-route stage stopped when the hook's first repair round left overflow after its incremental route (GRT-0116);
commits `06d59cf` and `699b5ac` route every net again in that case, and the run was started again at `699b5ac` on the
stages it had built. Synthesis gave 77,033 cells, the tree -20.7 ps, and the global-route repair -8.95 ps with hold
+9.9 ps by its estimate, with no overflow. When this commit was made (03:23 UTC), detailed routing stood at 584
violations after iteration 13. No routed database, sign-off run or ECO of the mended sources exists yet, so both
revisions' layout and sign-off of these sources, and the ECO made again on the new base, are open.

The figures below come from run rel6 on this machine (`runs/repair_23_rounds.rst`), of the sources at `0992a86`:
`make signoff`'s steps run one by one in the clone of rel4 at commit `0992a86`, whose base stages (synthesis to the
routed database) are those of rel3, a clean clone of `main` at `69d52e5` built from an empty build folder, and whose
`vt` is rel4's. rel6 signs off the variant `vucdv`: rel4's `vt` after the four rounds that `make fix` now runs
(`FIX_ROUNDS = dpin unhold+clkclone dpin vt`: delay cells at the hold misses; the flow's hold cells on failing setup
paths taken out; the two slow clock pins moved to a copy of their leaf buffer; delay cells again; a Vt-swap round),
made one round at a time as the runs vtd, vuc, vucd and vucdv with the same scripts and settings. No `make fix` has
run at the head, and no clean-clone `make signoff` has finished at the head. The base ends **SIGNOFF OPEN** (25
checks passing): open are setup, slew and the rate goal; hold and the clocks check pass. **Release 1.0 is commit
`c1b2b7c`** (branch `release-1.0`, merged into `main`), with r18c as its base. See "Closed and open" for each miss;
parts of the sections below still give rel5's figures (the variant vtd), and say so.

- Base revision (rel6): setup misses by 14.6 ps at SS on 4 endpoints (rel5: 20.3 ps on 6; r18c: 73.9 ps on 735);
  hold is met at every corner (+0.11 ps at FF). The clocks check passes (clock-pin slew 54.6 ps at TT, against 61.2
  ps on 2 pins in rel5). Slew is over 0.32 ns on 200 pins at SS (60 of them leaf-buffer inputs on the wide clock
  gates' driver nets). The register skew of the own check is 271.9 ps against 150, and the sustained rate read 999
  against 1,000 on the earlier, easier workload (659 on the present one). Port budgets, routing, DRC, LVS, IR drop (1.67/2.10%), power (106.97 mW), coverage, mutants,
  equivalence and the gate-level runs pass.
- ECO revision (on the rel6 base): 302 context pins on the north edge, every frozen check passing; **SIGNOFF OPEN**
  with 26 checks passing. Setup -12.5 ps at SS (7 endpoints, the base's path), and hold -0.9 ps at FF on 3
  scan-input pins that meet hold on the base: the ECO's loss outside its interfaces (no-loss check fails), with 1.2
  to 2.0 ps of shift-mode setup.
- The repair stage's other steps (`runs/repair_22_fix.rst`), run together as the variant fix, met setup by
  sign-off's parasitics and passed the clocks check at sign-off, but their 342 rerouted nets lost 205 ps of setup
  to detours, so fix is not taken.

## Targets and results

Figures name their run and commit. rel6 (`runs/repair_23_rounds.rst`) gives the headline figures above, from commit `0992a86`; the table below still gives rel5's. rel5 ran in rel4's clone, whose build folder holds rel3's base stages and rel4's
`vt` (`make vt` at `5915b44`): the repair session `REPAIR_STEPS=dpin make do-repair REPAIR_VARIANT=vtd
REPAIR_FROM_VARIANT=vt` with sign-off's extraction of vt, at `6aa0745` (run vtd, 8 threads), then at `44317b3` the
ECO on vtd (`make do-eco FINAL_VARIANT=vtd`; its first route session was killed by the kernel for memory while two
sign-off runs shared the machine, and the second ran alone beside one), `signoff run` on both revisions with
`--record` (which wrote `runs/signoff.csv`), and the own checks. Those are the steps of `make signoff` with
`FINAL_VARIANT=vtd`; the clone's scripts were at `44317b3`, whose flow differs from the head's only in
`make fix`'s settings. rel4 is `make signoff NUM_CORES=8 CPUS=7-14 SIGNOFF_FLAGS=--record` at `5915b44` on rel3's
base stages; rel3 is `make signoff NUM_CORES=8 CPUS=0-7` in a clean clone at `69d52e5` with an empty build
folder, whose base flow and `make vt` ran and whose ECO route session was killed by the kernel for memory. Records:
`runs/repair_22_fix.rst` (vtd, vtf, fix and rel5), `runs/repair_21_clock_passes.rst` (rel3, rel4 and vtr),
`runs/repair_20_vt_signoff.rst` (vt and rel2), `runs/repair_19_routed.rst`, `runs/grt_18_calibration.rst` (r18c),
`runs/eco_18_north_pins.rst` (eco18, release 1.0's ECO), `runs/runs.csv`, and the worst paths of rel5's base
sign-off in `runs/signoff_paths/`. The column r18c gives release 1.0's base figures where they differ.

| target | requirement | base revision (vtd, rel5) | ECO revision (on vtd, rel5) | r18c (release 1.0) |
| --- | --- | --- | --- | --- |
| core clock, setup | 937.5 MHz (1066.6 ps) at SS | -20.3 ps at SS (6 endpoints, 0.068 ns), +188.9 ps at TT, +298.5 ps at FF | -21.8 ps at SS (11 endpoints, 0.082 ns, the base's path), +109.5 ps at TT, +180.0 ps at FF | -73.9 ps at SS (735 endpoints, 13.2 ns) |
| hold | met at every corner | met: +18.9 ps (SS), +9.8 ps (TT), +0.012 ps (FF) | +18.9, +9.8, -0.9 ps (FF, 4 scan-input pins) | -15.8 ps at FF, 30 endpoints |
| shift mode | 100 MHz | setup +5.45 ns at SS; hold as in func mode | setup +5.46 ns at SS; hold as in func mode | setup +5.45 ns |
| port budgets | base: in 480/450/400 ps, out 480/420/400 ps; ECO: context 560/530 ps, issue 500 ps | met on every port path | met (the `sdc` check of `txs_eco` holds the ECO's budgets); `scripts/interface_slack.py` was not run on rel5 (rel2: context inputs +26.7 ps at SS) | met |
| no loss outside the moved interfaces | ECO no worse than the base, never negative | | fails: the base's negative setup remains; setup at SS 1.5 ps, hold at FF 0.9 ps (now negative) and shift setup 0.6 to 1.5 ps below the base (`make no-loss`) | |
| frozen clock network, flops, macros; at most 3% changed | ECO | | frozen checks pass; 1 cell added, 4 moved, 67 resized: 0.006%; 401 nets routed again | |
| sustained issue rate | 1,000 descriptors per 1,000 cycles, batches of two, fills and pins answered within 40 cycles | the head's RTL: 872 in `test=workload`'s phase of 16,384 connections (nearly every lookup misses), 979 with 2,048 and 1,000 with 256 (sign-off's bench at `99486f2`); rel6's RTL read 659 in that phase | the base's RTL | 999 on the earlier workload (1,536 connections, batches of 2.20, answers within 20 cycles) |
| average batch, hit latency | 2.00 or more; at most 8 edges | 2.00 (the workload offers pairs); 7 | the base's RTL | 2.20; 7 |
| cells | about 50,000; the planned size is the synthesized count | 77,233 after synthesis (sign-off), 89,546 placed in the final layout (vt's and 4 delay cells) | 89,547 placed | 89,542 |
| SLVT share | at most 25% of cells | 15.79% | 15.86% | 14.85% |
| utilization | 56% at the start | 62.44% in the final layout | 62.44% | 62.44% |
| outline | about 1.6:1, die area at most 36,600 um2 | core 237.6 x 146.88 um (1.62:1), die 241.92 x 151.2 um (36,578 um2) | same | same |
| clock tree | register skew 150 ps (own check), port registers within 53.3 ps, clock-pin slew 60 ps at TT | r18c's tree with 11 clock cells at slower Vts: register skew 271.8 ps SS, 244.6 ps FF, insertion up to 668.4 ps (600); port registers 44.8 ps (pass); clock-pin slew 61.2 ps on 2 pins | the base's frozen tree: 271.5 ps SS; port registers 43.5 ps (pass); 61.2 ps on 2 pins | r18c's tree |
| slew | Liberty limit 0.32 ns | 200 pins over at SS, 132 at TT, 131 at FF | 204, 132, 131 | 411, 135, 131 |
| routing layers | signals M1 to M7, power M8 and M9 | kept; rel3's wires, and the delay cells' 8 nets routed again; routing, DRC and LVS pass | kept; routing, DRC and LVS pass | clean detailed route (17 iterations) |
| static IR drop | within 3% per rail | 2.10% on VSS, 1.67% on VDD, with 1.5 mW for each macro (estimate: typical-only SRAM models) | 2.10% on VSS, 1.67% on VDD | the same |
| power | reported | 107.0 mW at TT on the workload | 107.1 mW | 106.9 mW |
| pins | base: context south; ECO: context north, the rest in place | `doc/pins_base.txt` (`make pin-table` on rel2's vt wrote it unchanged; not run on rel5) | `doc/pins_eco.txt` (`make pin-table` on rel2's ECO wrote it unchanged; not run on rel5) | |

Coverage and mutants: rel5's, rel4's, rel2's and r18c's whole sign-off runs gave the same figures and the same survivors as the run below: lines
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

## Release 1.0

Run rel: a clean clone of `main` at `248ab7e` with an empty `build/`, started with `make signoff NUM_CORES=8
CPUS=0-7 SIGNOFF_FLAGS=--release` (08:30 UTC). During the base revision's detailed routing (10:46) the clone was
fast-forwarded to `c1b2b7c`, which changes four files that no stage reads before the sign-off runs and the own
checks: `scripts/sim.mk` (the netlist simulations make the clock-gate models they load; at `248ab7e` they stopped in a
fresh build folder), `scripts/interface_slack.py` (new), `runs/signoff.csv` (eco18's `txs_eco` record) and
`signoff/pending` (the ECO's rows at eco18's figures). So its flow, ECO and sign-off are those of `c1b2b7c`. The head (`main`) differs from release 1.0 in two ways.
`make signoff` there signs off the variant `fix` (the Vt-swap repair on the routed base, then delay cells at the hold misses; run rel5 as vtd), and starts the ECO
from it. It also routes the ECO's changed nets in new sessions (commit `95098ca`), where release 1.0 retried within
one session.

| step | result |
| --- | --- |
| base flow, 8 threads | identical to r18c: the global-route repair read -15.7 ps and hold -4.9 ps as r18c's did; detailed routing clean after 17 iterations; `5_route.odb` and `6_final.v` equal r18c's byte for byte |
| ECO (`make do-eco`) | identical to eco18: one stop on a pin without an access point, retried in the session; `5_route.odb` and `6_final.v` equal eco18's |
| `signoff run signoff/txs.toml --release` | **SIGNOFF FAIL**, 25 checks passing, among them `record` (every figure within its margin of `runs/signoff.csv`), routing, drc, lvs, ir, power, coverage, mutants (28 of 30 and 16 of 20), gatesim, equiv and rtl; failed: slack (setup -73.9 ps at SS, hold -15.8 ps at FF), clocks (clock-pin slew 61.2 ps at TT), electrical (411 pins over 0.32 ns at SS) and the goal `bench_issue_per_kcycle` (999), the rows of `signoff/pending`, which a release does not allow; `frozen`, antenna, rebuilt, levels and faults not applicable |
| `signoff run signoff/txs_eco.toml --release` | **SIGNOFF FAIL**, 26 checks passing, among them `record`, `frozen` (ports, logic, clock tree, pins, pin order, outline) and the ECO budgets in `sdc`; failed: the same four, at eco18's figures (setup -71.8 ps, hold -16.9 ps) |
| own checks on both revisions | cell mix, floorplan (the ECO with the context pins north), scan flush (16 chains, 15,941 flops, 2,058 shift edges) and four-state reset pass on both; the clock-tree check fails on both (271.8 and 271.5 ps of register skew at SS); the no-loss check fails as for eco18. `make signoff` ended with status 2, in 235 minutes |
| `make views` afterwards, in the same clone | both revisions' views (GDS, LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF of each corner, SDC of each mode) into `build/views/`, from the release runs' extraction, in 8 minutes |

## Closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes for both revisions
(`doc/integration.rst`), review table (`doc/design_review.rst`, R1 to R17), the two Murphi models and the Python
reference model, the RTL of every unit, the top-level bench (twelve runs), constraints for both modes and the ECO's
own SDCs, the flow to GDS with scan, clock gates, the tree and the power grid, the Vt-swap repair on the routed
database (`make vt`), the repair stage on it (`make fix`), the ECO revision on the final base (rel5), the hand-off views (`make views`), whole sign-off runs of both revisions and their records, the project's
own checks with their self-tests, release 1.0, and CI. The layout, sign-off and ECO of the mended sources are open
(run rel7 above). CI (`.ci/run`, which calls `make ci`) passed in a clean clone with an empty HOME at commit `5915b44`
in 923 seconds, at `44317b3` in 660 seconds, at `e12ca10` (`make fix`'s settings, the records and documents of rel5)
in 679 seconds and at `2dffa23` (`make fix`'s four rounds, the records of rel6) in about 640 seconds, on 7 cores
(`CPUS=8-14 NUM_CORES=7 BENCH_CPUS=11-14`) beside the flow runs, and at `99486f2` (the mended sources) in 11 minutes
50 seconds on 3 cores (`CPUS=0-2 NUM_CORES=3 BENCH_CPUS=0-2 BENCH_THREADS=3`) beside rel7.

| check | command | result | on |
| --- | --- | --- | --- |
| scan flush through all 16 chains (Icarus) | `make sim-checks` | pass: 996 or 997 flops a chain, 2,058 shift edges | final netlists of vtd and its ECO, rel5 |
| four-state reset (Icarus), control outputs known | `make sim-checks` | pass | final netlists of vtd and its ECO, rel5 |
| SLVT share and utilization | `make cell-mix` | pass: 15.79% and 62.44% (vtd), 15.86% and 62.44% (ECO) | final databases, rel5 |
| floorplan, pins, macros, chains and scan enables traced in the database | `make floorplan-check` | pass on vtd, and on its ECO with the context pins north | final databases, rel5, CI |
| clock insertion and skew, each corner alone | `make clock-tree-slow clock-tree-fast` | fail: register skew 271.8 ps (SS) and 244.6 ps (FF) over 150 ps, insertion 668.4 ps over 600 ps at SS; the ECO, the same frozen tree, 271.5 ps | vtd and its ECO, rel5 |
| shift-mode timing of the scan inputs, gated and ungated flops | `make shift-coverage` | all 15,559 gated and 382 ungated flops timed for setup and hold at SS and FF, none negative (worst SI hold at FF +0.2 ps) | vtd's final database and sign-off run, rel5 (as part of `make shift-coverage-selftest`) |
| ECO's loss outside the moved interfaces | `make no-loss` | fail (see the table above) | vtd against its ECO, rel5 |
| self-tests (each check on a planted fault, rel5) | `make sim-selftest phys-selftest no-loss-selftest shift-coverage-selftest proof-entry-gate-selftest` | every check fails as it should | sim, phys and shift-coverage self-tests on vtd's final netlist, database and sign-off run (rel5; the ideal-clock test first on the routed database, where the check fails for the tree's skew and the test so missed, then on rel3's placement, where it failed as it should); no-loss on `tests/cases/no_loss`; the proof on the head's RTL |

The netlist simulations could not run in a fresh build folder at `248ab7e`: their targets did not make the clock-gate
wrappers (`asap7_icg.v`) that they load, which an earlier build folder had left in place. eco18's own checks showed it,
and `e1d4b2f` adds the dependency, in release 1.0.

Open, each with its figure in `signoff/pending`:

- Timing on the base (rel6): setup -14.6 ps at SS (4 endpoints, 0.028 ns in all); hold is met (+0.11 ps at FF).
  - `make fix`'s rounds (`runs/repair_23_rounds.rst`): `dpin` met hold on rel4's vt; `unhold` took out the flow's
    hold cells on failing setup paths (-20.3 to -18.8 ps); the Vt-swap round after it reached -14.6 ps, the same
    figure in its session and at sign-off, with every cell on the worst path SLVT.
  - The worst path, from `u_ingress.buffer_count[0]` to `u_scan.g_entry[11].u_entry.lookup_due`, runs through weak
    drivers on long wires. The `sizes` step mends it by sign-off's parasitics, but with its 40 resized cells and 190
    nets routed again (run vucs) setup read -16.3 ps on 17 endpoints and hold -15.1 ps, so it is not taken; judging
    sizes on routed wires, or with fewer nets routed again, is what is left to try.
- Clock tree: the wide clock gates drive their leaves through BUFx24 driver nets that their global routes make far
  longer than placement's estimate (one net of 13 leaves over 166 um: 63.8 fF to 110.1 fF), so the register skew of
  r18c's tree (unchanged in rel6 but for one leaf copy) is 271.9 ps at SS (own check, rel6), and 60 leaf inputs are
  over 0.32 ns at SS. The clock-pin slew is closed in rel6: the repair stage's `clkclone` step gave the two flops
  that were 1.2 ps over the limit at TT a copy of their leaf buffer, and the clocks check passes (54.6 ps at worst). The branch `r19` copies each wide gate by region: at global route it read 167.4 ps
  of skew but lost setup (-49.9 ps against -15.6 ps by the same estimate), and it is not finished.
- Slew over 0.32 ns on 200 pins at SS (r18c: 411): besides the leaf inputs on the clock tree, scan-enable,
  scan-input and data pins and flop outputs behind weak drivers. The `slews` step (55 drivers one size up) took
  the count to 153 on fix, but that variant's rerouted nets made a new worst of 0.908 ns.
- The ECO revision (on the rel6 base): its setup miss is the base's; the no-loss check fails by 1.0 ps of hold at FF
  (three scan-input pins, now negative) and 1.2 to 2.0 ps of shift-mode setup on paths that the ECO did not change
  (rel5: also 1.5 ps of setup at SS). On eco18 (on r18c) the same kind of loss was traced on the worst hold path: the capture clock
  comes 1.2 ps later, because the frozen clock nets it passes load more in the ECO's extraction (10.88 to 12.01 fF on
  `clkbuf_1_1_0_clk`), where the rerouted context nets cross them. On rel5 the paths were not traced one by one.
  Moving each context port's cell under its north pin (branch `eco-port-cells`, run eco18b) read 30.5 ps better by
  the ECO's estimate but 16.6 ps worse at sign-off, and is not taken.
- The sustained rate: 872 descriptors per 1,000 cycles at the head, in the workload's phase in which nearly every
  lookup misses (16,384 connections, batches of 2.00, fills and pins answered at 36 to 40 cycles), against 1,000.
  Four changes, each from bubbles counted by `make bench-bubbles`, raised that phase from 659: eviction reads start
  at the edge that empties the writeback data register, victims are read one allocation ahead and one in each cycle,
  a waiting fill completion takes its tag macro from a recency clear, and single-way operations are held back only at
  three waiting fill completions. Of the 1,278 bubbles left in that window (seed 1), the tag pipeline had nothing to
  look up in 860 cycles, because a miss takes about 51 cycles from insert to a resident line and the 48 scan entries
  then all wait for fills; the rest are cycles with the allocation buffer full (161) or an operation or lookup held
  for a fill completion that lost its tag macro to the read-modify-write (144 and 115). The tag read port is fully
  used at batches of two. The goal row of `signoff/pending` gives the figure.
- The fills run refills a line into the same way after a flush (four trials) and after an eviction by another
  connection's allocation (twelve trials, from one edge behind the evicting allocation to 3,000 cycles after the
  writeback). The eviction trials pass on the RTL before the refill mend as well, because the evicting connection's
  batch always stands between the two batches of the evicted line. A line evicted and filled again with no batch
  between, which only erroneous releases allow, is not tested. A fill that lands while the write-back table still
  holds an entry of its set and way (the entry must be dropped) is reached only by the fills run's eight trials for
  it, which hold back sixteen fills so that the table cannot drain. A probe of internal signals (not committed) saw
  that case in those eight trials and in no other run. With the drop disabled in a scratch copy of the RTL, the fills
  run failed with 48 errors and the other eleven runs passed.
- `bench_batch_x100` reads exactly 200, the goal, because the workload offers pairs; one split pair would fail it.
- The cell count: 77,233 after synthesis against about 50,000 first planned; the planned size is now the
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
| `make bench-bubbles` | the sustained workload for seeds 1 to 8 with a probe that counts, in each phase's window, the bubbles by cause (write-back table full, lookup backlog, fill, pin, batch numbers, supply), the tag pipeline's cycles by use and idle cause, and the waits of victim reads and fill requests |
| `make synth-units` | synthesis with each unit kept as a module, for the cell count of each unit |
| `make enable-timing` | the latest clock-gate enables of the synthesized netlist at SS with ideal clocks and no wires |
| `make enable-depth` | the depth of every clock gate's enable in two-input gate levels, from the RTL |
| `make proof-entry-gate` | the SymbiYosys proof that a scan entry whose control clock gate opens on further cycles equals the entry as designed; `proof-entry-gate-selftest` plants three faults in the enable |
| `make model` | both Murphi models, and each rule they forced switched back to show its counterexample (outside CI, about 5 minutes) |
| `make model-python` | the reference model's tests |
| `make place`, `cts`, `grt`, `route`, `final` | the flow up to that stage; `make do-cts` and the like run one stage on the databases already built, `make do-drt` detailed routing alone, `make do-gds` the GDS again |
| `make do-grt-repair` | timing repair on the global routes in a session of its own (`flow/txs/grt_repair.tcl`); `make grt` runs it once for each database that the global-route stage writes, and keeps the stage's own result as `5_1_grt_hook.odb` |
| `make first-pass` | the variant `first` on a copy of the base variant's global route: two detailed-routing iterations, then the final stage and GDS, for an early sign-off run (`-D flow_variant=first`) |
| `make vt` | the Vt-swap repair on the routed database, from which `make fix` starts: sign-off's extraction of the routed base (`signoff run --only parasitics`), then setup, clock, slew and hold passes of Vt swaps chosen with that extraction kept (`flow/txs/vt_repair.tcl`), made on the routed database with no router so that every wire stays (`flow/txs/vt_apply.tcl`), finished to GDS in the variant `vt` (`VT_ROUNDS` rounds, 1 by default); `make do-repair-vt REPAIR_VARIANT=... REPAIR_FROM_VARIANT=... REPAIR_SPEF=...` runs one round |
| `make fix` | the repair stage's rounds on vt, the variant that `make signoff` signs off: for each round of `FIX_ROUNDS` (`dpin unhold+clkclone dpin vt` by default) sign-off's extraction of the variant before it, then that round's steps of `flow/txs/route_repair.tcl` (joined by +; `dpin` with `FIX_HOLD_GUARD` ps of hold guard, 0 by default, `clkclone` with `FIX_CLOCK_PIN_SLEW`, 65 ps at SS) with the changed nets routed again, or for `vt` a Vt-swap round, which routes nothing; rounds write `fix1` to `fix3`, the last `fix`, finished to GDS |
| `make repair` | the repair stage with sizing, buffers and rerouting on the routed database: sign-off's extraction of the base (`SIGNOFF_OUT`) read in, setup in functional mode, hold with `scan_en` free, clock nets and unchanged wires kept; the changed nets are routed in route sessions of their own (`flow/txs/repair_route.tcl`), up to eight, each started again on a retry database when the router stops on a pin without an access point; finished to GDS in the `repair` variant; sign-off and the own checks read it with `FINAL_VARIANT=repair` (repair-19 did not route: see "Closed and open"); `REPAIR_STEPS` (design, setup, hold; or wires and dpin, buffers on the long wires of failing paths and delay cells at the D pins that miss hold) and `REPAIR_HOLD_MARGIN` choose a part of it, `REPAIR_VARIANT` and `REPAIR_FROM_VARIANT` the variants |
| `make eco` | the ECO revision on the final base database (`FINAL_VARIANT`, `fix` by default; `eco/eco.tcl`): context pins on the north edge, the ECO's budgets (`eco/func.sdc`, `eco/shift.sdc`), repair of the moved paths, routing of the changed nets in route sessions (`eco/eco_route.tcl`, as for `make repair`; release 1.0 retried in one session), finished to GDS in the variant `eco` |
| `make signoff` | both revisions to GDS (the base through `make vt` and `make fix`, or the variant that `FINAL_VARIANT` names: `vt`, `base`, `repair`), `signoff run` on `signoff/txs.toml` (`-D flow_variant`) and `signoff/txs_eco.toml` (`-D base_variant`, the database its frozen checks compare with), then the own checks on both final databases and netlists, and the ECO's loss against the base outside the moved interfaces (`make no-loss`) |
| `make release` | `signoff run --release` on both revisions as built, each into a folder of its own under `build/signoff-release/` (every check; an open item fails it); `make signoff SIGNOFF_FLAGS=--record` records a run's figures |
| `make views` | hand-off views of both revisions into `build/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF of each corner and the SDC of each mode (`views-base`, `views-eco` for one) |
| `make pin-table` | `doc/pins_base.txt` and `doc/pins_eco.txt` from the final databases |
| `make sim-checks`, `phys-checks` | the own checks; `sim-selftest` and `phys-selftest` plant a fault for each, `no-loss-selftest` damages a copy of the runs in `tests/cases/no_loss/` |
| `make shift-coverage` | the scan-input and scan-enable pins that sign-off timed in shift mode (flops behind gates and ungated flops counted apart, and the clock gates' test enables); `make own-checks` runs it |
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
