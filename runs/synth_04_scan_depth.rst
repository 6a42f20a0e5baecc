Scan depth from the cell count
==============================

The scanned window depth ``SCAN_DEPTH`` may be 48 to 96 in steps of 8, planned 64. It was set to the value whose
synthesized cell count, buffers and ties aside, comes nearest to the planned 50,000 cells. Both counts come from the
flow's synthesis at the SS corner (``make synth``), on the RTL of the work tree at the time of each run.

=============== ======================= ================ =============== ====================================
``SCAN_DEPTH``  run                     all cells        buffers, ties   logic cells
=============== ======================= ================ =============== ====================================
64              ``place_02`` (variant   93,378           8,651           84,727
                ``base``)
48              variant ``d48``         75,822           6,327           69,495
=============== ======================= ================ =============== ====================================

Every step of 8 entries costs about 7,600 logic cells, mostly in the scan set's age and same-connection matrices and
its comparators, so 48 is the nearest value and is the design's default. Even at 48 the block has about 1.4 times the
planned cells; the plan's estimate of the scan unit was too small.

The depth is also the lookahead that hides the fill latency. The sustained workload gives 985 descriptors per 1,000
cycles at 64 and 974 at 48 (bench ``test=workload`` built with each default, RTL of the work tree at 19:50), so the
smaller set costs rate as well. Both miss the goal of 1,000, which stays open.
