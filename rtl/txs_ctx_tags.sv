module txs_ctx_tags (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  cfg_pin_limit,

  input  logic        scan_lookup_valid,
  input  logic [23:0] scan_lookup_qpn,
  output logic        tags_lookup_ready,

  output logic        tags_lookup_event_valid,
  output logic [1:0]  tags_lookup_event_kind,
  output logic [1:0]  tags_lookup_event_way,
  output logic        tags_lookup_event_at_limit,
  output logic        tags_lookup_event_pinned,
  output logic        tags_lookup_evict_valid,
  output logic [1:0]  tags_lookup_evict_way,

  output logic        tags_line_event_valid,
  output logic [7:0]  tags_line_event_set,
  output logic [1:0]  tags_line_event_way,
  output logic        tags_line_event_limit_valid,
  output logic        tags_line_event_limit_value,
  output logic        tags_line_event_set_free,
  output logic        tags_line_event_evict,
  output logic        tags_line_event_pin_valid,
  output logic [1:0]  tags_line_event_pin_batch,
  output logic [1:0]  tags_line_event_pin_code,

  output logic        tags_fill_event_valid,
  output logic [7:0]  tags_fill_event_set,
  output logic [1:0]  tags_fill_event_way,

  input  logic        scan_pin_valid,
  input  logic [23:0] scan_pin_qpn,
  input  logic [1:0]  scan_pin_way,
  input  logic [1:0]  scan_pin_batch,
  output logic        tags_pin_ready,

  input  logic        release_op_valid,
  input  logic [23:0] release_op_qpn,
  input  logic [1:0]  release_op_way,
  input  logic [5:0]  release_op_count,
  output logic        tags_release_ready,

  input  logic        ingress_flush_valid,
  input  logic [23:0] ingress_flush_qpn,
  output logic        tags_flush_done,
  output logic [7:0]  tags_flush_status,

  output logic        tags_alloc_valid,
  output logic [7:0]  tags_alloc_set,
  output logic [1:0]  tags_alloc_way,
  output logic        tags_alloc_victim_dirty,
  output logic [23:0] tags_alloc_victim_qpn,
  output logic        tags_alloc_fill,
  output logic [23:0] tags_alloc_qpn,
  input  logic        data_alloc_ready,

  input  logic        data_fill_done_valid,
  input  logic [7:0]  data_fill_done_set,
  input  logic [1:0]  data_fill_done_way,

  output logic        tags_clear_busy,
  output logic        tags_idle,
  output logic        tags_count_hit,
  output logic        tags_count_miss,
  output logic        tags_count_rel_unknown,
  output logic        tags_count_rel_overcount
);

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_ALLOC = 2'd1;
  localparam logic [1:0] KIND_BLOCKED = 2'd2;
  localparam logic [1:0] CODE_OK = 2'd0;
  localparam logic [1:0] CODE_GONE = 2'd1;
  localparam logic [1:0] CODE_LIMIT = 2'd2;
  localparam logic [7:0] FLUSH_ABSENT = 8'h10;
  localparam logic [7:0] FLUSH_FLUSHED = 8'h11;
  localparam logic [7:0] FLUSH_WRITTEN = 8'h12;
  localparam logic [7:0] FLUSH_PINNED = 8'h13;

  // tag macros
  logic        read_enable [4];
  logic [6:0]  read_address;
  logic [63:0] read_data [4];
  logic        write_enable [4];
  logic [6:0]  write_address [4];
  logic [63:0] write_data [4];
  logic [63:0] write_mask [4];

  // tag clearing
  logic [6:0]  clear_address;
  logic        clear_clk;

  // operation queue
  logic        head_valid;
  logic [23:0] head_qpn;
  logic [1:0]  head_way;
  logic        head_pin;
  logic [1:0]  head_batch;
  logic [1:0]  head_release_number;
  logic [5:0]  head_count_first;
  logic [6:0]  head_count_total;
  logic        head_second_nonzero;
  logic        queue_empty_next;

  // issue
  logic        lookup_fire;
  logic        operation_blocked;
  logic        operation_fire;
  logic        flush_fire;
  logic        issue;
  logic [23:0] issue_qpn;

  // read-modify-write stage
  logic        stage_lookup;
  logic        stage_operation;
  logic        stage_flush;
  logic        stage_valid;
  logic [23:0] stage_qpn;
  logic [1:0]  stage_way;
  logic        stage_pin;
  logic [1:0]  stage_batch;
  logic [1:0]  stage_release_number;
  logic [5:0]  stage_count_first;
  logic [6:0]  stage_count_total;
  logic        stage_second_nonzero;
  logic [8:0]  stage_threshold;
  logic [8:0]  stage_threshold_less;
  logic        stage_clk;
  logic [7:0]  stage_set;
  logic [15:0] stage_tag;

  // forwarding from the write stage
  logic        forward_valid;
  logic [1:0]  forward_way;
  logic [31:0] forward_data;
  logic [3:0]  forward_recent;
  logic        forward_fill_valid;
  logic [1:0]  forward_fill_way;
  logic        forward_clk;
  logic        forward_fill_clk;
  logic        forward_set_match;
  logic        forward_fill_set_match;

  // the four ways of the set
  logic [31:0] line [4];
  logic [7:0]  line_pins [4];
  logic [7:0]  line_pins_up [4];
  logic [3:0]  line_valid;
  logic [3:0]  line_dirty;
  logic [3:0]  line_filling;
  logic [3:0]  line_recent;
  logic [3:0]  line_below;
  logic [3:0]  line_reach;
  logic [3:0]  hit;
  logic [3:0]  free;
  logic [3:0]  free_old;

  // lookup
  logic        hit_any;
  logic [1:0]  hit_way;
  logic [31:0] hit_line;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic [1:0]  target_way;
  logic [31:0] target_line;
  logic [3:0]  target_onehot;
  logic        lookup_write;
  logic [31:0] lookup_data;
  logic [1:0]  lookup_kind;
  logic        lookup_at_limit;
  logic        lookup_pinned;
  logic        lookup_evict;
  logic [3:0]  recent_wanted;
  logic [3:0]  recent_clear;
  logic [3:0]  fill_ways;

  // single-way operation
  logic [31:0] operation_line;
  logic [7:0]  operation_pins;
  logic        operation_match;
  logic        operation_usable;
  logic        operation_at_limit;
  logic        pin_ok;
  logic        releasing;
  logic [9:0]  remaining_hold;
  logic [9:0]  remaining_pinned;
  logic [9:0]  first_hold;
  logic [9:0]  first_pinned;
  logic [9:0]  remaining;
  logic        remaining_negative;
  logic        first_negative;
  logic [7:0]  pins_after;
  logic        limit_after;
  logic        limit_cross;
  logic        set_free;
  logic        operation_write;
  logic [31:0] operation_data;
  logic [1:0]  pin_code;
  logic [1:0]  unknown_new;
  logic [1:0]  overcount_new;

  // flush
  logic        flush_busy;
  logic        flush_wait;
  logic        flush_pinned;
  logic [7:0]  flush_status;
  logic        flush_invalidate;
  logic [31:0] flush_data;
  logic        flush_done_next;
  logic        flush_status_clk;

  // write port
  logic        rmw_enable;
  logic [1:0]  rmw_way;
  logic [31:0] rmw_data;
  logic [3:0]  rmw_write;
  logic [31:0] write_word;

  // fill completions
  logic [7:0]  fill_set [4];
  logic [1:0]  fill_way [4];
  logic        fill_entry_clk [4];
  logic [1:0]  fill_head;
  logic [2:0]  fill_count;
  logic [2:0]  fill_count_next;
  logic [1:0]  fill_tail;
  logic [7:0]  fill_head_set;
  logic [1:0]  fill_head_way;
  logic        fill_collide;
  logic        fill_write;
  logic        fill_held;
  logic        fill_pointer_clk;

  // allocations
  logic [59:0] alloc_entry [3];
  logic [59:0] alloc_new;
  logic        alloc_entry_clk [3];
  logic        alloc_push;
  logic        alloc_pop;
  logic [1:0]  alloc_count;
  logic [1:0]  alloc_count_next;
  logic [1:0]  alloc_read;
  logic [1:0]  alloc_write;
  logic        alloc_pointer_clk;

  // events and counters
  logic        line_event;
  logic        lookup_event_clk;
  logic        line_event_clk;
  logic        fill_event_clk;
  logic [3:0]  unknown_pending;
  logic [3:0]  unknown_total;
  logic [3:0]  overcount_pending;
  logic [3:0]  overcount_total;
  logic        pending_clk;
  logic        lookup_ready_next;
  logic        idle_next;

  function automatic logic [1:0] first_way(input logic [3:0] candidates, input logic [1:0] start);
    logic [1:0] result;
    result = start;
    for (int step = 3; step >= 0; step--) begin
      if (candidates[start + 2'(step)]) begin
        result = start + 2'(step);
      end
    end
    return result;
  endfunction

  // tag macros
  for (genvar w = 0; w < 4; w++) begin : g_way
    txs_sram_2p_128x64 u_tag (
      .clk           (clk),
      .read_enable   (read_enable[w]),
      .read_address  (read_address),
      .read_data     (read_data[w]),
      .write_enable  (write_enable[w]),
      .write_address (write_address[w]),
      .write_data    (write_data[w]),
      .write_mask    (write_mask[w])
    );
  end

  // tag clearing after reset
  txs_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (tags_clear_busy || reset),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      tags_clear_busy <= 1'b1;
      clear_address <= 7'd0;
    end else begin
      tags_clear_busy <= clear_address != 7'd127;
      clear_address <= clear_address + 7'd1;
    end
  end

  // operation queue
  txs_ctx_tags_queue u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .clear_busy          (tags_clear_busy),
    .pin_valid           (scan_pin_valid),
    .pin_qpn             (scan_pin_qpn),
    .pin_way             (scan_pin_way),
    .pin_batch           (scan_pin_batch),
    .pin_ready           (tags_pin_ready),
    .release_valid       (release_op_valid),
    .release_qpn         (release_op_qpn),
    .release_way         (release_op_way),
    .release_count       (release_op_count),
    .release_ready       (tags_release_ready),
    .pop                 (operation_fire),
    .head_valid          (head_valid),
    .head_qpn            (head_qpn),
    .head_way            (head_way),
    .head_pin            (head_pin),
    .head_batch          (head_batch),
    .head_release_number (head_release_number),
    .head_count_first    (head_count_first),
    .head_count_total    (head_count_total),
    .head_second_nonzero (head_second_nonzero),
    .empty_next          (queue_empty_next)
  );

  // issue to the macros
  // a waiting fill completion that has already lost its macro once keeps later operations off that macro, and three
  // or more waiting fill completions stop every new operation, as they stop lookups. the stage is then empty in the
  // next cycle, so the head completion is written and four places never overflow.
  assign lookup_fire = scan_lookup_valid && tags_lookup_ready;
  assign operation_blocked = fill_count >= 3'd3 || (fill_held && head_way == fill_head_way);
  assign operation_fire = head_valid && !operation_blocked && !tags_clear_busy && !lookup_fire;
  assign flush_fire = ingress_flush_valid
                   && !flush_busy
                   && !tags_clear_busy
                   && !lookup_fire
                   && !head_valid
                   && !stage_valid
                   && alloc_count == 2'd0;
  assign issue = lookup_fire || operation_fire || flush_fire;

  always_comb begin
    issue_qpn = head_qpn;
    if (lookup_fire) begin
      issue_qpn = scan_lookup_qpn;
    end else if (flush_fire) begin
      issue_qpn = ingress_flush_qpn;
    end
  end

  assign read_address = issue_qpn[7:1];

  for (genvar w = 0; w < 4; w++) begin : g_read
    assign read_enable[w] = lookup_fire || flush_fire || (operation_fire && head_way == 2'(w));
  end

  // read-modify-write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_lookup <= 1'b0;
      stage_operation <= 1'b0;
      stage_flush <= 1'b0;
    end else begin
      stage_lookup <= lookup_fire;
      stage_operation <= operation_fire;
      stage_flush <= flush_fire;
    end
  end

  // the stage registers are read only in the cycle after an issue, so their gate opens whenever an issue is possible
  txs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tags_lookup_ready || head_valid || ingress_flush_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_qpn <= issue_qpn;
    stage_way <= head_way;
    stage_pin <= head_pin;
    stage_batch <= head_batch;
    stage_release_number <= head_release_number;
    stage_count_first <= head_count_first;
    stage_count_total <= head_count_total;
    stage_second_nonzero <= head_second_nonzero;
    stage_threshold <= {1'b0, cfg_pin_limit} + {2'b0, head_count_total};
    stage_threshold_less <= {1'b0, cfg_pin_limit} + {2'b0, head_count_total} - 9'd1;
  end

  assign stage_valid = stage_lookup || stage_operation || stage_flush;
  assign stage_set = stage_qpn[7:0];
  assign stage_tag = stage_qpn[23:8];

  // forwarding
  // the macro returns the old word when it is written at the edge of the read, so the word written by the previous
  // operation, a fill completion and recency clears are applied here to the read data of the same set.

  for (genvar w = 0; w < 4; w++) begin : g_line
    logic [31:0] raw;
    logic        take_write;
    logic        take_recent;
    logic        take_fill;

    assign raw = stage_set[0] ? read_data[w][63:32] : read_data[w][31:0];
    assign take_write = forward_valid && forward_set_match && forward_way == 2'(w);
    assign take_recent = forward_recent[w] && forward_set_match;
    assign take_fill = forward_fill_valid && forward_fill_set_match && forward_fill_way == 2'(w);

    always_comb begin
      line[w] = raw;
      line[w][27] = raw[27] && !take_recent;
      line[w][26] = raw[26] && !take_fill;
      if (take_write) begin
        line[w] = forward_data;
      end
    end

    assign line_pins[w] = line[w][23:16];
    assign line_pins_up[w] = line[w][23:16] + 8'd1;
    assign line_valid[w] = line[w][24];
    assign line_dirty[w] = line[w][25];
    assign line_filling[w] = line[w][26];
    assign line_recent[w] = line[w][27];
    assign line_below[w] = line[w][23:16] < cfg_pin_limit;
    assign line_reach[w] = {1'b0, line[w][23:16]} + 9'd1 >= {1'b0, cfg_pin_limit};
    assign hit[w] = line[w][24] && line[w][15:0] == stage_tag;
    assign free[w] = line[w][24] && line[w][23:16] == 8'd0 && !line[w][26];
    assign free_old[w] = free[w] && !line[w][27];
  end

  // lookup: hit, or a victim from the invalid ways, then the free ways not recently used, then any free way
  assign hit_any = hit != 4'd0;
  assign hit_way = {hit[3] || hit[2], hit[3] || hit[1]};
  assign hit_line = line[hit_way];

  always_comb begin
    victim_found = 1'b1;
    if (line_valid != 4'hf) begin
      victim_way = first_way(~line_valid, stage_qpn[9:8]);
    end else if (free_old != 4'd0) begin
      victim_way = first_way(free_old, stage_qpn[9:8]);
    end else begin
      victim_way = first_way(free, stage_qpn[9:8]);
      victim_found = free != 4'd0;
    end
  end

  assign target_way = hit_any ? hit_way : victim_way;
  assign target_line = line[target_way];
  assign target_onehot = 4'b0001 << target_way;
  assign lookup_write = hit_any || victim_found;

  always_comb begin
    lookup_data = {4'd0, 1'b1, 1'b1, 1'b1, 1'b1, 8'd1, stage_tag};
    if (hit_any) begin
      lookup_data = hit_line;
      lookup_data[27] = 1'b1;
      lookup_data[25] = 1'b1;
      lookup_data[23:16] = line_below[hit_way] ? line_pins_up[hit_way] : hit_line[23:16];
    end
  end

  // a hit on a line that is still filling is reported as an allocation, so that its entries wait for FILL_DONE.
  always_comb begin
    lookup_kind = KIND_BLOCKED;
    lookup_at_limit = cfg_pin_limit <= 8'd1;
    lookup_pinned = victim_found;
    if (hit_any) begin
      lookup_kind = hit_line[26] ? KIND_ALLOC : KIND_HIT;
      lookup_at_limit = !line_below[hit_way] || line_reach[hit_way];
      lookup_pinned = line_below[hit_way];
    end else if (victim_found) begin
      lookup_kind = KIND_ALLOC;
    end
  end

  assign lookup_evict = !hit_any && victim_found && line_valid[victim_way];

  // recency: once every way of the set is recent, the others are cleared by masked writes
  // A waiting fill completion takes its macro from a recency clear, which is skipped on that way. The recent bit
  // only orders the choice among replaceable ways, while a held completion costs a tag pipeline cycle.
  assign recent_wanted = (stage_lookup && lookup_write && (line_recent | target_onehot) == 4'hf) ? ~target_onehot
                                                                                                : 4'd0;
  assign fill_ways = fill_count != 3'd0 ? 4'b0001 << fill_head_way : 4'd0;
  assign recent_clear = recent_wanted & ~fill_ways;

  // single-way operation: a pin first, then the releases merged behind it
  assign operation_line = line[stage_way];
  assign operation_pins = operation_line[23:16];
  assign operation_match = operation_line[24] && operation_line[15:0] == stage_tag;
  assign operation_usable = operation_match && !operation_line[26];
  assign operation_at_limit = !line_below[stage_way];
  assign pin_ok = stage_pin && operation_usable && !operation_at_limit;
  assign releasing = stage_release_number != 2'd0 && operation_match;

  assign remaining_hold = {2'd0, operation_pins} - {3'd0, stage_count_total};
  assign remaining_pinned = {2'd0, operation_pins} + 10'd1 - {3'd0, stage_count_total};
  assign first_hold = {2'd0, operation_pins} - {4'd0, stage_count_first};
  assign first_pinned = {2'd0, operation_pins} + 10'd1 - {4'd0, stage_count_first};
  assign remaining = pin_ok ? remaining_pinned : remaining_hold;
  assign remaining_negative = remaining[9];
  assign first_negative = pin_ok ? first_pinned[9] : first_hold[9];

  always_comb begin
    pins_after = operation_pins;
    if (releasing) begin
      pins_after = remaining_negative ? 8'd0 : remaining[7:0];
    end else if (pin_ok) begin
      pins_after = line_pins_up[stage_way];
    end
  end

  // the limit is compared before the subtraction: pins + pin_ok - count >= limit is pins + pin_ok >= limit + count.
  assign limit_after = pin_ok ? {1'b0, operation_pins} >= stage_threshold_less
                              : {1'b0, operation_pins} >= stage_threshold;
  assign limit_cross = operation_match && limit_after != operation_at_limit;
  assign set_free = releasing
                 && (pin_ok || operation_pins != 8'd0)
                 && (remaining_negative || remaining == 10'd0);
  assign operation_write = pin_ok || (releasing && stage_count_total != 7'd0);

  always_comb begin
    operation_data = operation_line;
    operation_data[27] = operation_line[27] || pin_ok;
    operation_data[25] = operation_line[25] || pin_ok;
    operation_data[23:16] = pins_after;
  end

  always_comb begin
    pin_code = CODE_GONE;
    if (pin_ok) begin
      pin_code = CODE_OK;
    end else if (operation_usable) begin
      pin_code = CODE_LIMIT;
    end
  end

  // two merged releases can each be counted, so the counters take a pulse now and keep the rest for later cycles.
  always_comb begin
    unknown_new = 2'd0;
    overcount_new = 2'd0;
    if (stage_operation && stage_release_number != 2'd0) begin
      if (!operation_match) begin
        unknown_new = stage_release_number;
      end else if (stage_release_number == 2'd2 && first_negative) begin
        overcount_new = 2'd1 + {1'b0, stage_second_nonzero};
      end else begin
        overcount_new = {1'b0, remaining_negative};
      end
    end
  end

  // flush
  assign flush_pinned = hit_line[23:16] != 8'd0 || hit_line[26];

  always_comb begin
    flush_status = FLUSH_FLUSHED;
    if (!hit_any) begin
      flush_status = FLUSH_ABSENT;
    end else if (flush_pinned) begin
      flush_status = FLUSH_PINNED;
    end else if (hit_line[25]) begin
      flush_status = FLUSH_WRITTEN;
    end
  end

  assign flush_invalidate = stage_flush && hit_any && !flush_pinned;
  assign flush_data = {hit_line[31:28], 4'd0, 8'd0, hit_line[15:0]};

  // write port
  assign rmw_enable = (stage_lookup && lookup_write) || (stage_operation && operation_write) || flush_invalidate;
  assign rmw_way = stage_operation ? stage_way : target_way;

  always_comb begin
    rmw_data = lookup_data;
    if (stage_operation) begin
      rmw_data = operation_data;
    end else if (stage_flush) begin
      rmw_data = flush_data;
    end
  end

  // the word is shared by the four write ports. the recency and filling bits are cleared unless the way takes
  // the whole word, so the same data also serves the masked writes.
  assign write_word = tags_clear_busy ? 32'd0 : rmw_data;

  for (genvar w = 0; w < 4; w++) begin : g_write
    logic stage_here;
    logic fill_here;
    logic [31:0] half_data;
    logic [31:0] half_mask;
    logic [31:0] fill_mask;

    assign rmw_write[w] = rmw_enable && rmw_way == 2'(w);
    assign stage_here = rmw_write[w] || recent_clear[w];
    assign fill_here = fill_ways[w];

    assign write_enable[w] = tags_clear_busy || stage_here || fill_here;

    always_comb begin
      half_data = write_word;
      half_data[27:26] = rmw_write[w] ? write_word[27:26] : 2'b00;
      half_mask = 32'd0;
      if (rmw_write[w]) begin
        half_mask = {32{1'b1}};
      end else if (recent_clear[w]) begin
        half_mask[27] = 1'b1;
      end
      fill_mask = 32'd0;
      fill_mask[26] = 1'b1;
      write_address[w] = stage_here ? stage_set[7:1] : fill_head_set[7:1];
      write_mask[w] = stage_set[0] ? {half_mask, 32'd0} : {32'd0, half_mask};
      if (!stage_here) begin
        write_mask[w] = fill_head_set[0] ? {fill_mask, 32'd0} : {32'd0, fill_mask};
      end
      if (tags_clear_busy) begin
        write_address[w] = clear_address;
        write_mask[w] = {64{1'b1}};
      end
    end

    assign write_data[w] = {half_data, half_data};
  end

  // forwarding registers
  // the set compares are made one cycle early against the operation being issued, to keep them off the read path.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      forward_recent <= 4'd0;
      forward_fill_valid <= 1'b0;
    end else begin
      forward_valid <= rmw_enable;
      forward_recent <= recent_clear;
      forward_fill_valid <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    forward_set_match <= issue_qpn[7:0] == stage_set;
    forward_fill_set_match <= issue_qpn[7:0] == fill_head_set;
  end

  // the forwarded word and way are read only with forward_valid, so they may load in any stage cycle
  txs_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_way <= rmw_way;
    forward_data <= rmw_data;
  end

  txs_clock_gate u_forward_fill_gate (
    .clk         (clk),
    .enable      (fill_count != 3'd0 || reset),
    .test_enable (scan_en),
    .gated_clk   (forward_fill_clk)
  );

  always_ff @(posedge forward_fill_clk) begin
    forward_fill_way <= fill_head_way;
  end

  // fill completions
  // a completion is written in the cycle after it arrives unless the operation in the stage writes the same macro.
  assign fill_head_set = fill_set[fill_head];
  assign fill_head_way = fill_way[fill_head];
  assign fill_tail = fill_head + fill_count[1:0];
  assign fill_collide = fill_count != 3'd0 && rmw_write[fill_head_way];
  assign fill_write = fill_count != 3'd0 && !fill_collide;
  assign fill_count_next = fill_count + {2'd0, data_fill_done_valid} - {2'd0, fill_write};

  for (genvar i = 0; i < 4; i++) begin : g_fill
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((data_fill_done_valid && fill_tail == 2'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (fill_entry_clk[i])
    );

    logic [7:0] stored_set;
    logic [1:0] stored_way;

    always_ff @(posedge fill_entry_clk[i]) begin
      stored_set <= data_fill_done_set;
      stored_way <= data_fill_done_way;
    end

    assign fill_set[i] = stored_set;
    assign fill_way[i] = stored_way;
  end

  txs_clock_gate u_fill_pointer_gate (
    .clk         (clk),
    .enable      (data_fill_done_valid || fill_count != 3'd0 || reset),
    .test_enable (scan_en),
    .gated_clk   (fill_pointer_clk)
  );

  always_ff @(posedge fill_pointer_clk) begin
    if (reset) begin
      fill_head <= 2'd0;
      fill_count <= 3'd0;
      fill_held <= 1'b0;
    end else begin
      fill_head <= fill_head + {1'b0, fill_write};
      fill_count <= fill_count_next;
      fill_held <= fill_collide;
    end
  end

  fill_overflow: assert property (@(posedge clk) disable iff (reset)
    !(data_fill_done_valid && fill_count == 3'd4 && !fill_write));

  alloc_slot_free: assert property (@(posedge clk) disable iff (reset)
    !((stage_lookup || stage_flush) && alloc_count == 2'd3));

  // allocations to the context data unit
  assign alloc_push = (stage_lookup && !hit_any && victim_found) || (stage_flush && flush_status == FLUSH_WRITTEN);
  assign alloc_pop = tags_alloc_valid && data_alloc_ready;
  assign alloc_count_next = alloc_count + {1'b0, alloc_push} - {1'b0, alloc_pop};
  assign alloc_new = {stage_set,
                      target_way,
                      target_line[24] && target_line[25],
                      target_line[15:0],
                      stage_set,
                      stage_lookup,
                      stage_qpn};

  // an entry loads in every lookup or flush stage cycle while it is the write slot, which is always free then
  for (genvar i = 0; i < 3; i++) begin : g_alloc
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (((stage_lookup || stage_flush) && alloc_write == 2'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (alloc_entry_clk[i])
    );

    logic [59:0] stored;

    always_ff @(posedge alloc_entry_clk[i]) begin
      stored <= alloc_new;
    end

    assign alloc_entry[i] = stored;
  end

  txs_clock_gate u_alloc_pointer_gate (
    .clk         (clk),
    .enable      (stage_lookup || stage_flush || tags_alloc_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (alloc_pointer_clk)
  );

  always_ff @(posedge alloc_pointer_clk) begin
    if (reset) begin
      alloc_count <= 2'd0;
      alloc_read <= 2'd0;
      alloc_write <= 2'd0;
    end else begin
      alloc_count <= alloc_count_next;
      if (alloc_pop) begin
        alloc_read <= alloc_read == 2'd2 ? 2'd0 : alloc_read + 2'd1;
      end
      if (alloc_push) begin
        alloc_write <= alloc_write == 2'd2 ? 2'd0 : alloc_write + 2'd1;
      end
    end
  end

  assign tags_alloc_valid = alloc_count != 2'd0;
  assign {tags_alloc_set,
          tags_alloc_way,
          tags_alloc_victim_dirty,
          tags_alloc_victim_qpn,
          tags_alloc_fill,
          tags_alloc_qpn} = alloc_entry[alloc_read];

  // flush control
  // a written flush reports once its writeback has been handed to the context data unit.
  assign flush_done_next = (stage_flush && flush_status != FLUSH_WRITTEN) || (flush_wait && alloc_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_busy <= 1'b0;
      flush_wait <= 1'b0;
      tags_flush_done <= 1'b0;
    end else begin
      flush_busy <= flush_fire || (flush_busy && !tags_flush_done);
      flush_wait <= (stage_flush && flush_status == FLUSH_WRITTEN) || (flush_wait && !flush_done_next);
      tags_flush_done <= flush_done_next;
    end
  end

  txs_clock_gate u_flush_status_gate (
    .clk         (clk),
    .enable      (stage_flush || reset),
    .test_enable (scan_en),
    .gated_clk   (flush_status_clk)
  );

  always_ff @(posedge flush_status_clk) begin
    tags_flush_status <= flush_status;
  end

  // lookup bus
  always_ff @(posedge clk) begin
    if (reset) begin
      tags_lookup_event_valid <= 1'b0;
      tags_lookup_evict_valid <= 1'b0;
    end else begin
      tags_lookup_event_valid <= stage_lookup;
      tags_lookup_evict_valid <= stage_lookup && lookup_evict;
    end
  end

  txs_clock_gate u_lookup_event_gate (
    .clk         (clk),
    .enable      (stage_lookup || reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_event_clk)
  );

  always_ff @(posedge lookup_event_clk) begin
    tags_lookup_event_kind <= lookup_kind;
    tags_lookup_event_way <= target_way;
    tags_lookup_event_at_limit <= lookup_at_limit;
    tags_lookup_event_pinned <= lookup_pinned;
  end

  assign tags_lookup_evict_way = tags_lookup_event_way;

  // line bus
  assign line_event = (stage_operation && (stage_pin || limit_cross || set_free)) || flush_invalidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_line_event_valid <= 1'b0;
      tags_line_event_limit_valid <= 1'b0;
      tags_line_event_set_free <= 1'b0;
      tags_line_event_evict <= 1'b0;
      tags_line_event_pin_valid <= 1'b0;
    end else begin
      tags_line_event_valid <= line_event;
      tags_line_event_limit_valid <= stage_operation && limit_cross;
      tags_line_event_set_free <= (stage_operation && set_free) || flush_invalidate;
      tags_line_event_evict <= flush_invalidate;
      tags_line_event_pin_valid <= stage_operation && stage_pin;
    end
  end

  // The event fields load in every stage cycle and are read only with a valid bit. The set is then also the set of
  // a lookup's victim, so the scan set compares one set field for both buses.
  txs_clock_gate u_line_event_gate (
    .clk         (clk),
    .enable      (stage_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (line_event_clk)
  );

  always_ff @(posedge line_event_clk) begin
    tags_line_event_set <= stage_set;
    tags_line_event_way <= rmw_way;
    tags_line_event_limit_value <= limit_after;
    tags_line_event_pin_batch <= stage_batch;
    tags_line_event_pin_code <= pin_code;
  end

  // fill bus
  always_ff @(posedge clk) begin
    if (reset) begin
      tags_fill_event_valid <= 1'b0;
    end else begin
      tags_fill_event_valid <= fill_write;
    end
  end

  txs_clock_gate u_fill_event_gate (
    .clk         (clk),
    .enable      (fill_count != 3'd0 || reset),
    .test_enable (scan_en),
    .gated_clk   (fill_event_clk)
  );

  always_ff @(posedge fill_event_clk) begin
    tags_fill_event_set <= fill_head_set;
    tags_fill_event_way <= fill_head_way;
  end

  // counters
  assign unknown_total = unknown_pending + {2'd0, unknown_new};
  assign overcount_total = overcount_pending + {2'd0, overcount_new};

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_count_hit <= 1'b0;
      tags_count_miss <= 1'b0;
      tags_count_rel_unknown <= 1'b0;
      tags_count_rel_overcount <= 1'b0;
    end else begin
      tags_count_hit <= stage_lookup && hit_any;
      tags_count_miss <= stage_lookup && !hit_any && victim_found;
      tags_count_rel_unknown <= unknown_total != 4'd0;
      tags_count_rel_overcount <= overcount_total != 4'd0;
    end
  end

  txs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (unknown_pending != 4'd0 || overcount_pending != 4'd0 || (stage_operation && stage_release_number != 2'd0)
                  || reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      unknown_pending <= 4'd0;
      overcount_pending <= 4'd0;
    end else begin
      unknown_pending <= unknown_total - {3'd0, unknown_total != 4'd0};
      overcount_pending <= overcount_total - {3'd0, overcount_total != 4'd0};
    end
  end

  // lookup ready
  // a lookup may allocate two cycles after it is taken, so the allocation buffer must have room for it and for
  // the lookup already in the stage. it has three entries: an allocation usually leaves at the next edge, but that
  // is not known here, and with two entries every lookup right behind a miss would lose its cycle.
  // a fill completion holds off lookups only once it has lost its macro twice in a row, or when three wait,
  // because every lookup cycle is needed at one descriptor per cycle. with three waiting, the lookup already in
  // the stage is the last write that can meet a full queue and an arriving completion.
  assign lookup_ready_next = !tags_clear_busy
                          && queue_empty_next
                          && !ingress_flush_valid
                          && !flush_busy
                          && ({1'b0, alloc_count_next} + {2'd0, lookup_fire} <= 3'd2)
                          && !(fill_collide && fill_held)
                          && fill_count_next < 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_lookup_ready <= 1'b0;
    end else begin
      tags_lookup_ready <= lookup_ready_next;
    end
  end

  // idle
  assign idle_next = !tags_clear_busy
                  && queue_empty_next
                  && !issue
                  && !stage_valid
                  && fill_count == 3'd0
                  && !data_fill_done_valid
                  && alloc_count_next == 2'd0
                  && unknown_pending == 4'd0
                  && overcount_pending == 4'd0
                  && !flush_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_idle <= 1'b0;
    end else begin
      tags_idle <= idle_next;
    end
  end

endmodule
