module txs #(
  parameter int SCAN_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [31:0]  rel_data,

  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [255:0] iss_data,
  output logic         iss_last,
  output logic [1:0]   iss_way,

  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [39:0]  ctx_req_data,

  input  logic         ctx_fill_valid,
  output logic         ctx_fill_ready,
  input  logic [127:0] ctx_fill_data,

  output logic         ctx_wb_valid,
  input  logic         ctx_wb_ready,
  output logic [127:0] ctx_wb_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset stages
  logic reset_early;
  logic reset;

  // configuration
  logic [3:0] cfg_mtu_shift;
  logic [7:0] cfg_pin_limit;

  // ingress to window
  logic         ingress_desc_valid;
  logic [127:0] ingress_desc_data;
  logic         window_desc_ready;

  // ingress to issue, configuration responses
  logic         ingress_resp_valid;
  logic [255:0] ingress_resp_data;
  logic         issue_resp_ready;

  // ingress to tags, flush
  logic        ingress_flush_valid;
  logic [23:0] ingress_flush_qpn;
  logic        tags_flush_done;
  logic [7:0]  tags_flush_status;

  // window to scan, insert
  logic        window_insert_valid;
  logic [23:0] window_insert_qpn;
  logic [7:0]  window_insert_opcode;
  logic [31:0] window_insert_length;
  logic [7:0]  window_insert_slot;
  logic        scan_insert_ready;

  // scan to tags, lookup
  logic        scan_lookup_valid;
  logic [23:0] scan_lookup_qpn;
  logic        tags_lookup_ready;

  // tags to scan, lookup event bus
  logic        tags_lookup_event_valid;
  logic [1:0]  tags_lookup_event_kind;
  logic [1:0]  tags_lookup_event_way;
  logic        tags_lookup_event_at_limit;
  logic        tags_lookup_event_pinned;
  logic        tags_lookup_evict_valid;
  logic [1:0]  tags_lookup_evict_way;

  // tags to scan, line event bus
  logic        tags_line_event_valid;
  logic [7:0]  tags_line_event_set;
  logic [1:0]  tags_line_event_way;
  logic        tags_line_event_limit_valid;
  logic        tags_line_event_limit_value;
  logic        tags_line_event_set_free;
  logic        tags_line_event_evict;
  logic        tags_line_event_pin_valid;
  logic [1:0]  tags_line_event_pin_batch;
  logic [1:0]  tags_line_event_pin_code;

  // tags to scan, fill event bus
  logic        tags_fill_event_valid;
  logic [7:0]  tags_fill_event_set;
  logic [1:0]  tags_fill_event_way;

  // scan to tags, pin of a later batch
  logic        scan_pin_valid;
  logic [23:0] scan_pin_qpn;
  logic [1:0]  scan_pin_way;
  logic [1:0]  scan_pin_batch;
  logic        tags_pin_ready;

  // scan to issue, batches and members
  logic        scan_batch_valid;
  logic [1:0]  scan_batch_id;
  logic [23:0] scan_batch_qpn;
  logic [1:0]  scan_batch_way;
  logic [3:0]  scan_batch_count;
  logic        issue_batch_ready;
  logic        issue_member_read;
  logic [1:0]  issue_member_batch;
  logic [2:0]  issue_member_index;
  logic [7:0]  scan_member_slot;
  logic [7:0]  scan_member_opcode;
  logic [31:0] scan_member_length;
  logic        issue_batch_done;
  logic [1:0]  issue_batch_done_id;

  // issue to window, handle reads; the read-open flag also goes to the context data unit
  logic        issue_read_open;
  logic        issue_handle_read;
  logic [7:0]  issue_handle_slot;
  logic [63:0] window_handle_data;

  // release to tags
  logic        release_op_valid;
  logic [23:0] release_op_qpn;
  logic [1:0]  release_op_way;
  logic [5:0]  release_op_count;
  logic        tags_release_ready;

  // tags to context data, allocations and flushes
  logic        tags_alloc_valid;
  logic [7:0]  tags_alloc_set;
  logic [1:0]  tags_alloc_way;
  logic        tags_alloc_victim_dirty;
  logic [23:0] tags_alloc_victim_qpn;
  logic        tags_alloc_fill;
  logic [23:0] tags_alloc_qpn;
  logic        data_alloc_ready;

  // context data to tags, fill written
  logic        data_fill_done_valid;
  logic [7:0]  data_fill_done_set;
  logic [1:0]  data_fill_done_way;

  // issue to context data, context reads and final states
  logic         issue_ctx_read;
  logic [7:0]   issue_ctx_set;
  logic [1:0]   issue_ctx_way;
  logic [23:0]  issue_ctx_qpn;
  logic [127:0] data_ctx_state;
  logic         issue_wb_valid;
  logic [7:0]   issue_wb_set;
  logic [1:0]   issue_wb_way;
  logic [23:0]  issue_wb_qpn;
  logic [127:0] issue_wb_state;
  logic         data_wb_ready;

  // context data to context port
  logic         data_req_valid;
  logic [1:0]   data_req_op;
  logic [23:0]  data_req_qpn;
  logic [7:0]   data_req_set;
  logic [1:0]   data_req_way;
  logic         port_req_ready;
  logic         data_wb_data_valid;
  logic [127:0] data_wb_data;
  logic         port_wb_ready;
  logic         port_wb_empty;
  logic         port_fill_valid;
  logic [7:0]   port_fill_set;
  logic [1:0]   port_fill_way;
  logic [127:0] port_fill_data;
  logic         data_fill_ready;

  // status
  logic tags_clear_busy;
  logic window_idle;
  logic scan_idle;
  logic tags_idle;
  logic data_idle;
  logic issue_idle;
  logic port_idle;
  logic issue_count_issued;
  logic tags_count_hit;
  logic tags_count_miss;
  logic tags_count_rel_unknown;
  logic tags_count_rel_overcount;
  logic data_count_writeback;
  logic port_count_fill_unexpected;

  txs_ingress u_ingress (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .reset_early                (reset_early),
    .reset                      (reset),
    .desc_valid                 (desc_valid),
    .desc_ready                 (desc_ready),
    .desc_data                  (desc_data),
    .ingress_desc_valid         (ingress_desc_valid),
    .ingress_desc_data          (ingress_desc_data),
    .window_desc_ready          (window_desc_ready),
    .ingress_resp_valid         (ingress_resp_valid),
    .ingress_resp_data          (ingress_resp_data),
    .issue_resp_ready           (issue_resp_ready),
    .ingress_flush_valid        (ingress_flush_valid),
    .ingress_flush_qpn          (ingress_flush_qpn),
    .tags_flush_done            (tags_flush_done),
    .tags_flush_status          (tags_flush_status),
    .cfg_mtu_shift              (cfg_mtu_shift),
    .cfg_pin_limit              (cfg_pin_limit),
    .tags_clear_busy            (tags_clear_busy),
    .window_idle                (window_idle),
    .scan_idle                  (scan_idle),
    .tags_idle                  (tags_idle),
    .data_idle                  (data_idle),
    .issue_idle                 (issue_idle),
    .port_idle                  (port_idle),
    .issue_count_issued         (issue_count_issued),
    .tags_count_hit             (tags_count_hit),
    .tags_count_miss            (tags_count_miss),
    .tags_count_rel_unknown     (tags_count_rel_unknown),
    .tags_count_rel_overcount   (tags_count_rel_overcount),
    .data_count_writeback       (data_count_writeback),
    .port_count_fill_unexpected (port_count_fill_unexpected)
  );

  txs_window u_window (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .ingress_desc_valid   (ingress_desc_valid),
    .ingress_desc_data    (ingress_desc_data),
    .window_desc_ready    (window_desc_ready),
    .window_insert_valid  (window_insert_valid),
    .window_insert_qpn    (window_insert_qpn),
    .window_insert_opcode (window_insert_opcode),
    .window_insert_length (window_insert_length),
    .window_insert_slot   (window_insert_slot),
    .scan_insert_ready    (scan_insert_ready),
    .issue_read_open      (issue_read_open),
    .issue_handle_read    (issue_handle_read),
    .issue_handle_slot    (issue_handle_slot),
    .window_handle_data   (window_handle_data),
    .window_idle          (window_idle)
  );

  txs_scan #(
    .SCAN_DEPTH (SCAN_DEPTH)
  ) u_scan (
    .clk                         (clk),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .window_insert_valid         (window_insert_valid),
    .window_insert_qpn           (window_insert_qpn),
    .window_insert_opcode        (window_insert_opcode),
    .window_insert_length        (window_insert_length),
    .window_insert_slot          (window_insert_slot),
    .scan_insert_ready           (scan_insert_ready),
    .scan_lookup_valid           (scan_lookup_valid),
    .scan_lookup_qpn             (scan_lookup_qpn),
    .tags_lookup_ready           (tags_lookup_ready),
    .tags_lookup_event_valid     (tags_lookup_event_valid),
    .tags_lookup_event_kind      (tags_lookup_event_kind),
    .tags_lookup_event_way       (tags_lookup_event_way),
    .tags_lookup_event_at_limit  (tags_lookup_event_at_limit),
    .tags_lookup_event_pinned    (tags_lookup_event_pinned),
    .tags_lookup_evict_valid     (tags_lookup_evict_valid),
    .tags_lookup_evict_way       (tags_lookup_evict_way),
    .tags_line_event_valid       (tags_line_event_valid),
    .tags_line_event_set         (tags_line_event_set),
    .tags_line_event_way         (tags_line_event_way),
    .tags_line_event_limit_valid (tags_line_event_limit_valid),
    .tags_line_event_limit_value (tags_line_event_limit_value),
    .tags_line_event_set_free    (tags_line_event_set_free),
    .tags_line_event_evict       (tags_line_event_evict),
    .tags_line_event_pin_valid   (tags_line_event_pin_valid),
    .tags_line_event_pin_batch   (tags_line_event_pin_batch),
    .tags_line_event_pin_code    (tags_line_event_pin_code),
    .tags_fill_event_valid       (tags_fill_event_valid),
    .tags_fill_event_set         (tags_fill_event_set),
    .tags_fill_event_way         (tags_fill_event_way),
    .scan_pin_valid              (scan_pin_valid),
    .scan_pin_qpn                (scan_pin_qpn),
    .scan_pin_way                (scan_pin_way),
    .scan_pin_batch              (scan_pin_batch),
    .tags_pin_ready              (tags_pin_ready),
    .scan_batch_valid            (scan_batch_valid),
    .scan_batch_id               (scan_batch_id),
    .scan_batch_qpn              (scan_batch_qpn),
    .scan_batch_way              (scan_batch_way),
    .scan_batch_count            (scan_batch_count),
    .issue_batch_ready           (issue_batch_ready),
    .issue_member_read           (issue_member_read),
    .issue_member_batch          (issue_member_batch),
    .issue_member_index          (issue_member_index),
    .scan_member_slot            (scan_member_slot),
    .scan_member_opcode          (scan_member_opcode),
    .scan_member_length          (scan_member_length),
    .issue_batch_done            (issue_batch_done),
    .issue_batch_done_id         (issue_batch_done_id),
    .scan_idle                   (scan_idle)
  );

  txs_ctx_tags u_ctx_tags (
    .clk                         (clk),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .cfg_pin_limit               (cfg_pin_limit),
    .scan_lookup_valid           (scan_lookup_valid),
    .scan_lookup_qpn             (scan_lookup_qpn),
    .tags_lookup_ready           (tags_lookup_ready),
    .tags_lookup_event_valid     (tags_lookup_event_valid),
    .tags_lookup_event_kind      (tags_lookup_event_kind),
    .tags_lookup_event_way       (tags_lookup_event_way),
    .tags_lookup_event_at_limit  (tags_lookup_event_at_limit),
    .tags_lookup_event_pinned    (tags_lookup_event_pinned),
    .tags_lookup_evict_valid     (tags_lookup_evict_valid),
    .tags_lookup_evict_way       (tags_lookup_evict_way),
    .tags_line_event_valid       (tags_line_event_valid),
    .tags_line_event_set         (tags_line_event_set),
    .tags_line_event_way         (tags_line_event_way),
    .tags_line_event_limit_valid (tags_line_event_limit_valid),
    .tags_line_event_limit_value (tags_line_event_limit_value),
    .tags_line_event_set_free    (tags_line_event_set_free),
    .tags_line_event_evict       (tags_line_event_evict),
    .tags_line_event_pin_valid   (tags_line_event_pin_valid),
    .tags_line_event_pin_batch   (tags_line_event_pin_batch),
    .tags_line_event_pin_code    (tags_line_event_pin_code),
    .tags_fill_event_valid       (tags_fill_event_valid),
    .tags_fill_event_set         (tags_fill_event_set),
    .tags_fill_event_way         (tags_fill_event_way),
    .scan_pin_valid              (scan_pin_valid),
    .scan_pin_qpn                (scan_pin_qpn),
    .scan_pin_way                (scan_pin_way),
    .scan_pin_batch              (scan_pin_batch),
    .tags_pin_ready              (tags_pin_ready),
    .release_op_valid            (release_op_valid),
    .release_op_qpn              (release_op_qpn),
    .release_op_way              (release_op_way),
    .release_op_count            (release_op_count),
    .tags_release_ready          (tags_release_ready),
    .ingress_flush_valid         (ingress_flush_valid),
    .ingress_flush_qpn           (ingress_flush_qpn),
    .tags_flush_done             (tags_flush_done),
    .tags_flush_status           (tags_flush_status),
    .tags_alloc_valid            (tags_alloc_valid),
    .tags_alloc_set              (tags_alloc_set),
    .tags_alloc_way              (tags_alloc_way),
    .tags_alloc_victim_dirty     (tags_alloc_victim_dirty),
    .tags_alloc_victim_qpn       (tags_alloc_victim_qpn),
    .tags_alloc_fill             (tags_alloc_fill),
    .tags_alloc_qpn              (tags_alloc_qpn),
    .data_alloc_ready            (data_alloc_ready),
    .data_fill_done_valid        (data_fill_done_valid),
    .data_fill_done_set          (data_fill_done_set),
    .data_fill_done_way          (data_fill_done_way),
    .tags_clear_busy             (tags_clear_busy),
    .tags_idle                   (tags_idle),
    .tags_count_hit              (tags_count_hit),
    .tags_count_miss             (tags_count_miss),
    .tags_count_rel_unknown      (tags_count_rel_unknown),
    .tags_count_rel_overcount    (tags_count_rel_overcount)
  );

  txs_ctx_data u_ctx_data (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .tags_alloc_valid        (tags_alloc_valid),
    .tags_alloc_set          (tags_alloc_set),
    .tags_alloc_way          (tags_alloc_way),
    .tags_alloc_victim_dirty (tags_alloc_victim_dirty),
    .tags_alloc_victim_qpn   (tags_alloc_victim_qpn),
    .tags_alloc_fill         (tags_alloc_fill),
    .tags_alloc_qpn          (tags_alloc_qpn),
    .data_alloc_ready        (data_alloc_ready),
    .data_fill_done_valid    (data_fill_done_valid),
    .data_fill_done_set      (data_fill_done_set),
    .data_fill_done_way      (data_fill_done_way),
    .issue_read_open         (issue_read_open),
    .issue_ctx_read          (issue_ctx_read),
    .issue_ctx_set           (issue_ctx_set),
    .issue_ctx_way           (issue_ctx_way),
    .issue_ctx_qpn           (issue_ctx_qpn),
    .data_ctx_state          (data_ctx_state),
    .issue_wb_valid          (issue_wb_valid),
    .issue_wb_set            (issue_wb_set),
    .issue_wb_way            (issue_wb_way),
    .issue_wb_qpn            (issue_wb_qpn),
    .issue_wb_state          (issue_wb_state),
    .data_wb_ready           (data_wb_ready),
    .data_req_valid          (data_req_valid),
    .data_req_op             (data_req_op),
    .data_req_qpn            (data_req_qpn),
    .data_req_set            (data_req_set),
    .data_req_way            (data_req_way),
    .port_req_ready          (port_req_ready),
    .data_wb_data_valid      (data_wb_data_valid),
    .data_wb_data            (data_wb_data),
    .port_wb_ready           (port_wb_ready),
    .port_wb_empty           (port_wb_empty),
    .port_fill_valid         (port_fill_valid),
    .port_fill_set           (port_fill_set),
    .port_fill_way           (port_fill_way),
    .port_fill_data          (port_fill_data),
    .data_fill_ready         (data_fill_ready),
    .data_idle               (data_idle),
    .data_count_writeback    (data_count_writeback)
  );

  txs_ctx_port u_ctx_port (
    .clk                        (clk),
    .reset                      (reset),
    .reset_early                (reset_early),
    .scan_en                    (scan_en),
    .tags_clear_busy            (tags_clear_busy),
    .ctx_req_valid              (ctx_req_valid),
    .ctx_req_ready              (ctx_req_ready),
    .ctx_req_data               (ctx_req_data),
    .ctx_fill_valid             (ctx_fill_valid),
    .ctx_fill_ready             (ctx_fill_ready),
    .ctx_fill_data              (ctx_fill_data),
    .ctx_wb_valid               (ctx_wb_valid),
    .ctx_wb_ready               (ctx_wb_ready),
    .ctx_wb_data                (ctx_wb_data),
    .data_req_valid             (data_req_valid),
    .data_req_op                (data_req_op),
    .data_req_qpn               (data_req_qpn),
    .data_req_set               (data_req_set),
    .data_req_way               (data_req_way),
    .port_req_ready             (port_req_ready),
    .data_wb_data_valid         (data_wb_data_valid),
    .data_wb_data               (data_wb_data),
    .port_wb_ready              (port_wb_ready),
    .port_wb_empty              (port_wb_empty),
    .port_fill_valid            (port_fill_valid),
    .port_fill_set              (port_fill_set),
    .port_fill_way              (port_fill_way),
    .port_fill_data             (port_fill_data),
    .data_fill_ready            (data_fill_ready),
    .port_idle                  (port_idle),
    .port_count_fill_unexpected (port_count_fill_unexpected)
  );

  txs_release u_release (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (reset_early),
    .scan_en            (scan_en),
    .tags_clear_busy    (tags_clear_busy),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_data           (rel_data),
    .release_op_valid   (release_op_valid),
    .release_op_qpn     (release_op_qpn),
    .release_op_way     (release_op_way),
    .release_op_count   (release_op_count),
    .tags_release_ready (tags_release_ready)
  );

  txs_issue u_issue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cfg_mtu_shift       (cfg_mtu_shift),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_data            (iss_data),
    .iss_last            (iss_last),
    .iss_way             (iss_way),
    .scan_batch_valid    (scan_batch_valid),
    .scan_batch_id       (scan_batch_id),
    .scan_batch_qpn      (scan_batch_qpn),
    .scan_batch_way      (scan_batch_way),
    .scan_batch_count    (scan_batch_count),
    .issue_batch_ready   (issue_batch_ready),
    .issue_member_read   (issue_member_read),
    .issue_member_batch  (issue_member_batch),
    .issue_member_index  (issue_member_index),
    .scan_member_slot    (scan_member_slot),
    .scan_member_opcode  (scan_member_opcode),
    .scan_member_length  (scan_member_length),
    .issue_batch_done    (issue_batch_done),
    .issue_batch_done_id (issue_batch_done_id),
    .issue_read_open     (issue_read_open),
    .issue_handle_read   (issue_handle_read),
    .issue_handle_slot   (issue_handle_slot),
    .window_handle_data  (window_handle_data),
    .issue_ctx_read      (issue_ctx_read),
    .issue_ctx_set       (issue_ctx_set),
    .issue_ctx_way       (issue_ctx_way),
    .issue_ctx_qpn       (issue_ctx_qpn),
    .data_ctx_state      (data_ctx_state),
    .issue_wb_valid      (issue_wb_valid),
    .issue_wb_set        (issue_wb_set),
    .issue_wb_way        (issue_wb_way),
    .issue_wb_qpn        (issue_wb_qpn),
    .issue_wb_state      (issue_wb_state),
    .data_wb_ready       (data_wb_ready),
    .ingress_resp_valid  (ingress_resp_valid),
    .ingress_resp_data   (ingress_resp_data),
    .issue_resp_ready    (issue_resp_ready),
    .issue_idle          (issue_idle),
    .issue_count_issued  (issue_count_issued)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
