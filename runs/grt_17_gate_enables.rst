r17a and r17: the clock-gate enable RTL at the tree and at global route
=======================================================================

Both runs take the RTL of commit 6d0a0f2, in which every clock gate's enable comes from registers or from a few gate
levels (the specification's section on clock-gate enables), through the synthesis, floorplan and placement of that
commit (``make grt NUM_CORES=7`` in a fresh clone, r17a). r17a continues with that commit's flow, which is r15's.
r17 takes r17a's placement through the tree and global-route stages of commit 73305f9, which adds the stage-built
clock tree, the hold buffers at failing pins and the wider repair of ``runs/cts_16_tree.rst`` (``make do-cts do-grt
NUM_CORES=7`` in a fresh clone with r17a's placement copied in). Neither was routed in detail.

Readings are ``scripts/stage_reading.tcl`` on the stage database, one corner a session, with the functional SDC and
the flow's parasitics (placement after the tree, global routes after global routing), except where the flow's own
report is named.

====================================  ==============  ==============  ==============  ==============  ==============
figure                                r15, tree       r17a, tree      r17, tree       r15, global     r17, global
                                      (flow)          (flow)                          route (flow)    route
====================================  ==============  ==============  ==============  ==============  ==============
WNS at SS                             -143.1 ps       -95.2 ps        -16.9 ps        -167.6 ps       -211.6 ps
TNS at SS                             -23.8 ns        -12.7 ns        -0.13 ns        -46.0 ns        -65.9 ns
failing setup endpoints at SS         622             \-              30              799             904
worst hold, flow's report             -76.9 ps        -69.7 ps        +9.1 ps         -33.5 ps        -16.1 ps
hold at FF, func                      -69.0 ps        \-              +9.9 ps, 0      -33.5 ps        -16.1 ps, 4
register skew SS / FF                 225.1 / 145.2   \-              115.9 / 103.4   246.3 / 176.3   151.2 / 134.5
port registers from the mean, SS      130.4 ps        \-              38.8 ps (0)     141.4 ps        40.3 ps (0)
clock-pin slew at SS, worst           \-              \-              48.7 ps         \-              68.4 ps (1 over 60)
pins over 320 ps of slew at SS        4               \-              0               6               14
global-route overflow                 \-              \-              \-              0               0
standard cells (SLVT share)           88,294          \-              86,402 (12.75%) 91,017          87,587 (13.23%)
====================================  ==============  ==============  ==============  ==============  ==============

The r15 columns are those of ``runs/cts_16_tree.rst``. r17a after global routing read -261.7 ps before its hook and
-406.4 ps after it (hold -60.8 ps), with 2,298 hold endpoints that the 1% buffer limit left; it is not taken.

After the tree, the RTL change removes every clock-gate enable from the worst 100 setup endpoints of r17 (27
registers, 2 macro pins and 1 port register fail at all), where r15 had 23 and the stage tree on r15's RTL had 24.
Setup at the tree stage is -16.9 ps on 30 endpoints, hold is met at both corners, the port registers lie within
38.8 ps of the mean (the specification's 53.3 ps), and register skew is 115.9 ps at SS (150 ps).

At global route the worst 100 setup endpoints are 97 registers and 3 macro pins. The hook's setup repair (50% of
2,869 endpoints) reached -96.3 ps by its own estimate::

    final |       5 |     798 |       97 |      9 |    64 |    +0.1% |  -96.250 |    -3043.7 |   -23258.0 |    649 | u_ctx_tags.forward_fill_set_match$_DFF_P_/D

but the hook ended at -211.6 ps after the hold buffers (393 isolating and 163 of the resizer), legalization and the
incremental global route. The worst path runs from ``u_window.refill_count[1]`` to ``u_ctx_tags.tags_idle``, 1,176 ps
of data path with an OA21x2 at 175 ps of slew into 30 fF and a BUFx3 of 156 ps behind it::

     6   30.0  175.5  118.4  709.0 ^ _084165_/Y (OA21x2_ASAP7_75t_SL)
     8    9.2   49.4  155.9  865.0 ^ place20336/Y (BUFx3_ASAP7_75t_L)
     1   21.5  140.0   83.9  948.8 v _084677_/Y (XOR2x2_ASAP7_75t_R)
     1    3.3   40.9  135.9 1084.8 v _084681_/Y (OR4x1_ASAP7_75t_SL)

Register skew rises from 115.9 to 151.2 ps between the tree and global routing, as it did on r16d (79.2 to 112.4
ps), at the registers under the wide gates' BUFx24 drivers.

r17 is not ready for detailed routing: setup is 211.6 ps short at global route, against the 30 ps set as the bar
for starting it. Where the 115 ps between the repair's own estimate and the hook's last report are lost is read by
r17-diag below.

r17-diag
--------

r17's global-route stage run again in a fresh clone with a report of the worst slack after each step of the hook
(a diagnostic copy of ``grt_post.tcl`` and ``repair.tcl``, not committed; same thread count and databases, and the
same end figures as r17)::

    before the hook (global-route estimate)              -204.97 ps
    after setup repair (repair's own estimates)           -96.25 ps
    after hold isolation and hold repair                  -96.25 ps   (hold +10.00 ps)
    after legalization                                    -96.25 ps
    after global_route -end_incremental                   -96.25 ps
    after estimate_parasitics -global_routing again      -176.88 ps   (TNS -55.9 ns)
    after the second design repair and its route         -211.63 ps

Nothing that the hook does after the setup repair costs slack by the timer's own reading. The loss of 80.6 ps comes
when every net is estimated again from the finished global routes: the nets that the repair changed were timed on
estimates that the full estimate does not confirm. The next change to the hook is therefore a full estimate after
the incremental route, followed by a second setup repair on it, and a look at whether the second design repair's
35 ps (-176.9 to -211.6 ps) is its buffering or its incremental route.
