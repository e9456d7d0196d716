// Self-checking top-level testbench of lookup_engine
`timescale 1ns/1ps

// Folder of the case vectors, relative to where the bench runs
`ifndef CASES
`define CASES "tests/cases"
`endif

module lookup_engine_tb;

  localparam int MAX_REQUESTS = 4096;

  // cpl_ready modes and overrides of the completion checker
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int RELEASE = 0;
  localparam int HOLD_LOW = 1;
  localparam int HOLD_HIGH = 2;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime clk_half = 0.4705;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half = period_ns / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial forever #2.0 ring_clk = ~ring_clk;

  // Design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         hreq_valid;
  logic         hreq_ready;
  logic [319:0] hreq_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [511:0] cpl_data;
  logic         cpl_last;
  logic         rreq_valid;
  logic [127:0] rreq_data;
  logic         rreq_credit;
  logic         rreq_active;
  logic         rsp_tvalid;
  logic         rsp_tready;
  logic [511:0] rsp_tdata;
  logic         rsp_tlast;
  logic [8:0]   rsp_tid;
  logic         rsp_tuser;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lookup_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_data      (hreq_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_last       (cpl_last),
    .rreq_valid     (rreq_valid),
    .rreq_data      (rreq_data),
    .rreq_credit    (rreq_credit),
    .rreq_active    (rreq_active),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tlast      (rsp_tlast),
    .rsp_tid        (rsp_tid),
    .rsp_tuser      (rsp_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench
  host_driver host (
    .clk        (clk),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_data  (hreq_data)
  );

  transport_responder transport (
    .clk         (clk),
    .rst_n       (rst_n),
    .rreq_valid  (rreq_valid),
    .rreq_data   (rreq_data),
    .rreq_credit (rreq_credit),
    .rreq_active (rreq_active),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tready  (rsp_tready),
    .rsp_tdata   (rsp_tdata),
    .rsp_tlast   (rsp_tlast),
    .rsp_tid     (rsp_tid),
    .rsp_tuser   (rsp_tuser)
  );

  completion_checker completion (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_data  (hreq_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .cpl_last   (cpl_last)
  );

  latency_monitor latency (
    .clk        (clk),
    .rst_n      (rst_n),
    .rreq_valid (rreq_valid),
    .rreq_data  (rreq_data),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tdata  (rsp_tdata),
    .rsp_tlast  (rsp_tlast),
    .rsp_tid    (rsp_tid),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .cpl_last   (cpl_last)
  );

  issue_monitor issue (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_data  (hreq_data),
    .rreq_valid (rreq_valid),
    .rreq_data  (rreq_data),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tlast  (rsp_tlast),
    .rsp_tid    (rsp_tid),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .cpl_last   (cpl_last)
  );

  ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Run settings
  string        test_name = "basic";
  string        case_name = "basic";
  int           seed = 1;
  int           round_trip = 100;
  int           jitter = 50;
  int           credit_period = 0;
  int           credit_burst = 0;
  int           bubble_percent = 0;
  int           batch_period = 0;
  int           host_gap = 0;
  int           ready_mode = 0;
  int           ready_percent = 100;
  int           unexpected_injections = 0;
  bit           error_variants = 1'b0;
  int           request_limit = 0;
  int           watchdog_us = 60;
  int unsigned  directed_random = 32'h2545_f491;

  // Case
  logic [31:0]  sizes [2];
  logic [63:0]  settings [3];
  logic [319:0] requests [MAX_REQUESTS];
  int           request_count = 0;

  int           errors = 0;
  longint       cycle = 0;
  int           max_in_flight = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Ports idle from the third clk edge after rst_n falls to the third after it rises
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           core_recovering = 1'b0;
  bit           core_quiet = 1'b0;

  // A waiting request must be taken soon while fewer than 512 lookups are in flight
  bit           intake_watch = 1'b0;
  bit           intake_open = 1'b0;
  int           intake_stall = 0;
  int           worst_intake_stall = 0;
  int           intake_stall_limit = 64;

  // With a credit held and the completion port idle, a lookup with no READ outstanding must send one soon
  int           credit_idle = 0;
  int           credit_idle_limit = 200;

  // First READ after a core reset
  bit           watch_first_read = 1'b0;
  logic [47:0]  first_read_expected = '0;
  bit           first_read_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_recovering = 1'b1;
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges > 3)
        core_recovering = 1'b0;
    end
    core_quiet = (!rst_n && core_low_edges >= 4) || (core_recovering && core_high_edges <= 3);
    if (core_quiet && (hreq_ready || cpl_valid || rreq_valid || rsp_tready || rreq_active))
      fail($sformatf("during core reset hreq_ready %b cpl_valid %b rreq_valid %b rsp_tready %b rreq_active %b",
                     hreq_ready, cpl_valid, rreq_valid, rsp_tready, rreq_active));

    if (watch_first_read && rreq_valid) begin
      watch_first_read = 1'b0;
      first_read_seen = 1'b1;
      if (rreq_data[47:0] != first_read_expected || rreq_data[79:64] != 16'd64)
        fail($sformatf("first READ after the core reset is %0d bytes at %h, expected the bucket at %h",
                       rreq_data[79:64], rreq_data[47:0], first_read_expected));
    end

    if (intake_open && hreq_valid && !hreq_ready && completion.in_flight() < 512)
      intake_stall++;
    else
      intake_stall = 0;
    intake_open = intake_watch && (intake_open || (hreq_valid && hreq_ready));
    if (intake_stall > worst_intake_stall)
      worst_intake_stall = intake_stall;
    if (intake_stall == intake_stall_limit + 1)
      fail($sformatf("hreq_ready low for %0d cycles with a request waiting and only %0d lookups in flight",
                     intake_stall_limit, completion.in_flight()));

    if (rst_n && !rreq_valid && !cpl_valid && transport.credits_held > 0
        && completion.in_flight() > transport.outstanding_count())
      credit_idle++;
    else
      credit_idle = 0;
    if (credit_idle == credit_idle_limit) begin
      fail($sformatf("no READ for %0d cycles with %0d credits held and %0d of %0d lookups without a READ outstanding",
                     credit_idle_limit, transport.credits_held, completion.in_flight() - transport.outstanding_count(),
                     completion.in_flight()));
      finish_run();
    end

    if (completion.in_flight() > max_in_flight)
      max_in_flight = completion.in_flight();
  end

  // Settings of each run, which plusargs may override
  task automatic choose_settings();
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "basic", "fingerprint_zero": begin
        case_name = "basic";
        round_trip = 70;
        jitter = 50;
        host_gap = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        credit_burst = 12;
        unexpected_injections = 2;
      end
      "retries", "claimed_resume": begin
        case_name = "retries";
        round_trip = 80;
        jitter = 60;
        host_gap = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        bubble_percent = 20;
        batch_period = 120;
      end
      "retry_zero": begin
        case_name = "retry_zero";
        round_trip = 50;
        jitter = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        bubble_percent = 10;
      end
      "errors", "claimed_skip": begin
        case_name = "errors";
        round_trip = 110;
        jitter = 90;
        host_gap = 20;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        bubble_percent = 20;
        error_variants = 1'b1;
        unexpected_injections = 3;
      end
      "mixed", "claimed_miss": begin
        case_name = "mixed";
        round_trip = 100;
        jitter = 80;
        host_gap = 20;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        bubble_percent = 10;
        batch_period = 160;
        error_variants = 1'b1;
        unexpected_injections = 1;
      end
      "backpressure": begin
        case_name = "stress";
        round_trip = 110;
        jitter = 90;
        host_gap = 30;
        ready_mode = READY_STRETCHES;
        credit_period = 5;
        bubble_percent = 30;
        unexpected_injections = 2;
        watchdog_us = 100;
      end
      "ring": begin
        case_name = "errors";
        round_trip = 60;
        jitter = 40;
        host_gap = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        error_variants = 1'b1;
      end
      "core_reset", "ring_reset", "ring_reset_read", "ring_reset_event", "ring_reset_traffic", "core_reset_long",
      "both_resets": begin
        case_name = "basic";
        round_trip = 150;
        jitter = 50;
        host_gap = 10;
      end
      "workload": begin
        case_name = "workload";
        round_trip = 2000;
        jitter = 0;
        watchdog_us = 100;
      end
      "fairness": begin
        case_name = "workload_mixed";
        round_trip = 2000;
        jitter = 4;
        credit_period = 8;
        request_limit = 1200;
        watchdog_us = 100;
      end
      "record_queue": begin
        case_name = "stress";
        round_trip = 40;
        jitter = 20;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rtt=%d", round_trip));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("credit_period=%d", credit_period));
    void'($value$plusargs("credit_burst=%d", credit_burst));
    void'($value$plusargs("bubble=%d", bubble_percent));
    void'($value$plusargs("batch=%d", batch_period));
    void'($value$plusargs("host_gap=%d", host_gap));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("requests=%d", request_limit));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("latency_bound=%d", latency.bound));
    void'($value$plusargs("pending_margin=%d", issue.pending_margin));
    void'($value$plusargs("intake_stall=%d", intake_stall_limit));
    void'($value$plusargs("credit_idle=%d", credit_idle_limit));

    host.gap_percent = host_gap;
    host.random_state = 32'h1234_5678 ^ seed;
    transport.round_trip = round_trip;
    transport.jitter = jitter;
    transport.credit_period = credit_period;
    transport.credit_burst = credit_burst;
    transport.bubble_percent = bubble_percent;
    transport.batch_period = batch_period;
    transport.error_variants = error_variants;
    transport.random_state = 32'h9e37_79b9 ^ (seed * 7919);
    completion.ready_mode = ready_mode;
    completion.ready_percent = ready_percent;
    completion.random_state = 32'h0bad_cafe ^ (seed * 104729);
    directed_random = 32'h2545_f491 ^ (seed * 65537);

    $display("test %s, case %s, seed %0d, round trip %0d +- %0d, credit period %0d, credit burst %0d, batch period %0d",
             test_name, case_name, seed, round_trip, jitter, credit_period, credit_burst, batch_period);
    $display("clk half period %0.4f ns", clk_half);
  endtask

  // Played alone, the parts of the reset runs after the first post only lookups of their own
  function automatic bit part_alone();
    return test_name inside {"ring_reset_read", "ring_reset_event", "ring_reset_traffic", "core_reset_long",
                             "both_resets"};
  endfunction

  task automatic load_case();
    string folder;
    folder = {`CASES, "/", case_name};
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/requests.hex"}, requests);
    request_count = int'(sizes[1]);
    if (request_count < 1 || request_count > MAX_REQUESTS)
      fail($sformatf("case %s has %0d requests", case_name, request_count));
    if (request_limit == 0 || request_limit > request_count)
      request_limit = request_count;
    if (!part_alone())
      host.load(folder);
    transport.load(folder);
    completion.load(folder);
    issue.table_mask = settings[1][41:0];
    if (!issue.crc_self_test())
      fail("the bench's CRC-64 misses its check value");
  endtask

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us: %0d of %0d requests taken, %0d in flight, %0d READs outstanding, %0d held",
                   watchdog_us, host.taken_count, request_limit, completion.in_flight(), transport.outstanding_count(),
                   transport.held_count));
    finish_run();
  end

  // Helpers
  task automatic power_on();
    logic [5:0]  addresses [];
    logic [47:0] values [];
    int          lost;

    // Status and the counters, read from the first ring_clk cycle after the ring reset
    addresses = new[8];
    addresses[0] = 6'h03;
    for (int i = 1; i < 8; i++)
      addresses[i] = 6'(7 + i);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      ring.reads_after_reset(addresses, values, lost);
    join
    if (lost > 0)
      fail($sformatf("%0d reads lost right after power-on", lost));
    for (int i = 0; i < 8; i++)
      if (values[i] !== (i == 0 ? 48'h8 : 48'h0))
        fail($sformatf("register %h reads %h in ring_clk cycle %0d after power-on", addresses[i], values[i], i + 1));
    repeat (10) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Mask and retry limit go ahead of enable, so no request is taken with a stale mask
  task automatic configure();
    ring.write_register(6'h01, settings[1][47:0]);
    ring.write_register(6'h02, settings[2][47:0]);
    ring.write_register(6'h00, settings[0][47:0]);
    ring.expect_register(6'h01, settings[1][47:0], "table_mask");
    ring.expect_register(6'h02, settings[2][47:0], "retry_limit");
    ring.expect_register(6'h00, settings[0][47:0], "control");
  endtask

  // Status bits report events after the last clear
  int           base_unexpected = 0;
  int           base_transport_errors = 0;
  int           base_inconsistent = 0;

  function automatic void status_baseline();
    base_unexpected = transport.unexpected_count;
    base_transport_errors = completion.transport_errors;
    base_inconsistent = completion.inconsistent;
  endfunction

  task automatic clear_status();
    ring.write_register(6'h03, 48'hF);
    ring.expect_register(6'h03, 48'h0, "status after clearing");
    status_baseline();
  endtask

  task automatic wait_hreq_ready(input int limit);
    int waited;
    waited = 0;
    while (!hreq_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!hreq_ready)
      fail($sformatf("hreq_ready still low %0d cycles later", limit));
  endtask

  task automatic drain();
    while (host.taken_count < host.post_limit || completion.in_flight() != 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // Counters are compared once traffic has stopped and the ring's copy has been refreshed
  task automatic check_counters();
    repeat (40) @(posedge ring_clk);
    ring.expect_register(6'h08, 48'(completion.taken), "lookups");
    ring.expect_register(6'h09, 48'(completion.hits), "hits");
    ring.expect_register(6'h0A, 48'(completion.misses), "misses");
    ring.expect_register(6'h0B, 48'(completion.retries), "retries");
    ring.expect_register(6'h0C, 48'(completion.inconsistent), "inconsistent");
    ring.expect_register(6'h0D, 48'(completion.transport_errors), "transport_errors");
    ring.expect_register(6'h0E, 48'(transport.unexpected_count), "unexpected");
  endtask

  // A counter that a core reset clears from a non-zero value sets its status bit
  function automatic logic [47:0] counters_in_use();
    return {45'h0, completion.inconsistent > 0, completion.transport_errors > 0, transport.unexpected_count > 0};
  endfunction

  function automatic logic [47:0] status_from_counts(input bit core_reset_seen);
    return {44'h0, core_reset_seen, completion.inconsistent > base_inconsistent,
            completion.transport_errors > base_transport_errors, transport.unexpected_count > base_unexpected};
  endfunction

  // No lookup can take or send anything while it runs, so no READ can race the injected response
  task automatic inject_unexpected(input int beats);
    int quiet;
    int sent;
    host.paused = 1'b1;
    transport.pause_delivery = 1'b1;
    transport.pause_credits = 1'b1;
    while (transport.sending)
      @(posedge clk);
    quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      quiet = rreq_valid || (hreq_valid && hreq_ready) ? 0 : quiet + 1;
    end
    sent = transport.unexpected_sent;
    transport.unexpected_beats = beats;
    while (transport.unexpected_sent == sent)
      @(posedge clk);
    repeat (4) @(posedge clk);
    transport.pause_delivery = 1'b0;
    transport.pause_credits = 1'b0;
    host.paused = 1'b0;
  endtask

  task automatic traffic_with_injections(input int count);
    for (int i = 1; i <= count; i++) begin
      while (completion.completed_total < i * request_limit / (count + 1))
        @(posedge clk);
      inject_unexpected(1 + (i % 3));
    end
    drain();
  endtask

  task automatic finish_checks();
    check_counters();
    ring.expect_register(6'h03, status_from_counts(1'b0), "status");
    clear_status();
  endtask

  // Moved keys at the retry limit
  function automatic int unsigned directed_next();
    directed_random ^= directed_random << 13;
    directed_random ^= directed_random >> 17;
    directed_random ^= directed_random << 5;
    return directed_random;
  endfunction

  // CRC-32C, byte 0 first
  function automatic logic [31:0] crc32c(input logic [2047:0] data, input int bytes);
    logic [31:0] value;
    value = '1;
    for (int i = 0; i < 8 * bytes; i++) begin
      logic feedback;
      feedback = value[0] ^ data[i];
      value = value >> 1;
      if (feedback)
        value ^= 32'h82F6_3B78;
    end
    return ~value;
  endfunction

  // Each lookup finds the key's fingerprint in slot 0 and an item that holds another key. The bucket re-read
  // shows slot 0 with a new pointer, which at retry limit 0 ends the lookup as inconsistent with the version of
  // the item read. A quarter of the lookups find their key instead and hit. Versions come in complementary
  // pairs, so every version bit is carried as 0 and as 1 through the context write-back.
  task automatic directed_moved_keys(input int count);
    logic [2047:0] item;
    logic [511:0]  bucket;
    logic [511:0]  beats [5];
    logic [255:0]  key;
    logic [319:0]  request;
    logic [63:0]   hash;
    logic [47:0]   bucket_line;
    logic [47:0]   item_line;
    logic [47:0]   pointer;
    logic [31:0]   version;
    logic [31:0]   trailer;
    logic [11:0]   tag;
    logic [9:0]    queue_pair;
    int            length;
    int            first;
    int            posted;
    bit            hit;

    if (crc32c({1976'h0, 72'h39_38_37_36_35_34_33_32_31}, 9) != 32'hE306_9283)
      fail("the bench's CRC-32C misses its check value");

    first = host.request_count;
    for (int n = 0; n < count; n++) begin
      for (int w = 0; w < 8; w++)
        key[32 * w +: 32] = directed_next();
      hit = directed_next() % 4 == 0;
      length = 1 + n % 4;
      version = n % 2 == 0 ? directed_next() & ~32'h1 : ~version & ~32'h1;
      tag = 12'hF00 + 12'(n);
      queue_pair = 10'(directed_next());
      request = {tag, queue_pair, 42'h2_0000_0000 + 42'(n) * 42'h400, key};
      hash = issue.crc64(key, 32);
      bucket_line = issue.bucket_address(request, settings[1][41:0]);
      item_line = 48'h5000_0000_0000 + 48'(n) * 48'h400;
      pointer = item_line | 48'(length - 1);

      // Item with its trailer
      item = '0;
      for (int w = 0; w < 64; w++)
        item[32 * w +: 32] = directed_next();
      item[31:0] = version;
      item[63:32] = '0;
      item[64 +: 256] = key;
      if (!hit)
        item[64 + 8 * (n % 32) +: 8] = ~key[8 * (n % 32) +: 8];
      trailer = crc32c(item, 64 * length - 4);
      item[8 * (64 * length - 4) +: 32] = trailer;
      for (int b = length; b < 4; b++)
        item[512 * b +: 512] = '0;

      // Bucket as read first and as read again
      bucket = '0;
      bucket[63:0] = {1'b1, 1'b0, hash[63:50], pointer};
      if (transport.first_entry.exists(longint'(bucket_line)) || transport.first_entry.exists(longint'(item_line)))
        fail($sformatf("directed lookup %0d lands on data of the case", n));
      transport.add_entry(bucket_line, 0, bucket);
      bucket[47:0] = pointer + 48'h100;
      transport.add_entry(bucket_line, 1, bucket);
      for (int b = 0; b < length; b++)
        transport.add_entry(item_line + 48'(64 * b), 0, item[512 * b +: 512]);

      // Expected record and item beats
      beats[0] = '0;
      beats[0][3:0] = hit ? 4'd0 : 4'd2;
      beats[0][7:4] = hit ? 4'(length) : 4'd0;
      beats[0][19:8] = tag;
      beats[0][29:20] = queue_pair;
      beats[0][79:32] = pointer;
      beats[0][111:80] = version;
      beats[0][114:112] = 3'd1;
      for (int b = 0; b < 4; b++)
        beats[b + 1] = hit && b < length ? item[512 * b +: 512] : '0;
      host.add_request(request);
      completion.add_request(beats);
    end

    // Groups of one to four lookups, each group alone in the engine
    posted = first;
    while (posted < host.request_count) begin
      posted += 1 + int'(directed_next() % 4);
      if (posted > host.request_count)
        posted = host.request_count;
      host.post_limit = posted;
      drain();
    end
  endtask

  // Keys whose CRC-64 has bits 63:50 all zero, so their fingerprint is 1
  logic [255:0] zero_keys [4];
  longint       unread_lines [$];
  longint       bucket_reads [longint];

  function automatic logic [13:0] fingerprint_of(input logic [255:0] key);
    logic [63:0] hash;
    hash = issue.crc64(key, 32);
    return hash[63:50] == 14'd0 ? 14'd1 : hash[63:50];
  endfunction

  function automatic logic [63:0] slot_word(input bit occupied, input logic [13:0] fingerprint,
                                            input logic [47:0] pointer);
    return {occupied, 1'b0, fingerprint, pointer};
  endfunction

  // A finished slot of another key, which a directed lookup never reads
  function automatic logic [63:0] other_slot();
    logic [47:0] pointer;
    pointer = {8'h70, 40'(directed_next()) << 8} | 48'(directed_next() % 4);
    return slot_word(1'b1, 14'(2 + directed_next() % 16382), pointer);
  endfunction

  function automatic logic [2047:0] item_of(input logic [255:0] key, input logic [31:0] version, input int length);
    logic [2047:0] item;
    for (int w = 0; w < 64; w++)
      item[32 * w +: 32] = directed_next();
    item[31:0] = version;
    item[63:32] = '0;
    item[64 +: 256] = key;
    item[8 * (64 * length - 4) +: 32] = crc32c(item, 64 * length - 4);
    for (int b = length; b < 4; b++)
      item[512 * b +: 512] = '0;
    return item;
  endfunction

  function automatic void store_lines(input logic [47:0] line, input int number, input logic [2047:0] data,
                                      input int length);
    if (number == 0 && transport.first_entry.exists(longint'(line)))
      fail($sformatf("directed data at %h lands on data of the case", line));
    for (int b = 0; b < length; b++)
      transport.add_entry(line + 48'(64 * b), number, data[512 * b +: 512]);
  endfunction

  function automatic int unsigned free_tag();
    for (int t = 0; t < 4096; t++)
      if (completion.request_of_tag[t] < 0)
        return t;
    fail("no tag left for a directed lookup");
    return 0;
  endfunction

  // Request whose first bucket is the given line, and its expected completion
  function automatic void post_lookup(input logic [255:0] key, input logic [47:0] bucket_line, input logic [3:0] status,
                                      input logic [47:0] pointer, input logic [31:0] version, input int depth,
                                      input int retries, input logic [2047:0] item, input int reads);
    logic [511:0] beats [5];
    logic [319:0] request;
    logic [63:0]  hash;
    logic [41:0]  base;
    logic [11:0]  tag;
    logic [9:0]   queue_pair;
    int           length;

    hash = issue.crc64(key, 32);
    base = bucket_line[47:6] - (hash[41:0] & settings[1][41:0]);
    tag = 12'(free_tag());
    queue_pair = 10'(directed_next());
    request = {tag, queue_pair, base, key};
    if (issue.bucket_address(request, settings[1][41:0]) != bucket_line)
      fail($sformatf("directed lookup with tag %0d does not start at %h", tag, bucket_line));
    length = status == 4'd0 ? int'(pointer[1:0]) + 1 : 0;

    beats[0] = '0;
    beats[0][3:0] = status;
    beats[0][7:4] = 4'(length);
    beats[0][19:8] = tag;
    beats[0][29:20] = queue_pair;
    beats[0][79:32] = status == 4'd0 || status == 4'd2 ? pointer : '0;
    beats[0][111:80] = status == 4'd0 || status == 4'd2 ? version : '0;
    beats[0][114:112] = 3'(depth);
    beats[0][123:116] = 8'(retries);
    for (int b = 0; b < 4; b++)
      beats[b + 1] = b < length ? item[512 * b +: 512] : '0;
    host.add_request(request);
    completion.add_request(beats);
    bucket_reads[longint'(bucket_line)] = reads;
  endfunction

  // Lookups of keys with fingerprint 0, in the form that the run names:
  //   fingerprint_zero  the key's slot holds fingerprint 1 and hits
  //   claimed_skip      claimed slots ahead of the key's slot are passed over, and the lookup hits
  //   claimed_miss      a claimed slot followed by an unoccupied one ends as a miss
  //   claimed_resume    after a key mismatch the resume slot has been claimed, which counts as a changed slot
  // A claimed slot is occupied, not deleted, with fingerprint 0 and the pointer of an item being written. No
  // READ may go to that item, and each bucket must be read exactly as often as the lookup needs.
  task automatic directed_claimed_slots(input int count);
    logic [2047:0] item;
    logic [2047:0] other;
    logic [511:0]  bucket;
    logic [511:0]  next_bucket;
    logic [255:0]  key;
    logic [255:0]  other_key;
    logic [47:0]   bucket_line;
    logic [47:0]   next_line;
    logic [47:0]   item_line;
    logic [47:0]   claimed_line;
    logic [47:0]   other_line;
    logic [47:0]   pointer;
    logic [47:0]   claimed_pointer;
    logic [47:0]   other_pointer;
    logic [31:0]   version;
    logic [31:0]   other_version;
    logic [13:0]   fingerprint;
    int            length;
    int            other_length;
    int            position;
    int            limit;
    int            first;
    int            posted;

    $readmemh({`CASES, "/fingerprint_zero/keys.hex"}, zero_keys);
    for (int k = 0; k < 4; k++) begin
      logic [63:0] hash;
      hash = issue.crc64(zero_keys[k], 32);
      if (hash[63:50] != 14'd0)
        fail($sformatf("key %0d of fingerprint_zero/keys.hex has fingerprint %0d, not 0", k, hash[63:50]));
    end
    limit = int'(settings[2][7:0]);

    first = host.request_count;
    for (int n = 0; n < count; n++) begin
      key = zero_keys[n % 4];
      fingerprint = fingerprint_of(key);
      for (int w = 0; w < 8; w++)
        other_key[32 * w +: 32] = directed_next();
      length = 1 + (n + n / 4) % 4;
      other_length = 1 + n % 4;
      position = n % 6;
      version = directed_next() & ~32'h1;
      other_version = directed_next() & ~32'h1;
      bucket_line = 48'h3000_0000_0000 + 48'(n) * 48'h1000;
      next_line = bucket_line + 48'h800;
      item_line = 48'h6000_0000_0000 + 48'(n) * 48'h1000;
      claimed_line = item_line + 48'h400;
      other_line = item_line + 48'h800;
      pointer = item_line | 48'(length - 1);
      claimed_pointer = claimed_line | 48'(other_length - 1);
      other_pointer = other_line | 48'(other_length - 1);
      item = item_of(key, version, length);
      other = item_of(other_key, other_version, other_length);
      bucket = '0;
      next_bucket = '0;
      store_lines(item_line, 0, item, length);

      // The item behind a claimed slot is already whole, so only the READ check can tell that it was read
      if (test_name != "fingerprint_zero") begin
        store_lines(claimed_line, 0, other, other_length);
        unread_lines.push_back(longint'(claimed_line));
      end

      case (test_name)
        "fingerprint_zero": begin
          // Every fourth key sits in slot 6 of a second bucket
          for (int s = 0; s < position; s++)
            bucket[64 * s +: 64] = other_slot();
          if (n % 4 == 3) begin
            for (int s = position; s < 7; s++)
              bucket[64 * s +: 64] = other_slot();
            bucket[448 +: 64] = slot_word(1'b1, 14'(directed_next()), next_line | 48'(n % 64));
            for (int s = 0; s < 6; s++)
              next_bucket[64 * s +: 64] = other_slot();
            next_bucket[384 +: 64] = slot_word(1'b1, fingerprint, pointer);
            post_lookup(key, bucket_line, 4'd0, pointer, version, 2, 0, item, 1);
          end else begin
            bucket[64 * position +: 64] = slot_word(1'b1, fingerprint, pointer);
            bucket[64 * (position + 1) +: 64] = other_slot();
            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 0, item, 1);
          end
        end

        "claimed_skip": begin
          // One or two claimed slots ahead of the key, or claimed slots up to slot 6 and the key in the next
          // bucket, behind a link whose fingerprint is 0 as well
          if (n % 3 == 2) begin
            for (int s = 0; s < 7; s++)
              bucket[64 * s +: 64] = s % 2 == 0 ? slot_word(1'b1, 14'd0, claimed_pointer) : other_slot();
            bucket[448 +: 64] = slot_word(1'b1, 14'd0, next_line);
            next_bucket[0 +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
            next_bucket[64 +: 64] = slot_word(1'b1, fingerprint, pointer);
            post_lookup(key, bucket_line, 4'd0, pointer, version, 2, 0, item, 1);
          end else begin
            for (int s = 0; s < position; s++)
              bucket[64 * s +: 64] = other_slot();
            for (int s = position; s <= position + n % 3; s++)
              bucket[64 * s +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
            bucket[64 * (position + 1 + n % 3) +: 64] = slot_word(1'b1, fingerprint, pointer);
            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 0, item, 1);
          end
        end

        "claimed_miss": begin
          // The key's own slot lies behind the unoccupied one, so its item must not be read either
          for (int s = 0; s < position; s++)
            bucket[64 * s +: 64] = other_slot();
          if (n % 4 == 3) begin
            for (int s = position; s < 7; s++)
              bucket[64 * s +: 64] = other_slot();
            bucket[448 +: 64] = slot_word(1'b1, 14'(directed_next()), next_line);
            next_bucket[0 +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
            next_bucket[128 +: 64] = slot_word(1'b1, fingerprint, pointer);
            post_lookup(key, bucket_line, 4'd1, '0, '0, 2, 0, item, 1);
          end else begin
            bucket[64 * position +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
            bucket[64 * (position + 1) +: 64] = slot_word(1'b0, fingerprint, other_pointer);
            if (position < 5)
              bucket[64 * (position + 2) +: 64] = slot_word(1'b1, fingerprint, pointer);
            post_lookup(key, bucket_line, 4'd1, '0, '0, 1, 0, item, 1);
          end
          unread_lines.push_back(longint'(item_line));
        end

        "claimed_resume": begin
          // The resume slot first holds the key's fingerprint and another key's item, and is claimed with a new
          // pointer by the time the bucket is read again. Every third lookup has used its retries on odd versions
          // by then and ends inconsistent, the others go on to the key's item in the next slot with one retry.
          for (int s = 0; s < position; s++)
            bucket[64 * s +: 64] = other_slot();
          bucket[64 * position +: 64] = slot_word(1'b1, fingerprint, other_pointer);
          bucket[64 * (position + 1) +: 64] = slot_word(1'b1, fingerprint, pointer);
          next_bucket = bucket;
          next_bucket[64 * position +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
          if (n % 3 == 2) begin
            store_lines(other_line, 0, item_of(other_key, other_version | 32'h1, other_length), other_length);
            other_version = other_version + 32'h2;
            store_lines(other_line, limit, item_of(other_key, other_version, other_length), other_length);
            post_lookup(key, bucket_line, 4'd2, other_pointer, other_version, 1, limit, item, 2);
            unread_lines.push_back(longint'(item_line));
          end else begin
            store_lines(other_line, 0, item_of(other_key, other_version, other_length), other_length);
            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 1, item, 2);
          end
        end

        default: fail($sformatf("no directed lookups for test %s", test_name));
      endcase

      // The second copy is the next bucket of a chain, or the bucket as read again in claimed_resume
      store_lines(bucket_line, 0, bucket, 1);
      if (test_name == "claimed_resume") begin
        transport.add_entry(bucket_line, 1, next_bucket);
      end else if (bucket[511]) begin
        store_lines(next_line, 0, next_bucket, 1);
        bucket_reads[longint'(next_line)] = 1;
      end
    end

    // Groups of one to four lookups, each group alone in the engine
    posted = first;
    while (posted < host.request_count) begin
      posted += 1 + int'(directed_next() % 4);
      if (posted > host.request_count)
        posted = host.request_count;
      host.post_limit = posted;
      drain();
    end

    foreach (unread_lines[i])
      if (transport.read_count.exists(unread_lines[i]))
        fail($sformatf("%0d READs of the item at %h, which only a claimed slot or a slot behind a miss names",
                       transport.read_count[unread_lines[i]], unread_lines[i]));
    foreach (bucket_reads[line])
      if (!transport.read_count.exists(line) || longint'(transport.read_count[line]) != bucket_reads[line])
        fail($sformatf("bucket at %h read %0d times, expected %0d", line,
                       transport.read_count.exists(line) ? transport.read_count[line] : 0, bucket_reads[line]));
    $display("%s: %0d lookups of keys with fingerprint 0, %0d items that must stay unread", test_name, count,
             unread_lines.size());
  endtask

  // Runs
  task automatic run_plain();
    intake_watch = 1'b1;
    configure();
    clear_status();
    host.post_limit = request_limit;
    traffic_with_injections(unexpected_injections);
    if (test_name == "retry_zero")
      directed_moved_keys(96);

    // The bench has room for twelve runs only, so each run of fingerprint 0 plays an older run's case first
    if (test_name == "fingerprint_zero" || test_name == "claimed_skip" || test_name == "claimed_miss"
        || test_name == "claimed_resume")
      directed_claimed_slots(24);
    finish_checks();
    if (test_name == "retries")
      $display("retries: %0d hits after a retry, %0d inconsistent", completion.retried_hits, completion.inconsistent);
  endtask

  task automatic run_ring();
    logic [63:0] frames [];
    logic [47:0] value;
    int stopped;
    int waited;

    // Reset values, and requests held back while enable is 0
    host.post_limit = request_limit;
    repeat (40) @(posedge ring_clk);
    ring.expect_register(6'h00, 48'h0, "control after reset");
    ring.expect_register(6'h01, 48'h0, "table_mask after reset");
    ring.expect_register(6'h02, 48'h3, "retry_limit after reset");
    for (int address = 8; address <= 14; address++)
      ring.expect_register(6'(address), 48'h0, "counter after reset");
    ring.expect_register(6'h04, 48'h0, "unused register");
    ring.expect_register(6'h07, 48'h0, "unused register");
    ring.expect_register(6'h0F, 48'h0, "unused register");
    ring.expect_register(6'h3F, 48'h0, "unused register");
    if (host.taken_count != 0)
      fail("a request was taken while enable was 0");

    // Frames for other nodes, frames already done, and served frames back to back
    frames = new[12];
    frames[0] = ring.frame(8'h00, 1'b1, 1'b0, 6'h00, 48'h0000_0000_0001);
    frames[1] = ring.frame(8'h02, 1'b0, 1'b0, 6'h01, 48'h1234_5678_9ABC);
    frames[2] = ring.frame(8'h01, 1'b1, 1'b1, 6'h00, 48'h0000_0000_0001);
    frames[3] = ring.frame(8'h01, 1'b0, 1'b0, 6'h02, 48'hFFFF_FFFF_FFFF);
    frames[4] = ring.frame(8'hFF, 1'b1, 1'b1, 6'h3F, 48'hA5A5_A5A5_A5A5);
    frames[5] = ring.frame(8'h01, 1'b0, 1'b1, 6'h02, 48'h0000_0000_0077);
    frames[6] = ring.frame(8'h81, 1'b1, 1'b0, 6'h01, 48'h0000_0000_0FFF);
    frames[7] = ring.frame(8'h01, 1'b1, 1'b0, 6'h05, 48'h0000_00AB_CDEF);
    frames[8] = ring.frame(8'h01, 1'b1, 1'b0, 6'h08, 48'h0000_0012_3456);
    frames[9] = ring.frame(8'h10, 1'b0, 1'b0, 6'h03, 48'h0);
    frames[10] = ring.frame(8'h01, 1'b0, 1'b0, 6'h05, 48'hFFFF_0000_FFFF);
    frames[11] = ring.frame(8'h00, 1'b0, 1'b1, 6'h00, 48'h0);
    ring.stream(frames, 12);
    ring.expect_register(6'h00, 48'h0, "control after frames for other nodes");
    ring.expect_register(6'h05, 48'h0, "unused register after a write");
    ring.expect_register(6'h08, 48'h0, "lookups after a write");

    // Bits above the fields read 0, and writing 0 to status clears nothing
    ring.write_register(6'h00, 48'hFFFF_FFFF_FFFE);
    ring.write_register(6'h01, 48'hFFFF_FFFF_FFFF);
    ring.write_register(6'h02, 48'hFFFF_FFFF_FFFF);
    ring.write_register(6'h03, 48'hFFFF_FFFF_FFF0);
    ring.expect_register(6'h00, 48'h0, "control after writing ones above enable");
    ring.expect_register(6'h01, 48'h3FF_FFFF_FFFF, "table_mask after writing ones");
    ring.expect_register(6'h02, 48'hFF, "retry_limit after writing ones");
    ring.expect_register(6'h03, 48'h8, "status after writing ones above its bits");
    repeat (100) @(posedge clk);
    if (host.taken_count != 0)
      fail("a request was taken while enable was 0");

    configure();
    clear_status();

    // enable = 0 stops intake, and lookups in flight complete
    while (host.taken_count < request_limit / 2)
      @(posedge clk);
    inject_unexpected(2);
    ring.write_register(6'h00, 48'h0);
    repeat (16) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    stopped = host.taken_count;
    waited = 0;
    while (completion.in_flight() != 0 || waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (host.taken_count != stopped)
      fail($sformatf("%0d requests taken after enable was cleared", host.taken_count - stopped));
    if (hreq_ready)
      fail("hreq_ready high while enable is 0");
    repeat (40) @(posedge ring_clk);
    ring.expect_register(6'h08, 48'(completion.taken), "lookups while disabled");
    ring.write_register(6'h00, 48'h1);
    drain();
    check_counters();

    // Status is sticky and cleared bit by bit
    value = status_from_counts(1'b0);
    ring.expect_register(6'h03, value, "status");
    ring.write_register(6'h03, 48'h0);
    ring.expect_register(6'h03, value, "status after writing 0");
    ring.write_register(6'h03, 48'h1);
    value &= ~48'h1;
    ring.expect_register(6'h03, value, "status after clearing bit 0");
    ring.write_register(6'h03, 48'h2);
    value &= ~48'h2;
    ring.expect_register(6'h03, value, "status after clearing bit 1");
    clear_status();
  endtask

  task automatic run_core_reset();
    int late;
    logic [47:0] cleared;

    configure();
    clear_status();
    host.post_limit = 40;
    while (host.taken_count < 24 || completion.completed < 8)
      @(posedge clk);

    // Completions waiting, READs outstanding and credits held when the reset comes
    completion.hold_ready = HOLD_LOW;
    repeat (40) @(posedge clk);
    transport.pause_delivery = 1'b1;
    while (transport.sending)
      @(posedge clk);
    late = 3;
    transport.late_keep = late;
    cleared = counters_in_use();
    if (transport.outstanding_count() < late)
      fail($sformatf("core reset with only %0d READs outstanding", transport.outstanding_count()));
    if (transport.credits_held == 0)
      fail("core reset with no credit held");
    if (!cpl_valid)
      fail("core reset with no completion waiting");

    // cpl_ready rises just ahead of the reset, so it hits the completion stage while it drains
    completion.hold_ready = HOLD_HIGH;
    fork
      core_reset(6);
      begin
        repeat (4) @(posedge clk);
        first_read_expected = issue.bucket_address(requests[host.taken_count], settings[1][41:0]);
        watch_first_read = 1'b1;
        completion.hold_ready = RELEASE;
        transport.pause_delivery = 1'b0;
      end
    join

    status_baseline();

    // hreq_ready waits for the configuration to cross again
    repeat (3) @(posedge clk);
    repeat (4) begin
      @(posedge clk);
      if (hreq_ready)
        fail("hreq_ready rose in the first cycles after the core reset");
    end
    wait_hreq_ready(2000);
    host.post_limit = request_limit - 5;
    drain();
    if (!first_read_seen)
      fail("no READ after the core reset");
    if (transport.unexpected_count != late)
      fail($sformatf("%0d late responses delivered, %0d expected", transport.unexpected_count, late));
    check_counters();
    ring.expect_register(6'h03, status_from_counts(1'b1) | cleared, "status after the core reset");
    clear_status();

    // Three-cycle core reset while the configuration handshake is idle, with no ring write after it
    repeat (100) @(posedge clk);
    cleared = counters_in_use();
    late = ring.frames_sent;
    core_reset(3);
    status_baseline();
    wait_hreq_ready(2000);
    if (ring.frames_sent != late)
      fail("the bench sent ring frames during the short core reset");
    host.post_limit = request_limit;
    drain();
    check_counters();
    ring.expect_register(6'h03, status_from_counts(1'b1) | cleared, "status after the short core reset");
    clear_status();
  endtask

  task automatic run_ring_reset();
    logic [63:0] frames [];
    logic [47:0] value;
    bit came_back;
    int stopped;
    int waited;
    int share;

    // The writes in flight repeat the values in use, so lookups taken before the reset keep their outcome
    frames = new[8];
    for (int i = 0; i < 8; i++)
      frames[i] = i % 2 == 0 ? ring.frame(8'h01, 1'b1, 1'b0, 6'h02, settings[2][47:0])
                             : ring.frame(i % 4 == 1 ? 8'h01 : 8'h02, 1'b0, 1'b0, 6'h08, 48'h0);

    // Four resets while the host is posting, each a few clk cycles later against the request stream. The
    // unexpected response before them leaves a counter that the ring node must not report again after a reset.
    configure();
    clear_status();
    host.post_limit = request_limit;
    share = request_limit / 5;
    while (host.taken_count < share / 4)
      @(posedge clk);
    inject_unexpected(1);
    for (int round = 0; round < 4; round++) begin
      while (host.taken_count < share * round + share / 2)
        @(posedge clk);
      repeat (1 + 3 * round) @(posedge clk);

      // Frames in flight when ring_rst_n falls, and a read in the first cycle after the reset
      fork
        ring.stream(frames, 8);
        begin
          repeat (3) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        ring.read_after_reset(6'h02, value, came_back);
      join
      if (!came_back)
        fail("read in the first cycle after the ring reset was lost");
      else if (value !== 48'h3)
        fail($sformatf("retry_limit reads %h in the first cycle after the ring reset", value));
      ring.expect_register(6'h00, 48'h0, "control after the ring reset");
      ring.expect_register(6'h01, 48'h0, "table_mask after the ring reset");
      ring.expect_register(6'h03, 48'h0, "status after the ring reset");
      status_baseline();

      // enable = 0 reaches the core, and the lookups in flight still complete
      repeat (16) @(posedge ring_clk);
      repeat (4) @(posedge clk);
      stopped = host.taken_count;
      waited = 0;
      while (completion.in_flight() != 0 || waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (host.taken_count != stopped)
        fail($sformatf("%0d requests taken after the ring reset", host.taken_count - stopped));
      check_counters();
      ring.expect_register(6'h03, 48'h0, "status once the counters have been copied again");
      configure();
    end

    drain();
    finish_checks();
  endtask

  // Counter copies across a ring reset, on 40 hits of the bench's own under table_mask 0xFF. The count is a
  // variable because Verilator unrolls loops with a constant bound below 64, which multiplies the build time.
  int            reset_lookups = 40;
  logic [255:0]  reset_keys [64];
  logic [47:0]   reset_buckets [64];
  logic [47:0]   reset_pointers [64];
  logic [31:0]   reset_versions [64];
  logic [2047:0] reset_items [64];
  bit            reset_lookups_stored = 1'b0;

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Power-on, the 40 lookups and one unexpected response, then idle with every counter copied
  task automatic counted_start();
    power_on();
    settings[0] = 64'h1;
    settings[1] = 64'hFF;
    settings[2] = 64'h3;
    configure();
    clear_status();

    if (!reset_lookups_stored) begin
      for (int n = 0; n < reset_lookups; n++) begin
        logic [511:0] bucket;
        logic [47:0]  item_line;
        int           length;
        for (int w = 0; w < 8; w++)
          reset_keys[n][32 * w +: 32] = directed_next();
        length = 1 + n % 4;
        reset_buckets[n] = 48'h4000_0000_0000 + 48'(n) * 48'h1000;
        item_line = 48'h4800_0000_0000 + 48'(n) * 48'h1000;
        reset_pointers[n] = item_line | 48'(length - 1);
        reset_versions[n] = directed_next() & ~32'h1;
        reset_items[n] = item_of(reset_keys[n], reset_versions[n], length);
        bucket = '0;
        bucket[63:0] = slot_word(1'b1, fingerprint_of(reset_keys[n]), reset_pointers[n]);
        store_lines(reset_buckets[n], 0, {1536'h0, bucket}, 1);
        store_lines(item_line, 0, reset_items[n], length);
      end
      reset_lookups_stored = 1'b1;
    end

    for (int n = 0; n < reset_lookups; n++)
      post_lookup(reset_keys[n], reset_buckets[n], 4'd0, reset_pointers[n], reset_versions[n], 1, 0, reset_items[n], 1);
    host.post_limit = host.request_count;
    drain();
    inject_unexpected(1);
    drain();
    if (completion.taken != reset_lookups || transport.unexpected_count != 1)
      fail($sformatf("%0d lookups and %0d unexpected responses ahead of the ring reset", completion.taken,
                     transport.unexpected_count));
    check_counters();
  endtask

  // Round -1 reads lookups in every ring_clk cycle from the end of a three-cycle ring reset. Round N sends one
  // unexpected response N ring_clk cycles after the reset ends and reads status 40 cycles later.
  task automatic ring_reset_cases();
    logic [5:0]  addresses [];
    logic [47:0] values [];
    logic [47:0] status;
    logic [47:0] unexpected;
    int          first;
    int          last;
    int          lost;
    int          wrong;
    int          sent;

    first = test_name == "ring_reset_event" ? 0 : -1;
    last = test_name == "ring_reset_read" ? -1 : 11;
    if ($value$plusargs("event_delay=%d", first))
      last = first;
    addresses = new[24];
    foreach (addresses[i])
      addresses[i] = 6'h08;

    for (int round = first; round <= last; round++) begin
      counted_start();
      if (round < 0) begin
        fork
          ring_reset_pulse(3);
          ring.reads_after_reset(addresses, values, lost);
        join
        if (lost > 0)
          fail($sformatf("%0d reads lost after the ring reset", lost));
        wrong = 0;
        foreach (values[i]) begin
          if (values[i] !== 48'(reset_lookups)) begin
            wrong++;
            fail($sformatf("lookups reads %0d in ring_clk cycle %0d after the ring reset, expected %0d", values[i],
                           i + 1, reset_lookups));
          end
        end
        $display("ring reset read: %0d of %0d reads of lookups after the ring reset returned %0d",
                 values.size() - wrong, values.size(), reset_lookups);
      end else begin
        clear_status();
        sent = transport.unexpected_sent;
        fork
          ring_reset_pulse(3);
          begin
            @(posedge ring_rst_n);
            repeat (3 + round) @(posedge ring_clk);
            transport.unexpected_beats = 1;
          end
        join
        while (transport.unexpected_sent == sent)
          @(posedge clk);
        repeat (40) @(posedge ring_clk);
        ring.read_register(6'h03, status);
        ring.read_register(6'h0E, unexpected);
        $display("ring reset event %0d cycles after the reset: status %0h, unexpected %0d", round, status, unexpected);
        if (status !== 48'h1)
          fail($sformatf("status reads %h after an unexpected response %0d ring_clk cycles after the ring reset",
                         status, round));
        if (unexpected !== 48'h2 || transport.unexpected_count != 2)
          fail($sformatf("unexpected reads %0d with %0d responses sent", unexpected, transport.unexpected_count));
      end
    end
  endtask

  // Counter copies, by the rule that a read returns a value that the counter held within the previous 16
  // ring_clk cycles. The bench's count of requests taken is kept for each ring_clk cycle, sampled at the
  // falling edge. lookups counts a request a few clk cycles after it is taken, so a read served at edge E
  // must lie between the counts kept at edges E - 18 and E: two cycles beyond the rule for that lag.
  longint        ring_edges_seen = 0;
  int            taken_at [1024];

  always @(negedge ring_clk) begin
    taken_at[ring.cycle % 1024] = completion.taken;
    ring_edges_seen = ring.cycle;
  end

  // A ring reset of 30 ring_clk cycles in mid-traffic. After the power-on, the 40 hits and the unexpected response
  // of counted_start, 600 lookups of the same keys are posted without pause, every third one a miss in a bucket of its
  // own, with round trips of 20 to 300 cycles. The core takes requests through the reset until the reset's own
  // configuration arrives, and lookups is read in every cycle from the first after the reset.
  bit            miss_buckets_stored = 1'b0;

  task automatic run_copy_ring_reset();
    logic [5:0]  addresses [];
    logic [47:0] values [];
    longint      served [];
    int          lost;
    int          wrong;
    int          taken_before;
    int          taken_after;

    addresses = new[24];
    foreach (addresses[i])
      addresses[i] = 6'h08;
    counted_start();
    if (!miss_buckets_stored) begin
      for (int n = 0; n < reset_lookups; n++) begin
        logic [511:0] bucket;
        logic [13:0]  other;
        other = fingerprint_of(reset_keys[n]) == 14'h3FFF ? 14'h2 : fingerprint_of(reset_keys[n]) + 14'd1;
        bucket = '0;
        bucket[63:0] = slot_word(1'b1, other, reset_pointers[n]);
        store_lines(reset_buckets[n] + 48'h800, 0, {1536'h0, bucket}, 1);
      end
      miss_buckets_stored = 1'b1;
    end
    transport.round_trip = 160;
    transport.jitter = 140;
    host.gap_percent = 0;
    for (int i = 0; i < 600; i++) begin
      int n;
      n = i % reset_lookups;
      if (i % 3 == 2)
        post_lookup(reset_keys[n], reset_buckets[n] + 48'h800, 4'd1, '0, '0, 1, 0, reset_items[n], 1);
      else
        post_lookup(reset_keys[n], reset_buckets[n], 4'd0, reset_pointers[n], reset_versions[n], 1, 0, reset_items[n],
                    1);
    end
    host.post_limit = host.request_count;
    repeat (1500) @(posedge clk);
    taken_before = completion.taken;
    fork
      ring_reset_pulse(30);
      ring.reads_after_reset_served(addresses, values, served, lost);
    join
    taken_after = completion.taken;
    repeat (2) @(negedge ring_clk);
    if (lost > 0)
      fail($sformatf("%0d reads lost after the ring reset", lost));
    if (taken_after - taken_before < 20)
      fail($sformatf("only %0d requests taken during the ring reset", taken_after - taken_before));
    if (host.taken_count >= host.post_limit)
      fail("the host ran out of requests before the reads after the ring reset");
    wrong = 0;
    foreach (values[i]) begin
      int low;
      int high;
      low = taken_at[(served[i] - 18) % 1024];
      high = taken_at[served[i] % 1024];
      if (values[i] < 48'(low) || values[i] > 48'(high)) begin
        wrong++;
        fail($sformatf("lookups reads %0d in ring_clk cycle %0d after the ring reset, expected %0d to %0d",
                       values[i], i + 1, low, high));
      end
    end
    $display("ring reset in traffic: %0d requests taken during the reset, %0d of %0d reads of lookups in range, first %0d",
             taken_after - taken_before, values.size() - wrong, values.size(), values[0]);
    status_baseline();

    // enable = 0 arrives and the lookups in flight complete; then the rest of the lookups
    repeat (16) @(posedge ring_clk);
    while (completion.in_flight() != 0)
      @(posedge clk);
    check_counters();
    configure();
    drain();
    finish_checks();
  endtask

  // A core reset of about 40 ring_clk cycles with every counter at rest. lookups is read in every ring_clk
  // cycle from 18 cycles after the core reset window begins until past two cycles after it ends, and must
  // read 0. The unexpected counter cleared from 1 sets status bit 0.
  task automatic run_copy_core_reset();
    logic [5:0]  addresses [];
    logic [47:0] values [];
    longint      served [];
    longint      window_end;
    int          lost;
    int          wrong;

    addresses = new[36];
    foreach (addresses[i])
      addresses[i] = 6'h08;
    counted_start();
    clear_status();
    window_end = 0;
    fork
      core_reset(170);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        repeat (18) @(posedge ring_clk);
        ring.reads(addresses, values, served, lost);
      end
      begin
        @(posedge rst_n);
        repeat (3) @(posedge clk);
        window_end = ring.cycle;
      end
    join
    if (lost > 0)
      fail($sformatf("%0d reads lost during the core reset", lost));
    if (window_end == 0 || served[served.size() - 1] < window_end + 2)
      fail($sformatf("the reads ended at ring_clk edge %0d, before two cycles after the core reset (%0d)",
                     served[served.size() - 1], window_end));
    wrong = 0;
    foreach (values[i]) begin
      if (values[i] !== 48'h0) begin
        wrong++;
        fail($sformatf("lookups reads %0d at ring_clk edge %0d, %0d after the core reset window ended, expected 0",
                       values[i], served[i], served[i] - window_end));
      end
    end
    $display("long core reset: %0d of %0d reads of lookups returned 0, from edge %0d to %0d, the window ended at %0d",
             values.size() - wrong, values.size(), served[0], served[served.size() - 1], window_end);
    repeat (40) @(posedge ring_clk);
    ring.expect_register(6'h0E, 48'h0, "unexpected after the core reset");
    ring.expect_register(6'h03, 48'h9, "status after the core reset cleared unexpected from 1");
    clear_status();
  endtask

  // Both resets together, the ring reset the longer. A late response counted after the core reset must
  // read 1 from the first cycle after the ring reset.
  task automatic run_copy_both_resets();
    logic [5:0]  addresses [];
    logic [47:0] values [];
    longint      served [];
    int          lost;
    int          wrong;
    int          sent;

    addresses = new[24];
    foreach (addresses[i])
      addresses[i] = 6'h0E;
    reset_lookups = 20;
    counted_start();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        sent = transport.unexpected_sent;
        transport.unexpected_beats = 1;
        while (transport.unexpected_sent == sent)
          @(posedge clk);
        repeat (30) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      ring.reads_after_reset_served(addresses, values, served, lost);
    join
    if (lost > 0)
      fail($sformatf("%0d reads lost after the ring reset", lost));
    if (transport.unexpected_count != 1)
      fail($sformatf("%0d unexpected responses counted after the core reset, expected 1", transport.unexpected_count));
    wrong = 0;
    foreach (values[i]) begin
      if (values[i] !== 48'h1) begin
        wrong++;
        fail($sformatf("unexpected reads %0d in ring_clk cycle %0d after the ring reset, expected 1", values[i],
                       i + 1));
      end
    end
    $display("both resets: %0d of %0d reads of unexpected returned 1", values.size() - wrong, values.size());
  endtask

  // Contexts are reused in groups of 512, so the window spans whole groups after the first
  function automatic int window_last(input int start, input int count);
    return start + 512 + 512 * ((count - 2 * 512) / 512);
  endfunction

  function automatic void report_interval(input string figure, input int start, input int count);
    int     first;
    int     last;
    longint cycles;

    first = start + 512;
    last = window_last(start, count);
    if (last <= first || completion.record_cycles.size() <= last) begin
      fail($sformatf("%0d completions are too few to measure %s", completion.record_cycles.size(), figure));
      return;
    end
    cycles = completion.record_cycles[last] - completion.record_cycles[first];
    $display("%s: completions %0d to %0d took %0d cycles", figure, first, last, cycles);
    $display("FIGURE %s %0.3f", figure, real'(cycles) / real'(last - first));
  endfunction

  task automatic run_workload();
    int exact;
    int other;

    intake_watch = 1'b1;
    configure();
    clear_status();
    host.post_limit = request_limit;

    // One stall ahead of the window, after which the completion stage must return to bypass
    while (completion.completed_total < 256)
      @(posedge clk);
    completion.hold_ready = HOLD_LOW;
    repeat (100) @(posedge clk);
    completion.hold_ready = RELEASE;

    // The stall delays responses, so the round trips are counted inside the window only
    while (completion.completed_total < 512)
      @(posedge clk);
    exact = transport.exact_responses;
    other = transport.other_responses;

    // Every context must be freed and taken again, long after the first lookups have left
    while (completion.completed_total < 1024)
      @(posedge clk);
    issue.watch_contexts = 1'b1;
    while (completion.completed_total <= window_last(0, request_limit))
      @(posedge clk);
    exact = transport.exact_responses - exact;
    other = transport.other_responses - other;
    drain();
    if (issue.contexts_seen() != 512)
      fail($sformatf("only %0d of 512 contexts sent READs after completion 1024", issue.contexts_seen()));

    $display("workload: %0d READs for %0d lookups, %0d of %0d first beats in the window %0d cycles after the READ",
             transport.reads_seen, completion.completed_total, exact, exact + other, round_trip);
    if (transport.reads_seen != 2 * completion.completed_total)
      fail($sformatf("%0d READs for %0d lookups, expected two each", transport.reads_seen, completion.completed_total));
    if (other > 0)
      fail($sformatf("%0d first beats in the window not offered %0d cycles after the READ (longest round trip %0d)",
                     other, round_trip, transport.longest_round_trip));
    report_interval("lookup_interval", 0, request_limit);
    finish_checks();
  endtask

  task automatic run_fairness();
    int window_end;
    int start;

    intake_watch = 1'b1;
    configure();
    clear_status();
    issue.enabled = 1'b1;

    // At most 64 lookups in flight, a credit every 62 cycles and round trips from 500 to 3,500 cycles leave
    // about half their contexts pending in no particular order, so the search often finds nothing left in
    // the pointer's group of 32 and must pick the next group. This part comes first, because credits pile up
    // while the engine drains.
    transport.credit_period = 62;
    transport.jitter = 1500;
    window_end = 200;
    while (host.post_limit < window_end) begin
      host.post_limit = completion.completed_total + 64 < window_end ? completion.completed_total + 64 : window_end;
      @(posedge clk);
    end
    drain();

    transport.credit_period = credit_period;
    transport.jitter = jitter;
    host.post_limit = window_end + request_limit;
    drain();
    $display("fairness: worst wait %0d READs over %0d lookups, %0d in flight at most, %0d READs checked for order",
             issue.worst_wait, issue.first_reads, max_in_flight, issue.order_checks);
    if (max_in_flight < 512)
      fail($sformatf("only %0d lookups were in flight at once", max_in_flight));

    // The rest of the case with ample credits gives the interval of the mixed workload
    start = completion.completed_total;
    transport.credit_period = 0;
    host.post_limit = request_count;
    drain();
    report_interval("mixed_lookup_interval", start, request_count - start);
    if (issue.first_reads != host.taken_count)
      fail($sformatf("%0d first READs for %0d lookups", issue.first_reads, host.taken_count));
    finish_checks();
  endtask

  task automatic run_record_queue();
    int users [longint];
    int misses;
    int mark;
    int beats;
    int released;
    int waited;

    // First buckets that end a lookup as a miss, used by no other request
    for (int i = 0; i < request_count; i++) begin
      longint address;
      address = longint'(issue.bucket_address(requests[i], settings[1][41:0]));
      users[address] = users.exists(address) ? users[address] + 1 : 1;
    end
    misses = 0;
    for (int i = 0; i < request_count; i++) begin
      logic [511:0] record;
      longint address;
      record = completion.expected[5 * i];
      address = longint'(issue.bucket_address(requests[i], settings[1][41:0]));
      if (record[3:0] == 4'd1 && record[114:112] == 3'd1 && record[123:116] == 0 && users[address] == 1) begin
        transport.final_miss[address] = 1'b1;
        misses++;
      end
    end
    if (misses < 40)
      fail($sformatf("case %s has only %0d plain misses", case_name, misses));

    intake_watch = 1'b1;
    configure();
    clear_status();
    transport.hold_final_misses = 1'b1;
    host.post_limit = request_limit;

    // Twelve misses back to back while a beat waits and cpl_ready stays low
    while (transport.held_count < 12)
      @(posedge clk);
    completion.hold_ready = HOLD_LOW;
    while (!cpl_valid)
      @(posedge clk);
    repeat (20) @(posedge clk);
    released = transport.released_sent;
    transport.release_count = 12;
    repeat (300) @(posedge clk);
    $display("record queue: %0d of 12 misses taken in 300 cycles with cpl_ready low",
             transport.released_sent - released);
    completion.hold_ready = RELEASE;
    while (transport.release_count != 0 || transport.sending)
      @(posedge clk);

    // Ten misses back to back while a backlog drains
    while (transport.held_count < 10)
      @(posedge clk);
    completion.hold_ready = HOLD_LOW;
    mark = transport.item_responses_sent;
    waited = 0;
    while (transport.item_responses_sent < mark + 5 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    beats = completion.beats_total;
    completion.hold_ready = HOLD_HIGH;
    transport.release_count = 10;
    repeat (40) @(posedge clk);
    beats = completion.beats_total - beats;
    $display("record queue: %0d beats left in the 40 cycles after cpl_ready rose", beats);
    if (beats < 20)
      fail($sformatf("backlog of only %0d beats", beats));
    completion.hold_ready = RELEASE;

    transport.hold_final_misses = 1'b0;
    transport.release_count = 1000;
    drain();
    finish_checks();
  endtask

  task automatic finish_run();
    int total;
    completion.final_check();
    $display("latency: %0d records on an idle path, worst %0d cycles, bound %0d", latency.samples, latency.worst,
             latency.bound);
    $display("intake: longest wait of a request with fewer than 512 lookups in flight %0d cycles", worst_intake_stall);
    total = errors + transport.errors + completion.errors + latency.errors + issue.errors + ring.errors;
    $display("%0d requests taken, %0d completions, %0d READs", host.taken_count, completion.completed_total,
             transport.reads_seen);
    $display("since the last core reset: %0d hits, %0d misses, %0d inconsistent, %0d chain limits,",
             completion.hits, completion.misses, completion.inconsistent, completion.chain_limits);
    $display("  %0d transport errors, %0d unexpected responses", completion.transport_errors,
             transport.unexpected_count);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // The settings and the case load in a process of their own, which keeps the run's process small ahead of its first
  // fork: Verilator 5.046 with --coverage-line splits a larger one between a fork's declaration and its use.
  bit settings_loaded = 1'b0;

  initial begin
    choose_settings();
    load_case();
    settings_loaded = 1'b1;
  end

  initial begin
    wait (settings_loaded);
    power_on();
    case (test_name)
      "ring": run_ring();
      "core_reset": begin
        run_core_reset();
        run_copy_core_reset();
        run_copy_both_resets();
      end
      "core_reset_long": run_copy_core_reset();
      "both_resets": run_copy_both_resets();
      "ring_reset", "ring_reset_read", "ring_reset_event": begin
        if (test_name == "ring_reset")
          run_ring_reset();
        ring_reset_cases();
        if (test_name == "ring_reset")
          run_copy_ring_reset();
      end
      "ring_reset_traffic": run_copy_ring_reset();
      "workload": run_workload();
      "fairness": run_fairness();
      "record_queue": run_record_queue();
      default: run_plain();
    endcase
    finish_run();
  end

endmodule
