r18a and r18c: estimates raised to sign-off's extraction, and repair on the global routes in a session of its own
===============================================================================================================

r17 (``runs/grt_17_gate_enables.rst``) read -16.9 ps after the tree and -211.6 ps after the global-route hook, and
r15 read -167.6 ps after the hook and -250.7 ps at sign-off. This record reads where those losses come from and
what the flow now does about them. Every figure below is at SS in functional mode unless a corner is named.

Where the estimates part from sign-off
--------------------------------------

Two diagnostic sessions (scripts not committed; OpenSTA in OpenROAD with the kit's SS Liberty and
``constraints/func.sdc``):

- **Global routes against sign-off's extraction (r15).** r15's global-route database with its own estimate read
  -167.57 ps (TNS -34.9 ns); with sign-off's ``parasitics/SS.spef`` of the same layout read over it, -250.74 ps
  (TNS -103.7 ns), sign-off's figure. Over the 87,401 signal nets the extraction holds 8.8% more wire capacitance
  than the estimate, and over the 3,739 clock nets 5.3% more. The worst path of the estimate,
  ``u_ingress.g_buffer[0].data[10]`` to a tag-queue clock gate's enable, reads 66.4 ps slower with the extraction
  (-167.6 to -234.0 ps): its data path grows from 998.9 to 1,064.3 ps, mostly in cells driving long wires (an
  AND4x1 into 15.8 fF, then 18.8 fF: 144.7 to 162.2 ps).
- **Placement against global routes (r17's tree database).** The placement estimate read -16.89 ps (30 failing
  endpoints); a global route of the same database, with the flow's layer adjustments, read -261.11 ps. The signal
  nets' wire capacitance grows by 9.6% in all, by more than half on 1,240 nets and more than double on 178. On the
  path ``u_window.refill_count[1]`` to ``u_ctx_tags.tags_idle`` (-2.0 ps by placement, -180.3 ps by global routes)
  the launch clock arrives 82.4 ps later and the capture clock 50.6 ps later, and the data path is 80.3 ps longer.

The flow's repairs therefore worked on figures that sign-off does not see. Commit d500da4 raises them in
``flow/txs/setrc.tcl``: the platform's signal layers M2 to M7 are read from its file and set again with 9% more
capacitance, and the placement estimate of signal wire with 19% more (1.096 times 1.088). Placement, the tree stage
and the global-route stage all read these.

Where the global-route hook lost its repairs
--------------------------------------------

r17-diag found that the hook's setup repair reached -96.3 ps by its own estimate and -176.9 ps once every net was
estimated again after the incremental route. Commit d500da4 also tried rounds at the end of the hook (a full
estimate, then design rules, setup and a small hold repair again, ``TXS_GRT_ROUNDS = 2``).

- **r18a**: r17's tree database (placement and tree with the earlier estimates) through the global-route stage of
  that commit, ``make do-grt NUM_CORES=7``, 39 min. Before the hook -204.97 ps; the first repair reached -96.3 ps by
  its estimate; round 1 started at -176.88 ps and its repair reached -65.4 ps; round 2 started at -127.77 ps and its
  repair reached -67.5 ps; the hook ended at **-131.40 ps**, hold +10.01 ps.
- **r18c**: the same commit in a clean clone, ``make grt NUM_CORES=8``, so with the raised estimates from placement
  on (1 h 11 min up to the end of global routing, of which the stage took 46 min). The figures by stage are below. Round 1 of the
  hook started at -176.62 ps (hold -4.92 ps) and ended, after the full estimate, at -255.14 ps with hold at
  -68.33 ps; round 2 ended at **-50.71 ps**, TNS -1.50 ns, hold **-105.46 ps**.

Each round's repair held its gain up to the incremental route; only the full estimate afterwards took it back. To
find the step, r18a's hook database was loaded in fresh sessions and repaired the same way (setup repair of 20% of
the failing endpoints, 30 iterations), with a reading after each step:

==========================================  ==============  ==============  ==============
step                                        one corner      one corner,     slow and fast
                                                            design and      corners
                                                            hold repair
==========================================  ==============  ==============  ==============
loaded                                      -131.40         -131.40         -131.40
after the setup repair                      -58.48          -53.74          -61.75
after legalization                          -58.48          -53.74          -61.75
after ``global_route -end_incremental``     -58.48          -53.74          -61.75
after a full ``estimate_parasitics``        -58.43          -53.83          -61.75
==========================================  ==============  ==============  ==============

