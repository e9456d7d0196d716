// Core side of the ring crossings, with the configuration that the core uses and the event counters.
// A new configuration request from the ring node loads enable, table_mask and retry_limit at once, and a new
// snapshot request copies the counters into snap_data, which stays put until the next one. Each acknowledge
// follows its synchronized request, and after a core reset both stay low for 15 cycles before we answer.
// core_quiet tells the ring node that the counters are being cleared, so that it clears its copies.
module core_config (
  input  logic         clk,
  input  logic         rst,
  output logic         enable,
  output logic [41:0]  table_mask,
  output logic [7:0]   retry_limit,
  output logic         config_valid,
  input  logic         count_lookup,
  input  logic         count_hit,
  input  logic         count_miss,
  input  logic         count_retry,
  input  logic         count_inconsistent,
  input  logic         count_transport_error,
  input  logic         count_unexpected,
  input  logic         cfg_req,
  input  logic [50:0]  cfg_data,
  output logic         cfg_ack,
  output logic         cfg_needed,
  output logic         core_quiet,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [223:0] snap_data
);

  localparam int COUNTERS = 7;

  // Synchronizers from the ring
  logic cfg_req_sync;
  logic snap_req_sync;

  sync_2ff sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  sync_2ff sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // Quiet period after core reset
  // The reset drops both acknowledges without waiting for the ring node, which can act on the old
  // acknowledge for two more ring_clk cycles (8 ns). Staying quiet for 15 cycles after the reset keeps
  // snap_data steady while it may still be sampled, and holds cfg_needed high long enough to be seen.
  logic [3:0] quiet_count;
  logic       settled;

  assign settled = &quiet_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (!settled) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  // core_quiet is high from the first cycle of a core reset until the quiet period ends, at least 18 cycles,
  // so the ring node's synchronizer sees every core reset. It is a register, because it crosses.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_quiet <= 1'b1;
    end else begin
      core_quiet <= !settled;
    end
  end

  // Configuration handshake
  logic cfg_load;

  assign cfg_load = settled && cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= settled && cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      table_mask <= '0;
      retry_limit <= 8'd3;
      config_valid <= 1'b0;
      cfg_needed <= 1'b1;
    end else if (cfg_load) begin
      enable <= cfg_data[0];
      table_mask <= cfg_data[42:1];
      retry_limit <= cfg_data[50:43];
      config_valid <= 1'b1;
      cfg_needed <= 1'b0;
    end
  end

  // Event counters
  logic [COUNTERS-1:0] count_strobe;
  // Packed, so that synthesis keeps one register per bit under the RTL's names
  // rather than inferring a memory of COUNTERS words.
  logic [COUNTERS-1:0][31:0] event_count;

  // The strobes are registered first, because they come from decisions all over the die. A count
  // lands one cycle late, well inside the 16 ring_clk cycles of a snapshot.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_strobe <= '0;
    end else begin
      count_strobe <= {count_unexpected, count_transport_error, count_inconsistent, count_retry, count_miss, count_hit, count_lookup};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        event_count[i] <= '0;
      end else if (count_strobe[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // Snapshot handshake
  logic snap_load;

  assign snap_load = settled && snap_req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= settled && snap_req_sync;
    end
  end

  // snap_data is held through a core reset, because the ring node may still be sampling it.
  always_ff @(posedge clk) begin
    if (snap_load) begin
      for (int i = 0; i < COUNTERS; i++) begin
        snap_data[32*i +: 32] <= event_count[i];
      end
    end
  end

endmodule
