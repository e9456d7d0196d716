// Round-robin search over 512 requests: lowest set bit at or above the pointer, else lowest overall
module round_robin_picker (
  input  logic [511:0] request,
  input  logic [8:0]   pointer,
  output logic         found,
  output logic [8:0]   index
);

  logic [3:0] pointer_group;
  logic [4:0] pointer_member;

  assign pointer_group  = pointer[8:5];
  assign pointer_member = pointer[4:0];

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
    upper_members = request[32 * pointer_group +: 32];
    for (int m = 0; m < 32; m++)
      if (5'(m) < pointer_member)
        upper_members[m] = 1'b0;
  end

  assign upper_found = |upper_members;

  priority_encoder #(.WIDTH(32)) upper_search (
    .request (upper_members),
    .index   (upper_member)
  );

  // Groups above the pointer group
  logic [15:0] later_groups;
  logic        later_found;
  logic [3:0]  later_group;

  always_comb begin
    for (int g = 0; g < 16; g++)
      later_groups[g] = group_found[g] && 4'(g) > pointer_group;
  end

  assign later_found = |later_groups;

  priority_encoder #(.WIDTH(16)) later_search (
    .request (later_groups),
    .index   (later_group)
  );

  // Wrap around to the lowest group
  logic       wrap_found;
  logic [3:0] wrap_group;

  assign wrap_found = |group_found;

  priority_encoder #(.WIDTH(16)) wrap_search (
    .request (group_found),
    .index   (wrap_group)
  );

  always_comb begin
    found = wrap_found;
    if (upper_found)
      index = {pointer_group, upper_member};
    else if (later_found)
      index = {later_group, group_member[later_group]};
    else
      index = {wrap_group, group_member[wrap_group]};
  end

endmodule
