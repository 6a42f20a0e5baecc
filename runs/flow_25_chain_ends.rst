Chain ends and slew margin (rel8)
=================================

rel7b (``runs/flow_24_mended_sources.rst``) left two kinds of misses in the layout. The first flops of scan chains 5
and 6 were clocked 72.7 ps after the mean at SS against the 53.3 ps that the port budgets allow, and 52 pins were
over the 0.32 ns slew limit at SS. rel8 lays out the same RTL again with two changes to the flow.

Causes and changes
------------------

A chain's first flop, which ``scan_in`` reaches, and its last, which drives ``scan_out``, are port registers. The
stitch started each chain on the westernmost gate group of its band. In bands 5 and 6 that was a scan entry's data
gate, and the tree clocks those gates' flops late. An STA session on rel7b's final database with sign-off's SS
extraction (a probe, not committed) read the register clock arrivals by clock gate:

=====================================  ======  ================================
flops                                  gates   latest arrival at SS
=====================================  ======  ================================
ungated                                1       411.3 ps (384 flops)
behind gates of fewer than 32 flops    454     412.3 ps
behind gates of 32 to 63 flops         44      412.3 ps
behind gates of 64 to 95 flops         69      501.5 ps, median of the gates 458 ps
behind gates of 128 flops or more      26      446 ps
=====================================  ======  ================================

``flow/txs/scan_stitch.tcl`` now starts each chain on the westernmost flop of its band that is ungated or behind a
gate of fewer than 64 flops, and ends it on the easternmost; a band without two such flops takes those of its
smallest gates. Placement logs both ends (FLW-0940). In rel8, band 4 had a single such flop, so its chain ends on a
flop of ``u_issue.first_clk`` (69 flops), whose flops rel7b clocked at 393 to 415 ps by the same probe.

The slew misses sat on inputs of data gates, scan inputs and SE pins of the scan-enable tree, at most 19.5 ps (6%)
over. The flow's design repairs aimed at the limit itself. ``SLEW_MARGIN = 10`` now makes the platform's repair,
the flow's own repairs in the tree and global-route stages, the repair stage and the ECO aim at 288 ps.

Run
---

rel8 is a clean clone of ``5074963`` with an empty build folder, brought to ``9004197`` before its global placement ran
again (the first attempt at ``5074963`` was stopped there, since its hook would have stopped on the stitch's tables as
CI did), and to ``56c8282`` before the last repair round. ``make grt`` and ``make signoff NUM_CORES=12 CPUS=3-14 SIGNOFF_FLAGS=--record`` built it up to the
fourth round of ``make fix``. That round, the Vt-swap round, ended at hold -3.78 ps at FF on
``u_ingress.input_data[121]`` by sign-off's extraction, so ``make signoff`` was stopped as its ECO began, the
variant ``fix`` was renamed ``fix4``, and the fifth round that ``56c8282`` adds (``dpin``) was run as ``do-fix`` runs
it: ``signoff run --only parasitics`` of ``fix4``, then ``make do-repair`` with the steps ``dpin`` into ``fix``. The
ECO (``make do-eco FINAL_VARIANT=fix``, 8 threads) then ran beside the base's sign-off (``-j 6``), and the ECO's
sign-off (``-j 8``) beside the base's own checks.

=================  ========================================================  ==================================
stage              rel8                                                      rel7b
=================  ========================================================  ==================================
placement          232 buffers in 94 nets for slew (aim 288 ps)              123 buffers in 56 nets
clock tree         setup -22.9 ps, hold +9.84 ps                             -15.2 ps, +9.1 ps
global route       round 1 from -80.7 ps (TNS -15.3 ns), hook end +0.21 ps,  round 1 from -20.6 ps, +2.44 ps,
                   hold +10.01 ps, no overflow, 1,160 mm                     +10.00 ps, no overflow, 1,156 mm
detailed route     clean after 15 iterations in 73 minutes                   14 iterations in 36 minutes
=================  ========================================================  ==================================

Detailed routing went 42,292, 10,489, 9,632, 1,063, 380, 175, 112, 65, 63, 63, 53, 18, 8, 1 and 0. Iterations 8 to 10
each took 8.5 to 10.8 minutes of one worker. After iteration 5, 141 of the 175 markers lay in one 10 um bin at x = 50,
y = 40 um, just north of the window's handle macro of bank 0, and 29 in the bin east of it (M2, end-of-line keep-out
and shorts). That 20 x 10 um box holds 248 OA22x2 cells and 108 um2 of cells; rel7b's placement held 245 and 108 um2
there, and its routing cleared it at iteration 13.

Repair rounds (``make fix``), each judged with sign-off's extraction of the variant before it:

=======  ==========================  ==============================================================================
round    steps                       result
=======  ==========================  ==============================================================================
vt       Vt swaps                    the routed base read setup -55.82 ps on 152 endpoints and hold -15.43 ps on 37;
                                     676 swaps; left hold -9.17 ps on 8 endpoints, setup met
fix1     dpin                        8 delay cells at ingress input registers
fix2     unhold, clkclone            no hold cell on a failing setup path; two clock pins over 65 ps at SS
                                     (``u_scan.g_entry[14].u_entry.qpn[9]``, 67.6 ps, and ``g_entry[45].qpn[1]``, 67.2
                                     ps), whose leaf copies were not kept because hold from them fell below the guard
