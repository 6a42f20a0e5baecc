Nantes-TXS specification
========================

Nantes-TXS is the transmit descriptor scheduler with connection-context cache of a 400 Gb/s RDMA NIC. It is one flat
block of 77,245 cells after synthesis and twelve SRAM macros in ASAP7, clocked at 937.5 MHz at the slow corner (SS, 0.63 V,
100 C). Its ports and their behaviour are specified in the interface document (*Nantes-TXS interface*). This document
specifies how the block is built: units, pipeline, memories, clocking, reset, scan, floorplan and power.

The RTL is frozen at commit ``af0f0b1``. A later change under ``rtl/`` needs a reason from a report, a review or a
failing test, and its commit message names that reason. Since the freeze, five changes have been made. One raised the
sustained issue rate, whose goal the bench missed (974 descriptors per 1,000 cycles). Another clocks a scan entry's
descriptor fields while the entry is the insert target, after the clock-tree report showed those clock-gate enables
among the worst endpoints and global routing overflowed where placement had gathered the gates. The third takes every
clock-gate enable from registers or a few gate levels (Clock-gate enables), because the worst setup path of r12b's
sign-off ended at a tag-queue gate's enable after about twenty stages, and run r11d showed that a balanced tree moves
the worst paths onto the gates' enables. The fourth raised the issue rate where lookups miss, after the workload at the
requirement's edge (batches of two, fills and pins answered after 36 to 40 cycles) read 659 descriptors per 1,000
cycles with nearly every lookup missing. Victims are read one in each cycle and one allocation ahead, a fill
completion takes its tag macro from a recency clear, and single-way operations are held back only at three waiting
fill completions. The fifth gives the issue unit's running state only to a batch that directly follows its line,
after a test of a flush and refill showed a beat carrying the flushed line's state instead of the refilled context.

Sizes and budgets
-----------------

================================ ================= ===================================================================
item                             value             derivation
================================ ================= ===================================================================
clock period                     1066.6 ps         937.56 MHz, no slower than the required 937.5 MHz
setup budget for logic           about 880 ps      period less 30 ps uncertainty, about 60 ps register overhead, 5% OCV
window                           256 descriptors   two banks of 128 words, a head macro and a handle macro each
scan set (``SCAN_DEPTH``)        48 entries        nearest to 50,000 cells of 48 to 96 in steps of 8
context cache                    4 ways x 256 sets 1,024 contexts; set ``qpn[7:0]``, tag ``qpn[23:8]``
tag word                         64 bits           two sets of 32 bits each, written under the bit mask
hot-state word                   128 bits          one context per set and way
batch                            1 to 8 beats      one connection
arrival to issue on a hit        7 edges           8 required, see the pipeline table
clock insertion delay            600 ps            slow corner, clock port to any register or macro clock pin
clock skew                       150 ps            slow corner, over every register clock pin, about 14% of the period
macro clock skew                 150 ps            slow corner, each macro clock pin against the registers' range
SLVT share                       25% of cells      required limit; LVT and RVT are unrestricted
core utilization                 50% to 66%        56% at the start; taps, repair and the tree add up to 10 points
================================ ================= ===================================================================

Cell count
~~~~~~~~~~

The planned size is the synthesized count: 77,245 cells after synthesis of the flat block (``make synth`` at commit
``c9408fa``), among them 15,941 flops, 593 clock gates and the twelve macros, at ``SCAN_DEPTH`` 48, the smallest
accepted depth. The requirement's figure of about 50,000 cells was a first estimate, which took the scan set's matrices
and comparators as much smaller than they are. The table divides the count among the units. It comes from a synthesis
that keeps each unit as a module of its own (``make synth-units``), which counts 79,259 cells, 2,014 more than the flat
synthesis, because no logic is shared or removed across the unit boundaries.

================ ====== ====== ===== ======= ====== ======================================================================
unit             cells  flops  gates buffers other  what sets the size
================ ====== ====== ===== ======= ====== ======================================================================
``txs_scan``     42,289  7,498   200   4,111 30,480 48 entries of 72 descriptor and 30 control bits (4,896 flops), age and
                                                    same-connection matrices of 1,128 bit pairs each (2,256 flops), two
                                                    oldest-entry selects over the age matrix, the connection mark and
                                                    copy over the same-connection matrix, 48 comparators of 24 bits, the
                                                    member read multiplexer
