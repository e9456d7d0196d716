// Issue picks pending contexts round robin, reads each one from the context store and sends its READ.
// A credit is taken when the context read is granted, so the READ built two cycles later always leaves.
// The pick is registered and skipped for one cycle after each grant, while the pending map catches up.
module issue (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [511:0]              pending,
  output logic [8:0]                pick_context,
  output logic [15:0]               read_group,
  output logic [31:0]               read_member,
  input  logic                      read_kind,
  output logic                      read_request,
  input  logic                      read_grant,

  input  logic [41:0]               read_bucket,
  input  logic [41:0]               read_item_address,
  input  logic [1:0]                read_item_length,
  input  logic [9:0]                read_queue_pair,

  output logic                      sent,
  output logic [8:0]                sent_context,

  output logic                      rreq_valid,
  output logic [127:0]              rreq_data,
  input  logic                      rreq_credit,
  output logic                      rreq_active
);

  // Round-robin pick
  logic       pick_valid;
  logic       search_found;
  logic [8:0] search_index;

  round_robin_picker picker (
    .clk     (clk),
    .rst     (rst),
    .request (pending),
    .advance (read_grant),
    .passed  (pick_context),
    .found   (search_found),
    .index   (search_index)
  );

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= search_found && !read_grant;
  end

  always_ff @(posedge clk)
    pick_context <= search_index;

  // Credits
  // A flag for a nonzero count is kept beside the count, so the read request into the store's
  // arbitration comes straight from flops.
  logic       credit;
  logic [9:0] credits;
  logic [9:0] credits_next;
  logic       credit_held;

  assign credits_next = credits + 10'(credit) - 10'(read_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_active <= 1'b0;
      credit      <= 1'b0;
      credits     <= '0;
      credit_held <= 1'b0;
    end else begin
      rreq_active <= 1'b1;
      credit      <= rreq_credit && rreq_active;
      credits     <= credits_next;
      credit_held <= credits_next != 10'd0;
    end
  end

  assign read_request = pick_valid && credit_held;

  // Context read in flight
  // The response kind is read from the flop array one cycle after the grant, from a one-hot copy of
  // the context, to keep the 512-to-1 read off the heavily loaded pick register. The kind cannot change
  // in that cycle, because a context that is being issued has no write-back or intake write waiting.
  logic       read_valid [2];
  logic [8:0] read_context [2];
  logic       read_item;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= read_grant;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_context[0] <= pick_context;
    for (int g = 0; g < 16; g++)
      read_group[g] <= pick_context[8:5] == 4'(g);
    for (int m = 0; m < 32; m++)
      read_member[m] <= pick_context[4:0] == 5'(m);
    read_context[1] <= read_context[0];
    read_item       <= read_kind;
  end

  // READ request
  logic [127:0] request;

  always_comb begin
    request = '0;
    if (read_item) begin
      request[47:6]  = read_item_address;
      request[79:64] = 16'({read_item_length, 6'b0} + 9'd64);
    end else begin
      request[47:6]  = read_bucket;
      request[79:64] = 16'd64;
    end
    request[88:80] = read_context[1];
    request[98:89] = read_queue_pair;
  end

  logic request_clk;

  clock_gate request_gate (
    .clk       (clk),
    .enable    (read_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk)
    rreq_data <= request;

  always_ff @(posedge clk) begin
    if (rst)
      rreq_valid <= 1'b0;
    else
      rreq_valid <= read_valid[1];
  end

  assign sent         = read_valid[1];
  assign sent_context = read_context[1];

endmodule
