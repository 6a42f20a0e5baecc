Nantes-TXS interface
====================

Nantes-TXS is the transmit descriptor scheduler of a 400 Gb/s RDMA NIC. It accepts descriptor summaries from the
work-queue fetch engine, holds up to 256 of them, groups descriptors of one connection into batches, pins each batch's
connection context in a 4-way cache of 1,024 contexts and sends one 256-bit descriptor-plus-context beat per cycle to the
packet builder. This document specifies what is seen at the ports. It is the reference for the testbench and the
Python reference model.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Every output comes straight from a register. Every input goes
straight into a register, except ``iss_ready``, ``ctx_req_ready`` and ``ctx_wb_ready``, which drive clock-gate enables and
skid-buffer control, ``desc_valid``, which drives the input register's clock-gate enable and the ``desc_ready`` logic,
and ``desc_data[31:28]``, which drives the ``desc_ready`` logic.

================== ===== ====== ==============================================================
port               dir   width  meaning
================== ===== ====== ==============================================================
``clk``            in    1      core clock, 937.5 MHz (period 1066.6 ps)
``rst_n``          in    1      reset, active low, synchronous to ``clk``
``desc_valid``     in    1      ingress beat valid
``desc_ready``     out   1      ingress ready
``desc_data``      in    128    descriptor summary or configuration packet
``rel_valid``      in    1      release valid
``rel_ready``      out   1      release ready
``rel_data``       in    32     release
``iss_valid``      out   1      issue beat valid
``iss_ready``      in    1      issue ready
``iss_data``       out   256    context and descriptor
``iss_last``       out   1      last beat of a batch
``iss_way``        out   2      cache way that holds the batch's context
``ctx_req_valid``  out   1      context request valid
``ctx_req_ready``  in    1      context request ready
``ctx_req_data``   out   40     context request
``ctx_fill_valid`` in    1      fill data valid
``ctx_fill_ready`` out   1      fill data ready
``ctx_fill_data``  in    128    fill data (a context)
``ctx_wb_valid``   out   1      writeback data valid
``ctx_wb_ready``   in    1      writeback data ready
``ctx_wb_data``    out   128    writeback data (a context)
``scan_en``        in    1      scan shift enable, 0 in functional operation
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs
================== ===== ====== ==============================================================

Every interface uses valid/ready. A transfer takes place on a rising edge of ``clk`` at which valid and ready are both
high. A valid output, once high, stays high with its data unchanged until the transfer. Ready outputs may rise and
fall at any time, independently of valid. The block accepts a beat on an input port in any cycle in which its ready is
high, and never needs valid to be high before it raises ready. An input's valid may fall before its transfer.

Formats
-------

Descriptor summary (``desc_data``):

=========== =============== ======================================================
bits        field           meaning
=========== =============== ======================================================
127:64      ``addr_handle`` address handle, carried unchanged
63:32       ``length``      message length in bytes
31:24       ``opcode``      0x00 to 0xEF work request, 0xF0 to 0xFF configuration
23:0        ``qpn``         queue pair number (the connection)
=========== =============== ======================================================

Issue beat (``iss_data``):

=========== ============ ===================================================================
bits        field        meaning
=========== ============ ===================================================================
255:128     context      the connection's context before this descriptor, or a response word
127:0       descriptor   the descriptor summary exactly as accepted
=========== ============ ===================================================================

``iss_last`` is high on the last beat of a batch and on every response beat. ``iss_way`` is the way of the batch's
cache line, and 0 on a response beat.

Context (128 bits, in the cache and in context memory):

=========== ============ ==================================================
bits        field        meaning
=========== ============ ==================================================
127:112     reserved     carried unchanged
111:80      ``key``      carried unchanged
79:64       ``rate``     carried unchanged
63:48       ``credits``  carried unchanged
47:24       ``msn``      message sequence number
23:0        ``psn``      packet sequence number
=========== ============ ==================================================

Release (``rel_data``): ``{count[5:0], way[1:0], qpn[23:0]}`` from bit 31 down.

Context request (``ctx_req_data``): ``{op[1:0], reserved[13:0], qpn[23:0]}`` from bit 39 down, with op 1 for a fill
and op 2 for a writeback. The reserved bits are 0.

Batches and issue
-----------------

A descriptor is a work request (opcode 0x00 to 0xEF). Descriptors of one connection leave the issue port in the order in
which they were accepted. Descriptors of different connections may leave in any order. The scheduler prefers the oldest
descriptor whose context is ready, so in practice descriptors leave close to arrival order.

A batch is one to eight descriptors of one connection, issued on consecutive issue transfers with no other beat
between them. ``iss_last`` marks the batch's last beat. A batch takes the oldest waiting descriptors of its connection,
up to eight, that are in the scan set when it is formed, which holds the ``SCAN_DEPTH`` oldest descriptors not yet
issued (``SCAN_DEPTH`` is 48 as delivered; the design takes 48 to 96 in steps of 8). A connection can have several
batches in flight.

