module txs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         reset_early,
  output logic         reset,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         ingress_desc_valid,
  output logic [127:0] ingress_desc_data,
  input  logic         window_desc_ready,

  output logic         ingress_resp_valid,
  output logic [255:0] ingress_resp_data,
  input  logic         issue_resp_ready,

  output logic         ingress_flush_valid,
  output logic [23:0]  ingress_flush_qpn,
  input  logic         tags_flush_done,
  input  logic [7:0]   tags_flush_status,

  output logic [3:0]   cfg_mtu_shift,
  output logic [7:0]   cfg_pin_limit,

  input  logic         tags_clear_busy,
  input  logic         window_idle,
  input  logic         scan_idle,
  input  logic         tags_idle,
  input  logic         data_idle,
  input  logic         issue_idle,
  input  logic         port_idle,

  input  logic         issue_count_issued,
  input  logic         tags_count_hit,
  input  logic         tags_count_miss,
  input  logic         tags_count_rel_unknown,
  input  logic         tags_count_rel_overcount,
  input  logic         data_count_writeback,
  input  logic         port_count_fill_unexpected
);

  localparam logic [1:0] CONFIG_WAIT    = 2'd0;
  localparam logic [1:0] CONFIG_FLUSH   = 2'd1;
  localparam logic [1:0] CONFIG_DRAIN   = 2'd2;
  localparam logic [1:0] CONFIG_RESPOND = 2'd3;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_NO_REG      = 8'h01;
  localparam logic [7:0] STATUS_RESERVED_OP = 8'h02;

  logic         accept;
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_config;
  logic         input_clk;

  logic [127:0] buffer_data [2];
  logic         buffer_config [2];
  logic [1:0]   buffer_count;
  logic         buffer_read;
  logic         buffer_write;
  logic         buffered;
  logic         push;
  logic         pop;
  logic [1:0]   buffer_count_next;
  logic         ready_next;
  logic         accept_config;
  logic         config_held;
  logic         config_held_next;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_config;
  logic         desc_move;
  logic         consume;

  logic [1:0]   config_state;
  logic [1:0]   settle;
  logic         all_idle;
  logic         quiet;
  logic         execute;
  logic         execute_open;
  logic         response_done;

  logic [7:0]   opcode;
  logic [15:0]  address;
  logic [31:0]  value;
  logic         op_write;
  logic         op_read;
  logic         op_flush;
  logic         address_mtu;
  logic         address_pin;
  logic         address_counter;
  logic         register_exists;
  logic [7:0]   pin_written;
  logic [31:0]  read_value;

  logic [7:0]   response_status;
  logic [31:0]  response_value;
  logic [7:0]   status_next;
  logic [31:0]  value_next;
  logic         response_clk;

  logic         write_mtu;
  logic         write_pin;
  logic         config_clk;

  logic [31:0]  counter [8];
  logic [7:0]   counter_event;
  logic [7:0]   counter_clear;

  // reset stages
  always_ff @(posedge clk) begin
    reset_early <= !rst_n;
    reset <= reset_early;
  end

  // input register
  assign accept = desc_valid && desc_ready;

  txs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // the configuration flag is decoded on the way in, to keep the opcode compare out of the valid and the gates
  always_ff @(posedge input_clk) begin
    input_data <= desc_data;
    input_config <= desc_data[31:28] == 4'hf;
  end

  always_ff @(posedge clk) begin
    input_valid <= accept && !reset;
  end

  // head of the ingress stream
  assign buffered = buffer_count != 2'd0;
  assign head_valid = buffered || input_valid;
  assign head_data = buffered ? buffer_data[buffer_read] : input_data;
  assign head_config = buffered ? buffer_config[buffer_read] : input_config;

  assign ingress_desc_valid = head_valid && !head_config && !reset;
  assign ingress_desc_data = head_data;
  assign desc_move = ingress_desc_valid && window_desc_ready;
  assign response_done = ingress_resp_valid && issue_resp_ready;
  assign consume = desc_move || response_done;

  // two-entry buffer behind the input register
  assign pop = buffered && consume;
  assign push = input_valid && (buffered || !consume);
  assign buffer_write = buffer_read ^ buffer_count[0];
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         buffer_clk;
    logic [127:0] data;

    logic         config_flag;

    // the write place is free whenever the input register holds a beat, so it loads without the push decision
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_valid && buffer_write == i) || reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= input_data;
      config_flag <= input_config;
    end

    assign buffer_data[i] = data;
    assign buffer_config[i] = config_flag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_read <= buffer_read ^ pop;
    end
  end

  // ingress ready
  // The ready flop takes the early reset stage so that it falls one edge before the rest of the block is reset.
  // It falls at the edge that takes a configuration packet and stays low until the packet's response leaves,
  // so no later beat is taken in before the packet has been executed.
  assign accept_config = accept && desc_data[31:28] == 4'hf;
  assign config_held_next = accept_config || (config_held && !response_done);
  assign ready_next = !reset
                   && !tags_clear_busy
                   && (buffer_count_next == 2'd0 || (buffer_count_next == 2'd1 && !accept))
                   && !config_held_next;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_held <= 1'b0;
    end else begin
      config_held <= config_held_next;
    end
  end

  // idle settling
  // Configuration waits until every unit has reported idle for four cycles in a row, which covers the registered
  // idle outputs and the descriptor that left the ingress last.
  assign all_idle = window_idle && scan_idle && tags_idle && data_idle && issue_idle && port_idle;
  assign quiet = all_idle && settle == 2'd3;

  always_ff @(posedge clk) begin
    if (reset || !all_idle || desc_move || tags_flush_done) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // packet decode
  assign opcode = head_data[31:24];
  assign address = head_data[79:64];
  assign value = head_data[63:32];
  assign op_write = opcode == 8'hf0;
  assign op_read = opcode == 8'hf1;
  assign op_flush = opcode == 8'hf2;
  assign address_mtu = address == 16'h0000;
  assign address_pin = address == 16'h0001;
  assign address_counter = address[15:3] == 13'h0002;
  assign register_exists = address_mtu || address_pin || address_counter;
  assign pin_written = value[7:0] == 8'd0 ? 8'd1 : value[7:0];

  always_comb begin
    read_value = 32'd0;
    if (address_mtu) begin
      read_value = {28'd0, cfg_mtu_shift};
    end
    if (address_pin) begin
      read_value = {24'd0, cfg_pin_limit};
    end
    if (address_counter) begin
      read_value = counter[address[2:0]];
    end
  end

  // configuration execution
  assign execute = config_state == CONFIG_WAIT && head_valid && head_config && quiet && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_state <= CONFIG_WAIT;
    end else begin
      case (config_state)
        CONFIG_WAIT: begin
          if (execute) begin
            config_state <= op_flush ? CONFIG_FLUSH : CONFIG_RESPOND;
          end
        end
        CONFIG_FLUSH: begin
          if (tags_flush_done) begin
            config_state <= CONFIG_DRAIN;
          end
        end
        CONFIG_DRAIN: begin
          if (quiet) begin
            config_state <= CONFIG_RESPOND;
          end
        end
        default: begin
          if (response_done) begin
            config_state <= CONFIG_WAIT;
          end
        end
      endcase
    end
  end

  assign ingress_flush_valid = config_state == CONFIG_FLUSH;
  assign ingress_flush_qpn = head_data[23:0];

  // response word
  always_comb begin
    status_next = STATUS_RESERVED_OP;
    value_next = 32'd0;
    if (config_state == CONFIG_FLUSH) begin
      status_next = tags_flush_status;
    end else if (op_read || op_write) begin
      status_next = register_exists ? STATUS_OK : STATUS_NO_REG;
      if (op_read) begin
        value_next = read_value;
      end else if (address_mtu) begin
        value_next = {28'd0, value[3:0]};
      end else if (address_pin) begin
        value_next = {24'd0, pin_written};
      end
    end
  end

  // The response, configuration and counter gates open in every settled cycle of the wait state rather than on
  // the decoded packet. The response word is read only in the respond state, and the registers behind the other
  // two keep their values unless written or counted.
  assign execute_open = config_state == CONFIG_WAIT && settle == 2'd3;

  txs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (execute_open || tags_flush_done || reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= status_next;
    response_value <= value_next;
  end

  assign ingress_resp_valid = config_state == CONFIG_RESPOND && !reset;
  assign ingress_resp_data = {88'd0, response_status, response_value, head_data};

  // configuration registers
  assign write_mtu = execute && op_write && address_mtu;
  assign write_pin = execute && op_write && address_pin;

  txs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (execute_open || reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_mtu_shift <= 4'd10;
      cfg_pin_limit <= 8'd64;
    end else begin
      if (write_mtu) begin
        cfg_mtu_shift <= value[3:0];
      end
      if (write_pin) begin
        cfg_pin_limit <= pin_written;
      end
    end
  end

  // status counters
  assign counter_event[0] = desc_move;
  assign counter_event[1] = issue_count_issued;
  assign counter_event[2] = tags_count_hit;
  assign counter_event[3] = tags_count_miss;
  assign counter_event[4] = data_count_writeback;
  assign counter_event[5] = tags_count_rel_unknown;
  assign counter_event[6] = tags_count_rel_overcount;
  assign counter_event[7] = port_count_fill_unexpected;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    assign counter_clear[i] = execute && op_write && address_counter && address[2:0] == i;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i] || execute_open || reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // an event in the cycle of a clear is counted after it
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= (counter_clear[i] ? 32'd0 : count) + {31'd0, counter_event[i]};
      end
    end

    assign counter[i] = count;
  end

endmodule
