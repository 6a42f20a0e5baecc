// bound into the bench by the bench-bubbles target only, so the bench's own runs do not see it
module txs_bubble_probe;

  localparam int CAUSES = 7;

  string cause_name [CAUSES] = '{"write-back table full", "lookup backlog", "fill outstanding", "pin round trip",
                                 "batch numbers busy", "no descriptor", "other"};

  int bubbles;
  int drain_idle [CAUSES];
  int cause_history [4];
  int output_bubble [CAUSES];
  bit enabled;
  bit measured;
  string window;

  initial enabled = $test$plusargs("bubbles");

  // cause of a cycle in which the drain reads no member
  function automatic int drain_cause();
    bit need;
    bit look;
    bit fill;
    bit pin;
    bit any;
    if (txs_tb.dut.u_issue.member_read || txs_tb.dut.u_issue.active) begin
      return -1;
    end
    if (txs_tb.dut.u_issue.current_valid && !txs_tb.dut.u_issue.data_wb_ready) begin
      return 0;
    end
    if (txs_tb.dut.u_issue.current_valid) begin
      return 6;
    end
    need = 0;
    look = 0;
    fill = 0;
    pin = 0;
    any = 0;
    for (int i = 0; i < 48; i++) begin
      if (txs_tb.dut.u_scan.entry_valid[i]) begin
        any = 1;
        need |= txs_tb.dut.u_scan.entry_state[i] == 3'd0;
        look |= txs_tb.dut.u_scan.entry_state[i] == 3'd1;
        fill |= txs_tb.dut.u_scan.entry_state[i] == 3'd2;
      end
    end
    for (int b = 0; b < 4; b++) begin
      pin |= txs_tb.dut.u_scan.batch_busy_q[b]
          && (txs_tb.dut.u_scan.batch_stage_q[b] == 3'd1 || txs_tb.dut.u_scan.batch_stage_q[b] == 3'd2);
    end
    if (&txs_tb.dut.u_scan.batch_busy_q) begin
      return 4;
    end
    if (pin) begin
      return 3;
    end
    if (need || look) begin
      return 1;
    end
    if (fill) begin
      return 2;
    end
    if (!any) begin
      return 5;
    end
    return 6;
  endfunction

  always @(posedge txs_tb.clk) begin
    int cause;
    cause = drain_cause();
    for (int k = 3; k > 0; k--) begin
      cause_history[k] = cause_history[k - 1];
    end
    cause_history[0] = cause;
    if (txs_tb.measure) begin
      measured <= 1;
      window = txs_tb.phase;
      if (cause >= 0) begin
        drain_idle[cause]++;
        if ($test$plusargs("bubble_trace")) begin
          $display("- bubble trace %0t cause %0d lookup_ready %b queue %0d alloc %0d fill %0d stage %b%b need %b look %b sent %b eligible %h valid %h wb_free %0d",
                   $time, cause, txs_tb.dut.u_ctx_tags.tags_lookup_ready, txs_tb.dut.u_ctx_tags.u_queue.count,
                   txs_tb.dut.u_ctx_tags.alloc_count, txs_tb.dut.u_ctx_tags.fill_count,
                   txs_tb.dut.u_ctx_tags.stage_lookup, txs_tb.dut.u_ctx_tags.stage_operation,
                   |txs_tb.dut.u_scan.entry_need, |txs_tb.dut.u_scan.entry_waiting, txs_tb.dut.u_scan.scan_lookup_valid,
                   txs_tb.dut.u_scan.entry_eligible, txs_tb.dut.u_scan.entry_valid,
                   $countones(~txs_tb.dut.u_ctx_data.entry_valid));
        end
      end
      if (txs_tb.dut.iss_ready && !txs_tb.dut.iss_valid) begin
        bubbles++;
        output_bubble[cause_history[3] >= 0 ? cause_history[3] : 6]++;
      end
    end else if (measured && enabled) begin
      measured <= 0;
      $display("- bubbles %0d in the window of %s (%0d descriptors in %0d cycles)", bubbles, window,
               txs_tb.measure_beats, txs_tb.measure_edges);
      for (int c = 0; c < CAUSES; c++) begin
        $display("- bubbles %-22s output %0d drain idle %0d", cause_name[c], output_bubble[c], drain_idle[c]);
        output_bubble[c] = 0;
        drain_idle[c] = 0;
      end
      bubbles = 0;
    end
  end

  // tag pipeline cycles by use
  localparam int TAG_CAUSES = 6;

  string tag_cause_name [TAG_CAUSES] = '{"nothing to look up", "operation held for a fill", "allocation buffer full",
                                         "lookup held for a fill", "queue", "other"};

  int tag_lookups;
  int tag_operations;
  int tag_idle [TAG_CAUSES];
  bit held_queue;
  bit held_allocation;
  bit held_fill;
  int fill_lost;
  int fill_most;
  int victim_wait_register;
  int victim_wait_macro;
  int fill_wait_victim;
  int request_cycles;

  // cause of a cycle in which the tag pipeline issues nothing, from the terms of the previous cycle's ready
  function automatic int tag_cause();
    if (txs_tb.dut.u_ctx_tags.tags_lookup_ready) begin
      return 0;
    end
    if (txs_tb.dut.u_ctx_tags.head_valid) begin
      return 1;
    end
    if (held_queue) begin
      return 4;
    end
    if (held_allocation) begin
      return 2;
    end
    if (held_fill) begin
      return 3;
    end
    return 5;
  endfunction

  always @(posedge txs_tb.clk) begin
    if (txs_tb.measure) begin
      if (txs_tb.dut.u_ctx_tags.lookup_fire) begin
        tag_lookups++;
      end else if (txs_tb.dut.u_ctx_tags.operation_fire) begin
        tag_operations++;
      end else begin
        tag_idle[tag_cause()]++;
      end
      fill_lost += txs_tb.dut.u_ctx_tags.fill_collide;
      if (txs_tb.dut.u_ctx_tags.fill_count > fill_most) begin
        fill_most = txs_tb.dut.u_ctx_tags.fill_count;
      end
      if (txs_tb.dut.u_ctx_data.need_data && !txs_tb.dut.u_ctx_data.data_free) begin
        victim_wait_register++;
      end else if (txs_tb.dut.u_ctx_data.evict_request && !txs_tb.dut.u_ctx_data.evict_go) begin
        victim_wait_macro++;
      end
      if (txs_tb.dut.u_ctx_data.need_fill_request && !txs_tb.dut.u_ctx_data.need_writeback_request
          && !txs_tb.dut.u_ctx_data.fill_request_allowed) begin
        fill_wait_victim++;
      end
      request_cycles += txs_tb.dut.ctx_req_valid;
    end else if (measured && enabled) begin
      $display("- tag cycles: lookups %0d, single-way operations %0d", tag_lookups, tag_operations);
      for (int c = 0; c < TAG_CAUSES; c++) begin
        $display("- tag idle %-26s %0d", tag_cause_name[c], tag_idle[c]);
      end
      $display("- fill completions: lost their macro %0d times, at most %0d waiting", fill_lost, fill_most);
      $display("- victim reads: waited %0d cycles for the data register, %0d for the macro", victim_wait_register,
               victim_wait_macro);
      $display("- fill requests: waited %0d cycles for their victim's read", fill_wait_victim);
      $display("- ctx_req_valid in %0d cycles", request_cycles);

      // each window counts afresh
      tag_lookups = 0;
      tag_operations = 0;
      for (int c = 0; c < TAG_CAUSES; c++) begin
        tag_idle[c] = 0;
      end
      fill_lost = 0;
      fill_most = 0;
      victim_wait_register = 0;
      victim_wait_macro = 0;
      fill_wait_victim = 0;
      request_cycles = 0;
    end
    held_queue = !txs_tb.dut.u_ctx_tags.queue_empty_next;
    held_allocation = {1'b0, txs_tb.dut.u_ctx_tags.alloc_count_next} + {2'd0, txs_tb.dut.u_ctx_tags.lookup_fire} > 3'd2;
    held_fill = (txs_tb.dut.u_ctx_tags.fill_collide && txs_tb.dut.u_ctx_tags.fill_held)
             || txs_tb.dut.u_ctx_tags.fill_count_next >= 3'd3;
  end

endmodule

bind txs_tb txs_bubble_probe u_bubble_probe ();
