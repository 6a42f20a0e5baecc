module txs_release (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        scan_en,
  input  logic        tags_clear_busy,

  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [31:0] rel_data,

  output logic        release_op_valid,
  output logic [23:0] release_op_qpn,
  output logic [1:0]  release_op_way,
  output logic [5:0]  release_op_count,
  input  logic        tags_release_ready
);

  logic        input_valid;
  logic [31:0] input_data;
  logic        input_clk;

  logic [31:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic        buffer_clk [2];
  logic        buffer_pop;
  logic        buffer_push;
  logic [1:0]  buffer_count_next;
  logic        pointer_clk;
  logic [2:0]  held_next;
  logic        ready_next;

  // input register
  // the data register loads in every cycle in which rel_ready is high, so rel_data goes straight into a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (rel_valid && rel_ready) || (input_valid && !buffer_push);
    end
  end

  txs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rel_ready || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= rel_data;
  end

  // buffer
  assign buffer_pop = release_op_valid && tags_release_ready;
  assign buffer_push = input_valid && (buffer_count != 2'd2 || buffer_pop);
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_push && buffer_write == 1'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge buffer_clk[i]) begin
      stored <= input_data;
    end

    assign buffer_data[i] = stored;
  end

  txs_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (buffer_push || buffer_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_read <= buffer_read ^ buffer_pop;
      buffer_write <= buffer_write ^ buffer_push;
    end
  end

  assign release_op_valid = buffer_count != 2'd0;
  assign release_op_count = buffer_data[buffer_read][31:26];
  assign release_op_way = buffer_data[buffer_read][25:24];
  assign release_op_qpn = buffer_data[buffer_read][23:0];

  // release ready
  // the ready flop cannot see rel_valid of its own cycle, so it counts a beat in for every cycle in which it was
  // high. input register and buffer together hold three beats, which keeps one release per cycle flowing.
  assign held_next = {1'b0, buffer_count} + {2'b0, input_valid} - {2'b0, buffer_pop} + {2'b0, rel_ready};
  assign ready_next = !reset && !tags_clear_busy && held_next <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      rel_ready <= 1'b0;
    end else begin
      rel_ready <= ready_next;
    end
  end

endmodule
