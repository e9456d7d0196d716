// Bound from an item's last response beat to its record on cpl_valid
`timescale 1ns/1ps

module latency_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rreq_valid,
  input  logic [127:0] rreq_data,
  input  logic         rsp_tvalid,
  input  logic         rsp_tready,
  input  logic [511:0] rsp_tdata,
  input  logic         rsp_tlast,
  input  logic [8:0]   rsp_tid,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last
);

  localparam int HISTORY = 1024;

  int           bound = 12;

  // Responses as they were taken
  logic [47:0]  read_address [512];
  bit           in_response = 1'b0;
  int           response_context = 0;
  int           response_beats = 0;
  logic [511:0] response_data [4];

  logic [47:0]  history_address [HISTORY];
  longint       history_cycle [HISTORY];
  int           history_beats [HISTORY];
  logic [511:0] history_data [HISTORY][4];
  bit           history_claimed [HISTORY];
  int           history_next = 0;

  // Completion being received
  bit           head_seen = 1'b0;
  longint       head_first = 0;
  longint       head_busy = 0;
  bit           in_completion = 1'b0;
  logic [511:0] record = '0;
  longint       record_first = 0;
  longint       record_busy = 0;
  int           item_count = 0;
  int           item_number = 0;
  logic [511:0] item_data [4];

  int           low_edges = 0;
  bit           started = 1'b0;
  longint       last_busy = 0;
  longint       cycle = 0;
  int           samples = 0;
  int           worst = 0;
  int           errors = 0;

  initial begin
    for (int c = 0; c < 512; c++)
      read_address[c] = '0;
    for (int h = 0; h < HISTORY; h++) begin
      history_address[h] = '0;
      history_cycle[h] = 0;
      history_beats[h] = 0;
      history_claimed[h] = 1'b1;
      for (int b = 0; b < 4; b++)
        history_data[h][b] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      response_data[b] = '0;
      item_data[b] = '0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL latency, cycle %0d: %s", cycle, text);
  endfunction

  // The newest unclaimed response that delivered exactly these item beats
  function automatic void check_hit();
    logic [47:0] address;
    int found;
    address = {record[79:38], 6'b0};
    found = -1;
    for (int n = 1; n <= HISTORY && found < 0; n++) begin
      int h;
      bit same;
      h = (history_next - n + HISTORY) % HISTORY;
      if (history_claimed[h] || history_address[h] != address || history_beats[h] != item_count)
        continue;
      same = 1'b1;
      for (int b = 0; b < item_count; b++)
        if (history_data[h][b] != item_data[b])
          same = 1'b0;
      if (same)
        found = h;
    end

    if (found < 0) begin
      fail($sformatf("hit on item %h whose beats match no recent response", address));
      return;
    end
    history_claimed[found] = 1'b1;

    // The bound holds on an idle completion path, with cpl_ready high and no beat offered since the last beat
    if (record_busy < history_cycle[found]) begin
      int latency;
      latency = int'(record_first - 1 - history_cycle[found]);
      samples++;
      if (latency > worst)
        worst = latency;
      assert (latency <= bound)
      else begin
        errors++;
        $error("record of item %h rose %0d cycles after its last beat, bound %0d", address, latency, bound);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    low_edges = rst_n ? 0 : low_edges + 1;
    if (low_edges >= 4)
      started = 1'b1;

    if (started && rreq_valid)
      read_address[rreq_data[88:80]] = rreq_data[47:0];

    // Response beats
    if (started && rsp_tvalid && rsp_tready) begin
      if (!in_response) begin
        in_response = 1'b1;
        response_context = int'(rsp_tid);
        response_beats = 0;
      end
      if (response_beats < 4)
        response_data[response_beats] = rsp_tdata;
      response_beats++;
      if (rsp_tlast) begin
        in_response = 1'b0;
        history_address[history_next] = read_address[response_context];
        history_cycle[history_next] = cycle;
        history_beats[history_next] = response_beats;
        history_claimed[history_next] = 1'b0;
        for (int b = 0; b < 4; b++)
          history_data[history_next][b] = response_data[b];
        history_next = (history_next + 1) % HISTORY;
      end
    end

    // Completion beats
    if (!cpl_valid)
      head_seen = 1'b0;
    if (started && cpl_valid && !head_seen) begin
      head_seen = 1'b1;
      head_first = cycle;
      head_busy = last_busy;
    end
    if (started && cpl_valid && cpl_ready) begin
      head_seen = 1'b0;
      if (!in_completion) begin
        record = cpl_data;
        record_first = head_first;
        record_busy = head_busy;
        item_count = int'(cpl_data[7:4]);
        item_number = 0;
        in_completion = !cpl_last && item_count > 0 && item_count <= 4;
      end else begin
        item_data[item_number] = cpl_data;
        item_number++;
        if (cpl_last || item_number == item_count) begin
          in_completion = 1'b0;
          if (record[3:0] == 4'd0)
            check_hit();
        end
      end
    end

    if (cpl_valid || !cpl_ready)
      last_busy = cycle;

    // A core reset cuts off whatever was in progress
    if (low_edges == 3) begin
      head_seen = 1'b0;
      in_completion = 1'b0;
      in_response = 1'b0;
    end
  end

endmodule
