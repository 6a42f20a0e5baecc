r15-eco: the context interface on the north edge
=================================================

r15-eco is the ECO revision made on r15's routed base database (r15 is the base variant of the head, routed clean and
finished to GDS; its own sign-off run gives setup -250.7 ps at SS and hold -42.4 ps at FF, r12b's figures). The
base files were copied into ``build/flow/results/asap7/txs/base/`` and the ECO ran as ``make do-eco NUM_CORES=4
CPUS=0-3``, with the routing session behind the machine's routing lock.

Attempts
--------

The first sessions read the base layout's extracted parasitics (``6_final.spef``) and estimated only the moved nets
from the global route. This OpenROAD does not allow the mix:

- ``est::estimate_parasitic_net`` on a moved net crashed the session with signal 11 in
  ``EstimateParasitics::computeAverageCutResistance`` when no net had been estimated before.
- With a placement estimate made first and the SPEF read over it, the moved nets kept their extracted values (the
  interface slack after the pin move read exactly as before it), and ``repair_design`` stopped with ``[ERROR
  EST-0104] inconsistent parasitics state``. Global-route estimates of the moved nets alone, without the SPEF, stopped
  the same way, because the global router routes only the 302 nets that have no wires.

The ECO therefore estimates every net from placement. Sign-off extracts the result afresh.

A dry run on r15's clock-tree database (one thread) also showed that ``unset_path_exceptions`` over every pair of
registers, which was to lift the repair's false paths after the repair, took the session past 29 GB, where the
machine stopped it. The exceptions now stay in the repair session, and detailed routing runs in a session of its own.

Repair
------

The repair was limited to 1,638 cells and 2,201 nets on the interface paths. Worst slack of each group in the ECO's
session, placement estimates, ECO budgets (ps):

=================== ===================== ===================== =====================
group               base pins             north pins            repaired
                    (setup SS / hold FF)  (setup SS / hold FF)  (setup SS / hold FF)
=================== ===================== ===================== =====================
context inputs      -2.5 / 5.8            -140.6 / 98.0         -6.7 / 95.3
context outputs     273.7 / 41.8          145.3 / 47.8          144.9 / 47.8
``iss_ready``       -135.4 / 63.5         -135.4 / 63.5         2.7 / 49.0
issue outputs       163.3 / 18.4          163.3 / 18.4          163.3 / 20.2
=================== ===================== ===================== =====================

Setup repair found 20 violating endpoints, worst ``u_ctx_port.u_request_out_gate.u_icg/ENA`` (from
``ctx_req_ready``), and ended at -6.7 ps on ``u_ctx_port.port_req_ready`` (also from ``ctx_req_ready``) with 5 buffers
and 60 resizings (25 up, 35 to a faster Vt)::

    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0051] Resized 60 instances: 25 up, 0 up match, 0 down, 35 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair found 29 endpoints, none of them on a moved path (worst -0.9 ps on a release input register), and
changed nothing.

=================== =========================================
figure              value
=================== =========================================
base cells          91,029 (fill and tap cells not counted)
cells added         5
cells resized       27
cells moved         7
cells removed       0
added and moved     0.013% (3% allowed)
nets routed again   369 (302 moved, the rest on new or resized cells)
clock nets changed  0 of 3,739
=================== =========================================

Routing
-------

``eco/eco_route.tcl`` routed the nets without wires between the kept wires of the others, on 4 threads, in 23 min
23 s. Violations after each iteration::

    iteration    0      1     2    3    4    5
    r15-eco    2,937   129    50    1    1    0

The router's peak was 35.7 GB, in the third iteration, against about 18 GB in the others (``[INFO DRT-0267] ...
peak = 35652.00 (MB)``). Finish and GDS took 7 minutes.

Sign-off
--------

``signoff run signoff/txs_eco.toml --out build/signoff/txs_eco -j 4`` (signoff 1.6d), against r15's base run
(``signoff run signoff/txs.toml --out build/signoff/r15 -j 6``):

