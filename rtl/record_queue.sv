// Eight-entry queue of completion records, each with its item buffer slot
module record_queue (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  lookup_pkg::record_t push_record,
  input  logic [4:0]          push_slot,
  input  logic                pop,
  output logic                not_empty,
  output logic [3:0]          free_entries,
  output lookup_pkg::record_t head,
  output logic [4:0]          head_slot
);

  import lookup_pkg::*;

  record_t    records [8];
  logic [4:0] slots [8];
  logic [2:0] head_index;
  logic [2:0] tail_index;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
    end else begin
      if (push)
        tail_index <= tail_index + 3'd1;
      if (pop)
        head_index <= head_index + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // Entry storage
  for (genvar e = 0; e < 8; e++) begin : storage
    logic       entry_clk;
    record_t    entry_record;
    logic [4:0] entry_slot;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (push && tail_index == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= push_record;
      entry_slot   <= push_slot;
    end

    assign records[e] = entry_record;
    assign slots[e]   = entry_slot;
  end

  assign head         = records[head_index];
  assign head_slot    = slots[head_index];
  assign not_empty    = count != 4'd0;
  assign free_entries = 4'd8 - count;

endmodule
