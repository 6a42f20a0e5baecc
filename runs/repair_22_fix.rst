vtd, vtf and fix: the repair stage's unhold, sizes, slews, clkpins and dpin steps on rel4's vt
================================================================================================

Each run below starts from rel4's variant ``vt`` (the Vt-swap repair with its clock passes, at ``5915b44``) and
its extraction by ``signoff run --only parasitics``, and writes a variant of its own in rel4's build folder. The
repair session (``flow/txs/route_repair.tcl``) reads sign-off's SPEF of SS and FF and keeps it: no step asks for
a wire estimate. Only the nets whose pins or cells change are routed again (``flow/txs/repair_route.tcl``), and the
variant is finished to GDS. Each was judged by ``signoff run signoff/txs.toml -D flow_variant=VARIANT --only
parasitics,slack,clocks,electrical,routing``, except fix, which had whole sign-off runs (rel5, below).

What rel4's vt left (from its sign-off): setup -20.3 ps at SS on 6 endpoints, hold -7.2 ps at FF on 4, 2 clock
pins at 61.2 ps at TT (60 allowed), and slew over 0.32 ns on 200 pins at SS.

Reading the paths (``report_checks`` on vt with sign-off's SPEF, one corner a session):

- Four of the six setup misses, the worst among them, ran through ``hold32951``, a hold buffer (HB4xp67 RVT,
  124 ps at SS) that the flow's hold repair had put in front of a BUFx6f with seven loads. At FF the only path
  through it that needed its delay was one register's (``u_scan.g_entry[42].u_entry.qpn[9]``, 5.9 ps of hold
  slack; the next had 63 ps). So the cell stood on a shared net for one load, which is item 3 of the issue's list.
- The other two (-14.6 and -4.2 ps into ``u_scan.g_entry[11]``) ran from ``u_ingress.buffer_count[0]`` through
  weak drivers on long wires, all SLVT: an OR3x2 of 153 ps behind a 34.8 fF wire, an AO21x2 with 146 ps of slew
  on 31.7 fF, an OR2x2 of 146 ps on 25.3 fF.
- The two slow clock pins were two flops 22 and 27 um from their leaf buffer ``clkleaf_1511``, whose other 22
  flops stand within 5 um of it; a sibling leaf of the same clock gate, ``clkleaf_1510``, stands 6 and 7 um from
  them.
