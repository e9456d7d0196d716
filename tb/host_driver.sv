// Host that posts a case's requests in order
`timescale 1ns/1ps

module host_driver (
  input  logic         clk,
  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [319:0] hreq_data
);

  localparam int MAX_REQUESTS = 4096;

  logic [319:0] requests [MAX_REQUESTS];
  logic [31:0]  sizes [2];
  int           request_count = 0;

  // Set by the test
  int           post_limit = 0;
  int           gap_percent = 0;
  bit           paused = 1'b0;
  int unsigned  random_state = 32'h1234_5678;

  int           taken_count = 0;

  initial begin
    hreq_valid = 1'b0;
    hreq_data = '0;
  end

  task automatic load(input string folder);
    $readmemh({folder, "/sizes.hex"}, sizes);
    request_count = int'(sizes[1]);
    if (request_count > MAX_REQUESTS)
      $display("BENCH FAIL host: case has %0d requests, the bench holds %0d", request_count, MAX_REQUESTS);
    $readmemh({folder, "/requests.hex"}, requests);
  endtask

  function automatic void add_request(input logic [319:0] request);
    if (request_count < MAX_REQUESTS)
      requests[request_count++] = request;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    bit presenting;

    presenting = hreq_valid;

    if (hreq_valid && hreq_ready) begin
      taken_count++;
      presenting = 1'b0;
    end

    // A presented request stays until it is taken, through resets too
    if (!presenting) begin
      if (!paused && taken_count < post_limit && taken_count < request_count
          && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
        hreq_valid <= 1'b1;
        hreq_data <= requests[taken_count];
      end else begin
        hreq_valid <= 1'b0;
      end
    end
  end

endmodule