In a fresh session no step loses the repair's gain. The cause inside the stage's session was not found; the flow
now repairs in a session of its own after the stage (commit 3905637, ``flow/txs/grt_repair.tcl``, run by ``make
grt`` once for each database that the stage writes): the stage's result is kept as ``5_1_grt_hook.odb``, every net
is estimated from its global routes, clock nets are kept as routed (``set_dont_touch``), and design rules, setup
(``TNS_END_PERCENT`` 50) and hold (5% buffer budget) are repaired, legalized and routed incrementally.

- r18a's hook database through that session (with the raised estimates): loaded -159.05 ps, -85.21 ps by the
  repair's estimate, **-82.89 ps** after the full estimate, hold +10.00 ps.
- r18c's: loaded -50.70 ps (hold -105.46 ps), -15.68 ps by the repair's estimate, **-15.69 ps** after the full
  estimate (TNS -0.43 ns), hold -4.92 ps.

r18c by stage
-------------

Readings with ``scripts/stage_reading.tcl`` (raised estimates; placement parasitics after the tree, global routes
after the repair session), and the flow's own reports where named:

====================================  ==============  ==============  ==============
figure                                r17, tree       r18c, tree      r18c, global
                                                                      route and repair
====================================  ==============  ==============  ==============
estimate                              earlier         raised          raised
WNS at SS                             -16.9 ps        -20.6 ps        -15.6 ps
TNS at SS                             -0.13 ns        -0.35 ns        -0.40 ns
failing setup endpoints at SS         30              50              62
hold at SS / FF                       met             met / \-        +16.9 / +6.0 ps
register skew SS / FF                 115.9 / 103.4   96.8 / \-       241.7 / 219.4
port registers from the mean, SS      38.8 ps         34.4 ps         42.2 ps (31.2 at FF)
clock-pin slew at SS, worst           48.7 ps         50.4 ps         70.9 ps (3 over 60)
pins over 320 ps of slew at SS        0               0               35
====================================  ==============  ==============  ==============

Detailed placement's own report read TNS -10.6 ns for r18c against -110.3 ns for r17. Before its repair the tree
stage read -222.8 ps.

The register skew of 241.7 ps after global routing comes from the wide gates' driver nets. The latest registers
(640.3 ps against a mean of 444.3 ps) are behind ``u_scan.g_entry[45].u_entry.u_gate_data``: its BUFx24 driver net
``clkdrive_76_net`` reaches 13 leaf buffers over 166 um (x 14.7 to 180.6 um), and its capacitance grows from
63.8 fF by placement's estimate to 110.1 fF on its global routes (guides on M2 to M7), where the leaf buffer
``clkleaf_1034`` behind it takes 222.2 ps against 67.7 ps. The tree stage balances on the placement estimate and
does not see it. The next change to the tree is to split such a gate by place, so that each of its copies drives
the leaves of one region; it is not made here.

r19: the wide gates copied by region
------------------------------------

Commit 78f5980 copies each gate whose leaves lie beyond its drive, one copy for each region of at most six leaves
within 40 um, in place of the BUFx24 driver net (``flow/txs/cts_pre.tcl``). On r18c's placement (copied in; ``make
do-cts do-grt do-grt-repair NUM_CORES=8``) the 127 gates that had a driver became 627 gates (500 copies) and no
driver is left. The stage balance then read 1,150 stage means from 320.1 to 403.0 ps (r18c: 650, 321.0 to 443.6).

====================================  ==============  ==============  ==============  ==============
figure                                r18c, tree      r19, tree       r18c, global    r19, global
                                                                      route and       route and
                                                                      repair          repair
====================================  ==============  ==============  ==============  ==============
WNS at SS                             -20.6 ps        -27.8 ps        -15.6 ps        -59.4 ps
TNS at SS                             -0.35 ns        -1.24 ns        -0.40 ns        -5.03 ns
failing setup endpoints at SS         50              151             62              236
hold at SS / FF                       met             met             +16.9 / +6.0    +26.9 / +10.0
register skew SS / FF                 96.8 / \-       42.2 / \-       241.7 / 219.4   167.4 / 106.2
port registers from the mean, SS      34.4 ps         22.7 ps         42.2 ps         27.3 ps
clock-pin slew at SS, worst           50.4 ps         50.4 ps         70.9 ps         63.6 ps (FF 57.6)
pins over 320 ps of slew at SS        0               0               35              1
====================================  ==============  ==============  ==============  ==============

