module txs_scan_entry #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   target,
  input  logic                   insert,
  input  logic                   insert_fire,
  input  logic                   insert_copy,
  input  logic                   insert_look,
  input  logic [1:0]             insert_lookup_id,
  input  logic [23:0]            insert_qpn,
  input  logic [7:0]             insert_opcode,
  input  logic [31:0]            insert_length,
  input  logic [7:0]             insert_slot,

  input  logic [2:0]             copy_state,
  input  logic [1:0]             copy_way,
  input  logic                   copy_at_limit,
  input  logic                   copy_prepinned,
  input  logic                   copy_hold,
  input  logic [1:0]             copy_conn_batch,
  input  logic                   copy_conn_batch_valid,
  input  logic [1:0]             copy_lookup_id,
  input  logic                   copy_lookup_due,
  input  logic                   copy_tail_found,
  input  logic [INDEX_WIDTH-1:0] copy_rank,
  input  logic                   copy_source,

  input  logic                   lookup_valid,
  input  logic [1:0]             lookup_next_id,
  input  logic [1:0]             lookup_kind,
  input  logic [1:0]             lookup_way,
  input  logic                   lookup_at_limit,
  input  logic                   lookup_pinned,
  input  logic                   lookup_sent,
  input  logic [1:0]             lookup_sent_id,

  input  logic                   line_valid,
  input  logic [7:0]             line_set,
  input  logic [1:0]             line_way,
  input  logic                   line_evict,
  input  logic                   line_limit_valid,
  input  logic                   line_limit_value,
  input  logic                   line_set_free,

  input  logic                   fill_valid,
  input  logic [7:0]             fill_set,
  input  logic [1:0]             fill_way,

  input  logic                   pin_valid,
  input  logic [1:0]             pin_batch,
  input  logic                   pin_cancel,
  input  logic                   pin_limit,
  input  logic [3:0]             pin_count,

  input  logic                   mark,
  input  logic                   leader,
  input  logic                   candidate,
  input  logic                   lookup_ready,
  input  logic                   form_valid,
  input  logic [1:0]             form_batch,
  input  logic                   form_prepinned,

  input  logic                   read_valid,
  input  logic [1:0]             read_batch,
  input  logic [2:0]             read_index,
  input  logic                   read_leader,

  output logic                   valid,
  output logic                   valid_next,
  output logic                   insert_match,
  output logic                   eligible,
  output logic                   need,
  output logic                   waiting,
  output logic                   joined,
  output logic                   read_select,
  output logic [23:0]            qpn,
  output logic [7:0]             opcode,
  output logic [31:0]            length,
  output logic [7:0]             slot,
  output logic [1:0]             way,
  output logic                   prepinned,
  output logic [2:0]             younger,

  output logic [2:0]             state,
  output logic                   at_limit,
  output logic                   hold,
  output logic [1:0]             conn_batch,
  output logic                   conn_batch_valid,
  output logic [1:0]             lookup_id,
  output logic                   lookup_due,
  output logic                   tail_open,
  output logic [INDEX_WIDTH-1:0] rank
);

  localparam logic [2:0] STATE_NEED = 3'd0;
  localparam logic [2:0] STATE_LOOK = 3'd1;
  localparam logic [2:0] STATE_FILL = 3'd2;
  localparam logic [2:0] STATE_BLOCK = 3'd3;
  localparam logic [2:0] STATE_RES = 3'd4;

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_ALLOC = 2'd1;
  localparam logic [1:0] KIND_BLOCKED = 2'd2;

  logic                   valid_q;
  logic                   copying_q;
  logic                   member_q;
  logic [1:0]             member_batch_q;
  logic                   hold_q;
  logic [1:0]             conn_batch_q;
  logic                   conn_batch_valid_q;
  logic [2:0]             state_q;
  logic [1:0]             way_q;
  logic                   at_limit_q;
  logic                   prepinned_q;
  logic [1:0]             lookup_id_q;
  logic                   lookup_due_q;
  logic [INDEX_WIDTH-1:0] rank_q;
  logic                   tail_q;
  logic [2:0]             younger_q;
  logic [23:0]            qpn_q;
  logic [7:0]             opcode_q;
  logic [31:0]            length_q;
  logic [7:0]             slot_q;

  // connection state in force: in the cycle after its insert, an entry takes its connection's registered state
  logic [2:0]             state_now;
  logic [1:0]             way_now;
  logic                   at_limit_now;
  logic                   prepinned_now;
  logic                   hold_now;
  logic [1:0]             conn_batch_now;
  logic                   conn_batch_valid_now;
  logic [1:0]             lookup_id_now;
  logic                   lookup_due_now;
  logic [INDEX_WIDTH-1:0] rank_now;
  logic                   rank_zero;

  assign state_now = copying_q ? copy_state : state_q;
  assign way_now = copying_q ? copy_way : way_q;
  assign at_limit_now = copying_q ? copy_at_limit : at_limit_q;
  assign prepinned_now = copying_q ? copy_prepinned : prepinned_q;
  assign hold_now = copying_q ? copy_hold : hold_q;
  assign conn_batch_now = copying_q ? copy_conn_batch : conn_batch_q;
  assign conn_batch_valid_now = copying_q ? copy_conn_batch_valid : conn_batch_valid_q;
  assign lookup_id_now = copying_q ? copy_lookup_id : lookup_id_q;
  assign lookup_due_now = copying_q ? copy_lookup_due : lookup_due_q;
  assign rank_now = copying_q ? copy_rank : rank_q;
  assign rank_zero = copying_q ? ~copy_tail_found : (rank_q == '0);

  // state decode
  logic is_need;
  logic is_look;
  logic is_fill;
  logic is_block;
  logic is_res;

  assign is_need = state_now == STATE_NEED;
  assign is_look = state_now == STATE_LOOK;
  assign is_fill = state_now == STATE_FILL;
  assign is_block = state_now == STATE_BLOCK;
  assign is_res = state_now == STATE_RES;

  // compares; a lookup result belongs to the entries whose lookup number comes next, known a cycle ahead
  logic lookup_equal;
  logic set_equal;
  logic line_equal;
  logic fill_equal;

  assign insert_match = valid_q & (qpn_q == insert_qpn);
  assign lookup_equal = lookup_valid & lookup_due_now;
  assign set_equal = qpn_q[7:0] == line_set;
  assign line_equal = line_valid & set_equal & (way_now == line_way);
  assign fill_equal = fill_valid & (qpn_q[7:0] == fill_set) & (way_now == fill_way);

  // events
  logic look_hit;
  logic look_alloc;
  logic look_blocked;
  logic filled;
  logic evicted;
  logic limited;
  logic set_freed;
  logic looked_up;

  assign look_hit = lookup_equal & is_look & (lookup_kind == KIND_HIT);
  assign look_alloc = lookup_equal & is_look & (lookup_kind == KIND_ALLOC);
  assign look_blocked = lookup_equal & is_look & (lookup_kind == KIND_BLOCKED);
  assign filled = fill_equal & is_fill;
  assign evicted = line_equal & line_evict & is_res;
  assign limited = line_equal & line_limit_valid & is_res;
  assign set_freed = line_valid & line_set_free & set_equal & is_block;
  assign looked_up = lookup_sent & mark & valid_q & is_need;

  // batch formation and pin results
  logic taken_conn;
  logic taken;
  logic rank_high;
  logic new_member;
  logic pin_conn;
  logic pin_return;
  logic batch_reused;
  logic member_after;

  assign taken_conn = form_valid & mark & valid_q & is_res;
  assign taken = taken_conn & ~member_q;
  assign rank_high = |rank_now[INDEX_WIDTH-1:3];
  assign new_member = taken & ~rank_high;
  assign joined = new_member;
  assign pin_conn = pin_valid & conn_batch_valid_now & (conn_batch_now == pin_batch);
  assign pin_return = pin_valid & pin_cancel & member_q & (member_batch_q == pin_batch);
  assign batch_reused = form_valid & conn_batch_valid_now & (conn_batch_now == form_batch);
  assign member_after = new_member | (member_q & ~pin_return);

  // connection state after this cycle's events
  logic [2:0]             state_after;
  logic [1:0]             way_after;
  logic                   at_limit_after;
  logic                   prepinned_after;
  logic                   hold_after;
  logic [1:0]             conn_batch_after;
  logic                   conn_batch_valid_after;
  logic [1:0]             lookup_id_after;
  logic [INDEX_WIDTH-1:0] rank_after;

  always_comb begin
    state_after = state_now;
    if (look_hit | filled) begin
      state_after = STATE_RES;
    end else if (look_alloc) begin
      state_after = STATE_FILL;
    end else if (look_blocked) begin
      state_after = STATE_BLOCK;
    end else if (evicted | set_freed) begin
      state_after = STATE_NEED;
    end else if (looked_up) begin
      state_after = STATE_LOOK;
    end
  end

  assign way_after = (look_hit | look_alloc) ? lookup_way : way_now;
  assign lookup_id_after = looked_up ? lookup_sent_id : lookup_id_now;

  always_comb begin
    at_limit_after = at_limit_now;
    if (look_hit | look_alloc) begin
      at_limit_after = lookup_at_limit;
    end else if (limited) begin
      at_limit_after = line_limit_value;
    end else if (pin_conn & pin_limit) begin
      at_limit_after = 1'b1;
    end
  end

  always_comb begin
    prepinned_after = prepinned_now;
    if (look_hit | look_alloc) begin
      prepinned_after = lookup_pinned;
    end else if (taken_conn) begin
      prepinned_after = 1'b0;
    end
  end

  assign hold_after = taken_conn ? ~form_prepinned : (hold_now & ~pin_conn);
  assign conn_batch_after = taken_conn ? form_batch : conn_batch_now;
  assign conn_batch_valid_after = taken_conn | (conn_batch_valid_now & ~batch_reused);

  // rank counts the older entries of the connection outside batches; a batch takes ranks 0 to 7
  always_comb begin
    rank_after = rank_now;
    if (taken & rank_high) begin
      rank_after = rank_now - INDEX_WIDTH'(8);
    end else if (pin_conn & pin_cancel & ~member_q) begin
      rank_after = rank_now + INDEX_WIDTH'(pin_count);
    end
  end

  // Only the oldest entry of a connection outside batches (rank 0) competes in the selects. Excluding last
  // cycle's choice then excludes its whole connection, which keeps the connection mark out of both loops.
  logic head;
  logic resident_after;
  logic allowed;

  assign head = ~member_q & rank_zero;
  assign resident_after = (is_res & ~evicted) | look_hit | filled;
  assign allowed = look_hit ? (lookup_pinned | ~lookup_at_limit) : (prepinned_now | ~(limited ? line_limit_value : at_limit_now));
  assign eligible = valid_q & head & ~leader & ~hold_now & resident_after & allowed;
  assign need = valid_q & head & ~candidate & is_need;
  assign waiting = valid_q & is_need;

  // member read
  assign read_select = read_valid & (read_leader | (member_q & (member_batch_q == read_batch) & (rank_q[2:0] == read_index)));

  // control registers
  logic [1:0] lookup_id_next;
  logic       younger_step;
  logic       control_enable;
  logic       younger_enable;
  logic       set_hit;
  logic       fill_set_hit;
  logic       batch_possible;
  logic       control_clk;
  logic       younger_clk;
  logic       data_clk;

  assign valid_next = insert | (valid_q & ~read_select);
  assign lookup_id_next = insert ? insert_lookup_id : lookup_id_after;
  assign younger_step = insert_fire & insert_match & (younger_q != 3'd7);
  // The control gate opens on registered conditions that cover every event of the entry, without the insert, the
  // connection mark or the copied state, which settle late. Every register below keeps its value when no event
  // applies, so the extra edges change nothing.
  assign set_hit = line_valid & (qpn_q[7:0] == line_set);
  assign fill_set_hit = fill_valid & (qpn_q[7:0] == fill_set);
  assign batch_possible = copying_q | conn_batch_valid_q;
  assign control_enable = reset | target | copying_q | copy_source | member_q | leader
                        | (lookup_valid & (state_q == STATE_LOOK))
                        | (lookup_ready & valid_q & (state_q == STATE_NEED))
                        | set_hit | fill_set_hit
                        | (form_valid & ((valid_q & (state_q == STATE_RES)) | batch_possible))
                        | (pin_valid & (batch_possible | member_q));
  assign younger_enable = reset | target | (insert_fire & valid_q & (younger_q != 3'd7));

  txs_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      copying_q <= 1'b0;
      member_q <= 1'b0;
      hold_q <= 1'b0;
      conn_batch_valid_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      copying_q <= insert & insert_copy;
      member_q <= ~insert & ~read_select & member_after;
      hold_q <= ~insert & hold_after;
      conn_batch_valid_q <= ~insert & conn_batch_valid_after;
      tail_q <= insert | (tail_q & ~copy_source);
    end
  end

  // the count of younger entries has a gate of its own, because it steps on inserts of other entries
  txs_clock_gate u_gate_younger (
    .clk         (clk),
    .enable      (younger_enable),
    .test_enable (scan_en),
    .gated_clk   (younger_clk)
  );

  always_ff @(posedge younger_clk) begin
    younger_q <= insert ? 3'd0 : younger_q + 3'(younger_step);
  end

  // a new connection starts with its own lookup, or waits for one
  always_ff @(posedge control_clk) begin
    if (insert) begin
      state_q <= insert_look ? STATE_LOOK : STATE_NEED;
      way_q <= '0;
      at_limit_q <= 1'b0;
      prepinned_q <= 1'b0;
      conn_batch_q <= '0;
      rank_q <= '0;
    end else begin
      state_q <= state_after;
      way_q <= way_after;
      at_limit_q <= at_limit_after;
      prepinned_q <= prepinned_after;
      conn_batch_q <= conn_batch_after;
      rank_q <= rank_after;
    end
    lookup_id_q <= lookup_id_next;
    lookup_due_q <= lookup_id_next == lookup_next_id;
    if (new_member) begin
      member_batch_q <= form_batch;
    end
  end

  // descriptor fields
  // The fields load while the entry is the insert target, which it is only while free, so a cycle without an insert
  // loads a value that is never read. The insert itself arrives too late in the cycle for a clock-gate enable.
  txs_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (reset | target),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    qpn_q <= insert_qpn;
    opcode_q <= insert_opcode;
    length_q <= insert_length;
    slot_q <= insert_slot;
  end

  assign valid = valid_q;
  assign qpn = qpn_q;
  assign opcode = opcode_q;
  assign length = length_q;
  assign slot = slot_q;
  assign way = way_q;
  assign prepinned = prepinned_q;
  assign younger = younger_q;
  assign state = state_q;
  assign at_limit = at_limit_q;
  assign hold = hold_q;
  assign conn_batch = conn_batch_q;
  assign conn_batch_valid = conn_batch_valid_q;
  assign lookup_id = lookup_id_q;
  assign lookup_due = lookup_due_q;
  assign tail_open = valid_q & tail_q & ~member_q;
  assign rank = rank_q;

endmodule
