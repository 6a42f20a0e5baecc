vtA and rel2: the Vt-swap repair with sign-off's extraction kept, and make signoff with it
=========================================================================================

The Vt-swap repair of ``runs/repair_19_routed.rst`` (repair-vt) chose its swaps with ``repair_timing``, which needs a
wire estimate in the session. Each swapped cell's nets were then estimated again from their global routes, so the
session read -42.37 ps where sign-off read -48.5 ps, and sign-off's worst path still held eight RVT cells. The
repair session now swaps cells itself (``flow/txs/vt_repair.tcl``, ``replace_cell``) with no wire estimate at all,
so every net keeps sign-off's extraction to the end. It runs in three kinds of passes, each on the worst path to every
failing endpoint:

- setup: each cell that drives a point of such a path at SS goes one step faster (RVT, LVT, SLVT); a swap that makes
  hold at its output pin negative, or more negative than before, is undone and that cell is left;
- slew: the driver of each net with a load pin over 0.32 ns goes one step faster, with the same hold rule; clock nets
  are left to the tree;
- hold: each cell on the worst path to a failing endpoint at FF goes one step slower where setup at its output pin
  has 5 ps or more; a swap that leaves setup there under 5 ps, or takes a load pin's slew over the limit, is undone.

A cell swapped one way is never swapped back the other way. The swaps are then made on the routed database with no
router (``flow/txs/vt_apply.tcl``), which stops if a net loses its wires. ``make vt`` runs the extraction of the
routed database (``signoff run signoff/txs.toml --only parasitics``, 3 minutes), the repair session, the swaps, finish
and GDS, into the variant ``vt``. ``make signoff`` signs off that variant (``FINAL_VARIANT = vt``), and the ECO
revision starts from it.

vtA (the session against sign-off)
----------------------------------