**SIGNOFF FAIL** in 42 minutes: 25 checks pass (lock, design, bench, coverage, mutants, gatesim in 22 of 22 runs,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir at 2.08%, drc, lvs,
corners, parasitics, sdc, constrained, exceptions), antenna, rebuilt, levels and faults are not applicable. Failed:
slack, clocks, electrical and the issue-rate goal, which are the base's own misses, now on the pending list for
``txs_eco`` too, and record, because ``runs/signoff.csv`` has no row for ``txs_eco`` (no second run with
``--record`` was made)::

    fail setup/func/SS: -0.25074 ns (at least 0), u_window.refill_count[0]$_SDFF_PP0_/QN to u_ctx_tags.u_queue.g_entry[0].u_gate.u_icg/ENA; 1463 of 33885 endpoints miss, by 103 ns in all
    fail hold/func/FF: -0.042439 ns (at least 0), u_ingress.g_buffer[0].data[59]$_DFF_P_/QN to u_scan.g_entry[23].u_entry.qpn[15]$_DFF_P_/SI; 101 of 33885 endpoints miss, by 0.9631 ns in all
    figures: ... eco_changed_pct=0.013184

==========================  ============================  =================================
figure                      r15 base (sign-off)           r15-eco (sign-off)
==========================  ============================  =================================
setup, SS / TT / FF         -250.7 / +99.1 / +258.5 ps    -250.7 / +99.2 / +188.8 ps
hold, SS / TT / FF          -14.9 / -24.6 / -42.4 ps      -14.9 / -24.7 / -42.4 ps
hold endpoints, FF          95                            101
slew over 0.32 ns, SS       731 pins                      738 pins
port-register skew, SS      131.0 ps, 78 registers        131.9 ps, 132 registers
mean clock arrival, SS      454.1 ps                      455.0 ps
static drop, VSS            2.08%                         2.08%
placed cells                91,017                        91,022
cell area                   13,838.5 um2                  13,839.8 um2
wire length                 1,156,203 um                  1,199,695 um
power                       101.41 mW                     101.52 mW
==========================  ============================  =================================

The frozen figures: cells_added 5, cells_removed 0, cells_resized 27, cells_moved 7, nets_rerouted 384, and the goal
``eco_changed_pct`` 0.0132 (at most 3). The router rerouted 15 nets beyond the 369 whose connections changed. The
worst setup path at FF is now a context input (188.8 ps), inside the ECO's budget.

The constraints as sign-off read them (``timing/func/SS/sta.tsv`` of the run) carry the ECO's budgets: 0.560 ns on
``ctx_fill_data[0]`` and ``ctx_req_ready``, 0.530 ns on ``ctx_wb_data[0]``, 0.500 ns on ``iss_ready`` and
``iss_data[0]``, and 0.480 ns, unchanged, on ``desc_data[0]``. The sdc check passes its 20 items. A separate ``--only
sdc -v`` run was started on the database before routing and stopped to keep memory free for the routing session.

The ``[frozen]`` checks pass on the final database: ports, logic, clock tree (every clock buffer and clock gate in
place, every flop on its base leaf), pins and pin order (the 302 context pins excepted) and outline.

Worst slack of each interface at sign-off, over the endpoints whose worst path starts (inputs) or ends (outputs) at
one of its ports, functional mode (ps). The base revision is timed at its own budgets and the ECO at the ECO's:

=================== ========================= =========================
group               r15 base (setup / hold)   r15-eco (setup / hold)
=================== ========================= =========================
context inputs, SS  104.6 / 32.5              7.9 / 110.0
context inputs, FF  307.3 / 13.1              188.8 / 67.8
context outputs, SS 362.5 / 80.0              176.6 / 81.4
context outputs, FF 504.1 / 33.0              310.9 / 26.9
``iss_ready``, SS   no worst path / none      157.1 / none
``iss_ready``, FF   268.4 / none              214.6 / none
issue outputs, SS   301.2 / 41.0              197.8 / 45.9
issue outputs, FF   472.8 / 5.3               368.7 / 6.6
=================== ========================= =========================

"No worst path" means that no endpoint's worst path starts at the port there. Wherever a moved path is the worst path
of its endpoint, it meets the ECO's budget at SS, TT and FF after extraction. A path from ``iss_ready``,
``ctx_req_ready`` or ``ctx_wb_ready`` into an endpoint whose worst path starts at a register is not separated by this
figure, and was not checked on its own.

No loss elsewhere
-----------------

