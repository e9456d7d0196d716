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
  output lookup_pkg::writeback_t head,
  output logic [8:0]             head_context,
  output logic                   head_item
);

  import lookup_pkg::*;

  writeback_t entries [4];
  logic [8:0] entry_context [4];
  logic       entry_item [4];
  logic [1:0] head_index;
  logic [1:0] tail_index;
  logic [2:0] count;
  logic [2:0] count_next;

  assign count_next = count + 3'(push) - 3'(pop);

  // not_empty and urgent come straight from flops, because they steer the bank arbitration.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
      not_empty  <= 1'b0;
      urgent     <= 1'b0;
    end else begin
      if (push)
        tail_index <= tail_index + 2'd1;
      if (pop)
        head_index <= head_index + 2'd1;
      count     <= count_next;
      not_empty <= count_next != 3'd0;
      urgent    <= count_next >= 3'd2;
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

    assign entries[e]       = entry;
    assign entry_context[e] = entry.context_id;
    assign entry_item[e]    = entry.item;
  end

  assign head         = entries[head_index];

  // The head's context and kind are also kept in flops, because they drive the 512-bit pending and
  // kind updates. The copy follows every push into an empty queue and every pop.
  logic [1:0] second_index;

  assign second_index = head_index + 2'd1;

  always_ff @(posedge clk) begin
    if (count == 3'd0 || (pop && count == 3'd1)) begin
      head_context <= push_entry.context_id;
      head_item    <= push_entry.item;
    end else if (pop) begin
      head_context <= entry_context[second_index];
      head_item    <= entry_item[second_index];
    end
  end
  assign free_entries = 3'd4 - count;

endmodule
