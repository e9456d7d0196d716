// First READ of each lookup, its bucket address and its wait for issue
`timescale 1ns/1ps

module issue_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hreq_valid,
  input  logic         hreq_ready,
  input  logic [319:0] hreq_data,
  input  logic         rreq_valid,
  input  logic [127:0] rreq_data,
  input  logic         rsp_tvalid,
  input  logic         rsp_tready,
  input  logic         rsp_tlast,
  input  logic [8:0]   rsp_tid,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last
);

  localparam int MAX_LOOKUPS = 8192;
  localparam int ORDER_HISTORY = 4096;

  // Set by the test
  bit           enabled = 1'b0;
  bit           watch_contexts = 1'b0;
  logic [41:0]  table_mask = '0;
  int           wait_limit = 512;
  int           pending_margin = 64;

  logic [47:0]  first_address [MAX_LOOKUPS];
  logic [9:0]   queue_pair [MAX_LOOKUPS];
  longint       reads_before [MAX_LOOKUPS];
  longint       taken_cycle [MAX_LOOKUPS];
  int           lookup_of_tag [4096];
  int           bound_lookup [512];
  int           waiting [$];
  int           lookup_count = 0;
  longint       reads_issued = 0;
  longint       worst_wait = 0;
  int           first_reads = 0;
  bit           in_completion = 1'b0;
  int           pairs_in_flight [1024];
  bit           context_seen [512];

  // Issue order, and when each context's last response ended
  int           order_context [ORDER_HISTORY];
  longint       order_cycle [ORDER_HISTORY];
  longint       order_count = 0;
  bit           read_outstanding [512];
  longint       response_end [512];
  int           order_checks = 0;

  int           low_edges = 0;
  bit           started = 1'b0;
  longint       cycle = 0;
  int           errors = 0;

  initial begin
    for (int t = 0; t < 4096; t++)
      lookup_of_tag[t] = -1;
    for (int c = 0; c < 512; c++)
      bound_lookup[c] = -1;
    for (int q = 0; q < 1024; q++)
      pairs_in_flight[q] = 0;
    for (int c = 0; c < 512; c++) begin
      context_seen[c] = 1'b0;
      read_outstanding[c] = 1'b0;
      response_end[c] = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL issue, cycle %0d: %s", cycle, text);
  endfunction

  // CRC-64/XZ, byte 0 first
  function automatic logic [63:0] crc64(input logic [255:0] data, input int bytes);
    logic [63:0] value;
    value = '1;
    for (int i = 0; i < 8 * bytes; i++) begin
      logic feedback;
      feedback = value[0] ^ data[i];
      value = value >> 1;
      if (feedback)
        value ^= 64'hC96C_5795_D787_0F42;
    end
    return ~value;
  endfunction

  function automatic logic [47:0] bucket_address(input logic [319:0] request, input logic [41:0] mask);
    logic [63:0] hash;
    logic [41:0] line;
    hash = crc64(request[255:0], 32);
    line = request[297:256] + (hash[41:0] & mask);
    return {line, 6'b0};
  endfunction

  function automatic int contexts_seen();
    int count;
    count = 0;
    for (int c = 0; c < 512; c++)
      count += int'(context_seen[c]);
    return count;
  endfunction

  // Check value of "123456789"
  function automatic bit crc_self_test();
    return crc64({184'h0, 72'h39_38_37_36_35_34_33_32_31}, 9) == 64'h995D_C9BB_DF19_39FA;
  endfunction

  // Round robin never passes over a pending context. A context counts as pending from pending_margin cycles
  // after its lookup was taken or its last response ended, which leaves room for hashing and the decision.
  function automatic void check_order(input int context_id, input longint since);
    for (longint m = order_count - 1; m >= 1 && m > order_count - ORDER_HISTORY; m--) begin
      int from_context;
      int to_context;
      int distance;
      if (order_cycle[m % ORDER_HISTORY] <= since + pending_margin)
        break;
      from_context = order_context[(m - 1) % ORDER_HISTORY];
      to_context = order_context[m % ORDER_HISTORY];
      distance = (context_id - from_context + 512) % 512;
      if (distance != 0 && (to_context == from_context || distance < (to_context - from_context + 512) % 512)) begin
        fail($sformatf("context %0d, pending since cycle %0d, was passed over from context %0d to %0d at cycle %0d",
                       context_id, since, from_context, to_context, order_cycle[m % ORDER_HISTORY]));
        break;
      end
    end
    order_checks++;
  endfunction

  function automatic void first_read(input logic [127:0] request);
    int context_id;
    int lookup;
    context_id = int'(request[88:80]);
    lookup = bound_lookup[context_id];
    if (lookup >= 0)
      check_order(context_id, response_end[context_id]);
    if (lookup < 0) begin
      // A READ on a free context starts the oldest waiting lookup of its bucket
      for (int w = 0; w < waiting.size(); w++) begin
        if (first_address[waiting[w]] == request[47:0] && request[79:64] == 16'd64) begin
          lookup = waiting[w];
          waiting.delete(w);
          break;
        end
      end
      if (lookup < 0) begin
        fail($sformatf("READ at %h for context %0d starts no waiting lookup", request[47:0], context_id));
      end else begin
        longint wait_reads;
        wait_reads = reads_issued - reads_before[lookup];
        bound_lookup[context_id] = lookup;
        check_order(context_id, taken_cycle[lookup]);
        first_reads++;
        if (wait_reads > worst_wait)
          worst_wait = wait_reads;
        if (wait_reads > wait_limit)
          fail($sformatf("lookup %0d waited %0d READs for its first READ", lookup, wait_reads));
      end
    end
    if (lookup >= 0 && request[98:89] != queue_pair[lookup])
      fail($sformatf("READ for context %0d carries queue pair %0d, its lookup %0d", context_id, request[98:89],
                     queue_pair[lookup]));
  endfunction

  // A record frees its lookup's context
  function automatic void release_context(input int tag);
    int lookup;
    int found;
    lookup = lookup_of_tag[tag];
    if (lookup < 0)
      return;
    found = -1;
    for (int c = 0; c < 512; c++)
      if (bound_lookup[c] == lookup)
        found = c;
    if (found < 0)
      fail($sformatf("lookup %0d completed before any READ of its own", lookup));
    else
      bound_lookup[found] = -1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    low_edges = rst_n ? 0 : low_edges + 1;

    if (low_edges >= 4)
      started = 1'b1;

    if (started) begin
      if (hreq_valid && hreq_ready) begin
        pairs_in_flight[hreq_data[307:298]]++;
        if (enabled && lookup_count < MAX_LOOKUPS) begin
          first_address[lookup_count] = bucket_address(hreq_data, table_mask);
          queue_pair[lookup_count] = hreq_data[307:298];
          reads_before[lookup_count] = reads_issued;
          taken_cycle[lookup_count] = cycle;
          lookup_of_tag[hreq_data[319:308]] = lookup_count;
          waiting.push_back(lookup_count);
          lookup_count++;
        end
      end

      if (rreq_valid) begin
        if (pairs_in_flight[rreq_data[98:89]] == 0)
          fail($sformatf("READ carries queue pair %0d, which no lookup in flight has", rreq_data[98:89]));
        if (enabled) begin
          first_read(rreq_data);
          order_context[order_count % ORDER_HISTORY] = int'(rreq_data[88:80]);
          order_cycle[order_count % ORDER_HISTORY] = cycle;
          order_count++;
        end
        read_outstanding[rreq_data[88:80]] = 1'b1;
        if (watch_contexts)
          context_seen[rreq_data[88:80]] = 1'b1;
        reads_issued++;
      end

      // Last beat of an expected response
      if (rsp_tvalid && rsp_tready) begin
        if (rsp_tlast && read_outstanding[rsp_tid]) begin
          read_outstanding[rsp_tid] = 1'b0;
          response_end[rsp_tid] = cycle;
        end
      end

      if (cpl_valid && cpl_ready) begin
        if (!in_completion) begin
          if (pairs_in_flight[cpl_data[29:20]] > 0)
            pairs_in_flight[cpl_data[29:20]]--;
          if (enabled)
            release_context(int'(cpl_data[19:8]));
        end
        in_completion = !cpl_last;
      end
    end

    // A core reset abandons every lookup, after the transfers of its third edge
    if (low_edges == 3) begin
      for (int q = 0; q < 1024; q++)
        pairs_in_flight[q] = 0;
      for (int c = 0; c < 512; c++)
        bound_lookup[c] = -1;
      waiting.delete();
      in_completion = 1'b0;
      order_count = 0;
      for (int c = 0; c < 512; c++)
        read_outstanding[c] = 1'b0;
    end
  end

endmodule