``txs_window``   10,271  2,570   279     682  6,736 arrival queue of 256 slots of 8 bits (2,048 flops, 256 gates), free
                                                    map of 256 bits with its search, refill buffer, four macros
``txs_ctx_data``  8,513  1,811    16     708  5,974 write-back table of 8 entries of 138 bits (1,104 flops), two fill
                                                    entries, read state and writeback data of 128 bits, four macros
``txs_issue``     5,694  1,514    12     493  3,675 output register and three skid entries of 260 bits (1,040 flops),
                                                    running state, two stages of descriptor fields, packet-count shifter
``txs_ctx_tags``  5,223    546    23     529  4,121 tag compare and way choice over four lines, forwarding, pin
                                                    arithmetic, four macros
``txs_ctx_port``  3,590  1,228    46     188  2,128 fill input and two fill entries of 138 bits, two writeback entries
                                                    and the output register of 128 bits, 32 outstanding-fill labels
``txs_ingress``   3,379    709    13     435  2,222 input register and two buffer entries of 129 bits, eight 32-bit
                                                    counters
``txs_release``     283    102     4      12    165 input register and two buffer entries
``txs``              17      0     0      17      0 port buffers and a tie cell
total            79,259 15,978   593   7,175 55,501
================ ====== ====== ===== ======= ====== ======================================================================

The cells of a unit are its flops, clock gates, buffers and other logic plus its macros, four each in the window, the
tag and the context data units.

