// Verify checks an item as its beats pass. The CRC-32C data term of each beat is formed over RSP1 and
// RSP2, and the running state is updated at RSP3 with one matrix for every beat, so an item that
// includes its trailer ends on the fixed residue. The key and version come from beat 0 at RSP2 and are
// held for the decision at the last beat.
module verify (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         beat_1_valid,
  input  logic [511:0] beat_1,
  input  logic         beat_2_valid,
  input  logic         beat_2_first,
  input  logic [31:0]  beat_2_version,
  input  logic [255:0] beat_2_key,
  input  logic [255:0] key,
  input  logic         beat_3_valid,
  input  logic         beat_3_first,

  output logic         crc_ok,
  output logic         key_match,
  output logic [31:0]  version
);

  import lookup_pkg::*;

  localparam logic [32*32-1:0] STATE_ROWS = crc32c_state_rows();

  // Data term
  logic [31:0] term;

  crc32c_data_term data_term (
    .clk           (clk),
    .scan_en       (scan_en),
    .beat_valid    (beat_1_valid),
    .beat          (beat_1),
    .partial_valid (beat_2_valid),
    .term          (term)
  );

  // Running state
  logic [31:0] state;
  logic [31:0] state_in;
  logic [31:0] state_next;

  assign state_in = beat_3_first ? {32{1'b1}} : state;

  always_comb begin
    for (int j = 0; j < 32; j++)
      state_next[j] = ^(state_in & STATE_ROWS[32 * j +: 32]) ^ term[j];
  end

  always_ff @(posedge clk)
    if (beat_3_valid)
      state <= state_next;

  assign crc_ok = state == CRC32C_RESIDUE;

  // Key and version of beat 0
  logic        key_match_3;
  logic [31:0] version_3;

  always_ff @(posedge clk) begin
    if (beat_2_valid && beat_2_first) begin
      key_match_3 <= beat_2_key == key;
      version_3   <= beat_2_version;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_3_valid && beat_3_first) begin
      key_match <= key_match_3;
      version   <= version_3;
    end
  end

endmodule
