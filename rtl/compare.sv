// Compare scans a bucket beat at RSP2 and hands its outcome down to RSP4. Slots 0 to 6 are examined
// from the resume slot on, deleted slots are skipped, and the first slot that is unoccupied or holds the
// key's fingerprint decides. After a key mismatch the resume slot is skipped only while it still holds
// the failed item's pointer, otherwise it is examined again and the change is reported for a retry.
module compare (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat,
  input  logic [13:0]  fingerprint,
  input  logic         resume,
  input  logic [2:0]   resume_slot,
  input  logic [47:0]  resume_pointer,
  input  logic         advance,

  output logic         match,
  output logic         miss,
  output logic         changed,
  output logic         overflow,
  output logic [2:0]   slot,
  output logic [47:0]  pointer
);

  // Slot fields
  logic [7:0]        occupied;
  logic [7:0]        deleted;
  logic [7:0][13:0]  slot_fingerprint;
  logic [7:0][47:0]  slot_pointer;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      occupied[s]         = beat[64 * s + 63];
      deleted[s]          = beat[64 * s + 62];
      slot_fingerprint[s] = beat[64 * s + 48 +: 14];
      slot_pointer[s]     = beat[64 * s +: 48];
    end
  end

  // Resume slot unchanged since the key mismatch
  // Every slot's pointer is compared with the resume pointer in parallel, to keep the resume slot's
  // 8-to-1 mux out of the path to the slot search.
  logic [7:0] same_pointer;
  logic [7:0] unchanged_at;
  logic       unchanged;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      same_pointer[s] = slot_pointer[s] == resume_pointer;
      unchanged_at[s] = resume_slot == 3'(s) && occupied[s] && !deleted[s] && same_pointer[s];
    end
  end

  assign unchanged = |unchanged_at;

  // First deciding slot
  logic [6:0]  deciding;
  logic [6:0]  first;
  logic        earlier;
  logic        decided;
  logic [2:0]  deciding_slot;
  logic        first_occupied;
  logic [47:0] first_pointer;

  assign decided = |deciding;

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      deciding[s] = !deleted[s] && (!occupied[s] || slot_fingerprint[s] == fingerprint);
      if (3'(s) < resume_slot || (resume && unchanged_at[s]))
        deciding[s] = 1'b0;
    end
  end

  always_comb begin
    earlier = 1'b0;
    for (int s = 0; s < 7; s++) begin
      first[s] = deciding[s] && !earlier;
      earlier  = earlier || deciding[s];
    end
  end

  always_comb begin
    first_occupied = 1'b0;
    first_pointer  = '0;
    for (int s = 0; s < 7; s++) begin
      first_occupied = first_occupied | (first[s] && occupied[s]);
      first_pointer  = first_pointer | ({48{first[s]}} & slot_pointer[s]);
    end
  end

  priority_encoder #(.WIDTH(7), .INDEX_WIDTH(3)) first_deciding (
    .request (deciding),
    .index   (deciding_slot)
  );

  // RSP3 register
  logic        match_3;
  logic        miss_3;
  logic        changed_3;
  logic        overflow_3;
  logic [2:0]  slot_3;
  logic [47:0] pointer_3;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      match_3    <= first_occupied;
      miss_3     <= decided && !first_occupied;
      changed_3  <= resume && !unchanged;
      overflow_3 <= occupied[7] && !deleted[7];
      slot_3     <= deciding_slot;
    end
  end

  logic pointer_clk;

  clock_gate pointer_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk)
    pointer_3 <= decided ? first_pointer : slot_pointer[7];

  // RSP4 register
  always_ff @(posedge clk) begin
    if (advance) begin
      match    <= match_3;
      miss     <= miss_3;
      changed  <= changed_3;
      overflow <= overflow_3;
      slot     <= slot_3;
      pointer  <= pointer_3;
    end
  end

endmodule
