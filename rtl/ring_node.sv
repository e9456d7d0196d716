// Configuration ring node, in the ring_clk domain. A frame for this node with done clear reads or writes a
// register and leaves one cycle later with done set, and any other frame passes through unchanged.
// Every change of control, table_mask or retry_limit is sent to the core as one 51-bit word over a
// four-phase handshake, and a second handshake keeps copies of the core's event counters fresh. The ring
// reset leaves the counter handshake and the copies alone, and a core reset clears the copies.
module ring_node #(
  parameter logic [7:0] RING_NODE_ID = 8'h01
) (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  output logic         cfg_req,
  output logic [50:0]  cfg_data,
  input  logic         cfg_ack,
  input  logic         cfg_needed,
  input  logic         core_quiet,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [223:0] snap_data
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_TABLE_MASK = 6'h01;
  localparam logic [5:0] ADDRESS_RETRY_LIMIT = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_LOOKUPS = 6'h08;
  localparam logic [5:0] ADDRESS_HITS = 6'h09;
  localparam logic [5:0] ADDRESS_MISSES = 6'h0A;
  localparam logic [5:0] ADDRESS_RETRIES = 6'h0B;
  localparam logic [5:0] ADDRESS_INCONSISTENT = 6'h0C;
  localparam logic [5:0] ADDRESS_TRANSPORT_ERRORS = 6'h0D;
  localparam logic [5:0] ADDRESS_UNEXPECTED = 6'h0E;

  localparam int COUNTERS = 7;
  localparam int INCONSISTENT = 4;
  localparam int TRANSPORT_ERRORS = 5;
  localparam int UNEXPECTED = 6;

  // Synchronizers from the core
  logic cfg_ack_sync;
  logic cfg_needed_sync;
  logic core_quiet_sync;
  logic snap_ack_sync;

  sync_2ff sync_cfg_ack (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  sync_2ff sync_cfg_needed (
    .clk (ring_clk),
    .d   (cfg_needed),
    .q   (cfg_needed_sync)
  );

  sync_2ff sync_core_quiet (
    .clk (ring_clk),
    .d   (core_quiet),
    .q   (core_quiet_sync)
  );

  sync_2ff sync_snap_ack (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // Frame decode
  logic        frame_served;
  logic        frame_write;
  logic [5:0]  frame_address;
  logic [41:0] write_value;

  assign frame_address = ring_in_data[53:48];
  assign write_value = ring_in_data[41:0];
  assign frame_served = ring_in_valid && ring_in_data[63:56] == RING_NODE_ID && !ring_in_data[54];
  assign frame_write = frame_served && ring_in_data[55];

  logic write_control;
  logic write_table_mask;
  logic write_retry_limit;
  logic write_status;
  logic write_config;

  assign write_control = frame_write && frame_address == ADDRESS_CONTROL;
  assign write_table_mask = frame_write && frame_address == ADDRESS_TABLE_MASK;
  assign write_retry_limit = frame_write && frame_address == ADDRESS_RETRY_LIMIT;
  assign write_status = frame_write && frame_address == ADDRESS_STATUS;
  assign write_config = write_control || write_table_mask || write_retry_limit;

  // Configuration registers
  logic        enable;
  logic [41:0] table_mask;
  logic [7:0]  retry_limit;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable <= 1'b0;
      table_mask <= '0;
      retry_limit <= 8'd3;
    end else begin
      if (write_control) begin
        enable <= write_value[0];
      end
      if (write_table_mask) begin
        table_mask <= write_value[41:0];
      end
      if (write_retry_limit) begin
        retry_limit <= write_value[7:0];
      end
    end
  end

  // Settle after ring reset
  // The configuration handshake does not start until three cycles after the reset. By then any
  // acknowledge that the core gave for a request cut short by the reset has come and gone, and it cannot
  // pass for a new one.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // Configuration transfer
  logic cfg_pending;
  logic cfg_idle;
  logic cfg_start;

  assign cfg_idle = settled && !cfg_req && !cfg_ack_sync;
  assign cfg_start = cfg_idle && cfg_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_req && cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_pending <= 1'b1;
    end else if (write_config) begin
      cfg_pending <= 1'b1;
    end else if (cfg_start) begin
      cfg_pending <= 1'b0;
    end else if (cfg_idle && cfg_needed_sync) begin
      cfg_pending <= 1'b1;
    end
  end

  // cfg_data has no reset, because the core may still be sampling it when a ring reset arrives.
  always_ff @(posedge ring_clk) begin
    if (cfg_start) begin
      cfg_data <= {retry_limit, table_mask, enable};
    end
  end

  // Counter snapshots
  // The handshake and the copies run on through a ring reset, because the core's counters do. While
  // core_quiet_sync is high the core is in reset or in its quiet period after one: its counters are 0 or
  // have restarted from 0 within the last few cycles, and it gives no new acknowledge. The copies are
  // cleared then, and a capture is ignored, since an acknowledge from before the reset may still be seen
  // in its first cycles. snap_req is held high, so the capture follows as soon as the core answers.
  // core_quiet_sync also brings the handshake and the copies out of power-on.
  logic snap_capture;
  logic copy_load;

  assign snap_capture = snap_req && snap_ack_sync;
  assign copy_load = snap_capture && !core_quiet_sync;

  always_ff @(posedge ring_clk) begin
    if (core_quiet_sync) begin
      snap_req <= 1'b1;
    end else if (snap_capture) begin
      snap_req <= 1'b0;
    end else if (!snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  logic [31:0] counter_copy [COUNTERS];

  always_ff @(posedge ring_clk) begin
    if (core_quiet_sync) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_copy[i] <= '0;
      end
    end else if (copy_load) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_copy[i] <= snap_data[32*i +: 32];
      end
    end
  end

  // Counter change detection
  // The comparison is registered under the capture enable and reaches status a cycle later, so snap_data
  // only ever feeds registers enabled by the synchronized acknowledge. A copy that is cleared from a
  // non-zero value is a change too.
  logic [2:0] counter_changed;
  logic       snap_captured;
  logic [2:0] copy_cleared;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      counter_changed <= '0;
      snap_captured <= 1'b0;
      copy_cleared <= '0;
    end else begin
      snap_captured <= copy_load;
      if (copy_load) begin
        counter_changed[0] <= snap_data[32*UNEXPECTED +: 32] != counter_copy[UNEXPECTED];
        counter_changed[1] <= snap_data[32*TRANSPORT_ERRORS +: 32] != counter_copy[TRANSPORT_ERRORS];
        counter_changed[2] <= snap_data[32*INCONSISTENT +: 32] != counter_copy[INCONSISTENT];
      end
      copy_cleared[0] <= core_quiet_sync && counter_copy[UNEXPECTED] != '0;
      copy_cleared[1] <= core_quiet_sync && counter_copy[TRANSPORT_ERRORS] != '0;
      copy_cleared[2] <= core_quiet_sync && counter_copy[INCONSISTENT] != '0;
    end
  end

  // Status, write one to clear
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {cfg_needed_sync, (counter_changed & {3{snap_captured}}) | copy_cleared};
  assign status_clear = write_status ? write_value[3:0] : 4'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Register read
  logic [47:0] read_value;
  logic [2:0]  counter_select;

  assign counter_select = frame_address[2:0];

  always_comb begin
    read_value = '0;
    case (frame_address)
      ADDRESS_CONTROL: read_value[0] = enable;
      ADDRESS_TABLE_MASK: read_value[41:0] = table_mask;
      ADDRESS_RETRY_LIMIT: read_value[7:0] = retry_limit;
      ADDRESS_STATUS: read_value[3:0] = status;
      ADDRESS_LOOKUPS,
      ADDRESS_HITS,
      ADDRESS_MISSES,
      ADDRESS_RETRIES,
      ADDRESS_INCONSISTENT,
      ADDRESS_TRANSPORT_ERRORS,
      ADDRESS_UNEXPECTED: read_value[31:0] = counter_copy[counter_select];
      default: read_value = '0;
    endcase
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_in_data;
    if (frame_served) begin
      ring_out_data[54] <= 1'b1;
      if (!frame_write) begin
        ring_out_data[47:0] <= read_value;
      end
    end
  end

endmodule
