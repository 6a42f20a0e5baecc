First synthesis and placement
=============================

The RTL as it stood in the work tree was synthesized (all of ``rtl/*.sv``, since ``design.json`` did not yet list
``txs_scan_entry.sv``, ``txs_scan_matrix.sv``, ``txs_scan_oldest.sv`` and ``txs_ctx_tags_queue.sv``), then taken
through floorplan, scan swap, power grid, taps, global placement, chain stitching, port buffering, ``repair_design``
and detailed placement at the SS corner. Several units were still being edited during the run, so the figures below
belong to that snapshot of the RTL.

Synthesis
---------

============================== ===================== ==========================
figure                         plan                  measured
============================== ===================== ==========================
standard cells                 about 50,000          93,378
logic cells (no buffers, ties) ..                    84,727
flops                          ..                    18,916
clock gates                    ..                    590
cell area, before scan         7,300 um2             13,240 um2
SLVT share of cells            at most 25%           17.8%
============================== ===================== ==========================

The cell count is close to the limit file's ceiling of 100,000 cells, and the cell area is 1.8 times the plan's
estimate. ABC took 816 s of the 15.5 minutes of synthesis.

Floorplan
---------

The outline was set again from this synthesis. The scan swap adds 0.073 um2 a flop (1,380 um2 here), and the macros
take 7,865 um2. A core of 259.2 um by 159.84 um (1.62:1) then starts at 54% with taps. Its edges lie on a 2.16 um grid,
so that rows flush with them keep the macro pins on the M4 tracks. The hot-state row ends 18 um from the east edge
(x = 148.4 to 243.4 um), the tag row stands back to back with it to the west (x = 86.9 to 148.4 um), and the window row
is centred in the west half (x = 36.2 to 97.7 um).

Placement
---------

::

  tns max -125939.02
  wns max -148.78
  worst slack min 11.69
  Design area 23309 um^2 56% utilization.

=============================== ==================================
figure                          value
=============================== ==================================
WNS (setup, SS, ideal clock)    -148.8 ps (goal: no worse than -53 ps)
TNS                             -125.9 ns
worst hold slack                11.7 ps
global placement overflow       0.10
utilization after placement     56.3%
scan chains                     16, 18,916 flops
=============================== ==================================

The 200 worst endpoints all miss by more than 110 ps. They come from two startpoints:

====================================================== =========== ===============================================
startpoint to endpoint                                 worst slack cells (logic, buffers)
====================================================== =========== ===============================================
``u_scan.leader_q`` to ``u_scan.scan_insert_ready``    -148.8 ps   20 (14 logic)
``u_scan.leader_q`` to ``u_window.g_free_map[].map[]`` -133.9 ps   24 (16 logic), 134 of the 200 worst endpoints
``u_ingress.buffer_count`` to ``u_scan.target_q[]``    -138.4 ps   19 (14 logic)
``u_ingress.buffer_count`` to ``u_ctx_tags.u_queue``   -126 ps     27 of the 200 worst endpoints
``u_scan.leader_q`` to window handle ``raddr_in``      -131.6 ps   22 (13 logic)
====================================================== =========== ===============================================

The one-hot leader register selects one of 64 entries with an AND-OR tree, and the selected slot is then decoded into
the 256-bit free map of the window in the same cycle. Registering the leader's slot (or its decoded free-map bit) at
the select, or freeing the slot one cycle later, takes the decode out of that path. The second group runs from the
ingress buffer count through the insert-target choice of the scan set into the tag queue. Both groups need an RTL
change, since a 14 to 16 level path with its placement buffers does not fit 880 ps at SS.

Regions (R9)
------------

========================== ===============
region                     cell area (um2)
========================== ===============
west of the hot-state row  10,078
under the hot-state row    3,450
hot-state channels         1,015
east column (issue)        704
========================== ===============

The density map (``place_02_density.png``, 10 um bins) peaks in the west half and in the hot-state channels, and the
congestion estimate (``place_02_congestion.png``, RUDY) reaches 99% in 5% of its bins, mostly in a band across the
west half where the scan matrices sit. The east half under the hot-state row is about half as dense. The layout is in
``place_02_layout.png`` (registers orange, logic red, buffers green, macros blue).

Checks
------

The flow gates passed (no unconstrained endpoint, every name in ``constraints/flow.sdc`` matched, twelve fixed macros
inside the core, every supply pin connected). The floorplan check passed after the window row was moved into the west
half. On the first placement, with the window row still under the tag row, it failed::

  FAIL: window row reaches into the east half

``signoff run signoff/txs.toml --early`` on the placed database gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing, 80,610 timed endpoints.

``make ci-flow`` (variant ``ci``: ABC's area script, no timing-driven placement, ABC buffers removed) passed end to
end on the RTL of a few minutes later: flow gates, the early run and the floorplan check, with 18,932 scan flops in 16
chains at 58.4%. It took 28.7 minutes, of which synthesis 12.1 (ABC 623 s), floorplan 1.7, placement 7, the early run
3.2 and the gates and check 2. Its timing (WNS -2.2 ns) is not meaningful and is not used.

Not run: clock tree, routing, static IR drop and every sign-off check after placement. The run took 15.5 minutes of
synthesis, 4.5 of floorplan and 15 of placement (9.8 of it timing-driven global placement), so the continuous
integration flow cannot meet its 20 minutes at this size.
