// Two-entry skid buffer at the completion port; cpl_ready reaches only this control
module output_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_last,
  output logic         room,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [511:0] cpl_data,
  output logic         cpl_last
);

  logic         spare_valid;
  logic [511:0] spare_data;
  logic         spare_last;
  logic         spare_clk;
  logic         load_output;

  assign room        = !spare_valid;
  assign load_output = !cpl_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid   <= 1'b0;
      cpl_last    <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load_output) begin
      cpl_valid   <= spare_valid || push;
      cpl_last    <= spare_valid ? spare_last : push && push_last;
      spare_valid <= spare_valid && push;
    end else begin
      spare_valid <= spare_valid || push;
    end
  end

  // The spare entry takes every push, whether or not it is needed.
  clock_gate spare_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
    spare_last <= push_last;
  end

  always_ff @(posedge clk) begin
    if (load_output)
      cpl_data <= spare_valid ? spare_data : push_data;
  end

endmodule