Tag read-port budget. Each tag macro has one read port and one write port. A lookup reads all four ways. A single-way
operation (a later batch's pin or a release) reads one way. Lookups and single-way operations do not share a cycle, so
the tag pipeline does one of them each cycle. In the sustained workload each batch of two descriptors needs one lookup
(a new connection) or one pin (a connection that already had a batch), and one release: two operations in two cycles,
which is the whole budget at an average batch of exactly two. Longer batches leave room.

Hot-state port budget. Each hot-state macro is single-port. A batch reads its line once, at its first beat, and writes
its final state back once. With lines spread over the four ways by starting the way search at ``qpn[9:8]``, each macro
sees about a quarter of the batches, so about half a port-cycle in four is used at an average batch of two.

Pipeline
--------

A descriptor transferred at edge 0 on a context hit, in an otherwise idle block, is issued at edge 7. Work in cycle k
lies between edge k-1 and edge k.

===== ============================================================================================================
cycle work
===== ============================================================================================================
1     ingress register holds the descriptor; window write; scan insert with its compares; lookup address to the tag
      macros
2     tag read data, compare, way select; the lookup's write takes the pin; the lookup result reaches the scan set
      at edge 2
3     select of the oldest eligible entry; its connection leaves the eligible set
4     the batch's members are chosen; the batch enters the empty issue queue; handle and hot-state read addresses
5     macro read data registered beside each macro
6     way select, context forwarding and beat assembly into the issue output register
7     beat on ``iss_data``; transferred at edge 7 with ``iss_ready`` high
===== ============================================================================================================

Units
-----

================== =====================================================================================================
module             contents
================== =====================================================================================================
``txs``            top level; instances and wiring only
``txs_ingress``    reset registers, input register and two-entry buffer, opcode decode, configuration registers and
                   counters, configuration execution
``txs_window``     four window macros, free-slot list, arrival-order queue of unscanned slots, scan-set refill, handle
                   reads for issue
``txs_scan``       ``SCAN_DEPTH`` entries, age matrix, same-connection matrix, entry states, broadcast comparators,
                   lookup requests, oldest-eligible select, batch formation and member choice, batch order queue
``txs_ctx_tags``   four tag macros, lookup, single-way operation queue with merging and forwarding, pin and release
                   read-modify-write, replacement, flush, tag clearing after reset, the event buses
``txs_ctx_data``   four hot-state macros, port arbitration, write-back table with forwarding, eviction writebacks, fill
                   writes, fill and writeback requests
``txs_ctx_port``   request queue and output skid buffer, fill input register, writeback buffer and output skid buffer,
                   outstanding-fill queue
``txs_release``    release input register and queue into the tag pipeline
``txs_issue``      batch queue, member drain, handle and context reads, beat assembly and context update, output
                   register and skid buffer, configuration responses
wrappers           ``txs_sram_1rw_256x128``, ``txs_sram_2p_128x64``, ``txs_clock_gate``
================== =====================================================================================================

Macro instance names are ``u_ctx_data.g_way[W].u_hot.u_macro`` (hot state, W = 0 to 3),
``u_ctx_tags.g_way[W].u_tag.u_macro`` (tags), ``u_window.g_bank[B].u_head.u_macro`` and
``u_window.g_bank[B].u_handle.u_macro`` (window, B = 0 and 1).

Entry states
~~~~~~~~~~~~

Every scan entry carries the state of its connection's cache line. All entries of one connection always hold the same
state, because a new entry copies the state of an existing entry of its connection (after this cycle's events) and
every event is applied to all entries that match it.

=========== =======================================================================================================
state       meaning
=========== =======================================================================================================
``NEED``    the connection needs a lookup and none is in flight
``LOOK``    a lookup is in flight; the result carrying its lookup number settles it
``FILL``    a line was allocated in ``way`` and its fill is outstanding
``BLOCK``   the lookup found no replaceable way in set ``qpn[7:0]``
``RES``     the line is resident and filled in ``way``
=========== =======================================================================================================

Two flags go with the state. ``at_limit`` is set while the line holds ``PIN_LIMIT`` pins or more. ``prepinned`` is set
while the line holds a pin that a lookup took for the connection's next batch.

An entry is eligible when it is valid, in ``RES``, not in a batch, and either ``prepinned`` or not ``at_limit``.

Events from the tag pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag pipeline drives three event buses to the scan set. Each is registered at its source, carries at most one event
per cycle and has the same latency, so events reach the scan set in the order in which the tag pipeline made them.

========== ============================================== ==========================================================
bus        event and key                                  effect on matching entries
========== ============================================== ==========================================================
lookup     ``HIT(way, at_limit, pinned)``                 ``LOOK`` becomes ``RES``; flags from the event
lookup     ``ALLOC(way, at_limit, pinned)``               ``LOOK`` becomes ``FILL``; flags from the event
lookup     ``BLOCKED``                                    ``LOOK`` becomes ``BLOCK``
lookup     victim ``EVICT(set, way)``                     ``RES`` in that set and way becomes ``NEED``
line       ``LIMIT(set, way, value)``                     ``RES`` in that set and way takes ``at_limit``
line       ``SET_FREE(set)``                              ``BLOCK`` in that set becomes ``NEED``
line       ``EVICT(set, way)`` (flush)                    ``RES`` in that set and way becomes ``NEED``
line       ``PIN(batch, code)``                           the batch's pin result: ``OK``, ``GONE`` or ``LIMIT``
fill       ``FILL_DONE(set, way)``                        ``FILL`` in that set and way becomes ``RES``
========== ============================================== ==========================================================

Encodings: lookup kind 0 ``HIT``, 1 ``ALLOC``, 2 ``BLOCKED``; pin code 0 ``OK``, 1 ``GONE``, 2 ``LIMIT``. A lookup that hits a
line whose fill is still outstanding is reported as ``ALLOC``, because the line is not usable before its fill is
written, and its ``pinned`` bit tells whether it took a pin (it takes none at ``PIN_LIMIT``). A flush that invalidates a
line sends ``SET_FREE`` with its ``EVICT``. A ``FILL_DONE`` also returns ``BLOCK`` entries of its set to ``NEED``, because a
line whose pins an erroneous release has taken to zero becomes replaceable when its fill lands.

Lookup results carry no key that entries compare. The victim's ``EVICT`` takes its set from the line bus's set field,
which loads in every cycle of the tag pipeline's stage and so also holds the set of each lookup result. The scan set numbers its lookups modulo 4 in the order it sends
them, and an entry in ``LOOK`` keeps the number of the lookup that will settle it (an entry that joins a connection whose
lookup is in flight copies it). The tag pipeline returns exactly one result per lookup, in order, at a fixed latency,
so no more than two lookups are outstanding and a number is never reused while its lookup is in flight. Line events match by set and way, a 10-bit compare, because an entry in
``FILL`` or ``RES`` knows its way. A lookup and a single-way operation never share a cycle, so the lookup bus and the
line bus are never valid together.

Select and batches
~~~~~~~~~~~~~~~~~~

Each cycle the select takes the oldest eligible entry (age matrix) as a batch leader, if a batch number is free. In the
same cycle every entry of the leader's connection (same-connection matrix row, plus an entry being inserted with the
same ``qpn``) is marked as taken. In the next cycle the eight oldest taken entries become the batch's members, each
with its member index 0 to 7 in age order, and the other taken entries return to the eligible set. A batch number
(0 to 3) is held from formation until the issue unit has drained the batch or the batch is cancelled.

A batch formed while its connection is ``prepinned`` uses that pin, and ``prepinned`` is cleared for the connection. Any
other batch sends a pin operation to the tag pipeline and waits for its ``PIN`` result. ``OK``: the batch is ready.
``GONE`` (tag mismatch, invalid or filling line): the batch is cancelled and its members return with the state that
their connection's entries hold. A ``GONE`` is always preceded on the buses by the ``EVICT`` of the line, so the entries
are already in ``NEED``, or in ``LOOK`` or ``FILL`` if a new lookup has followed, and that lookup's pin is kept. ``LIMIT``: the batch is cancelled, its members return, and the connection takes
``at_limit``. A connection has at most one batch waiting for its pin result, and its entries are not eligible until
that result has arrived, so a cancelled batch is never overtaken by a later batch of its connection. The protocol
model proves this rule at its size and found no proof for the looser rule of several waiting batches. Batches pass to
the issue unit in formation order, except that a batch still waiting for its ``PIN`` result is passed by the ready
batches behind it, so that the drain does not run dry during the pin's round trip of about five cycles. Batches of one
connection still leave in formation order, because the connection's entries are not eligible while its batch waits.

The lookup scheduler sends one lookup per cycle at most, when the tag pipeline's registered ``lookup_ready`` is high. It
takes the oldest entry in ``NEED`` that is not in a batch; with none, the entry being inserted, if its connection has no
entry. The chosen connection's entries go to ``LOOK``. An inserted entry that cannot send its lookup in its insert cycle
starts in ``NEED`` and, when no older entry waits, is the choice for the next cycle. A chosen entry whose lookup is not
taken stays in the choice. A lookup hit takes a pin when the line is below ``PIN_LIMIT`` (``pinned`` in the event). An
allocation always takes one pin.

Tag pipeline
~~~~~~~~~~~~

A tag word holds sets ``2n`` and ``2n+1``; bits 31:0 belong to the even set. A set's 32 bits are ``{spare[3:0],
recent, filling, dirty, valid, pins[7:0], tag[15:0]}`` from bit 31 down.

