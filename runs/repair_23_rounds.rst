Repair rounds on vtd: unhold, clkclone, dpin again and a Vt-swap round (make fix)
===================================================================================

Every run below starts from vtd (rel5's final base: rel4's ``vt`` with the ``dpin`` step, ``runs/repair_22_fix.rst``)
or from a run after it, in rel4's clone and build folder, with the starting variant's extraction from its sign-off
run. A repair-stage run (``flow/txs/route_repair.tcl``) routes only the nets whose pins or cells change; a Vt-swap
round (``flow/txs/vt_repair.tcl``) routes nothing. Each variant was finished to GDS and judged by ``signoff run
signoff/txs.toml -D flow_variant=VARIANT --only parasitics,slack,clocks,electrical,routing`` (signoff 1.6d), except
where said.

What vtd left: setup -20.3 ps at SS on 6 endpoints, two clock pins at 61.2 ps at TT (60 allowed), slew over 0.32 ns
on 200 pins at SS, hold met (+0.012 ps at FF).

Reading the clock pins (a session on vtd with sign-off's SPEF, ``report_checks -format full_clock_expanded``)
-----------------------------------------------------------------------------------------------------------------

- ``u_window.g_refill[0].word[7]`` and ``word[42]`` hang 22 and 27 um from their leaf ``clkleaf_1511`` (BUFx12
  SLVT, 25 pins); its net runs 98 um, 72 of them on M2 and M3. At SS the leaf's output reads 34.4 ps of slew and the
  two pins 66.6 and 66.2 ps, with 19.5 ps of wire delay. At TT they read 61.2 ps.
- word[7]'s clock arrives at 456.5 ps at SS, and its worst setup path (into a tag macro's address) has 6.0 ps. On
  vtc the same flop moved to the sibling leaf ``clkleaf_1510`` arrived at 498.2 ps: 41.7 ps later, hence vtc's -30.3
  ps.
- With a copy of the leaf fed from the leaf's own input net ``clkdrive_125_net`` and its new net taken as 2 fF, the
  session read word[7]'s arrival at 422 to 436 ps for ten buffers from BUFx2 to BUFx12 in three Vts (BUFx12 SLVT:
  428.4 ps): setup from it 6.0 to 45.4 ps, hold from it at FF 39.1 to 13.6 ps, into it no loss under 13 ps.

The new step ``clkclone`` does that: the register clock pins over ``REPAIR_CLOCK_PIN_SLEW`` at SS behind one leaf
move to a copy of that leaf (same cell), placed among them and fed by the leaf's input net. The copy stays only
where the worst setup (SS) and hold (FF) slack from and to each moved register is no worse than before or above the
guard. The threshold is 65 ps at SS (``FIX_CLOCK_PIN_SLEW``): sign-off's limit is 60 ps at TT, the two pins read 1.09
times as much at SS as at TT, and at 60 ps a third pin (``u_scan.g_entry[29].u_entry.qpn[14]``, 61.4 ps at SS behind
a wide gate's leaf) was taken, which passes at TT.

Runs
----

===========  ==========================================  =========  ====================  ====================  ================================
variant      change (from)                               nets       setup at SS           hold at FF            clocks
                                                         routed
===========  ==========================================  =========  ====================  ====================  ================================
vuh          unhold (vtd): hold32951, hold32882 and      15         -18.8 ps, 5 ends      met                   as vtd (61.2 ps on 2 pins)
             hold32359 out, 6 HB4xp67 at data pins
vuhv         Vt-swap round (vuh): 49 swaps               0          -14.6 ps, 4 ends      met                   as vtd
vcc          clkclone (vtd): clkclone_1 for the two      3          -20.2 ps, 6 ends      -10.7 ps, 14 ends     pass
             pins
vuc          unhold and clkclone (vtd)                   18         -18.8 ps, 5 ends      -12.2 ps, 14 ends     pass
vucd         dpin (vuc): 14 delay cells                  28         -18.8 ps, 5 ends      +0.11 ps              pass
vucdv        Vt-swap round (vucd): 40 swaps              0          rel6, below           rel6, below           rel6, below
vucs         unhold, sizes and clkclone (vtd): 40 cells  190        -16.3 ps, 17 ends     -15.1 ps, 16 ends     not read
             resized
===========  ==========================================  =========  ====================  ====================  ================================

- vuh: the worst path after unhold runs from ``u_ingress.buffer_read`` to the same tag macro pin (way 3,
  ``raddr_in[5]``) through twenty gates, with no hold cell; its sign-off's ``routing`` group ended in an error
  (the DRC tile process killed by the kernel for memory while two route sessions ran), and vuh was not signed off
  again, since its change is part of vuc.
- vuhv: the Vt round's session read -14.64 ps and sign-off -14.6 ps; every cell on the worst path (from
  ``u_ingress.buffer_count[0]`` to ``u_scan.g_entry[11].u_entry.lookup_due``) is now SLVT: an OR3x2 of 153 ps, a
  BUFx6f of 127 ps behind 146 ps of slew, an OR2x2 of 146 ps on 25.3 fF.
