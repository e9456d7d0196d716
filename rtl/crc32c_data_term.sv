// Data term of the CRC-32C beat update, in two register stages
module crc32c_data_term (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [511:0] beat,
  input  logic         partial_valid,
  output logic [31:0]  term
);

  import lookup_pkg::*;

  localparam logic [32*512-1:0] ROWS = crc32c_data_rows();

  // Stage one: one partial term per 64-bit lane
  logic [255:0] partial;
  logic [255:0] partial_next;
  logic         partial_clk;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      for (int j = 0; j < 32; j++)
        partial_next[32 * lane + j] = ^(beat[64 * lane +: 64] & ROWS[512 * j + 64 * lane +: 64]);
  end

  clock_gate partial_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk)
    partial <= partial_next;

  // Stage two: combine the lanes
  logic [31:0] term_next;

  always_comb begin
    term_next = '0;
    for (int lane = 0; lane < 8; lane++)
      term_next = term_next ^ partial[32 * lane +: 32];
  end

  always_ff @(posedge clk)
    if (partial_valid)
      term <= term_next;

endmodule
