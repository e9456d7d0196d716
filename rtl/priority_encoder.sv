// Index of the lowest set request bit
module priority_encoder #(
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic [INDEX_WIDTH-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = WIDTH - 1; i >= 0; i--)
      if (request[i])
        index = INDEX_WIDTH'(i);
  end

endmodule
