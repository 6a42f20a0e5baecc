Integration notes
=================

Nantes-TXS is delivered as one hardened block, ``txs``, in two revisions. The base revision keeps the context memory
interface on the south edge with the budgets of the current top-level floorplan. The ECO revision moves that interface
to the north edge and takes the tighter context and issue budgets of the top level's next floorplan. Everything else is
the same in both: the RTL, the outline, the macros, the clock tree, the power grid and every other pin. The port
behaviour is specified in the interface document (*Nantes-TXS interface*).

Views
-----

``make views`` builds the views of both revisions into ``build/views/base`` and ``build/views/eco`` (``make
views-base`` or ``make views-eco`` for one). Nothing of them is committed.

=========================== ===================================================================================
file                        contents
=========================== ===================================================================================
``txs.gds``                 layout, streamed by the flow from the final database
``txs.v``                   final netlist, without physical-only cells
``txs.lef``                 abstract (``write_abstract_lef -bloat_occupied_layers``)
``txs_SS.lib`` and so on    timing model at SS, TT and FF, each written in an OpenROAD session with that corner's
                            Liberty files alone
``txs_SS.spef`` and so on   parasitics of each corner, as extracted by the revision's sign-off run
``txs_func.sdc``,           the SDC of each mode as read in an SS session, with the port budgets resolved
``txs_shift.sdc``
=========================== ===================================================================================

The timing models are written from the functional mode's SDC without its ``set_driving_cell`` line (the SDC used is
kept beside each model as ``txs_CORNER_timing_model.sdc``), because ``write_timing_model`` would count the board's
driving cell into every input arc. The SRAM macros have a typical view only, so every arc in the SS and FF models that
passes through a macro is an estimate. The views read the revision's sign-off run (``build/signoff/txs`` and
``build/signoff/txs_eco``; ``VIEWS_SIGNOFF_base`` and ``VIEWS_SIGNOFF_eco`` name another).

Pins
----

The pins are placed by ``flow/txs/pins.tcl`` in the base revision and by ``eco/pins.tcl`` in the ECO revision, which
runs the base script and then moves the context group. ``doc/pins_base.txt`` and ``doc/pins_eco.txt`` list every pin
with its edge, its order along the edge, its layer and its centre. They are written from the final databases by ``make
pin-table``. Pins on the west and east edges are M4 rectangles of 0.192 um by 0.024 um, and pins on the north and south
edges are M5 rectangles of 0.024 um by 0.192 um. Within a group, bus bits are placed in ascending order, from south to
north on the west and east edges and from west to east on the north and south edges.

=================================================== =========== ================================= ==================
group (in placement order)                          edge        span (um, pin centres)            revision
=================================================== =========== ================================= ==================
``scan_en``, ``scan_in[15:0]``                      west        y = 25.93 to 37.26                both
``clk``, ``rst_n``                                  west        y = 40.33 to 41.87                both
``desc_valid``, ``desc_ready``, ``desc_data``       west        y = 43.84 to 107.34               both
``rel_valid``, ``rel_ready``, ``rel_data``          north       x = 4.33 to 27.66                 both
``scan_out[15:0]``                                  east        y = 11.77 to 16.43                both
``iss_valid``, ``iss_ready``, ``iss_last``,         east        y = 17.82 to 133.36               both
``iss_way``, ``iss_data``
``ctx_req_valid``, ``ctx_req_ready``,               south       x = 127.93 to 220.62              base
``ctx_req_data``, ``ctx_fill_valid``,
``ctx_fill_ready``, ``ctx_fill_data``,
``ctx_wb_valid``, ``ctx_wb_ready``, ``ctx_wb_data``
the same context group, in the same order           north       x = 127.93 to 220.62              ECO
=================================================== =========== ================================= ==================

Port budgets
------------

Every output comes straight from a register. Every input goes straight into one, except ``iss_ready``,
``ctx_req_ready`` and ``ctx_wb_ready``, which drive clock-gate enables and skid-buffer control, ``desc_valid``, which
drives the input register's clock-gate enable and the ``desc_ready`` logic, and ``desc_data[31:28]``, which drives the
``desc_ready`` logic. A budget is the part of the cycle that the top level may use outside the block, counted from the
mean clock arrival at the block's registers. Each ready signal takes its interface's budget in its own direction.

=================== ====================================== ======================================
interface           base revision (in, out)                ECO revision (in, out)
=================== ====================================== ======================================
ingress             480 ps, 480 ps                         480 ps, 480 ps
release             480 ps, 480 ps                         480 ps, 480 ps
issue               400 ps, 400 ps                         500 ps, 500 ps
context memory      450 ps, 420 ps                         560 ps, 530 ps
``rst_n``           400 ps                                 400 ps
scan ports          400 ps in functional mode, 40% of      400 ps in functional mode, 40% of
                    10 ns in shift mode                    10 ns in shift mode
=================== ====================================== ======================================

The base revision's modes are ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the ECO revision's are
``eco/func.sdc`` and ``eco/shift.sdc``. The NIC drives each input with a cell no stronger than ``BUFx2_ASAP7_75t_L``
and loads each output with 10 fF.

Clock
-----

The block has one clock, ``clk``, at 937.5 MHz in functional mode and 100 MHz in shift mode, and no internal clock
generation. Its tree starts at the ``clk`` pin on the west edge. The top's tree should deliver ``clk`` to that pin early
by the insertion delay below, so that the block's registers are clocked with the top's own. Both revisions
have the same tree.

