# Nantes-TXS

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It takes
128-bit descriptor summaries from the work-queue fetch engine, holds 256 of them in SRAM, groups descriptors of one
connection into batches of up to eight, pins each batch's connection context in a 4-way cache of 1,024 contexts, and
sends one 256-bit descriptor-plus-context beat per cycle to the packet builder. It is one flat block in ASAP7 with twelve
SRAM macros, clocked at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C). It comes in two revisions: the base, and
the ECO revision, which moves the context-memory interface to the north edge with tighter port budgets.

![routed layout of the base revision (run rel8, the variant fix), M2 to M7](runs/final_rel8_layout.png)

The design is **not signed off**. The figures in this README come from run rel8 (`runs/flow_25_chain_ends.rst`)
unless they name another: the RTL of `cb0e11b` laid out again with two changes to the flow, the ECO made on it, and
both revisions run through sign-off. Each scan chain now starts and ends on a flop of a small clock gate or of the
ungated tree, which closed the port-register skew (44.2 ps at SS against 53.3 ps; rel7b 72.7 ps). Every design repair
now aims 10% under the slew limit, which took the slew misses from 52 to 14 pins at SS. On the base, setup and hold
are met at every corner in both modes. What stays open is the clock-pin slew of two registers, slew on 14 pins, the
project's clock-tree skew (150.7 ps against 150 ps, from the same two clock pins), the ECO's setup of -0.11 ps on one
path, and the sustained rate goal. The head differs from the sources of rel8 (`56c8282`) in the documents and the
records only.

