// Round-robin search over 512 requests: lowest set bit at or above the pointer, else lowest overall.
// The pointer moves to just past the context given with advance. The search runs in groups of 32, and
// the pointer is kept beside its group and member masks, so no decoder sits in front of the search.
module round_robin_picker (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] request,
  input  logic         advance,
  input  logic [8:0]   passed,
  output logic         found,
  output logic [8:0]   index
);

  // Pointer group and its masks
  logic [8:0]  pointer_next;
  logic [3:0]  pointer_group_index;
  logic [15:0] pointer_group;
  logic [15:0] later_mask;
  logic [31:0] member_mask;

  assign pointer_next = passed + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_group_index <= '0;
      pointer_group       <= 16'd1;
      later_mask          <= 16'hFFFE;
      member_mask         <= '1;
    end else if (advance) begin
      pointer_group_index <= pointer_next[8:5];
      for (int g = 0; g < 16; g++) begin
        pointer_group[g] <= pointer_next[8:5] == 4'(g);
        later_mask[g]    <= 4'(g) > pointer_next[8:5];
      end
      for (int m = 0; m < 32; m++)
        member_mask[m] <= 5'(m) >= pointer_next[4:0];
    end
  end

  // Lowest request in each group
  logic [15:0]      group_found;
  logic [15:0][4:0] group_member;

  for (genvar g = 0; g < 16; g++) begin : groups
    assign group_found[g] = |request[32 * g +: 32];

    priority_encoder #(.WIDTH(32)) member_search (
      .request (request[32 * g +: 32]),
      .index   (group_member[g])
    );
  end

  // Pointer group with the members below the pointer removed
  logic [31:0] upper_members;
  logic        upper_found;
  logic [4:0]  upper_member;

  always_comb begin
    upper_members = '0;
    for (int g = 0; g < 16; g++)
      upper_members = upper_members | ({32{pointer_group[g]}} & request[32 * g +: 32]);
    upper_members = upper_members & member_mask;
  end

  assign upper_found = |upper_members;

  priority_encoder #(.WIDTH(32)) upper_search (
    .request (upper_members),
    .index   (upper_member)
  );

  // Lowest group above the pointer group, or else the lowest group of all. Both searches run side by
  // side and are chosen at the end.
  logic [15:0] later_groups;
  logic        later_found;
  logic [15:0] later_first;
  logic [15:0] wrap_first;
  logic        later_earlier;
  logic        wrap_earlier;
  logic [3:0]  later_group;
  logic [3:0]  wrap_group;
  logic [4:0]  later_member;
  logic [4:0]  wrap_member;

  assign later_groups = group_found & later_mask;
  assign later_found  = |later_groups;

  always_comb begin
    later_earlier = 1'b0;
    wrap_earlier  = 1'b0;
    for (int g = 0; g < 16; g++) begin
      later_first[g] = later_groups[g] && !later_earlier;
      wrap_first[g]  = group_found[g] && !wrap_earlier;
      later_earlier  = later_earlier || later_groups[g];
      wrap_earlier   = wrap_earlier || group_found[g];
    end
  end

  always_comb begin
    later_member = '0;
    wrap_member  = '0;
    for (int g = 0; g < 16; g++) begin
      later_member = later_member | ({5{later_first[g]}} & group_member[g]);
      wrap_member  = wrap_member | ({5{wrap_first[g]}} & group_member[g]);
    end
  end

  priority_encoder #(.WIDTH(16)) later_search (
    .request (later_groups),
    .index   (later_group)
  );

  priority_encoder #(.WIDTH(16)) wrap_search (
    .request (group_found),
    .index   (wrap_group)
  );

  always_comb begin
    found = |group_found;
    if (upper_found)
      index = {pointer_group_index, upper_member};
    else if (later_found)
      index = {later_group, later_member};
    else
      index = {wrap_group, wrap_member};
  end

endmodule