Lookups read all four ways. On a hit the line's pins increase by one if below ``PIN_LIMIT``, ``dirty`` is set and
``recent`` is set. On a miss, the way is taken from the invalid ways, else from valid ways with no pins that are not
filling, searching from way ``qpn[9:8]`` upwards and preferring a way whose ``recent`` bit is clear. The new line is
written valid, filling, dirty and recent, with one pin. A dirty victim is written back before the fill is requested.
With no such way the result is ``BLOCKED``.

Single-way operations (pins of later batches, releases) wait in a queue of four that merges operations on the same line.
They have priority over lookups, so ``lookup_ready`` is low in a cycle after which the queue is not empty. A read of a
word that an earlier operation is still writing takes the written value by forwarding from the write stage. A pin
succeeds when the way is valid, holds the connection's tag, is not filling and holds fewer than ``PIN_LIMIT`` pins. A
pin that succeeds also sets ``recent`` and ``dirty``. A release follows the release table of the interface document. A
release that takes a line's pins to zero sends ``SET_FREE``. A pin or release that moves the line across ``PIN_LIMIT``
sends ``LIMIT``.

Fill completions are masked writes with no read that clear ``filling``. A fill completion whose write collides with
the read-modify-write of the same macro waits until that macro has a cycle with no such write, which can take more
than one cycle when a release and a pin of one way come in consecutive cycles. When a lookup would leave every way of a
set with ``recent`` set, it clears the ``recent`` bit of the other three ways with masked writes, so the preference for
a way not recently used keeps its meaning. The clear is skipped on a way whose macro a waiting fill completion needs,
and that way keeps its ``recent`` bit until a later clear.

``lookup_ready`` is also low when a lookup could find the allocation buffer full (three entries, enough for the lookup
in the stage and the one taken next), after a fill completion has lost its macro in two cycles in a row, and while three
fill completions wait. Every lookup cycle counts at one descriptor per cycle, so none is held back for a completion
that has lost its macro only once. A single-way operation is held back when it needs the macro of a fill completion
that has lost it once, and every single-way operation is held back while three fill completions wait. The stage then
writes nothing in the next cycle, so the oldest completion is written and the queue of four completions never
overflows.

