// One-hot decode of a context number, predecoded in groups of 32
module context_decoder (
  input  logic         enable,
  input  logic [8:0]   context_id,
  output logic [511:0] select
);

  logic [15:0] group_select;
  logic [31:0] member_select;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_select[g] = enable && context_id[8:5] == 4'(g);
    for (int m = 0; m < 32; m++)
      member_select[m] = context_id[4:0] == 5'(m);
    for (int i = 0; i < 512; i++)
      select[i] = group_select[i / 32] && member_select[i % 32];
  end

endmodule
