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
detailed routing           584 violations after iteration   clean after 17 iterations
                           13 (03:23 UTC)
=========================  ==================================  ==================================

The router's report after iteration 10 (841 markers) puts 794 of them in x = 40 to 60 um, y = 40 to 60 um, most at
x = 48 to 60 um, y = 40 to 48 um: Lef58 end-of-line spacing (571), shorts (184) and metal spacing (77) on M2 and M3.
That is the hotspot of ``runs/drt_12_hotspot.rst``, just north of the window macros, where r18c's routing ended
clean after 17 iterations and rel3's after 35. Iterations 11 to 13 took about ten minutes each.

Not reached when the session landed: the end of detailed routing, the final stage and GDS, ``make vt`` and
``make fix``, the ECO, both sign-off runs and the own checks. The scan-enable timing, the settle time of
``scan_en`` for the integration notes and the new shift-coverage counts therefore have no figures yet.
