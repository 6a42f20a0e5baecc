module txs_scan #(
  parameter int SCAN_DEPTH = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        window_insert_valid,
  input  logic [23:0] window_insert_qpn,
  input  logic [7:0]  window_insert_opcode,
  input  logic [31:0] window_insert_length,
  input  logic [7:0]  window_insert_slot,
  output logic        scan_insert_ready,

  output logic        scan_lookup_valid,
  output logic [23:0] scan_lookup_qpn,
  input  logic        tags_lookup_ready,

  input  logic        tags_lookup_event_valid,
  input  logic [1:0]  tags_lookup_event_kind,
  input  logic [1:0]  tags_lookup_event_way,
  input  logic        tags_lookup_event_at_limit,
  input  logic        tags_lookup_event_pinned,
  input  logic        tags_lookup_evict_valid,
  input  logic [1:0]  tags_lookup_evict_way,

  input  logic        tags_line_event_valid,
  input  logic [7:0]  tags_line_event_set,
  input  logic [1:0]  tags_line_event_way,
  input  logic        tags_line_event_limit_valid,
  input  logic        tags_line_event_limit_value,
  input  logic        tags_line_event_set_free,
  input  logic        tags_line_event_evict,
  input  logic        tags_line_event_pin_valid,
  input  logic [1:0]  tags_line_event_pin_batch,
  input  logic [1:0]  tags_line_event_pin_code,

  input  logic        tags_fill_event_valid,
  input  logic [7:0]  tags_fill_event_set,
  input  logic [1:0]  tags_fill_event_way,

  output logic        scan_pin_valid,
  output logic [23:0] scan_pin_qpn,
  output logic [1:0]  scan_pin_way,
  output logic [1:0]  scan_pin_batch,
  input  logic        tags_pin_ready,

  output logic        scan_batch_valid,
  output logic [1:0]  scan_batch_id,
  output logic [23:0] scan_batch_qpn,
  output logic [1:0]  scan_batch_way,
  output logic [3:0]  scan_batch_count,
  input  logic        issue_batch_ready,
  input  logic        issue_member_read,
  input  logic [1:0]  issue_member_batch,
  input  logic [2:0]  issue_member_index,
  output logic [7:0]  scan_member_slot,
  output logic [7:0]  scan_member_opcode,
  output logic [31:0] scan_member_length,
  input  logic        issue_batch_done,
  input  logic [1:0]  issue_batch_done_id,

  output logic        scan_idle
);

  localparam int DEPTH = SCAN_DEPTH;
  localparam int INDEX_WIDTH = $clog2(SCAN_DEPTH);

  localparam logic [1:0] PIN_OK = 2'd0;
  localparam logic [1:0] PIN_LIMIT = 2'd2;

  localparam logic [2:0] STAGE_FORM = 3'd0;
  localparam logic [2:0] STAGE_PIN_SEND = 3'd1;
  localparam logic [2:0] STAGE_PIN_WAIT = 3'd2;
  localparam logic [2:0] STAGE_READY = 3'd3;
  localparam logic [2:0] STAGE_ISSUE = 3'd4;
  localparam logic [2:0] STAGE_CANCEL = 3'd5;

  // entry outputs
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_valid_next;
  logic [DEPTH-1:0]      entry_match;
  logic [DEPTH-1:0]      entry_eligible;
  logic [DEPTH-1:0]      entry_need;
  logic [DEPTH-1:0]      entry_waiting;
  logic [DEPTH-1:0]      entry_joined;
  logic [DEPTH-1:0]      entry_read;
  logic [DEPTH-1:0]      entry_mark;
  logic [DEPTH-1:0]      entry_insert;
  logic [DEPTH-1:0]      entry_read_leader;
  logic [DEPTH-1:0]      entry_prepinned;
  logic [23:0]           entry_qpn [DEPTH];
  logic [7:0]            entry_opcode [DEPTH];
  logic [31:0]           entry_length [DEPTH];
  logic [7:0]            entry_slot [DEPTH];
  logic [1:0]            entry_way [DEPTH];
  logic [2:0]            entry_younger [DEPTH];
  logic [2:0]            entry_state [DEPTH];
  logic [DEPTH-1:0]      entry_at_limit;
  logic [DEPTH-1:0]      entry_hold;
  logic [1:0]            entry_conn_batch [DEPTH];
  logic [DEPTH-1:0]      entry_conn_batch_valid;
  logic [1:0]            entry_lookup_id [DEPTH];
  logic [DEPTH-1:0]      entry_lookup_due;
  logic [DEPTH-1:0]      entry_tail_open;
  logic [INDEX_WIDTH-1:0] entry_rank [DEPTH];

  // insert target, one free entry chosen a cycle ahead
  logic [DEPTH-1:0] target_q;
  logic [DEPTH-1:0] target_above_q;
  logic             ready_q;
  logic             insert_fire;
  logic [DEPTH-1:0] target_next;
  logic [DEPTH-1:0] target_above_next;

  assign insert_fire = window_insert_valid & ready_q;
  assign entry_insert = target_q & {DEPTH{insert_fire}};

  // Two candidates come from registered state, the lowest free entry and the lowest besides the current
  // target, so that neither the insert nor the late member read enters the priority search. The entry freed
  // by this cycle's read is taken only when no other entry is free, and then every matrix row is enabled.
  logic [DEPTH-1:0] free_all;
  logic [DEPTH-1:0] free_other;
  logic [DEPTH-1:0] all_at_or_below;
  logic [DEPTH-1:0] other_at_or_below;
  logic [DEPTH-1:0] lowest_all;
  logic [DEPTH-1:0] lowest_other;
  logic [DEPTH-1:0] lowest_all_above;
  logic [DEPTH-1:0] lowest_other_above;
  logic             any_all;
  logic             any_other;

  assign free_all = ~entry_valid;
  assign free_other = ~entry_valid & ~target_q;

  always_comb begin
    all_at_or_below = free_all;
    other_at_or_below = free_other;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      all_at_or_below = all_at_or_below | (all_at_or_below << step);
      other_at_or_below = other_at_or_below | (other_at_or_below << step);
    end
    lowest_all = free_all & ~(all_at_or_below << 1);
    lowest_other = free_other & ~(other_at_or_below << 1);
    lowest_all_above = lowest_all;
    lowest_other_above = lowest_other;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      lowest_all_above = lowest_all_above | (lowest_all_above >> step);
      lowest_other_above = lowest_other_above | (lowest_other_above >> step);
    end
  end

  assign any_all = all_at_or_below[DEPTH-1];
  assign any_other = other_at_or_below[DEPTH-1];

  always_comb begin
    if (insert_fire ? any_other : any_all) begin
      target_next = insert_fire ? lowest_other : lowest_all;
      target_above_next = insert_fire ? lowest_other_above : lowest_all_above;
    end else begin
      target_next = entry_read;
      target_above_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      target_q <= '0;
      target_above_q <= '0;
      ready_q <= 1'b0;
    end else begin
      target_q <= target_next;
      target_above_q <= target_above_next;
      ready_q <= (insert_fire ? any_other : any_all) | issue_member_read;
    end
  end

  assign scan_insert_ready = ready_q;

  // age and same-connection matrices
  logic [DEPTH*DEPTH-1:0] older;
  logic [DEPTH*DEPTH-1:0] same;

  txs_scan_matrix #(
    .DEPTH (DEPTH)
  ) u_matrix (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .insert  (entry_insert),
    .row     (target_above_q & {DEPTH{insert_fire}}),
    .match   (entry_match),
    .older   (older),
    .same    (same)
  );

  // mark the connections of last cycle's leader and lookup candidate
  logic [DEPTH-1:0] leader_q;
  logic [DEPTH-1:0] candidate_q;
  logic [DEPTH-1:0] mark_source;

  assign mark_source = leader_q | candidate_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mark
    assign entry_mark[i] = |(mark_source & same[i*DEPTH +: DEPTH]);
  end

  // event buses; the victim of an allocation shares the line compare, since the two buses are never valid together,
  // and the line bus's set field also holds the set of every lookup result
  logic       victim;
  logic       line_valid;
  logic [7:0] line_set;
  logic [1:0] line_way;
  logic       line_evict;
  logic       line_limit_valid;
  logic       line_set_free;
  logic       pin_valid;
  logic       pin_cancel;
  logic       pin_limit;
  logic [1:0] pin_batch;
  logic [3:0] pin_count;

  assign victim = tags_lookup_event_valid & tags_lookup_evict_valid;
  assign line_valid = victim | tags_line_event_valid;
  assign line_set = tags_line_event_set;
  assign line_way = victim ? tags_lookup_evict_way : tags_line_event_way;
  assign line_evict = victim | (tags_line_event_valid & tags_line_event_evict);
  assign line_limit_valid = tags_line_event_valid & tags_line_event_limit_valid;
  assign line_set_free = tags_line_event_valid & tags_line_event_set_free;
  assign pin_valid = tags_line_event_valid & tags_line_event_pin_valid;
  assign pin_batch = tags_line_event_pin_batch;
  assign pin_cancel = tags_line_event_pin_code != PIN_OK;
  assign pin_limit = tags_line_event_pin_code == PIN_LIMIT;

  // formation of the batch selected last cycle
  logic                  form_valid_q;
  logic [1:0]            form_batch_q;
  logic [23:0]           leader_qpn;
  logic [1:0]            leader_way;
  logic                  leader_prepinned;
  logic [2:0]            leader_younger;
  logic [3:0]            leader_count;

  always_comb begin
    leader_qpn = '0;
    leader_way = '0;
    leader_younger = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leader_qpn |= entry_qpn[i] & {24{leader_q[i]}};
      leader_way |= entry_way[i] & {2{leader_q[i]}};
      leader_younger |= entry_younger[i] & {3{leader_q[i]}};
    end
  end

  // the batch takes the leader and its younger entries, at most eight
  assign leader_prepinned = |(leader_q & entry_prepinned);
  assign leader_count = {1'b0, leader_younger} + 4'd1;

  // lookup scheduler: last cycle's oldest candidate first, else the inserted entry of a new connection
  logic [23:0] candidate_qpn;
  logic        has_match;
  logic        insert_lookup;
  logic        lookup_sent;
  logic        insert_lookup_sent;

  always_comb begin
    candidate_qpn = '0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate_qpn |= entry_qpn[i] & {24{candidate_q[i]}};
    end
  end

  // A candidate is sent only while its connection still waits. A pin result that cancels a batch at the edge
  // gives the connection a new rank 0 entry, which the exclusion of last cycle's candidate misses.
  logic candidate_ok;

  assign candidate_ok = |(candidate_q & entry_waiting);
  assign has_match = |entry_match;
  assign insert_lookup = insert_fire & ~has_match;
  assign lookup_sent = tags_lookup_ready & candidate_ok;
  assign insert_lookup_sent = tags_lookup_ready & ~candidate_ok & insert_lookup;
  assign scan_lookup_valid = tags_lookup_ready & (candidate_ok | insert_lookup);
  assign scan_lookup_qpn = candidate_ok ? candidate_qpn : window_insert_qpn;

  // lookup numbers; results return one for each lookup, in order
  logic [1:0] lookup_sent_id_q;
  logic [1:0] lookup_result_id_q;
  logic [1:0] lookup_next_id;

  assign lookup_next_id = lookup_result_id_q + 2'(tags_lookup_event_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sent_id_q <= '0;
      lookup_result_id_q <= '0;
    end else begin
      lookup_sent_id_q <= lookup_sent_id_q + 2'(scan_lookup_valid);
      lookup_result_id_q <= lookup_result_id_q + 2'(tags_lookup_event_valid);
    end
  end

  // The entry inserted last cycle copies its connection's registered state, which already holds that cycle's
  // events, so that neither the insert compare nor the connection mark reaches the copy.
  logic [DEPTH-1:0]      copy_match_q;
  logic [2:0]            copy_state;
  logic [1:0]            copy_way;
  logic                  copy_at_limit;
  logic                  copy_prepinned;
  logic                  copy_hold;
  logic [1:0]            copy_conn_batch;
  logic                  copy_conn_batch_valid;
  logic [1:0]            copy_lookup_id;
  logic                  copy_lookup_due;
  logic                  copy_tail_found;
  logic [INDEX_WIDTH-1:0] copy_tail_rank;
  logic [INDEX_WIDTH-1:0] copy_rank;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_match_q <= '0;
    end else begin
      copy_match_q <= entry_match & {DEPTH{insert_fire}};
    end
  end

  always_comb begin
    copy_state = '0;
    copy_way = '0;
    copy_conn_batch = '0;
    copy_lookup_id = '0;
    copy_tail_rank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      copy_state |= entry_state[i] & {3{copy_match_q[i]}};
      copy_way |= entry_way[i] & {2{copy_match_q[i]}};
      copy_conn_batch |= entry_conn_batch[i] & {2{copy_match_q[i]}};
      copy_lookup_id |= entry_lookup_id[i] & {2{copy_match_q[i]}};
      copy_tail_rank |= entry_rank[i] & {INDEX_WIDTH{copy_match_q[i] & entry_tail_open[i]}};
    end
  end

  assign copy_at_limit = |(copy_match_q & entry_at_limit);
  assign copy_prepinned = |(copy_match_q & entry_prepinned);
  assign copy_hold = |(copy_match_q & entry_hold);
  assign copy_conn_batch_valid = |(copy_match_q & entry_conn_batch_valid);
  assign copy_lookup_due = |(copy_match_q & entry_lookup_due);
  assign copy_tail_found = |(copy_match_q & entry_tail_open);
  assign copy_rank = copy_tail_found ? copy_tail_rank + INDEX_WIDTH'(1) : '0;

  // member read, index 0 of the batch in formation comes from the leader
  logic read_forming;

  assign read_forming = form_valid_q & (issue_member_batch == form_batch_q) & (issue_member_index == 3'd0);
  assign entry_read_leader = leader_q & {DEPTH{read_forming}};

  always_comb begin
    scan_member_slot = '0;
    scan_member_opcode = '0;
    scan_member_length = '0;
    for (int i = 0; i < DEPTH; i++) begin
      scan_member_slot |= entry_slot[i] & {8{entry_read[i]}};
      scan_member_opcode |= entry_opcode[i] & {8{entry_read[i]}};
      scan_member_length |= entry_length[i] & {32{entry_read[i]}};
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    txs_scan_entry #(
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_entry (
      .clk                    (clk),
      .reset                  (reset),
      .scan_en                (scan_en),
      .target                 (target_q[i]),
      .insert                 (entry_insert[i]),
      .insert_fire            (insert_fire),
      .insert_copy            (has_match),
      .insert_look            (insert_lookup_sent),
      .insert_lookup_id       (lookup_sent_id_q),
      .insert_qpn             (window_insert_qpn),
      .insert_opcode          (window_insert_opcode),
      .insert_length          (window_insert_length),
      .insert_slot            (window_insert_slot),
      .copy_state             (copy_state),
      .copy_way               (copy_way),
      .copy_at_limit          (copy_at_limit),
      .copy_prepinned         (copy_prepinned),
      .copy_hold              (copy_hold),
      .copy_conn_batch        (copy_conn_batch),
      .copy_conn_batch_valid  (copy_conn_batch_valid),
      .copy_lookup_id         (copy_lookup_id),
      .copy_lookup_due        (copy_lookup_due),
      .copy_tail_found        (copy_tail_found),
      .copy_rank              (copy_rank),
      .copy_source            (copy_match_q[i]),
      .lookup_valid           (tags_lookup_event_valid),
      .lookup_next_id         (lookup_next_id),
      .lookup_kind            (tags_lookup_event_kind),
      .lookup_way             (tags_lookup_event_way),
      .lookup_at_limit        (tags_lookup_event_at_limit),
      .lookup_pinned          (tags_lookup_event_pinned),
      .lookup_sent            (lookup_sent),
      .lookup_sent_id         (lookup_sent_id_q),
      .line_valid             (line_valid),
      .line_set               (line_set),
      .line_way               (line_way),
      .line_evict             (line_evict),
      .line_limit_valid       (line_limit_valid),
      .line_limit_value       (tags_line_event_limit_value),
      .line_set_free          (line_set_free),
      .fill_valid             (tags_fill_event_valid),
      .fill_set               (tags_fill_event_set),
      .fill_way               (tags_fill_event_way),
      .pin_valid              (pin_valid),
      .pin_batch              (pin_batch),
      .pin_cancel             (pin_cancel),
      .pin_limit              (pin_limit),
      .pin_count              (pin_count),
      .mark                   (entry_mark[i]),
      .leader                 (leader_q[i]),
      .candidate              (candidate_q[i] & tags_lookup_ready),
      .lookup_ready           (tags_lookup_ready),
      .form_valid             (form_valid_q),
      .form_batch             (form_batch_q),
      .form_prepinned         (leader_prepinned),
      .read_valid             (issue_member_read),
      .read_batch             (issue_member_batch),
      .read_index             (issue_member_index),
      .read_leader            (entry_read_leader[i]),
      .valid                  (entry_valid[i]),
      .valid_next             (entry_valid_next[i]),
      .insert_match           (entry_match[i]),
      .eligible               (entry_eligible[i]),
      .need                   (entry_need[i]),
      .waiting                (entry_waiting[i]),
      .joined                 (entry_joined[i]),
      .read_select            (entry_read[i]),
      .qpn                    (entry_qpn[i]),
      .opcode                 (entry_opcode[i]),
      .length                 (entry_length[i]),
      .slot                   (entry_slot[i]),
      .way                    (entry_way[i]),
      .prepinned              (entry_prepinned[i]),
      .younger                (entry_younger[i]),
      .state                  (entry_state[i]),
      .at_limit               (entry_at_limit[i]),
      .hold                   (entry_hold[i]),
      .conn_batch             (entry_conn_batch[i]),
      .conn_batch_valid       (entry_conn_batch_valid[i]),
      .lookup_id              (entry_lookup_id[i]),
      .lookup_due             (entry_lookup_due[i]),
      .tail_open              (entry_tail_open[i]),
      .rank                   (entry_rank[i])
    );
  end

  // oldest eligible entry leads a batch when a batch number is free
  logic [3:0]       batch_busy_q;
  logic             select_enable;
  logic [DEPTH-1:0] leader_next;
  logic             select_fire;
  logic [1:0]       free_batch;

  assign select_enable = ~&batch_busy_q;

  txs_scan_oldest #(
    .DEPTH (DEPTH)
  ) u_select (
    .candidate (entry_eligible & {DEPTH{select_enable}}),
    .older     (older),
    .oldest    (leader_next)
  );

  // taken from the candidates rather than the result, to keep the select's output lightly loaded
  assign select_fire = select_enable & (|entry_eligible);

  always_comb begin
    free_batch = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (!batch_busy_q[b]) begin
        free_batch = 2'(b);
      end
    end
  end

  // oldest entry that waits for a lookup, sent in the next cycle. A candidate that the tag pipeline did not take
  // stays in the choice.
  logic [DEPTH-1:0] candidate_next;
  logic [DEPTH-1:0] candidate_fresh;

  txs_scan_oldest #(
    .DEPTH (DEPTH)
  ) u_lookup (
    .candidate (entry_need),
    .older     (older),
    .oldest    (candidate_next)
  );

  // An entry inserted without its lookup is not in entry_need before the next cycle, so with no older entry
  // waiting it becomes the candidate at once. Otherwise the tag pipeline would lose a lookup cycle.
  assign candidate_fresh = entry_insert & {DEPTH{insert_lookup & ~insert_lookup_sent & ~|entry_need}};

  always_ff @(posedge clk) begin
    if (reset) begin
      leader_q <= '0;
      form_valid_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      leader_q <= leader_next;
      form_valid_q <= select_fire;
      candidate_q <= candidate_next | candidate_fresh;
    end
  end

  always_ff @(posedge clk) begin
    form_batch_q <= free_batch;
  end

  // batch order queue, in formation order
  // A batch that waits for its pin result is passed by the batches behind it, so that the drain does not run dry
  // during the pin's round trip. Batches of one connection keep their order, because a connection's entries are not
  // eligible while its batch waits.
  logic [1:0] order_q [4];
  logic [2:0] order_count_q;
  logic [3:0] order_waiting;
  logic [1:0] front;
  logic [1:0] head;
  logic       head_valid;
  logic       head_forming;
  logic       offer_leader;
  logic       offer_ready;
  logic       offer_taken;
  logic       head_cancel;
  logic       order_pop;

  logic [2:0]  batch_stage_q [4];
  logic [23:0] batch_qpn_q [4];
  logic [1:0]  batch_way_q [4];
  logic [3:0]  batch_count_q [4];

  for (genvar j = 0; j < 4; j++) begin : g_order
    logic [2:0] stage;

    assign stage = batch_stage_q[order_q[j]];
    assign order_waiting[j] = (3'(j) < order_count_q) & ((stage == STAGE_PIN_SEND) | (stage == STAGE_PIN_WAIT));
  end

  always_comb begin
    front = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (!order_waiting[j]) begin
        front = 2'(j);
      end
    end
  end

  assign head = order_q[front];
  assign head_valid = {1'b0, front} < order_count_q;
  assign head_forming = form_valid_q & (head == form_batch_q);
  assign offer_leader = head_valid & head_forming & leader_prepinned;
  assign offer_ready = head_valid & (batch_stage_q[head] == STAGE_READY);
  assign head_cancel = head_valid & (batch_stage_q[head] == STAGE_CANCEL);
  assign offer_taken = scan_batch_valid & issue_batch_ready;
  assign order_pop = offer_taken | head_cancel;

  assign scan_batch_valid = offer_leader | offer_ready;
  assign scan_batch_id = head;
  assign scan_batch_qpn = offer_leader ? leader_qpn : batch_qpn_q[head];
  assign scan_batch_way = offer_leader ? leader_way : batch_way_q[head];
  assign scan_batch_count = offer_leader ? leader_count : batch_count_q[head];

  logic order_clk;

  // opened whenever a select or a pop is possible; the updates below take the exact conditions
  txs_clock_gate u_gate_order (
    .clk         (clk),
    .enable      (reset | select_enable | (order_count_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (reset) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_count_q + 3'(select_fire) - 3'(order_pop);
    end
  end

  // the batch taken from the front leaves a gap that the younger batches close
  always_ff @(posedge order_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (order_pop && 2'(j) >= front) begin
        order_q[j] <= order_q[j + 1];
      end
    end
    if (select_fire) begin
      order_q[2'(order_count_q - 3'(order_pop))] <= free_batch;
    end
  end

  // pin operations of batches without a prepinned line
  logic [3:0] pin_pending;
  logic [1:0] pin_send_batch;
  logic       pin_send_fire;

  for (genvar b = 0; b < 4; b++) begin : g_pin_pending
    assign pin_pending[b] = batch_busy_q[b] & (batch_stage_q[b] == STAGE_PIN_SEND);
  end

  always_comb begin
    pin_send_batch = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (pin_pending[b]) begin
        pin_send_batch = 2'(b);
      end
    end
  end

  assign scan_pin_valid = |pin_pending;
  assign scan_pin_batch = pin_send_batch;
  assign scan_pin_qpn = batch_qpn_q[pin_send_batch];
  assign scan_pin_way = batch_way_q[pin_send_batch];
  assign pin_send_fire = scan_pin_valid & tags_pin_ready;
  assign pin_count = batch_count_q[pin_batch];

  // batch numbers
  for (genvar b = 0; b < 4; b++) begin : g_batch
    logic select_here;
    logic form_here;
    logic pin_sent_here;
    logic pin_result_here;
    logic offer_here;
    logic cancel_here;
    logic done_here;
    logic control_clk;
    logic data_clk;
    logic        busy_q;
    logic [2:0]  stage_q;
    logic [23:0] qpn_q;
    logic [1:0]  way_q;
    logic [3:0]  count_q;

    assign select_here = select_fire & (free_batch == 2'(b));
    assign form_here = form_valid_q & (form_batch_q == 2'(b));
    assign pin_sent_here = pin_send_fire & (pin_send_batch == 2'(b));
    assign pin_result_here = pin_valid & (pin_batch == 2'(b));
    assign offer_here = offer_taken & (head == 2'(b));
    assign cancel_here = head_cancel & (head == 2'(b));
    assign done_here = issue_batch_done & (issue_batch_done_id == 2'(b));

    // a busy batch number waits for an event in every stage but the pin wait, so its gate is open then, and
    // the stage register below changes only on the exact event
    txs_clock_gate u_gate_control (
      .clk         (clk),
      .enable      (reset | (select_enable & (free_batch == 2'(b))) | (busy_q & (stage_q != STAGE_PIN_WAIT))
                    | (tags_line_event_valid & tags_line_event_pin_valid & (tags_line_event_pin_batch == 2'(b)))),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (reset) begin
        busy_q <= 1'b0;
        stage_q <= STAGE_FORM;
      end else begin
        if (select_here) begin
          busy_q <= 1'b1;
        end else if (cancel_here | done_here) begin
          busy_q <= 1'b0;
        end
        if (select_here) begin
          stage_q <= STAGE_FORM;
        end else if (offer_here) begin
          stage_q <= STAGE_ISSUE;
        end else if (form_here) begin
          stage_q <= leader_prepinned ? STAGE_READY : STAGE_PIN_SEND;
        end else if (pin_sent_here) begin
          stage_q <= STAGE_PIN_WAIT;
        end else if (pin_result_here) begin
          stage_q <= pin_cancel ? STAGE_CANCEL : STAGE_READY;
        end
      end
    end

    txs_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (reset | form_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      qpn_q <= leader_qpn;
      way_q <= leader_way;
      count_q <= leader_count;
    end

    assign batch_busy_q[b] = busy_q;
    assign batch_stage_q[b] = stage_q;
    assign batch_qpn_q[b] = qpn_q;
    assign batch_way_q[b] = way_q;
    assign batch_count_q[b] = count_q;
  end

  assign scan_idle = ~|entry_valid & ~|batch_busy_q;

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(tags_lookup_event_valid && tags_line_event_valid));
      assert (!pin_valid || batch_stage_q[pin_batch] == STAGE_PIN_WAIT);
      assert ((entry_read & (entry_read - 1'b1)) == '0);
      assert ((target_q & entry_valid) == '0);
    end
  end

endmodule
