r16: a clock tree built from its stages, and the repair settings
================================================================

The r16 runs start from r15's placed database (``3_place.odb`` of the base flow at the parent of commit
``46097f9``, which reproduces r12b) and run the tree and global-route stages again with the flow of this record.
Each ran at 3 threads; the trials without repair (r16b) used 2. Figures marked "read" come from an OpenROAD session of one corner with ``func.sdc`` and the
flow's own parasitics (placement estimate after the tree, the global routes after global routing), so that r15 and
r16 are read the same way; register skew is also the own check ``make clock-tree-slow clock-tree-fast`` on the tree
database. None of these runs went on to detailed routing or sign-off.

Diagnosis on r12b and r15
-------------------------

The tree was built with ``-no_insertion_delay``. The builder then grows a tree of its own below each clock gate, up
to three BUFx12 levels deep, and balances the gate's clock pin with the ungated registers, so the registers behind a
gate are clocked later by the gate and its levels. r12b's worst setup path at sign-off shows both the late launch
and a hold buffer in front of a shared net::

     5    7.5330    0.0179    0.0456    0.3458 ^ clkbuf_leaf_186_clk/Y (BUFx12_ASAP7_75t_L)
     2    2.4429    0.0408    0.0721    0.4185 v u_window.refill_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    22   24.9637    0.1442    0.1056    0.5591 v hold27605/Y (BUFx2_ASAP7_75t_R)
    ...
                    0.0184    0.0008    1.3743 ^ u_ctx_tags.u_queue.g_entry[0].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                                       -0.2507   slack (VIOLATED)

r15 read after its tree stage: register arrivals from 297.7 to 522.8 ps at SS (225.1 ps of skew), port registers
up to 130.4 ps from the mean (282 of 732 over 53.3 ps), clock pins up to 73.5 ps of slew at TT. The tree stage's hold
repair stopped at its 1% buffer bound::

  [INFO RSZ-0032] Inserted 929 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

and its setup repair worked through 5% of the failing endpoints only. Every flop stayed SDFHx1 because the stronger
scan flops were still barred.

The tree
--------

``cts_pre.tcl`` now builds every stage below the tree itself, and the builder balances only the stage inputs:

- each clock gate is placed at the centre of its registers (or of its leaf buffers) and sized ICGx1 to ICGx5 for
  its estimated load;
- a gate whose registers fit one group (at most 24 registers within 40 um of half perimeter, about 22 fF) drives
  them directly, the others drive one level of BUFx12 leaf buffers placed at their groups, and a gate whose leaves
  lie too far apart for an ICGx5 drives them through one BUFx24 beside it (149 of the 545 gates);
- ungated registers are grouped the same way on leaf buffers of their own;
- these nets are handed to the builder as skip nets, so it builds the tree from ``clk`` to the 603 stage inputs;
- after the tree, ``cts_post.tcl`` reads each stage's register mean and puts BUFx4 delays in front of the early
  stage inputs (shared in front of a tree buffer where all its stages need them) up to the upper quartile of the
  first reading; the macros' chains follow as before;
- clock gates, leaf buffers, delays and the tree are SLVT.

Trials on the same placement, tree only:

==============================================================  =====================  ================
tree                                                            stage means (ps)       delay buffers
==============================================================  =====================  ================
r16a: target the 90th percentile, recomputed each pass          362.2 to 474.2         1,828 (4 passes)
r16b1: delays shared in front of tree buffers                   417.4 to 472.8         2,150
r16b2: BUFx24 driver under wide gates, fixed upper quartile     363.3 to 432.7         770
==============================================================  =====================  ================

Before any delay, r16a's stage means ran from 297.4 to 457.4 ps. A gate whose 138 registers lie over 150 um took
139 ps from its clock pin to its registers against 78 ps typical, which set the target. r16b2 is the tree of r16c
and r16d. r16e gave the wide gates a tree of the builder above their leaves in place of the BUFx24 driver.

Repair settings
---------------

``repair.tcl`` holds the repair of both hooks: design repair, setup repair with SDFHx2 to SDFHx4 allowed
(``TNS_END_PERCENT`` 50), hold repair with a bound of 5% and the kit's HB delay cells allowed, and design repair
again. Before the hold repair each failing pin that shares its net gets a buffer of its own (an HB4xp67 at a scan
input, a BUFx2 elsewhere where setup has 100 ps to spare), so that the resizer's hold buffers sit in front of that
pin alone. r16a's setup repair at 100% had not ended after 30 minutes (iteration 1,146, WNS from -209.6 to -63.0
ps, 2,167 endpoints) and was stopped; at 50% it ends in about 14 minutes. After global routing the hook runs design
repair once more on the routes of the repaired nets, since r16c had 57 pins over the slew limit after the
incremental route.

