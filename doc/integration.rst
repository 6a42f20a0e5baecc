Integration notes
=================

Nantes-TXS is delivered as one hardened block, ``txs``, with its GDS, LEF, Liberty views, netlist, SPEF and SDC. This
note lists what the surrounding NIC must provide and what it can rely on. The port behaviour is specified in the
interface document (*Nantes-TXS interface*).

Clock and reset
---------------

The block has one clock, ``clk``, at 937.5 MHz, and no internal clock generation. ``rst_n`` is synchronous to ``clk``
and must meet a 400 ps input budget. The block registers it twice, so it may come from a register of the NIC's reset
controller without a synchronizer. The peers on all four interfaces must be reset with the block, because a reset
discards every transfer in flight and every cached context without writing it back.

Port budgets
------------

Every input goes straight into a register and every output comes straight from one, so a budget is a wire and a
buffer on the NIC's side. Budgets count from the mean clock arrival at the block's registers.

=================== ========== =============== =============== ================================
interface           edge       input budget    output budget   ECO revision
=================== ========== =============== =============== ================================
ingress             west       480 ps          480 ps          unchanged
release             north      480 ps          480 ps          unchanged
issue               east       400 ps          400 ps          500 ps, 500 ps
context memory      south      450 ps          420 ps          north edge, 560 ps, 530 ps
``rst_n``           west       400 ps                          unchanged
scan                west, east 40% of 10 ns    40% of 10 ns    unchanged
=================== ========== =============== =============== ================================

Each ready signal takes its interface's budget in its own direction. The NIC drives each input with a cell no stronger
than ``BUFx2_ASAP7_75t_L`` and loads each output with 10 fF.

Obligations of the peers
------------------------

* The context memory serves fill and writeback requests in order and returns fill data in request order. A fill that
  follows a writeback of the same connection returns the written data.
* The completion engine returns one pin for each batch, naming the batch's ``qpn`` and ``iss_way``, after the batch's
  last beat. Pins that are never returned stop the line from being replaced and, at ``PIN_LIMIT``, stop its connection.
* The packet builder may hold ``iss_ready`` low at any time. Response beats of configuration packets are recognized by
  their opcode (0xF0 to 0xFF in the descriptor field).

Scan
----

Sixteen chains run from ``scan_in`` at the west edge to ``scan_out`` at the east edge. ``scan_en`` selects shift; the
clock gates pass the clock while it is high. The chain order is written by the flow with the netlist.

ECO revision
------------

The ECO revision moves the context-memory pins (``ctx_req_*``, ``ctx_fill_*``, ``ctx_wb_*``) to the north edge, above the
hot-state row, in the same order, and keeps every other pin. The space there is kept free in the base revision.