After reset the pipeline writes every tag word to zero (128 cycles, the four macros in parallel) before any ready
rises.

Context data and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue unit reads a batch's line from its hot-state macro in the cycle of the batch's first member. Issue reads have
priority on a hot-state macro. Fill writes come next, then eviction reads, then write-backs from the write-back table.

The write-back table holds eight entries, each the newest final state of one line with its set and way. A batch's final
state is written into the table at its last beat's assembly, merging into the entry of its line if there is one. An
entry is written to its macro when the port is free and is freed at that edge. The entries are offered to their macros
in turn, one each cycle, so that the entries of one busy macro do not hold back the others. A read issued in cycle k is
checked against the table in cycle k+1, and ``data_ctx_state`` in cycle k+2 takes the table's state when the table held
the line then. A batch whose first member is read in the cycle right after the last member of a batch of the same line
takes the issue unit's running state instead, because that batch's final state reaches the table only at the end of cycle
k+1. With any cycle between the two reads the table check finds that state, and a line that was flushed or evicted and
filled again in between is read from its macro. Together the two rules give every read the newest
state: a write-back that reaches the macro before the read is in the macro's data, one that is still in the table is
taken from the table, and the state of the batch just ahead is taken from the assembly stage.

A fill write into a set and way removes any table entry of that set and way. An eviction read takes the table's state if
the table holds the victim's line, and the fill request of an allocation is made only after the victim's state has been
read, so the returning fill cannot overwrite a victim that has not been written back. Victims are read in allocation
order, at most one in each cycle, and the victim of the next allocation may be read while the allocation ahead of it
still makes its requests. A victim's state waits in the writeback data register until the context port takes it,
which the port does in the cycle after the read while its writeback buffer is empty. With fewer than three free table
entries the issue unit starts no batch.

The issue output is an output register with a three-entry skid buffer in front of it. The drain sees only a registered
ready, and a beat is two cycles from its member read to its assembly, so the output register plus three entries keep one
beat per cycle flowing with ``iss_ready`` high and lose nothing when it falls.

Reset, clocks and scan
----------------------

There is one clock and no crossing. ``rst_n`` passes through two registers in the ingress unit. The first stage resets
the ready registers, one edge before the rest of the block is reset by the second stage. The reset is synchronous and
reaches control state only; data registers have none. Every clock gate's enable is ORed with the internal reset, so gated
control state is reset too.

Every register group with an enable is clocked through ``txs_clock_gate``, whose ICG cell has its test enable on
``scan_en``. Only registers that load every cycle are ungated. Every enable comes from registers or a few gate levels,
as described under Clock-gate enables. A scan entry's descriptor fields are clocked while the
entry is the insert target rather than on the insert, because the insert settles late in the cycle; the target is a
register and is always a free entry, so the fields it loads without an insert are never read. Scan uses 16 chains,
stitched after placement from ``scan_in`` at the west edge to ``scan_out`` at the east edge. Within each chain the flops
of one clock gate follow each other, so that a shift path crosses between gated branches of the clock tree only at a
group boundary.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A gate's clock pin is reached earlier than the registers below it by the gate and its buffers, so its enable has that
much less of the period. An enable that would be decided late in the cycle (by an insert, an offer from the scan set, a
tag compare or a port arbitration) is therefore replaced by a wider condition taken from registers, which covers every
load of the group. On the extra edges that this opens, the registers behind the gate either keep their value, because
their data input still takes the exact condition, or load a free place or a field that is read only under a valid bit.
Every enable is ORed with the internal reset as before.

=================================== ======================================================== =========================
gate group                          opens on                                                 extra edges
=================================== ======================================================== =========================
scan entry control                  insert target, copy, member or leader, lookup result     hold
                                    while in ``LOOK``, ``tags_lookup_ready`` while in
                                    ``NEED``, line or fill event of the entry's set, batch
                                    formation, pin result
scan entry younger count            insert target, or any insert while the entry is valid     hold
                                    and its count is below 7
scan batch control                  select possible on this number, busy outside the pin     hold
                                    wait, pin result for this number
scan batch order                    a free batch number, or a batch in the order queue       hold
tag queue entries                   first free place while ``tags_pin_ready``, and every     hold
                                    place that an accepted release could take
