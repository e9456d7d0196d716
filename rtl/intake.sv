// Intake takes one host request at a time, hashes the key with CRC-64/XZ over four cycles and forms
// the first bucket address. A context is taken from the free map in the first hash cycle. The finished
// context goes to a write register, gets its bucket address in the next cycle and then waits for a free
// cycle of its bank in the context store. The next request is accepted as soon as its hash can finish
// without overtaking that write.
module intake (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      hreq_valid,
  output logic                      hreq_ready,
  input  logic [319:0]              hreq_data,

  input  logic                      enable,
  input  logic                      config_valid,
  input  logic [41:0]               table_mask,

  input  logic                      release_valid,
  input  logic [8:0]                release_context,

  output logic                      write_valid,
  output logic [8:0]                write_context,
  output logic [255:0]              write_key,
  output lookup_pkg::hash_fields_t  write_hash,
  output lookup_pkg::state_fields_t write_state,
  input  logic                      write_grant,

  output logic                      count_lookup
);

  import lookup_pkg::*;

  // Request register, open while hreq_ready is high
  logic         request_clk;
  logic [319:0] request;

  clock_gate request_gate (
    .clk       (clk),
    .enable    (hreq_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk)
    request <= hreq_data;

  // The mask is sampled together with enable, one cycle before the request can be taken, so a
  // request taken just after enable falls is still hashed with the mask that enable belonged to.
  logic        ready_next;
  logic [41:0] request_mask;

  always_ff @(posedge clk)
    if (ready_next)
      request_mask <= table_mask;

  // Context allocation
  logic       hashing;
  logic [1:0] hash_step;
  logic       context_available;
  logic [8:0] next_context;
  logic [8:0] context_id;
  logic       allocate;

  assign allocate     = hashing && hash_step == 2'd0;
  assign count_lookup = allocate;

  context_allocator allocator (
    .clk             (clk),
    .rst             (rst),
    .allocate        (allocate),
    .release_valid   (release_valid),
    .release_context (release_context),
    .available       (context_available),
    .next_context    (next_context)
  );

  always_ff @(posedge clk)
    if (allocate)
      context_id <= next_context;

  // Hash, 64 key bits a cycle
  logic [63:0] hash_state;
  logic [63:0] hash_chunk;
  logic [63:0] hash_next;
  logic        write_adding;
  logic        write_free;
  logic        finish;
  logic        take;

  assign write_free = (!write_valid && !write_adding) || write_grant;
  assign finish     = hashing && hash_step == 2'd3 && write_free;
  assign take       = hreq_valid && hreq_ready;

  crc64_step hash_update (
    .state      (hash_state),
    .data       (hash_chunk),
    .next_state (hash_next)
  );

  // The chunk and the start value are loaded a cycle ahead, so the hash loop is the XOR alone.
  logic [1:0] chunk_next;

  assign chunk_next = hash_step + 2'd1;

  always_ff @(posedge clk) begin
    if (take)
      hash_chunk <= hreq_data[63:0];
    else if (hashing && hash_step != 2'd3)
      hash_chunk <= request[64 * chunk_next +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hashing   <= 1'b0;
      hash_step <= '0;
    end else if (take) begin
      hashing   <= 1'b1;
      hash_step <= '0;
    end else if (hashing && hash_step != 2'd3) begin
      hash_step <= hash_step + 2'd1;
    end else if (finish) begin
      hashing   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      hash_state <= {64{1'b1}};
    else if (hashing && hash_step != 2'd3)
      hash_state <= hash_next;
  end

  // Context fields
  state_fields_t first_state;

  always_comb begin
    first_state            = '0;
    first_state.queue_pair = request[307:298];
    first_state.tag        = request[319:308];
  end

  // Context write register
  logic         write_clk;
  logic [13:0]  write_fingerprint;
  logic [41:0]  write_index;
  logic [41:0]  write_base;

  clock_gate write_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_context     <= context_id;
    write_key         <= request[255:0];
    write_fingerprint <= ~hash_next[63:50];
    write_index       <= ~hash_next[41:0] & request_mask;
    write_base        <= request[297:256];
    write_state       <= first_state;
  end

  // Bucket address
  // The index is added to the base in the cycle after the write register is loaded, and the write is
  // offered to the store only then. This keeps the 42-bit adder out of the hash cycle and away from
  // the macro pins.
  logic [41:0] write_bucket;

  always_ff @(posedge clk)
    if (write_adding)
      write_bucket <= write_base + write_index;

  // Fingerprint 0 is reserved for claimed slots
  always_comb begin
    write_hash             = '0;
    write_hash.fingerprint = (write_fingerprint == 14'd0) ? 14'd1 : write_fingerprint;
    write_hash.bucket      = write_bucket;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_adding <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      write_adding <= finish;
      if (write_adding)
        write_valid <= 1'b1;
      else if (write_grant)
        write_valid <= 1'b0;
    end
  end

  // A new request may arrive as the current hash takes its last chunk, never earlier.
  assign ready_next = enable && config_valid && context_available && write_free && !take
                      && (!hashing || hash_step == 2'd2 || finish);

  always_ff @(posedge clk) begin
    if (rst)
      hreq_ready <= 1'b0;
    else
      hreq_ready <= ready_next;
  end

endmodule