Commit ``1ab6ad2``'s script without the slew passes, on release 1.0's base database (equal to r18c's) with release
1.0's extraction, in the clone vtchk, 4 threads. A net's report before and after its driver's swap shows the same
wire capacitance (42.2579 fF on ``net27278``), so the extraction stays.

- 2,163 swaps (692 to SLVT, 1,428 to LVT, 43 to RVT). Setup passes: 735 failing endpoints, then 210, 108, 86, 75, 64
  and 51. Hold passes: 32 failing endpoints, then 11.
- In the session: setup -37.30 ps on 51 endpoints (0.447 ns in all), hold -9.45 ps on 11 endpoints.
- Sign-off (``signoff run signoff/txs.toml -D flow_variant=vtA -j 8``, 17 minutes): setup -37.302 ps on 51 of 33,923
  endpoints, 0.4473 ns in all; hold -9.448 ps at FF on 11 endpoints, 0.0425 ns in all. The session's figures and
  sign-off's are the same. Routing, DRC, LVS, IR and power pass; slew 410 pins over at SS, as before.

Two faults of the first script showed in vtA and in the first start of rel2:

- ``sta::worst_slack`` and ``sta::total_negative_slack`` kept stale endpoints after ``replace_cell`` (-566.83 ps
  where the worst path read -45.11 ps). The session's figures are now taken from a path search.
- Registers were never swapped: their names hold brackets, which ``get_full_name`` spells otherwise than the
  database, so ``findITerm`` missed them. The drivers are now found through ``sta::sta_to_db_pin`` (commit
  ``bb37590``). And ``vt_apply.tcl`` read each swap line as a Tcl list, which dropped a register name's backslashes;
  it now splits the line at its space (commit ``3e4c492``).

rel2 (make signoff with the variant vt)
---------------------------------------

A clone of ``main`` at ``bb37590`` whose build folder holds a copy of release 1.0's base stages (synthesis to the
final database, equal byte for byte to r18c's), with the clone's files dated before them so that make takes those
stages as built; then ``make signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_FLAGS=--record``.

- Repair session: setup passes from 735 failing endpoints to 202, 98, 73, 60, 47, 43, 40, 34, 30 and 29; slew pass
  1 took 65 drivers one step faster and left 200 load pins over the limit (143 of them leaf inputs on the clock
  tree); hold passes from 31 endpoints to 7 and 6. 2,294 swaps (829 to SLVT, 1,413 to LVT, 52 to RVT; 131 registers).
  In the session: setup -37.30 ps on 29 endpoints (0.24 ns in all), hold -7.89 ps on 6 endpoints.
- The worst setup path, from ``u_ingress.buffer_count[0]`` to ``u_scan.g_entry[11].u_entry.lookup_due``, is SLVT
  from end to end. Its delay is in weak drivers on long nets (``_083962_``, an OR3x2 on 10.4 fF, 153 ps; a BUFx6f
  after a 146 ps slew, 127 ps), which only sizing or buffering would mend, and those need new wires.
- The hold misses left are the qpn registers of scan entries whose capture clock comes through a wide gate's BUFx24
  driver net (``clkdrive_84`` to ``clkleaf_1118``: 142 ps at FF). Every cell on their paths that could go slower has
  under 5 ps of setup.
- Sign-off of the variant vt (``signoff run signoff/txs.toml -D flow_variant=vt --record``, in ``make signoff``):
  **SIGNOFF OPEN**, 24 checks passing (routing, DRC, LVS, IR, power, equivalence, gate-level runs, coverage and
  mutants among them); open: slack, clocks, electrical and the rate goal, each on the pending list.

  ================================ ========================== ==========================
  figure                           r18c (before the repair)   vt (rel2)
  ================================ ========================== ==========================
  setup at SS                      -73.9 ps, 735 endpoints,   -37.3 ps, 29 endpoints,
                                   13.2 ns in all             0.24 ns in all
  setup at TT and FF               +162.2 and +282.0 ps       +177.1 and +291.3 ps
  hold at FF (both modes)          -15.8 ps, 30 endpoints     -7.9 ps, 6 endpoints
  hold at SS and TT                +17.7 and +14.4 ps         +18.9 and +9.8 ps
  slew over 0.32 ns (SS, TT, FF)   411, 135, 131 pins         200, 132, 131 pins
  clock-pin slew at TT             61.2 ps on 2 pins          61.2 ps on 2 pins
  SLVT share (own check)           14.85%                     15.77%
  power at TT (workload)           106.9 mW                   107.0 mW
  IR drop (VDD, VSS)               1.67%, 2.10%               1.67%, 2.10%
  ================================ ========================== ==========================

  The session's figures and sign-off's are the same (setup -37.302 ps, 29 endpoints, 0.2386 ns; hold -7.89 ps, 6
  endpoints). Of the 200 slew pins at SS, 143 are leaf inputs on the clock tree, which the repair leaves alone.
- The ECO revision on vt (``make do-eco``, ``ECO_FROM`` the variant vt): the same repair as eco18 (1 cell added, 4
  moved, 67 resized, 391 nets routed again, 0.0056% changed). The first route session stopped on a pin without an
  access point (``u_scan.u_matrix.g_row[40].g_column[47].age_q`` SE, as in eco18), and the second routed clean.
  Sign-off: **SIGNOFF OPEN**, 25 checks passing, ``frozen`` among them (ports, logic, clock tree, pins, pin order,
  outline); setup -35.1 ps at SS (28 endpoints, 0.23 ns), hold -9.0 ps at FF (8 endpoints); slew 203, 132 and 131
  pins. Every interface meets the ECO's budgets at SS: context inputs +26.7 ps, context outputs +179.8 ps,
  ``iss_ready`` +26.3 ps, issue outputs +313.7 ps (``scripts/interface_slack.py``).
- Own checks: cell mix (SLVT 15.77% and 15.85%), floorplan, scan flush (16 chains, 15,941 flops, 2,058 shift edges)
  and four-state reset pass on both revisions. The clock-tree check fails on both, at r18c's figures (register skew
  271.8 ps at SS and 244.6 ps at FF; the ECO's 271.5 ps). The no-loss check fails: hold at FF -9.0 ps against -7.9
  ps, shift-mode setup 1.5 ps lower at SS and 0.8 ps at FF; functional setup is equal or better everywhere.
- ``make signoff`` ended with status 2 (the failing own checks) after 88 minutes: extraction 4, repair session 6,
  swaps, finish and GDS 6, ECO 24 (two route sessions), the two sign-off runs 20 and 21, own checks 7.
- Self-tests on vt: ``make sim-selftest`` (final netlist), ``make phys-selftest`` (final database and the sign-off extraction; the ideal-clock test on the placed database) and ``make shift-coverage-selftest`` (final database and sign-off run) each failed on every planted fault as it should. ``make shift-coverage``: all 15,559 gated and 382 ungated flops timed for setup and hold at SS and FF, none negative. ``make pin-table`` writes both pin tables unchanged.

What stays open after this run: setup on one family of paths that only new wires would mend, hold on six registers
behind the wide gates' driver nets, and the tree itself (skew, insertion, two clock pins, 143 leaf inputs). The next
step for hold is a small ECO with delay cells at those six D pins (``insert_buffer -load_pins``) and the route
sessions, which eco18 and rel2 show route a few hundred changed nets clean. The repair stage's own hold repair was
tried instead (vth, below) and made things worse.

vth (hold-only repair with routing on vt, not taken)
----------------------------------------------------

``REPAIR_STEPS=hold REPAIR_HOLD_MARGIN=1 make do-repair REPAIR_VARIANT=vth REPAIR_FROM_VARIANT=vt`` at commit
``c9536f9`` in the rel2 clone, with rel2's extraction of vt, 8 threads. The session read sign-off's figures at the start
(setup -37.30 ps, hold -7.89 ps). Its hold repair, with ``scan_en`` free as the repair stage has it, also worked on SE
pins (-28.8 ps at the functional clock, which no sign-off mode times). It ended with 1 hold buffer (RSZ-0064) and a
worst hold of -1.68 ps by its own reading, on an SE pin. Legalization and the signature compare gave 77 changed nets.
The route session routed them clean at iteration 21 (422, 190, 104 and 100 violations after the first iterations), in
about 40 minutes.

Sign-off (``signoff run signoff/txs.toml -D flow_variant=vth``, stopped once slack and electrical had reported) read
setup -168.3 ps at SS on 492 endpoints, and hold -174 ps at SS, -195 ps at TT and -210 ps at FF (47 endpoints at FF).
The slew at ``clkleaf_495/A`` was 0.903 ns, against 0.54 ns at worst on vt, so the rerouted nets took in a clock
leaf's net or its neighbours. Which of the 77 nets did so was not traced. The variant is not taken. A hold repair on
this database should keep functional mode, insert its few delay cells at the D pins it names, and hold the clock nets'
wires, before any route is spent on it.
