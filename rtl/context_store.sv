// The context store keeps 512 contexts in two banks of seven 64-bit fields (key words 0 to 3, hash,
// address and state word), and context bit 0 picks the bank. Each field pair shares one bank mux and
// output register, so one read is made per cycle across both banks, the response read first. A bank
// that is not read drains its write-back queue, and the intake write takes any cycle left over.
module context_store (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [8:0]                 port_context,
  input  logic [15:0]                port_group,
  input  logic [31:0]                port_member,
  input  logic [8:0]                 skid_context,
  input  logic                       skid_load,
  input  logic [8:0]                 lookup_context,
  input  logic                       lookup_load,
  input  logic                       lookup_from_skid,
  output logic                       lookup_outstanding,
  output logic                       lookup_item,
  input  logic                       response_read,
  output logic                       response_grant,

  output logic [511:0]               pending,
  input  logic [8:0]                 issue_context,
  input  logic [15:0]                issue_group,
  input  logic [31:0]                issue_member,
  output logic                       issue_item,
  input  logic                       issue_read,
  output logic                       issue_grant,
  input  logic                       sent,
  input  logic [8:0]                 sent_context,

  output logic [255:0]               read_key,
  output lookup_pkg::hash_fields_t   read_hash,
  output logic [47:0]                read_pointer,
  output lookup_pkg::state_fields_t  read_state,

  input  logic                       writeback_valid,
  input  lookup_pkg::writeback_t     writeback,
  output logic [2:0]                 writeback_free_bank0,
  output logic [2:0]                 writeback_free_bank1,

  input  logic                       write_valid,
  input  logic [8:0]                 write_context,
  input  logic [255:0]               write_key,
  input  lookup_pkg::hash_fields_t   write_hash,
  input  lookup_pkg::state_fields_t  write_state,
  output logic                       write_grant
);

  import lookup_pkg::*;

  // Write-back queues
  logic       queue_not_empty [2];
  logic       queue_urgent    [2];
  logic [2:0] queue_free      [2];
  logic [8:0] drain_context   [2];
  logic       drain_item      [2];
  logic       drain           [2];

  for (genvar b = 0; b < 2; b++) begin : queues
    // The head's context and kind come from the queue's own flops.
    /* verilator lint_off UNUSEDSIGNAL */
    writeback_t head;
    /* verilator lint_on UNUSEDSIGNAL */

    write_back_queue queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push         (writeback_valid && writeback.context_id[0] == 1'(b)),
      .push_entry   (writeback),
      .pop          (drain[b]),
      .not_empty    (queue_not_empty[b]),
      .urgent       (queue_urgent[b]),
      .free_entries (queue_free[b]),
      .head         (head),
      .head_context (drain_context[b]),
      .head_item    (drain_item[b])
    );
  end

  assign writeback_free_bank0 = queue_free[0];
  assign writeback_free_bank1 = queue_free[1];

  // Bank arbitration
  logic       read_bank;
  logic [8:0] read_context;
  logic       read_any;
  logic       bank_read  [2];
  logic       bank_write [2];

  assign response_grant = response_read && !queue_urgent[lookup_context[0]];
  assign issue_grant    = issue_read && !response_grant && !queue_urgent[issue_context[0]];
  assign read_any       = response_grant || issue_grant;
  assign read_context   = response_grant ? lookup_context : issue_context;
  assign read_bank      = read_context[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]  = read_any && read_bank == 1'(b);
      drain[b]      = queue_not_empty[b] && !bank_read[b];
      bank_write[b] = write_valid && write_context[0] == 1'(b) && !bank_read[b] && !drain[b];
    end
  end

  assign write_grant = bank_write[write_context[0]];

  // Macro ports of each bank
  logic [6:0][63:0] field_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : banks
    logic [7:0]       address;
    logic [6:0][63:0] write_data;
    logic [6:0]       chip_enable;
    logic [6:0]       write_enable;

    always_comb begin
      if (bank_read[b])
        address = read_context[8:1];
      else if (drain[b])
        address = drain_context[b][8:1];
      else
        address = write_context[8:1];

      for (int f = 0; f < 4; f++) begin
        write_data[f]   = write_key[64 * f +: 64];
        chip_enable[f]  = bank_read[b] || bank_write[b];
        write_enable[f] = bank_write[b];
      end

      if (drain[b]) begin
        write_data[4] = {2'b0, queues[b].head.hash};
        write_data[5] = {16'b0, queues[b].head.pointer};
        write_data[6] = {2'b0, queues[b].head.state};
      end else begin
        write_data[4] = {2'b0, write_hash};
        write_data[5] = '0;
        write_data[6] = {2'b0, write_state};
      end

      for (int f = 4; f < 7; f++) begin
        chip_enable[f]  = bank_read[b] || drain[b] || bank_write[b];
        write_enable[f] = drain[b] || bank_write[b];
      end
    end

    for (genvar f = 0; f < 7; f++) begin : fields
      sram_256x64 field (
        .clk          (clk),
        .chip_enable  (chip_enable[f]),
        .write_enable (write_enable[f]),
        .address      (address),
        .write_data   (write_data[f]),
        .read_data    (field_read_data[b][f])
      );
    end
  end

  // Bank mux and output register
  logic             read_done;
  logic             read_done_bank;
  logic             output_clk;
  logic [6:0][63:0] selected;

  always_ff @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= read_any;
  end

  always_ff @(posedge clk)
    read_done_bank <= read_bank;

  assign selected = read_done_bank ? field_read_data[1] : field_read_data[0];

  clock_gate output_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_key     <= {selected[3], selected[2], selected[1], selected[0]};
    read_hash    <= selected[4][61:0];
    read_pointer <= selected[5][47:0];
    read_state   <= selected[6][61:0];
  end

  // Per-context flags (READ outstanding, item kind, pending)
  logic [511:0] outstanding;
  logic [511:0] item_kind;
  logic [511:0] clear_outstanding;
  logic [511:0] set_outstanding;
  logic [511:0] clear_pending;
  logic [511:0] intake_select;
  logic [511:0] drain_select [2];

  context_decoder clear_outstanding_decoder (
    .enable     (response_grant),
    .context_id (lookup_context),
    .select     (clear_outstanding)
  );

  context_decoder set_outstanding_decoder (
    .enable     (sent),
    .context_id (sent_context),
    .select     (set_outstanding)
  );

  context_decoder clear_pending_decoder (
    .enable     (issue_grant),
    .context_id (issue_context),
    .select     (clear_pending)
  );

  context_decoder intake_decoder (
    .enable     (write_grant),
    .context_id (write_context),
    .select     (intake_select)
  );

  for (genvar b = 0; b < 2; b++) begin : drains
    context_decoder drain_decoder (
      .enable     (drain[b]),
      .context_id (drain_context[b]),
      .select     (drain_select[b])
    );
  end

  // A context becomes pending only once its write has reached the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      pending     <= '0;
    end else begin
      outstanding <= (outstanding & ~clear_outstanding) | set_outstanding;
      pending     <= (pending & ~clear_pending) | intake_select | drain_select[0] | drain_select[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 512; i++) begin
      if (intake_select[i])
        item_kind[i] <= 1'b0;
      else if (drain_select[0][i])
        item_kind[i] <= drain_item[0];
      else if (drain_select[1][i])
        item_kind[i] <= drain_item[1];
    end
  end

  // Flags of the beats at the response port, in the skid entry and in RSP0
  // The 512-to-1 read is made once, for the beat in the port register, and the flags then travel
  // with the beat. Each held copy is corrected for this cycle's updates of its own context, so it
  // always equals the array. This keeps the read out of the RSP0 arbitration and out of the skid
  // select. The read takes the port context in one-hot group and member form.
  logic [15:0]     port_group_outstanding;
  logic [15:0]     port_group_item;
  logic [2:0][8:0] held_context;
  logic [2:0]      held_outstanding;
  logic [2:0]      held_item;
  logic [2:0]      fresh_outstanding;
  logic [2:0]      fresh_item;
  logic            skid_outstanding;
  logic            skid_item;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      port_group_outstanding[g] = port_group[g] && |(outstanding[32 * g +: 32] & port_member);
      port_group_item[g]        = port_group[g] && |(item_kind[32 * g +: 32] & port_member);
    end
  end

  assign held_context[0]     = port_context;
  assign held_outstanding[0] = |port_group_outstanding;
  assign held_item[0]        = |port_group_item;
  assign held_context[1]     = skid_context;
  assign held_outstanding[1] = skid_outstanding;
  assign held_item[1]        = skid_item;
  assign held_context[2]     = lookup_context;
  assign held_outstanding[2] = lookup_outstanding;
  assign held_item[2]        = lookup_item;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fresh_outstanding[k] = held_outstanding[k];
      if (response_grant && lookup_context == held_context[k])
        fresh_outstanding[k] = 1'b0;
      if (sent && sent_context == held_context[k])
        fresh_outstanding[k] = 1'b1;

      fresh_item[k] = held_item[k];
      if (write_grant && write_context == held_context[k])
        fresh_item[k] = 1'b0;
      else if (drain[0] && drain_context[0] == held_context[k])
        fresh_item[k] = drain_item[0];
      else if (drain[1] && drain_context[1] == held_context[k])
        fresh_item[k] = drain_item[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_outstanding   <= 1'b0;
      skid_item          <= 1'b0;
      lookup_outstanding <= 1'b0;
      lookup_item        <= 1'b0;
    end else begin
      skid_outstanding <= skid_load ? fresh_outstanding[0] : fresh_outstanding[1];
      skid_item        <= skid_load ? fresh_item[0] : fresh_item[1];

      if (!lookup_load) begin
        lookup_outstanding <= fresh_outstanding[2];
        lookup_item        <= fresh_item[2];
      end else if (lookup_from_skid) begin
        lookup_outstanding <= fresh_outstanding[1];
        lookup_item        <= fresh_item[1];
      end else begin
        lookup_outstanding <= fresh_outstanding[0];
        lookup_item        <= fresh_item[0];
      end
    end
  end

  // Kind of the context that issue read in the previous cycle, from its one-hot group and member
  logic [15:0] issue_group_item;

  always_comb begin
    for (int g = 0; g < 16; g++)
      issue_group_item[g] = issue_group[g] && |(item_kind[32 * g +: 32] & issue_member);
  end

  assign issue_item = |issue_group_item;

endmodule
