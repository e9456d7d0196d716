// Remote key lookup engine
module lookup_engine #(
  parameter logic [7:0] RING_NODE_ID = 8'h01
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [319:0] hreq_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [511:0] cpl_data,
  output logic         cpl_last,

  output logic         rreq_valid,
  output logic [127:0] rreq_data,
  input  logic         rreq_credit,
  output logic         rreq_active,

  input  logic         rsp_tvalid,
  output logic         rsp_tready,
  input  logic [511:0] rsp_tdata,
  input  logic         rsp_tlast,
  input  logic [8:0]   rsp_tid,
  input  logic         rsp_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import lookup_pkg::*;

  // Resets
  logic rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  assign scan_out = '0;

  // Configuration ring and core registers
  logic         cfg_req;
  logic [50:0]  cfg_data;
  logic         cfg_ack;
  logic         cfg_needed;
  logic         core_quiet;
  logic         snap_req;
  logic         snap_ack;
  logic [223:0] snap_data;

  ring_node #(.RING_NODE_ID(RING_NODE_ID)) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_needed     (cfg_needed),
    .core_quiet     (core_quiet),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data)
  );

  logic        enable;
  logic [41:0] table_mask;
  logic [7:0]  retry_limit;
  logic        config_valid;
  logic        count_lookup;
  logic        count_hit;
  logic        count_miss;
  logic        count_retry;
  logic        count_inconsistent;
  logic        count_transport_error;
  logic        count_unexpected;

  core_config u_core_config (
    .clk                   (clk),
    .rst                   (rst),
    .enable                (enable),
    .table_mask            (table_mask),
    .retry_limit           (retry_limit),
    .config_valid          (config_valid),
    .count_lookup          (count_lookup),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_retry           (count_retry),
    .count_inconsistent    (count_inconsistent),
    .count_transport_error (count_transport_error),
    .count_unexpected      (count_unexpected),
    .cfg_req               (cfg_req),
    .cfg_data              (cfg_data),
    .cfg_ack               (cfg_ack),
    .cfg_needed            (cfg_needed),
    .core_quiet            (core_quiet),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .snap_data             (snap_data)
  );

  // Intake
  logic          release_valid;
  logic [8:0]    release_context;
  logic          write_valid;
  logic [8:0]    write_context;
  logic [255:0]  write_key;
  hash_fields_t  write_hash;
  state_fields_t write_state;
  logic          write_grant;

  intake u_intake (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hreq_valid      (hreq_valid),
    .hreq_ready      (hreq_ready),
    .hreq_data       (hreq_data),
    .enable          (enable),
    .config_valid    (config_valid),
    .table_mask      (table_mask),
    .release_valid   (release_valid),
    .release_context (release_context),
    .write_valid     (write_valid),
    .write_context   (write_context),
    .write_key       (write_key),
    .write_hash      (write_hash),
    .write_state     (write_state),
    .write_grant     (write_grant),
    .count_lookup    (count_lookup)
  );

  // Context store
  logic [8:0]    port_context;
  logic [15:0]   port_group;
  logic [31:0]   port_member;
  logic [8:0]    skid_context;
  logic          skid_load;
  logic [8:0]    lookup_context;
  logic          lookup_load;
  logic          lookup_from_skid;
  logic          lookup_outstanding;
  logic          lookup_item;
  logic          response_read;
  logic          response_grant;
  logic [511:0]  pending;
  logic [8:0]    pick_context;
  logic [15:0]   issue_group;
  logic [31:0]   issue_member;
  logic          issue_item;
  logic          issue_read;
  logic          issue_grant;
  logic          sent;
  logic [8:0]    sent_context;
  logic [255:0]  read_key;
  hash_fields_t  read_hash;
  logic [47:0]   read_pointer;
  state_fields_t read_state;
  logic          writeback_valid;
  writeback_t    writeback;
  logic [2:0]    writeback_free_bank0;
  logic [2:0]    writeback_free_bank1;

  context_store u_context_store (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .port_context         (port_context),
    .port_group           (port_group),
    .port_member          (port_member),
    .skid_context         (skid_context),
    .skid_load            (skid_load),
    .lookup_context       (lookup_context),
    .lookup_load          (lookup_load),
    .lookup_from_skid     (lookup_from_skid),
    .lookup_outstanding   (lookup_outstanding),
    .lookup_item          (lookup_item),
    .response_read        (response_read),
    .response_grant       (response_grant),
    .pending              (pending),
    .issue_context        (pick_context),
    .issue_group          (issue_group),
    .issue_member         (issue_member),
    .issue_item           (issue_item),
    .issue_read           (issue_read),
    .issue_grant          (issue_grant),
    .sent                 (sent),
    .sent_context         (sent_context),
    .read_key             (read_key),
    .read_hash            (read_hash),
    .read_pointer         (read_pointer),
    .read_state           (read_state),
    .writeback_valid      (writeback_valid),
    .writeback            (writeback),
    .writeback_free_bank0 (writeback_free_bank0),
    .writeback_free_bank1 (writeback_free_bank1),
    .write_valid          (write_valid),
    .write_context        (write_context),
    .write_key            (write_key),
    .write_hash           (write_hash),
    .write_state          (write_state),
    .write_grant          (write_grant)
  );

  // Issue
  issue u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pending      (pending),
    .pick_context (pick_context),
    .read_group   (issue_group),
    .read_member  (issue_member),
    .read_kind    (issue_item),
    .read_request (issue_read),
    .read_grant   (issue_grant),
    .read_bucket       (read_hash.bucket),
    .read_item_address (read_pointer[47:6]),
    .read_item_length  (read_pointer[1:0]),
    .read_queue_pair   (read_state.queue_pair),
    .sent         (sent),
    .sent_context (sent_context),
    .rreq_valid   (rreq_valid),
    .rreq_data    (rreq_data),
    .rreq_credit  (rreq_credit),
    .rreq_active  (rreq_active)
  );

  // Response ingress
  logic         slot_allocate;
  logic [4:0]   next_slot;
  logic [5:0]   free_slots;
  logic         buffer_write;
  logic [6:0]   buffer_write_address;
  logic [511:0] buffer_write_data;
  logic         decision_slot_release;
  logic [4:0]   decision_released_slot;
  logic         record_valid;
  record_t      record;
  logic [4:0]   record_slot;
  logic [2:0]   reserve;
  logic [3:0]   record_free;
  logic [6:0]   stage_free;

  response_ingress u_response_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .rsp_tvalid            (rsp_tvalid),
    .rsp_tready            (rsp_tready),
    .rsp_tdata             (rsp_tdata),
    .rsp_tlast             (rsp_tlast),
    .rsp_tid               (rsp_tid),
    .rsp_tuser             (rsp_tuser),
    .port_context          (port_context),
    .port_group            (port_group),
    .port_member           (port_member),
    .skid_context          (skid_context),
    .skid_load             (skid_load),
    .lookup_context        (lookup_context),
    .lookup_load           (lookup_load),
    .lookup_from_skid      (lookup_from_skid),
    .lookup_outstanding    (lookup_outstanding),
    .lookup_item           (lookup_item),
    .response_read         (response_read),
    .response_grant        (response_grant),
    .read_key              (read_key),
    .read_hash             (read_hash),
    .read_pointer          (read_pointer),
    .read_state            (read_state),
    .writeback_valid       (writeback_valid),
    .writeback             (writeback),
    .writeback_free_bank0  (writeback_free_bank0),
    .writeback_free_bank1  (writeback_free_bank1),
    .slot_allocate         (slot_allocate),
    .next_slot             (next_slot),
    .free_slots            (free_slots),
    .buffer_write          (buffer_write),
    .buffer_write_address  (buffer_write_address),
    .buffer_write_data     (buffer_write_data),
    .slot_release          (decision_slot_release),
    .released_slot         (decision_released_slot),
    .record_valid          (record_valid),
    .record                (record),
    .record_slot           (record_slot),
    .reserve               (reserve),
    .record_free           (record_free),
    .stage_free            (stage_free),
    .release_valid         (release_valid),
    .release_context       (release_context),
    .retry_limit           (retry_limit),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_retry           (count_retry),
    .count_inconsistent    (count_inconsistent),
    .count_transport_error (count_transport_error),
    .count_unexpected      (count_unexpected)
  );

  // Item buffer
  logic         buffer_read;
  logic [6:0]   buffer_read_address;
  logic [511:0] buffer_read_data;
  logic         completion_slot_release;
  logic [4:0]   completion_released_slot;

  item_buffer u_item_buffer (
    .clk             (clk),
    .rst             (rst),
    .allocate        (slot_allocate),
    .next_slot       (next_slot),
    .free_slots      (free_slots),
    .write_enable    (buffer_write),
    .write_address   (buffer_write_address),
    .write_data      (buffer_write_data),
    .read_enable     (buffer_read),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .release_a       (decision_slot_release),
    .released_slot_a (decision_released_slot),
    .release_b       (completion_slot_release),
    .released_slot_b (completion_released_slot)
  );

  // Completion
  completion u_completion (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record              (record),
    .record_slot         (record_slot),
    .reserve             (reserve),
    .record_free         (record_free),
    .stage_free          (stage_free),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .slot_release        (completion_slot_release),
    .released_slot       (completion_released_slot),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .cpl_last            (cpl_last)
  );

endmodule
