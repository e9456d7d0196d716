// Transport engine and remote memory, with credits, READ checks and responses
`timescale 1ns/1ps

module transport_responder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rreq_valid,
  input  logic [127:0] rreq_data,
  output logic         rreq_credit,
  input  logic         rreq_active,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [511:0] rsp_tdata,
  output logic         rsp_tlast,
  output logic [8:0]   rsp_tid,
  output logic         rsp_tuser
);

  localparam int CONTEXTS = 512;
  localparam int MAX_ENTRIES = 16384;
  localparam int CREDIT_LIMIT = 512;

  // Context states
  localparam byte IDLE = 0;
  localparam byte WAITING = 1;
  localparam byte HELD = 2;
  localparam byte LATE = 3;
  localparam byte SENDING = 4;

  // Response kinds
  localparam byte NORMAL = 0;
  localparam byte UNEXPECTED = 1;
  localparam byte STALE = 2;

  // Remote memory
  logic [575:0] memory [MAX_ENTRIES];
  logic [31:0]  sizes [2];
  int           entry_count = 0;
  int           first_entry [longint];
  int           next_entry [MAX_ENTRIES];
  int           read_count [longint];
  byte          item_lengths [longint];
  bit           final_miss [longint];

  // Set by the test
  int           round_trip = 100;
  int           jitter = 0;
  int           credit_period = 0;
  int           credit_burst = 0;
  int           bubble_percent = 0;
  int           batch_period = 0;
  bit           error_variants = 1'b0;
  bit           pause_delivery = 1'b0;
  bit           pause_credits = 1'b0;
  bit           hold_final_misses = 1'b0;
  int           release_count = 0;
  int           unexpected_beats = 0;
  int           late_keep = 0;
  int unsigned  random_state = 32'h9e37_79b9;

  // Per context
  byte          state [CONTEXTS];
  longint       due [CONTEXTS];
  longint       read_cycle [CONTEXTS];
  logic [47:0]  read_address [CONTEXTS];
  int           read_beats [CONTEXTS];
  int           read_number [CONTEXTS];
  longint       held_order [CONTEXTS];

  // Response on the link
  bit           sending = 1'b0;
  bit           sending_released = 1'b0;
  byte          sending_kind = NORMAL;
  int           sending_context = 0;
  int           beat_index = 0;
  int           beat_total = 0;
  int           bubble_left = 0;
  logic [511:0] beats [4];
  logic [3:0]   beat_user = '0;

  // Progress
  longint       cycle = 0;
  int           credits_held = 0;
  int           burst_left = 0;
  bit           was_active = 1'b0;
  int           reads_seen = 0;
  int           item_responses_sent = 0;
  int           unexpected_sent = 0;
  int           unexpected_count = 0;
  int           late_left = 0;
  int           held_count = 0;
  int           released_sent = 0;
  longint       held_sequence = 0;
  int           errors = 0;
  int           exact_responses = 0;
  int           other_responses = 0;
  longint       longest_round_trip = 0;
  int           rst_high_edges = 0;
  int           rst_low_edges = 0;
  bit           started = 1'b0;

  initial begin
    rreq_credit = 1'b0;
    rsp_tvalid = 1'b0;
    rsp_tdata = '0;
    rsp_tlast = 1'b0;
    rsp_tid = '0;
    rsp_tuser = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      state[c] = IDLE;
      due[c] = 0;
      read_cycle[c] = 0;
      read_address[c] = '0;
      read_beats[c] = 1;
      read_number[c] = 0;
      held_order[c] = 0;
    end
    for (int b = 0; b < 4; b++)
      beats[b] = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL transport, cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Memory index
  task automatic load(input string folder);
    $readmemh({folder, "/sizes.hex"}, sizes);
    entry_count = int'(sizes[0]);
    if (entry_count > MAX_ENTRIES) begin
      fail($sformatf("case has %0d memory entries, the bench holds %0d", entry_count, MAX_ENTRIES));
      entry_count = MAX_ENTRIES;
    end
    $readmemh({folder, "/memory.hex"}, memory);

    // Entries are chained per address, in the file's order
    for (int e = entry_count - 1; e >= 0; e--) begin
      longint address;
      address = longint'(memory[e][559:512]);
      next_entry[e] = first_entry.exists(address) ? first_entry[address] : -1;
      first_entry[address] = e;
    end

    // Item lengths that any slot 0 to 6 allows
    for (int e = 0; e < entry_count; e++) begin
      for (int s = 0; s < 7; s++) begin
        logic [63:0] slot;
        longint item;
        slot = memory[e][64 * s +: 64];
        if (slot[63]) begin
          item = longint'({slot[47:6], 6'b0});
          item_lengths[item] = (item_lengths.exists(item) ? item_lengths[item] : 8'h0) | (8'h1 << slot[1:0]);
        end
      end
    end
  endtask

  // Entry added by the bench after the case, for READ number `number` of its line and later ones
  function automatic void add_entry(input logic [47:0] address, input int number, input logic [511:0] data);
    int last;
    if (entry_count >= MAX_ENTRIES) begin
      fail("no room for another memory entry");
      return;
    end
    memory[entry_count] = {8'h0, 8'(number), address, data};
    next_entry[entry_count] = -1;
    if (!first_entry.exists(longint'(address))) begin
      first_entry[longint'(address)] = entry_count;
    end else begin
      last = first_entry[longint'(address)];
      while (next_entry[last] >= 0)
        last = next_entry[last];
      next_entry[last] = entry_count;
    end
    for (int s = 0; s < 7; s++) begin
      logic [63:0] slot;
      longint item;
      slot = data[64 * s +: 64];
      if (slot[63]) begin
        item = longint'({slot[47:6], 6'b0});
        item_lengths[item] = (item_lengths.exists(item) ? item_lengths[item] : 8'h0) | (8'h1 << slot[1:0]);
      end
    end
    entry_count++;
  endfunction

  function automatic int entry_for(input longint address, input int number);
    int best;
    int e;
    best = -1;
    e = first_entry.exists(address) ? first_entry[address] : -1;
    while (e >= 0) begin
      if (int'(memory[e][567:560]) <= number)
        best = e;
      e = next_entry[e];
    end
    return best;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (state[c] == WAITING || state[c] == HELD || state[c] == SENDING)
        count++;
    return count;
  endfunction

  // READ requests
  function automatic void take_read(input logic [127:0] request);
    int context_id;
    logic [63:0] address;
    int length;
    int delay;
    longint line;

    context_id = int'(request[88:80]);
    address = request[63:0];
    length = int'(request[79:64]);
    line = longint'(address[47:0]);
    reads_seen++;

    if (!rreq_active)
      fail($sformatf("READ for context %0d while rreq_active is low", context_id));
    if (credits_held <= 0)
      fail($sformatf("READ for context %0d without a credit", context_id));
    else
      credits_held--;
    if (address[63:48] != 0 || address[5:0] != 0)
      fail($sformatf("READ address %h is not a 48-bit, 64-byte aligned address", address));
    if (request[127:99] != 0)
      fail($sformatf("READ bits 127:99 are %h", request[127:99]));

    if (length < 64 || length > 256 || length % 64 != 0) begin
      fail($sformatf("READ of %0d bytes at %h", length, address));
      length = 64;
    end else if (item_lengths.exists(line)) begin
      if (!item_lengths[line][length / 64 - 1])
        fail($sformatf("READ of %0d bytes at item %h, whose pointers allow %b", length, address, item_lengths[line]));
    end else if (length != 64) begin
      fail($sformatf("READ of %0d bytes at %h, which no slot names as an item", length, address));
    end

    if (state[context_id] != IDLE)
      fail($sformatf("second READ outstanding for context %0d", context_id));

    delay = round_trip;
    if (jitter > 0)
      delay += int'(next_random() % (2 * jitter + 1)) - jitter;
    if (delay < 1)
      delay = 1;

    // The READ was valid in the cycle before this edge, and its response's first beat is valid `delay` cycles later
    state[context_id] = WAITING;
    read_cycle[context_id] = cycle;
    due[context_id] = cycle + delay - 1;
    read_address[context_id] = address[47:0];
    read_beats[context_id] = length / 64;
    read_number[context_id] = read_count.exists(line) ? read_count[line] : 0;
    read_count[line] = read_number[context_id] + 1;
  endfunction

  // At a core reset the transport engine forgets this engine's READs
  function automatic void drop_reads();
    credits_held = 0;
    burst_left = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[c] == WAITING || state[c] == HELD) begin
        if (late_left < late_keep) begin
          state[c] = LATE;
          late_left++;
        end else begin
          state[c] = IDLE;
        end
      end
    end
    held_count = 0;
    late_keep = 0;
  endfunction

  // Beats of one response
  function automatic void start_response(input int context_id, input byte kind);
    int first;
    sending = 1'b1;
    sending_released = 1'b0;
    sending_kind = kind;
    sending_context = context_id;
    beat_index = 0;
    bubble_left = 0;
    beat_user = '0;

    if (kind == UNEXPECTED) begin
      beat_total = unexpected_beats;
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 16; w++)
          beats[b][32 * w +: 32] = next_random();
      return;
    end

    state[context_id] = SENDING;
    beat_total = read_beats[context_id];
    for (int b = 0; b < beat_total; b++) begin
      int e;
      e = entry_for(longint'(read_address[context_id]) + 64 * b, read_number[context_id]);
      beats[b] = e >= 0 ? memory[e][511:0] : '0;
    end

    first = entry_for(longint'(read_address[context_id]), read_number[context_id]);
    if (first >= 0 && memory[first][568]) begin
      int variant;
      variant = error_variants ? int'(next_random() % 3) : 0;
      case (variant)
        0: beat_user = 4'hF;
        1: begin
          beat_total = 1;
          beat_user = 4'h1;
        end
        default: beat_user = 4'h1 << (beat_total - 1);
      endcase
    end
  endfunction

  task automatic present_beat();
    rsp_tvalid <= 1'b1;
    rsp_tdata <= beats[beat_index];
    rsp_tlast <= beat_index == beat_total - 1;
    rsp_tid <= 9'(sending_context);
    rsp_tuser <= beat_user[beat_index];
  endtask

  function automatic int pick_context(input byte wanted, input bit by_due);
    int best;
    best = -1;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[c] != wanted)
        continue;
      if (by_due && due[c] > cycle)
        continue;
      if (best < 0)
        best = c;
      else if (wanted == HELD ? held_order[c] < held_order[best] : due[c] < due[best])
        best = c;
    end
    return best;
  endfunction

  function automatic int idle_context();
    int start;
    start = int'(next_random() % CONTEXTS);
    for (int n = 0; n < CONTEXTS; n++) begin
      int c;
      c = (start + n) % CONTEXTS;
      if (state[c] == IDLE)
        return c;
    end
    return -1;
  endfunction

  function automatic bit ends_as_miss(input int c);
    return hold_final_misses && read_beats[c] == 1 && final_miss.exists(longint'(read_address[c]));
  endfunction

  function automatic void choose_next();
    int c;

    // Unexpected response for a context with no READ outstanding
    if (unexpected_beats > 0) begin
      c = idle_context();
      if (c >= 0) begin
        start_response(c, UNEXPECTED);
        return;
      end
    end

    // Responses to READs from before a core reset, from the first cycle after it
    if (late_left > 0 && rst_n && rst_high_edges >= 3) begin
      c = pick_context(LATE, 1'b0);
      if (c >= 0) begin
        late_left--;
        start_response(c, STALE);
        return;
      end
      late_left = 0;
    end

    if (release_count > 0) begin
      c = pick_context(HELD, 1'b0);
      if (c >= 0) begin
        release_count--;
        held_count--;
        start_response(c, NORMAL);
        sending_released = 1'b1;
        return;
      end
    end

    // In batches, responses wait for the last quarter of each period and then leave back to back
    if (pause_delivery || (batch_period > 0 && cycle % longint'(batch_period) < longint'(batch_period * 3 / 4)))
      return;

    forever begin
      c = pick_context(WAITING, 1'b1);
      if (c < 0)
        return;
      if (!ends_as_miss(c))
        break;
      state[c] = HELD;
      held_order[c] = held_sequence++;
      held_count++;
    end
    start_response(c, NORMAL);

    // Round trip from the cycle of the READ to the cycle in which its first beat is offered
    if (cycle + 1 - read_cycle[c] == longint'(round_trip))
      exact_responses++;
    else
      other_responses++;
    if (cycle + 1 - read_cycle[c] > longest_round_trip)
      longest_round_trip = cycle + 1 - read_cycle[c];
  endfunction

  always @(posedge clk) begin
    cycle++;
    rst_high_edges = rst_n ? rst_high_edges + 1 : 0;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    // Nothing is judged before the first core reset has acted, from the fourth edge
    if (rst_low_edges >= 4)
      started = 1'b1;

    if (started)
      serve();
    else
      rreq_credit <= 1'b0;

    if (rst_low_edges == 3)
      unexpected_count = 0;
  end

  task automatic serve();
    bit transfer;

    if (rreq_valid)
      take_read(rreq_data);

    if (rreq_credit && rreq_active)
      credits_held++;
    if (credits_held > CREDIT_LIMIT)
      fail("more than 512 credits granted");

    if (rreq_active) begin
      was_active = 1'b1;
    end else if (was_active) begin
      was_active = 1'b0;
      drop_reads();
    end

    // Beat taken
    transfer = rsp_tvalid && rsp_tready;

    if (transfer) begin
      beat_index++;
      if (beat_index == beat_total) begin
        sending = 1'b0;
        case (sending_kind)
          NORMAL: begin
            state[sending_context] = IDLE;
            if (sending_released)
              released_sent++;
            if (beat_total > 1 || item_lengths.exists(longint'(read_address[sending_context])))
              item_responses_sent++;
          end
          UNEXPECTED: begin
            unexpected_beats = 0;
            unexpected_sent++;
            unexpected_count++;
          end
          default: begin
            state[sending_context] = IDLE;
            unexpected_count++;
          end
        endcase
      end
    end

    // Next beat, or a bubble inside the response
    if (sending) begin
      if (transfer) begin
        if (bubble_percent > 0 && next_random() % 100 < bubble_percent) begin
          bubble_left = 1 + int'(next_random() % 3);
          rsp_tvalid <= 1'b0;
        end else begin
          present_beat();
        end
      end else if (!rsp_tvalid) begin
        if (bubble_left > 0)
          bubble_left--;
        if (bubble_left == 0)
          present_beat();
      end
    end else begin
      rsp_tvalid <= 1'b0;
      rsp_tlast <= 1'b0;
      rsp_tuser <= 1'b0;
      choose_next();
      if (sending)
        present_beat();
    end

    // Credits, only while rreq_active is high and no stale response is on its way. In bursts, the next burst
    // starts once the engine has used every credit it was given.
    if (rreq_active && !pause_credits && late_left == 0 && credits_held < CREDIT_LIMIT) begin
      if (credit_burst > 0) begin
        if (credits_held == 0 && burst_left == 0)
          burst_left = credit_burst;
        rreq_credit <= burst_left > 0;
        if (burst_left > 0)
          burst_left--;
      end else begin
        rreq_credit <= credit_period == 0 || cycle % longint'(credit_period) == 0;
      end
    end else begin
      rreq_credit <= 1'b0;
    end
  endtask

endmodule