tag queue pointers                  queue not empty, ``tags_pin_ready``, release accepted    hold
tag stage                           ``tags_lookup_ready``, queue not empty, flush request    read only after an issue
tag forwarding, line and fill       stage valid, or a fill completion waiting                read only under valid
events
allocation entries                  lookup or flush in the stage, at the write place         free place
allocation pointers, release        registered stage and count conditions                    hold
counters
issue batch queue                   ``issue_batch_ready``, at the write place                free place
issue engine                        a start possible (idle drain, room, table ready, batch   hold
                                    queued or ready)
issue first stage, window slot,     ``issue_read_open``, a member read possible              read only under the next
context read address                                                                         stage's valid
write-back table entries            ``issue_wb_valid`` with a matching or first free entry   free entry stays invalid
fill done                           a fill waiting                                           read only under valid
window free map                     allocation possible with a free slot in the group, or    hold
                                    a returned slot
window arrival queue, ingress       allocation, or a beat in the input register, at the      free place
buffer                              write place
ingress response, configuration,    wait state with four idle cycles, a flush result or a    response read only in the
counters                            counted event                                            respond state, others hold
context port fill labels            ``port_req_ready``, at the write place                   free place
=================================== ======================================================== =========================

``make enable-depth`` measures every enable on the RTL: Yosys flattens it and maps it with ABC to two-input gates and
multiplexers, and the longest chain from a register, a macro output or an input is counted. Before the change the
deepest enables took 23 to 34 levels (tag event and counter gates, tag queue entries, batch gates, the 48 scan
entries). Since then every enable takes 10 levels or fewer, except free-map group 0 of the window, whose enable of 17
inputs the mapper builds from the any-free chain (17 levels). ``make enable-timing`` reports the latest enables of the
synthesized netlist at SS with ideal clocks and no wires: the latest arrives at 607.7 ps (the age matrix rows, behind
the insert), against 846.6 ps before the change (the tag line-event gate), which leaves 384.3 ps for the gate's early
clock and the wires.

Unit interfaces
---------------

The top level ``txs`` declares every signal between units, grouped by the pair of units it joins. A signal's name
begins with the unit that drives it. The rules below hold for every group.

* A valid/ready pair transfers on an edge at which both are high. A ready between units is driven from registers of its
  own unit only, except ``issue_member_read``, which is answered in the same cycle.
* Inserts reach the scan set in arrival order. ``scan_insert_ready`` means that one entry is free after this edge.
* ``tags_lookup_ready`` is registered. A lookup transferred in cycle k reads the tag macros at edge k; its result is on
  the lookup bus in cycle k+2. Every event bus is registered at its source and valid for one cycle.