Three faults of the scripts were found on the way: ``insert_buffer`` without names of its own crashed in
``makeNewInstName`` (r16c's first attempt, after its setup repair), the isolation looked pins up without the
escaped brackets of bus names and so isolated only 8 (r16c's tree stage), and a path end read after a timing update
crashed the global-route hook (r16c's first global route). The scripts read names first now. r16c's global route
ran again with the corrected lookup but before the second design repair was added; r16d runs the flow of this
record from the tree stage on.

Results
-------

r15 against r16d, the flow of this record, after the tree stage's repair and after the global-route hook:

========================================  ===============  ===============  ===============  ===============
figure                                    r15, tree        r16d, tree       r15, global      r16d, global
                                                                            route            route
========================================  ===============  ===============  ===============  ===============
WNS at SS (flow's report)                 -143.1 ps        -62.7 ps         -167.6 ps        -79.1 ps
TNS at SS, func (read)                    -20.5 ns         -2.6 ns          -34.9 ns         -4.2 ns
failing setup endpoints at SS, func       622              154              799              254
worst hold (flow's report, both modes)    -76.9 ps         +9.3 ps          -33.5 ps         +8.6 ps
hold at FF, func (read), endpoints        -69.0 ps, 632    +5.2 ps, 0       -33.5 ps, 107    -0.8 ps, 10
register skew SS / FF (read)              225.1 / 145.2    79.2 / 69.0      246.3 / 176.3    112.4 / 102.6
port registers, worst from the mean, SS   130.4 ps (282)   32.1 ps (0)      141.4 ps (286)   33.6 ps (0)
clock-pin slew at TT, worst (over 60)     73.5 ps (33)     34.3 ps (0)      106.2 ps (75)    56.7 ps (0)
pins over 320 ps of slew at SS            4                0                6                0
global-route overflow                     (no route)       (no route)       0                0
standard cells                            88,294           87,195           91,017           87,935
SLVT share                                12.26%           15.23%           13.30%           16.27%
hold buffers                              929 (stopped)    1,138 + 141      948 (stopped)    357 + 222
========================================  ===============  ===============  ===============  ===============

Port-register skew is the worst of the three corners' readings (r16d at global route: 33.6, 30.3 and 30.6 ps at SS,
FF and TT). The hold buffers of r16d are the isolating buffers plus the resizer's. The tree stage took 21 minutes
and the global-route hook 29 minutes at 3 threads.

The worst 100 setup endpoints at SS, by kind:

==========================  ==========  ==========  ==========  ==========
kind                        r15, tree   r16d, tree  r15, GRT    r16d, GRT
==========================  ==========  ==========  ==========  ==========
clock-gate enable           23          24          16          16
register                    74          61          84          81
port register               1           1           0           0
macro pin                   2           14          0           3
==========================  ==========  ==========  ==========  ==========

The other trials at global route:

==========================================  ===========  ============  ==============  ============
run                                         WNS at SS    register      port registers  hold (flow)
                                                         skew, SS
==========================================  ===========  ============  ==============  ============
r16c (r16d's tree, one design repair)       -84.5 ps     162.4 ps      32.6 ps         -56.9 ps
r16e (builder's trees under wide gates)     -150.5 ps    97.5 ps       62.2 ps (132)   -25.0 ps
==========================================  ===========  ============  ==============  ============

r16c had 57 pins over 320 ps of slew at SS after its hook, which the second design repair removed in r16d. r16e
clocked the wide gates' registers later, so its stage target rose to 419.0 ps and its gate enables lost the
difference; it is not taken.

Between the tree and global routing the register skew rises (r16d: 79.2 to 112.4 ps at SS). The latest registers
sit under the BUFx24 drivers of the wide gates::

    10   69.6   30.1   27.8 1390.6 ^ clkdrive_90/Y (BUFx24_ASAP7_75t_SL)
     6    9.0   30.1  107.5 1498.2 ^ clkleaf_1023/Y (BUFx12_ASAP7_75t_SL)

One driver reaches 10 to 13 leaves over up to 150 um, and on the global routes its farthest leaf is clocked 107 ps
(r16d) to 152 ps (r16c) after it. The worst setup paths after the hook end at the ingress counters' upper bits and
at the enables of ``u_ctx_tags.u_queue``'s gates, which are fed from the tag macros' read data through about 20
levels.

Not run or open
---------------

Neither detailed routing nor sign-off ran on r16d, so its figures are the flow's own estimates; sign-off's clock
and slack checks on an extracted layout may read differently. Setup still misses at global route by 79.1 ps
(254 endpoints, 4.2 ns), and hold at FF by 0.8 ps on 10 endpoints in functional mode. Register skew is within 150 ps
at global route with 37 ps to spare, most of it taken by the wide gates' drivers. The stage balance adds 770 delay
buffers, and the SLVT share rose by three points.
