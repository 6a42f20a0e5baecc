Flow scripts on a development netlist
=====================================

The floorplan, pin, power grid, tap, scan and placement scripts were first run on a development netlist that has the
ports of ``txs`` and the twelve macros under their final instance names (``u_ctx_data.g_way[W].u_hot.u_macro`` and so
on), with about 23,000 cells and 8,044 flops around them. The netlist is not kept. Each fault below was found there and
fixed in the scripts before the first synthesis of the design.

Scan swap
---------

``dbInst::swapMaster`` refuses masters whose pins differ, and ``SDFHx1`` has two pins more than ``DFFHQNx1``::

  [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L age_q\[0\]$_SDFF_PP0_

``flow/txs/scan_swap.tcl`` now rebuilds each flop under its own name on its old nets and ties ``SE`` to ``scan_en``.
All 8,044 flops were swapped, and the script stops if any flop without a scan twin is left.

Macro rows
----------

``place_macro`` without ``-exact`` moved every macro by three M4 tracks (0.144 um), which left the rows off the core
edges. With ``-exact`` the rows were flush, but ``initialize_floorplan`` had moved the core edges to the row grid,
which put the macro pins off the M4 tracks. The core edges are now on a 2.16 um grid, which is a multiple of both the
row height (0.27 um) and the M4 pitch (0.048 um), so that flush rows keep their pins on track.

Supplies of added cells
-----------------------

The first run of the flow gates failed on the placed database::

  FAIL: 5888 supply pins are unconnected
  FAIL: check_power_grid VDD: PSM-0025

The scan flops, the port buffers of the scan chains and the buffers of timing repair had no supply nets. A
``global_connect`` now follows the stitching and detailed placement. ``check_power_grid`` runs with
``-dont_require_terminals``, because the grid has no block pins and is fed at the bump points that
``signoff/txs.toml`` lists.

Checks seen to fail
-------------------

========================================== ===========================================================================
input                                      result
========================================== ===========================================================================
placed database before ``global_connect``  flow gates: 5888 unconnected supply pins, ``PSM-0025`` on VDD and VSS
``flow.sdc`` with ``ctx_fill_valid_q``     flow gates: ``STA-0366 port 'ctx_fill_valid_q' not found``, 1 name matches nothing
DEF with way 0 of the hot state in ``R0``  floorplan check: ``u_ctx_data.g_way\[0\].u_hot.u_macro is R0, not MY``
========================================== ===========================================================================

The floorplan check also reported the development netlist's utilization (47.6%, under the 50% to 66% window), as
expected for a netlist of half the size. Everything else passed: 16 chains covering all 8,044 scan flops, pin sides,
macro rows and channels, keep-outs and routing layers.

Not checked here: timing (the development netlist's logic is not the design's) and the power grid's drop.
