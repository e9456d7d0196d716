// Four-entry write-back queue of one context bank
module write_back_queue (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  lookup_pkg::writeback_t push_entry,
  input  logic                   pop,
  output logic                   not_empty,
  output logic                   urgent,
  output logic [2:0]             free_entries,
  output lookup_pkg::writeback_t head
);

  import lookup_pkg::*;

  writeback_t entries [4];
  logic [1:0] head_index;
  logic [1:0] tail_index;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
    end else begin
      if (push)
        tail_index <= tail_index + 2'd1;
      if (pop)
        head_index <= head_index + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Entry storage
  for (genvar e = 0; e < 4; e++) begin : storage
    logic       entry_clk;
    writeback_t entry;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (push && tail_index == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_entry;

    assign entries[e] = entry;
  end

  assign head         = entries[head_index];
  assign not_empty    = count != 3'd0;
  assign urgent       = count >= 3'd2;
  assign free_entries = 3'd4 - count;

endmodule