Insertion delay from the ``clk`` pin to the register clock pins on the base revision of run rel8 (the variant fix,
sources at commit 56c8282). The mean arrival is sign-off's figure ``clock_arrival_clk_func_CORNER_ns``, against which
the port budgets count. The range comes from the project's clock check on the same database with sign-off's extracted
parasitics (``make clock-tree-slow clock-tree-fast``), which runs at the slow and fast corners only.

=========== ============ ============ ================ ========================================================
corner      earliest     latest       mean (sign-off)  macro clock pins
=========== ============ ============ ================ ========================================================
SS          379.7 ps     530.4 ps     401.2 ps         415.1 ps to 463.9 ps
TT          not measured not measured 304.9 ps         not measured
FF          234.5 ps     355.1 ps     254.0 ps         262.5 ps to 294.4 ps
=========== ============ ============ ================ ========================================================

The port budgets count from the mean, so a top-level tree that balances ``clk`` at the block's pin against its own
registers should aim at the mean of the corner it is built for. Every one of the 760 port registers is clocked within
44.2 ps of the mean at SS, inside the 53.3 ps that the port budgets allow. The spread between the earliest and the
latest register is 150.7 ps at SS, over the specification's 150 ps, and stands on the block's pending list. The
latest register, ``u_scan.g_entry[45].u_entry.qpn[1]``, has one of the two slow clock pins of that list. Paths that go
through a macro rest on its typical-only timing view and are estimates.

The ECO revision, made on the base's fix by run rel8, keeps the base's tree in place (the ``[frozen]`` clock-tree
check of ``signoff/txs_eco.toml`` passes). Its sign-off means are 402.1 ps at SS, 305.6 ps at TT and 254.6 ps at FF,
and the project's clock check on it reads registers from 379.8 to 530.4 ps at SS and from 234.5 to 355.2 ps at FF.

Reset
-----

``rst_n`` is synchronous to ``clk``, active low, and must meet a 400 ps input budget. The block registers it twice, so
it may come from a register of the NIC's reset controller without a synchronizer. The ready outputs fall one edge after
the first register stage sees ``rst_n`` low, and stay low until the tag memories have been cleared (128 cycles after
``rst_n`` rises). The peers on all four interfaces must be reset with the block, because a reset discards every
transfer in flight and every cached context without writing it back.

Scan
----

Sixteen chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge, with 996 or 997 flops each
(15,943 flops in rel8). ``scan_en`` high selects shift, and every clock gate then passes the clock. Each chain's flop order is
written by the flow into ``scan_chains.txt`` beside the final database. A chain's first and last flops are port
registers, so each is an ungated flop or one behind a clock gate of fewer than 64 flops, whose branches the tree
clocks near the mean. Every flop is an ``SDFH`` cell, whose only output is
inverted, so the shifted value inverts at each flop along a chain. The order is the same in both revisions.

``scan_en`` must be held low in functional mode. In shift mode it is timed like the other scan inputs: it may change up
to 4 ns (40% of the shift period) after a rising edge of ``clk`` at the block's pin, and its buffer tree to the 15,943
flops' SE pins and the clock gates' test enables is timed for setup and hold at every corner in sign-off's shift mode,
so that a change settles before the next edge, whether that edge shifts or captures. In run rel7b's layout a change at
the pin reached the last of the 16,536 enable pins 493 ps later at SS, and the first 100 ps later, with sign-off's
extraction; this was not measured again on rel8. On rel8's base revision, shift-mode setup at those pins has 5.31 ns
of slack at SS, and hold at least 2.4 ps at FF.

Power
-----

The block is fed at points on M9 that stand for the chip's bumps: 15 bumps for each rail, 50 um apart in both
directions, with the VSS bumps offset by half a pitch from the VDD bumps. Each bump is modelled as four points along each
of the two M9 straps under its 16 um pad (``signoff/txs.power.toml``, written by ``make power-sources`` from the grid).
VDD bumps are centred at x = 13.2 + 50k um (k = 0 to 4) and y = 14.7, 64.7 and 114.7 um, and VSS bumps at x = 41.2 +
50k um and y = 39.7, 89.7 and 139.7 um (the easternmost VSS column sits on one strap, at x = 234.9 um). Both revisions
have the same grid.

Static drop on run rel8's base revision (fix), from its sign-off run at the typical corner (0.70 V) with the bench's
sustained workload: 1.71% on VDD (12.0 mV) and 2.11% on VSS (14.8 mV), against the specification's 3% for each rail.
The ECO revision changes no supply wiring; its own sign-off run reads 1.71% on VDD and 2.11% on VSS.

Static drop is computed with 1.5 mW added to each of the twelve SRAM macros, the specification's assumption, because
their Liberty views give no realistic power. The block's limit is its own share: the chip's drop from the bumps to the
block adds to it.

Obligations of the peers
------------------------

* The context memory serves fill and writeback requests in order and returns fill data in request order. A fill that
  follows a writeback of the same connection returns the written data.
* The completion engine returns one pin for each batch, naming the batch's ``qpn`` and ``iss_way``, after the batch's
  last beat. Pins that are never returned stop the line from being replaced and, at ``PIN_LIMIT``, stop its
  connection. Once the scan set's ``SCAN_DEPTH`` oldest descriptors all wait on such lines, they stop every connection.
* The packet builder may hold ``iss_ready`` low at any time. Response beats of configuration packets are recognized by
  their opcode (0xF0 to 0xFF in the descriptor field).
