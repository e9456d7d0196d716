// Two-entry skid buffer at the completion port
//
// The two entries are written in turn and read in turn. cpl_ready moves only the read pointer, the
// count and cpl_valid, so it never reaches a 512-bit enable, and cpl_data comes from the entry that
// the read pointer selects.
module output_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_last,
  output logic         room,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [511:0] cpl_data,
  output logic         cpl_last
);

  logic [1:0]   count;
  logic         write_index;
  logic [7:0]   read_lane;
  logic         read_index;
  logic         take;
  logic [511:0] entry_data [2];
  logic [1:0]   entry_last;

  assign take = cpl_valid && cpl_ready;
  assign room = count != 2'd2;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= '0;
      cpl_valid   <= 1'b0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      count       <= count + 2'(push) - 2'(take);
      cpl_valid   <= count + 2'(push) - 2'(take) != 2'd0;
      write_index <= write_index ^ push;
      read_index  <= read_index ^ take;
    end
  end

  // One copy of the read pointer for each 64-bit lane keeps the select fanout low.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst)
        read_lane[lane] <= 1'b0;
      else
        read_lane[lane] <= read_lane[lane] ^ take;
    end
  end

  // Entries
  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic         gated_clk;
    logic [511:0] data;
    logic         last;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (push && write_index == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  // Port
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    assign cpl_data[lane * 64 +: 64] = read_lane[lane] ? entry_data[1][lane * 64 +: 64] : entry_data[0][lane * 64 +: 64];
  end

  assign cpl_last = cpl_valid && (read_index ? entry_last[1] : entry_last[0]);

endmodule
