Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below is a concrete case that
the plan as first written failed, the fix taken into the specification, and the test or run that covers it. Bench runs
are named by their plusargs. Findings R12 to R15 come from a second reading of the plan, made after the first fixes, and R16 and R17 from a later
reading of shift-mode timing and of the scan-set refill.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 34 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - 64 entries of one connection: the first batch takes eight, a later arrival is eligible at once and overtakes the remaining 56
     - The select takes the whole connection in its cycle (with a bypass for an entry inserted then). The next cycle keeps the eight oldest and returns the rest, so the next batch forms while the first drains
     - ``test=order``
   * - R2
     - high
     - A miss evicts connection V; C's entry is eligible while its line is filling and issues V's context
     - An entry is eligible only once its line's fill has been written (state ``FILL`` until ``FILL_DONE``)
     - ``test=fill``
   * - R3
     - high
     - A lookup at every insert plus one pin and one release per batch need more tag read cycles than there are, so issue falls to 667 per 1,000 cycles
     - Lookups only for a connection's first entry; the lookup takes the first batch's pin; later pins and releases are single-way operations in a merging queue; fills are masked writes
     - ``test=workload``
   * - R4
     - high
     - A registered ``iss_ready`` loses beat B2 when ready goes 1, 0, 1 on three edges
     - The incoming ready drives only the output register's clock-gate enable and the skid buffer in front of it (three entries on the issue port, two on the context ports)
     - ``test=backpressure``, placed timing of the ready paths
   * - R5
     - high
     - Two batches of one connection two cycles apart: the second reads the macro before the first has written its state back
     - The write-back table holds each batch's final state and answers reads at assembly time
     - ``test=order``
   * - R6
     - high
     - Reset in mid-traffic leaves a gated valid flop set (a ghost entry); ``desc_ready`` falls one edge late
     - Every clock-gate enable is ORed with reset; readies are reset from the first reset stage
     - ``test=reset``, four-state simulation after reset
   * - R7
     - medium
     - A release with count 2 on a line with one pin wraps the count to 255 and the block stops
     - A release checks tag and valid; an over-count leaves zero; both are counted in status registers
     - ``test=pins``
   * - R8
     - medium
     - Lowest-way-first allocation puts every first line in way 0, whose single port then saturates
     - The way search starts at ``qpn[9:8]``; reads come first and write-backs wait in the table
     - ``test=workload`` (batches per way), ``test=crowd``
   * - R9
     - medium
     - The west half holds most of the logic at about 57 to 66% while the east half is 15% used
     - The scan unit is centred and runs east under the hot- state row; the context port takes a south strip
     - first placement run record
   * - R10
     - medium
     - Static IR drop over the two-port macro rows reaches about 3.5 to 3.8% with one feed point per bump
     - Closer M8 and M9 straps over both rows; each bump is several feed points along the straps under its pad
     - static IR check of the first full pass (r11c: 6.52% on VSS); with 2.0 um top straps on a 12.5 um pitch over
       the whole core and M7 straps every 5.4 um, r12b's sign-off reads 2.08% on VSS and 1.67% on VDD
   * - R11
     - medium
     - Shift-mode hold is never repaired when the flow times with the shift SDC, because the ICG test enable stops the clock in OpenSTA
     - The flow times and repairs with one SDC that leaves ``scan_en`` free; the sign-off modes set it by case analysis
     - shift-mode hold at the fast corner in the first full run
   * - R12
     - high
     - A1, B1 and A2 accepted at edges 0, 1 and 3: A2's read is issued before A1's state is in any buffer, so A2 repeats A1's sequence numbers
     - Each read is checked against the write-back table one cycle after it is issued, a batch right behind one of the same line takes the assembly stage's running state, and the table holds every state that has not reached the macro
     - ``test=order``
   * - R13
     - medium
     - A zero-length send gives a packet count of 0, so the next message repeats its sequence number
     - The packet count is max(1, ceil(length / MTU))
     - ``test=order``, model tests
   * - R14
     - high
     - A zero-pin line is evicted in the cycle in which a later batch of its connection is selected; the batch would issue with the new connection's context
     - A later batch's pin checks tag, valid and filling, and the batch enters the issue queue only on success; otherwise its entries return and look up again
     - ``test=fills`` scenario d, second round (``GONE``)
   * - R15
     - high
     - After an eviction the waiting entries of the evicted connection lose their resident flag and nothing looks the connection up again, so it hangs
     - The eviction sends the entries to ``NEED`` and the lookup scheduler looks the connection up again, oldest ``NEED`` entry first
     - ``test=fills`` scenario d
   * - R16
     - medium
     - In shift mode ``scan_en`` is held at 1, which holds every clock gate's test enable high. A timer that passes no clock edge through such a gate would leave the 15,564 flops behind gates (of 15,946) untimed in shift mode, with their hold misses on the chains unseen
     - No change to ``constraints/shift.sdc``. Sign-off times shift mode with the clock propagated through each gate's ``GCLK`` (its hold report at FF shows ``u_scan.g_entry[23].u_entry.u_gate_data.u_icg/GCLK`` on the capture path). In r15's sign-off run every gated flop's ``SI`` pin has a setup and a hold slack at SS and at FF: 15,564 of 15,564 each, worst setup +5,737.4 ps (SS), worst hold -42.4 ps (FF, 65 gated and 1 ungated scan-input pins failing, the same misses as in functional mode)
     - ``make shift-coverage`` on r15's final database and sign-off run (shift mode, SS and FF)
   * - R17
     - high
     - The scan set holds SCAN_DEPTH - 1 entries of a connection at ``PIN_LIMIT`` and one entry of a connection about to leave, and X1 waits in the window. The leaving entry is freed and X1's refill reads the head macro. X2 arrives in that cycle and, with a rule that looks only at the free entry, enters directly from the ingress register ahead of X1. X2 of X1's connection then issues first with X1's sequence numbers. A new descriptor of the blocked connection instead fills the scan set, and X1 waits until the blocked line is released
     - No change to the plan. Inserts reach the scan set in arrival order, so a new descriptor enters directly only while the arrival queue of unscanned slots is empty and no refill read or refilled word is in flight. Otherwise it joins the queue behind the older ones
     - ``test=refill``: X1 accepted at every edge from 3 before the leaving entry's release to that entry's beat, X2 one to four edges after X1, once of X1's connection and once of the blocked one
