module entry_gate_miter (
  input logic clk,
  input logic reset,
  input logic open_enable,
  input logic target,
  input logic insert,
  input logic insert_fire,
  input logic insert_copy,
  input logic insert_look,
  input logic [1:0] insert_lookup_id,
  input logic [23:0] insert_qpn,
  input logic [7:0] insert_opcode,
  input logic [31:0] insert_length,
  input logic [7:0] insert_slot,
  input logic [2:0] copy_state,
  input logic [1:0] copy_way,
  input logic copy_at_limit,
  input logic copy_prepinned,
  input logic copy_hold,
  input logic [1:0] copy_conn_batch,
  input logic copy_conn_batch_valid,
  input logic [1:0] copy_lookup_id,
  input logic copy_lookup_due,
  input logic copy_tail_found,
  input logic [5:0] copy_rank,
  input logic copy_source,
  input logic lookup_valid,
  input logic [1:0] lookup_kind,
  input logic [1:0] lookup_way,
  input logic lookup_at_limit,
  input logic lookup_pinned,
  input logic lookup_sent,
  input logic [1:0] lookup_sent_id,
  input logic line_valid,
  input logic [7:0] line_set,
  input logic [1:0] line_way,
  input logic line_evict,
  input logic line_limit_valid,
  input logic line_limit_value,
  input logic line_set_free,
  input logic fill_valid,
  input logic [7:0] fill_set,
  input logic [1:0] fill_way,
  input logic pin_valid,
  input logic [1:0] pin_batch,
  input logic pin_cancel,
  input logic pin_limit,
  input logic [3:0] pin_count,
  input logic mark,
  input logic leader,
  input logic candidate,
  input logic lookup_ready,
  input logic form_valid,
  input logic [1:0] form_batch,
  input logic form_prepinned,
  input logic read_valid,
  input logic [1:0] read_batch,
  input logic [2:0] read_index,
  input logic read_leader
);

  // reset first, as the block does after power-up
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // the scan unit inserts only into its target entry
  always_comb begin
    if (!started)
      assume (reset);
    if (insert)
      assume (target);
  end

  // The control gate opens on the registered leader and on a ready tag pipeline, not on the events themselves, so
  // the proof needs the scan unit's own conditions: it reads a batch leader only from last cycle's leader, and
  // sends a lookup only while the tag pipeline is ready.
  always_comb begin
    if (read_leader)
      assume (leader);
    if (lookup_sent)
      assume (lookup_ready);
  end

  // lookup numbers as the scan unit keeps them
  logic [1:0] lookup_result_id_q = 2'd0;
  logic [1:0] lookup_next_id;

  assign lookup_next_id = lookup_result_id_q + 2'(lookup_valid);

  always_ff @(posedge clk)
    lookup_result_id_q <= reset ? 2'd0 : lookup_next_id;

  logic design_valid;
  logic design_valid_next;
  logic design_insert_match;
  logic design_eligible;
  logic design_need;
  logic design_waiting;
  logic design_joined;
  logic design_read_select;
  logic [23:0] design_qpn;
  logic [7:0] design_opcode;
  logic [31:0] design_length;
  logic [7:0] design_slot;
  logic [1:0] design_way;
  logic design_prepinned;
  logic [2:0] design_younger;
  logic [2:0] design_state;
  logic design_at_limit;
  logic design_hold;
  logic [1:0] design_conn_batch;
  logic design_conn_batch_valid;
  logic [1:0] design_lookup_id;
  logic design_lookup_due;
  logic design_tail_open;
  logic [5:0] design_rank;

  logic open_valid;
  logic open_valid_next;
  logic open_insert_match;
  logic open_eligible;
  logic open_need;
  logic open_waiting;
  logic open_joined;
  logic open_read_select;
  logic [23:0] open_qpn;
  logic [7:0] open_opcode;
  logic [31:0] open_length;
  logic [7:0] open_slot;
  logic [1:0] open_way;
  logic open_prepinned;
  logic [2:0] open_younger;
  logic [2:0] open_state;
  logic open_at_limit;
  logic open_hold;
  logic [1:0] open_conn_batch;
  logic open_conn_batch_valid;
  logic [1:0] open_lookup_id;
  logic open_lookup_due;
  logic open_tail_open;
  logic [5:0] open_rank;

  // the entry as designed, and with its control clock gate opened on any further cycles
  txs_scan_entry u_design (
    .*,
    .scan_en(1'b0),
    .valid(design_valid),
    .valid_next(design_valid_next),
    .insert_match(design_insert_match),
    .eligible(design_eligible),
    .need(design_need),
    .waiting(design_waiting),
    .joined(design_joined),
    .read_select(design_read_select),
    .qpn(design_qpn),
    .opcode(design_opcode),
    .length(design_length),
    .slot(design_slot),
    .way(design_way),
    .prepinned(design_prepinned),
    .younger(design_younger),
    .state(design_state),
    .at_limit(design_at_limit),
    .hold(design_hold),
    .conn_batch(design_conn_batch),
    .conn_batch_valid(design_conn_batch_valid),
    .lookup_id(design_lookup_id),
    .lookup_due(design_lookup_due),
    .tail_open(design_tail_open),
    .rank(design_rank)
  );


  txs_scan_entry_open u_open (
    .*,
    .scan_en(1'b0),
    .valid(open_valid),
    .valid_next(open_valid_next),
    .insert_match(open_insert_match),
    .eligible(open_eligible),
    .need(open_need),
    .waiting(open_waiting),
    .joined(open_joined),
    .read_select(open_read_select),
    .qpn(open_qpn),
    .opcode(open_opcode),
    .length(open_length),
    .slot(open_slot),
    .way(open_way),
    .prepinned(open_prepinned),
    .younger(open_younger),
    .state(open_state),
    .at_limit(open_at_limit),
    .hold(open_hold),
    .conn_batch(open_conn_batch),
    .conn_batch_valid(open_conn_batch_valid),
    .lookup_id(open_lookup_id),
    .lookup_due(open_lookup_due),
    .tail_open(open_tail_open),
    .rank(open_rank)
  );


  // the flags always; the fields of a valid entry, and its lookup_due while it waits in LOOK
  always_comb begin
    assert (design_valid == open_valid);
    assert (design_valid_next == open_valid_next);
    assert (design_insert_match == open_insert_match);
    assert (design_eligible == open_eligible);
    assert (design_need == open_need);
    assert (design_waiting == open_waiting);
    assert (design_joined == open_joined);
    assert (design_read_select == open_read_select);
    assert (design_tail_open == open_tail_open);
    if (design_valid) begin
      assert (design_qpn == open_qpn);
      assert (design_opcode == open_opcode);
      assert (design_length == open_length);
      assert (design_slot == open_slot);
      assert (design_way == open_way);
      assert (design_prepinned == open_prepinned);
      assert (design_younger == open_younger);
      assert (design_state == open_state);
      assert (design_at_limit == open_at_limit);
      assert (design_hold == open_hold);
      assert (design_conn_batch == open_conn_batch);
      assert (design_conn_batch_valid == open_conn_batch_valid);
      assert (design_lookup_id == open_lookup_id);
      if (design_state == 3'd1)
        assert (design_lookup_due == open_lookup_due);
      assert (design_rank == open_rank);
    end
  end

  // registers behind the outputs, so that the induction starts only from states that reset and inserts can reach
  always_comb begin
    assert (u_design.copying_q == u_open.copying_q);
    assert (u_design.member_q == u_open.member_q);
    assert (u_design.hold_q == u_open.hold_q);
    assert (u_design.conn_batch_valid_q == u_open.conn_batch_valid_q);
    assert (u_design.tail_q == u_open.tail_q);
    assert (u_design.conn_batch_q == u_open.conn_batch_q);
    assert (!u_design.member_q || u_design.valid_q);
    if (u_design.member_q)
      assert (u_design.member_batch_q == u_open.member_batch_q);
    if (u_design.valid_q) begin
      assert (u_design.state_q == u_open.state_q);
      assert (u_design.way_q == u_open.way_q);
      assert (u_design.at_limit_q == u_open.at_limit_q);
      assert (u_design.prepinned_q == u_open.prepinned_q);
      assert (u_design.rank_q == u_open.rank_q);
      assert (u_design.younger_q == u_open.younger_q);
      assert (u_design.lookup_id_q == u_open.lookup_id_q);
    end
    if (u_design.valid_q && u_design.state_q == 3'd1 && !u_design.copying_q)
      assert (u_design.lookup_due_q == (u_design.lookup_id_q == lookup_result_id_q));
    if (u_open.valid_q && u_open.state_q == 3'd1 && !u_open.copying_q)
      assert (u_open.lookup_due_q == (u_open.lookup_id_q == lookup_result_id_q));
  end

endmodule