Each beat carries the context as it stood before that descriptor. After each descriptor the block updates the
connection's context:

* ``psn`` advances by the packet count, modulo 2\ :sup:`24`,
* ``msn`` advances by 1, modulo 2\ :sup:`24`,
* every other field is unchanged.

The packet count is ``max(1, ceil(length / 2**MTU_SHIFT))``. A zero-length message uses one packet, like any other
message shorter than the MTU.

Example: ``MTU_SHIFT`` = 10, context ``psn`` = 100 and ``msn`` = 7. Three descriptors of length 0, 2048 and 2049 are issued
with ``psn``/``msn`` of 100/7, 101/8 and 103/9, and the context afterwards is 106/10.

Pins and releases
-----------------

Every batch holds one pin on its cache line from before its first beat until the completion engine returns it. The
completion engine returns pins on the release port, one pin for each batch (a beat with ``iss_last``), naming the
batch's ``qpn`` and ``iss_way``. It may merge the pins of several batches of one line into one release with a larger
``count``, and may return them at any time after the batch's last beat has been transferred.

A line is never replaced while it holds pins. While a line holds ``PIN_LIMIT`` pins or more, no new batch of its
connection is formed, and its descriptors wait.

A release names a line by ``qpn`` and ``way``. Its outcome:

======================================================= ==========================================================
case                                                    outcome
======================================================= ==========================================================
the way of set ``qpn[7:0]`` holds ``qpn`` and is valid   ``count`` pins are returned
it does not hold ``qpn``, or is invalid                  the release is dropped, ``REL_UNKNOWN`` counts it
``count`` is larger than the pins held                   the pins become 0, ``REL_OVERCOUNT`` counts it
``count`` is 0 on a line that holds ``qpn``               nothing changes
======================================================= ==========================================================

Releases take effect in the order in which they are accepted. Traffic goes on after a release error. A release and the
lookup of a descriptor reach the tag pipeline by different paths, so their order is free when they are accepted within
eight cycles of each other: a release of a connection that is just being looked up may find the new line, or no line.

Context memory
--------------

The block loads a context from the NIC's context memory with a fill request, and writes a modified context back
with a writeback request followed, on the writeback channel, by its data. Requests leave in the order the block makes
them. Fill data returns on ``ctx_fill`` in the order of the fill requests. Writeback data beats leave in the order of the
writeback requests. A writeback beat may leave before or after its request. The context memory serves requests in
order, so a fill that follows a writeback of the same connection returns the written data.

A cache line is written back when it is replaced or flushed. Every valid line is dirty, because the allocation pins its
first batch, whose beats update the context. A reset discards every line without writing it back.

While a connection has no line in the cache, its context belongs to the context memory, which may change it (for
example after a flush). The next fill of that connection carries whatever the context memory returns, and the beats
that follow start from it.

``ctx_fill_ready`` is low during reset and the tag clear, and may also fall while the fill buffer is full, for a few
cycles at a time, because fill writes into the hot-state macros wait for the issue reads. A fill beat that arrives with no
fill outstanding is dropped and counted in ``FILL_UNEXPECTED``.

Configuration packets
---------------------

A configuration packet is an ingress beat with opcode 0xF0 to 0xFF. It is executed once every descriptor accepted
before it has been issued and the block is idle. ``desc_ready`` falls at the edge that takes the packet and stays low
until the packet has been executed, so no beat is accepted behind it. Each packet is answered by exactly one beat on
the issue port, after the beats of every earlier descriptor and before the beat of any later descriptor. The response
beat carries the packet in its descriptor field and a response word in its context field.

======== ============ ====================================================================================
opcode   name         action
======== ============ ====================================================================================
0xF0     write        writes ``length[31:0]`` into the register at ``addr_handle[15:0]``
0xF1     read         reads the register at ``addr_handle[15:0]``
0xF2     flush        writes back and invalidates the line of connection ``qpn``
others   reserved     no action
======== ============ ====================================================================================

Response word (context field of the response beat); bits 127:40 are 0:

=========== ========== ================================================================
bits        field      meaning
=========== ========== ================================================================
39:32       status     result code below
31:0        value      read value, or the register's value after a write, else 0
=========== ========== ================================================================

====== =============== ============================================================================
code   name            meaning
====== =============== ============================================================================
0x00   ``OK``          register read or written
0x01   ``NO_REG``      no register at that address; a read returns 0, a write changes nothing
0x02   ``RESERVED_OP`` reserved opcode; nothing done
0x10   ``ABSENT``      flush: the connection has no line; nothing done
0x12   ``WRITTEN``     flush: the dirty line was written back and invalidated
0x13   ``PINNED``      flush: the line holds pins; nothing done
====== =============== ============================================================================