* In the cycle in which an event is on a bus, the scan set applies it at the next edge, and the select in that cycle
  already sees its effect (a ``HIT`` makes its entries eligible for that cycle's select). An entry inserted in that cycle
  copies the state of its connection after the event.
* A batch is offered on ``scan_batch_*`` in the cycle after its select when it is ``prepinned``, else once its ``PIN``
  result is ``OK``, and in formation order except that a batch still waiting for its ``PIN`` result is passed.
  ``issue_batch_ready`` is registered.
* ``issue_member_read`` with a batch number and member index returns ``scan_member_*`` in the same cycle, including for
  the batch offered in that cycle, and frees that entry at the edge. ``issue_batch_done`` frees the batch number after
  its last member has been read.
* ``issue_read_open`` is high in every cycle in which a member read is possible. It is decided from registers and
  opens the gates of the window's slot register and the context data unit's read address registers.
* ``issue_handle_read`` in cycle k reads the handle macro at edge k and frees the slot. ``window_handle_data`` holds the
  handle in cycle k+2, from the register beside the macro.
* ``issue_ctx_read`` in cycle k reads the hot-state macro at edge k. ``data_ctx_state`` holds the line's state in cycle
  k+2, already replaced by the write-back table's state when the table holds the line at that time.
* ``issue_wb_valid`` writes a batch's final state into the write-back table at the edge. ``data_wb_ready`` is registered
  and means that at least three table entries are free; the issue unit starts a batch only then. The qpn fields of the
  read and of the write-back are carried for the tag but not needed by the table, which is keyed by set and way.
* ``tags_alloc_*`` asks the context data unit to write back a dirty victim (or a flushed line) and then, if
  ``tags_alloc_fill`` is set, to request a fill. ``data_fill_done_*`` pulses once the fill is in the hot-state macro.
* ``ingress_flush_valid`` is held until ``tags_flush_done`` pulses with the flush status. A flush is made only when the
  block is idle.
* The ``*_idle`` outputs are high when the unit holds no descriptor, batch, request or unwritten state. Configuration
  packets wait for all of them.
* The ``*_count_*`` outputs pulse once for each event that a status counter counts.

Floorplan
---------

The outline was set from the synthesis of the 48-entry scan set (``SCAN_DEPTH`` is chosen in run ``synth_04`` of
``runs/``): about 10,700 um2 of cells before scan, about 1,160 um2 added by the scan flops (0.073 um2 for each of 15,906
flops) and 7,865 um2 of macros. At 56% starting utilization with taps this gives a core of 237.6 um by 146.88 um
(1.62:1) inside a die of 241.92 um by 151.2 um. The core edges lie on a 2.16 um grid, a multiple of both the row height
(0.27 um) and the M4 pitch (0.048 um), so that macro rows flush with the core edges keep their pins on the M4 tracks.
The first estimate of the plan (7,300 um2 of cells, a core of 208 um by 130 um) was too small by a factor of about 1.5,
mostly because the scan set's matrices and comparators are larger than estimated.

=============================== ============================== =========================== ================================
macros                          master                         size (um)                   place
=============================== ============================== =========================== ================================
hot state, ways 0 to 3          ``fakeram_256x128``            16.72 x 84.0                north edge, x = 126.8 to 221.8
tags, ways 0 to 3               ``fakeregfile_128x64``         8.36 x 33.6                 north edge, x = 65.3 to 126.8
window, banks 0 and 1           ``fakeregfile_128x64``         8.36 x 33.6                 south edge, x = 30.8 to 92.3
=============================== ============================== =========================== ================================

Every macro has its pins on its west edge on M4. In each row the macros stand in facing pairs, mirrored (MY) then
upright (R0), around a channel of at least 14 um that holds the pins of both and the read and write registers, and the
backs of neighbouring pairs abut. A hot-state pair is 16.72 + 14 + 16.72 = 47.44 um wide, so the row of two pairs is
about 95 um. It ends 18 um from the east edge, which leaves the issue column for the way select and the issue registers.
The tag row stands back to back with it to the west, and the window row is centred in the west half next to the ingress
pins.

Pins are placed by script from the interface table. The west edge holds ``desc_*`` at its centre, with ``clk``, ``rst_n``,
``scan_en`` and ``scan_in``. The north edge holds ``rel_*`` at its west end and keeps the part over the hot-state row free
for the context pins of the ECO revision. The east edge holds ``iss_*`` and ``scan_out``. The south edge holds the context
pins under the hot-state row.

Power
-----

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails on the 0.54 um row pitch, M5 and M6
straps on a 5.4 um pitch, M7 straps on a 5.4 um pitch and M8 and M9 straps of 2.0 um (the deck's widest) on a 12.5 um
pitch over the whole core, so that the two rows of two-port macros, which draw about 2.9 W/mm2 (6 mW in 2,064 um2,
against about 1.6 W/mm2 for the die), have close straps too. VSS straps stand 1.0 um from VDD straps, and VDD straps
start 4.75 um from the core's edge, so that each bump's pad covers two straps of its rail. Each macro's M4 supply pins
are joined by M5 straps over it. The grid is fed on M9 at points that
stand for the chip's bumps, 50 um apart for each rail with VSS offset by half a pitch, each bump as four points along
the straps under its 16 um pad. Static drop must stay within 3% of the supply on each rail with 1.5 mW per macro. The
block's limit is its own share: the chip's drop from the bumps adds to it.

ECO revision
------------

The top level's next floorplan puts the NIC's context memory controller to the north. The ECO revision follows it
while the base revision keeps its pins and budgets. It is made on the routed base database (``make eco``, flow variant
``eco``) by ``eco/eco.tcl``, which moves the pins and repairs the moved paths, and ``eco/eco_route.tcl``, which routes
the changed nets. The RTL, constraints and flow of the base revision are not changed, so ``make`` still rebuilds the
base database.

The 302 context pins (``ctx_req_*``, ``ctx_fill_*`` and ``ctx_wb_*``, in the order of the base revision) move to the
north edge over the hot-state row, from x = 127.8 um to x = 220.76 um, which is the row's span less 1 um at each end
and the same span that they have on the south edge in the base revision. The north edge holds the release pins at its
west end and the tag row and the hot-state row flush with it, so the part over the hot-state row is the part that the
base revision leaves free. The context port registers sit in the strip under the hot-state row, so a pin over the
row reaches its register by a nearly straight north-south wire. The macros obstruct M1 to M4 only, so those wires
cross the hot-state macros on M5 to M7. The pins are M5 rectangles of 0.024 um by 0.192 um, like every pin on the
north and south edges, because M5 is the vertical layer that meets those edges. The span gives 0.308 um a pin, about
six M5 tracks (0.048 um). The pins are snapped to the track grid, so neighbours stand 0.288 um to 0.336 um apart with
at least five free tracks between them. ``eco/pins.tcl`` places them with the procedures of the flow's pin script, after
making the base placement again, and stops when any other pin has moved or a context pin is out of order.

Budgets after the ECO are those of the specification. Every other budget is unchanged.

====================== ================ ================ =====================================================
ports                  base             ECO              left on chip in the ECO (1066.6 ps less 30 ps less
                                                         the budget)
====================== ================ ================ =====================================================
context inputs         450 ps           560 ps           476.6 ps for the wire, buffers and register setup
context outputs        420 ps           530 ps           506.6 ps for clock to output, buffers and the wire
``iss_ready``          400 ps           500 ps           536.6 ps for the gates behind it and their setup
issue outputs          400 ps           500 ps           536.6 ps for clock to output, buffers and the wire
====================== ================ ================ =====================================================

The context inputs include ``ctx_req_ready`` and ``ctx_wb_ready``, and the context outputs include ``ctx_fill_ready``.
``eco/func.sdc`` sources the base revision's functional SDC and sets only these delays again. ``eco/shift.sdc``
sources the base shift SDC, whose budgets do not change.

The repair works only on the paths between these ports and their registers. Every other cell and net is marked
``dont_touch`` during the repair, and so are registers, clock gates, macros and clock nets on those paths. It uses
buffers and sizing only (no pin swap, cloning or buffer removal). Timing during the repair uses parasitics estimated from
placement for every net, because the tool cannot mix extracted and estimated parasitics in one session. Sign-off
extracts the result afresh. New
and resized cells are legalized with every other cell locked. Only the nets whose connections or cells changed lose
their wires and are routed again. The other nets keep their wires, and clock nets are never changed.

Frozen for the ECO: clock buffers and clock gates with every flop on its base clock leaf, the flop count and the macro
placement. At most 3% of the base revision's instances (fill and tap cells not counted) may be added or moved.
``signoff/txs_eco.toml`` checks these against the routed base database in its ``[frozen]`` table and in the goal
``eco_changed_pct``, 100 times the cells added plus the cells moved over the base revision's placed cells.

No loss elsewhere is judged by ``scripts/no_loss.py`` (``make no-loss``) on the sign-off runs of both revisions. For
each mode and corner it takes every endpoint's worst setup and hold slack from sign-off's timing facts. An endpoint
belongs to the context or issue interface when it is a ``ctx_*`` or ``iss_*`` port, or when its worst path starts at
such a port in either revision. Over all other endpoints, the ECO's worst setup slack and worst hold slack, rounded to
0.1 ps, must be no lower than the base revision's and not negative.

Verification
------------

The block is verified by a self-checking testbench written from the interface document, by the Python reference model
and its tests, and by the two Murphi models. The bench's runs and what each covers are listed in the review table
(*Design review*) and in the bench itself. The sustained workload measures throughput and batch size and gives the
activity for power. Sign-off adds coverage, mutants, gate-level simulation, equivalence, timing, layout and deck checks.

Model checking
--------------

The context-cache protocol and the tag pipeline were model-checked in Murphi before their RTL was written (``make
model``). The models, their sizes, what they leave out, the rules they forced and the bench scenarios made from their
counterexamples are described in *Context-cache model checking*. The rules that the models forced are part of this
specification: context forwarding checked after the read (Context data and forwarding), a packet count of at least one,
the line check on every later batch's pin and one waiting batch per connection (Select and batches), a new lookup after
an eviction, eviction reads that take the write-back table's state in writeback-request order, fill completions that
wait for a free tag write port, and forwarding from the tag write stage that covers lookups and fills.