- vcc and vuc: the clocks check passes every item. But ``clkdrive_125_net``, routed again for the copy's input,
  came out much shorter (24.7 fF at FF, against 41.8 fF on vtd, whose route ran up to y = 61 um), so the gate's
  other leaves clock earlier and hold from their words into the scan entries' late-clocked ``qpn``, ``length`` and
  ``opcode`` registers read -10.7 ps (vcc) and -12.2 ps (vuc) at FF. The step judges only the moved registers'
  paths, with the old feed net's parasitics; it does not see this.
- vucd: ``dpin`` with no hold guard on vuc's extraction put 14 delay cells (BUFx2 RVT) at those data pins, each with
  over 400 ps of setup slack: hold met at every corner, clocks pass, setup as vuc.
- vucs: the sizes step read -0.66 ps by sign-off's parasitics, but once its 40 resized cells were legalized and 190
  nets routed again, setup read -16.3 ps on 17 endpoints (a new worst path from ``u_scan.g_entry[43].u_entry.qpn[7]``
  to ``u_scan.leader_q[41]``) and hold -15.1 ps on 16. Not taken.
- Two runs were stopped: vus (unhold and sizes on vtd) in its route session, to free memory for vuc; and a first
  vcc and vuc, whose repair session marked every net as changed (the new step's slack list took the name of the
  stage's net-signature dictionary) and had begun to route the whole design. The name is fixed in the code.

``make fix`` now runs these rounds on vt (``FIX_ROUNDS = dpin unhold+clkclone dpin vt``): fix1 (vtd), fix2 (vuc),
fix3 (vucd) and fix (vucdv), each from sign-off's extraction of the one before. No run at the head has made them
under those names. The runs above used the same settings in rel4's clone: vtd at ``6aa0745``, vuh at ``5270705``,
and the rest with ``flow/txs/route_repair.tcl`` as committed in ``0992a86`` but for its reading of an empty guard
setting, which ``make fix`` passes and these runs did not.

rel6: make signoff's steps on vucdv
-----------------------------------

In rel4's clone at ``0992a86``: ``make do-eco FINAL_VARIANT=vucdv`` (7 threads), then ``signoff run
signoff/txs.toml -D flow_variant=vucdv --record`` (its first start was killed by the kernel for memory while the
ECO's route session ran, as it was marked to be; started again after the route, 7 jobs) and ``signoff run
signoff/txs_eco.toml -D base_variant=vucdv --record`` (14 jobs), side by side; then ``make timing-excerpts``, ``make
own-checks``, ``make own-checks-eco`` and ``make no-loss``.

======================================  ======================================  ======================================
figure                                  base (vucdv)                            ECO on vucdv
======================================  ======================================  ======================================
verdict                                 SIGNOFF OPEN, 25 checks pass            SIGNOFF OPEN, 26 checks pass
setup, func, SS                         -14.6 ps, 4 endpoints, 0.028 ns         -12.5 ps, 7 endpoints, 0.028 ns
hold, FF                                +0.11 ps, met at every corner           -0.9 ps on 3 scan-input pins
clocks (clock-pin slew at TT)           pass: 54.6 ps at worst, 0 pins over     pass: 54.6 ps
port-register skew, SS                  44.8 ps (at most 53.3)                  43.6 ps
slew over 0.32 ns, SS / TT / FF         200 / 132 / 131 pins                    203 / 132 / 131 pins
power (TT workload)                     106.97 mW                               107.10 mW
static IR drop, VDD / VSS               1.67 / 2.10%                            1.67 / 2.10%
open checks                             slack, electrical, goals (rate 999)     slack, electrical, goals (rate 999)
own checks                              cell mix 15.82% SLVT, 62.45%: pass;     cell mix 15.89%: pass; floorplan:
                                        floorplan: pass; clock tree: fail       pass; clock tree: fail (271.6 ps);
                                        (271.9 ps at SS)                        no-loss: fail
======================================  ======================================  ======================================

The no-loss comparison (ECO against base, outside its interfaces) fails on hold at FF (-0.9 against +0.1 ps) and on
shift-mode setup (1.2 to 2.0 ps lower); functional setup at SS is better in the ECO (-12.5 against -14.6 ps) but
negative. The own checks' fast-corner clock tree, scan flush and reset simulations were still running when the
session landed; their rel6 results are not recorded. The self-tests, ``make shift-coverage``, ``make pin-table``,
``scripts/interface_slack.py``, ``make views`` and ``make release`` were not run on rel6.
