module txs_ctx_data (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tags_alloc_valid,
  input  logic [7:0]   tags_alloc_set,
  input  logic [1:0]   tags_alloc_way,
  input  logic         tags_alloc_victim_dirty,
  input  logic [23:0]  tags_alloc_victim_qpn,
  input  logic         tags_alloc_fill,
  input  logic [23:0]  tags_alloc_qpn,
  output logic         data_alloc_ready,

  output logic         data_fill_done_valid,
  output logic [7:0]   data_fill_done_set,
  output logic [1:0]   data_fill_done_way,

  input  logic         issue_read_open,
  input  logic         issue_ctx_read,
  input  logic [7:0]   issue_ctx_set,
  input  logic [1:0]   issue_ctx_way,
  input  logic [23:0]  issue_ctx_qpn,
  output logic [127:0] data_ctx_state,
  input  logic         issue_wb_valid,
  input  logic [7:0]   issue_wb_set,
  input  logic [1:0]   issue_wb_way,
  input  logic [23:0]  issue_wb_qpn,
  input  logic [127:0] issue_wb_state,
  output logic         data_wb_ready,

  output logic         data_req_valid,
  output logic [1:0]   data_req_op,
  output logic [23:0]  data_req_qpn,
  output logic [7:0]   data_req_set,
  output logic [1:0]   data_req_way,
  input  logic         port_req_ready,
  output logic         data_wb_data_valid,
  output logic [127:0] data_wb_data,
  input  logic         port_wb_ready,
  input  logic         port_wb_empty,
  input  logic         port_fill_valid,
  input  logic [7:0]   port_fill_set,
  input  logic [1:0]   port_fill_way,
  input  logic [127:0] port_fill_data,
  output logic         data_fill_ready,

  output logic         data_idle,
  output logic         data_count_writeback
);

  localparam logic [1:0] REQUEST_FILL = 2'd1;
  localparam logic [1:0] REQUEST_WRITEBACK = 2'd2;

  // write-back table
  logic [7:0]   entry_valid;
  logic [7:0]   entry_set [8];
  logic [1:0]   entry_way [8];
  logic [127:0] entry_state [8];
  logic [7:0]   entry_valid_next;
  logic [7:0]   entry_load;
  logic [7:0]   entry_written;
  logic [7:0]   entry_removed;
  logic [7:0]   merge_match;
  logic [7:0]   free_first;
  logic [7:0]   read_match;
  logic [7:0]   victim_match;

  // write-back candidate
  logic [7:0]   candidate;
  logic [7:0]   candidate_next;
  logic [7:0]   other_valid;
  logic [7:0]   other_above;
  logic         candidate_victim;
  logic         candidate_any;
  logic [7:0]   candidate_set;
  logic [1:0]   candidate_way;
  logic [127:0] candidate_state;

  // hot-state macros
  logic [3:0]   issue_want;
  logic [3:0]   fill_want;
  logic [3:0]   evict_want;
  logic [3:0]   writeback_want;
  logic [127:0] hot_read_data [4];
  logic         fill_go;
  logic         evict_go;
  logic         writeback_go;

  // issue reads
  logic         read_pending;
  logic [7:0]   read_set;
  logic [1:0]   read_way;
  logic [127:0] table_state;
  logic         read_clk;
  logic         state_clk;

  // fill buffer
  logic [7:0]   fill_set [2];
  logic [1:0]   fill_way [2];
  logic [127:0] fill_data [2];
  logic [1:0]   fill_count;
  logic         fill_read;
  logic         fill_write;
  logic         fill_accept;
  logic [1:0]   fill_count_next;
  logic         fill_any;
  logic         done_clk;

  // allocation commands
  logic [7:0]   command_set [2];
  logic [1:0]   command_way [2];
  logic         command_dirty [2];
  logic [23:0]  command_victim_qpn [2];
  logic         command_fill [2];
  logic [23:0]  command_qpn [2];
  logic [1:0]   command_count;
  logic         command_read;
  logic         command_write;
  logic         command_accept;
  logic         command_valid;
  logic         command_pop;
  logic [1:0]   command_count_next;
  logic [7:0]   head_set;
  logic [1:0]   head_way;
  logic [1:0]   read_done;
  logic [1:0]   read_done_next;
  logic         victim_index;
  logic         victim_valid;
  logic [7:0]   victim_set;
  logic [1:0]   victim_way;
  logic         read_taken;
  logic         writeback_request_done;
  logic         fill_request_done;
  logic         need_data;
  logic         need_writeback_request;
  logic         need_fill_request;
  logic         fill_request_allowed;
  logic         request_transfer;
  logic         writeback_request_done_next;
  logic         fill_request_done_next;

  // writeback data
  logic         data_free;
  logic         victim_in_table;
  logic         evict_request;
  logic         evict_pending;
  logic [1:0]   evict_way;
  logic         table_take;
  logic         data_load;
  logic         data_clk;

  function automatic logic [7:0] first_set(input logic [7:0] bits);
    logic [7:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i - 1] || bits[i - 1];
    end
    return bits & ~lower;
  endfunction

  // table matches
  for (genvar e = 0; e < 8; e++) begin : g_match
    assign merge_match[e] = entry_valid[e] && entry_set[e] == issue_wb_set && entry_way[e] == issue_wb_way;
    assign read_match[e] = entry_valid[e] && entry_set[e] == read_set && entry_way[e] == read_way;
    assign victim_match[e] = entry_valid[e] && entry_set[e] == victim_set && entry_way[e] == victim_way;
    assign entry_removed[e] = fill_go && entry_valid[e] && entry_set[e] == fill_set[fill_read]
                           && entry_way[e] == fill_way[fill_read];
  end

  // A batch's final state merges into the entry that already holds its line, so a line has one entry at most.
  assign free_first = first_set(~entry_valid);
  assign entry_load = {8{issue_wb_valid}} & (|merge_match ? merge_match : free_first);
  assign entry_written = {8{writeback_go}} & candidate;

  // table entries
  // An entry is freed at the edge that writes it to the macro. A read that the write could have missed was made
  // at an earlier edge, and its table check in the following cycle still finds the entry.
  assign entry_valid_next = entry_load | (entry_valid & ~entry_removed & ~entry_written);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 8'd0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [127:0] state;

    // opened for the merge entry and for the first free one, before the choice between them; a free entry that
    // loads without being chosen stays invalid
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((issue_wb_valid && (merge_match[e] || free_first[e])) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set <= issue_wb_set;
      way <= issue_wb_way;
      state <= issue_wb_state;
    end

    assign entry_set[e] = set;
    assign entry_way[e] = way;
    assign entry_state[e] = state;
  end

  // write-back candidate
  // The candidate is chosen one cycle ahead from registered state only, so the port arbitration stays out of the
  // choice. The next candidate is another valid entry when there is one, which skips an entry that is written at
  // this edge. The entries are taken in turn, because two entries of one busy macro would otherwise hold the
  // choice while the others wait. The victim of the allocation at the head is chosen first when the table holds
  // it, and its state is taken in the next cycle.
  assign victim_in_table = need_data && data_free && !table_take && |victim_match;
  assign other_valid = entry_valid & ~candidate;
  assign other_above = other_valid & ~(candidate | (candidate - 8'd1));

  always_comb begin
    if (victim_in_table) begin
      candidate_next = first_set(victim_match);
    end else if (|other_above) begin
      candidate_next = first_set(other_above);
    end else if (|other_valid) begin
      candidate_next = first_set(other_valid);
    end else begin
      candidate_next = candidate;
    end
  end

  // The ready counts entries freed at this edge only from the next cycle on, to keep the port arbitration off
  // its path.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 8'd0;
      candidate_victim <= 1'b0;
      data_wb_ready <= 1'b0;
    end else begin
      candidate <= candidate_next;
      candidate_victim <= victim_in_table;
      data_wb_ready <= $countones(~(entry_valid | entry_load)) >= 3;
    end
  end

  always_comb begin
    candidate_set = 8'd0;
    candidate_way = 2'd0;
    candidate_state = 128'd0;
    for (int e = 0; e < 8; e++) begin
      candidate_set = candidate_set | ({8{candidate[e]}} & entry_set[e]);
      candidate_way = candidate_way | ({2{candidate[e]}} & entry_way[e]);
      candidate_state = candidate_state | ({128{candidate[e]}} & entry_state[e]);
    end
  end

  assign candidate_any = |(candidate & entry_valid);

  always_comb begin
    table_state = 128'd0;
    for (int e = 0; e < 8; e++) begin
      table_state = table_state | ({128{read_match[e]}} & entry_state[e]);
    end
  end

  // port arbitration per way
  // issue reads first, then fill writes, eviction reads and write-backs
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic         enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign issue_want[w] = issue_ctx_read && issue_ctx_way == w;
    assign fill_want[w] = fill_any && fill_way[fill_read] == w;
    assign evict_want[w] = evict_request && victim_way == w;
    assign writeback_want[w] = candidate_any && candidate_way == w;

    assign enable = issue_want[w] || fill_want[w] || evict_want[w] || writeback_want[w];
    assign write_enable = !issue_want[w] && (fill_want[w] || (!evict_want[w] && writeback_want[w]));
    assign address = issue_want[w] ? issue_ctx_set
                   : fill_want[w] ? fill_set[fill_read]
                   : evict_want[w] ? victim_set
                   : candidate_set;
    assign write_data = fill_want[w] ? fill_data[fill_read] : candidate_state;

    txs_sram_1rw_256x128 u_hot (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (hot_read_data[w])
    );
  end

  assign fill_go = |(fill_want & ~issue_want);
  assign evict_go = |(evict_want & ~issue_want & ~fill_want);
  assign writeback_go = |(writeback_want & ~issue_want & ~fill_want & ~evict_want);

  // issue read data
  // The table is checked in the cycle after the read, which is no earlier than any table write-back that the
  // read could have missed. A final state that arrives in that cycle is not taken, because the issue unit uses
  // its own running state for a batch that directly follows one of the same line.
  txs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_read_open || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set <= issue_ctx_set;
    read_way <= issue_ctx_way;
  end

  txs_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (read_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    data_ctx_state <= |read_match ? table_state : hot_read_data[read_way];
  end

  // fill buffer
  assign fill_any = fill_count != 2'd0;
  assign fill_accept = port_fill_valid && data_fill_ready;
  assign fill_write = fill_read ^ fill_count[0];
  assign fill_count_next = fill_count + {1'b0, fill_accept} - {1'b0, fill_go};

  for (genvar i = 0; i < 2; i++) begin : g_fill
    logic         fill_clk;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [127:0] data;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fill_accept && fill_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      set <= port_fill_set;
      way <= port_fill_way;
      data <= port_fill_data;
    end

    assign fill_set[i] = set;
    assign fill_way[i] = way;
    assign fill_data[i] = data;
  end

  txs_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (fill_any || reset),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    data_fill_done_set <= fill_set[fill_read];
    data_fill_done_way <= fill_way[fill_read];
  end

  // allocation command queue
  assign command_valid = command_count != 2'd0;
  assign command_accept = tags_alloc_valid && data_alloc_ready;
  assign command_write = command_read ^ command_count[0];
  assign command_count_next = command_count + {1'b0, command_accept} - {1'b0, command_pop};

  for (genvar i = 0; i < 2; i++) begin : g_command
    logic        command_clk;
    logic [7:0]  set;
    logic [1:0]  way;
    logic        dirty;
    logic [23:0] victim_qpn;
    logic        fill;
    logic [23:0] qpn;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((command_accept && command_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      set <= tags_alloc_set;
      way <= tags_alloc_way;
      dirty <= tags_alloc_victim_dirty;
      victim_qpn <= tags_alloc_victim_qpn;
      fill <= tags_alloc_fill;
      qpn <= tags_alloc_qpn;
    end

    assign command_set[i] = set;
    assign command_way[i] = way;
    assign command_dirty[i] = dirty;
    assign command_victim_qpn[i] = victim_qpn;
    assign command_fill[i] = fill;
    assign command_qpn[i] = qpn;
  end

  // victim reads
  // Victims are read in command order, and the victim of the second command may be read while the head still
  // makes its requests, so that a read held off by the macro's other users does not hold up the request port. The
  // two commands' lines differ, because a line that is filling is never chosen as a victim.
  assign victim_valid = victim_index == command_read ? command_valid : command_count == 2'd2;
  assign victim_set = command_set[victim_index];
  assign victim_way = command_way[victim_index];
  assign need_data = victim_valid && !read_done[victim_index];
  assign read_taken = evict_go || table_take;

  for (genvar i = 0; i < 2; i++) begin : g_read_done
    assign read_done_next[i] = command_accept && command_write == i ? !tags_alloc_victim_dirty
                             : read_done[i] || (read_taken && victim_index == i);
  end

  // command at the head
  // The writeback request goes before the fill request. The fill request waits until the victim's state has been
  // read, because a fill may return and overwrite the line within a few cycles of its request.
  assign head_set = command_set[command_read];
  assign head_way = command_way[command_read];
  assign need_writeback_request = command_valid && command_dirty[command_read] && !writeback_request_done;
  assign need_fill_request = command_valid && command_fill[command_read] && !fill_request_done;
  assign fill_request_allowed = read_done[command_read];

  assign data_req_valid = need_writeback_request || (need_fill_request && fill_request_allowed);
  assign data_req_op = need_writeback_request ? REQUEST_WRITEBACK : REQUEST_FILL;
  assign data_req_qpn = need_writeback_request ? command_victim_qpn[command_read] : command_qpn[command_read];
  assign data_req_set = head_set;
  assign data_req_way = head_way;
  assign request_transfer = data_req_valid && port_req_ready;
  assign data_count_writeback = request_transfer && need_writeback_request;

  // A read may start when the register will be free at the edge that its data reaches the register. That is the
  // edge at which the port takes the register's data, or, with a read's data arriving now, the next one, which the
  // port is sure to take while its buffer is empty.
  assign data_free = evict_pending ? port_wb_empty : !data_wb_data_valid || port_wb_ready;
  assign evict_request = need_data && data_free && !(|victim_match) && !candidate_victim;
  assign table_take = need_data && candidate_victim && candidate_any;

  assign writeback_request_done_next = writeback_request_done || (request_transfer && need_writeback_request);
  assign fill_request_done_next = fill_request_done || (request_transfer && !need_writeback_request);
  assign command_pop = command_valid
                    && read_done_next[command_read]
                    && (writeback_request_done_next || !command_dirty[command_read])
                    && (fill_request_done_next || !command_fill[command_read]);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_count <= 2'd0;
      command_read <= 1'b0;
      read_done <= 2'b00;
      victim_index <= 1'b0;
      writeback_request_done <= 1'b0;
      fill_request_done <= 1'b0;
      data_alloc_ready <= 1'b0;
      fill_count <= 2'd0;
      fill_read <= 1'b0;
      data_fill_ready <= 1'b0;
      data_fill_done_valid <= 1'b0;
      read_pending <= 1'b0;
      evict_pending <= 1'b0;
      data_wb_data_valid <= 1'b0;
    end else begin
      command_count <= command_count_next;
      command_read <= command_read ^ command_pop;
      read_done <= read_done_next;
      victim_index <= victim_index ^ (victim_index == command_read && command_valid && read_done_next[victim_index]);
      writeback_request_done <= writeback_request_done_next && !command_pop;
      fill_request_done <= fill_request_done_next && !command_pop;
      data_alloc_ready <= command_count_next != 2'd2;
      fill_count <= fill_count_next;
      fill_read <= fill_read ^ fill_go;
      data_fill_ready <= fill_count_next != 2'd2;
      data_fill_done_valid <= fill_go;
      read_pending <= issue_ctx_read;
      evict_pending <= evict_go;
      if (data_load) begin
        data_wb_data_valid <= 1'b1;
      end else if (port_wb_ready) begin
        data_wb_data_valid <= 1'b0;
      end
    end
  end

  // writeback data register
  always_ff @(posedge clk) begin
    evict_way <= victim_way;
  end

  assign data_load = evict_pending || table_take;

  txs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_wb_data <= evict_pending ? hot_read_data[evict_way] : candidate_state;
  end

  assign data_idle = !command_valid && !fill_any && !(|entry_valid) && !data_wb_data_valid && !evict_pending;

endmodule
