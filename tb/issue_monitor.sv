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
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last
);

  localparam int MAX_LOOKUPS = 8192;

  // Set by the test
  bit           enabled = 1'b0;
  bit           watch_contexts = 1'b0;
  logic [41:0]  table_mask = '0;
  int           wait_limit = 600;

  logic [47:0]  first_address [MAX_LOOKUPS];
  logic [9:0]   queue_pair [MAX_LOOKUPS];
  longint       reads_before [MAX_LOOKUPS];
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
    for (int c = 0; c < 512; c++)
      context_seen[c] = 1'b0;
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

  function automatic void first_read(input logic [127:0] request);
    int context_id;
    int lookup;
    context_id = int'(request[88:80]);
    lookup = bound_lookup[context_id];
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
          lookup_of_tag[hreq_data[319:308]] = lookup_count;
          waiting.push_back(lookup_count);
          lookup_count++;
        end
      end

      if (rreq_valid) begin
        if (pairs_in_flight[rreq_data[98:89]] == 0)
          fail($sformatf("READ carries queue pair %0d, which no lookup in flight has", rreq_data[98:89]));
        if (enabled)
          first_read(rreq_data);
        if (watch_contexts)
          context_seen[rreq_data[88:80]] = 1'b1;
        reads_issued++;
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
    end
  end

endmodule
