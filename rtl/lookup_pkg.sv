// Shared types, encodings and CRC matrices of the lookup engine
package lookup_pkg;

  // Completion status
  localparam logic [3:0] STATUS_HIT             = 4'd0;
  localparam logic [3:0] STATUS_MISS            = 4'd1;
  localparam logic [3:0] STATUS_INCONSISTENT    = 4'd2;
  localparam logic [3:0] STATUS_CHAIN_LIMIT     = 4'd3;
  localparam logic [3:0] STATUS_TRANSPORT_ERROR = 4'd4;

  // Context fields as stored in the hash and state words
  typedef struct packed {
    logic        resume;
    logic [2:0]  slot;
    logic [1:0]  depth;
    logic [13:0] fingerprint;
    logic [41:0] bucket;
  } hash_fields_t;

  typedef struct packed {
    logic [31:0] version;
    logic [7:0]  retries;
    logic [9:0]  queue_pair;
    logic [11:0] tag;
  } state_fields_t;

  typedef struct packed {
    logic [8:0]    context_id;
    logic          item;
    hash_fields_t  hash;
    logic [47:0]   pointer;
    state_fields_t state;
  } writeback_t;

  typedef struct packed {
    logic [7:0]  retries;
    logic [2:0]  depth;
    logic [31:0] version;
    logic [47:0] pointer;
    logic [9:0]  queue_pair;
    logic [11:0] tag;
    logic [3:0]  beats;
    logic [3:0]  status;
  } record_t;

  function automatic logic [511:0] record_beat(input record_t record);
    logic [511:0] beat;
    beat = '0;
    beat[3:0]     = record.status;
    beat[7:4]     = record.beats;
    beat[19:8]    = record.tag;
    beat[29:20]   = record.queue_pair;
    beat[79:32]   = record.pointer;
    beat[111:80]  = record.version;
    beat[114:112] = record.depth;
    beat[123:116] = record.retries;
    return beat;
  endfunction

  // CRC-64/XZ, reflected
  localparam logic [63:0] CRC64_POLY = 64'hC96C5795D7870F42;

  // CRC-32C, reflected, and the register value after a whole item with its trailer
  localparam logic [31:0] CRC32C_POLY    = 32'h82F63B78;
  localparam logic [31:0] CRC32C_RESIDUE = 32'hB798B438;

  function automatic logic [63:0] crc64_zero_bit(input logic [63:0] state);
    return state[0] ? (state >> 1) ^ CRC64_POLY : state >> 1;
  endfunction

  function automatic logic [31:0] crc32c_zero_bit(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ CRC32C_POLY : state >> 1;
  endfunction

  // Row j (bits 128j+127:128j) marks the inputs {state, data} whose XOR gives bit j after 64 data bits
  function automatic logic [64*128-1:0] crc64_rows();
    logic [64*128-1:0] rows;
    logic [63:0] column;
    column = CRC64_POLY;
    for (int i = 63; i >= 0; i--) begin
      for (int j = 0; j < 64; j++)
        rows[128 * j + i] = column[j];
      column = crc64_zero_bit(column);
    end
    for (int k = 0; k < 64; k++) begin
      column = 64'd1 << k;
      for (int step = 0; step < 64; step++)
        column = crc64_zero_bit(column);
      for (int j = 0; j < 64; j++)
        rows[128 * j + 64 + k] = column[j];
    end
    return rows;
  endfunction

  // Row j (bits 512j+511:512j) marks the beat bits whose XOR gives bit j of the data term of a beat
  function automatic logic [32*512-1:0] crc32c_data_rows();
    logic [32*512-1:0] rows;
    logic [31:0] column;
    column = CRC32C_POLY;
    for (int i = 511; i >= 0; i--) begin
      for (int j = 0; j < 32; j++)
        rows[512 * j + i] = column[j];
      column = crc32c_zero_bit(column);
    end
    return rows;
  endfunction

  // Row j (bits 32j+31:32j) marks the state bits whose XOR gives bit j after one beat
  function automatic logic [32*32-1:0] crc32c_state_rows();
    logic [32*32-1:0] rows;
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = 32'd1 << k;
      for (int step = 0; step < 512; step++)
        column = crc32c_zero_bit(column);
      for (int j = 0; j < 32; j++)
        rows[32 * j + k] = column[j];
    end
    return rows;
  endfunction

endpackage
