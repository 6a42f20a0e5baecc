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

@@ROUTE@@
