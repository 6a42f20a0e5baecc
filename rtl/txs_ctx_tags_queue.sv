module txs_ctx_tags_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear_busy,

  input  logic        pin_valid,
  input  logic [23:0] pin_qpn,
  input  logic [1:0]  pin_way,
  input  logic [1:0]  pin_batch,
  output logic        pin_ready,

  input  logic        release_valid,
  input  logic [23:0] release_qpn,
  input  logic [1:0]  release_way,
  input  logic [5:0]  release_count,
  output logic        release_ready,

  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_qpn,
  output logic [1:0]  head_way,
  output logic        head_pin,
  output logic [1:0]  head_batch,
  output logic [1:0]  head_release_number,
  output logic [5:0]  head_count_first,
  output logic [6:0]  head_count_total,
  output logic        head_second_nonzero,
  output logic        empty_next
);

  // an entry holds at most one pin, taken first, and then up to two releases of the same line. the release counts
  // are kept as the first count and the sum, which is enough to count over-count releases exactly.
  logic [23:0] entry_qpn [4];
  logic [1:0]  entry_way [4];
  logic        entry_pin [4];
  logic [1:0]  entry_batch [4];
  logic [1:0]  entry_release_number [4];
  logic [5:0]  entry_count_first [4];
  logic [6:0]  entry_count_total [4];
  logic        entry_second_nonzero [4];
  logic        entry_clk [4];

  logic [1:0]  head;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  tail;
  logic [1:0]  slot_first;
  logic [1:0]  slot_second;
  logic [1:0]  release_slot;
  logic        pointer_clk;

  logic        pin_push;
  logic        release_push;
  logic        release_with_pin;
  logic        tail_open;
  logic        tail_match;
  logic        release_merge;
  logic        release_new;

  // placement of new operations
  assign tail = head + count[1:0] - 2'd1;
  assign slot_first = head + count[1:0];
  assign slot_second = slot_first + 2'd1;

  assign pin_push = pin_valid && pin_ready;
  assign release_push = release_valid && release_ready;
  assign release_with_pin = pin_push && release_push && pin_qpn == release_qpn && pin_way == release_way;

  // a release joins the newest entry only while that entry is not leaving, so no release overtakes an operation of
  // its own line.
  assign tail_open = count > 3'd1 || (count == 3'd1 && !pop);
  assign tail_match = entry_qpn[tail] == release_qpn
                   && entry_way[tail] == release_way
                   && entry_release_number[tail] != 2'd2;
  assign release_merge = release_push && !release_with_pin && tail_open && tail_match;
  assign release_new = release_push && !release_with_pin && !release_merge;
  assign release_slot = pin_push ? slot_second : slot_first;

  assign count_next = count - {2'd0, pop} + {2'd0, pin_push} + {2'd0, release_new};

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        load_pin;
    logic        load_release;
    logic        merge;
    logic [23:0] qpn;
    logic [1:0]  way;
    logic        pin;
    logic [1:0]  batch;
    logic [1:0]  release_number;
    logic [5:0]  count_first;
    logic [6:0]  count_total;
    logic        second_nonzero;

    assign load_pin = pin_push && slot_first == 2'(i);
    assign load_release = release_new && release_slot == 2'(i);
    assign merge = release_merge && tail == 2'(i);

    // The gate opens for the first free place while a pin can arrive, and for every place that a release could
    // take, before the pin and tail compares decide. The registers hold unless one of the three loads is taken.
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pin_ready && slot_first == 2'(i))
                    || (release_push && (slot_first == 2'(i) || slot_second == 2'(i) || tail == 2'(i)))
                    || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (load_pin) begin
        qpn <= pin_qpn;
        way <= pin_way;
        pin <= 1'b1;
        batch <= pin_batch;
        release_number <= {1'b0, release_with_pin};
        count_first <= release_with_pin ? release_count : 6'd0;
        count_total <= release_with_pin ? {1'b0, release_count} : 7'd0;
        second_nonzero <= 1'b0;
      end else if (load_release) begin
        qpn <= release_qpn;
        way <= release_way;
        pin <= 1'b0;
        release_number <= 2'd1;
        count_first <= release_count;
        count_total <= {1'b0, release_count};
        second_nonzero <= 1'b0;
      end else if (merge && release_number == 2'd0) begin
        release_number <= 2'd1;
        count_first <= release_count;
        count_total <= {1'b0, release_count};
      end else if (merge) begin
        release_number <= 2'd2;
        count_total <= count_total + {1'b0, release_count};
        second_nonzero <= release_count != 6'd0;
      end
    end

    assign entry_qpn[i] = qpn;
    assign entry_way[i] = way;
    assign entry_pin[i] = pin;
    assign entry_batch[i] = batch;
    assign entry_release_number[i] = release_number;
    assign entry_count_first[i] = count_first;
    assign entry_count_total[i] = count_total;
    assign entry_second_nonzero[i] = second_nonzero;
  end

  // pointers
  txs_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (head_valid || pin_ready || release_push || reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count_next;
    end
  end

  // readies
  // a pin and a release can both arrive in one cycle, so the release needs two free entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_ready <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      pin_ready <= !clear_busy && count_next <= 3'd3;
      release_ready <= !clear_busy && count_next <= 3'd2;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_qpn = entry_qpn[head];
  assign head_way = entry_way[head];
  assign head_pin = entry_pin[head];
  assign head_batch = entry_batch[head];
  assign head_release_number = entry_release_number[head];
  assign head_count_first = entry_count_first[head];
  assign head_count_total = entry_count_total[head];
  assign head_second_nonzero = entry_second_nonzero[head];
  assign empty_next = count_next == 3'd0;

endmodule
