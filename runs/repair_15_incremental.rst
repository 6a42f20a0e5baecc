r15 and repair-15: the base rebuilt on a new machine, and the repair stage made incremental
===========================================================================================

r15 is ``make final NUM_CORES=7 CPUS=0-6`` in a fresh clone at commit 4f0fa4d (the flow and RTL of r12b and
r14) with an empty build folder, on a new machine. It took 2 h 10 min of stage time (7,809 s, detailed routing
3,943 s at 18.4 GB). It reproduced r12b: detailed-placement HPWL 862,773.8 um, global-route slack -260.57 ps before
the hook and -167.57 ps after it, and a clean detailed route (0 violations after the last iteration).

``signoff run signoff/txs.toml --out build/signoff/r15 -j 6`` (signoff 1.6d, at 4f0fa4d with the limits of commit
46097f9, which add the outline goal ``die_area_um2``), 31 minutes: **SIGNOFF OPEN**, 25 checks pass (the record
among them), open: slack, clocks, electrical and goals, with r12b's figures to the digit (setup -250.74 ps at SS,
1,466 endpoints, 103.7 ns; hold -42.41 ps at FF, 95 endpoints; slew over 0.32 ns on 731 pins at SS;
``die_area_um2`` 36,578 against at most 36,600).

Repair stage on r15
-------------------

The repair stage (``flow/txs/route_repair.tcl``, commit 2946494 and later) now

- reads sign-off's extraction of both corners (``parasitics/SS.spef`` and ``FF.spef`` of the run above) over a
  global-routing estimate, so that every unchanged net keeps its extracted parasitics and a net that the repair
  changes is estimated again from the incremental global route (r14 repaired with no wire estimate, EST-0027);
- keeps the 3,739 clock nets as routed (``set_dont_touch``);
- routes again only the nets whose pins, cells or places change, leaving Vt swaps out, and keeps every other wire;
- legalizes with the flow's placement padding (one site each side), which r14 lacked.

The timer of the repair session read sign-off's figures exactly before any change::

    worst slack max -250.74
    worst slack min -42.41
    tns max -103739.96

``make do-repair NUM_CORES=4 SIGNOFF_OUT=<r15 sign-off>`` (repair-15), at the working tree of commit 2946494:

===============================  ==========================================
step                             result (repair session's timer)
===============================  ==========================================
``repair_design``                141 slew misses, 158 buffers, 98 cells resized
setup, ``-repair_tns 5``         -250.7 to -131.6 ps; 1,492 cells resized (94 up, 1,398 Vt), 7 buffers, 11 pin swaps
hold, 4% buffer budget           540 endpoints; 439 buffers; +10.0 ps
nets to route again              2,054 of 91,140
===============================  ==========================================

Detailed routing of the changed nets between the kept wires (4 threads) stood at 27,057 violations at 70% of its
first iteration after 14.5 minutes, at 20.7 GB. The run was stopped there, unfinished, so that the router's
memory went to the ECO revision's routing. Whether the changed nets route clean among the kept wires, and what
sign-off reads after it, is not known. The new buffers and upsized cells sit among cells that were locked, and the
kept wires over their pins are the likely cause of most of the first iteration's violations.
