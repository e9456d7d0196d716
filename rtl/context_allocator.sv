// Free context map with a registered two-level search for the lowest free context
module context_allocator (
  input  logic       clk,
  input  logic       rst,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [8:0] release_context,
  output logic       available,
  output logic [8:0] next_context
);

  logic [511:0] free_map;
  logic [511:0] allocate_select;
  logic [511:0] release_select;

  context_decoder allocate_decoder (
    .enable     (allocate),
    .context_id (next_context),
    .select     (allocate_select)
  );

  // Releases come from the decision at the far side of the die, so they are registered before the
  // decoder and land one cycle later.
  logic       release_pending;
  logic [8:0] release_pending_context;

  always_ff @(posedge clk) begin
    if (rst)
      release_pending <= 1'b0;
    else
      release_pending <= release_valid;
  end

  always_ff @(posedge clk)
    release_pending_context <= release_context;

  context_decoder release_decoder (
    .enable     (release_pending),
    .context_id (release_pending_context),
    .select     (release_select)
  );

  always_ff @(posedge clk) begin
    if (rst)
      free_map <= '1;
    else
      free_map <= (free_map & ~allocate_select) | release_select;
  end

  // First level: lowest free context in each group of 32
  logic [15:0]      group_found;
  logic [15:0][4:0] group_member;

  for (genvar g = 0; g < 16; g++) begin : groups
    assign group_found[g] = |free_map[32 * g +: 32];

    priority_encoder #(.WIDTH(32)) member_search (
      .request (free_map[32 * g +: 32]),
      .index   (group_member[g])
    );
  end

  // Second level: lowest group with a free context
  logic       any_found;
  logic [3:0] group_index;

  assign any_found = |group_found;

  priority_encoder #(.WIDTH(16)) group_search (
    .request (group_found),
    .index   (group_index)
  );

  // The search sees the map one cycle late, so intake allocates at most once in two cycles.
  always_ff @(posedge clk) begin
    if (rst)
      available <= 1'b0;
    else
      available <= any_found && !allocate;
  end

  always_ff @(posedge clk)
    next_context <= {group_index, group_member[group_index]};

endmodule
