// CRC-64/XZ register after 64 more message bits
module crc64_step (
  input  logic [63:0] state,
  input  logic [63:0] data,
  output logic [63:0] next_state
);

  import lookup_pkg::*;

  localparam logic [64*128-1:0] ROWS = crc64_rows();

  always_comb begin
    for (int j = 0; j < 64; j++)
      next_state[j] = ^({state, data} & ROWS[128 * j +: 128]);
  end

endmodule
