Second synthesis and placement
==============================

The RTL of the work tree at 18:45 was taken through the same flow as ``place_02`` (variant ``r2``, 8 threads). Since
``place_02`` the window registers the head of its unscanned-slot queue and returns a handle-read slot to the free list one
edge later, and the scan entries take both lookup flags on an allocation.

::

  tns max -173770.97
  wns max -205.11
  worst slack min 10.31
  Design area 23284 um^2 56% utilization.

=================================== ============ ============
figure                              place_02     place_03
=================================== ============ ============
standard cells after synthesis      93,378       92,655
WNS (setup, SS, ideal clock)        -148.8 ps    -205.1 ps
TNS                                 -125.9 ns    -173.8 ns
worst hold slack                    11.7 ps      10.3 ps
utilization after placement         56.3%        56.0%
=================================== ============ ============

The free-map group of ``place_02`` (``u_scan.leader_q`` to ``u_window.g_free_map``) is gone from the 200 worst endpoints,
so the window change did what it was meant to. The worst endpoints now all start at the scan unit's candidate register:

========================================================== ==========
startpoint to endpoint                                     endpoints
========================================================== ==========
``u_scan.candidate_q`` to the scan entries                 141
``u_scan.candidate_q`` to the batch table and order queue  35
``u_ingress.buffer_count`` to the scan matrices            24
========================================================== ==========

The candidate register holds the connection taken at the select; the member choice behind it (the popcount of older
taken entries, saturating at eight) and the batch-table update that follows it in the same cycle are 24 to 26 cells deep
with placement buffers. The scan unit's RTL is being restructured for this path; the placement of the restructured unit is
the next run. Not run: clock tree, routing and sign-off checks.
