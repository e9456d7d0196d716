`timescale 1ps/1ps
// Scan shift testbench of the lookup_engine netlist, run by scripts/scan_shift_sim.sh
module scan_shift_tb;

  `include "chains.svh"

  localparam int HALF_PERIOD = 5000;
  localparam int LEAST_COMPARED = 64;

  // Both clocks at 10 ns, ring_clk a quarter period behind
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #HALF_PERIOD clk = !clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #HALF_PERIOD ring_clk = !ring_clk;
  end

  // Shift mode with both resets released
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         hreq_valid = 1'b0;
  logic [319:0] hreq_data = '0;
  logic         cpl_ready = 1'b0;
  logic         rreq_credit = 1'b0;
  logic         rsp_tvalid = 1'b0;
  logic [511:0] rsp_tdata = '0;
  logic         rsp_tlast = 1'b0;
  logic [8:0]   rsp_tid = '0;
  logic         rsp_tuser = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;

  wire          hreq_ready;
  wire          cpl_valid;
  wire  [511:0] cpl_data;
  wire          cpl_last;
  wire          rreq_valid;
  wire  [127:0] rreq_data;
  wire          rreq_active;
  wire          rsp_tready;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;

  lookup_engine dut (.*);

  // Every chain sees one new bit per shift, and every functional input changes
  // too, which must not disturb the chains.
  bit sent [CHAINS][SHIFTS];
  bit seen [CHAINS][SHIFTS];
  int core_shifts = 0;
  int ring_shifts = 0;

  task automatic shift_chains(input bit ring, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_RING_CLOCK[chain] == ring) begin
        seen[chain][shift] = scan_out[chain];
        sent[chain][shift] = 1'($urandom);
        scan_in[chain] = sent[chain][shift];
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_shifts < SHIFTS) begin
      shift_chains(1'b0, core_shifts);
      {hreq_valid, cpl_ready, rreq_credit, rsp_tvalid, rsp_tlast, rsp_tuser} = 6'($urandom);
      rsp_tid = 9'($urandom);
      for (int word = 0; word < 10; word++)
        hreq_data[32 * word +: 32] = $urandom;
      for (int word = 0; word < 16; word++)
        rsp_tdata[32 * word +: 32] = $urandom;
      core_shifts++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_shifts < SHIFTS) begin
      shift_chains(1'b1, ring_shifts);
      ring_in_valid = 1'($urandom);
      ring_in_data = {$urandom, $urandom};
      ring_shifts++;
    end
  end

  // Bits of a chain that differ from its input delayed by some shifts
  function automatic int differences(input int chain, input int delay, input bit inverted);
    int count = 0;
    for (int shift = 0; shift + delay < SHIFTS; shift++)
      count += int'(seen[chain][shift + delay] != (sent[chain][shift] ^ inverted));
    return count;
  endfunction

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // Check
  initial begin
    int failed = 0;

    wait (core_shifts == SHIFTS && ring_shifts == SHIFTS);
    $display("chain  clock     flops  inverted  shifts  compared  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      string delay;
      string result;

      errors = differences(chain, LENGTH[chain], INVERTED[chain]);
      delay = $sformatf("%0d", LENGTH[chain]);
      result = "PASS";

      // On a mismatch, look for the delay and polarity that the chain does show.
      if (errors != 0) begin
        failed++;
        delay = "none";
        result = $sformatf("FAIL, %0d bits wrong", errors);
        for (int shifts = 1; shifts + LEAST_COMPARED <= SHIFTS; shifts++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (delay == "none" && differences(chain, shifts, 1'(inverted)) == 0) begin
              delay = $sformatf("%0d", shifts);
              if (1'(inverted) != INVERTED[chain])
                result = {result, ", polarity wrong"};
            end
          end
        end
      end
      $display("%5d  %s  %5d  %s  %6s  %8d  %s", chain, padded(ON_RING_CLOCK[chain] ? "ring_clk" : "clk", 8),
               LENGTH[chain], padded(INVERTED[chain] ? "yes" : "no", 8), delay, SHIFTS - LENGTH[chain], result);
    end

    if (failed == 0)
      $display("PASS: all %0d chains shift as traced", CHAINS);
    else
      $display("FAIL: %0d of %0d chains do not shift as traced", failed, CHAINS);
    $finish;
  end

endmodule