fix3     dpin                        2 more delay cells at ingress input registers
fix4     Vt swaps                    setup met, hold -3.78 ps at FF on ``u_ingress.input_data[121]``; 0 swaps
fix      dpin                        1 delay cell there
=======  ==========================  ==============================================================================

Base sign-off
-------------

``signoff run signoff/txs.toml -D flow_variant=fix --record -j 6``: **SIGNOFF OPEN**, 25 checks passing, open
``clocks``, ``electrical`` and ``goals``, each on its row of ``signoff/pending``.

==========================  ======================================  ======================================
figure                      rel8                                    rel7b
==========================  ======================================  ======================================
setup SS / TT / FF          +0.11 / +207.3 / +303.6 ps              +0.35 / +221.0 / +318.1 ps
hold SS / TT / FF           +22.8 / +12.0 / +0.77 ps                +19.8 / +11.0 / +0.72 ps
shift setup SS              +5.31 ns                                +5.32 ns
port-register skew SS       44.2 ps on 760 registers, pass          72.7 ps on 2 of 746, fail
clock-pin slew TT           64.8 ps on 2 pins, fail                 42.6 ps, pass
slew over 0.32 ns           14 (SS), 0 (TT), 17 (FF) pins           52, 18, 37
IR drop VSS / VDD           2.11% / 1.71%                           2.11% / 1.68%
power (TT, workload)        104.9 mW                                105.1 mW
utilization, SLVT share     61.36%, 14.90%                          61.29%, 15.22%
==========================  ======================================  ======================================

The worst setup path (``u_scan.copy_match_q[34]`` to ``u_scan.leader_q[13]``) and the hold paths are in
``runs/signoff_paths/``. Routing, DRC, LVS, equivalence, crossings, coverage (99.81% of lines, 99.33% of branches),
mutants (28 of 30, 16 of 20, the same six survivors), the twelve bench runs and the 24 gate-level runs pass.

The two clock pins over the limit are the two that the repair stage's ``clkclone`` step tried in ``fix2`` and did not
keep. Their late, slow clock edge also sets the latest register arrival at SS (530.4 ps at
``u_scan.g_entry[45].u_entry.qpn[1]``), so the project's clock check reads a register skew of 150.7 ps at SS against
150 ps (120.6 ps at FF passes).

Own checks on the base: cell mix (14.90%, 61.36%), floorplan, scan flush (16 chains, 15,943 flops, 2,058 shift
edges), four-state reset and shift coverage (every SI and SE pin of the 15,559 gated and 384 ungated flops and the 593
clock gates' SE pins timed at SS and FF, none negative) pass. The clock tree fails at SS as above.

ECO and its sign-off
--------------------

``make do-eco FINAL_VARIANT=fix``: the context pins moved north, 48 cells added, 6 resized and 2 moved (0.058% of
86,180), 365 nets routed again, no clock net changed. ``signoff run signoff/txs_eco.toml -D base_variant=fix
--record -j 8``: **SIGNOFF FAIL**, 25 checks passing, every frozen check among them. ``slack`` fails on setup at SS,
-0.11 ps on 1 of 33,927 endpoints: the base's worst path, from ``u_scan.copy_match_q[34]`` to
``u_scan.leader_q[13]``, which reads +0.11 ps on the base. The path was not traced to tell which of the ECO's changes
moved it. Hold is +1.16 ps at FF at worst. ``clocks``, ``electrical`` and ``goals`` stand as on the base (clock-pin
slew 64.9 ps on the same two pins, port-register skew 43.0 ps, 14 and 17 slew pins). IR drop 2.11% and 1.71%, power
105.1 mW.

Own checks on the ECO: cell mix (14.90%, 61.40%), floorplan with the context pins north, scan flush and four-state
reset pass. The clock tree fails at SS as the base's (150.7 ps). ``make no-loss`` fails:

======  ======  ======  =========  =========  ======================
mode    corner  check   base ps    ECO ps     result
======  ======  ======  =========  =========  ======================
func    SS      setup   0.1        -0.1       lower than the base
shift   SS      setup   5,311.8    5,309.4    lower than the base
shift   TT      setup   5,436.3    5,436.0    lower than the base
shift   FF      setup   5,502.5    5,501.9    lower than the base
======  ======  ======  =========  =========  ======================

Every hold figure and func setup at TT and FF are equal or better.

Self-tests on rel8: ``make phys-selftest`` (every planted fault failed, the ideal-clock test among them),
``shift-coverage-selftest`` and ``no-loss-selftest`` failed as they should, and ``make sim-selftest`` on the final netlist failed each planted scan and reset fault. ``make proof-entry-gate`` and its
self-test ran at ``9004197``: the proof passes, and each of the three planted faults fails it.

Not done
--------

- A Vt-swap round on the ECO database for its -0.11 ps, and a ``clkclone`` that keeps its copies and leaves their hold
  to the next ``dpin`` round.
- The scan_en settle time was not measured again on rel8 (``make timing-reports``), nor ``make views``.
- ``make pin-table`` on rel8 wrote both pin tables unchanged.
- The hotspot north of the window's bank-0 handle macro cost detailed routing 30 minutes of one worker. It cleared,
  and no change was made for it.
