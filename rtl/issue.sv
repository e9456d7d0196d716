// Issue picks pending contexts round robin, reads each one from the context store and sends its READ.
// A credit is taken when the context read is granted, so the READ built two cycles later always leaves.
// The pick is registered and skipped for one cycle after each grant, while the pending map catches up.
module issue (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [511:0]              pending,
  output logic [8:0]                pick_context,
  input  logic                      pick_item,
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
  logic [8:0] pointer;
  logic       search_found;
  logic [8:0] search_index;

  round_robin_picker picker (
    .request (pending),
    .pointer (pointer),
    .found   (search_found),
    .index   (search_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pointer    <= '0;
    end else begin
      pick_valid <= search_found && !read_grant;
      if (read_grant)
        pointer <= pick_context + 9'd1;
    end
  end

  always_ff @(posedge clk)
    pick_context <= search_index;

  // Credits
  logic       credit;
  logic [9:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_active <= 1'b0;
      credit      <= 1'b0;
      credits     <= '0;
    end else begin
      rreq_active <= 1'b1;
      credit      <= rreq_credit && rreq_active;
      credits     <= credits + 10'(credit) - 10'(read_grant);
    end
  end

  assign read_request = pick_valid && credits != 10'd0;

  // Context read in flight
  logic       read_valid [2];
  logic [8:0] read_context [2];
  logic       read_item [2];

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
    read_item[0]    <= pick_item;
    read_context[1] <= read_context[0];
    read_item[1]    <= read_item[0];
  end

  // READ request
  logic [127:0] request;

  always_comb begin
    request = '0;
    if (read_item[1]) begin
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