A flushed dirty line's writeback request is made before the response beat is sent.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 7 60

   * - name
     - address
     - access
     - reset
     - meaning
   * - ``MTU_SHIFT``
     - 0x0000
     - RW
     - 10
     - packet size is 2\ :sup:`MTU_SHIFT` bytes; bits 3:0, upper bits read 0
   * - ``PIN_LIMIT``
     - 0x0001
     - RW
     - 64
     - pins per line at which new batches stop; bits 7:0; a write whose bits 7:0 are 0 stores 1; bits 31:8 are ignored
   * - ``DESC_ACCEPTED``
     - 0x0010
     - R/WC
     - 0
     - descriptors accepted (configuration packets not counted)
   * - ``DESC_ISSUED``
     - 0x0011
     - R/WC
     - 0
     - descriptor beats transferred on the issue port
   * - ``LOOKUP_HIT``
     - 0x0012
     - R/WC
     - 0
     - context lookups that found the line
   * - ``LOOKUP_MISS``
     - 0x0013
     - R/WC
     - 0
     - context lookups that requested a fill
   * - ``WRITEBACKS``
     - 0x0014
     - R/WC
     - 0
     - writeback requests made
   * - ``REL_UNKNOWN``
     - 0x0015
     - R/WC
     - 0
     - releases dropped because the line does not hold the connection
   * - ``REL_OVERCOUNT``
     - 0x0016
     - R/WC
     - 0
     - releases that returned more pins than the line held
   * - ``FILL_UNEXPECTED``
     - 0x0017
     - R/WC
     - 0
     - fill beats dropped because no fill was outstanding

Each R/WC register (read, cleared by a write) is a 32-bit counter that wraps. A read returns the count of every event
before the read packet's execution. A read does not clear it. A write of any value clears it, and its response value
is 0.

Where requests meet
-------------------

=================================================== ====================================================================
case                                                outcome
=================================================== ====================================================================
two descriptors of one connection                   issued in acceptance order, with consecutive context states
descriptors of different connections                order free
release and fill of one connection                  a release matches only a valid line holding the connection; a
                                                    release during the line's fill returns pins like any other
dirty line replaced, then its connection refilled   the fill returns the written-back context
flush of a pinned line                              ``PINNED``, the line is unchanged
flush of an unpinned line                           writeback, then ``WRITTEN``; the next descriptor of the connection
                                                    refills it and carries the written context
two releases of one line                            applied in acceptance order; the pins never go below 0
configuration write with traffic in flight          executed after every earlier descriptor has been issued; later
                                                    descriptors use the new value
release errors                                      dropped or clamped and counted, as in the release table
fill with no fill outstanding                       dropped and counted in ``FILL_UNEXPECTED``
set with every way pinned or filling                descriptors that need a line there wait until a release frees a way
line at ``PIN_LIMIT``                               its descriptors wait until a release brings the pins below the limit
release or fill beat and a configuration packet     order free when accepted from eight cycles before the packet's
                                                    transfer until its response: a flush may find the pins before or
                                                    after the release, and a read or clear may count the event or leave
                                                    it to the next read
line replaced while later descriptors wait          the waiting descriptors request the context again
=================================================== ====================================================================

While the scan set's ``SCAN_DEPTH`` descriptors all wait for a line at ``PIN_LIMIT`` or for a way in a set with every
way pinned or filling, later descriptors of every connection wait too.

Performance
-----------

With ``iss_ready`` high, a descriptor whose connection's line is resident and below ``PIN_LIMIT``, accepted into an
otherwise idle block, is transferred on the issue port at most 8 edges after its ingress transfer.

With ``desc_valid``, ``iss_ready``, ``ctx_req_ready`` and ``ctx_wb_ready`` held high, a context memory that answers each
fill within 40 cycles and a completion engine that returns each batch's pin within 40 cycles, the block issues one
descriptor per cycle for batches averaging two descriptors or more, with a new connection for most batches and
connections spread over the sets and ways.

Reset
-----

The block has one clock and one reset. ``rst_n`` is registered twice. Let E be the first rising edge at which ``rst_n`` is
sampled low. From edge E+1 on, ``desc_ready``, ``rel_ready`` and ``ctx_fill_ready`` are low, so the last transfer that
the block can accept on them is at edge E+1, and that transfer is discarded. From edge E+2 on, ``iss_valid``,
``ctx_req_valid`` and ``ctx_wb_valid`` are low. The reset discards every descriptor, batch, queued request, pin and
cache line, and sets the registers to their reset values. The peers on all four interfaces are reset with the block, so
no transfer from before the reset is outstanding after it.

After ``rst_n`` rises, the block clears every tag word (128 cycles) with every ready low. Then ``desc_ready``,
``rel_ready`` and ``ctx_fill_ready`` rise, within 140 cycles of the first edge at which ``rst_n`` is sampled high. A beat
offered in the first cycle in which a ready is high is accepted. After a reset every connection's context is the one
held in context memory, since dirty lines are discarded.

The scan ports have no function while ``scan_en`` is low. ``scan_out`` is driven by the last flip-flop of each chain.
