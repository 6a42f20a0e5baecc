module txs_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ingress_desc_valid,
  input  logic [127:0] ingress_desc_data,
  output logic         window_desc_ready,

  output logic         window_insert_valid,
  output logic [23:0]  window_insert_qpn,
  output logic [7:0]   window_insert_opcode,
  output logic [31:0]  window_insert_length,
  output logic [7:0]   window_insert_slot,
  input  logic         scan_insert_ready,

  input  logic         issue_read_open,
  input  logic         issue_handle_read,
  input  logic [7:0]   issue_handle_slot,
  output logic [63:0]  window_handle_data,

  output logic         window_idle
);

  logic         allocate;
  logic         direct;

  logic [255:0] free_map;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [3:0]   first_group;
  logic         any_free;
  logic [7:0]   first_free;
  logic         spare_valid;
  logic [7:0]   spare_slot;
  logic         spare_load;
  logic         spare_clk;

  logic [7:0]   slot_queue [256];
  logic [8:0]   queue_write;
  logic [8:0]   queue_read;
  logic         queue_empty;
  logic         queue_push;
  logic [7:0]   queue_head;
  logic [8:0]   queue_second;
  logic         queue_single;
  logic         queue_head_load;
  logic         head_clk;

  logic         refill_start;
  logic         refill_pending;
  logic [7:0]   refill_pending_slot;
  logic         refill_pending_clk;
  logic [63:0]  refill_word [2];
  logic [7:0]   refill_slot [2];
  logic [1:0]   refill_count;
  logic         refill_read;
  logic         refill_write;
  logic         refill_valid;
  logic         refill_pop;
  logic [1:0]   refill_count_next;
  logic [63:0]  head_read_data [2];
  logic [63:0]  handle_read_data [2];

  logic         handle_pending;
  logic [7:0]   handle_slot;
  logic         slot_clk;
  logic         handle_clk;

  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    return {!bits[0] && !bits[1], !bits[0] && (bits[1] || !bits[2])};
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad;
    logic [1:0] inner [4];
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[q * 4 +: 4];
      inner[q] = first_of_4(bits[q * 4 +: 4]);
    end
    quad = first_of_4(quad_any);
    return {quad, inner[quad]};
  endfunction

  assign allocate = ingress_desc_valid && window_desc_ready;

  // free-slot list
  // The spare register holds the next slot to allocate, so an arriving descriptor never waits for the search.
  for (genvar g = 0; g < 16; g++) begin : g_free_group
    assign group_any[g] = |free_map[g * 16 +: 16];
    assign group_first[g] = first_of_16(free_map[g * 16 +: 16]);
  end

  assign any_free = |group_any;
  assign first_group = first_of_16(group_any);
  assign first_free = {first_group, group_first[first_group]};
  assign spare_load = allocate || !spare_valid;

  for (genvar g = 0; g < 16; g++) begin : g_free_map
    logic        take;
    logic        give;
    logic        map_clk;
    logic [15:0] map;
    logic [15:0] taken;
    logic [15:0] given;

    assign take = spare_load && any_free && first_group == g;
    assign give = handle_pending && handle_slot[7:4] == g;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((spare_load && group_any[g]) || give || reset),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign taken[i] = take && group_first[g] == i;
      assign given[i] = give && handle_slot[3:0] == i;
    end

    always_ff @(posedge map_clk) begin
      if (reset) begin
        map <= {16{1'b1}};
      end else begin
        map <= (map & ~taken) | given;
      end
    end

    assign free_map[g * 16 +: 16] = map;
  end

  txs_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= any_free;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_slot <= first_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_desc_ready <= 1'b0;
    end else begin
      window_desc_ready <= (spare_valid && !allocate) || any_free;
    end
  end

  // arrival-order queue of slots not yet in the scan set
  // It has a place for every slot, so it never fills before the free list runs out.
  assign direct = allocate && queue_empty && refill_count == 2'd0 && !refill_pending && scan_insert_ready;
  assign queue_push = allocate && !direct;

  // The write place loads on every allocation, direct or not. It is free then, because a free slot exists and
  // the queue holds only allocated slots.
  for (genvar i = 0; i < 256; i++) begin : g_queue
    logic       queue_clk;
    logic [7:0] slot;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && queue_write[7:0] == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      slot <= spare_slot;
    end

    assign slot_queue[i] = slot;
  end

  // The empty flag is registered to keep the pointer compare off the insert path.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 9'd0;
      queue_read <= 9'd0;
      queue_empty <= 1'b1;
    end else begin
      queue_write <= queue_write + {8'd0, queue_push};
      queue_read <= queue_read + {8'd0, refill_start};
      queue_empty <= queue_write + {8'd0, queue_push} == queue_read + {8'd0, refill_start};
    end
  end

  // queue head
  // The oldest slot is held in its own register, so the refill read address does not pass the queue's read mux.
  // A slot pushed into an empty queue, or behind the last one while it leaves, goes straight into it.
  assign queue_second = queue_read + 9'd1;
  assign queue_single = queue_write == queue_second;
  assign queue_head_load = refill_start || (queue_push && queue_empty);

  txs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (queue_head_load || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    queue_head <= queue_empty || queue_single ? spare_slot : slot_queue[queue_second[7:0]];
  end

  // scan-set refill
  // A read is started only when the two-entry refill buffer can take its data even if the scan set takes
  // nothing in the meantime.
  assign refill_valid = refill_count != 2'd0;
  assign refill_pop = refill_valid && scan_insert_ready;
  assign refill_count_next = refill_count + {1'b0, refill_pending} - {1'b0, refill_pop};
  assign refill_start = !queue_empty && refill_count_next != 2'd2;
  assign refill_write = refill_read ^ refill_count[0];

  txs_clock_gate u_refill_pending_gate (
    .clk         (clk),
    .enable      (refill_start || reset),
    .test_enable (scan_en),
    .gated_clk   (refill_pending_clk)
  );

  always_ff @(posedge refill_pending_clk) begin
    refill_pending_slot <= queue_head;
  end

  for (genvar i = 0; i < 2; i++) begin : g_refill
    logic        refill_clk;
    logic [63:0] word;
    logic [7:0]  slot;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((refill_pending && refill_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (refill_clk)
    );

    always_ff @(posedge refill_clk) begin
      word <= head_read_data[refill_pending_slot[7]];
      slot <= refill_pending_slot;
    end

    assign refill_word[i] = word;
    assign refill_slot[i] = slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pending <= 1'b0;
      refill_count <= 2'd0;
      refill_read <= 1'b0;
    end else begin
      refill_pending <= refill_start;
      refill_count <= refill_count_next;
      refill_read <= refill_read ^ refill_pop;
    end
  end

  // insert into the scan set
  assign window_insert_valid = refill_valid || direct;
  assign window_insert_qpn = refill_valid ? refill_word[refill_read][23:0] : ingress_desc_data[23:0];
  assign window_insert_opcode = refill_valid ? refill_word[refill_read][31:24] : ingress_desc_data[31:24];
  assign window_insert_length = refill_valid ? refill_word[refill_read][63:32] : ingress_desc_data[63:32];
  assign window_insert_slot = refill_valid ? refill_slot[refill_read] : spare_slot;

  // window macros
  // The head macro is written only for a descriptor that waits in the queue, because a direct insert never reads
  // it back.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    txs_sram_2p_128x64 u_head (
      .clk           (clk),
      .read_enable   (refill_start && queue_head[7] == b),
      .read_address  (queue_head[6:0]),
      .read_data     (head_read_data[b]),
      .write_enable  (queue_push && spare_slot[7] == b),
      .write_address (spare_slot[6:0]),
      .write_data    (ingress_desc_data[63:0]),
      .write_mask    ({64{1'b1}})
    );

    txs_sram_2p_128x64 u_handle (
      .clk           (clk),
      .read_enable   (issue_handle_read && issue_handle_slot[7] == b),
      .read_address  (issue_handle_slot[6:0]),
      .read_data     (handle_read_data[b]),
      .write_enable  (allocate && spare_slot[7] == b),
      .write_address (spare_slot[6:0]),
      .write_data    (ingress_desc_data[127:64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // handle read register
  // The slot of a handle read returns to the free list one edge after the read, to keep the member read of the
  // scan set off the free-list update.
  always_ff @(posedge clk) begin
    if (reset) begin
      handle_pending <= 1'b0;
    end else begin
      handle_pending <= issue_handle_read;
    end
  end

  // the slot is read only with handle_pending, so it may load whenever a member read is possible
  txs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue_read_open || reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    handle_slot <= issue_handle_slot;
  end

  txs_clock_gate u_handle_gate (
    .clk         (clk),
    .enable      (handle_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    window_handle_data <= handle_read_data[handle_slot[7]];
  end

  assign window_idle = queue_empty && refill_count == 2'd0 && !refill_pending;

endmodule
