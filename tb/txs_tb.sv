`timescale 1ns/1ps

module txs_tb;

  localparam logic [7:0] OP_WRITE = 8'hF0;
  localparam logic [7:0] OP_READ = 8'hF1;
  localparam logic [7:0] OP_FLUSH = 8'hF2;

  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_NO_REG = 8'h01;
  localparam logic [7:0] ST_RESERVED_OP = 8'h02;
  localparam logic [7:0] ST_ABSENT = 8'h10;
  localparam logic [7:0] ST_WRITTEN = 8'h12;
  localparam logic [7:0] ST_PINNED = 8'h13;

  localparam logic [15:0] REG_MTU_SHIFT = 16'h0000;
  localparam logic [15:0] REG_PIN_LIMIT = 16'h0001;
  localparam logic [15:0] REG_DESC_ACCEPTED = 16'h0010;
  localparam logic [15:0] REG_DESC_ISSUED = 16'h0011;
  localparam logic [15:0] REG_LOOKUP_HIT = 16'h0012;
  localparam logic [15:0] REG_LOOKUP_MISS = 16'h0013;
  localparam logic [15:0] REG_WRITEBACKS = 16'h0014;
  localparam logic [15:0] REG_REL_UNKNOWN = 16'h0015;
  localparam logic [15:0] REG_REL_OVERCOUNT = 16'h0016;
  localparam logic [15:0] REG_FILL_UNEXPECTED = 16'h0017;

  // counter events, indexed by address - 0x10
  localparam int EV_ACCEPTED = 0;
  localparam int EV_ISSUED = 1;
  localparam int EV_HIT = 2;
  localparam int EV_MISS = 3;
  localparam int EV_WRITEBACK = 4;
  localparam int EV_REL_UNKNOWN = 5;
  localparam int EV_REL_OVERCOUNT = 6;
  localparam int EV_FILL_UNEXPECTED = 7;

  // release kinds
  localparam int REL_NORMAL = 0;
  localparam int REL_BAD_LINE = 1;
  localparam int REL_OVER = 2;
  localparam int REL_ZERO = 3;

  // ready patterns
  localparam int RDY_HIGH = 0;
  localparam int RDY_RANDOM = 1;
  localparam int RDY_PULSES = 2;
  localparam int RDY_LOW = 3;

  localparam int PORT_ISS = 0;
  localparam int PORT_REQ = 1;
  localparam int PORT_WB = 2;

  // clock
  real period_ns = 1.0666;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic rel_valid = 1'b0;
  logic rel_ready;
  logic [31:0] rel_data = '0;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic [255:0] iss_data;
  logic iss_last;
  logic [1:0] iss_way;
  logic ctx_req_valid;
  logic ctx_req_ready = 1'b0;
  logic [39:0] ctx_req_data;
  logic ctx_fill_valid = 1'b0;
  logic ctx_fill_ready;
  logic [127:0] ctx_fill_data = '0;
  logic ctx_wb_valid;
  logic ctx_wb_ready = 1'b0;
  logic [127:0] ctx_wb_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  txs dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_data(iss_data),
    .iss_last(iss_last),
    .iss_way(iss_way),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_ready(ctx_req_ready),
    .ctx_req_data(ctx_req_data),
    .ctx_fill_valid(ctx_fill_valid),
    .ctx_fill_ready(ctx_fill_ready),
    .ctx_fill_data(ctx_fill_data),
    .ctx_wb_valid(ctx_wb_valid),
    .ctx_wb_ready(ctx_wb_ready),
    .ctx_wb_data(ctx_wb_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers (own generator, so a seed gives the same run on every simulator)
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // run state
  string test_name = "workload";
  string phase = "start";
  int edge_count = 0;
  int errors = 0;
  int watchdog_edges = 40000;
  bit trace = 0;
  logic [3:0] trace_readies = '0;

  function automatic void end_run();
    if (errors != 0)
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL test=%s edge=%0d phase=%s: %s", test_name, edge_count, phase, message);
  endfunction

  // contexts
  function automatic logic [127:0] ctx_init(int qpn);
    logic [31:0] hash_a;
    logic [31:0] hash_b;
    logic [23:0] psn;
    logic [23:0] msn;
    hash_a = 32'(qpn) * 32'h9E37_79B1 ^ 32'h7F4A_7C15;
    hash_b = (32'(qpn) ^ 32'h0000_55AA) * 32'h85EB_CA6B;
    psn = hash_a[23:0];
    msn = hash_b[31:8];
    // some connections start close to the sequence number wrap
    if (qpn[2:0] == 3'd7)
      psn = 24'hFFFF_F0 + 24'(qpn[6:3]);
    if (qpn[3:0] == 4'd14)
      msn = 24'hFFFF_FE;
    return {qpn[23:8] ^ 16'hA5C3, hash_a ^ hash_b, hash_b[15:0], 16'(qpn) ^ 16'h3C3C, msn, psn};
  endfunction

  function automatic logic [23:0] packets(logic [31:0] length, int mtu);
    logic [32:0] count;
    count = ({1'b0, length} + ((33'd1 << mtu) - 33'd1)) >> mtu;
    if (count == 0)
      count = 1;
    return count[23:0];
  endfunction

  function automatic logic [127:0] ctx_advance(logic [127:0] ctx, logic [31:0] length, int mtu);
    logic [23:0] psn;
    logic [23:0] msn;
    psn = ctx[23:0] + packets(length, mtu);
    msn = ctx[47:24] + 24'd1;
    return {ctx[127:48], msn, psn};
  endfunction

  // context memory model
  typedef struct {
    int op;
    int qpn;
    int edge_at;
    int latency;
  } request_t;

  logic [127:0] memory[int];
  request_t request_queue[$];
  logic [127:0] wb_data_queue[$];
  logic [127:0] fill_inject_queue[$];
  int fill_latency_min = 8;
  int fill_latency_max = 20;
  bit fill_presenting = 0;
  bit fill_injected = 0;
  int fill_refused = 0;
  int fill_wait_edges = 0;
  int fill_current_qpn = -1;
  int fill_hold_qpn = -1;
  int fill_release_edge = -1;
  int fill_edge = -1;
  int fill_taken_at[int];

  function automatic logic [127:0] memory_read(int qpn);
    if (memory.exists(qpn))
      return memory[qpn];
    return ctx_init(qpn);
  endfunction

  // scoreboard state
  typedef struct {
    logic [127:0] data;
    longint seq;
    int mtu;
    int edge_at;
  } pending_t;

  typedef struct {
    logic [127:0] data;
    longint seq;
    bit predicted;
    bit check_value;
    logic [39:0] word;
    bit wants_wb;
    bit wb_seen;
    bit strict;
    bit offered;
    int behind;
    longint accepted_low;
  } config_t;

  pending_t pending[$];
  config_t config_queue[$];

  // per descriptor, keyed by the sequence number in its handle
  int accept_at[int];
  int issue_at[int];
  logic [127:0] issue_ctx[int];
  int issue_way_of[int];
  bit issue_last_of[int];
  logic [127:0] last_wb[int];
  logic [127:0] ctx_expected[int];
  longint beat_seq = 0;

  function automatic logic [127:0] ctx_of(int qpn);
    if (ctx_expected.exists(qpn))
      return ctx_expected[qpn];
    return memory_read(qpn);
  endfunction

  // register model
  int mtu_shift = 10;
  int pin_limit = 64;
  longint totals[8];
  longint bases[8];
  longint accepted_base_high = 0;
  bit hit_known = 0;

  // lines and pins as seen at the ports
  int pins_out[int];
  int line_way[int];
  int last_release_edge[int];
  int holder[1024];
  bit resident[int];
  int set_count[256];
  bit pin_check = 0;

  // batch tracking
  bit in_batch = 0;
  int batch_qpn;
  int batch_way;
  int batch_length;
  int last_latency = 0;
  int track_qpn = -1;
  int track_edges[$];
  int issued_descriptors = 0;
  int issued_batches = 0;
  int fill_requests = 0;
  int wb_requests = 0;

  // measurement window
  bit measure = 0;
  int measure_edges = 0;
  int measure_beats = 0;
  int measure_batches = 0;
  int measure_batch_beats = 0;
  bit batch_measured = 0;
  int measure_way[4];
  int measure_fills = 0;
  int measure_writebacks = 0;

  // completion engine
  typedef struct {
    int qpn;
    int way;
    int due;
  } pin_t;

  typedef struct {
    logic [31:0] data;
    int kind;
  } release_t;

  pin_t release_queue[$];
  release_t release_inject_queue[$];
  int release_delay_min = 4;
  int release_delay_max = 20;
  int release_merge_percent = 0;
  bit release_hold[int];
  bit release_presenting = 0;
  release_t release_current;
  int inject_edge = -1;
  int watch_release_qpn = -1;
  int watch_release_edge = -1;

  // descriptor source
  typedef struct {
    logic [127:0] data;
    int gap;
  } source_t;

  source_t source_queue[$];
  bit source_gap_loaded = 0;
  int source_gap = 0;
  int handle_seq = 0;

  // traffic generator
  bit generate_on = 0;
  int generate_pool[$];
  int generate_runs[$];
  int generate_gap_percent = 0;
  int generate_gap_max = 3;
  int generate_config_permille = 0;
  int generate_qpn = -1;
  int generate_left = 0;
  bit generate_distinct = 0;
  int generate_waiting[int];

  // ready patterns
  int ready_mode[3];
  int ready_percent[3];
  int ready_sub[3];
  int ready_left[3];
  bit ready_previous[3];

  // reset tracking
  bit reset_sampled = 0;
  int reset_edge = -1000;
  int release_edge = -1000;
  bit ready_wait = 0;
  bit all_up = 0;
  bit ready_late_reported = 0;
  int first_ready_edge[3];
  bit reset_flushed = 1;
  int desc_ready_low_run = 0;
  int stall_edges = 0;

  // previous outputs, for the valid/ready stability checks
  bit prev_iss_hold = 0;
  logic [258:0] prev_iss;
  bit prev_req_hold = 0;
  logic [39:0] prev_req;
  bit prev_wb_hold = 0;
  logic [127:0] prev_wb;

  function automatic bit ready_next(int port);
    bit value;
    case (ready_mode[port])
      RDY_HIGH: value = 1;
      RDY_RANDOM: value = chance(ready_percent[port]);
      RDY_PULSES: begin
        if (ready_left[port] == 0) begin
          ready_sub[port] = pick(0, 3);
          ready_left[port] = pick(16, 48);
        end
        ready_left[port]--;
        case (ready_sub[port])
          0: value = !ready_previous[port];
          1: value = !ready_previous[port] ? 1'b1 : !chance(30);
          2: value = ready_previous[port] ? 1'b0 : chance(30);
          default: value = chance(50);
        endcase
      end
      default: value = 0;
    endcase
    ready_previous[port] = value;
    return value;
  endfunction

  // descriptors and configuration packets
  function automatic logic [127:0] make_desc(int qpn, logic [31:0] length);
    handle_seq++;
    return {16'(rnd()) ^ 16'hD5C0, 32'(handle_seq), 16'(rnd()), length, 8'(rnd() % 240), 24'(qpn)};
  endfunction

  function automatic logic [127:0] make_config(logic [7:0] opcode, logic [15:0] address, logic [31:0] value, int qpn = 0);
    return {48'h0, address, value, opcode, 24'(qpn)};
  endfunction

  function automatic logic [31:0] random_length();
    case (rnd() % 9)
      0: return 0;
      1: return rnd() % 1024;
      2: return (rnd() % 8 + 1) * 1024;
      3: return (rnd() % 8 + 1) * 1024 + 1;
      4: return (rnd() % 8 + 1) * 1024 - 1;
      5: return rnd() % 65536;
      6: return rnd();
      default: return 32'(pick(1, 4096));
    endcase
  endfunction

  function automatic logic [127:0] random_config();
    logic [15:0] address;
    case (rnd() % 10)
      0, 1: return make_config(OP_WRITE, REG_MTU_SHIFT, 32'(pick(6, 14)));
      2: return make_config(OP_WRITE, REG_PIN_LIMIT, 32'(pick(2, 64)));
      3: return make_config(OP_WRITE, 16'h0010 + 16'(pick(0, 7)), rnd());
      4: return make_config(8'hF3 + 8'(pick(0, 12)), 16'(rnd()), rnd(), int'(rnd() & 32'hFF_FFFF));
      5: return make_config(OP_READ, 16'(rnd()), rnd());
      default: begin
        address = (rnd() % 4 == 0) ? 16'(pick(0, 1)) : 16'h0010 + 16'(pick(0, 7));
        return make_config(OP_READ, address, rnd());
      end
    endcase
  endfunction

  function automatic void generate_push();
    source_t beat;
    int tries;
    if (generate_config_permille > 0 && int'(rnd() % 1000) < generate_config_permille) begin
      beat.data = random_config();
      beat.gap = 0;
      source_queue.push_back(beat);
      return;
    end
    if (generate_left == 0) begin
      int previous;
      previous = generate_qpn;
      tries = 0;
      do begin
        generate_qpn = generate_pool[rnd() % generate_pool.size()];
        tries++;
      end while (tries < 16 && (generate_qpn == previous
                                || (generate_distinct && generate_waiting.exists(generate_qpn))));
      generate_left = generate_runs[rnd() % generate_runs.size()];
    end
    generate_left--;
    beat.data = make_desc(generate_qpn, random_length());
    if (generate_waiting.exists(generate_qpn))
      generate_waiting[generate_qpn]++;
    else
      generate_waiting[generate_qpn] = 1;
    beat.gap = chance(generate_gap_percent) ? pick(1, generate_gap_max) : 0;
    source_queue.push_back(beat);
  endfunction

  // configuration prediction
  function automatic int counter_index(logic [15:0] address);
    if (address >= 16'h0010 && address <= 16'h0017)
      return int'(address - 16'h0010);
    return -1;
  endfunction

  function automatic longint counter_total(int index);
    return totals[index];
  endfunction

  function automatic void predict(int entry);
    logic [7:0] opcode;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] result;
    int index;
    if (config_queue[entry].predicted)
      return;
    opcode = config_queue[entry].data[31:24];
    address = config_queue[entry].data[79:64];
    value = config_queue[entry].data[63:32];
    index = counter_index(address);
    config_queue[entry].predicted = 1;
    config_queue[entry].check_value = 1;
    if (opcode == OP_WRITE) begin
      if (address == REG_MTU_SHIFT) begin
        mtu_shift = int'(value[3:0]);
        config_queue[entry].word = {ST_OK, 28'h0, value[3:0]};
      end else if (address == REG_PIN_LIMIT) begin
        pin_limit = (value[7:0] == 0) ? 1 : int'(value[7:0]);
        config_queue[entry].word = {ST_OK, 32'(pin_limit)};
      end else if (index == EV_ACCEPTED) begin
        bases[index] = config_queue[entry].accepted_low;
        config_queue[entry].word = {ST_OK, 32'h0};
      end else if (index >= 0) begin
        bases[index] = counter_total(index);
        config_queue[entry].word = {ST_OK, 32'h0};
      end else begin
        config_queue[entry].word = {ST_NO_REG, 32'h0};
      end
    end else if (opcode == OP_READ) begin
      if (address == REG_MTU_SHIFT) begin
        config_queue[entry].word = {ST_OK, 32'(mtu_shift)};
      end else if (address == REG_PIN_LIMIT) begin
        config_queue[entry].word = {ST_OK, 32'(pin_limit)};
      end else if (index >= 0) begin
        result = 32'(counter_total(index) - bases[index]);
        config_queue[entry].word = {ST_OK, result};
        if (index == EV_HIT && !hit_known)
          config_queue[entry].check_value = 0;
      end else begin
        config_queue[entry].word = {ST_NO_REG, 32'h0};
      end
    end else begin
      config_queue[entry].word = {ST_RESERVED_OP, 32'h0};
    end
  endfunction

  // Counters are taken once every earlier descriptor and packet has been answered. That is before the packet's
  // execution, and no later descriptor is passed on before it, so only DESC_ACCEPTED is left with a range.
  function automatic void predict_ready();
    if (config_queue.size() != 0 && !config_queue[0].predicted
        && (pending.size() == 0 || pending[0].seq > config_queue[0].seq))
      predict(0);
  endfunction

  function automatic bit counter_packet(logic [127:0] packet);
    return (packet[31:24] == OP_WRITE || packet[31:24] == OP_READ) && counter_index(packet[79:64]) >= 0;
  endfunction

  // flushes are predicted at acceptance, and tests send them only into a quiet block. A line is dirty from its
  // allocation on, so FLUSHED is never the expected answer.
  function automatic void predict_flush(int entry);
    int qpn;
    qpn = int'(config_queue[entry].data[23:0]);
    config_queue[entry].predicted = 1;
    config_queue[entry].check_value = 1;
    if (!resident.exists(qpn) || !resident[qpn]) begin
      config_queue[entry].word = {ST_ABSENT, 32'h0};
    end else if (pins_out.exists(qpn) && pins_out[qpn] > 0) begin
      config_queue[entry].word = {ST_PINNED, 32'h0};
    end else begin
      config_queue[entry].word = {ST_WRITTEN, 32'h0};
      config_queue[entry].wants_wb = 1;
      config_queue[entry].strict = ready_mode[PORT_REQ] == RDY_HIGH;
    end
  endfunction

  // issue port
  function automatic void check_response(logic [127:0] packet, logic [127:0] word);
    config_t entry;
    if (config_queue.size() == 0) begin
      fail($sformatf("response beat for opcode %02h with no configuration packet outstanding", packet[31:24]));
      return;
    end
    predict(0);
    entry = config_queue.pop_front();
    if (packet != entry.data)
      fail($sformatf("response carries packet %032h, expected %032h", packet, entry.data));
    if (pending.size() != 0 && pending[0].seq < entry.seq)
      fail($sformatf("response for opcode %02h before earlier descriptor of qpn %06h", packet[31:24], pending[0].data[23:0]));
    if (!iss_last)
      fail("response beat without iss_last");
    if (iss_way != 0)
      fail($sformatf("response beat with iss_way %0d", iss_way));
    if (in_batch)
      fail($sformatf("response beat inside a batch of qpn %06h", batch_qpn));
    if (word[127:40] != 0)
      fail($sformatf("response word bits 127:40 not zero: %032h", word));
    if (word[39:32] != entry.word[39:32])
      fail($sformatf("response status %02h for packet %032h, expected %02h", word[39:32], packet, entry.word[39:32]));
    else if (packet[31:24] == OP_READ && packet[79:64] == REG_DESC_ACCEPTED) begin
      // beats taken into the ingress buffer behind a read may count or not
      longint low;
      longint high;
      low = entry.accepted_low - accepted_base_high;
      high = totals[EV_ACCEPTED] - bases[EV_ACCEPTED];
      if (longint'(word[31:0]) < (low & 32'hFFFF_FFFF) || longint'(word[31:0]) > (high & 32'hFFFF_FFFF))
        fail($sformatf("DESC_ACCEPTED read %0d, expected %0d to %0d", word[31:0], low, high));
    end else if (entry.check_value && word[31:0] != entry.word[31:0])
      fail($sformatf("response value %08h for packet %032h, expected %08h", word[31:0], packet, entry.word[31:0]));
    if (packet[31:24] == OP_WRITE && packet[79:64] == REG_DESC_ACCEPTED)
      accepted_base_high = totals[EV_ACCEPTED];
    if (entry.wants_wb && entry.strict && !entry.wb_seen)
      fail($sformatf("flush response for qpn %06h before its writeback request", packet[23:0]));
  endfunction

  function automatic void start_batch(int qpn, int way);
    int key;
    int other;
    key = (qpn & 255) * 4 + way;
    other = holder[key];
    if (other >= 0 && other != qpn && pins_out.exists(other) && pins_out[other] > 0 && line_way[other] == way)
      fail($sformatf("batch of qpn %06h in way %0d while qpn %06h still holds %0d pins there", qpn, way, other, pins_out[other]));
    if (pins_out.exists(qpn) && pins_out[qpn] > 0 && line_way[qpn] != way)
      fail($sformatf("batch of qpn %06h in way %0d while its pinned line is in way %0d", qpn, way, line_way[qpn]));
    if (pin_check && pins_out.exists(qpn) && pins_out[qpn] >= pin_limit
        && (!last_release_edge.exists(qpn) || edge_count - last_release_edge[qpn] > 40))
      fail($sformatf("batch of qpn %06h formed while its line holds %0d pins, PIN_LIMIT %0d", qpn, pins_out[qpn], pin_limit));
    holder[key] = qpn;
    line_way[qpn] = way;
    if (!pins_out.exists(qpn))
      pins_out[qpn] = 0;
    pins_out[qpn]++;
    in_batch = 1;
    batch_qpn = qpn;
    batch_way = way;
    batch_length = 0;
    batch_measured = measure;
  endfunction

  function automatic void check_descriptor(logic [127:0] descriptor, logic [127:0] ctx);
    int qpn;
    int found;
    logic [127:0] expected;
    pin_t pin;
    qpn = int'(descriptor[23:0]);
    found = -1;
    foreach (pending[i]) begin
      if (pending[i].data[23:0] == descriptor[23:0]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("beat for qpn %06h handle %016h with nothing pending (lost, repeated or stale)", qpn, descriptor[127:64]));
    end else begin
      if (pending[found].data != descriptor)
        fail($sformatf("qpn %06h beat carries %032h, expected %032h (order or data)", qpn, descriptor, pending[found].data));
      if (config_queue.size() != 0 && pending[found].seq > config_queue[0].seq)
        fail($sformatf("qpn %06h accepted after configuration packet %032h issued before its response", qpn,
                       config_queue[0].data));
      expected = ctx_of(qpn);
      if (ctx != expected)
        fail($sformatf("qpn %06h context psn %06h msn %06h rest %020h, expected psn %06h msn %06h rest %020h",
                       qpn, ctx[23:0], ctx[47:24], ctx[127:48], expected[23:0], expected[47:24], expected[127:48]));
      ctx_expected[qpn] = ctx_advance(expected, pending[found].data[63:32], pending[found].mtu);
      last_latency = edge_count - pending[found].edge_at;
      issue_at[int'(descriptor[111:80])] = edge_count;
      issue_ctx[int'(descriptor[111:80])] = ctx;
      issue_way_of[int'(descriptor[111:80])] = int'(iss_way);
      issue_last_of[int'(descriptor[111:80])] = iss_last;
      if (qpn == track_qpn)
        track_edges.push_back(edge_count);
      pending.delete(found);
      if (generate_waiting.exists(qpn)) begin
        generate_waiting[qpn]--;
        if (generate_waiting[qpn] <= 0)
          generate_waiting.delete(qpn);
      end
    end

    if (!in_batch)
      start_batch(qpn, int'(iss_way));
    else if (qpn != batch_qpn)
      fail($sformatf("beat of qpn %06h inside the batch of qpn %06h", qpn, batch_qpn));
    else if (int'(iss_way) != batch_way)
      fail($sformatf("iss_way changed from %0d to %0d inside a batch of qpn %06h", batch_way, iss_way, qpn));
    batch_length++;
    issued_descriptors++;
    totals[EV_ISSUED]++;
    if (measure)
      measure_beats++;
    if (batch_length > 8)
      fail($sformatf("batch of qpn %06h longer than 8 beats", batch_qpn));
    if (iss_last) begin
      in_batch = 0;
      issued_batches++;
      // only batches wholly inside the window count towards the batch size
      if (measure && batch_measured) begin
        measure_batches++;
        measure_batch_beats += batch_length;
        measure_way[batch_way]++;
      end
      pin.qpn = batch_qpn;
      pin.way = batch_way;
      pin.due = edge_count + pick(release_delay_min, release_delay_max);
      release_queue.push_back(pin);
    end
  endfunction

  // context request port
  function automatic void take_request(logic [39:0] request);
    request_t entry;
    int qpn;
    int set;
    qpn = int'(request[23:0]);
    set = qpn & 255;
    if (request[37:24] != 0)
      fail($sformatf("context request reserved bits %04h", request[37:24]));
    entry.op = int'(request[39:38]);
    entry.qpn = qpn;
    entry.edge_at = edge_count;
    entry.latency = pick(fill_latency_min, fill_latency_max);
    if (entry.op == 1) begin
      fill_requests++;
      totals[EV_MISS]++;
      if (measure)
        measure_fills++;
      if (resident.exists(qpn) && resident[qpn])
        fail($sformatf("fill requested for qpn %06h, which already has a line", qpn));
      else if (set_count[set] >= 4)
        fail($sformatf("fill requested for qpn %06h while set %02h has four lines and no writeback", qpn, set));
      else begin
        resident[qpn] = 1;
        set_count[set]++;
      end
    end else if (entry.op == 2) begin
      wb_requests++;
      totals[EV_WRITEBACK]++;
      if (measure)
        measure_writebacks++;
      if (!resident.exists(qpn) || !resident[qpn])
        fail($sformatf("writeback requested for qpn %06h, which has no line", qpn));
      else begin
        resident[qpn] = 0;
        set_count[set]--;
      end
      if (pins_out.exists(qpn) && pins_out[qpn] > 0)
        fail($sformatf("writeback of qpn %06h while its line holds %0d pins", qpn, pins_out[qpn]));
      foreach (config_queue[i])
        if (config_queue[i].wants_wb && int'(config_queue[i].data[23:0]) == qpn)
          config_queue[i].wb_seen = 1;
    end else begin
      fail($sformatf("context request with op %0d", entry.op));
      return;
    end
    request_queue.push_back(entry);
  endfunction

  // writebacks complete in request order once their data is in
  function automatic void serve_memory();
    while (request_queue.size() != 0) begin
      if (request_queue[0].op == 2) begin
        logic [127:0] data;
        logic [127:0] expected;
        int qpn;
        if (wb_data_queue.size() == 0)
          break;
        qpn = request_queue[0].qpn;
        data = wb_data_queue.pop_front();
        expected = ctx_of(qpn);
        if (data != expected)
          fail($sformatf("writeback of qpn %06h carries psn %06h msn %06h rest %020h, expected psn %06h msn %06h rest %020h",
                         qpn, data[23:0], data[47:24], data[127:48], expected[23:0], expected[47:24], expected[127:48]));
        memory[qpn] = data;
        last_wb[qpn] = data;
        void'(request_queue.pop_front());
        continue;
      end
      break;
    end
  endfunction

  // bench state after a reset
  function automatic void flush_bench();
    pending.delete();
    config_queue.delete();
    ctx_expected.delete();
    pins_out.delete();
    line_way.delete();
    last_release_edge.delete();
    resident.delete();
    foreach (set_count[i])
      set_count[i] = 0;
    foreach (holder[i])
      holder[i] = -1;
    request_queue.delete();
    wb_data_queue.delete();
    fill_inject_queue.delete();
    release_queue.delete();
    release_inject_queue.delete();
    source_queue.delete();
    source_gap_loaded = 0;
    fill_presenting = 0;
    release_presenting = 0;
    release_hold.delete();
    in_batch = 0;
    mtu_shift = 10;
    pin_limit = 64;
    foreach (totals[i]) begin
      totals[i] = 0;
      bases[i] = 0;
    end
    accepted_base_high = 0;
    fill_hold_qpn = -1;
    generate_left = 0;
    generate_waiting.delete();
    reset_flushed = 1;
  endfunction

  // every edge: sample transfers, check, then drive the next cycle
  always @(posedge clk) begin : step
    bit desc_x;
    bit rel_x;
    bit iss_x;
    bit req_x;
    bit fill_x;
    bit wb_x;
    bit discard;
    bit out_discard;
    bit readies_low;
    bit valids_low;
    bit hold_armed;

    edge_count++;

    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run longer than %0d edges", watchdog_edges));
      end_run();
    end

    desc_x = desc_valid && desc_ready;
    rel_x = rel_valid && rel_ready;
    iss_x = iss_valid && iss_ready;
    req_x = ctx_req_valid && ctx_req_ready;
    fill_x = ctx_fill_valid && ctx_fill_ready;
    wb_x = ctx_wb_valid && ctx_wb_ready;

    // ctx_fill_ready may fall for a few cycles when the fill buffer is full
    if (all_up && ctx_fill_valid && !ctx_fill_ready) begin
      fill_refused++;
      fill_wait_edges++;
      if (fill_refused == 16)
        fail("fill beat not accepted within 16 cycles");
    end else begin
      fill_refused = 0;
    end

    // reset at the ports
    if (!rst_n && !reset_sampled) begin
      reset_edge = edge_count;
      reset_sampled = 1;
      all_up = 0;
      reset_flushed = 0;
    end else if (rst_n && reset_sampled) begin
      release_edge = edge_count;
      reset_sampled = 0;
      ready_wait = 1;
      ready_late_reported = 0;
      foreach (first_ready_edge[i])
        first_ready_edge[i] = -1;
    end
    discard = reset_sampled || edge_count <= reset_edge + 1;
    out_discard = reset_sampled || edge_count <= reset_edge + 2;
    readies_low = edge_count >= reset_edge + 2 && (reset_sampled || edge_count <= release_edge + 128);
    valids_low = edge_count >= reset_edge + 3 && (reset_sampled || edge_count <= release_edge + 128);
    if (readies_low && (desc_ready !== 1'b0 || rel_ready !== 1'b0 || ctx_fill_ready !== 1'b0))
      fail($sformatf("ready high during reset or tag clear (desc %b rel %b fill %b), reset edge %0d, release edge %0d",
                     desc_ready, rel_ready, ctx_fill_ready, reset_edge, release_edge));
    if (valids_low && (iss_valid !== 1'b0 || ctx_req_valid !== 1'b0 || ctx_wb_valid !== 1'b0))
      fail($sformatf("valid high during reset or tag clear (iss %b req %b wb %b), reset edge %0d",
                     iss_valid, ctx_req_valid, ctx_wb_valid, reset_edge));
    if (ready_wait && !reset_sampled && edge_count >= reset_edge + 2) begin
      if (desc_ready && first_ready_edge[0] < 0)
        first_ready_edge[0] = edge_count;
      if (rel_ready && first_ready_edge[1] < 0)
        first_ready_edge[1] = edge_count;
      if (ctx_fill_ready && first_ready_edge[2] < 0)
        first_ready_edge[2] = edge_count;
      if (first_ready_edge[0] >= 0 && first_ready_edge[1] >= 0 && first_ready_edge[2] >= 0) begin
        ready_wait = 0;
        all_up = 1;
      end else if (edge_count > release_edge + 140 && !ready_late_reported) begin
        ready_late_reported = 1;
        fail($sformatf("readies not all high 140 cycles after reset release at edge %0d", release_edge));
      end
    end
    if (edge_count >= 3 && !reset_sampled && $isunknown({desc_ready, rel_ready, ctx_fill_ready, iss_valid, ctx_req_valid, ctx_wb_valid}))
      fail("unknown value on a control output");
    if (edge_count >= 3 && !reset_sampled && iss_valid === 1'b1 && $isunknown({iss_last, iss_way}))
      fail("unknown iss_last or iss_way on a valid beat");

    // valid/ready rules on the outputs
    if (prev_iss_hold && (!iss_valid || {iss_data, iss_last, iss_way} != prev_iss))
      fail("issue beat changed or dropped before its transfer");
    if (prev_req_hold && (!ctx_req_valid || ctx_req_data != prev_req))
      fail("context request changed or dropped before its transfer");
    if (prev_wb_hold && (!ctx_wb_valid || ctx_wb_data != prev_wb))
      fail("writeback beat changed or dropped before its transfer");

    // a reset discards every transfer, so no hold is armed again before its tag clear ends
    hold_armed = !reset_sampled && edge_count > release_edge + 128;
    prev_iss_hold = hold_armed && iss_valid && !iss_ready;
    prev_iss = {iss_data, iss_last, iss_way};
    prev_req_hold = hold_armed && ctx_req_valid && !ctx_req_ready;
    prev_req = ctx_req_data;
    prev_wb_hold = hold_armed && ctx_wb_valid && !ctx_wb_ready;
    prev_wb = ctx_wb_data;

    if (trace) begin
      if ({rst_n, desc_ready, rel_ready, ctx_fill_ready} != trace_readies)
        $display("trace %0d rst_n %b desc_ready %b rel_ready %b ctx_fill_ready %b", edge_count, rst_n, desc_ready, rel_ready, ctx_fill_ready);
      trace_readies = {rst_n, desc_ready, rel_ready, ctx_fill_ready};
      if (desc_x)
        $display("trace %0d desc %032h", edge_count, desc_data);
      if (iss_x)
        $display("trace %0d iss %032h %032h last %b way %0d", edge_count, iss_data[255:128], iss_data[127:0], iss_last, iss_way);
      if (req_x)
        $display("trace %0d req %010h", edge_count, ctx_req_data);
      if (wb_x)
        $display("trace %0d wb %032h", edge_count, ctx_wb_data);
      if (fill_x)
        $display("trace %0d fill %032h", edge_count, ctx_fill_data);
      if (rel_x)
        $display("trace %0d rel %08h", edge_count, rel_data);
    end

    // a response first offered counts as the end of the wait behind its packet
    if (iss_valid === 1'b1 && iss_data[31:24] >= 8'hF0 && config_queue.size() != 0)
      config_queue[0].offered = 1;

    // a request in the same edge as a flush response counts as before it
    // outputs may be anything until they are sampled at edge E+2 of a reset (interface, Reset: low from E+2 on), and
    // the peers are in reset with the block, so transfers on them up to that edge are discarded, as the bench's state
    // is at E+2; a gate netlist's registers start at arbitrary values
    if (req_x && !out_discard)
      take_request(ctx_req_data);

    if (iss_x && !out_discard) begin
      stall_edges = 0;
      if (iss_data[31:24] >= 8'hF0)
        check_response(iss_data[127:0], iss_data[255:128]);
      else
        check_descriptor(iss_data[127:0], iss_data[255:128]);
    end

    if (wb_x && !out_discard)
      wb_data_queue.push_back(ctx_wb_data);

    if (fill_x) begin
      fill_presenting = 0;
      if (!fill_injected && fill_current_qpn == fill_hold_qpn)
        fill_edge = edge_count;
      if (!fill_injected)
        fill_taken_at[fill_current_qpn] = edge_count;
      if (fill_injected && !discard)
        totals[EV_FILL_UNEXPECTED]++;
    end

    if (rel_x) begin
      int qpn;
      release_presenting = 0;
      qpn = int'(release_current.data[23:0]);
      if (!discard) begin
        last_release_edge[qpn] = edge_count;
        if (qpn == watch_release_qpn && watch_release_edge < 0)
          watch_release_edge = edge_count;
        if (release_current.kind != REL_NORMAL)
          inject_edge = edge_count;
        case (release_current.kind)
          REL_NORMAL: begin
            pins_out[qpn] -= int'(release_current.data[31:26]);
            if (pins_out[qpn] < 0)
              fail($sformatf("bench returned more pins than qpn %06h held", qpn));
          end
          REL_BAD_LINE: totals[EV_REL_UNKNOWN]++;
          REL_OVER: begin
            totals[EV_REL_OVERCOUNT]++;
            pins_out[qpn] = 0;
          end
          default: ;
        endcase
      end
    end

    if (desc_x && !discard) begin
      beat_seq++;
      // the ingress buffer takes at most two beats behind a packet that waits
      foreach (config_queue[i]) begin
        if (!config_queue[i].offered) begin
          config_queue[i].behind++;
          if (config_queue[i].behind == 3)
            fail($sformatf("third beat accepted behind configuration packet %032h before its response",
                           config_queue[i].data));
        end
      end
      if (desc_data[31:24] >= 8'hF0) begin
        config_t entry;
        entry.data = desc_data;
        entry.seq = beat_seq;
        entry.predicted = 0;
        entry.check_value = 1;
        entry.word = '0;
        entry.wants_wb = 0;
        entry.wb_seen = 0;
        entry.strict = 0;
        entry.offered = 0;
        entry.behind = 0;
        entry.accepted_low = totals[EV_ACCEPTED];
        config_queue.push_back(entry);
        if (desc_data[31:24] == OP_FLUSH)
          predict_flush(config_queue.size() - 1);
        else if (!counter_packet(desc_data))
          predict(config_queue.size() - 1);
      end else begin
        pending_t entry;
        entry.data = desc_data;
        entry.seq = beat_seq;
        entry.mtu = mtu_shift;
        entry.edge_at = edge_count;
        pending.push_back(entry);
        totals[EV_ACCEPTED]++;
        accept_at[int'(desc_data[111:80])] = edge_count;
      end
    end

    if (desc_ready === 1'b0)
      desc_ready_low_run++;
    else
      desc_ready_low_run = 0;

    // no progress
    if ((pending.size() != 0 || config_queue.size() != 0) && ready_mode[PORT_ISS] != RDY_LOW && !iss_x)
      stall_edges++;
    else if (!iss_x)
      stall_edges = 0;
    if (stall_edges > 4000) begin
      fail($sformatf("no issue for 4000 cycles with %0d descriptors and %0d configuration packets outstanding, oldest qpn %06h",
                     pending.size(), config_queue.size(), pending.size() != 0 ? pending[0].data[23:0] : 24'h0));
      end_run();
    end

    if (measure)
      measure_edges++;

    if (edge_count == reset_edge + 2)
      flush_bench();
    predict_ready();

    // context memory and completion engine
    serve_memory();
    if (!fill_presenting) begin
      bit fill_waiting;
      fill_waiting = 0;
      foreach (request_queue[i])
        if (request_queue[i].op == 1)
          fill_waiting = 1;
      if (request_queue.size() != 0 && request_queue[0].op == 1
          && edge_count >= request_queue[0].edge_at + request_queue[0].latency
          && (request_queue[0].qpn != fill_hold_qpn || (fill_release_edge >= 0 && edge_count >= fill_release_edge - 1))) begin
        ctx_fill_data <= memory_read(request_queue[0].qpn);
        fill_current_qpn = request_queue[0].qpn;
        void'(request_queue.pop_front());
        fill_presenting = 1;
        fill_injected = 0;
      end else if (!fill_waiting && fill_inject_queue.size() != 0 && !ctx_req_valid) begin
        ctx_fill_data <= fill_inject_queue.pop_front();
        fill_presenting = 1;
        fill_injected = 1;
      end
    end
    ctx_fill_valid <= fill_presenting;

    if (!release_presenting) begin
      if (release_inject_queue.size() != 0) begin
        release_current = release_inject_queue.pop_front();
        release_presenting = 1;
      end else begin
        foreach (release_queue[i]) begin
          pin_t pin;
          int count;
          pin = release_queue[i];
          if (pin.due > edge_count || release_hold.exists(pin.qpn))
            continue;
          release_queue.delete(i);
          count = 1;
          if (chance(release_merge_percent)) begin
            for (int j = release_queue.size() - 1; j >= 0; j--) begin
              if (release_queue[j].qpn == pin.qpn && release_queue[j].way == pin.way && count < 63) begin
                release_queue.delete(j);
                count++;
              end
            end
          end
          release_current.data = {6'(count), 2'(pin.way), 24'(pin.qpn)};
          release_current.kind = REL_NORMAL;
          release_presenting = 1;
          break;
        end
      end
    end
    rel_valid <= release_presenting;
    rel_data <= release_current.data;

    // descriptor source
    if (desc_x) begin
      if (source_queue.size() != 0)
        void'(source_queue.pop_front());
      source_gap_loaded = 0;
    end
    while (generate_on && source_queue.size() < 8)
      generate_push();
    if (desc_valid && !desc_x && source_queue.size() != 0) begin
      desc_valid <= 1;
    end else if (source_queue.size() != 0) begin
      if (!source_gap_loaded) begin
        source_gap = source_queue[0].gap;
        source_gap_loaded = 1;
      end
      if (source_gap > 0) begin
        source_gap--;
        desc_valid <= 0;
      end else begin
        desc_valid <= 1;
        desc_data <= source_queue[0].data;
      end
    end else begin
      desc_valid <= 0;
    end

    iss_ready <= ready_next(PORT_ISS);
    ctx_req_ready <= ready_next(PORT_REQ);
    ctx_wb_ready <= ready_next(PORT_WB);
  end

  // sequencing helpers, all acting at the falling edge
  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(logic [127:0] data, int gap = 0);
    source_t beat;
    beat.data = data;
    beat.gap = gap;
    source_queue.push_back(beat);
  endtask

  task automatic set_readies(int mode, int percent = 70);
    for (int p = 0; p < 3; p++) begin
      ready_mode[p] = mode;
      ready_percent[p] = percent;
    end
  endtask

  function automatic bit issued_all();
    return source_queue.size() == 0 && !desc_valid && pending.size() == 0 && config_queue.size() == 0;
  endfunction

  // pins held on purpose are not waited for
  function automatic bit released_all();
    foreach (release_queue[i])
      if (!release_hold.exists(release_queue[i].qpn))
        return 0;
    return release_inject_queue.size() == 0 && !release_presenting;
  endfunction

  function automatic bit memory_idle();
    return request_queue.size() == 0 && wb_data_queue.size() == 0 && !fill_presenting
           && !ctx_req_valid && !ctx_wb_valid && !iss_valid;
  endfunction

  task automatic wait_issued(int limit = 4000);
    int cycles;
    cycles = 0;
    while (!issued_all()) begin
      tick();
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("timeout: %0d descriptors and %0d configuration packets not issued after %0d cycles",
                       pending.size(), config_queue.size(), limit));
        return;
      end
    end
  endtask

  // all issued, memory idle and, unless pins are held on purpose, every pin returned
  task automatic wait_quiet(bit releases = 1, int limit = 4000);
    int cycles;
    cycles = 0;
    wait_issued(limit);
    while (!memory_idle() || (releases && !released_all())) begin
      tick();
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("timeout waiting for a quiet block: %0d requests, %0d writeback beats, %0d releases outstanding",
                       request_queue.size(), wb_data_queue.size(), release_queue.size()));
        return;
      end
    end
    tick(4);
  endtask

  task automatic wait_up(int limit = 400);
    int cycles;
    cycles = 0;
    while (!all_up) begin
      tick();
      cycles++;
      if (cycles > limit) begin
        fail("readies never rose after reset");
        return;
      end
    end
  endtask

  task automatic apply_reset(int low_cycles);
    rst_n <= 1'b0;
    tick(low_cycles);
    rst_n <= 1'b1;
    while (!reset_flushed)
      tick();
  endtask

  task automatic send_config(logic [7:0] opcode, logic [15:0] address, logic [31:0] value);
    send(make_config(opcode, address, value));
  endtask

  task automatic send_flush(int qpn, bit releases = 1);
    wait_quiet(releases);
    send(make_config(OP_FLUSH, 16'(rnd()), rnd(), qpn));
    wait_issued();
  endtask

  task automatic read_counters();
    for (int i = 0; i < 8; i++)
      send_config(OP_READ, 16'h0010 + 16'(i), 0);
  endtask

  task automatic hold(int qpn);
    release_hold[qpn] = 1;
  endtask

  task automatic unhold(int qpn);
    if (release_hold.exists(qpn))
      release_hold.delete(qpn);
  endtask

  function automatic int connection(int set, int tag);
    return ((tag & 16'h7FFF) << 8) | (set & 255);
  endfunction

  function automatic int count_pending(int qpn);
    int count;
    count = 0;
    foreach (pending[i])
      if (int'(pending[i].data[23:0]) == qpn)
        count++;
    return count;
  endfunction

  function automatic void pool_random(int size, bit crowd);
    bit used[int];
    int qpn;
    generate_pool.delete();
    while (generate_pool.size() < size) begin
      qpn = int'(rnd() & 32'h7F_FFFF);
      if (crowd)
        qpn = qpn & ~32'h300;
      if (used.exists(qpn))
        continue;
      used[qpn] = 1;
      generate_pool.push_back(qpn);
    end
  endfunction

  function automatic void pool_sets(int first_set, int sets, int per_set, int tag_base);
    generate_pool.delete();
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < per_set; t++)
        generate_pool.push_back(connection(first_set + s * 37, tag_base + t * 5 + s));
  endfunction

  // make a connection resident, then wait until its pin is back
  task automatic warm(int qpn);
    send(make_desc(qpn, random_length()));
    wait_quiet();
  endtask

  // with every pin returned, each line left in the cache flushes as WRITTEN and writes back its context
  task automatic flush_lines();
    int lines[$];
    foreach (resident[qpn])
      if (resident[qpn])
        lines.push_back(qpn);
    if (lines.size() > 256)
      return;
    phase = "drain: flush of every line";
    foreach (lines[i])
      send_flush(lines[i]);
    wait_quiet();
    foreach (set_count[set])
      if (set_count[set] != 0)
        fail($sformatf("set %02h still holds %0d lines after every line was flushed", set, set_count[set]));
  endtask

  task automatic end_test();
    generate_on = 0;
    set_readies(RDY_HIGH);
    release_hold.delete();
    phase = "drain";
    wait_quiet(1, 8000);
    tick(20);
    if (iss_valid || ctx_req_valid || ctx_wb_valid)
      fail("output valid in an idle block");
    foreach (pins_out[qpn])
      if (pins_out[qpn] != 0)
        fail($sformatf("qpn %06h still holds %0d pins at the end", qpn, pins_out[qpn]));
    if (wb_data_queue.size() != 0)
      fail($sformatf("%0d writeback beats without a request", wb_data_queue.size()));
    flush_lines();
    $display("txs_tb: test=%s edges=%0d descriptors=%0d batches=%0d fills=%0d writebacks=%0d errors=%0d",
             test_name, edge_count, issued_descriptors, issued_batches, fill_requests, wb_requests, errors);
    end_run();
  endtask

  // sequence arithmetic on the worked example in Nantes-TXS interface, Batches and issue
  function automatic void check_arithmetic();
    logic [127:0] ctx;
    ctx = {80'h0, 24'd7, 24'd100};
    ctx = ctx_advance(ctx, 32'd0, 10);
    ctx = ctx_advance(ctx, 32'd2048, 10);
    ctx = ctx_advance(ctx, 32'd2049, 10);
    if (ctx[23:0] != 24'd106 || ctx[47:24] != 24'd10)
      fail($sformatf("bench arithmetic gives psn %0d msn %0d, expected 106 and 10", ctx[23:0], ctx[47:24]));
    ctx = ctx_advance({80'h0, 24'hFF_FFFF, 24'hFF_FFFE}, 32'd4096, 11);
    if (ctx[23:0] != 24'd0 || ctx[47:24] != 24'd0)
      fail("bench arithmetic does not wrap modulo 2**24");
    if (packets(32'hFFFF_FFFF, 0) != 24'hFF_FFFF || packets(32'd1, 15) != 24'd1 || packets(32'd32769, 15) != 24'd2)
      fail("bench packet count wrong at the extremes");
  endfunction

  function automatic void configure_memory(int fill_min, int fill_max, int release_min, int release_max, int merge);
    fill_latency_min = fill_min;
    fill_latency_max = fill_max;
    release_delay_min = release_min;
    release_delay_max = release_max;
    release_merge_percent = merge;
  endfunction

  task automatic wait_for_qpn(int qpn, int remaining = 0, int limit = 2000);
    int cycles;
    cycles = 0;
    while (count_pending(qpn) > remaining || source_has(qpn)) begin
      tick();
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("timeout: qpn %06h still has %0d descriptors unissued", qpn, count_pending(qpn)));
        return;
      end
    end
  endtask

  function automatic bit source_has(int qpn);
    foreach (source_queue[i])
      if (int'(source_queue[i].data[23:0]) == qpn && source_queue[i].data[31:24] < 8'hF0)
        return 1;
    return 0;
  endfunction

  // directed scenarios of Context-cache model checking, Testbench scenarios; set 0x05 holds A to E
  localparam int CONN_A = 32'h0000_0105;
  localparam int CONN_B = 32'h0000_0205;
  localparam int CONN_C = 32'h0000_0305;
  localparam int CONN_D = 32'h0000_0405;
  localparam int CONN_E = 32'h0000_0505;

  function automatic int handle_of(logic [127:0] data);
    return int'(data[111:80]);
  endfunction

  // a beat pushed at the falling edge after edge m is accepted at edge m + 2 while desc_ready stays high
  task automatic send_at(logic [127:0] data, int at);
    if (edge_count > at - 2)
      fail($sformatf("scenario setup: beat for edge %0d pushed at edge %0d", at, edge_count));
    while (edge_count < at - 2)
      tick();
    send(data);
  endtask

  function automatic void check_accepted(logic [127:0] data, int at, string name);
    int handle;
    handle = handle_of(data);
    if (!accept_at.exists(handle) || accept_at[handle] != at)
      fail($sformatf("scenario setup: %s accepted at edge %0d, meant %0d", name,
                     accept_at.exists(handle) ? accept_at[handle] : -1, at));
  endfunction

  function automatic bit was_issued(logic [127:0] data);
    return issue_ctx.exists(handle_of(data));
  endfunction

  function automatic void check_follows(logic [127:0] later, logic [127:0] earlier, string name);
    logic [127:0] expected;
    if (!was_issued(later) || !was_issued(earlier)) begin
      fail($sformatf("%s: beat missing", name));
      return;
    end
    expected = ctx_advance(issue_ctx[handle_of(earlier)], earlier[63:32], 10);
    if (issue_ctx[handle_of(later)] != expected)
      fail($sformatf("%s: psn %06h msn %06h, expected psn %06h msn %06h", name, issue_ctx[handle_of(later)][23:0],
                     issue_ctx[handle_of(later)][47:24], expected[23:0], expected[47:24]));
  endfunction

  function automatic void expect_way(int qpn, int way, string name);
    if (!line_way.exists(qpn) || line_way[qpn] != way)
      fail($sformatf("scenario setup: %s (qpn %06h) in way %0d, meant way %0d", name, qpn,
                     line_way.exists(qpn) ? line_way[qpn] : -1, way));
  endfunction

  // every held pin is returned first, so that each line of the set flushes as WRITTEN
  task automatic clear_set(int set);
    int lines[$];
    release_hold.delete();
    wait_quiet();
    foreach (resident[qpn])
      if (resident[qpn] && (qpn & 255) == set)
        lines.push_back(qpn);
    foreach (lines[i])
      send_flush(lines[i]);
    wait_quiet();
  endtask

  task automatic set_context(int qpn, int psn, int msn);
    logic [127:0] ctx;
    wait_quiet();
    if (resident.exists(qpn) && resident[qpn])
      fail($sformatf("scenario setup: qpn %06h still has a line", qpn));
    ctx = memory_read(qpn);
    ctx = {ctx[127:48], 24'(msn), 24'(psn)};
    memory[qpn] = ctx;
    ctx_expected[qpn] = ctx;
  endtask

  task automatic pin_lines(int first, int second, int third = -1);
    hold(first);
    send(make_desc(first, 32'd1024));
    hold(second);
    send(make_desc(second, 32'd1024));
    if (third >= 0) begin
      hold(third);
      send(make_desc(third, 32'd1024));
    end
    wait_issued();
  endtask

  task automatic clear_release_counters();
    send_config(OP_WRITE, REG_REL_UNKNOWN, 32'd0);
    send_config(OP_WRITE, REG_REL_OVERCOUNT, 32'd0);
    wait_issued();
  endtask

  task automatic read_release_counters();
    send_config(OP_READ, REG_REL_UNKNOWN, 32'd0);
    send_config(OP_READ, REG_REL_OVERCOUNT, 32'd0);
    wait_issued();
  endtask

  // a: forwarding across a batch of another connection
  task automatic scenario_forwarding();
    logic [127:0] a1;
    logic [127:0] b1;
    logic [127:0] a2;
    int base;
    configure_memory(4, 4, 0, 0, 0);
    clear_set(8'h05);
    warm(CONN_A);
    warm(CONN_B);
    for (int pinned = 0; pinned < 2; pinned++) begin
      for (int at = 2; at <= 6; at++) begin
        phase = $sformatf("order: scenario a, A2 at edge %0d", at);
        if (pinned)
          phase = {phase, ", lines pinned"};
        if (pinned) begin
          hold(CONN_A);
          hold(CONN_B);
        end
        a1 = make_desc(CONN_A, 32'd1024);
        b1 = make_desc(CONN_B, 32'd1024);
        a2 = make_desc(CONN_A, 32'd1024);
        base = edge_count + 2;
        send_at(a1, base);
        send_at(b1, base + 1);
        send_at(a2, base + at);
        wait_quiet();
        check_accepted(a1, base, "A1");
        check_accepted(b1, base + 1, "B1");
        check_accepted(a2, base + at, "A2");
        check_follows(a2, a1, "scenario a: A2");
      end
    end
    unhold(CONN_A);
    unhold(CONN_B);
    wait_quiet();
    read_counters();
    wait_issued();
  endtask

  // b: zero-length messages, from the worked example
  task automatic scenario_zero_length();
    logic [127:0] beats[3];
    int lengths[3];
    int psns[3];
    logic [127:0] ctx;
    lengths = '{0, 2048, 2049};
    psns = '{100, 101, 103};
    phase = "order: scenario b";
    configure_memory(4, 4, 0, 0, 0);
    clear_set(8'h05);
    set_context(CONN_A, 99, 6);
    send(make_desc(CONN_A, 32'd1));
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      beats[i] = make_desc(CONN_A, 32'(lengths[i]));
      send(beats[i]);
    end
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      ctx = was_issued(beats[i]) ? issue_ctx[handle_of(beats[i])] : '0;
      if (ctx[23:0] != 24'(psns[i]) || ctx[47:24] != 24'(7 + i))
        fail($sformatf("scenario b: beat %0d carries psn %0d msn %0d, expected %0d and %0d", i, ctx[23:0], ctx[47:24],
                       psns[i], 7 + i));
    end
    if (last_wb.exists(CONN_A))
      last_wb.delete(CONN_A);
    send_flush(CONN_A);
    wait_quiet();
    if (!last_wb.exists(CONN_A))
      fail("scenario b: flush of A wrote nothing back");
    else if (last_wb[CONN_A][23:0] != 24'd106 || last_wb[CONN_A][47:24] != 24'd10)
      fail($sformatf("scenario b: writeback carries psn %0d msn %0d, expected 106 and 10", last_wb[CONN_A][23:0],
                     last_wb[CONN_A][47:24]));
    read_counters();
    wait_issued();
  endtask

  // A connection flushed, given a new context in context memory and refilled into another way, with no batch of
  // another connection between its last batch and its next. The beats must carry the new context, not the final
  // state of the batch before. Ways 1 to 3 of set 05 are taken by E, B and C in that order, and A searches from way 1.
  // Before the last batch of A, the holder of the way that A moves to runs four batches at once behind a held issue
  // port, so that every batch number has last served that way. The last batch of A then runs alone, or right behind
  // another batch of the holder.
  task automatic scenario_moved_line();
    int holders[$];
    int moved_from;
    int moved_to;
    logic [127:0] ctx;
    configure_memory(4, 4, 0, 0, 0);
    holders = '{CONN_E, CONN_B, CONN_C};
    for (int behind = 0; behind < 2; behind++) begin
      for (int taken = 1; taken <= 3; taken++) begin
        for (int freed = 0; freed < taken; freed++) begin
          moved_from = (taken + 1) % 4;
          moved_to = freed + 1;
          phase = $sformatf("order: line moved from way %0d to way %0d", moved_from, moved_to);
          if (behind)
            phase = {phase, ", behind a batch in that way"};
          clear_set(8'h05);
          for (int i = 0; i < taken; i++) begin
            warm(holders[i]);
            expect_way(holders[i], i + 1, "holder");
          end
          warm(CONN_A);
          expect_way(CONN_A, moved_from, "A");

          ready_mode[PORT_ISS] = RDY_LOW;
          for (int i = 0; i < 25; i++)
            send(make_desc(holders[freed], 32'd1024));
          while (source_queue.size() != 0)
            tick();
          tick(40);
          ready_mode[PORT_ISS] = RDY_HIGH;
          wait_quiet();

          if (behind) begin
            ready_mode[PORT_ISS] = RDY_LOW;
            send(make_desc(holders[freed], 32'd1024));
          end
          for (int i = 0; i < 3; i++)
            send(make_desc(CONN_A, 32'd1024));
          tick(20);
          ready_mode[PORT_ISS] = RDY_HIGH;
          wait_quiet();

          send_flush(holders[freed]);
          send_flush(CONN_A);
          ctx = memory_read(CONN_A);
          set_context(CONN_A, int'(ctx[23:0]) + 1000 * (taken * 4 + freed + 1), int'(ctx[47:24]) + 77);
          for (int i = 0; i < 3; i++)
            send(make_desc(CONN_A, 32'd1024));
          wait_quiet();
          expect_way(CONN_A, moved_to, "A refilled");
        end
      end
    end
  endtask

  // c: eviction between the select and the pin of a later batch; E1 at edge 5 would meet A2 on the port
  task automatic scenario_evict_before_pin();
    logic [127:0] a1;
    logic [127:0] a2;
    logic [127:0] e1;
    int base;
    configure_memory(4, 4, 0, 0, 0);
    for (int at = 4; at <= 12; at++) begin
      if (at == 5)
        continue;
      phase = $sformatf("fills: scenario c, E1 at edge %0d", at);
      clear_set(8'h05);
      clear_release_counters();
      pin_lines(CONN_B, CONN_C, CONN_D);
      warm(CONN_A);
      expect_way(CONN_A, 1, "A");
      a1 = make_desc(CONN_A, 32'd1024);
      a2 = make_desc(CONN_A, 32'd1024);
      e1 = make_desc(CONN_E, 32'd1024);
      base = edge_count + 2;
      send_at(a1, base);
      if (at < 5) begin
        send_at(e1, base + at);
        send_at(a2, base + 5);
      end else begin
        send_at(a2, base + 5);
        send_at(e1, base + at);
      end
      wait_issued();
      check_accepted(a1, base, "A1");
      check_accepted(a2, base + 5, "A2");
      check_accepted(e1, base + at, "E1");
      check_follows(a2, a1, "scenario c: A2");
      // the scenario needs A2's pin operation, so A2 joining A1's batch leaves it unchecked
      if (was_issued(a1) && !issue_last_of[handle_of(a1)])
        fail("scenario setup: A2 joined A1's batch");
      release_hold.delete();
      wait_quiet();
      read_release_counters();
    end
  endtask

  // every pin back, then the reset value of PIN_LIMIT
  task automatic restore_pin_limit();
    release_hold.delete();
    wait_quiet();
    pin_check = 0;
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
    read_counters();
    wait_issued();
  endtask

  // d: waiting entries of an evicted connection. The second round leaves nine descriptors of B waiting, so that the
  // batch formed after B1's release takes eight and the ninth waits outside it.
  task automatic scenario_waiting_evicted();
    logic [127:0] b1;
    logic [127:0] waiting[$];
    logic [127:0] e1;
    int cycles;
    configure_memory(4, 4, 0, 0, 0);
    for (int round = 0; round < 2; round++) begin
      phase = round == 0 ? "fills: scenario d" : "fills: scenario d, nine waiting";
      clear_set(8'h05);
      send_config(OP_WRITE, REG_PIN_LIMIT, 32'd1);
      wait_issued();
      pin_check = 1;
      pin_lines(CONN_A, CONN_C, CONN_D);
      b1 = make_desc(CONN_B, 32'd1024);
      waiting.delete();
      for (int i = 0; i < (round == 0 ? 1 : 9); i++)
        waiting.push_back(make_desc(CONN_B, 32'd1024));
      e1 = make_desc(CONN_E, 32'd1024);
      hold(CONN_B);
      send(b1);
      wait_issued();
      foreach (waiting[i])
        send(waiting[i]);
      tick(40);
      if (count_pending(CONN_B) != waiting.size())
        fail("scenario d: B2 issued while B held PIN_LIMIT 1 pins");
      send(e1);
      tick(40);
      if (count_pending(CONN_E) != 1)
        fail("scenario d: E1 issued while every way of set 05 was pinned");
      unhold(CONN_B);
      cycles = 0;
      while (!issued_all() && cycles <= 2000) begin
        tick();
        cycles++;
      end
      if (!issued_all())
        fail($sformatf("scenario d: watchdog, %0d descriptors unissued 2000 cycles after B1's release", pending.size()));
      check_follows(waiting[0], b1, "scenario d: B2");
      for (int i = 1; i < waiting.size(); i++)
        check_follows(waiting[i], waiting[i - 1], $sformatf("scenario d: B%0d", i + 2));
      restore_pin_limit();
    end
  endtask

  // e: eviction while the final state is still in the write-back table
  task automatic scenario_evict_from_table();
    int streams[8];
    bit covered[7];
    logic [127:0] a1;
    logic [127:0] a2;
    logic [127:0] e1;
    int pushed;
    int next;
    int issued_edge;
    int after;
    int cycles;
    bit e_sent;
    int gap;
    configure_memory(4, 4, 0, 0, 0);
    phase = "fills: scenario e, setup";
    clear_set(8'h05);
    for (int i = 0; i < 8; i++) begin
      streams[i] = connection(8'hC0 + i, 32'h1 + 4 * i);
      warm(streams[i]);
      expect_way(streams[i], 1, "stream connection");
    end
    pin_lines(CONN_B, CONN_C, CONN_D);
    warm(CONN_A);
    foreach (covered[k])
      covered[k] = 0;
    for (int k = 1; k <= 6; k++) begin
      phase = $sformatf("fills: scenario e, E1 %0d cycles after A1's release", k);
      expect_way(CONN_A, 1, "A");
      a1 = make_desc(CONN_A, 32'd1024);
      e1 = make_desc(CONN_E, 32'd1024);
      if (last_wb.exists(CONN_A))
        last_wb.delete(CONN_A);
      pushed = 0;
      next = 0;
      issued_edge = -1;
      after = 0;
      cycles = 0;
      e_sent = 0;
      // one beat per cycle; A1's release is expected at the edge after its beat
      while (!(e_sent && after >= 6) && cycles < 300) begin
        if (pushed == 10) begin
          send(a1);
        end else if (!e_sent && issued_edge >= 0 && edge_count == issued_edge + k - 1) begin
          send(e1);
          e_sent = 1;
        end else begin
          send(make_desc(streams[next % 8], 32'd1024));
          next++;
          if (e_sent)
            after++;
        end
        pushed++;
        tick();
        cycles++;
        if (issued_edge < 0 && was_issued(a1))
          issued_edge = issue_at[handle_of(a1)];
      end
      wait_issued();
      wait_quiet();
      if (last_release_edge.exists(CONN_A) && accept_at.exists(handle_of(e1))) begin
        gap = accept_at[handle_of(e1)] - last_release_edge[CONN_A];
        if (gap >= 1 && gap <= 6)
          covered[gap] = 1;
      end
      if (!last_wb.exists(CONN_A))
        fail("scenario e: A was not written back");
      else if (was_issued(a1) && last_wb[CONN_A] != ctx_advance(issue_ctx[handle_of(a1)], 32'd1024, 10))
        fail($sformatf("scenario e: writeback of A carries psn %06h msn %06h, expected A1's context advanced by one",
                       last_wb[CONN_A][23:0], last_wb[CONN_A][47:24]));
      a2 = make_desc(CONN_A, 32'd1024);
      send(a2);
      wait_quiet();
      if (was_issued(a2) && last_wb.exists(CONN_A) && issue_ctx[handle_of(a2)] != last_wb[CONN_A])
        fail("scenario e: A2 does not carry the written-back context");
    end
    phase = "fills: scenario e";
    for (int k = 1; k <= 6; k++)
      if (!covered[k])
        fail($sformatf("scenario setup: E1 never accepted %0d cycles after A1's release", k));
    release_hold.delete();
    wait_quiet();
    read_counters();
    wait_issued();
  endtask

  // until the fill of qpn has been requested, or 200 cycles
  task automatic wait_requested(int qpn);
    int cycles;
    cycles = 0;
    while (!(resident.exists(qpn) && resident[qpn]) && cycles < 200) begin
      tick();
      cycles++;
    end
  endtask

  // e again, with way 1's port taken by fill writes and issue reads of other lines, so that A's final state is
  // still in the write-back table when E's allocation needs the victim. E1 waits blocked until A's release.
  task automatic scenario_evict_behind_fills();
    int newcomers[8];
    logic [127:0] a1;
    logic [127:0] a2;
    logic [127:0] e1;
    int base;
    int trial;
    trial = 0;
    for (int offset = -3; offset <= 1; offset += 2) begin
      for (int k = 2; k <= 5; k += 3) begin
        phase = $sformatf("fills: scenario e behind fills, fills from edge %0d, E1 at edge %0d", offset, k);
        configure_memory(2, 2, 0, 0, 0);
        clear_set(8'h05);
        pin_lines(CONN_B, CONN_C, CONN_D);
        warm(CONN_A);
        expect_way(CONN_A, 1, "A");
        for (int i = 0; i < 8; i++)
          newcomers[i] = connection(8'h10 + 8 * trial + i, 32'h9 + 4 * i);
        trial++;
        fill_hold_qpn = newcomers[0];
        fill_release_edge = -1;
        foreach (newcomers[i])
          send(make_desc(newcomers[i], 32'd1024));
        wait_requested(newcomers[7]);
        tick(4);
        a1 = make_desc(CONN_A, 32'd1024);
        e1 = make_desc(CONN_E, 32'd1024);
        base = edge_count + 2;
        fill_release_edge = base + offset;
        send_at(a1, base);
        send_at(e1, base + k);
        wait_quiet();
        fill_hold_qpn = -1;
        check_accepted(a1, base, "A1");
        foreach (newcomers[i])
          expect_way(newcomers[i], 1, "new connection");
        if (!last_wb.exists(CONN_A))
          fail("scenario e: A was not written back");
        else if (was_issued(a1) && last_wb[CONN_A] != ctx_advance(issue_ctx[handle_of(a1)], 32'd1024, 10))
          fail("scenario e: writeback of A does not carry A1's context advanced by one");
        a2 = make_desc(CONN_A, 32'd1024);
        send(a2);
        wait_quiet();
        check_follows(a2, a1, "scenario e: A2");
      end
    end
    release_hold.delete();
    wait_quiet();
  endtask

  // f and g: fill completion of Y against release and pin writes of X in the same tag macro
  task automatic scenario_fill_against_writes();
    int x;
    int victims[4];
    int y;
    logic [127:0] x1;
    logic [127:0] x2;
    int base;
    int reach;
    int offset;
    int trial;
    int cycles;
    bit covered[7];
    int spacings[$];
    int offsets[$];
    x = connection(8'h04, 32'h04);
    for (int i = 0; i < 4; i++)
      victims[i] = connection(8'h08, 32'h20 + i);
    phase = "pins: scenario f, setup";
    configure_memory(4, 4, 0, 0, 0);
    clear_release_counters();
    warm(x);
    expect_way(x, 0, "X");
    warm(victims[0]);
    expect_way(victims[0], 0, "victim");
    pin_lines(victims[1], victims[2], victims[3]);
    for (int i = 1; i < 4; i++)
      expect_way(victims[i], i, "pinned line");

    // edges from X1 to its release, with no fill held
    x1 = make_desc(x, 32'd1024);
    x2 = make_desc(x, 32'd1024);
    watch_release_qpn = x;
    watch_release_edge = -1;
    base = edge_count + 2;
    send_at(x1, base);
    send_at(x2, base + 5);
    wait_quiet();
    reach = watch_release_edge - base;

    // f sweeps the fill from two cycles before to four after the release; g moves X2's pin around the release
    for (int off = -2; off <= 4; off++) begin
      spacings.push_back(5);
      offsets.push_back(off);
    end
    for (int spacing = 3; spacing <= 7; spacing++) begin
      for (int off = 0; off <= 2; off++) begin
        spacings.push_back(spacing);
        offsets.push_back(off);
      end
    end
    foreach (covered[i])
      covered[i] = 0;
    foreach (spacings[t]) begin
      trial = t;
      phase = $sformatf("pins: scenario f, X2 at edge %0d, fill %0d after the release", spacings[t], offsets[t]);
      if (t >= 7)
        phase = $sformatf("pins: scenario g, X2 at edge %0d, fill %0d after the release", spacings[t], offsets[t]);
      y = connection(8'h08, 32'h100 + 4 * trial);
      fill_hold_qpn = y;
      fill_release_edge = -1;
      fill_edge = -1;
      send(make_desc(y, 32'd1024));
      wait_requested(y);
      tick(4);
      x1 = make_desc(x, 32'd1024);
      x2 = make_desc(x, 32'd1024);
      watch_release_edge = -1;
      base = edge_count + 2;
      fill_release_edge = base + reach + 1 + offsets[t];
      send_at(x1, base);
      send_at(x2, base + spacings[t]);
      wait_issued();
      check_accepted(x1, base, "X1");
      check_accepted(x2, base + spacings[t], "X2");
      offset = fill_edge - watch_release_edge - 1;
      $display("scenario %s: X2 at edge %0d, Y's fill %0d cycles after the cycle of X's release", t < 7 ? "f" : "g",
               spacings[t], offset);
      if (t < 7 && offset >= -2 && offset <= 4)
        covered[offset + 2] = 1;
      wait_quiet();
      fill_hold_qpn = -1;
    end
    watch_release_qpn = -1;
    phase = "pins: scenario f";
    for (int off = -2; off <= 4; off++)
      if (!covered[off + 2])
        fail($sformatf("scenario setup: no fill of Y arrived %0d cycles after X's release", off));
    release_hold.delete();
    wait_quiet();
    read_release_counters();
    read_counters();
    wait_issued();
  endtask

  // h: two lookups in one set on consecutive edges, both searches heading for way 2
  task automatic scenario_two_lookups();
    logic [127:0] first;
    logic [127:0] second;
    int base;
    int writebacks;
    int way_first;
    int way_second;
    configure_memory(4, 4, 0, 0, 0);
    for (int trial = 0; trial < 4; trial++) begin
      phase = trial % 2 ? "fills: scenario h, B first" : "fills: scenario h, A first";
      if (trial / 2)
        phase = {phase, ", lines pinned"};
      clear_set(8'h05);
      if (trial / 2) begin
        pin_lines(CONN_C, CONN_E);
      end else begin
        warm(CONN_C);
        warm(CONN_E);
      end
      expect_way(CONN_C, 3, "C");
      expect_way(CONN_E, 1, "E");
      writebacks = wb_requests;
      first = make_desc(trial % 2 ? CONN_B : CONN_A, 32'd1024);
      second = make_desc(trial % 2 ? CONN_A : CONN_B, 32'd1024);
      base = edge_count + 2;
      send_at(first, base);
      send_at(second, base + 1);
      wait_issued();
      check_accepted(first, base, "first");
      check_accepted(second, base + 1, "second");
      if (was_issued(first) && was_issued(second)) begin
        way_first = issue_way_of[handle_of(first)];
        way_second = issue_way_of[handle_of(second)];
        if (way_first == way_second)
          fail($sformatf("scenario h: both lookups took way %0d", way_first));
        if (way_first % 2 != 0 || way_second % 2 != 0)
          fail($sformatf("scenario h: lines in ways %0d and %0d, expected the invalid ways 0 and 2", way_first, way_second));
      end
      if (wb_requests != writebacks)
        fail("scenario h: a valid line was replaced while the set had two invalid ways");
      release_hold.delete();
      wait_quiet();
    end
    read_counters();
    wait_issued();
  endtask

  // sustained workload, also the power workload; crowding puts every connection on qpn[9:8] = 0
  int lowest_per_kcycle;
  int lowest_batch_x100;

  task automatic workload_phase(string name, int warmup, int window);
    int per_kcycle;
    int batch_x100;
    int misses_x100;
    phase = name;
    generate_left = 0;
    tick(warmup);

    measure_edges = 0;
    measure_beats = 0;
    measure_batches = 0;
    measure_batch_beats = 0;
    measure_fills = 0;
    measure_writebacks = 0;
    measure_way = '{0, 0, 0, 0};
    measure = 1;
    tick(window);
    measure = 0;

    // descriptors per 1,000 cycles and batch size x100, both rounded down
    per_kcycle = measure_beats * 1000 / measure_edges;
    batch_x100 = measure_batches != 0 ? measure_batch_beats * 100 / measure_batches : 0;
    misses_x100 = measure_batches != 0 ? measure_fills * 100 / measure_batches : 0;
    if (per_kcycle < lowest_per_kcycle)
      lowest_per_kcycle = per_kcycle;
    if (batch_x100 < lowest_batch_x100)
      lowest_batch_x100 = batch_x100;
    $display("%s: issue_per_kcycle %0d", name, per_kcycle);
    $display("%s: batch_x100 %0d", name, batch_x100);
    $display("%s: %0d descriptors and %0d batches in %0d cycles, %0d fills (%0d per 100 batches), %0d writebacks",
             name, measure_beats, measure_batches, measure_edges, measure_fills, misses_x100, measure_writebacks);
    $display("%s: batches per way %0d %0d %0d %0d", name, measure_way[0], measure_way[1], measure_way[2], measure_way[3]);
  endtask

  // Pairs of one connection, with fills and pins answered at 36 to 40 cycles, in three working sets: 256 connections
  // four to a set with a different qpn[9:8] each, 2,048 random ones (about half of the lookups miss) and 16,384 random
  // ones (nearly every lookup misses).
  task automatic test_workload(bit crowd);
    set_readies(RDY_HIGH);
    generate_gap_percent = 0;
    generate_config_permille = 0;
    lowest_per_kcycle = 1000;
    lowest_batch_x100 = 800;

    // crowding keeps runs of one to four and answers within 20 cycles
    if (crowd) begin
      watchdog_edges = 16000;
      configure_memory(8, 20, 4, 20, 0);
      pool_random(1536, 1);
      generate_runs = '{1, 1, 2, 2, 2, 2, 2, 3, 3, 4};
      generate_on = 1;
      workload_phase("crowding, 1536 connections on qpn[9:8] = 0", 2000, 6000);
      generate_on = 0;
      return;
    end

    watchdog_edges = 48000;
    configure_memory(36, 40, 36, 40, 0);
    generate_runs = '{2};
    generate_distinct = 1;
    generate_on = 1;
    pool_sets(3, 64, 4, 16'h0150);
    workload_phase("workload, 256 connections", 3000, 10000);
    pool_random(2048, 0);
    workload_phase("workload, 2048 connections", 4000, 10000);
    pool_random(16384, 0);
    workload_phase("workload, 16384 connections", 2000, 10000);
    generate_on = 0;

    $display("FIGURE issue_per_kcycle %0d", lowest_per_kcycle);
    $display("FIGURE batch_x100 %0d", lowest_batch_x100);
  endtask

  // arrival to issue of a hit in an idle block
  task automatic test_latency();
    int qpns[4];
    int worst;
    phase = "latency";
    hit_known = 1;
    configure_memory(2, 6, 2, 6, 0);
    for (int k = 0; k < 4; k++) begin
      qpns[k] = connection(16 + 41 * k, 32'h40 + k);
      warm(qpns[k]);
    end

    worst = 0;
    for (int k = 0; k < 4; k++) begin
      tick(30);
      totals[EV_HIT]++;
      send(make_desc(qpns[k], 32'd1000));
      wait_issued();
      $display("latency: qpn %06h, line unpinned, %0d edges", qpns[k], last_latency);
      if (last_latency > worst)
        worst = last_latency;
      wait_quiet();
    end

    // the same with the line still pinned by the previous batch
    for (int k = 0; k < 4; k++) begin
      hold(qpns[k]);
      totals[EV_HIT]++;
      send(make_desc(qpns[k], 32'd1000));
      wait_issued();
      wait_quiet(0);
      tick(30);
      totals[EV_HIT]++;
      send(make_desc(qpns[k], 32'd3000));
      wait_issued();
      $display("latency: qpn %06h, line pinned, %0d edges", qpns[k], last_latency);
      if (last_latency > worst)
        worst = last_latency;
      unhold(qpns[k]);
      wait_quiet();
    end

    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("hit latency %0d edges, at most 8 allowed", worst));
    read_counters();
    wait_issued();
  endtask

  // orders and forwarding on one connection
  task automatic test_order();
    int a;
    int b;
    int first;
    int gaps;
    a = connection(8'h21, 32'h155);
    b = connection(8'h22, 32'h2AA);

    phase = "order: stream into a miss";
    configure_memory(30, 30, 1, 6, 0);
    track_qpn = a;
    track_edges.delete();
    for (int i = 0; i < 20; i++)
      send(make_desc(a, random_length()));
    first = issued_descriptors;
    while (issued_descriptors == first)
      tick();
    tick(3);
    send(make_desc(a, random_length()));
    wait_quiet();
    if (track_edges.size() != 21)
      fail($sformatf("stream of 21 descriptors gave %0d beats", track_edges.size()));
    for (int i = 1; i < track_edges.size(); i++)
      if (track_edges[i] != track_edges[i - 1] + 1)
        fail($sformatf("stream beat %0d at edge %0d, previous at %0d: not one beat per cycle", i, track_edges[i], track_edges[i - 1]));

    phase = "order: stream on a resident line";
    configure_memory(4, 12, 1, 6, 0);
    track_edges.delete();
    for (int i = 0; i < 24; i++)
      send(make_desc(a, random_length()));
    wait_quiet();
    gaps = 0;
    for (int i = 1; i < track_edges.size(); i++)
      if (track_edges[i] != track_edges[i - 1] + 1)
        gaps++;
    $display("order: resident stream of 24 issued with %0d empty edges", gaps);
    track_qpn = -1;

    phase = "order: back-to-back batches";
    warm(b);
    for (int spacing = 0; spacing <= 4; spacing++) begin
      for (int count = 2; count <= 3; count++) begin
        configure_memory(4, 12, pick(0, 3), 6, 0);
        send(make_desc(a, random_length()));
        for (int i = 1; i < count; i++)
          send(make_desc(a, random_length()), spacing);
        wait_quiet();
      end
    end

    scenario_forwarding();

    phase = "order: packet counts";
    send(make_desc(a, 32'd0));
    send(make_desc(a, 32'd2048));
    send(make_desc(a, 32'd2049));
    send(make_desc(a, 32'd1));
    send(make_desc(a, 32'd1023));
    send(make_desc(a, 32'd1024));
    send(make_desc(a, 32'd1025));
    send(make_desc(a, 32'hFFFF_FFFF));
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd0);
    send(make_desc(a, 32'd0));
    send(make_desc(a, 32'd1));
    send(make_desc(a, 32'd5));
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd15);
    send(make_desc(a, 32'd32768));
    send(make_desc(a, 32'd32769));
    send(make_desc(a, 32'd0));
    send(make_desc(b, 32'd0));
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd10);
    for (int i = 0; i < 6; i++)
      send(make_desc(i % 2 == 0 ? a : b, 32'd0), i % 3);
    wait_quiet();

    scenario_zero_length();
    scenario_moved_line();
  endtask

  // fills into way 1 while a stream of batches keeps way 1's hot-state macro busy with issue reads, so the fill
  // buffer fills up and ctx_fill_ready falls
  task automatic fills_behind_reads();
    int streams[5];
    int newcomers[8];
    int waits;
    int cycles;
    phase = "fills: fill buffer full, setup";
    configure_memory(2, 2, 4, 8, 0);
    for (int i = 0; i < 5; i++) begin
      streams[i] = connection(8'hD0 + i, 32'h1 + 4 * i);
      warm(streams[i]);
      expect_way(streams[i], 1, "stream connection");
    end
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("fills: fill buffer full, round %0d", round);
      for (int i = 0; i < 8; i++)
        newcomers[i] = connection(8'hE0 + 8 * round + i, 32'h5 + 4 * i);
      waits = fill_wait_edges;
      // the fills are held until every request has left, then return on consecutive edges
      fill_hold_qpn = newcomers[0];
      fill_release_edge = -1;
      for (int i = 0; i < 8; i++)
        send(make_desc(newcomers[i], 32'd1024));
      for (int i = 0; i < 40 + 4 * round; i++)
        send(make_desc(streams[i % 5], 32'd1024));
      wait_requested(newcomers[7]);
      tick(2 * round);
      fill_release_edge = edge_count + 1;
      wait_quiet();
      fill_hold_qpn = -1;
      for (int i = 0; i < 8; i++)
        expect_way(newcomers[i], 1, "new connection");
      $display("fills: fill buffer full, round %0d: fill beats waited %0d cycles", round, fill_wait_edges - waits);
      if (fill_wait_edges == waits)
        fail("scenario setup: ctx_fill_ready never fell while fills waited for issue reads");
    end
  endtask

  // A flushed line refilled into the same way after the context memory has changed its context. The next batch of the
  // connection must start from the fill, whether it follows the writeback at once or long after. Each connection has
  // qpn[9:8] = 0 in an empty set, so D1 and D2 both take way 0.
  task automatic refill_after_flush();
    int qpns[4];
    int gaps[4];
    int qpn;
    logic [127:0] changed;
    qpns = '{32'h12_3042, 32'h12_4042, 32'h12_5042, 32'h12_6042};
    gaps = '{8, 0, 100, 3000};
    changed = 128'h4444_5555_6666_7777_3333_0002_0000_0100;
    configure_memory(10, 10, 5, 5, 0);
    memory[qpns[0]] = 128'h4c2f_2f36_16fb_c98a_3b2c_7d0c_3f76_0349;

    foreach (qpns[i]) begin
      qpn = qpns[i];
      phase = $sformatf("fills: refill after a flush, D2 %0d cycles after the writeback", gaps[i]);
      send(make_desc(qpn, 32'd100));
      wait_quiet();
      expect_way(qpn, 0, "D1");
      send_flush(qpn);
      while (!memory_idle())
        tick();

      memory[qpn] = changed;
      ctx_expected[qpn] = changed;
      tick(gaps[i]);
      send(make_desc(qpn, 32'd100));
      wait_quiet();
      expect_way(qpn, 0, "D2");

      // the writeback is checked against the changed context advanced by D2
      send_flush(qpn);
      wait_quiet();
      if (!last_wb.exists(qpn) || last_wb[qpn] == changed)
        fail($sformatf("scenario setup: no writeback of qpn %06h after D2", qpn));
    end
  endtask

  // A dirty line evicted by another connection's allocation, its context changed in context memory, and the connection
  // refilled into the same way. Ways 0, 1 and 3 of set 37 hold pinned lines throughout, so way 2 is the only
  // replaceable way, and X, then Y, then X again take it. X comes back one edge behind Y, at its own writeback request,
  // or 0 to 3,000 cycles after its writeback has reached context memory. Except in the first case, Y follows X's batch
  // at once and takes the way when X's pin is back. The first round answers fills and releases at once, so that X is
  // refilled as soon as Y's pin is back. The second answers fills after 10 cycles and releases after 5.
  task automatic refill_after_eviction();
    int holders[3];
    int gaps[6];
    logic [31:0] lengths[3];
    int x;
    int y;
    int trial;
    int cycles;
    int base;
    logic [127:0] evictor;
    logic [127:0] returned[3];
    logic [127:0] changed;
    logic [127:0] expected;
    holders[0] = connection(8'h37, 32'h40);
    holders[1] = connection(8'h37, 32'h41);
    holders[2] = connection(8'h37, 32'h43);
    // -2 sends X one edge behind Y, -1 at X's writeback request; the others count from the writeback's arrival
    gaps = '{-2, -1, 0, 8, 100, 3000};
    lengths = '{32'd100, 32'd2048, 32'd4097};

    phase = "fills: refill after an eviction, setup";
    pin_lines(holders[0], holders[1], holders[2]);
    expect_way(holders[0], 0, "pinned line");
    expect_way(holders[1], 1, "pinned line");
    expect_way(holders[2], 3, "pinned line");

    trial = 0;
    for (int round = 0; round < 2; round++) begin
      configure_memory(10 * round, 10 * round, 5 * round, 5 * round, 0);
      foreach (gaps[g]) begin
        x = connection(8'h37, 32'h52 + 4 * trial);
        y = connection(8'h37, 32'h80 + 4 * trial);
        if (gaps[g] == -2)
          phase = "fills: refill after an eviction, X one edge behind Y";
        else if (gaps[g] == -1)
          phase = "fills: refill after an eviction, X at its writeback request";
        else
          phase = $sformatf("fills: refill after an eviction, X %0d cycles after its writeback", gaps[g]);
        if (round == 1)
          phase = {phase, ", fills after 10 cycles"};
        changed = {16'h4E00 + 16'(trial), 64'h5555_6666_7777_3333, 24'h00_0200 + 24'(trial), 24'h00_0100 + 24'(trial)};
        // every third trial starts from the last sequence numbers before the wrap
        if (trial % 3 == 2)
          changed[47:0] = {24'hFF_FFFF, 24'hFF_FFFF};
        evictor = make_desc(y, 32'd1024);
        foreach (returned[i])
          returned[i] = make_desc(x, lengths[i]);

        // X dirty in way 2, then evicted by Y
        send(make_desc(x, 32'd1024));
        send(make_desc(x, 32'd1024));
        if (gaps[g] == -2) begin
          wait_quiet();
          base = edge_count + 2;
          send_at(evictor, base);
          send_at(returned[0], base + 1);
          send(returned[1]);
          send(returned[2]);
        end else begin
          send(evictor);
        end

        cycles = 0;
        while (!(resident.exists(x) && !resident[x]) && cycles < 400) begin
          tick();
          cycles++;
        end
        expect_way(x, 2, "X before its eviction");
        if (gaps[g] == -1)
          foreach (returned[i])
            send(returned[i]);

        // the context memory changes X once its writeback has landed
        while (!last_wb.exists(x) && cycles < 400) begin
          tick();
          cycles++;
        end
        if (!last_wb.exists(x))
          fail($sformatf("scenario setup: qpn %06h not written back after Y's allocation", x));
        if (resident.exists(x) && resident[x])
          fail($sformatf("scenario setup: fill of qpn %06h requested before its context was changed", x));
        memory[x] = changed;
        ctx_expected[x] = changed;
        last_wb.delete(x);
        if (gaps[g] >= 0) begin
          tick(gaps[g]);
          foreach (returned[i])
            send(returned[i]);
        end
        wait_quiet();

        if (gaps[g] == -2) begin
          check_accepted(evictor, base, "Y");
          check_accepted(returned[0], base + 1, "X");
        end
        expect_way(y, 2, "Y");
        expect_way(x, 2, "X refilled");
        if (!was_issued(returned[0]))
          fail("refill after an eviction: first beat of X missing");
        else if (issue_ctx[handle_of(returned[0])] != changed)
          fail($sformatf("refill after an eviction: first beat of X carries psn %06h msn %06h, expected psn %06h msn %06h",
                         issue_ctx[handle_of(returned[0])][23:0], issue_ctx[handle_of(returned[0])][47:24],
                         changed[23:0], changed[47:24]));
        check_follows(returned[1], returned[0], "refill after an eviction: second beat of X");
        check_follows(returned[2], returned[1], "refill after an eviction: third beat of X");

        // Y evicts X again, and X's writeback must carry the changed context advanced by its three beats
        expected = changed;
        foreach (lengths[i])
          expected = ctx_advance(expected, lengths[i], mtu_shift);
        send(make_desc(y, 32'd1024));
        wait_quiet();
        expect_way(y, 2, "Y back");
        if (!last_wb.exists(x))
          fail($sformatf("scenario setup: qpn %06h not written back after its refill", x));
        else if (last_wb[x] != expected)
          fail($sformatf("writeback of qpn %06h after its refill carries psn %06h msn %06h rest %020h, expected psn %06h msn %06h rest %020h",
                         x, last_wb[x][23:0], last_wb[x][47:24], last_wb[x][127:48], expected[23:0], expected[47:24],
                         expected[127:48]));
        trial++;
      end
    end

    phase = "fills: refill after an eviction, drain";
    clear_set(8'h37);
  endtask

  // A dirty line of set 05 evicted while its final state still waits in the write-back table, and the new line's fill
  // written before that entry has left the table. Sixteen fills into way 1 of other sets are held back and then return
  // on consecutive edges from just after A1's acceptance. Fill writes go ahead of write-backs, so A's entry stays in
  // the table, E's allocation takes A's state from it, and E's fill comes in right behind the held ones. The fill
  // write must remove A's entry, or A's state lands on E's line.
  task automatic fill_over_table_entry();
    int newcomers[16];
    logic [127:0] a1;
    logic [127:0] e1;
    logic [127:0] e2;
    logic [127:0] e3;
    logic [127:0] filled;
    logic [127:0] expected;
    logic [127:0] seen;
    int base;
    int trial;
    int behind;
    phase = "fills: fill over a table entry, setup";
    clear_set(8'h05);
    pin_lines(CONN_B, CONN_C, CONN_D);
    trial = 0;
    for (int latency = 0; latency <= 2; latency += 2) begin
      for (int release_at = 1; release_at <= 4; release_at++) begin
        phase = $sformatf("fills: fill over a table entry, held fills from edge %0d, latency %0d", release_at, latency);
        configure_memory(latency, latency, 0, 0, 0);
        warm(CONN_A);
        expect_way(CONN_A, 1, "A");
        set_context(CONN_E, 32'h50_0000 + 32'h111 * trial, 32'h30_0000 + 32'h7 * trial);
        filled = ctx_of(CONN_E);
        foreach (newcomers[i])
          newcomers[i] = connection(8'h70 + i, 32'h5 + 4 * i + 64 * trial);
        trial++;

        // held fills
        fill_hold_qpn = newcomers[0];
        fill_release_edge = -1;
        foreach (newcomers[i])
          send(make_desc(newcomers[i], 32'd1024));
        wait_requested(newcomers[15]);
        tick(4);

        // A1, then E1 and E2
        a1 = make_desc(CONN_A, 32'd3000);
        e1 = make_desc(CONN_E, 32'd1024);
        e2 = make_desc(CONN_E, 32'd4097);
        last_wb.delete(CONN_A);
        last_wb.delete(CONN_E);
        fill_taken_at.delete(CONN_E);
        base = edge_count + 2;
        fill_release_edge = base + release_at;
        send_at(a1, base);
        send_at(e1, base + 2);
        send(e2);
        wait_quiet();
        fill_hold_qpn = -1;
        check_accepted(a1, base, "A1");
        check_accepted(e1, base + 2, "E1");
        expect_way(CONN_E, 1, "E");
        foreach (newcomers[i])
          expect_way(newcomers[i], 1, "held fill");
        behind = fill_taken_at.exists(CONN_E) ? fill_taken_at[CONN_E] - fill_taken_at[newcomers[15]] : -1;
        if (behind < 1 || behind > 2)
          fail($sformatf("scenario setup: E's fill taken %0d edges after the last held fill, meant 1 or 2", behind));

        // A's writeback and E's first batch
        if (!last_wb.exists(CONN_A)) begin
          fail("fill over a table entry: A was not written back");
        end else if (was_issued(a1)) begin
          seen = last_wb[CONN_A];
          expected = ctx_advance(issue_ctx[handle_of(a1)], 32'd3000, mtu_shift);
          if (seen != expected)
            fail($sformatf("fill over a table entry: writeback of A carries psn %06h msn %06h, expected psn %06h msn %06h",
                           seen[23:0], seen[47:24], expected[23:0], expected[47:24]));
        end
        if (!was_issued(e1)) begin
          fail("fill over a table entry: E1 missing");
        end else begin
          seen = issue_ctx[handle_of(e1)];
          if (seen != filled)
            fail($sformatf("fill over a table entry: E1 carries psn %06h msn %06h rest %020h, expected the fill with psn %06h msn %06h rest %020h",
                           seen[23:0], seen[47:24], seen[127:48], filled[23:0], filled[47:24], filled[127:48]));
        end
        check_follows(e2, e1, "fill over a table entry: E2");

        // E's next batch from the macro
        e3 = make_desc(CONN_E, 32'd2048);
        send(e3);
        wait_quiet();
        check_follows(e3, e2, "fill over a table entry: E3");

        // E's writeback, the fill advanced by three beats
        expected = ctx_advance(filled, 32'd1024, mtu_shift);
        expected = ctx_advance(expected, 32'd4097, mtu_shift);
        expected = ctx_advance(expected, 32'd2048, mtu_shift);
        send_flush(CONN_E);
        wait_quiet();
        if (!last_wb.exists(CONN_E)) begin
          fail("fill over a table entry: E was not written back");
        end else begin
          seen = last_wb[CONN_E];
          if (seen != expected)
            fail($sformatf("fill over a table entry: writeback of E carries psn %06h msn %06h rest %020h, expected psn %06h msn %06h rest %020h",
                           seen[23:0], seen[47:24], seen[127:48], expected[23:0], expected[47:24], expected[127:48]));
        end
        foreach (newcomers[i])
          send_flush(newcomers[i]);
      end
    end
    release_hold.delete();
    wait_quiet();
  endtask

  // fills into sets whose victims hold other connections, and evictions that race with waiting descriptors
  task automatic test_fills();
    int latencies[3];
    int victims[4];
    int newcomer;
    int a;
    int others[4];
    int set;
    latencies = '{0, 1, 35};

    refill_after_flush();
    refill_after_eviction();

    for (int l = 0; l < 3; l++) begin
      phase = $sformatf("fills: victim replaced, fill after %0d cycles", latencies[l]);
      configure_memory(latencies[l], latencies[l], 1, 8, 0);
      set = 8'h40 + 16 * l;
      for (int v = 0; v < 4; v++) begin
        victims[v] = connection(set, 32'h10 + 32'h11 * v + l);
        warm(victims[v]);
      end
      newcomer = connection(set, 32'h77 + l);
      send(make_desc(newcomer, random_length()));
      send(make_desc(newcomer, random_length()));
      send(make_desc(newcomer, random_length()), 2);
      wait_quiet();
      // every victim comes back with the context it was written back with
      for (int v = 0; v < 4; v++) begin
        send(make_desc(victims[v], random_length()));
        send(make_desc(victims[v], random_length()), 1);
        wait_quiet();
      end
      send(make_desc(newcomer, random_length()));
      wait_quiet();
    end

    // a zero-pin line wanted by its own waiting descriptors and by another connection's lookup
    configure_memory(2, 10, 1, 4, 0);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd1);
    wait_issued();
    for (int trial = 0; trial < 6; trial++) begin
      phase = $sformatf("fills: eviction race, offset %0d", trial);
      set = 8'h90 + 8 * trial;
      a = connection(set, 32'h31 + trial);
      for (int x = 0; x < 4; x++)
        others[x] = connection(set, 32'h100 + 32'h10 * x + trial);
      warm(a);
      for (int x = 0; x < 3; x++) begin
        hold(others[x]);
        send(make_desc(others[x], random_length()));
      end
      for (int x = 0; x < 3; x++)
        wait_for_qpn(others[x]);
      hold(a);
      send(make_desc(a, random_length()));
      wait_for_qpn(a);
      send(make_desc(a, random_length()));
      send(make_desc(a, random_length()));
      send(make_desc(others[3], random_length()));
      send(make_desc(others[3], random_length()));
      tick(40);
      if (count_pending(a) != 2)
        fail($sformatf("qpn %06h issued past PIN_LIMIT 1", a));
      if (count_pending(others[3]) != 2)
        fail($sformatf("qpn %06h issued while every way of set %02h was pinned", others[3], set));
      unhold(a);
      tick(trial % 3);
      if (trial >= 3)
        send(make_desc(a, random_length()));
      tick(60);
      for (int x = 0; x < 3; x++)
        unhold(others[x]);
      wait_quiet();
    end
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
    wait_issued();

    scenario_two_lookups();
    scenario_evict_before_pin();
    scenario_waiting_evicted();
    scenario_evict_from_table();
    scenario_evict_behind_fills();
    fills_behind_reads();
    fill_over_table_entry();
  endtask

  // releases of one line that meet in the tag queue behind the pin operations of other connections
  task automatic releases_merged();
    int x;
    int way;
    release_t returned;
    configure_memory(2, 10, 2, 8, 0);
    x = connection(8'h72, 32'h444);
    pool_sets(8'h74, 4, 1, 32'h500);
    phase = "pins: merged releases, setup";
    warm(x);
    foreach (generate_pool[i])
      warm(generate_pool[i]);
    generate_runs = '{1, 2};
    generate_gap_percent = 0;
    generate_config_permille = 0;
    for (int round = 0; round < 6; round++) begin
      phase = round < 4 ? "pins: merged releases" : "pins: merged over-count releases";
      hold(x);
      for (int i = 0; i < 8; i++)
        send(make_desc(x, random_length()), 14);
      wait_for_qpn(x);
      tick(10);
      for (int i = release_queue.size() - 1; i >= 0; i--)
        if (release_queue[i].qpn == x)
          release_queue.delete(i);
      generate_on = 1;
      tick(30);
      way = line_way[x];
      if (round < 4) begin
        returned.kind = REL_NORMAL;
        for (int i = 0; i < pins_out[x]; i++) begin
          returned.data = {6'd1, 2'(way), 24'(x)};
          release_inject_queue.push_back(returned);
        end
      end else begin
        returned.kind = REL_OVER;
        returned.data = {6'(pins_out[x] + 1), 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
        returned.data = {6'd2, 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
        returned.kind = REL_ZERO;
        returned.data = {6'd0, 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
        returned.kind = REL_OVER;
        returned.data = {6'd1, 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
        returned.kind = REL_ZERO;
        returned.data = {6'd0, 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
        returned.data = {6'd0, 2'(way), 24'(x)};
        release_inject_queue.push_back(returned);
      end
      tick(40);
      generate_on = 0;
      unhold(x);
      wait_quiet();
      send_config(OP_READ, REG_REL_OVERCOUNT, 32'd0);
      wait_issued();
    end
    // a line whose pins were all returned is written back, not reported pinned
    send_flush(x);
  endtask

  // A release with count 0 changes nothing, so it takes no tag write port from a fill completion. Two lines of way 2
  // get a zero-count release in every cycle while the fills of four new lines of way 2 come back.
  task automatic zero_releases_against_fills();
    int lines[2];
    int newcomers[4];
    release_t zero;
    int start;
    int cycles;
    configure_memory(2, 2, 2, 8, 0);
    for (int round = 0; round < 2; round++) begin
      phase = $sformatf("pins: zero-count releases against fills, round %0d", round);
      for (int i = 0; i < 2; i++) begin
        lines[i] = connection(8'hA8 + 2 * round + i, 32'h602 + 4 * i);
        warm(lines[i]);
        expect_way(lines[i], 2, "released line");
      end
      for (int i = 0; i < 4; i++)
        newcomers[i] = connection(8'hB0 + 4 * round + i, 32'h702 + 4 * i);
      fill_hold_qpn = newcomers[0];
      fill_release_edge = -1;
      foreach (newcomers[i])
        send(make_desc(newcomers[i], 32'd1024));
      wait_requested(newcomers[3]);
      zero.kind = REL_ZERO;
      for (int i = 0; i < 160; i++) begin
        zero.data = {6'd0, 2'd2, 24'(lines[i % 2])};
        release_inject_queue.push_back(zero);
      end
      tick(20);
      start = edge_count;
      fill_release_edge = edge_count + 1;
      cycles = 0;
      while ((count_pending(newcomers[0]) + count_pending(newcomers[1]) + count_pending(newcomers[2])
              + count_pending(newcomers[3]) != 0) && cycles < 60) begin
        tick();
        cycles++;
      end
      if (release_inject_queue.size() == 0)
        fail("scenario setup: zero-count releases ran out before the fills were checked");
      if (cycles >= 60)
        fail("descriptors of four filled lines still waiting 60 cycles after their fills, behind zero-count releases");
      foreach (newcomers[i])
        expect_way(newcomers[i], 2, "new line");
      $display("pins: zero-count releases against fills, round %0d: new lines issued %0d cycles after the fills were let go",
               round, edge_count - start);
      wait_quiet();
      fill_hold_qpn = -1;
    end
  endtask

  // pin limit, full sets, release errors and unexpected fills
  task automatic test_pins();
    int a;
    int x;
    int y;
    int newcomer;
    int victims[4];
    int fills_before;
    release_t bad;

    phase = "pins: PIN_LIMIT 2";
    configure_memory(2, 10, 2, 8, 0);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd2);
    wait_issued();
    pin_check = 1;
    a = connection(8'h55, 32'h123);
    warm(a);
    hold(a);
    for (int i = 0; i < 6; i++)
      send(make_desc(a, random_length()), 14);
    while (source_queue.size() != 0)
      tick();
    tick(120);
    if (pins_out[a] != 2 || count_pending(a) != 4)
      fail($sformatf("at PIN_LIMIT 2 with no release, qpn %06h issued %0d batches and left %0d waiting, expected 2 and 4",
                     a, pins_out[a], count_pending(a)));
    unhold(a);
    wait_quiet();

    phase = "pins: PIN_LIMIT 1, merged releases";
    configure_memory(2, 10, 10, 30, 100);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd1);
    wait_issued();
    for (int i = 0; i < 8; i++)
      send(make_desc(a, random_length()), pick(0, 6));
    wait_quiet();

    // the allocation's pin is the only one allowed, so the batch behind the first must wait for a release
    phase = "pins: PIN_LIMIT 1, burst into a miss";
    for (int round = 0; round < 3; round++) begin
      newcomer = connection(8'h56 + round, 32'h321);
      for (int i = 0; i < 10 + 4 * round; i++)
        send(make_desc(newcomer, random_length()));
      wait_quiet();
    end
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
    send_config(OP_READ, REG_PIN_LIMIT, 32'd0);
    wait_issued();
    pin_check = 0;

    phase = "pins: every way pinned";
    configure_memory(2, 10, 2, 8, 0);
    for (int v = 0; v < 4; v++) begin
      victims[v] = connection(8'h66, 32'h21 + 32'h40 * v);
      hold(victims[v]);
      send(make_desc(victims[v], random_length()));
    end
    wait_issued();
    newcomer = connection(8'h66, 32'h5A5);
    send(make_desc(newcomer, random_length()));
    send(make_desc(newcomer, random_length()));
    send(make_desc(newcomer, random_length()), 3);
    tick(150);
    if (count_pending(newcomer) != 3)
      fail($sformatf("qpn %06h issued while every way of set 66 was pinned", newcomer));
    unhold(victims[2]);
    wait_for_qpn(newcomer);
    if (line_way[newcomer] != line_way[victims[2]])
      fail($sformatf("qpn %06h took way %0d, but only way %0d was free", newcomer, line_way[newcomer], line_way[victims[2]]));
    for (int v = 0; v < 4; v++)
      unhold(victims[v]);
    wait_quiet();

    scenario_fill_against_writes();

    phase = "pins: release errors in traffic";
    configure_memory(2, 20, 2, 20, 30);
    pool_sets(8'h05, 6, 4, 32'h300);
    generate_runs = '{1, 2, 2, 3, 5};
    generate_gap_percent = 20;
    generate_config_permille = 0;
    ready_mode[PORT_ISS] = RDY_RANDOM;
    ready_percent[PORT_ISS] = 80;
    generate_on = 1;
    x = connection(8'h70, 32'h222);
    y = connection(8'h71, 32'h333);
    hold(x);
    hold(y);
    send(make_desc(x, random_length()));
    send(make_desc(x, random_length()), 14);
    send(make_desc(y, random_length()));
    wait_for_qpn(x);
    wait_for_qpn(y);
    tick(20);
    bad.kind = REL_BAD_LINE;
    bad.data = {6'd1, 2'd0, 24'h80_0070};
    release_inject_queue.push_back(bad);
    bad.data = {6'd1, 2'(line_way[x] ^ 1), 24'(x)};
    release_inject_queue.push_back(bad);
    bad.data = {6'd5, 2'(line_way[y] ^ 2), 24'(y)};
    release_inject_queue.push_back(bad);
    bad.kind = REL_ZERO;
    bad.data = {6'd0, 2'(line_way[x]), 24'(x)};
    release_inject_queue.push_back(bad);
    bad.kind = REL_BAD_LINE;
    bad.data = {6'd0, 2'(line_way[x] ^ 3), 24'(x)};
    release_inject_queue.push_back(bad);
    bad.data = {6'd0, 2'd2, 24'h81_0070};
    release_inject_queue.push_back(bad);
    tick(40);
    for (int i = release_queue.size() - 1; i >= 0; i--)
      if (release_queue[i].qpn == x)
        release_queue.delete(i);
    bad.kind = REL_OVER;
    bad.data = {6'(pins_out[x] + 2), 2'(line_way[x]), 24'(x)};
    release_inject_queue.push_back(bad);
    tick(40);
    unhold(x);
    unhold(y);
    send(make_desc(x, random_length()));
    send(make_desc(y, random_length()));
    tick(300);
    generate_on = 0;
    set_readies(RDY_HIGH);
    wait_quiet();
    send_config(OP_READ, REG_REL_UNKNOWN, 32'd0);
    send_config(OP_READ, REG_REL_OVERCOUNT, 32'd0);
    send_config(OP_WRITE, REG_REL_UNKNOWN, 32'hFFFF_FFFF);
    send_config(OP_WRITE, REG_REL_OVERCOUNT, 32'd1);
    send_config(OP_READ, REG_REL_UNKNOWN, 32'd0);
    send_config(OP_READ, REG_REL_OVERCOUNT, 32'd0);
    wait_issued();

    releases_merged();
    zero_releases_against_fills();

    phase = "pins: unexpected fills";
    configure_memory(2, 10, 2, 8, 0);
    pool_sets(8'h0C, 8, 1, 32'h400);
    foreach (generate_pool[i])
      warm(generate_pool[i]);
    fills_before = fill_requests;
    generate_runs = '{1, 2, 3};
    generate_on = 1;
    for (int i = 0; i < 3; i++) begin
      tick(pick(30, 60));
      fill_inject_queue.push_back({rnd(), rnd(), rnd(), rnd()});
    end
    tick(100);
    generate_on = 0;
    wait_quiet();
    if (fill_requests != fills_before)
      fail("fill requested in a phase where every connection was resident");
    send_config(OP_READ, REG_FILL_UNEXPECTED, 32'd0);
    read_counters();
    wait_issued();
  endtask

  // registers, reserved opcodes, flushes and configuration writes in traffic
  task automatic test_config();
    int no_reg[6];
    int used[6];
    int x;
    int y;
    int fills_before;
    phase = "config: reset values";
    hit_known = 1;
    configure_memory(2, 12, 2, 10, 0);
    send_config(OP_READ, REG_MTU_SHIFT, 32'd0);
    send_config(OP_READ, REG_PIN_LIMIT, 32'd0);
    read_counters();
    wait_issued();

    phase = "config: reserved opcodes and missing registers";
    for (int op = 8'hF3; op <= 8'hFF; op++)
      send(make_config(8'(op), 16'(rnd()), rnd(), int'(rnd() & 32'hFF_FFFF)));
    no_reg = '{32'h0002, 32'h000F, 32'h0018, 32'h0100, 32'h8000, 32'hFFFF};
    foreach (no_reg[i]) begin
      send_config(OP_READ, 16'(no_reg[i]), rnd());
      send_config(OP_WRITE, 16'(no_reg[i]), rnd());
    end
    wait_issued();

    phase = "config: writes";
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd12);
    send_config(OP_READ, REG_MTU_SHIFT, 32'd0);
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'hFFFF_FFF3);
    send_config(OP_READ, REG_MTU_SHIFT, 32'd0);
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd10);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd0);
    send_config(OP_READ, REG_PIN_LIMIT, 32'd0);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'h1FF);
    send_config(OP_READ, REG_PIN_LIMIT, 32'd0);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
    // only addr_handle[15:0] selects the register
    send({48'hDEAD_BEEF_0001, REG_MTU_SHIFT, 32'd0, OP_READ, 24'h12_3456});
    send({48'h8000_0000_0000, REG_PIN_LIMIT, 32'd0, OP_READ, 24'h00_0001});
    wait_issued();

    phase = "config: counters";
    hit_known = 0;
    for (int i = 0; i < 6; i++)
      used[i] = connection(8'h33 + (i % 2) * 8'h40, 32'h51 + i * 3);
    for (int i = 0; i < 30; i++)
      send(make_desc(used[pick(0, 5)], random_length()), pick(0, 2));
    wait_quiet();
    read_counters();
    for (int i = 0; i < 8; i++)
      send_config(OP_WRITE, 16'h0010 + 16'(i), rnd());
    wait_issued();
    hit_known = 1;
    read_counters();
    wait_issued();
    for (int i = 0; i < 3; i++) begin
      wait_quiet();
      tick(10);
      totals[EV_HIT]++;
      send(make_desc(used[i], random_length()));
    end
    wait_quiet();
    read_counters();
    wait_issued();

    phase = "config: flush";
    x = used[0];
    y = used[1];
    send_flush(connection(8'h33, 32'h7777));
    send_flush(x);
    send_flush(x);
    fills_before = fill_requests;
    send(make_desc(x, random_length()));
    send(make_desc(x, random_length()));
    wait_quiet();
    if (fill_requests != fills_before + 1)
      fail($sformatf("flushed qpn %06h made %0d fill requests, expected 1", x, fill_requests - fills_before));
    hold(y);
    send(make_desc(y, random_length()));
    wait_issued();
    send_flush(y, 0);
    unhold(y);
    send_flush(y);
    send_flush(y);
    send_config(OP_READ, REG_WRITEBACKS, 32'd0);
    wait_issued();

    phase = "config: writes in traffic";
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ready_mode[PORT_ISS] = RDY_RANDOM;
        ready_percent[PORT_ISS] = 60;
      end
      for (int i = 0; i < 10; i++)
        send(make_desc(used[pick(0, 5)], random_length()));
      send_config(OP_WRITE, REG_MTU_SHIFT, 32'd6);
      for (int i = 0; i < 10; i++)
        send(make_desc(used[pick(0, 5)], random_length()));
      send_config(OP_WRITE, REG_PIN_LIMIT, 32'd3);
      for (int i = 0; i < 10; i++)
        send(make_desc(used[pick(0, 5)], random_length()));
      send_config(OP_WRITE, REG_MTU_SHIFT, 32'd14);
      send_config(OP_READ, REG_MTU_SHIFT, 32'd0);
      send_config(OP_READ, REG_DESC_ACCEPTED, 32'd0);
      for (int i = 0; i < 10; i++)
        send(make_desc(used[pick(0, 5)], random_length()));
      send_config(OP_WRITE, REG_MTU_SHIFT, 32'd10);
      send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
      send_config(OP_READ, REG_DESC_ISSUED, 32'd0);
      wait_quiet();
    end
    set_readies(RDY_HIGH);
  endtask

  // Post-reset access on every input in the first cycle its ready is high. The release names a connection of another
  // set, because a release and the lookup of its own connection may take effect in either order.
  task automatic access_after_reset(int qpn);
    release_t bad;
    send(make_desc(qpn, random_length()));
    bad.kind = REL_BAD_LINE;
    bad.data = {6'd1, 2'd1, 24'(qpn ^ 24'h00_5A80)};
    release_inject_queue.push_back(bad);
    fill_inject_queue.push_back({rnd(), rnd(), rnd(), rnd()});
    wait_up();
    wait_quiet();
    if (inject_edge != first_ready_edge[1])
      fail($sformatf("release offered during the tag clear taken at edge %0d, rel_ready first high at %0d",
                     inject_edge, first_ready_edge[1]));
    send_config(OP_READ, REG_MTU_SHIFT, 32'd0);
    send_config(OP_READ, REG_PIN_LIMIT, 32'd0);
    read_counters();
    wait_issued();
  endtask

  task automatic test_reset();
    int limit;
    watchdog_edges = 30000;
    configure_memory(2, 30, 2, 20, 20);
    pool_sets(8'h11, 8, 5, 32'h600);
    generate_runs = '{1, 2, 3, 4, 8};
    generate_gap_percent = 10;
    generate_config_permille = 0;

    phase = "reset: during a batch";
    send_config(OP_WRITE, REG_MTU_SHIFT, 32'd6);
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd9);
    ready_mode[PORT_ISS] = RDY_RANDOM;
    ready_percent[PORT_ISS] = 80;
    generate_on = 1;
    tick(400);
    limit = 0;
    while (!(iss_valid && in_batch) && limit < 2000) begin
      tick();
      limit++;
    end
    generate_on = 0;
    apply_reset(2);
    set_readies(RDY_HIGH);
    access_after_reset(connection(8'hA1, 32'h1234));

    phase = "reset: during a fill";
    configure_memory(40, 40, 2, 20, 20);
    generate_on = 1;
    tick(200);
    limit = 0;
    while (!(request_queue.size() != 0 && request_queue[0].op == 1 && edge_count > request_queue[0].edge_at + 5) && limit < 2000) begin
      tick();
      limit++;
    end
    generate_on = 0;
    apply_reset(1);
    configure_memory(2, 30, 2, 20, 20);
    access_after_reset(connection(8'hA2, 32'h2345));

    phase = "reset: window full";
    ready_mode[PORT_ISS] = RDY_LOW;
    generate_gap_percent = 0;
    generate_on = 1;
    limit = 0;
    while (desc_ready_low_run < 40 && limit < 3000) begin
      tick();
      limit++;
    end
    $display("reset: window holds %0d descriptors with desc_ready low", pending.size());
    generate_on = 0;
    apply_reset(5);
    set_readies(RDY_HIGH);
    access_after_reset(connection(8'hA3, 32'h3456));

    phase = "reset: idle";
    wait_quiet();
    apply_reset(1);
    access_after_reset(connection(8'hA4, 32'h4567));

    phase = "reset: during the tag clear";
    apply_reset(2);
    tick(60);
    apply_reset(3);
    access_after_reset(connection(8'hA5, 32'h5678));

    phase = "reset: traffic after reset";
    generate_gap_percent = 10;
    generate_on = 1;
    tick(600);
    generate_on = 0;
  endtask

  // random traffic with back-pressure everywhere, misses, evictions and writebacks
  task automatic test_random();
    int other[$];
    phase = "random";
    configure_memory(0, 40, 0, 40, 40);
    pool_sets(8'h13, 3, 5, 32'h200);
    other = generate_pool;
    pool_random(12, 0);
    foreach (other[i])
      generate_pool.push_back(other[i]);
    generate_runs = '{1, 1, 2, 3, 4, 6, 8, 9, 12};
    generate_gap_percent = 30;
    generate_gap_max = 4;
    generate_config_permille = 10;
    generate_on = 1;
    for (int chunk = 0; chunk < 9; chunk++) begin
      for (int p = 0; p < 3; p++) begin
        ready_mode[p] = pick(0, 2);
        ready_percent[p] = pick(40, 95);
      end
      tick(800);
      if (chunk % 3 == 2) begin
        phase = "random: flush";
        generate_on = 0;
        send_flush(generate_pool[rnd() % generate_pool.size()]);
        generate_on = 1;
        phase = "random";
      end
    end
    generate_on = 0;
  endtask

  // single-cycle pulses on every incoming ready
  task automatic test_backpressure();
    int limit;
    phase = "backpressure: pulses";
    configure_memory(0, 10, 0, 10, 30);
    pool_sets(8'h30, 4, 6, 32'h300);
    generate_runs = '{1, 2, 2, 3, 5, 8};
    generate_gap_percent = 10;
    generate_config_permille = 4;
    set_readies(RDY_PULSES);
    generate_on = 1;
    tick(4000);
    phase = "backpressure: random";
    set_readies(RDY_RANDOM, 50);
    tick(2000);

    // each output held off long enough to fill the queues behind it
    for (int p = 0; p < 3; p++) begin
      phase = $sformatf("backpressure: port %0d held low", p);
      set_readies(RDY_HIGH);
      ready_mode[p] = RDY_LOW;
      tick(p == PORT_ISS ? 500 : 300);
      set_readies(RDY_PULSES);
      tick(300);
    end
    generate_on = 0;

    // a few connections fill the window and the scan set, so batches leave entries behind that wait for pin results
    for (int round = 0; round < 2; round++) begin
      phase = $sformatf("backpressure: deep connections, round %0d", round);
      generate_on = 0;
      set_readies(RDY_HIGH);
      wait_quiet();
      send_config(OP_WRITE, REG_PIN_LIMIT, 32'(3 + round));
      wait_issued();
      configure_memory(0, 10, 10, 40, 0);
      pool_sets(8'h31 + round, 2, 2, 32'h380);
      generate_runs = '{12, 20, 30};
      generate_gap_percent = 0;
      generate_config_permille = 0;
      ready_mode[PORT_ISS] = RDY_LOW;
      generate_on = 1;
      limit = 0;
      while (desc_ready_low_run < 20 && limit < 2000) begin
        tick();
        limit++;
      end
      if (desc_ready_low_run < 20)
        fail("scenario setup: the window never filled");
      set_readies(round == 0 ? RDY_PULSES : RDY_RANDOM, 70);
      tick(500);
    end
    generate_on = 0;
    set_readies(RDY_HIGH);
    wait_quiet();
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd64);
  endtask

  // refill race of the review table (R17)
  // The blocked connection keeps SCAN_DEPTH - 1 entries at PIN_LIMIT and the leaving connection holds the last one,
  // so the older descriptor waits in the window until a release lets the leaving entry go.
  localparam int SCAN_DEPTH = 48;

  // one held pin goes back at edge at, with the timing of send_at
  task automatic release_at(int qpn, int at);
    release_t returned;
    if (edge_count > at - 2)
      fail($sformatf("scenario setup: release for edge %0d pushed at edge %0d", at, edge_count));
    while (edge_count < at - 2)
      tick();
    for (int i = 0; i < release_queue.size(); i++) begin
      if (release_queue[i].qpn == qpn) begin
        release_queue.delete(i);
        break;
      end
    end
    returned.kind = REL_NORMAL;
    returned.data = {6'd1, 2'(line_way[qpn]), 24'(qpn)};
    release_inject_queue.push_back(returned);
  endtask

  // every transfer done but those of the held connections
  task automatic wait_settled(int limit = 2000);
    int cycles;
    cycles = 0;
    while ((source_queue.size() != 0 || desc_valid || !released_all() || !memory_idle()) && cycles < limit) begin
      tick();
      cycles++;
    end
    if (cycles >= limit)
      fail("scenario setup: block not settled");
    tick(30);
  endtask

  task automatic refill_setup(int blocked, int leaving);
    int count;
    while (count_pending(blocked) > SCAN_DEPTH - 1) begin
      count = count_pending(blocked);
      release_at(blocked, edge_count + 3);
      wait_for_qpn(blocked, count - 8);
      wait_settled();
    end
    count = count_pending(blocked);
    for (int i = count; i < SCAN_DEPTH - 1; i++)
      send(make_desc(blocked, 32'd1024));
    if (count_pending(leaving) == 0)
      send(make_desc(leaving, 32'd1024));
    wait_settled();
    if (pending.size() != SCAN_DEPTH)
      fail($sformatf("scenario setup: %0d descriptors waiting, meant %0d", pending.size(), SCAN_DEPTH));
  endtask

  // the older descriptor is accepted older_at edges after the release, the newer one newer_at edges after it
  task automatic refill_trial(int blocked, int leaving, int older_qpn, int newer_qpn, int older_at, int newer_at,
                              output int leave_at, output int older_issue);
    logic [127:0] older;
    logic [127:0] newer;
    logic [127:0] leaver;
    int base;
    int cycles;
    bit sent_release;
    bit sent_older;
    bit sent_newer;
    refill_setup(blocked, leaving);
    leaver = '0;
    foreach (pending[i])
      if (int'(pending[i].data[23:0]) == leaving)
        leaver = pending[i].data;
    older = make_desc(older_qpn, 32'd1024);
    newer = make_desc(newer_qpn, 32'd1024);
    base = edge_count + 12;
    watch_release_qpn = leaving;
    watch_release_edge = -1;
    sent_release = 0;
    sent_older = 0;
    sent_newer = 0;
    while (!(sent_release && sent_older && sent_newer)) begin
      if (!sent_release && edge_count == base - 2) begin
        release_at(leaving, base);
        sent_release = 1;
      end
      if (!sent_older && edge_count == base + older_at - 2) begin
        send(older);
        sent_older = 1;
      end
      if (!sent_newer && edge_count == base + newer_at - 2) begin
        send(newer);
        sent_newer = 1;
      end
      tick();
    end

    cycles = 0;
    while ((!was_issued(older) || !was_issued(leaver) || (newer_qpn != blocked && !was_issued(newer))) && cycles < 300) begin
      tick();
      cycles++;
    end
    watch_release_qpn = -1;
    if (watch_release_edge != base)
      fail($sformatf("scenario setup: release of the leaving entry taken at edge %0d, meant %0d", watch_release_edge, base));
    check_accepted(older, base + older_at, "older descriptor");
    check_accepted(newer, base + newer_at, "newer descriptor");
    leave_at = was_issued(leaver) ? issue_at[handle_of(leaver)] - base : -1;
    older_issue = was_issued(older) ? issue_at[handle_of(older)] - base : -1;

    // the older descriptor is among the oldest SCAN_DEPTH waiting once the leaving entry has gone
    if (!was_issued(older))
      fail($sformatf("older descriptor of qpn %06h not issued 300 cycles after the release, with %0d waiting: the scan set does not hold the oldest",
                     older_qpn, pending.size()));
    if (newer_qpn == older_qpn) begin
      check_follows(newer, older, "newer descriptor");
      if (was_issued(older) && was_issued(newer) && issue_at[handle_of(newer)] <= issue_at[handle_of(older)])
        fail("newer descriptor issued before the older one of its connection");
    end else if (was_issued(newer)) begin
      fail($sformatf("descriptor of qpn %06h issued while its line holds PIN_LIMIT pins", newer_qpn));
    end
    if (count_pending(blocked) != pending.size())
      fail($sformatf("%0d descriptors of other connections still waiting", pending.size() - count_pending(blocked)));
  endtask

  task automatic test_refill();
    int blocked;
    int leaving;
    int stream;
    int leave_at;
    int older_issue;
    int reach;
    int variants[2];
    watchdog_edges = 60000;
    configure_memory(4, 4, 2, 6, 0);
    blocked = connection(8'h61, 32'h11);
    leaving = connection(8'h62, 32'h22);
    stream = connection(8'h63, 32'h33);
    variants = '{stream, blocked};

    phase = "refill: setup";
    send_config(OP_WRITE, REG_PIN_LIMIT, 32'd1);
    wait_issued();
    pin_check = 1;
    warm(blocked);
    warm(leaving);
    warm(stream);
    hold(blocked);
    hold(leaving);
    send(make_desc(blocked, 32'd1024));
    send(make_desc(leaving, 32'd1024));
    wait_issued();

    // the leaving entry's beat bounds the cycles in which its scan entry is freed
    phase = "refill: calibration";
    refill_trial(blocked, leaving, stream, stream, -6, -5, leave_at, older_issue);
    reach = leave_at;
    $display("refill: leaving entry issued %0d edges and the queued older descriptor %0d edges after the release",
             leave_at, older_issue);
    if (reach < 2 || reach > 40) begin
      fail($sformatf("scenario setup: leaving entry issued %0d edges after its release", reach));
      reach = 12;
    end

    foreach (variants[v]) begin
      for (int older_at = -3; older_at <= reach; older_at++) begin
        for (int step = 1; step <= 4; step++) begin
          phase = $sformatf("refill: %s, older at %0d, newer at %0d", v == 0 ? "same connection" : "blocked connection",
                            older_at, older_at + step);
          refill_trial(blocked, leaving, stream, variants[v], older_at, older_at + step, leave_at, older_issue);
        end
        $display("refill: %s, older descriptor at edge %0d of the release: issued at edge %0d",
                 v == 0 ? "same connection" : "blocked connection", older_at, older_issue);
      end
    end

    phase = "refill: drain";
    restore_pin_limit();
  endtask

  // main
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    foreach (holder[i])
      holder[i] = -1;
    set_readies(RDY_HIGH);
    check_arithmetic();

    rst_n <= 1'b0;
    tick(4);
    rst_n <= 1'b1;
    wait_up();
    phase = "run";

    case (test_name)
      "workload": test_workload(0);
      "crowding": test_workload(1);
      "latency": test_latency();
      "random": test_random();
      "order": test_order();
      "fills": test_fills();
      "pins": test_pins();
      "config": test_config();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "refill": test_refill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
