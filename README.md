# Nantes-TXS

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It takes
128-bit descriptor summaries from the work-queue fetch engine, holds 256 of them in SRAM, groups descriptors of one
connection into batches of up to eight, pins each batch's connection context in a 4-way cache of 1,024 contexts, and
sends one 256-bit descriptor-plus-context beat per cycle to the packet builder. It is one flat block in ASAP7 with twelve
SRAM macros, clocked at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C). It comes in two revisions: the base, and
the ECO revision, which moves the context-memory interface to the north edge with tighter port budgets.

![routed layout of the base revision (run rel7b, the variant fix), M2 to M7](runs/final_rel7b_layout.png)

The design is **not signed off**. The sources at `cb0e11b` are laid out, repaired, given the ECO and run through
sign-off as run rel7b (`runs/flow_24_mended_sources.rst`), and the figures in this README come from that run unless
they name another. Setup and hold are met at every corner in both modes, on both revisions. What stays open is the
port-register skew of two scan-chain heads, slew on 52 pins, the ECO's 1.1 ps loss of shift-mode setup, and the
sustained rate goal. The head differs from `cb0e11b` in the bench's new fill trials, the scan-enable reports of
`make timing-reports`, the records and the documents. Four faults were mended in the sources since rel6, each with
a test that fails before the mend and passes after it:

| fault | mend | test |
| --- | --- | --- |
| a refill after a flush carried the flushed line's state, and the memory's change to the context was lost | the issue unit's running state serves only a batch whose first member read comes right after the last member read of its line | four trials in the bench's `fills` run (D2 0 to 3,000 cycles after the writeback); eight errors on rel6's RTL |
| the sustained rate fell to 659 descriptors per 1,000 cycles when nearly every lookup misses | four changes in the context data unit and the tag pipeline (see "Closed and open"); 872 at the head, still under the goal | the workload run measures three phases at the requirement's edge |
| the 34 release pins stood on neighbouring tracks, out of order (an integer pitch of 0) | floating-point pitch; the pins spread from x = 4.33 to 27.66 um | the floorplan check judges each pin group's order and spacing; `selftest-pin-groups` places the pins as before and the check fails |
| `scan_en` was timed in no sign-off mode | shift mode leaves it free, with the 40% tester budget | `make shift-coverage` counts the SE pins that sign-off timed: all 15,943 flops' and 593 clock gates' SE pins at SS and FF in rel7b |