Every one of r18c's 35 pins over 320 ps is a leaf buffer's input on one of ten BUFx24 driver nets (up to 492.9 ps,
``clkleaf_1034/A`` on ``clkdrive_76_net``); r19 has none of those nets. Before its repair the tree stage of r19 read
-371.9 ps against r18c's -222.8 ps, and the global-route hook ended at -82.6 ps (hold +9.1 ps) against -50.7 ps:
the copies add loads to each gate's enable net, spread over the gate's regions, and r19's worst 100 endpoints after
the repair are 79 registers (the tag pipeline's ``forward_fill_set_match``, ``tags_lookup_ready``,
``forward_set_match`` and ``tags_idle`` first) and 21 macro pins.

r18c routed and signed off
--------------------------

r18c's repaired global route went on in the same clone at commit 3905637 (``make final NUM_CORES=8``): detailed
routing ended clean after 17 iterations (54,557 violations after the first, 70 after iterations 14 and 15, 0 after
17; 18.2 GB at most), and the whole flow took 11,615 s of stage time (3 h 14 min). ``signoff run signoff/txs.toml
-D flow_variant=base --record -j 7`` (signoff 1.6d, 35 minutes) ended **SIGNOFF OPEN** with 24 checks passing:

===================================  =========================================  ===========================================
figure                               r15 (``runs/repair_15_incremental.rst``)   r18c
===================================  =========================================  ===========================================
setup, func, SS                      -250.7 ps, 1,466 endpoints, 103.7 ns       -73.9 ps, 735 of 33,923 endpoints, 13.2 ns
setup, func, TT / FF                 +99.1 / +258.5 ps                          +162.2 / +282.0 ps
hold, SS / TT / FF                   -14.9 / -24.6 / -42.4 ps (95 at FF)        +17.7 / +14.4 / -15.8 ps (30 at FF, 0.14 ns)
shift mode, setup at SS              +5.30 ns                                   +5.45 ns
port-register skew, SS / TT / FF     131.0 / 100.7 / 83.9 ps (limit 53.3)       44.7 / 35.8 / 32.3 ps: pass
clock-pin slew at TT                 100.1 ps on 33 pins (limit 60)             61.2 ps on 2 pins
slew over 0.32 ns, SS / TT / FF      731 / 133 / 154 pins                       411 / 135 / 131 pins
power, TT workload                   101.41 mW                                  106.92 mW
static IR drop, VDD / VSS            1.67 / 2.08%                               1.67 / 2.10%
wire length                          1.156e6 um                                 1.122e6 um
===================================  =========================================  ===========================================

The worst setup path runs from ``u_scan.leader_q[31]`` (an SDFHx1 whose QN drives 20.9 fF at 268.7 ps of slew and
takes 165.3 ps) through two BUFx5 into 49.2 and 38.4 fF, to ``u_issue.issue_resp_ready``: 1,046 ps of data path,
where the global-route estimate read r18c at -15.6 ps. Of the 412 pins over 0.32 ns at SS, 143 are leaf-buffer
inputs on the BUFx24 driver nets (worst ``clkleaf_1037/A``, 538.3 ps), the rest data pins (47 SI, 45 QN, 37 SE and
others) on nets that the flow's estimate put under the limit. The worst hold paths end on ``u_scan`` entries' ``qpn``
registers from ``u_ingress.buffer_count[0]``. ``runs/signoff.csv`` of the r18c clone holds this run's figures.

A second pass of the repair session on r19 (commit b602c8d, ``GRT_REPAIR_PASSES = 2``) took it from -59.41 to
-49.87 ps (TNS -5.09 to -2.56 ns) with hold kept at +10.0 ps; both passes kept their gain through the full estimate
within 0.1 ps in the second and 18.7 ps in the first. r19's detailed route was started after r18c's
(``make do-drt do-finish do-gds NUM_CORES=8``; 103 violations after iteration 10) and is not judged here.

What the runs leave for the next change
---------------------------------------

- The flow's estimates, though raised, still read r18c 58 ps better than sign-off (-15.6 against -73.9 ps), and put
  268 data pins under the slew limit that sign-off finds over it. The repair stage on the routed database, which reads
  sign-off's own extraction, is the step that works on sign-off's figures; it has not been run on r18c.
- The wide gates' driver nets cost r18c its register skew, two clock pins' slew and 143 slew misses; copying the
  gates by region (r19) removes them at the cost of setup on the enables' longer nets.
