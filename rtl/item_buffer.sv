// Item buffer of 32 slots of four beats in eight two-port macros side by side
module item_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         allocate,
  output logic [4:0]   next_slot,
  output logic [5:0]   free_slots,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data,

  input  logic         release_a,
  input  logic [4:0]   released_slot_a,
  input  logic         release_b,
  input  logic [4:0]   released_slot_b
);

  // Beat storage
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    sram_128x64_2p memory (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64 * lane +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64 * lane +: 64])
    );
  end

  // The free-slot search runs on the next map, so back-to-back allocations get different slots.
  logic [31:0] free_map;
  logic [31:0] free_map_next;
  logic [4:0]  first_free;

  always_comb begin
    free_map_next = free_map;
    if (allocate)
      free_map_next[next_slot] = 1'b0;
    if (release_a)
      free_map_next[released_slot_a] = 1'b1;
    if (release_b)
      free_map_next[released_slot_b] = 1'b1;
  end

  priority_encoder #(.WIDTH(32)) free_search (
    .request (free_map_next),
    .index   (first_free)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map   <= '1;
      free_slots <= 6'd32;
    end else begin
      free_map   <= free_map_next;
      free_slots <= free_slots - 6'(allocate) + 6'(release_a) + 6'(release_b);
    end
  end

  always_ff @(posedge clk)
    next_slot <= first_free;

endmodule
