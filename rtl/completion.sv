// Completion sends each record beat and, on a hit, the item's beats from the item buffer. A beat
// bypasses the 64-beat stage only while the stage is empty and the port skid has room. While the port
// is blocked beats are written to the stage, and once it has room again the stage only drains, one beat
// per cycle. Macro read data that finds no room is dropped and read again, because both memories keep it.
module completion (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                record_valid,
  input  lookup_pkg::record_t record,
  input  logic [4:0]          record_slot,
  input  logic [2:0]          reserve,
  output logic [3:0]          record_free,
  output logic [6:0]          stage_free,

  output logic                buffer_read,
  output logic [6:0]          buffer_read_address,
  input  logic [511:0]        buffer_read_data,
  output logic                slot_release,
  output logic [4:0]          released_slot,

  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [511:0]        cpl_data,
  output logic                cpl_last
);

  import lookup_pkg::*;

  // Record queue
  logic       record_waiting;
  logic       record_pop;
  record_t    head;
  logic [4:0] head_slot;

  record_queue queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (record_valid),
    .push_record  (record),
    .push_slot    (record_slot),
    .pop          (record_pop),
    .not_empty    (record_waiting),
    .free_entries (record_free),
    .head         (head),
    .head_slot    (head_slot)
  );

  // Beat on offer: the head record, or the item beat read in the previous cycle
  logic         sending_item;
  logic [4:0]   item_slot;
  logic [1:0]   item_beat;
  logic [1:0]   item_last_beat;
  logic         offer_valid;
  logic [511:0] offer_data;
  logic         offer_taken;

  assign offer_valid = sending_item || record_waiting;
  assign offer_data  = sending_item ? buffer_read_data : record_beat(head);
  assign record_pop  = !sending_item && offer_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending_item <= 1'b0;
    end else if (offer_taken) begin
      if (!sending_item)
        sending_item <= head.beats != 4'd0;
      else if (item_beat == item_last_beat)
        sending_item <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_taken && !sending_item) begin
      item_slot      <= head_slot;
      item_beat      <= '0;
      item_last_beat <= 2'(head.beats - 4'd1);
    end else if (offer_taken) begin
      item_beat <= item_beat + 2'd1;
    end
  end

  // Item buffer reads, repeated until the beat is taken
  always_comb begin
    if (!sending_item) begin
      buffer_read         = record_waiting && head.beats != 4'd0;
      buffer_read_address = {head_slot, 2'd0};
    end else if (offer_taken) begin
      buffer_read         = item_beat != item_last_beat;
      buffer_read_address = {item_slot, item_beat + 2'd1};
    end else begin
      buffer_read         = 1'b1;
      buffer_read_address = {item_slot, item_beat};
    end
  end

  assign slot_release  = sending_item && offer_taken && item_beat == item_last_beat;
  assign released_slot = item_slot;

  // Stage
  logic         room;
  logic [6:0]   stage_count;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         stage_read_done;
  logic         drain;
  logic         accept;
  logic         stage_read;
  logic         stage_write;
  logic [5:0]   stage_address;
  logic [511:0] stage_data;
  logic         bypass;

  assign drain       = room && stage_count != 7'd0;
  assign accept      = stage_read_done && room;
  assign bypass      = room && stage_count == 7'd0 && offer_valid;
  assign stage_write = !room && offer_valid;
  assign stage_read  = drain && stage_count != 7'(accept);
  assign offer_taken = bypass || stage_write;

  assign stage_address = stage_write ? write_pointer : read_pointer + 6'(accept);

  for (genvar half = 0; half < 2; half++) begin : halves
    sram_64x256 memory (
      .clk          (clk),
      .chip_enable  (stage_read || stage_write),
      .write_enable (stage_write),
      .address      (stage_address),
      .write_data   (offer_data[256 * half +: 256]),
      .read_data    (stage_data[256 * half +: 256])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count     <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
      stage_read_done <= 1'b0;
    end else begin
      stage_count     <= stage_count + 7'(stage_write) - 7'(accept);
      write_pointer   <= write_pointer + 6'(stage_write);
      read_pointer    <= read_pointer + 6'(accept);
      stage_read_done <= stage_read;
    end
  end

  // Port
  logic         push;
  logic [511:0] push_data;
  logic         push_last;
  logic [3:0]   beats_left;

  assign push      = accept || bypass;
  assign push_data = accept ? stage_data : offer_data;
  assign push_last = beats_left == 4'd0 ? push_data[7:4] == 4'd0 : beats_left == 4'd1;

  always_ff @(posedge clk) begin
    if (rst)
      beats_left <= '0;
    else if (push)
      beats_left <= beats_left == 4'd0 ? push_data[7:4] : beats_left - 4'd1;
  end

  output_skid port (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .room      (room),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data),
    .cpl_last  (cpl_last)
  );

  // Stage reservation, taken at the decision and returned as each beat reaches the port
  logic [6:0] reserved;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + 7'(reserve) - 7'(push);
  end

  assign stage_free = 7'd64 - reserved;

endmodule
