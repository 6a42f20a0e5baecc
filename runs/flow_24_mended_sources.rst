Layout of the mended sources (rel7)
===================================

rel6 (``runs/repair_23_rounds.rst``) laid out the sources at ``0992a86``. Four faults were then mended in the sources:
the issue unit's running state after a flush and refill, the sustained rate with misses, the release pins' spacing,
and the timing of ``scan_en`` in sign-off. The RTL changes are not metal-only, so the base is laid out again from
synthesis, and the ECO is to be made again on it.

Sources
-------

=====================================  ======================================================================
change                                 check at the head
=====================================  ======================================================================
running state only for a batch that    bench ``fills``: four flush-and-refill trials; on rel6's RTL every
directly follows its line              trial fails twice (8 errors), on the head's it passes
rate with misses: four RTL changes     bench ``workload``: 1,000, 979 and 872 descriptors per 1,000 cycles
                                       with 256, 2,048 and 16,384 connections (rel6's RTL: 1,000, 936, 659)
release pins' pitch in floating point  floorplan check on the placement of the mended sources passes;
                                       ``selftest-pin-groups`` (pins placed as before) fails as it should
``scan_en`` free in shift mode         ``make shift-coverage`` counts the SE pins; not yet run on a layout
=====================================  ======================================================================

Sign-off's function checks at ``99486f2`` (``signoff run signoff/txs.toml --only lock,design,bench,coverage,mutants``):
every run of the bench passes in 10.7 s, lines 99.43%, branches 99.11%, mutants 28 of 30 and 16 of 20, the same
figures and survivors as before the change. CI (``.ci/run`` with an empty HOME, 3 cores) passed in a clean clone at
``99486f2`` in 11 min 50 s.

Rate with misses
----------------

The workload offers a pair of one connection in every cycle, with every ready high and fills and pins answered 36 to
40 cycles after the request or the batch's last beat. ``make bench-bubbles`` counted, in each phase, the cycles in
which the tag pipeline issued nothing and the waits of victim reads, and each change below came from one such count.
The rates in the table come from a measurement bench that is not in the repository (a copy of the bench whose run
draws pairs freely, so that two pairs of one connection may merge, with 4,000 cycles of warm-up and 40,000 measured),
seed 1, ``SCAN_DEPTH`` 48, with 512 (fits), 2,048 and 16,384 connections.

=============================================================  =================  ==================================
change                                                         rates after        cause counted before it
=============================================================  =================  ==================================
(before)                                                       1000 / 959 / 670   tag pipeline idle 13,225 of 40,000
                                                                                  cycles, 12,273 with the allocation
                                                                                  buffer full
an eviction read may start at the edge that empties the         1000 / 960 / 835   head allocation waited 12,486
writeback data register                                                           cycles for the data register
a waiting fill completion takes its macro from a recency        1000 / 975 / 855   2,208 of 6,348 lost macros went to
clear                                                                             a recency clear
victims read one allocation ahead and one in each cycle         1000 / 977 / 859   head waited 3,770 cycles for its
                                                                                  victim read
single-way operations held back only at three waiting           1000 / 987 / 874   1,443 idle tag cycles with an
fill completions                                                                  operation held at two
=============================================================  =================  ==================================

The bench's own windows (10,000 cycles, no pairs merged) read 1,000, 979 and 872 at the head. What is left at 16,384
connections (seed 1, 1,278 bubbles): 860 tag cycles with nothing to look up, because a miss takes about 51 cycles from
insert to a resident line and the 48 scan entries then all wait for fills; 161 with the allocation buffer full; 144
and 115 with an operation or a lookup held for a fill completion that lost its macro to the read-modify-write. The
tag read port is fully used at batches of two. The goal stays on the pending list at 872.

Global route
------------

rel7 is ``make signoff NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record`` in a clean clone of ``99486f2`` with an empty
build folder. Synthesis gave 77,033 cells (rel6's sources: 77,233 by sign-off's count), placement 59% utilization
before the tree, and the tree -20.7 ps (TNS -0.17 ns) and hold +9.6 ps after its repair, as r18c's -20.6 ps.

The stage's first global route ended with no overflow after nine extra iterations (M2 56%, M3 52%). The hook's first
repair and its incremental route passed, but round 1 (15 buffers, 150 resizes, 2 hold buffers) stopped the stage::

  [INFO FLW-0964] global-route round 1 starts at setup -96.39 ps, TNS -17195.0 ps, hold -31.63 ps
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route runs no congestion iterations. The first route's report at iteration 5 puts the tightest
gcells at x = 53 to 62 um and y = 24 to 44 um, one or two tracks over, on ingress and window nets. The fix
(``06d59cf``, ``699b5ac``): each incremental route of the hook and of the repair session allows congestion, its
output is read for GRT-0115, and on it every net is routed again with the stage's own arguments, which still fail the
stage if overflow is left. The first form of the fix looked for a congestion report, which the incremental route does
not write, so the second start went on past the warning and was stopped. The third start::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [WARNING FLW-0967] global-route round 1 left overflow; every net is routed again
  Total          4824779       1798226           37.27%             0 /  0 /  0
  [INFO FLW-0964] global-route round 2 starts at setup -84.14 ps, TNS -6929.3 ps, hold -24.10 ps
  [INFO FLW-0966] global-route hook ends at setup -58.30 ps, TNS -5567.7 ps, hold -62.42 ps
  [INFO FLW-0970] after the incremental route, every net estimated again: setup -8.95 ps, TNS -76.7 ps, hold 9.89 ps

The full route cost round 2 its start (-84.1 against -51.4 ps before it), but the repair session ended better than
r18c's (-8.95 against -15.6 ps by the same estimate), with no overflow.

Figures
-------

=========================  ==================================  ==================================
stage                      rel7 (mended sources)               r18c (release 1.0's base)
=========================  ==================================  ==================================
synthesis                  77,033 cells                        77,233 (sign-off's count)
after global routing       87,010 cells besides taps, 62%      89,542 placed, 62.44%
clock tree                 -20.7 ps                            -20.6 ps
global-route repair        -8.95 ps, hold +9.9 ps (estimate)   -15.6 ps (estimate)
detailed routing           584 violations after iteration      clean after 17 iterations
                           13 (03:23 UTC)
=========================  ==================================  ==================================

The router's report after iteration 10 (841 markers) puts 794 of them in x = 40 to 60 um, y = 40 to 60 um, most at
x = 48 to 60 um, y = 40 to 48 um: Lef58 end-of-line spacing (571), shorts (184) and metal spacing (77) on M2 and M3.
That is the hotspot of ``runs/drt_12_hotspot.rst``, just north of the window macros, where r18c's routing ended
clean after 17 iterations and rel3's after 35. Iterations 11 to 13 took about ten minutes each.

The run was stopped by the session's end in iteration 14. Its global route was kept, and detailed routing was
started again on it at ``699b5ac`` with the same thread count, in the next session. It repeated the counts exactly (48,792, 15,183, 15,089,
then 584 after iteration 13), and iterations 12 and 13 took 12.9 and 13.7 minutes of a single worker (cpu time equal
to elapsed time). It was stopped in iteration 14 as not converging.

Cause of the hotspot
--------------------

After iteration 10, 778 of the 841 markers lay in one 10 um bin (x = 50 to 60 um, y = 40 to 50 um), nearly all in
x = 50 to 60 um and y = 41 to 47 um. Placement there is ordinary (51 to 68% of the area, 22 to 27 pins a square
micron, as around it). Of the 247 cells there in ``5_1_grt.odb``, 120 are OA22x2 of the scan entries' select logic
and 53 are BUFx6f wire buffers. Every wire buffer sits on a scan link, the net into one flop's SI pin, that runs
across the band, for example::

  wire26599 BUFx6f @52.7,42.0  A <- wire26600 @94.9,42.0   Y -> SDFHx1 @6.0,42.5
  wire26615 BUFx6f @57.7,44.7  A <- u_scan.g_entry[38].u_entry.qpn[17] @30.9,45.0   Y -> BUFx6f @101.9,43.6

The stitch (``flow/txs/scan_stitch.tcl``) orders each band's flops by clock gate: a group's flops by x, the groups by
their mean x. Most groups of the scan entries' data registers span the band's whole width (chain 7 has 79 groups,
many of 6 to 15 flops over 167 um), so each group boundary left a link back across the band. repair_design then
buffered those links near the same midpoints, x = 50 to 58 um, in the bands of chains 6 and 7. The stitch has
ordered by gate since ``f5d4031`` (``runs/cts_07_repair.rst``), so such links were in every later layout; they were
not counted there.

The fix (``cb0e11b``) starts each group at its end nearer the flop before it, so that the chain snakes through the
groups and no link runs back at a boundary. A model of both orders on rel7's global placement (15,942 flops):

==============================  ===========  =================  ================================
order                           chain wire   links over 40 um   links over 40 um across x = 50
                                                                to 60 um, y = 38 to 50 um
==============================  ===========  =================  ================================
groups west to east (rel7)      155.5 mm     726                152
each group from its nearer end  105.7 mm     320                65
==============================  ===========  =================  ================================

The links left over 40 um lie inside groups, where the rule that a shift path changes gated branch only between
groups keeps them. A greedy order by nearest group end gave 98.8 mm, but left chains ending up to 225 um from their
scan output, so it was not taken.

rel7b: placement to global route again
--------------------------------------

rel7b runs the stages from global placement again in the same clone at ``cb0e11b`` (``make grt`` then ``make fix``,
12 threads on CPUs 3 to 14), on rel7's synthesis, floorplan and I/O placement. Global placement ended as rel7's did (iteration 1,012, overflow
0.0995, HPWL 657,402 um), since the stitch runs after it.

==================================  =====================================  =====================================
stage                               rel7                                   rel7b
==================================  =====================================  =====================================
scan chains, placed                 153.5 mm, 723 links over 40 um         104.5 mm, 318
wire buffers after placement        1,132 (54 in the hotspot, at global    108 (7 there)
                                    route)
clock tree, after its repair        -20.7 ps, hold +9.6 ps                 -15.2 ps (TNS -0.12 ns), hold +9.1 ps
global route                        1,237 mm, demand 1,793,860, no         1,156 mm, demand 1,665,648, no
                                    overflow                               overflow
global-route hook, round 1 start    -96.39 ps, TNS -17.2 ns, hold -31.6    -20.59 ps, TNS -0.60 ns, hold +9.94 ps
                                    ps (and overflow: every net routed
                                    again)
global-route hook, end              -58.30 ps, hold -62.42 ps              +2.44 ps, hold +10.00 ps
repair session, end (estimate)      -8.95 ps, TNS -76.7 ps, hold +9.89 ps  +2.44 ps, TNS 0, hold +10.00 ps
cells after global routing          87,010 besides taps                    85,933
==================================  =====================================  =====================================

Global-route demand fell on every layer (M2 56.0 to 55.4%, M3 52.3 to 51.3%, M4 43.7 to 41.5%, M5 25.5 to 22.5%,
M6 38.8 to 33.3%). The repair session had nothing left to repair.

Detailed routing was clean after iteration 13 in 35 minutes 39 seconds (peak 18.5 GB):

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===
iteration  0       1       2       3      4      5      6      7      8      9      10   11   12   13
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===
rel7b      41,439  10,130  9,739   1,054  349    261    200    163    160    112    25   2    2    0
rel7       48,792  15,183  15,089  3,479  2,274  1,900  1,595  1,506  1,387  1,284  841  655  619  584
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  ===  ===  ===  ===

Repair on the routed database
-----------------------------

``make fix`` went on from the routed base without a stop:

- ``make vt``: sign-off's extraction of the routed base read setup -46.13 ps on 214 endpoints (TNS 2.97 ns) and hold
  -5.71 ps on 8. The Vt-swap session (906 swaps, every wire kept) ended at setup 0.00 ps on no endpoint and hold -0.34
  ps on 1 (``u_ingress.input_data[113]``). Its slew passes left 61 load pins over the limit.
- ``fix1`` (dpin): one delay cell at that pin's D input; of its two nets, the first route session stopped on a pin
  without an access point (``u_scan.u_matrix.g_row[10].g_column[33].age_q/SE``) and the second routed clean.
- ``fix2`` (unhold, clkclone): sign-off's extraction of fix1 read setup +0.35 ps and hold +0.27 ps with ``scan_en``
  held low, and hold -11.59 ps with it free. No hold cell stood on a failing setup path and no clock pin was over the
  step's 65 ps, so nothing changed and no net was routed again.
- ``fix3`` (dpin) found no data pin under hold and ``fix`` (a Vt-swap round) read setup and hold met by sign-off's
  extraction of fix3 and made no swap, so ``fix`` is fix1 with three more finishes. ``make fix`` ended at 07:58 UTC,
  1 hour 48 minutes after the global route; each round that changed nothing still cost about eight minutes of
  extraction, finish and GDS.

ECO and sign-off
----------------

The ECO (``make do-eco FINAL_VARIANT=fix NUM_CORES=8 CPUS=7-14``) started on fix at 07:58 UTC beside the base's
sign-off (``signoff run signoff/txs.toml -D flow_variant=fix --record -j 6`` on CPUs 0 to 6) and took 17 minutes:
302 context pins on the north edge, 7 cells resized and 1 moved (0.001%), no cell added, no clock net changed, and
320 nets routed again in one route session. The ECO's sign-off (``signoff/txs_eco.toml -D base_variant=fix --record
-j 8``) then ran beside the base's own checks. Both sign-off runs used signoff 1.6d.

=======================  ====================================  ====================================
check                    base (fix)                            ECO
=======================  ====================================  ====================================
setup, worst             +0.35 ps at SS (func), +221.0 ps TT,  +0.35 ps at SS, +141.6 ps TT,
                         +318.1 ps FF                          +204.9 ps FF
hold, worst              +19.8 ps SS, +11.0 ps TT, +0.72 ps    +21.7 ps SS, +12.4 ps TT, +0.92 ps
                         FF                                    FF
shift-mode setup         +5.32 ns at SS (scan_en to a clock    +5.32 ns at SS
                         gate's test enable)
port-register skew       72.7 ps at SS on 2 of 746 (fail)      71.4 ps at SS on the same 2 (fail)
clock-pin slew at TT     42.6 ps                               as the base
slew over 0.32 ns        52 pins at SS, 18 TT, 37 FF           53, 18, 37
IR drop, power           2.11% VSS, 1.68% VDD; 105.1 mW        2.11% VSS, 1.68% VDD; 105.3 mW
verdict                  SIGNOFF FAIL, 24 passing              SIGNOFF FAIL, 25 passing
=======================  ====================================  ====================================

The base's ``slack`` check failed only on its pending row: every one of its 36 timing items passed, and the clone's
``signoff/pending`` at ``cb0e11b`` still held rel6's setup miss. The row is removed. The two port registers over the
limit are the first flops of scan chains 5 and 6, reached from ``scan_in[5]`` and ``scan_in[6]``. Both sit behind a
scan entry's data clock gate, whose branch the tree clocks 72.7 ps after the mean at SS. rel7's stitch started those
chains with the same flops.

The base's own checks all passed (``make own-checks``): cell mix (SLVT 15.22%, utilization 61.29%), the floorplan
and chain check, the clock tree (register skew 149.2 ps at SS and 120.8 ps at FF, against 150 ps; rel6 read 271.9
ps), the scan flush (16 chains, 15,943 flops, 2,058 shift edges), the four-state reset, and ``make
shift-coverage``, which counts every SI and SE pin of the 15,559 gated and 384 ungated flops and the SE pins of the
593 clock gates as timed for setup and hold at SS and FF, none negative. Its self-test, one clock gate and one flop
added to the list, failed with 593 of 594 clock-gate SE pins timed. ``make pin-table`` wrote both pin tables
unchanged.

``scan_en``, shift mode at SS with sign-off's extraction (``scripts/timing_reports.tcl``'s scan-enable reports):
16,536 enable pins, reached from 100 ps (``u_ingress.g_buffer[0].data[75]``) to 493 ps
(``u_scan.g_entry[3].u_entry.qpn[9]``) after a change at the pin.

The ECO's own checks (``make own-checks-eco``) passed but for the no-loss comparison: cell mix, floorplan with the
context pins north, clock tree (145.9 ps at SS, 119.7 ps at FF), scan flush and reset all passed, and ``make
no-loss`` failed on shift-mode setup, 1.1 ps below the base at SS (5,317.0 against 5,318.1 ps) and 2.5 ps at FF.
Every functional figure and shift-mode hold was equal or better. Its ``slack`` check, like the base's, failed only on
its stale pending row.

Self-tests on rel7b's fix (final netlist, final database and base sign-off run): the four netlist tests, the seven
database tests and the shift-coverage test failed on their planted faults as they should, and ``make
no-loss-selftest`` passed. The ideal-clock test on the routed database missed, because the clock check stopped for
a missing SPEF before it looked at the tree; on rel7b's placed database (``3_place.odb``) it failed as it should. The
proof's self-test was not run.

With the pending list brought up to date (``835d7e6``), ``signoff run signoff/txs.toml -D flow_variant=fix --only
slack --out build/signoff/slack2`` passed the slack check, 36 of 36 items, and the same run of ``txs_eco`` (``--out
build/signoff/slack2_eco``) as well.

Not done in rel7b: ``make views``, a whole sign-off of either revision with the updated pending list, and a trace of
the ECO's shift-mode loss path by path.
