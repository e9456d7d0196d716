// Rest of the configuration ring, which sends frames and checks what comes back
`timescale 1ns/1ps

module ring_driver #(
  parameter logic [7:0] NODE = 8'h01
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  int           errors = 0;
  longint       cycle = 0;
  int           frames_sent = 0;

  // Reset window
  int           low_edges = 0;
  int           high_edges = 0;
  bit           recovering = 1'b0;

  logic         sent_valid = 1'b0;
  logic [63:0]  sent_frame = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ring, ring cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [63:0] frame(input logic [7:0] node, input bit write, input bit done,
                                        input logic [5:0] address, input logic [47:0] data);
    return {node, write, done, address, data};
  endfunction

  // A served frame keeps its node, write bit, address and, for a write, its data
  function automatic void check_frame(input logic [63:0] sent, input logic [63:0] back);
    bit served;
    served = sent[63:56] == NODE && !sent[54];
    if (!served) begin
      if (back != sent)
        fail($sformatf("frame %h passed as %h", sent, back));
      return;
    end
    if (back[63:55] != sent[63:55] || back[53:48] != sent[53:48])
      fail($sformatf("served frame %h came back as %h", sent, back));
    if (!back[54])
      fail($sformatf("served frame %h came back without done", sent));
    if (sent[55] && back[47:0] != sent[47:0])
      fail($sformatf("write frame %h came back with data %h", sent, back[47:0]));
  endfunction

  // Every frame leaves one cycle after it arrived, except around a ring reset
  always @(posedge ring_clk) begin
    bit quiet;
    bit either;

    cycle++;
    if (!ring_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0)
        recovering = 1'b1;
      low_edges = 0;
      high_edges++;
      if (high_edges > 4)
        recovering = 1'b0;
    end
    quiet = (!ring_rst_n && low_edges >= 4) || (recovering && high_edges <= 3);
    either = (!ring_rst_n && low_edges <= 3) || (recovering && high_edges == 4);

    if (quiet) begin
      if (ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end else if (sent_valid) begin
      if (ring_out_valid)
        check_frame(sent_frame, ring_out_data);
      else if (!either)
        fail($sformatf("frame %h did not come out", sent_frame));
    end else if (ring_out_valid && !either) begin
      fail($sformatf("frame %h came out with none sent", ring_out_data));
    end

    sent_valid = ring_in_valid;
    sent_frame = ring_in_data;
    if (ring_in_valid)
      frames_sent++;
  end

  // Frames are driven on the falling edge, and a reply is read on the falling edge after its frame
  task automatic transfer(input logic [63:0] sent, output logic [63:0] back, output bit came_back);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = sent;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    back = ring_out_data;
    came_back = ring_out_valid;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [47:0] value);
    logic [63:0] back;
    bit came_back;
    transfer(frame(NODE, 1'b1, 1'b0, address, value), back, came_back);
    if (!came_back)
      fail($sformatf("write of register %h was lost", address));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [47:0] value);
    logic [63:0] back;
    bit came_back;
    transfer(frame(NODE, 1'b0, 1'b0, address, 48'h0), back, came_back);
    if (!came_back)
      fail($sformatf("read of register %h was lost", address));
    value = back[47:0];
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [47:0] value, input string name);
    logic [47:0] found;
    read_register(address, found);
    if (found !== value)
      fail($sformatf("%s (register %h) reads %h, expected %h", name, address, found, value));
  endtask

  // Frames on consecutive cycles, each checked by the monitor
  task automatic stream(input logic [63:0] frames [], input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frames[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
  endtask

  // A read presented in the first cycle after a ring reset ends
  task automatic read_after_reset(input logic [5:0] address, output logic [47:0] value, output bit came_back);
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame(NODE, 1'b0, 1'b0, address, 48'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    value = ring_out_data[47:0];
    came_back = ring_out_valid;
  endtask

  // Reads back to back from the next cycle, one a cycle. served[i] is the number of the ring_clk edge that
  // served read i, counted as cycle counts them.
  task automatic reads(input logic [5:0] addresses [], output logic [47:0] values [], output longint served [],
                       output int lost);
    values = new[addresses.size()];
    served = new[addresses.size()];
    lost = 0;
    for (int i = 0; i <= addresses.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        values[i - 1] = ring_out_data[47:0];
        if (!ring_out_valid)
          lost++;
      end
      if (i < addresses.size())
        served[i] = cycle + 1;
      ring_in_valid = i < addresses.size();
      ring_in_data = i < addresses.size() ? frame(NODE, 1'b0, 1'b0, addresses[i], 48'h0) : '0;
    end
  endtask

  // Reads back to back from the first cycle after a ring reset ends, one a cycle
  task automatic reads_after_reset_served(input logic [5:0] addresses [], output logic [47:0] values [],
                                          output longint served [], output int lost);
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    reads(addresses, values, served, lost);
  endtask

  task automatic reads_after_reset(input logic [5:0] addresses [], output logic [47:0] values [], output int lost);
    longint served [];
    reads_after_reset_served(addresses, values, served, lost);
  endtask

endmodule
