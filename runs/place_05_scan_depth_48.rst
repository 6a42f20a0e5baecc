Placement at SCAN_DEPTH 48
==========================

Commit ``af0f0b1`` was taken through synthesis, floorplan, scan swap, power grid, taps, placement and chain stitching
(``make place``, 8 threads) in a clean clone. Since ``place_03`` the scan set has 48 entries, each entry keeps its rank
within its connection in a register so that no popcount follows the select, a new entry copies its connection's state
one cycle after its insert, and the outline was set again for 56% at the smaller size.

::

  tns max -529.10
  wns max -22.16
  worst slack min 7.48
  Design area 20278 um^2 58% utilization.

=================================== ============ ============ ============
figure                              place_02     place_03     place_05
=================================== ============ ============ ============
``SCAN_DEPTH``                      64           64           48
standard cells after synthesis      93,378       92,655       76,407
logic cells (no buffers, ties)      84,727       ..           70,070
SLVT share after synthesis          17.8%        ..           13.9%
core (um)                           259.2 x      259.2 x      237.6 x
                                    159.84       159.84       146.88
WNS (setup, SS, ideal clock)        -148.8 ps    -205.1 ps    -22.2 ps
TNS                                 -125.9 ns    -173.8 ns    -0.53 ns
worst hold slack                    11.7 ps      10.3 ps      7.5 ps
utilization after placement         56.3%        56.0%        58%
=================================== ============ ============ ============

WNS is within 5% of the period (-53 ps) for the first time. The scan unit's select loop no longer leads the list. Of
the 200 worst endpoints, 79 miss, by at most 22.2 ps:

=================================================================== ==========
startpoint to endpoint                                              endpoints
=================================================================== ==========
tag macro read data to the other tag macros' write address and data 55
``u_ingress.buffer_read`` to the tag pipeline's operation queue     52
``u_ingress.buffer_read`` to the tag pipeline's stage registers     16
``u_ctx_tags.tags_lookup_event_valid`` to the scan leader register  16
``u_ingress.buffer_count`` to the scan insert target                17
=================================================================== ==========

The ingress groups run from the ingress buffer through the window's direct insert and the scan set's lookup choice into
the tag pipeline in one cycle. The tag group is the read-modify-write with forwarding. Both are candidates for the next
RTL pass; at -22 ps they are also within reach of timing repair after the clock tree.

The cell area west of the hot-state row is 7,564 um2, 2,969 under it, 1,005 in the hot-state channels and 697 in the
east column. The congestion estimate (RUDY) is at or above 99% in 1.7% of its bins, against 5% in ``place_02``. The
layout is ``place_05_layout.png``, with ``place_05_density.png`` and ``place_05_congestion.png``.

Not run: clock tree, routing, IR drop and the sign-off checks after placement.
