`timescale 1ps/100fs
// Four-state reset check of lookup_engine, run by scripts/sim_reset_x.sh
module reset_x_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #470.5 clk = !clk;

  initial begin
    #1317;
    forever #2000 ring_clk = !ring_clk;
  end

  // Data inputs stay unknown throughout, and every valid stays low except one ring write.
  reg          rst_n = 1'bx;
  reg          ring_rst_n = 1'bx;
  reg          hreq_valid = 1'b0;
  reg  [319:0] hreq_data = {320{1'bx}};
  reg          cpl_ready = 1'b1;
  reg          rreq_credit = 1'b0;
  reg          rsp_tvalid = 1'b0;
  reg  [511:0] rsp_tdata = {512{1'bx}};
  reg          rsp_tlast = 1'bx;
  reg  [8:0]   rsp_tid = {9{1'bx}};
  reg          rsp_tuser = 1'bx;
  reg          ring_in_valid = 1'b0;
  reg  [63:0]  ring_in_data = {64{1'bx}};
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'h0;

  wire         hreq_ready;
  wire         cpl_valid;
  wire [511:0] cpl_data;
  wire         cpl_last;
  wire         rreq_valid;
  wire [127:0] rreq_data;
  wire         rreq_active;
  wire         rsp_tready;
  wire         ring_out_valid;
  wire [63:0]  ring_out_data;
  wire [15:0]  scan_out;

  lookup_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_data      (hreq_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_last       (cpl_last),
    .rreq_valid     (rreq_valid),
    .rreq_data      (rreq_data),
    .rreq_credit    (rreq_credit),
    .rreq_active    (rreq_active),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tlast      (rsp_tlast),
    .rsp_tid        (rsp_tid),
    .rsp_tuser      (rsp_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Output checks
  // Each domain is checked from the third edge after its first reset is asserted to the end.
  // Both resets are asserted together at power-on, because hreq_ready waits for a configuration
  // and stays unknown while the ring domain is.
  reg     check_core = 1'b0;
  reg     check_ring = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_count [0:6];
  realtime last_unknown [0:6];
  integer phase = 0;
  reg [8*24-1:0] phase_name = "power-up";
  integer index;

  initial begin
    for (index = 0; index < 7; index = index + 1) begin
      unknown_count[index] = 0;
    end
  end

  function [8*16-1:0] output_name(input integer number);
    case (number)
      0: output_name = "hreq_ready";
      1: output_name = "cpl_valid";
      2: output_name = "cpl_last";
      3: output_name = "rreq_valid";
      4: output_name = "rreq_active";
      5: output_name = "rsp_tready";
      default: output_name = "ring_out_valid";
    endcase
  endfunction

  task check_known(input integer number, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count[number] = unknown_count[number] + 1;
        last_unknown[number] = $realtime;
        if (unknown_count[number] <= 3) begin
          $display("FAIL: %0s is %b at %0.3f ns, in phase %0s", output_name(number), value,
                   $realtime / 1000.0, phase_name);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      core_samples = core_samples + 1;
      check_known(0, hreq_ready);
      check_known(1, cpl_valid);
      check_known(2, cpl_last);
      check_known(3, rreq_valid);
      check_known(4, rreq_active);
      check_known(5, rsp_tready);
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_samples = ring_samples + 1;
      check_known(6, ring_out_valid);
    end
  end

  // Resets
  task assert_core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      fork
        begin
          repeat (3) @(posedge clk);
          check_core = 1'b1;
        end
      join_none
    end
  endtask

  task assert_ring_reset;
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      fork
        begin
          repeat (3) @(posedge ring_clk);
          check_ring = 1'b1;
        end
      join_none
    end
  endtask

  task start_phase(input [8*24-1:0] name);
    begin
      phase = phase + 1;
      phase_name = name;
      $display("phase %0d: %0s at %0.3f ns", phase, name, $realtime / 1000.0);
    end
  endtask

  task write_enable;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {8'h01, 1'b1, 1'b0, 6'h00, 48'h1};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = {64{1'bx}};
      repeat (50) @(negedge ring_clk);
      $display("hreq_ready is %b with enable written", hreq_ready);
    end
  endtask

  // Sequence
  integer total_unknown;

  initial begin
    repeat (4) @(posedge clk);

    start_phase("power-on reset");
    assert_core_reset;
    assert_ring_reset;
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100) @(negedge ring_clk);
    write_enable;

    start_phase("core reset alone");
    assert_core_reset;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);

    start_phase("ring reset alone");
    assert_ring_reset;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (100) @(negedge ring_clk);
    write_enable;

    start_phase("core reset alone again");
    assert_core_reset;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);

    start_phase("ring reset alone again");
    assert_ring_reset;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (100) @(negedge ring_clk);

    total_unknown = 0;
    for (index = 0; index < 7; index = index + 1) begin
      if (unknown_count[index] > 0) begin
        $display("FAIL: %0s unknown in %0d samples, the last at %0.3f ns", output_name(index),
                 unknown_count[index], last_unknown[index] / 1000.0);
      end
      total_unknown = total_unknown + unknown_count[index];
    end
    $display("%0d core samples of six outputs, %0d ring samples of ring_out_valid, %0d unknown",
             core_samples, ring_samples, total_unknown);
    if (total_unknown == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