- The slew misses at SS: 60 leaf-buffer inputs (vtd's sign-off report) on ten BUFx24 driver nets of the wide clock
  gates (such a net spans 166 um with 108.7 fF of wire), 30 scan-enable pins of gates and flops, scan-input and
  data pins, and flop outputs driving long chain links.

The steps (``REPAIR_STEPS``):

- ``unhold``: a hold cell (named ``hold<N>`` by the flow's hold repair) on the worst path to an endpoint under the
  setup guard goes. Each data pin behind it whose hold slack through it, at SS or FF, is under the cell's delay
  there plus 5 ps gets a delay cell of the same kind. A cell stays where such a pin is not a register's data pin or
  lacks setup slack for the new cell. The cells to go are taken out of timing (``set_disable_timing``) for the steps
  after, and unhold and sizes take turns (up to three), since an endpoint's next path can run through another hold
  cell.
- ``sizes``: each cell on the worst path to an endpoint under the setup guard goes one drive strength up (same cell
  and Vt), one at a time. A size stays only where the total under the guard improves, the worst setup slack is not
  worse, and hold gets neither a new endpoint under its guard nor a worse total.
- ``slews``: the driver of each signal net with a pin over its slew limit goes one size up, up to four times, kept
  where the net's worst slew falls and the sizes step's rule holds with no setup gain asked. Clock nets are left.
- ``clkpins``: a register clock pin over 60 ps at SS moves to the leaf buffer of the same clock net that stands
  nearest to it, where that one is more than 5 um nearer than its own.
- ``dpin``: a BUFx2 RVT in front of each register data pin with under the hold guard of slack, where setup allows
  and the unhold step gives the pin no cell.
- Guards: setup 5 ps (``REPAIR_SETUP_GUARD``), hold 3 ps (``REPAIR_HOLD_GUARD``), since the new wires move slacks
  by a few ps (vtf below).

vtd: dpin alone
---------------

``REPAIR_STEPS=dpin make do-repair REPAIR_VARIANT=vtd REPAIR_FROM_VARIANT=vt`` at ``6aa0745`` (8 threads): 4 delay
cells at the four hold misses, 8 nets routed again, clean after the route session. Sign-off: hold met at every
corner (+0.012 ps at FF), setup unchanged (-20.3 ps on 6), clock-pin slew and slew as vt. The dpin cells close
hold, with no margin.

vtf: unhold, sizes and dpin, without guards
-------------------------------------------

At ``a9203fe``: ``hold32951`` out with one HB4xp67 at ``g_entry[42].qpn[9]``, 3 sizes (AND2x4 to x6, OR3x1 to x2,
OR2x2 to x4) and the 4 delay cells; 21 nets routed again, clean. Sign-off: setup -18.8 ps at SS on 4 endpoints,
into the same macro pin from another start (``u_ingress.buffer_read``), a path that the sizes step had not looked at
because the endpoint's worst path still ran through the hold cell; hold -0.8 ps at FF on a register that had met hold
by sign-off's parasitics before the sizes and missed it once routed. The sign-off run's clocks check was stopped by
hand and has no figure. These two findings gave the guards, the turns and the taking of a planned cell out of
timing.

Trial sessions (placed database only, no routing)
-------------------------------------------------

Runs of ``route_repair.tcl`` into scratch variants showed the session's own readings: after the first sizes the
macro pin's worst path ran through ``hold32344`` (-5.0 ps by sign-off's parasitics with the 32 sizes made); a second
round of the unhold step crashed openroad in ``sta::Path::vertex`` because the path ends went stale after a slack
query, fixed in ``b902e71``; and with the dpin step giving a pin a cell that the unhold step also gave it, the hold
cell stayed while the later steps had timed the design without it, fixed in ``a2da080``.

fix
---

``REPAIR_STEPS="unhold sizes slews clkpins dpin" make do-repair REPAIR_VARIANT=fix REPAIR_FROM_VARIANT=vt`` at
``44317b3`` with the extraction of vt from ``signoff run --only parasitics`` (the same SPEF as rel4's sign-off of
vt but for its date line), 8 threads:

- unhold, in three turns with sizes: five hold cells out (``hold32951``, ``hold32882``, ``hold32359``,
  ``hold32344``, ``hold32997``, 105 to 122 ps each at SS), 18 HB4xp67 delay cells at the data pins behind them
  (chained where a pin sat behind two of them); 39 cells one size up. The session read setup -0.66 ps at SS
  (3 endpoints under the 5 ps guard) after the sizes and slews, from -20.26 ps.
- slews: 55 drivers one size up in four passes (200 pins over the limit, then 142, 135, 124 by the session).
- clkpins: the three clock pins over 60 ps at SS moved to sibling leaves 6 to 10 um away.
- dpin: 22 BUFx2 RVT cells (28 pins under the 3 ps guard; 5 left to the unhold cells; one macro pin left alone).
- 342 changed nets routed again. The first two route sessions stopped on scan-enable pins without an access point
  (DRT-1231, 04:04 and 04:18); the third was clean after 15 iterations (11,401 violations after the first, 25 after
  the tenth), in 41 minutes.

Sign-off (rel5's first base run, ``signoff run signoff/txs.toml -D flow_variant=fix -j 8 --record``; its figures
in ``runs/signoff.csv`` were then replaced by vtd's run):

- **clocks passes**, every item: no clock pin over 60 ps at TT, so the clkpins step mends the two slow pins. The
  pending row ``txs:clocks`` then fails as having nothing under it.
- Hold is met at every corner in both modes.
- Setup fails: -204.8 ps at SS on 411 endpoints (57.7 ns in all). The worst path starts at
  ``u_scan.g_entry[20].u_entry.qpn[17]``, a flop that the slews step had made SDFHx2 (its output net's worst slew
  323 to 184 ps by sign-off's parasitics). Routed again, that net came out at 64.4 fF, and its wire to the first gate
  takes 429 ps. Slew is over the limit on 153 pins at SS (200 before), but the worst is now 0.908 ns on a data pin.
- The other checks that ran (routing, DRC, LVS, IR, power, gate-level, equivalence, mutants) pass.

So the steps read right by sign-off's parasitics until their nets are routed again; the incremental routing of 342
nets among the kept wires detoured some of them by far more than the changes gained. fix is not taken, and
``make fix`` now runs ``dpin`` alone, with no hold guard (``FIX_STEPS``, ``FIX_HOLD_GUARD``). A session of
``route_repair.tcl`` with those settings at the head wrote a placed database equal byte for byte to vtd's.
What is left for the other steps: judge them on routed wires (a route and extraction of the changed nets inside the
session, or a cap on how far a rerouted net may grow), and route the fewest nets: clkpins alone changes four clock
nets.

rel5: vtd as the final base, with its ECO and sign-off
------------------------------------------------------

In rel4's clone, at ``44317b3``: ``make do-eco FINAL_VARIANT=vtd NUM_CORES=7 CPUS=8-14``, ``signoff run
signoff/txs.toml -D flow_variant=vtd -j 7 --record``, ``signoff run signoff/txs_eco.toml -D base_variant=vtd -j 8
--record``, ``make own-checks FINAL_VARIANT=vtd`` and ``make own-checks-eco FINAL_VARIANT=vtd``: the steps of ``make
signoff`` after its ``vt`` and ``fix`` stages, with vtd in place of fix.

- The ECO's first route session was killed by the kernel for memory (29.9 GB of the session's own, with fix's and
  vtd's sign-off runs beside it). The second ran beside a sign-off run of vtd whose processes were marked as the
  kernel's first choice (``oom_score_adj`` 1000); the kernel killed that run when the route session peaked, and the
  session was clean after four iterations. vtd's base sign-off then ran again from the start.
- Base (vtd), ``signoff run signoff/txs.toml -D flow_variant=vtd -j 7 --record``: **SIGNOFF OPEN**. Setup -20.3
  ps at SS (6 of 33,923 endpoints, 0.068 ns in all), the paths of vt; **hold met at every corner in both modes**
  (+0.012 ps at FF, +18.9 at SS, +9.8 at TT); clock-pin slew 61.2 ps at TT on 2 pins; slew over 0.32 ns on 200
  pins at SS, 132 at TT, 131 at FF; the goal rate 999. Routing, DRC, LVS, IR, power, equivalence, gate-level runs,
  coverage and mutants pass.
- ECO on vtd, ``signoff run signoff/txs_eco.toml -D base_variant=vtd -j 8 --record``: **SIGNOFF OPEN**, the frozen
  checks passing. Setup -21.8 ps at SS (11 endpoints, 0.082 ns), hold -0.9 ps at FF on 4 scan-input pins (2.0 ps in
  all), clock-pin slew as the base, slew over the limit on 204, 132 and 131 pins.
- Own checks: cell mix (SLVT 15.79% and 15.86%, utilization 62.44%), floorplan, scan flush (16 chains, 15,941 flops,
  2,058 shift edges) and four-state reset pass on both; the clock tree fails on both (register skew 271.8 ps at SS
  and 244.6 ps at FF on vtd, 271.5 and 244.4 ps on the ECO; insertion up to 668.4 ps); no-loss fails: setup at SS
  -21.8 against -20.3 ps, hold at FF -0.9 against 0.0 ps, shift-mode setup 0.6 to 1.5 ps lower.
- Self-tests on vtd's final netlist, database and sign-off run: the sim, phys, no-loss and shift-coverage checks each
  failed on their planted faults, with one exception run again: the ideal-clock test, given the routed database,
  failed for the tree's skew rather than for a missing tree, so the test reported a miss; on rel3's placement it
  failed as it should. Shift coverage: 15,559 gated and 382 ungated flops timed at SS and FF, none negative.
- Not run on rel5: ``make pin-table``, ``scripts/interface_slack.py``, ``make views`` and ``make release``.

vtc (dpin and clkpins on vt), after rel5: ``REPAIR_STEPS="dpin clkpins" REPAIR_HOLD_GUARD=0 make do-repair
REPAIR_VARIANT=vtc`` at ``44317b3``, 12 nets routed again, clean; sign-off of parasitics, slack, clocks, electrical
and routing: the clocks check passes every item, but setup reads -30.3 ps at SS on 26 endpoints (worst now from the
moved flop ``u_window.g_refill[0].word[7]`` into the tag macro) and hold -6.6 ps at FF on 2 endpoints behind the
moved flops. Moving a clock pin moves its flop's clock arrival, which the step does not judge; vtc is not taken.

What is open after rel5: setup -20.3 ps at SS on 6 endpoints (four through ``hold32951``), the two clock pins at
61.2 ps (mended by clkpins on fix, not yet signed off alone), slew on 200 pins, the clock tree's skew, the rate, and
the ECO's no-loss misses (hold -0.9 ps at FF on four scan-input pins). The next runs: ``clkpins`` judged with the moved
flops' paths, and ``unhold`` alone on vtd, whose changes reroute few nets (four clock nets; the hold cell's two nets and its delay cell's), each
judged at sign-off before the next is added.
