module txs_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   cfg_mtu_shift,

  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [255:0] iss_data,
  output logic         iss_last,
  output logic [1:0]   iss_way,

  input  logic         scan_batch_valid,
  input  logic [1:0]   scan_batch_id,
  input  logic [23:0]  scan_batch_qpn,
  input  logic [1:0]   scan_batch_way,
  input  logic [3:0]   scan_batch_count,
  output logic         issue_batch_ready,
  output logic         issue_member_read,
  output logic [1:0]   issue_member_batch,
  output logic [2:0]   issue_member_index,
  input  logic [7:0]   scan_member_slot,
  input  logic [7:0]   scan_member_opcode,
  input  logic [31:0]  scan_member_length,
  output logic         issue_batch_done,
  output logic [1:0]   issue_batch_done_id,

  output logic         issue_read_open,
  output logic         issue_handle_read,
  output logic [7:0]   issue_handle_slot,
  input  logic [63:0]  window_handle_data,

  output logic         issue_ctx_read,
  output logic [7:0]   issue_ctx_set,
  output logic [1:0]   issue_ctx_way,
  output logic [23:0]  issue_ctx_qpn,
  input  logic [127:0] data_ctx_state,
  output logic         issue_wb_valid,
  output logic [7:0]   issue_wb_set,
  output logic [1:0]   issue_wb_way,
  output logic [23:0]  issue_wb_qpn,
  output logic [127:0] issue_wb_state,
  input  logic         data_wb_ready,

  input  logic         ingress_resp_valid,
  input  logic [255:0] ingress_resp_data,
  output logic         issue_resp_ready,

  output logic         issue_idle,
  output logic         issue_count_issued
);

  logic [1:0]   queue_id [4];
  logic [23:0]  queue_qpn [4];
  logic [1:0]   queue_way [4];
  logic [3:0]   queue_count_field [4];
  logic [2:0]   queue_count;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic         queued;
  logic         offer;
  logic         queue_push;
  logic         queue_pop;
  logic [2:0]   queue_count_next;

  logic         active;
  logic [2:0]   engine_index;
  logic [1:0]   engine_id;
  logic [23:0]  engine_qpn;
  logic [1:0]   engine_way;
  logic [3:0]   engine_count;
  logic         engine_clk;
  logic         active_next;
  logic         previous_valid;
  logic         chain;

  logic [1:0]   current_id;
  logic [23:0]  current_qpn;
  logic [1:0]   current_way;
  logic [3:0]   current_count;
  logic [2:0]   current_index;
  logic         current_valid;
  logic         current_last;
  logic         member_read;
  logic         start;
  logic         read_open;
  logic         start_open;

  logic         first_valid;
  logic         first_first;
  logic         first_chain;
  logic         first_last;
  logic [23:0]  first_qpn;
  logic [1:0]   first_way;
  logic [7:0]   first_opcode;
  logic [31:0]  first_length;
  logic         first_clk;
  logic [31:0]  quotient;
  logic [31:0]  remainder_mask;
  logic         carry;

  logic         second_valid;
  logic         second_first;
  logic         second_chain;
  logic         second_last;
  logic [23:0]  second_qpn;
  logic [1:0]   second_way;
  logic [7:0]   second_opcode;
  logic [31:0]  second_length;
  logic [23:0]  second_packets;
  logic         second_carry;
  logic         second_clk;

  logic [127:0] context_before;
  logic [127:0] context_after;
  logic         take_read;
  logic [47:0]  read_after;
  logic [47:0]  running_after;
  logic [127:0] running;
  logic         running_clk;

  logic         response_take;
  logic         incoming_valid;
  logic [255:0] incoming_data;
  logic         incoming_last;
  logic [1:0]   incoming_way;
  logic         incoming_descriptor;

  logic [255:0] skid_data [3];
  logic         skid_last [3];
  logic [1:0]   skid_way [3];
  logic         skid_descriptor [3];
  logic [1:0]   skid_count;
  logic [1:0]   skid_read;
  logic [1:0]   skid_write;
  logic         skid_any;
  logic         skid_push;
  logic         skid_pop;

  logic         output_open;
  logic         output_load;
  logic         output_descriptor;
  logic         output_clk;
  logic         transfer;

  logic [2:0]   in_flight;
  logic [2:0]   in_flight_next;
  logic         room;

  function automatic logic [1:0] next_of_3(input logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // batch queue
  assign queued = queue_count != 3'd0;
  assign offer = scan_batch_valid && issue_batch_ready;
  assign queue_write = queue_read + queue_count[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        queue_clk;
    logic [1:0]  id;
    logic [23:0] qpn;
    logic [1:0]  way;
    logic [3:0]  count;

    // the write slot is free while issue_batch_ready is high, so it may load without a push
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((issue_batch_ready && queue_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      id <= scan_batch_id;
      qpn <= scan_batch_qpn;
      way <= scan_batch_way;
      count <= scan_batch_count;
    end

    assign queue_id[i] = id;
    assign queue_qpn[i] = qpn;
    assign queue_way[i] = way;
    assign queue_count_field[i] = count;
  end

  // member drain
  // A batch that finds the queue empty and the drain free is drained in the cycle in which it is offered.
  assign current_valid = active || queued || offer;
  assign current_id = active ? engine_id : queued ? queue_id[queue_read] : scan_batch_id;
  assign current_qpn = active ? engine_qpn : queued ? queue_qpn[queue_read] : scan_batch_qpn;
  assign current_way = active ? engine_way : queued ? queue_way[queue_read] : scan_batch_way;
  assign current_count = active ? engine_count : queued ? queue_count_field[queue_read] : scan_batch_count;
  assign current_index = active ? engine_index : 3'd0;
  assign current_last = {1'b0, current_index} + 4'd1 == current_count;

  assign member_read = current_valid && room && (active || data_wb_ready);
  assign start = member_read && !active;
  assign queue_pop = start && queued;
  assign queue_push = offer && !(start && !queued);
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
  assign active_next = member_read ? !current_last : active;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      queue_read <= 2'd0;
      issue_batch_ready <= 1'b0;
      active <= 1'b0;
      engine_index <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      queue_read <= queue_read + {1'b0, queue_pop};
      issue_batch_ready <= queue_count_next != 3'd4;
      active <= active_next;
      if (member_read) begin
        engine_index <= current_index + 3'd1;
      end
    end
  end

  // Member reads and starts are decided late by the offer from the scan set, so the gates of the registers they
  // load open on registered conditions that cover them. The engine holds the previous batch for the chain compare,
  // so it loads on the exact start.
  assign read_open = room && (active || data_wb_ready) && (active || queued || issue_batch_ready);
  assign start_open = !active && room && data_wb_ready && (queued || issue_batch_ready);
  assign issue_read_open = read_open;

  txs_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start_open || reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (start) begin
      engine_id <= current_id;
      engine_qpn <= current_qpn;
      engine_way <= current_way;
      engine_count <= current_count;
    end
  end

  // A batch that follows one of the same line takes the running state, because the final state of the batch
  // ahead reaches the write-back table only at the edge before this batch's first beat is assembled.
  assign chain = previous_valid && engine_qpn == current_qpn && engine_way == current_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= member_read && current_last;
    end
  end

  assign issue_member_read = member_read;
  assign issue_member_batch = current_id;
  assign issue_member_index = current_index;
  assign issue_batch_done = member_read && current_last;
  assign issue_batch_done_id = current_id;

  assign issue_handle_read = member_read;
  assign issue_handle_slot = scan_member_slot;

  assign issue_ctx_read = start;
  assign issue_ctx_set = current_qpn[7:0];
  assign issue_ctx_way = current_way;
  assign issue_ctx_qpn = current_qpn;

  // first stage, packet count
  txs_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (read_open || reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_first <= start;
    first_chain <= chain;
    first_last <= current_last;
    first_qpn <= current_qpn;
    first_way <= current_way;
    first_opcode <= scan_member_opcode;
    first_length <= scan_member_length;
  end

  // A zero-length message counts as one packet, so the carry is also set for a length of zero.
  assign quotient = first_length >> cfg_mtu_shift;
  assign remainder_mask = ~({32{1'b1}} << cfg_mtu_shift);
  assign carry = (|(first_length & remainder_mask)) || first_length == 32'd0;

  // second stage, macro reads in flight
  txs_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_first <= first_first;
    second_chain <= first_chain;
    second_last <= first_last;
    second_qpn <= first_qpn;
    second_way <= first_way;
    second_opcode <= first_opcode;
    second_length <= first_length;
    second_packets <= quotient[23:0];
    second_carry <= carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= member_read;
      second_valid <= first_valid;
    end
  end

  // beat assembly and context update
  // Both sources are advanced before the select, so the select's wide fanout does not add to the adder.
  assign take_read = second_first && !second_chain;
  assign context_before = take_read ? data_ctx_state : running;
  assign read_after[23:0] = data_ctx_state[23:0] + second_packets + {23'd0, second_carry};
  assign read_after[47:24] = data_ctx_state[47:24] + 24'd1;
  assign running_after[23:0] = running[23:0] + second_packets + {23'd0, second_carry};
  assign running_after[47:24] = running[47:24] + 24'd1;
  assign context_after = {context_before[127:48], take_read ? read_after : running_after};

  txs_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (second_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= context_after;
  end

  assign issue_wb_valid = second_valid && second_last;
  assign issue_wb_set = second_qpn[7:0];
  assign issue_wb_way = second_way;
  assign issue_wb_qpn = second_qpn;
  assign issue_wb_state = context_after;

  // configuration responses
  // A response enters straight into the output stage, which is empty of batch beats whenever the ready is high.
  assign response_take = ingress_resp_valid && issue_resp_ready;
  assign incoming_valid = second_valid || response_take;
  assign incoming_data = second_valid
                       ? {context_before, window_handle_data, second_length, second_opcode, second_qpn}
                       : ingress_resp_data;
  assign incoming_last = second_valid ? second_last : 1'b1;
  assign incoming_way = second_valid ? second_way : 2'd0;
  assign incoming_descriptor = second_valid;

  // skid buffer
  // Only the skid control and the output register enable see iss_ready. The drain sees the registered count of
  // beats in flight and stops at four, the output register and three skid entries. Two skid entries would not
  // cover the two cycles of macro reads between the drain and the output at one beat per cycle.
  assign output_open = !iss_valid || iss_ready;
  assign skid_any = skid_count != 2'd0;
  assign skid_push = incoming_valid && (skid_any || !output_open);
  assign skid_pop = output_open && skid_any;
  assign skid_write = skid_count == 2'd0 ? skid_read
                    : skid_count == 2'd1 ? next_of_3(skid_read)
                    : next_of_3(next_of_3(skid_read));

  for (genvar i = 0; i < 3; i++) begin : g_skid
    logic         skid_clk;
    logic [255:0] data;
    logic         last;
    logic [1:0]   way;
    logic         descriptor;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((skid_push && skid_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data <= incoming_data;
      last <= incoming_last;
      way <= incoming_way;
      descriptor <= incoming_descriptor;
    end

    assign skid_data[i] = data;
    assign skid_last[i] = last;
    assign skid_way[i] = way;
    assign skid_descriptor[i] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read <= next_of_3(skid_read);
      end
    end
  end

  // output register
  assign output_load = output_open && (skid_any || incoming_valid);
  assign transfer = iss_valid && iss_ready;

  txs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    iss_data <= skid_any ? skid_data[skid_read] : incoming_data;
    iss_last <= skid_any ? skid_last[skid_read] : incoming_last;
    iss_way <= skid_any ? skid_way[skid_read] : incoming_way;
    output_descriptor <= skid_any ? skid_descriptor[skid_read] : incoming_descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
      issue_count_issued <= 1'b0;
    end else begin
      if (output_open) begin
        iss_valid <= skid_any || incoming_valid;
      end
      issue_count_issued <= transfer && output_descriptor;
    end
  end

  // beats in flight from the drain to the port
  assign in_flight_next = in_flight + {2'd0, member_read} + {2'd0, response_take} - {2'd0, transfer};
  assign room = !in_flight[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 3'd0;
      issue_resp_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      issue_resp_ready <= in_flight_next == 3'd0 && queue_count_next == 3'd0 && !active_next;
    end
  end

  assign issue_idle = in_flight == 3'd0 && !queued && !active;

endmodule