``make no-loss SIGNOFF_OUT=<r15's run> ECO_SIGNOFF_OUT=build/signoff/txs_eco`` fails (``eco_no_loss`` on the pending
list). Over the 33,739 to 33,774 endpoints outside the interfaces (ps)::

    mode   corner check    base ps    eco ps  endpoints  result
    func   SS     setup     -250.7    -250.7      33750  FAIL negative
    func   TT     hold       -24.6     -24.7      33774  FAIL lower than the base
    shift  SS     setup     5545.4    5543.6      33739  FAIL lower than the base
    shift  TT     setup     5669.6    5669.4      33739  FAIL lower than the base
    func   FF     hold       -42.4     -42.4      33774  FAIL negative

Setup in functional mode is equal or better at every corner (+2.6 ps at FF). The losses are 0.1 ps of hold at TT
and 0.2 to 1.8 ps of shift-mode setup, where over 5.5 ns remain. They are taken to come from the router, which
rerouted 15 nets beyond the changed ones and whose first two iterations took 10 to 11 minutes each, but the changed
paths were not traced, nor were the seven more slew misses at SS and the six more hold endpoints at FF. The base's own negative
setup and hold remain. Not done for lack of time: a repair of the lost hold margin, and a check of each
``iss_ready``, ``ctx_req_ready`` and ``ctx_wb_ready`` path that is not its endpoint's worst.

Own checks on the ECO netlist: the scan flush through all 16 chains passes (15,946 flops, 2,058 shift edges, every
flop probed 67 times), and so does the four-state reset simulation (``make sim-checks``, at commit d85f350's
scripts). The physical own checks ran afterwards on the ECO database (``make -k phys-checks`` with the ECO's database, its
sign-off extraction and ``CONTEXT_EDGE=north``, at commit 5afb5e9): the floorplan check passes with the context pins
on the north edge, the cell mix passes (SLVT 13.33% of cells, utilization 62.70%), and the clock-tree check fails
at both corners as on the base (register skew 254.9 ps at SS, the base's frozen tree). ``make views-eco`` then built
the ECO's hand-off views from its sign-off extraction in 6 minutes; the base's were built from r15's.


The budgets that sign-off applied
---------------------------------

``signoff run signoff/txs_eco.toml --only sdc -v -j 1`` on r15-eco's database (signoff 1.6d, at commit 888825f,
whose ECO SDCs are those of r15-eco; 33 minutes): SIGNOFF PARTIAL with the ``sdc`` check passing all 20 items, among
them ``input_delay`` and ``output_delay`` in both modes at three corners. The run's constraint audit
(``timing/func/SS/audit.tsv``) lists the ``-max`` delay it applied on every port; counted by port group:

==========  =====================  =====  ==========
direction   ports                  count  delay, ps
==========  =====================  =====  ==========
input       ``ctx_fill_data``        128         560
input       ``ctx_fill_valid``         1         560
input       ``ctx_req_ready``          1         560
input       ``ctx_wb_ready``           1         560
input       ``desc_data``            128         480
input       ``desc_valid``             1         480
input       ``iss_ready``              1         500
input       ``rel_data``              32         480
input       ``rel_valid``              1         480
input       ``rst_n``                  1         400
input       ``scan_en``                1         400
input       ``scan_in``               16         400
output      ``ctx_fill_ready``         1         530
output      ``ctx_req_data``          40         530
output      ``ctx_req_valid``          1         530
output      ``ctx_wb_data``          128         530
output      ``ctx_wb_valid``           1         530
output      ``desc_ready``             1         480
output      ``iss_data``             256         500
output      ``iss_last``               1         500
output      ``iss_valid``              1         500
output      ``iss_way``                2         500
output      ``rel_ready``              1         480
output      ``scan_out``              16         400
==========  =====================  =====  ==========

The context inputs (``ctx_fill_valid``, ``ctx_fill_data``, ``ctx_req_ready`` and ``ctx_wb_ready``) take 560 ps,
the context outputs (``ctx_fill_ready`` with the request and write-back ports) 530 ps, ``iss_ready`` and the issue
outputs 500 ps, and every other port keeps the base's budget (480 ps for the descriptor and release ports, 400 ps
for reset and scan). This reading is of r15-eco; the ECO has not been run on a later base.
