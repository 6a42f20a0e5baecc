module txs_ctx_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,
  input  logic         tags_clear_busy,

  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [39:0]  ctx_req_data,

  input  logic         ctx_fill_valid,
  output logic         ctx_fill_ready,
  input  logic [127:0] ctx_fill_data,

  output logic         ctx_wb_valid,
  input  logic         ctx_wb_ready,
  output logic [127:0] ctx_wb_data,

  input  logic         data_req_valid,
  input  logic [1:0]   data_req_op,
  input  logic [23:0]  data_req_qpn,
  input  logic [7:0]   data_req_set,
  input  logic [1:0]   data_req_way,
  output logic         port_req_ready,

  input  logic         data_wb_data_valid,
  input  logic [127:0] data_wb_data,
  output logic         port_wb_ready,
  output logic         port_wb_empty,

  output logic         port_fill_valid,
  output logic [7:0]   port_fill_set,
  output logic [1:0]   port_fill_way,
  output logic [127:0] port_fill_data,
  input  logic         data_fill_ready,

  output logic         port_idle,
  output logic         port_count_fill_unexpected
);

  localparam logic [1:0] OP_FILL = 2'd1;
  localparam int PENDING_DEPTH = 32;

  // request path
  logic        request_push;
  logic        request_free;
  logic        request_load;
  logic        request_pop;
  logic        request_store;
  logic [1:0]  request_count;
  logic [1:0]  request_count_next;
  logic        request_read;
  logic        request_write;
  logic [25:0] request_buffer [2];
  logic        request_buffer_clk [2];
  logic        request_pointer_clk;
  logic [1:0]  request_op;
  logic [23:0] request_qpn;
  logic        request_out_clk;

  // writeback path
  logic         writeback_push;
  logic         writeback_free;
  logic         writeback_load;
  logic         writeback_pop;
  logic         writeback_store;
  logic [1:0]   writeback_count;
  logic [1:0]   writeback_count_next;
  logic         writeback_read;
  logic         writeback_write;
  logic [127:0] writeback_buffer [2];
  logic         writeback_buffer_clk [2];
  logic         writeback_pointer_clk;
  logic         writeback_out_clk;

  // outstanding fills
  logic [9:0]  pending_label [PENDING_DEPTH];
  logic        pending_entry_clk [PENDING_DEPTH];
  logic [4:0]  pending_read;
  logic [4:0]  pending_write;
  logic [5:0]  pending_count;
  logic [5:0]  pending_count_next;
  logic        pending_push;
  logic        pending_pop;
  logic        pending_pointer_clk;
  logic        fill_sent;
  logic [5:0]  sent_count;
  logic        sent_clk;

  // fill path
  logic         fill_input_valid;
  logic [127:0] fill_input_data;
  logic         fill_input_clk;
  logic         fill_drop;
  logic         fill_move;
  logic         fill_push;
  logic         fill_pop;
  logic [1:0]   fill_count;
  logic [1:0]   fill_count_next;
  logic         fill_read;
  logic         fill_write;
  logic [137:0] fill_buffer [2];
  logic         fill_buffer_clk [2];
  logic         fill_pointer_clk;
  logic [2:0]   fill_held_next;

  // request buffer and output register
  // ctx_req_ready reaches only the output register's gate, its valid flop and the buffer control. the buffer is
  // passed by when it is empty and the output register is free.
  assign request_push = data_req_valid && port_req_ready;
  assign request_free = !ctx_req_valid || ctx_req_ready;
  assign request_load = request_free && (request_count != 2'd0 || request_push);
  assign request_pop = request_free && request_count != 2'd0;
  assign request_store = request_push && !(request_free && request_count == 2'd0);
  assign request_count_next = request_count + {1'b0, request_store} - {1'b0, request_pop};

  for (genvar i = 0; i < 2; i++) begin : g_request
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((request_store && request_write == 1'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (request_buffer_clk[i])
    );

    logic [25:0] stored;

    always_ff @(posedge request_buffer_clk[i]) begin
      stored <= {data_req_op, data_req_qpn};
    end

    assign request_buffer[i] = stored;
  end

  txs_clock_gate u_request_pointer_gate (
    .clk         (clk),
    .enable      (request_store || request_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (request_pointer_clk)
  );

  always_ff @(posedge request_pointer_clk) begin
    if (reset) begin
      request_count <= 2'd0;
      request_read <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_count <= request_count_next;
      request_read <= request_read ^ request_pop;
      request_write <= request_write ^ request_store;
    end
  end

  txs_clock_gate u_request_out_gate (
    .clk         (clk),
    .enable      (request_load || reset),
    .test_enable (scan_en),
    .gated_clk   (request_out_clk)
  );

  always_ff @(posedge request_out_clk) begin
    if (request_count != 2'd0) begin
      {request_op, request_qpn} <= request_buffer[request_read];
    end else begin
      {request_op, request_qpn} <= {data_req_op, data_req_qpn};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_req_valid <= 1'b0;
    end else begin
      ctx_req_valid <= (ctx_req_valid && !ctx_req_ready) || request_count != 2'd0 || request_push;
    end
  end

  assign ctx_req_data = {request_op, 14'd0, request_qpn};

  // outstanding fills
  // each fill request leaves its set and way here when the context data unit hands it over, so the label is ready
  // before the request is on the port. a beat is only taken as a fill once its request has left the port.
  assign pending_push = request_push && data_req_op == OP_FILL;
  assign pending_pop = fill_move && !fill_drop;
  assign pending_count_next = pending_count + {5'd0, pending_push} - {5'd0, pending_pop};

  // the write place is free while port_req_ready is high, so it loads on that ready alone
  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_pending
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((port_req_ready && pending_write == 5'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (pending_entry_clk[i])
    );

    logic [9:0] stored;

    always_ff @(posedge pending_entry_clk[i]) begin
      stored <= {data_req_set, data_req_way};
    end

    assign pending_label[i] = stored;
  end

  txs_clock_gate u_pending_pointer_gate (
    .clk         (clk),
    .enable      (pending_push || pending_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (pending_pointer_clk)
  );

  always_ff @(posedge pending_pointer_clk) begin
    if (reset) begin
      pending_count <= 6'd0;
      pending_read <= 5'd0;
      pending_write <= 5'd0;
    end else begin
      pending_count <= pending_count_next;
      pending_read <= pending_read + {4'd0, pending_pop};
      pending_write <= pending_write + {4'd0, pending_push};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_sent <= 1'b0;
    end else begin
      fill_sent <= ctx_req_valid && ctx_req_ready && request_op == OP_FILL;
    end
  end

  txs_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (fill_sent || pending_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (reset) begin
      sent_count <= 6'd0;
    end else begin
      sent_count <= sent_count + {5'd0, fill_sent} - {5'd0, pending_pop};
    end
  end

  // request ready
  always_ff @(posedge clk) begin
    if (reset) begin
      port_req_ready <= 1'b0;
    end else begin
      port_req_ready <= (request_count_next <= 2'd1) && (pending_count_next < 6'(PENDING_DEPTH));
    end
  end

  // fill input register
  // the data register loads whenever ctx_fill_ready is high, so ctx_fill_data goes straight into a flop.
  assign fill_drop = sent_count == 6'd0;
  assign fill_move = fill_input_valid && (fill_drop || fill_count != 2'd2 || fill_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_input_valid <= 1'b0;
    end else begin
      fill_input_valid <= (ctx_fill_valid && ctx_fill_ready) || (fill_input_valid && !fill_move);
    end
  end

  txs_clock_gate u_fill_input_gate (
    .clk         (clk),
    .enable      (ctx_fill_ready || reset),
    .test_enable (scan_en),
    .gated_clk   (fill_input_clk)
  );

  always_ff @(posedge fill_input_clk) begin
    fill_input_data <= ctx_fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_count_fill_unexpected <= 1'b0;
    end else begin
      port_count_fill_unexpected <= fill_input_valid && fill_drop;
    end
  end

  // fill buffer
  assign fill_pop = port_fill_valid && data_fill_ready;
  assign fill_push = fill_move && !fill_drop;
  assign fill_count_next = fill_count + {1'b0, fill_push} - {1'b0, fill_pop};

  for (genvar i = 0; i < 2; i++) begin : g_fill
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fill_push && fill_write == 1'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (fill_buffer_clk[i])
    );

    logic [137:0] stored;

    always_ff @(posedge fill_buffer_clk[i]) begin
      stored <= {pending_label[pending_read], fill_input_data};
    end

    assign fill_buffer[i] = stored;
  end

  txs_clock_gate u_fill_pointer_gate (
    .clk         (clk),
    .enable      (fill_push || fill_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (fill_pointer_clk)
  );

  always_ff @(posedge fill_pointer_clk) begin
    if (reset) begin
      fill_count <= 2'd0;
      fill_read <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      fill_read <= fill_read ^ fill_pop;
      fill_write <= fill_write ^ fill_push;
    end
  end

  assign port_fill_valid = fill_count != 2'd0;
  assign {port_fill_set, port_fill_way, port_fill_data} = fill_buffer[fill_read];

  // fill ready
  // as on the release port, the ready flop counts a beat in for every cycle in which it was high, and the input
  // register with the buffer holds three beats.
  assign fill_held_next = {1'b0, fill_count} + {2'b0, fill_input_valid && !fill_drop} - {2'b0, fill_pop}
                        + {2'b0, ctx_fill_ready};

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ctx_fill_ready <= 1'b0;
    end else begin
      ctx_fill_ready <= !reset && !tags_clear_busy && (fill_held_next <= 3'd2);
    end
  end

  // writeback buffer and output register
  assign writeback_push = data_wb_data_valid && port_wb_ready;
  assign writeback_free = !ctx_wb_valid || ctx_wb_ready;
  assign writeback_load = writeback_free && (writeback_count != 2'd0 || writeback_push);
  assign writeback_pop = writeback_free && writeback_count != 2'd0;
  assign writeback_store = writeback_push && !(writeback_free && writeback_count == 2'd0);
  assign writeback_count_next = writeback_count + {1'b0, writeback_store} - {1'b0, writeback_pop};

  for (genvar i = 0; i < 2; i++) begin : g_writeback
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((writeback_store && writeback_write == 1'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (writeback_buffer_clk[i])
    );

    logic [127:0] stored;

    always_ff @(posedge writeback_buffer_clk[i]) begin
      stored <= data_wb_data;
    end

    assign writeback_buffer[i] = stored;
  end

  txs_clock_gate u_writeback_pointer_gate (
    .clk         (clk),
    .enable      (writeback_store || writeback_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (writeback_pointer_clk)
  );

  always_ff @(posedge writeback_pointer_clk) begin
    if (reset) begin
      writeback_count <= 2'd0;
      writeback_read <= 1'b0;
      writeback_write <= 1'b0;
    end else begin
      writeback_count <= writeback_count_next;
      writeback_read <= writeback_read ^ writeback_pop;
      writeback_write <= writeback_write ^ writeback_store;
    end
  end

  txs_clock_gate u_writeback_out_gate (
    .clk         (clk),
    .enable      (writeback_load || reset),
    .test_enable (scan_en),
    .gated_clk   (writeback_out_clk)
  );

  always_ff @(posedge writeback_out_clk) begin
    if (writeback_count != 2'd0) begin
      ctx_wb_data <= writeback_buffer[writeback_read];
    end else begin
      ctx_wb_data <= data_wb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_wb_valid <= 1'b0;
    end else begin
      ctx_wb_valid <= (ctx_wb_valid && !ctx_wb_ready) || writeback_count != 2'd0 || writeback_push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_wb_ready <= 1'b0;
    end else begin
      port_wb_ready <= (writeback_count_next <= 2'd1);
    end
  end

  // with the buffer empty now, port_wb_ready is high in the next cycle too
  assign port_wb_empty = writeback_count == 2'd0;

  // idle
  assign port_idle = !ctx_req_valid
                  && request_count == 2'd0
                  && !ctx_wb_valid
                  && writeback_count == 2'd0
                  && pending_count == 6'd0
                  && !fill_input_valid
                  && fill_count == 2'd0
                  && !port_count_fill_unexpected;

endmodule
