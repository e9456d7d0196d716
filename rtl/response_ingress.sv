// The response ingress runs each beat down the RSP0 to RSP4 pipeline. RSP0 checks the context flags
// and starts the context read on a response's first beat, RSP1 writes item beats to the item buffer,
// RSP2 meets the context words and RSP4 decides at the last beat between another READ and a record.
// Only RSP0 can stall, and rsp_tready falls while the beats already taken could need more item slots,
// write-back entries, record places or stage entries than are free.
module response_ingress (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      rsp_tvalid,
  output logic                      rsp_tready,
  input  logic [511:0]              rsp_tdata,
  input  logic                      rsp_tlast,
  input  logic [8:0]                rsp_tid,
  input  logic                      rsp_tuser,

  output logic [8:0]                port_context,
  output logic [15:0]               port_group,
  output logic [31:0]               port_member,
  output logic [8:0]                skid_context,
  output logic                      skid_load,
  output logic [8:0]                lookup_context,
  output logic                      lookup_load,
  output logic                      lookup_from_skid,
  input  logic                      lookup_outstanding,
  input  logic                      lookup_item,
  output logic                      response_read,
  input  logic                      response_grant,
  input  logic [255:0]              read_key,
  input  lookup_pkg::hash_fields_t  read_hash,
  input  logic [47:0]               read_pointer,
  input  lookup_pkg::state_fields_t read_state,

  output logic                      writeback_valid,
  output lookup_pkg::writeback_t    writeback,
  input  logic [2:0]                writeback_free_bank0,
  input  logic [2:0]                writeback_free_bank1,

  output logic                      slot_allocate,
  input  logic [4:0]                next_slot,
  input  logic [5:0]                free_slots,
  output logic                      buffer_write,
  output logic [6:0]                buffer_write_address,
  output logic [511:0]              buffer_write_data,
  output logic                      slot_release,
  output logic [4:0]                released_slot,

  output logic                      record_valid,
  output lookup_pkg::record_t       record,
  output logic [4:0]                record_slot,
  output logic [2:0]                reserve,
  input  logic [3:0]                record_free,
  input  logic [6:0]                stage_free,

  output logic                      release_valid,
  output logic [8:0]                release_context,

  input  logic [7:0]                retry_limit,
  output logic                      count_hit,
  output logic                      count_miss,
  output logic                      count_retry,
  output logic                      count_inconsistent,
  output logic                      count_transport_error,
  output logic                      count_unexpected
);

  import lookup_pkg::*;

  typedef struct packed {
    logic       last;
    logic       first;
    logic       user;
    logic       item;
    logic [2:0] index;
    logic [8:0] context_id;
  } beat_info_t;

  // Port register, open while rsp_tready is high
  logic         port_clk;
  logic         port_valid;
  logic [511:0] port_data;
  logic         port_last;
  logic         port_user;
  logic [8:0]   port_tid;

  clock_gate port_gate (
    .clk       (clk),
    .enable    (rsp_tready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= rsp_tdata;
    port_last <= rsp_tlast;
    port_user <= rsp_tuser;
    port_tid  <= rsp_tid;
  end

  // rsp_tid is also kept decoded, as a one-hot group of 32 contexts and a one-hot member, for the flag
  // read in the context store. This spares the read the fanout tree of a binary index.
  always_ff @(posedge clk) begin
    if (rsp_tready) begin
      for (int g = 0; g < 16; g++)
        port_group[g] <= rsp_tid[8:5] == 4'(g);
      for (int m = 0; m < 32; m++)
        port_member[m] <= rsp_tid[4:0] == 5'(m);
    end
  end

  // Skid entry
  logic         skid_clk;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_last;
  logic         skid_user;
  logic [8:0]   skid_tid;

  // RSP0
  logic         rsp0_valid;
  logic [511:0] rsp0_data;
  logic         rsp0_last;
  logic         rsp0_user;
  logic [8:0]   rsp0_tid;
  logic         rsp0_free;
  logic         rsp0_load;
  logic         take_skid;
  logic         take_port;
  logic         port_to_skid;
  logic         skid_valid_next;

  assign rsp0_load    = rsp0_free && (skid_valid || port_valid);
  assign take_skid    = rsp0_load && skid_valid;
  assign take_port    = rsp0_load && !skid_valid;
  assign port_to_skid = rsp_tready && port_valid && !take_port;

  assign skid_valid_next = (skid_valid && !take_skid) || port_to_skid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= rsp_tready ? rsp_tvalid : port_valid && !take_port;
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate skid_gate (
    .clk       (clk),
    .enable    (port_to_skid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_last <= port_last;
    skid_user <= port_user;
    skid_tid  <= port_tid;
  end

  logic rsp0_clk;

  clock_gate rsp0_gate (
    .clk       (clk),
    .enable    (rsp0_load),
    .scan_en   (scan_en),
    .gated_clk (rsp0_clk)
  );

  // Eight copies of skid_valid, one for each 64-bit lane of the RSP0 data select. Each copy runs on
  // its own state, so synthesis keeps them apart and each can be placed beside its lane.
  logic [7:0] skid_lane;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst)
        skid_lane[lane] <= 1'b0;
      else
        skid_lane[lane] <= (skid_lane[lane] && !rsp0_load) || port_to_skid;
    end
  end

  always_ff @(posedge rsp0_clk) begin
    for (int lane = 0; lane < 8; lane++)
      rsp0_data[64 * lane +: 64] <= skid_lane[lane] ? skid_data[64 * lane +: 64] : port_data[64 * lane +: 64];
    rsp0_last <= skid_valid ? skid_last : port_last;
    rsp0_user <= skid_valid ? skid_user : port_user;
    rsp0_tid  <= skid_valid ? skid_tid : port_tid;
  end

  // Response tracking and context check at RSP0
  logic       open;
  logic       open_expected;
  logic       open_item;
  logic [2:0] open_index;
  logic       first_0;
  logic       expected_0;
  logic       item_0;
  logic [2:0] index_0;
  logic       advance_0;

  // Flag reads in the context store
  assign port_context     = port_tid;
  assign skid_context     = skid_tid;
  assign skid_load        = port_to_skid;
  assign lookup_context   = rsp0_tid;
  assign lookup_load      = rsp0_load;
  assign lookup_from_skid = skid_valid;

  assign first_0        = !open;
  assign expected_0     = first_0 ? lookup_outstanding : open_expected;
  assign item_0         = first_0 ? lookup_item : open_item;
  assign index_0        = first_0 ? 3'd0 : open_index;
  assign response_read  = rsp0_valid && first_0 && lookup_outstanding;
  assign advance_0      = rsp0_valid && (!response_read || response_grant);
  assign rsp0_free      = !rsp0_valid || advance_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp0_valid <= 1'b0;
      open       <= 1'b0;
    end else begin
      if (rsp0_free)
        rsp0_valid <= skid_valid || port_valid;
      if (advance_0)
        open <= !rsp0_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_0) begin
      open_expected <= expected_0;
      open_item     <= item_0;
      open_index    <= index_0 == 3'd4 ? 3'd4 : index_0 + 3'd1;
    end
  end

  assign count_unexpected = advance_0 && first_0 && !lookup_outstanding;

  // RSP1
  logic         rsp1_valid;
  logic [511:0] rsp1_data;
  beat_info_t   rsp1;
  logic         rsp1_clk;
  logic [4:0]   current_slot;
  logic [4:0]   slot_1;

  always_ff @(posedge clk) begin
    if (rst)
      rsp1_valid <= 1'b0;
    else
      rsp1_valid <= advance_0 && expected_0;
  end

  clock_gate rsp1_gate (
    .clk       (clk),
    .enable    (advance_0 && expected_0),
    .scan_en   (scan_en),
    .gated_clk (rsp1_clk)
  );

  always_ff @(posedge rsp1_clk) begin
    rsp1_data       <= rsp0_data;
    rsp1.last       <= rsp0_last;
    rsp1.first      <= first_0;
    rsp1.user       <= rsp0_user;
    rsp1.item       <= item_0;
    rsp1.index      <= index_0;
    rsp1.context_id <= rsp0_tid;
  end

  // Item buffer slot and write
  assign slot_allocate = rsp1_valid && rsp1.item && rsp1.first;
  assign slot_1        = rsp1.first ? next_slot : current_slot;

  always_ff @(posedge clk)
    if (slot_allocate)
      current_slot <= next_slot;

  assign buffer_write         = rsp1_valid && rsp1.item && rsp1.index != 3'd4;
  assign buffer_write_address = {slot_1, rsp1.index[1:0]};
  assign buffer_write_data    = rsp1_data;

  // RSP2
  logic         rsp2_valid;
  logic [511:0] rsp2_data;
  beat_info_t   rsp2;
  logic [4:0]   slot_2;
  logic         rsp2_clk;

  always_ff @(posedge clk) begin
    if (rst)
      rsp2_valid <= 1'b0;
    else
      rsp2_valid <= rsp1_valid;
  end

  // Only first beats are compared, so later beats do not load the RSP2 data.
  clock_gate rsp2_gate (
    .clk       (clk),
    .enable    (rsp1_valid && rsp1.first),
    .scan_en   (scan_en),
    .gated_clk (rsp2_clk)
  );

  always_ff @(posedge rsp2_clk)
    rsp2_data <= rsp1_data;

  always_ff @(posedge clk) begin
    rsp2   <= rsp1;
    slot_2 <= slot_1;
  end

  // RSP3 and its copy of the context
  logic          rsp3_valid;
  beat_info_t    rsp3;
  logic [4:0]    slot_3;
  hash_fields_t  hash_3;
  logic [47:0]   pointer_3;
  state_fields_t state_3;
  logic          context_3_clk;

  always_ff @(posedge clk) begin
    if (rst)
      rsp3_valid <= 1'b0;
    else
      rsp3_valid <= rsp2_valid;
  end

  always_ff @(posedge clk) begin
    rsp3   <= rsp2;
    slot_3 <= slot_2;
  end

  clock_gate context_3_gate (
    .clk       (clk),
    .enable    (rsp2_valid && rsp2.first),
    .scan_en   (scan_en),
    .gated_clk (context_3_clk)
  );

  always_ff @(posedge context_3_clk) begin
    hash_3    <= read_hash;
    pointer_3 <= read_pointer;
    state_3   <= read_state;
  end

  // RSP4 and its copy of the context
  logic          rsp4_valid;
  beat_info_t    rsp4;
  logic [4:0]    slot_4;
  hash_fields_t  hash_4;
  logic [47:0]   pointer_4;
  state_fields_t state_4;
  logic          context_4_clk;
  logic          user_seen;

  always_ff @(posedge clk) begin
    if (rst)
      rsp4_valid <= 1'b0;
    else
      rsp4_valid <= rsp3_valid;
  end

  always_ff @(posedge clk) begin
    rsp4   <= rsp3;
    slot_4 <= slot_3;
  end

  clock_gate context_4_gate (
    .clk       (clk),
    .enable    (rsp3_valid && rsp3.first),
    .scan_en   (scan_en),
    .gated_clk (context_4_clk)
  );

  always_ff @(posedge context_4_clk) begin
    hash_4    <= hash_3;
    pointer_4 <= pointer_3;
    state_4   <= state_3;
  end

  // The retry limit check is registered beside state_4, because retry_limit comes from core_config at
  // the far side of the die. It compares the retries that state_4 will hold with the current limit, so
  // a new limit applies one cycle later than it would otherwise.
  logic [7:0] retries_next;
  logic       at_limit;

  assign retries_next = (rsp3_valid && rsp3.first) ? state_3.retries : state_4.retries;

  always_ff @(posedge clk)
    at_limit <= retries_next >= retry_limit;

  logic user_so_far;

  assign user_so_far = (!rsp4.first && user_seen) || rsp4.user;

  always_ff @(posedge clk)
    if (rsp4_valid)
      user_seen <= user_so_far;

  // Compare and verify
  logic        bucket_match;
  logic        bucket_miss;
  logic        bucket_changed;
  logic        bucket_overflow;
  logic [2:0]  bucket_slot;
  logic [47:0] bucket_pointer;
  logic        crc_ok;
  logic        key_match;
  logic [31:0] item_version;

  compare bucket_compare (
    .clk            (clk),
    .scan_en        (scan_en),
    .beat_valid     (rsp2_valid && !rsp2.item && rsp2.first),
    .beat           (rsp2_data),
    .fingerprint    (read_hash.fingerprint),
    .resume         (read_hash.resume),
    .resume_slot    (read_hash.slot),
    .resume_pointer (read_pointer),
    .advance        (rsp3_valid && !rsp3.item && rsp3.first),
    .match          (bucket_match),
    .miss           (bucket_miss),
    .changed        (bucket_changed),
    .overflow       (bucket_overflow),
    .slot           (bucket_slot),
    .pointer        (bucket_pointer)
  );

  verify item_verify (
    .clk          (clk),
    .scan_en      (scan_en),
    .beat_1_valid (rsp1_valid && rsp1.item),
    .beat_1       (rsp1_data),
    .beat_2_valid (rsp2_valid && rsp2.item),
    .beat_2_first (rsp2.first),
    .beat_2_version (rsp2_data[31:0]),
    .beat_2_key     (rsp2_data[319:64]),
    .key          (read_key),
    .beat_3_valid (rsp3_valid && rsp3.item),
    .beat_3_first (rsp3.first),
    .crc_ok       (crc_ok),
    .key_match    (key_match),
    .version      (item_version)
  );

  // Decision at the last beat
  logic          decide;
  logic          transport_error;
  logic [2:0]    last_index;
  logic          complete;
  logic          retry;
  logic          hit;
  hash_fields_t  next_hash;
  logic [47:0]   next_pointer;
  state_fields_t next_state;
  logic          next_item;
  logic [3:0]    status;
  logic [47:0]   record_pointer;
  logic [31:0]   record_version;
  logic [3:0]    item_beats;

  assign decide          = rsp4_valid && rsp4.last;
  assign last_index      = rsp4.item ? {1'b0, pointer_4[1:0]} : 3'd0;
  assign transport_error = user_so_far || rsp4.index != last_index;
  assign item_beats      = {2'b0, pointer_4[1:0]} + 4'd1;

  always_comb begin
    complete       = 1'b0;
    retry          = 1'b0;
    hit            = 1'b0;
    status         = STATUS_MISS;
    record_pointer = '0;
    record_version = '0;
    next_hash      = hash_4;
    next_pointer   = pointer_4;
    next_state     = state_4;
    next_item      = 1'b0;

    if (transport_error) begin
      complete = 1'b1;
      status   = STATUS_TRANSPORT_ERROR;
    end else if (!rsp4.item) begin
      if (bucket_changed && at_limit) begin
        complete       = 1'b1;
        status         = STATUS_INCONSISTENT;
        record_pointer = pointer_4;
        record_version = state_4.version;
      end else begin
        retry = bucket_changed;
        if (bucket_match) begin
          next_item        = 1'b1;
          next_pointer     = bucket_pointer;
          next_hash.slot   = bucket_slot;
          next_hash.resume = 1'b0;
        end else if (bucket_miss || !bucket_overflow) begin
          complete = 1'b1;
          status   = STATUS_MISS;
        end else if (hash_4.depth == 2'd3) begin
          complete = 1'b1;
          status   = STATUS_CHAIN_LIMIT;
        end else begin
          next_hash.bucket = bucket_pointer[47:6];
          next_hash.depth  = hash_4.depth + 2'd1;
          next_hash.slot   = '0;
          next_hash.resume = 1'b0;
        end
      end
    end else if (!crc_ok || item_version[0]) begin
      if (at_limit) begin
        complete       = 1'b1;
        status         = STATUS_INCONSISTENT;
        record_pointer = pointer_4;
        record_version = item_version;
      end else begin
        retry     = 1'b1;
        next_item = 1'b1;
      end
    end else if (!key_match) begin
      next_hash.resume   = 1'b1;
      next_state.version = item_version;
    end else begin
      complete       = 1'b1;
      hit            = 1'b1;
      status         = STATUS_HIT;
      record_pointer = pointer_4;
      record_version = item_version;
    end

    next_state.retries = state_4.retries + 8'(retry);
  end

  // Write-back of the next READ
  always_comb begin
    writeback.context_id = rsp4.context_id;
    writeback.item       = next_item;
    writeback.hash       = next_hash;
    writeback.pointer    = next_pointer;
    writeback.state      = next_state;
  end

  assign writeback_valid = decide && !complete;

  // Completion record
  always_comb begin
    record.retries    = next_state.retries;
    record.depth      = {1'b0, hash_4.depth} + 3'd1;
    record.version    = record_version;
    record.pointer    = record_pointer;
    record.queue_pair = state_4.queue_pair;
    record.tag        = state_4.tag;
    record.beats      = hit ? item_beats : 4'd0;
    record.status     = status;
  end

  assign record_slot     = slot_4;
  assign record_valid    = decide && complete;
  assign reserve         = record_valid ? (hit ? 3'(item_beats) + 3'd1 : 3'd1) : 3'd0;
  assign release_valid   = record_valid;
  assign release_context = rsp4.context_id;
  assign slot_release    = decide && rsp4.item && !hit;
  assign released_slot   = slot_4;

  assign count_hit             = record_valid && status == STATUS_HIT;
  assign count_miss            = record_valid && status == STATUS_MISS;
  assign count_inconsistent    = record_valid && status == STATUS_INCONSISTENT;
  assign count_transport_error = record_valid && status == STATUS_TRANSPORT_ERROR;
  assign count_retry           = decide && retry;

  // Admission by reservation, counting every beat taken but not yet decided
  logic [3:0] beats_in_flight;
  logic [3:0] slot_need;
  logic [3:0] record_need;
  logic [3:0] bank0_need;
  logic [3:0] bank1_need;
  logic [5:0] stage_need;
  logic [8:0] last_beats;
  logic [8:0] bank1_last;

  always_comb begin
    last_beats = {rsp_tready,
                  port_valid && port_last,
                  skid_valid && skid_last,
                  rsp0_valid && rsp0_last,
                  rsp1_valid && rsp1.last,
                  rsp2_valid && rsp2.last,
                  rsp3_valid && rsp3.last,
                  rsp4_valid && rsp4.last,
                  1'b1};
    bank1_last = {1'b0,
                  port_tid[0],
                  skid_tid[0],
                  rsp0_tid[0],
                  rsp1.context_id[0],
                  rsp2.context_id[0],
                  rsp3.context_id[0],
                  rsp4.context_id[0],
                  1'b0};

    beats_in_flight = 4'(rsp_tready) + 4'(port_valid) + 4'(skid_valid) + 4'(rsp0_valid)
                      + 4'(rsp1_valid) + 4'(rsp2_valid) + 4'(rsp3_valid) + 4'(rsp4_valid) + 4'd1;
    slot_need       = 4'(rsp_tready) + 4'(port_valid) + 4'(skid_valid) + 4'(rsp0_valid)
                      + 4'(rsp1_valid) + 4'd1;
    stage_need      = {1'b0, beats_in_flight, 1'b0} + 6'd4;

    record_need = '0;
    bank0_need  = '0;
    bank1_need  = '0;
    for (int i = 0; i < 9; i++) begin
      record_need = record_need + 4'(last_beats[i]);
      bank0_need  = bank0_need + 4'(last_beats[i] && (i == 8 || i == 0 || !bank1_last[i]));
      bank1_need  = bank1_need + 4'(last_beats[i] && (i == 8 || i == 0 || bank1_last[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rsp_tready <= 1'b0;
    else
      rsp_tready <= !skid_valid_next
                    && 6'(slot_need) <= free_slots
                    && record_need <= record_free
                    && 7'(stage_need) <= stage_free
                    && bank0_need <= 4'(writeback_free_bank0)
                    && bank1_need <= 4'(writeback_free_bank1);
  end

endmodule