rel7b is run rel7's clone (a clean clone of `99486f2`, built from an empty build folder with `make signoff
NUM_CORES=12 CPUS=3-14`), brought to `cb0e11b` and built again from global placement. rel7's detailed routing
stalled in one spot north of the window macros, where the scan stitch's links back across each band met in
repair_design's wire buffers. `cb0e11b` stitches each gate's group of flops from its nearer end, which took the
placed chains from 155 to 105 mm and the wire buffers from 1,132 to 108. Global routing then read +2.44 ps of setup
with no overflow, and detailed routing was clean after 14 iterations in 36 minutes. Run at 12 threads on CPUs 3 to
14: `make grt`, `make fix` (the Vt-swap repair and the four repair rounds, of which only the first changed
anything: one delay cell), then the ECO on `fix` (`make do-eco FINAL_VARIANT=fix NUM_CORES=8 CPUS=7-14`) beside
the base's `signoff run signoff/txs.toml -D flow_variant=fix --record -j 6`, and the ECO's sign-off
(`signoff/txs_eco.toml -D base_variant=fix --record -j 8`) beside the base's own checks. These are `make
signoff`'s steps, run by hand so that the ECO and the base's sign-off could share the machine.

- Base revision (rel7b, the variant fix): **SIGNOFF FAIL** with 24 checks passing. Setup +0.35 ps at SS and hold
  +0.72 ps at FF at worst, both modes at every corner. The `slack` check failed only because `signoff/pending` at
  `cb0e11b` still held its row. With the row removed, `signoff run signoff/txs.toml -D flow_variant=fix --only slack
  --out build/signoff/slack2` at `835d7e6` passes it (36 of 36 items), and the same run of `txs_eco` as well. `clocks` fails on port-register skew: 72.7 ps at SS against
  53.3 ps on the first flops of scan chains 5 and 6, both behind scan-entry clock gates; clock-pin slew passes (42.6
  ps at TT). Slew is over 0.32 ns on 52 pins at SS, at most 19.5 ps over. The rate goal reads 872. Routing, DRC,
  LVS, IR drop (2.11% VSS, 1.68% VDD), power (105.1 mW), coverage, mutants, equivalence and the gate-level runs
  pass. The own checks all pass, the clock tree's register skew among them (149.2 ps at SS, 120.8 ps at FF, against
  150 ps).
- ECO revision (on rel7b's fix): 302 context pins on the north edge, 7 cells resized and 1 moved (0.001%), every
  frozen check passing; **SIGNOFF FAIL** with 25 checks passing. Setup +0.35 ps at SS and hold +0.92 ps at FF at
  worst; `slack` failed only on its stale pending row, as on the base. `clocks` fails on the base's two port
  registers (71.4 ps at SS), slew is over on 53 pins at SS, and the rate goal reads 872.
- No ECO script or metal patch of the earlier layouts was dropped from the build for rel7b: the I/O ECO
  (`eco/`) ran again unchanged, and `make fix` ran all four of its rounds, of which only the first changed anything.

## Targets and results

Figures name their run. The base and ECO columns come from run rel7b (`runs/flow_24_mended_sources.rst`): the layout
of the sources at `cb0e11b`, signed off with `signoff` 1.6d, whose figures `runs/signoff.csv` records, and the worst
paths of its base sign-off in `runs/signoff_paths/`. The column r18c gives release 1.0's base. Earlier runs' records
are listed in `runs/runs.csv`.

| target | requirement | base revision (rel7b, fix) | ECO revision (on rel7b's fix) | r18c (release 1.0) |
| --- | --- | --- | --- | --- |
| core clock, setup | 937.5 MHz (1066.6 ps) at SS | met: +0.35 ps at SS, +221.0 ps at TT, +318.1 ps at FF | met: +0.35 ps at SS (the base's path), +141.6 ps at TT, +204.9 ps at FF | -73.9 ps at SS (735 endpoints, 13.2 ns) |
| hold | met at every corner | met: +19.8 ps (SS), +11.0 ps (TT), +0.72 ps (FF) | met: +21.7 ps (SS), +12.4 ps (TT), +0.92 ps (FF) | -15.8 ps at FF, 30 endpoints |
| shift mode | 100 MHz | setup +5.32 ns at SS (`scan_en` to a clock gate's test enable); hold as in func mode | setup +5.32 ns at SS; hold as in func mode | setup +5.45 ns |
| port budgets | base: in 480/450/400 ps, out 480/420/400 ps; ECO: context 560/530 ps, issue 500 ps | met on every port path (`sdc`, `slack`) | met (the `sdc` check of `txs_eco` holds the ECO's budgets) | met |
| no loss outside the moved interfaces | ECO no worse than the base, never negative | | fails: shift-mode setup 1.1 ps below the base at SS and 2.5 ps at FF (still +5.32 and +5.48 ns); every functional figure and shift hold equal or better (`make no-loss`) | |
| frozen clock network, flops, macros; at most 3% changed | ECO | | frozen checks pass; 0 cells added, 1 moved, 7 resized: 0.001%; 320 nets routed again in one route session; no clock net changed | |
| sustained issue rate | 1,000 descriptors per 1,000 cycles, batches of two, fills and pins answered within 40 cycles | 872 in `test=workload`'s phase of 16,384 connections (nearly every lookup misses), 979 with 2,048 and 1,000 with 256 | the base's RTL | 999 on the earlier workload (1,536 connections, batches of 2.20, answers within 20 cycles) |
| average batch, hit latency | 2.00 or more; at most 8 edges | 2.00 (the workload offers pairs); 7 | the base's RTL | 2.20; 7 |
| cells | about 50,000; the planned size is the synthesized count | 77,021 after synthesis, 70,522 in the final layout without buffers and ties (sign-off's counts) | the base's cells, 7 resized | 77,233 after synthesis |
| SLVT share | at most 25% of cells | 15.22% | as the base | 14.85% |
| utilization | 56% at the start | 61.29% in the final layout | as the base | 62.44% |
| outline | about 1.6:1, die area at most 36,600 um2 | core 237.6 x 146.88 um (1.62:1), die 241.92 x 151.2 um (36,578 um2) | same | same |
| clock tree | register skew 150 ps (own check), port registers within 53.3 ps, clock-pin slew 60 ps at TT | register skew 149.2 ps SS, 120.8 ps FF, insertion up to 501.5 ps (pass); port registers 72.7 ps at SS on 2 of 746 (fail); clock-pin slew 42.6 ps | the base's frozen tree; port registers 71.4 ps at SS on the same 2 (fail) | register skew 271.8 ps; port registers 44.8 ps; clock-pin slew 61.2 ps |
| slew | Liberty limit 0.32 ns | 52 pins over at SS, 18 at TT, 37 at FF, at most 19.5 ps over | 53, 18, 37 | 411, 135, 131 |
| routing layers | signals M1 to M7, power M8 and M9 | kept; routing, DRC and LVS pass | kept; routing, DRC and LVS pass | clean detailed route (17 iterations) |
| static IR drop | within 3% per rail | 2.11% on VSS, 1.68% on VDD, with 1.5 mW for each macro (estimate: typical-only SRAM models) | 2.11% on VSS, 1.68% on VDD | 2.10%, 1.67% |
| power | reported | 105.1 mW at TT on the workload | 105.3 mW | 106.9 mW |
| pins | base: context south; ECO: context north, the rest in place | `doc/pins_base.txt` (`make pin-table` on rel7b wrote it unchanged) | `doc/pins_eco.txt` (unchanged, likewise) | |

Coverage and mutants: rel7b's base sign-off (sources at `cb0e11b`) and `signoff run signoff/txs.toml --only
lock,design,bench,coverage,mutants --out build/signoff/fn2 -j 3` at `a2015b3` (the bench with the eviction and
table trials) gave the same figures: lines 99.81% (1,054 of 1,056), branches 99.33% (446 of 449), mutants 28 of 30
of the general draw and 16 of 20 in control logic, against bars of 90%, 90%, 26 of 30 and 14 of 20, with the
same six survivors as the sign-off runs before it. rel7b's sign-off also passed the twelve bench runs and the 24 gate-level
runs (12 on the synthesized and 12 on the final netlist). The three branches not reached are `txs_ctx_tags.sv` line
571, `txs_ingress.sv` 283 and `txs_scan_entry.sv` 254 (a `LIMIT` pin result), listed in the run's
`coverage/uncovered.txt`. Mutant 26, the issue engine's way register loaded in idle drain cycles, is caught by the
order run since `6daed8b`. The survivors and their reasons are listed under "Closed and open".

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
database (`make vt`), the repair stage on it (`make fix`), the ECO revision on the final base (rel7b), the hand-off
views (`make views`), whole sign-off runs of both revisions and their records, the project's own checks with their
self-tests, release 1.0, and CI. The layout, ECO and sign-off of the mended sources are done (rel7b); the items
below stay open. CI (`.ci/run`, which calls `make ci`) passed in a clean clone with an empty HOME at `99486f2` (the
mended sources) in 11 minutes 50 seconds, at `98db3f6` (the eviction trials) in 10 minutes 39 seconds and at `835d7e6` (the new
scan stitch and the records of rel7b) in 12 minutes 12 seconds, all on 3 cores (`CPUS=0-2 NUM_CORES=3 BENCH_CPUS=0-2 BENCH_THREADS=3`) beside the layout runs, and at earlier commits in 640 to
923 seconds on 7 cores.

| check | command | result | on |
| --- | --- | --- | --- |
| scan flush through all 16 chains (Icarus) | `make sim-checks` | pass: 996 or 997 flops a chain, 15,943 flops, 2,058 shift edges | final netlists of rel7b's fix and its ECO |
| four-state reset (Icarus), control outputs known | `make sim-checks` | pass | final netlists of rel7b's fix and its ECO |
| SLVT share and utilization | `make cell-mix` | pass: 15.22% and 61.29% (fix), the same on the ECO | final databases, rel7b |
| floorplan, pins, macros, chains and scan enables traced in the database | `make floorplan-check` | pass on fix, and on its ECO with the context pins north | final databases, rel7b; CI |
| clock insertion and skew, each corner alone | `make clock-tree-slow clock-tree-fast` | pass: register skew 149.2 ps (SS) and 120.8 ps (FF) against 150 ps, insertion up to 501.5 ps at SS; the ECO 145.9 ps and 119.7 ps | rel7b's fix and its ECO |
| shift-mode timing of the scan inputs and scan enables, gated and ungated flops, clock-gate test enables | `make shift-coverage` | pass: every SI and SE pin of the 15,559 gated and 384 ungated flops and the SE pins of the 593 clock gates timed for setup and hold at SS and FF, none negative (worst SI hold at FF +0.7 ps, SE +3.6 ps) | rel7b's fix and its sign-off run |
| ECO's loss outside the moved interfaces | `make no-loss` | fail: shift-mode setup 1.1 ps lower at SS and 2.5 ps at FF; the rest equal or better | rel7b's fix against its ECO |
| self-tests (each check on a planted fault) | `make sim-selftest phys-selftest no-loss-selftest shift-coverage-selftest proof-entry-gate-selftest` | every check fails as it should, but for the ideal-clock test on the routed database, which missed: the check stopped there for a missing SPEF before it reached the tree, so the test was run again on rel7b's placed database, where it failed as it should; `proof-entry-gate-selftest` was not run on rel7b | the sim, phys and shift-coverage self-tests on rel7b's fix (final netlist, final database and base sign-off run); no-loss on `tests/cases/no_loss` |

The netlist simulations could not run in a fresh build folder at `248ab7e`: their targets did not make the clock-gate
wrappers (`asap7_icg.v`) that they load, which an earlier build folder had left in place. eco18's own checks showed it,
and `e1d4b2f` adds the dependency, in release 1.0.

Open, each with its figure in `signoff/pending`:

- Port-register skew on the base (rel7b): the first flops of scan chains 5 and 6 (`u_scan.g_entry[6].u_entry.qpn[13]`
  and `u_scan.g_entry[38].u_entry.qpn[14]`, which `scan_in[5]` and `scan_in[6]` reach) are clocked 72.7 ps after the
  mean at SS, against 53.3 ps; both sit behind a scan entry's data clock gate. The other 744 port registers are
  within the limit. Starting each chain on an ungated flop, or balancing those two branches, is what is left to try.
- Slew over 0.32 ns on 52 pins at SS (rel6: 200), at most 19.5 ps over: inputs of data gates, scan-input pins, and
  the SE pins of flops and clock gates on the scan-enable tree, which shift mode now times. No clock pin is over.
- The ECO revision's loss outside the moved interfaces: shift-mode setup 1.1 ps below the base at SS and 2.5 ps at
  FF (own check `make no-loss`), on the scan-enable paths, with over 5.3 ns of slack left. The paths were not traced
  one by one on rel7b. Its port-register skew and slew stand as on the base.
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
- The cell count: 77,021 after synthesis (rel7b) against about 50,000 first planned; the planned size is now the
  synthesized count, derived unit by unit in the specification.
- Mutants that survive (rel7b's sign-off and the runs since `6daed8b`): mutants 1 and 11 of the general draw and mutants 91, 101, 104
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
