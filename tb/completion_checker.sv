// Completion side of the engine, checked beat by beat against the expected vectors
`timescale 1ns/1ps

module completion_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hreq_valid,
  input  logic         hreq_ready,
  input  logic [319:0] hreq_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last
);

  localparam int MAX_REQUESTS = 4096;

  // Request states
  localparam byte NOT_TAKEN = 0;
  localparam byte IN_FLIGHT = 1;
  localparam byte COMPLETED = 2;
  localparam byte ABANDONED = 3;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int HOLD_LOW = 1;
  localparam int HOLD_HIGH = 2;

  logic [511:0] expected [5 * MAX_REQUESTS];
  logic [31:0]  sizes [2];
  int           request_count = 0;
  int           request_of_tag [4096];
  byte          state [MAX_REQUESTS];

  // Set by the test
  int           ready_mode = READY_HIGH;
  int           ready_percent = 100;
  int           hold_ready = 0;
  int unsigned  random_state = 32'h0bad_cafe;

  // Counts since the last core reset
  int           taken = 0;
  int           completed = 0;
  int           hits = 0;
  int           misses = 0;
  int           inconsistent = 0;
  int           chain_limits = 0;
  int           transport_errors = 0;
  int           retries = 0;
  int           retried_hits = 0;
  int           abandoned = 0;
  int           completed_total = 0;
  int           beats_total = 0;
  longint       record_cycles [$];

  longint       cycle = 0;
  int           errors = 0;
  int           low_edges = 0;
  bit           started = 1'b0;
  int           current = -1;
  int           beat_number = 0;
  int           item_count = 0;
  int           stretch_left = 0;
  bit           stretch_ready = 1'b1;
  bit           waiting = 1'b0;
  logic [511:0] waiting_data = '0;
  logic         waiting_last = 1'b0;

  initial
    cpl_ready = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL completion, cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load(input string folder);
    $readmemh({folder, "/sizes.hex"}, sizes);
    request_count = int'(sizes[1]);
    if (request_count > MAX_REQUESTS) begin
      fail($sformatf("case has %0d requests, the bench holds %0d", request_count, MAX_REQUESTS));
      request_count = MAX_REQUESTS;
    end
    $readmemh({folder, "/expected.hex"}, expected);
    for (int t = 0; t < 4096; t++)
      request_of_tag[t] = -1;
    for (int i = 0; i < MAX_REQUESTS; i++)
      state[i] = NOT_TAKEN;
    for (int i = 0; i < request_count; i++) begin
      int tag;
      tag = int'(expected[5 * i][19:8]);
      if (request_of_tag[tag] >= 0)
        fail($sformatf("tag %0d appears twice in the case", tag));
      request_of_tag[tag] = i;
    end
  endtask

  // Request added by the bench after the case, with its record and item beats
  function automatic void add_request(input logic [511:0] beats [5]);
    int tag;
    tag = int'(beats[0][19:8]);
    if (request_count >= MAX_REQUESTS || request_of_tag[tag] >= 0) begin
      fail($sformatf("cannot add a request with tag %0d", tag));
      return;
    end
    for (int b = 0; b < 5; b++)
      expected[5 * request_count + b] = beats[b];
    state[request_count] = NOT_TAKEN;
    request_of_tag[tag] = request_count;
    request_count++;
  endfunction

  function automatic int in_flight();
    return taken - completed - abandoned;
  endfunction

  function automatic void finish_lookup(input int index);
    logic [511:0] record;
    record = expected[5 * index];
    state[index] = COMPLETED;
    completed++;
    completed_total++;
    retries += int'(record[123:116]);
    case (record[3:0])
      4'd0: begin
        hits++;
        if (record[123:116] != 0)
          retried_hits++;
      end
      4'd1: misses++;
      4'd2: inconsistent++;
      4'd3: chain_limits++;
      4'd4: transport_errors++;
      default: fail($sformatf("expected record of request %0d has status %0d", index, record[3:0]));
    endcase
  endfunction

  function automatic void take_beat(input logic [511:0] data, input logic last);
    beats_total++;

    // Record beat
    if (current < 0) begin
      int tag;
      int index;
      record_cycles.push_back(cycle);
      tag = int'(data[19:8]);
      index = request_of_tag[tag];
      if (index < 0) begin
        fail($sformatf("completion with tag %0d, which no request carries", tag));
        return;
      end
      if (state[index] != IN_FLIGHT) begin
        case (state[index])
          NOT_TAKEN: fail($sformatf("completion for request %0d (tag %0d), which was never taken", index, tag));
          COMPLETED: fail($sformatf("second completion for request %0d (tag %0d)", index, tag));
          default: fail($sformatf("completion for request %0d (tag %0d), abandoned by a core reset", index, tag));
        endcase
        return;
      end
      if (data !== expected[5 * index])
        fail($sformatf("request %0d record\n  got      %h\n  expected %h", index, data, expected[5 * index]));
      item_count = int'(data[7:4]);
      if (item_count > 4)
        item_count = 4;
      if (item_count == 0) begin
        if (last !== 1'b1)
          fail($sformatf("request %0d: record without items lacks cpl_last", index));
        finish_lookup(index);
      end else begin
        if (last !== 1'b0)
          fail($sformatf("request %0d: cpl_last on a record followed by %0d items", index, item_count));
        current = index;
        beat_number = 1;
      end
      return;
    end

    // Item beat
    if (data !== expected[5 * current + beat_number])
      fail($sformatf("request %0d item beat %0d\n  got      %h\n  expected %h",
                     current, beat_number, data, expected[5 * current + beat_number]));
    if (last !== (beat_number == item_count))
      fail($sformatf("request %0d: cpl_last is %b on item beat %0d of %0d", current, last, beat_number, item_count));
    if (beat_number == item_count) begin
      finish_lookup(current);
      current = -1;
    end else begin
      beat_number++;
    end
  endfunction

  // Core reset abandons every lookup in flight
  function automatic void abandon_all();
    for (int i = 0; i < request_count; i++)
      if (state[i] == IN_FLIGHT)
        state[i] = ABANDONED;
    current = -1;
    taken = 0;
    completed = 0;
    abandoned = 0;
    hits = 0;
    misses = 0;
    inconsistent = 0;
    chain_limits = 0;
    transport_errors = 0;
    retries = 0;
    waiting = 1'b0;
  endfunction

  function automatic void final_check();
    int missing;
    missing = 0;
    for (int i = 0; i < request_count; i++) begin
      if (state[i] == IN_FLIGHT) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("request %0d (tag %0d) was taken and never completed", i, expected[5 * i][19:8]));
      end
    end
    if (current >= 0)
      fail($sformatf("completion of request %0d stopped after beat %0d", current, beat_number));
  endfunction

  always @(posedge clk) begin
    bit ready_next;

    cycle++;
    low_edges = rst_n ? 0 : low_edges + 1;

    // Requests taken
    if (started && hreq_valid && hreq_ready) begin
      int index;
      index = request_of_tag[int'(hreq_data[319:308])];
      if (index < 0) begin
        fail($sformatf("request with tag %0d taken, which is not in the case", hreq_data[319:308]));
      end else if (state[index] != NOT_TAKEN) begin
        fail($sformatf("request %0d taken twice", index));
      end else begin
        state[index] = IN_FLIGHT;
        taken++;
      end
    end

    // A beat offered and not taken must stay as it was, unless a core reset drops it
    if (started && waiting && rst_n && (cpl_valid !== 1'b1 || cpl_data !== waiting_data || cpl_last !== waiting_last))
      fail("cpl_valid, cpl_data or cpl_last changed before the beat was taken");
    waiting = rst_n && cpl_valid === 1'b1 && !cpl_ready;
    waiting_data = cpl_data;
    waiting_last = cpl_last;

    if (started && cpl_valid === 1'b1 && cpl_ready)
      take_beat(cpl_data, cpl_last);

    if (low_edges == 3)
      abandon_all();
    if (low_edges >= 4)
      started = 1'b1;

    // cpl_ready for the next cycle
    case (ready_mode)
      READY_RANDOM: ready_next = next_random() % 100 < ready_percent;
      READY_STRETCHES: begin
        if (stretch_left == 0) begin
          stretch_ready = !stretch_ready;
          stretch_left = stretch_ready ? 20 + int'(next_random() % 180) : 50 + int'(next_random() % 350);
        end
        stretch_left--;
        ready_next = stretch_ready;
      end
      default: ready_next = 1'b1;
    endcase
    if (hold_ready == HOLD_LOW)
      ready_next = 1'b0;
    else if (hold_ready == HOLD_HIGH)
      ready_next = 1'b1;
    cpl_ready <= ready_next;
  end

endmodule