rel8 is a clean clone of `5074963` with an empty build folder, brought to `9004197` before placement and to `56c8282`
before the last repair round, built with `make grt` and `make signoff NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record`
up to the fourth round of `make fix`. That round left hold -3.78 ps at FF on one ingress input register, so
`56c8282` adds a fifth round (`dpin`), and it was run by hand as `do-fix` runs it. The ECO (`make do-eco
FINAL_VARIANT=fix`, 8 threads) then ran beside the base's `signoff run signoff/txs.toml -D flow_variant=fix --record -j
6`, and the ECO's sign-off (`--record -j 8`) beside the base's own checks. These are `make signoff`'s steps, run by hand
so that the ECO and the base's sign-off could share the machine.

- Base revision (rel8, the variant fix): **SIGNOFF OPEN** with 25 checks passing; `clocks`, `electrical` and `goals`
  are open on their rows of `signoff/pending`. Setup +0.11 ps at SS and hold +0.77 ps at FF at worst, both modes at
  every corner. Port-register skew passes at every corner. The clock pins of `u_scan.g_entry[14].u_entry.qpn[9]` and
  `u_scan.g_entry[45].u_entry.qpn[1]` read 64.8 ps of slew at TT against 60 ps; the repair stage's `clkclone` step
  tried a copy of each leaf buffer and kept neither, because hold from the moved flop fell below its guard. Slew is
  over 0.32 ns on 14 pins at SS and 17 at FF, at most 23.5 ps over. The rate goal reads 872. Routing, DRC, LVS, IR
  drop (2.11% VSS, 1.71% VDD), power (104.9 mW), coverage, mutants, equivalence and the gate-level runs pass. Of the
  own checks, only the clock tree fails: register skew 150.7 ps at SS against 150 ps (120.6 ps at FF).
- ECO revision (on rel8's fix): context pins on the north edge, 48 cells added, 6 resized and 2 moved (0.058%),
  every frozen check passing; **SIGNOFF FAIL** with 25 checks passing. Setup fails at SS by 0.11 ps on one endpoint,
  the base's worst path (`u_scan.copy_match_q[34]` to `u_scan.leader_q[13]`, +0.11 ps on the base), which the ECO
  moved by 0.21 ps; the path was not traced to tell which of the ECO's changes moved it. Hold +1.16 ps at FF at worst.
  `clocks`, `electrical` and `goals` are open as on the base, on the same two clock pins and 14 slew pins.
- No ECO script or metal patch of the earlier layouts was dropped from the build for rel8: the I/O ECO (`eco/`) ran
  again unchanged but for its design repair's slew margin, and `make fix` ran all five of its rounds.

## Targets and results

Figures name their run. The base and ECO columns come from run rel8 (`runs/flow_25_chain_ends.rst`): the layout of
the RTL of `cb0e11b` with the flow of `56c8282`, signed off with `signoff` 1.6d, whose figures `runs/signoff.csv`
records, and the worst paths of its base sign-off in `runs/signoff_paths/`. The column r18c gives release 1.0's base.
Earlier runs' records are listed in `runs/runs.csv`.

| target | requirement | base revision (rel8, fix) | ECO revision (on rel8's fix) | r18c (release 1.0) |
| --- | --- | --- | --- | --- |
| core clock, setup | 937.5 MHz (1066.6 ps) at SS | met: +0.11 ps at SS, +207.3 ps at TT, +303.6 ps at FF | fails at SS: -0.11 ps on 1 of 33,927 endpoints (the base's worst path); +161.1 ps at TT, +219.6 ps at FF | -73.9 ps at SS (735 endpoints, 13.2 ns) |
| hold | met at every corner | met: +22.8 ps (SS), +12.0 ps (TT), +0.77 ps (FF) | met: +22.8 ps (SS), +12.0 ps (TT), +1.16 ps (FF) | -15.8 ps at FF, 30 endpoints |
| shift mode | 100 MHz | setup +5.31 ns at SS (`scan_en` to a clock gate's test enable); hold as in func mode | setup +5.31 ns at SS; hold as in func mode | setup +5.45 ns |
| port budgets | base: in 480/450/400 ps, out 480/420/400 ps; ECO: context 560/530 ps, issue 500 ps | met on every port path (`sdc`, `slack`) | met (the `sdc` check of `txs_eco` holds the ECO's budgets) | met |
| no loss outside the moved interfaces | ECO no worse than the base, never negative | | fails: func setup at SS 0.21 ps below the base (-0.11 ps), shift-mode setup 2.4 ps below at SS, 0.3 at TT, 0.6 at FF (still over +5.3 ns); hold everywhere and func setup at TT and FF equal or better (`make no-loss`) | |
| frozen clock network, flops, macros; at most 3% changed | ECO | | frozen checks pass; 48 cells added, 2 moved, 6 resized: 0.058%; 365 nets routed again; no clock net changed | |
| sustained issue rate | 1,000 descriptors per 1,000 cycles, batches of two, fills and pins answered within 40 cycles | 872 in `test=workload`'s phase of 16,384 connections (nearly every lookup misses), 979 with 2,048 and 1,000 with 256 | the base's RTL | 999 on the earlier workload (1,536 connections, batches of 2.20, answers within 20 cycles) |
| average batch, hit latency | 2.00 or more; at most 8 edges | 2.00 (the workload offers pairs); 7 | the base's RTL | 2.20; 7 |
| cells | about 50,000; the planned size is the synthesized count | 77,021 after synthesis, 70,522 in the final layout without buffers and ties (sign-off's counts) | the base's cells and the ECO's buffers | 77,233 after synthesis |
| SLVT share | at most 25% of cells | 14.90% | 14.90% | 14.85% |
| utilization | 56% at the start | 61.36% in the final layout | 61.40% | 62.44% |
| outline | about 1.6:1, die area at most 36,600 um2 | core 237.6 x 146.88 um (1.62:1), die 241.92 x 151.2 um (36,578 um2) | same | same |
| clock tree | register skew 150 ps (own check), port registers within 53.3 ps, clock-pin slew 60 ps at TT | register skew 150.7 ps SS (fail), 120.6 ps FF, insertion up to 530.4 ps; port registers 44.2 ps at SS (pass); clock-pin slew 64.8 ps at TT on 2 pins (fail) | the base's frozen tree; port registers 43.0 ps; clock-pin slew 64.9 ps on the same 2 pins (fail); register skew 150.7 ps at SS (fail), 120.6 ps at FF | register skew 271.8 ps; port registers 44.8 ps; clock-pin slew 61.2 ps |
| slew | Liberty limit 0.32 ns | 14 pins over at SS, 0 at TT, 17 at FF, at most 23.5 ps over | 14, 0, 17 | 411, 135, 131 |
| routing layers | signals M1 to M7, power M8 and M9 | kept; routing, DRC and LVS pass | kept; routing, DRC and LVS pass | clean detailed route (17 iterations) |
| static IR drop | within 3% per rail | 2.11% on VSS, 1.71% on VDD, with 1.5 mW for each macro (estimate: typical-only SRAM models) | 2.11% on VSS, 1.71% on VDD | 2.10%, 1.67% |
| power | reported | 104.9 mW at TT on the workload | 105.1 mW | 106.9 mW |
| pins | base: context south; ECO: context north, the rest in place | `doc/pins_base.txt` (`make pin-table` on rel8 wrote it unchanged) | `doc/pins_eco.txt` (unchanged, likewise) | |

Coverage and mutants: rel8's base sign-off (the bench of `56c8282`, with the eviction and table trials) gave: lines 99.81% (1,054 of 1,056), branches 99.33% (446 of 449), mutants 28 of 30
of the general draw and 16 of 20 in control logic, against bars of 90%, 90%, 26 of 30 and 14 of 20, with the
same six survivors as the sign-off runs before it. rel8's sign-off also passed the twelve bench runs and the 24 gate-level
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
database (`make vt`), the repair stage on it (`make fix`), the ECO revision on the final base (rel8), the hand-off
views (`make views`, last run on release 1.0), whole sign-off runs of both revisions and their records, the project's
own checks with their self-tests, release 1.0, and CI. The items below stay open. CI (`.ci/run`, which calls `make
ci`) passed in a clean clone with an empty HOME at `1397ae7` (rel8's records) in 11 minutes 59 seconds, at `9004197`
(the chain ends and the slew margin) in 12 minutes 36 seconds, at `835d7e6` in 12 minutes 12 seconds and at `99486f2` in 11 minutes 50 seconds, all on 3 cores (`CPUS=0-2
NUM_CORES=3 BENCH_CPUS=0-2 BENCH_THREADS=3`) beside the layout runs, and at earlier commits in 640 to 923 seconds on 7
cores. At `5074963` it stopped in placement (the stitch's tables, fixed in `9004197`).

| check | command | result | on |
| --- | --- | --- | --- |
| scan flush through all 16 chains (Icarus) | `make sim-checks` | pass: 996 or 997 flops a chain, 15,943 flops, 2,058 shift edges | final netlists of rel8's fix and its ECO |
| four-state reset (Icarus), control outputs known | `make sim-checks` | pass | final netlists of rel8's fix and its ECO |
| SLVT share and utilization | `make cell-mix` | pass: 14.90% and 61.36% (fix), 14.90% and 61.40% (ECO) | final databases, rel8 |
| floorplan, pins, macros, chains and scan enables traced in the database | `make floorplan-check` | pass on fix, and on its ECO with the context pins north | final databases, rel8; CI |
| clock insertion and skew, each corner alone | `make clock-tree-slow clock-tree-fast` | fail at SS: register skew 150.7 ps against 150 ps (379.7 to 530.4 ps); pass at FF (120.6 ps); the ECO the same | rel8's fix and its ECO |
| shift-mode timing of the scan inputs and scan enables, gated and ungated flops, clock-gate test enables | `make shift-coverage` | pass: every SI and SE pin of the 15,559 gated and 384 ungated flops and the SE pins of the 593 clock gates timed for setup and hold at SS and FF, none negative (worst SI hold at FF +0.8 ps, SE +2.4 ps) | rel8's fix and its sign-off run |
| ECO's loss outside the moved interfaces | `make no-loss` | fail: func setup at SS 0.21 ps lower (-0.11 ps), shift-mode setup 2.4 ps lower at SS, 0.3 at TT, 0.6 at FF; the rest equal or better | rel8's fix against its ECO |
| self-tests (each check on a planted fault) | `make phys-selftest shift-coverage-selftest no-loss-selftest sim-selftest proof-entry-gate-selftest` | every check fails as it should, the ideal-clock test among them, and the proof fails on each of its three planted faults | phys and shift-coverage on rel8's fix (final database and base sign-off run); sim on its final netlist; no-loss on `tests/cases/no_loss`; the proof at `9004197` |
| model of a scan entry's control clock gate | `make proof-entry-gate` | pass (k-induction at depth 8) at `9004197` | RTL |

The netlist simulations could not run in a fresh build folder at `248ab7e`: their targets did not make the clock-gate
wrappers (`asap7_icg.v`) that they load, which an earlier build folder had left in place. eco18's own checks showed it,
and `e1d4b2f` adds the dependency, in release 1.0.

Open, each with its figure in `signoff/pending`:

- Clock-pin slew at TT on two registers of the base (rel8): `u_scan.g_entry[14].u_entry.qpn[9]` and
  `u_scan.g_entry[45].u_entry.qpn[1]` read 64.8 ps against 60 ps. The repair stage's `clkclone` step tried a copy of
  each one's leaf buffer, and kept neither because hold from the moved flop fell to -6.9 and -4.8 ps by its reading.
  On rel6 a kept copy cost hold at FF elsewhere, which the following `dpin` round mended; keeping the copies here and
  leaving their hold to that round is what is left to try. The same late edge sets the latest register arrival, so the project's clock check reads 150.7
  ps of register skew at SS against 150 ps. The ECO revision, on the base's frozen tree, reads the same.
- Slew over 0.32 ns on 14 pins at SS and 17 at FF (rel7b: 52 and 37), at most 23.5 ps over: the SE pins of scan-entry
  data clock gates on the scan-enable tree, and inputs of data gates. No clock-tree pin is over.
- The ECO revision's setup at SS: -0.11 ps on one endpoint, the base's worst path (+0.11 ps there). With it the ECO's
  own check `make no-loss` fails on func setup at SS and on shift-mode setup (2.4 ps below the base at SS, with over
  5.3 ns of slack left). The paths were not traced one by one. A Vt-swap round on the ECO database, which changes no
  wire, was not tried.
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
- The cell count: 77,021 after synthesis (rel8) against about 50,000 first planned; the planned size is now the
  synthesized count, derived unit by unit in the specification.
- Mutants that survive (rel8's sign-off and the runs since `6daed8b`): mutants 1 and 11 of the general draw and mutants 91, 101, 104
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
