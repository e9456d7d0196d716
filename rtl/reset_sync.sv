// Reset pin synchronizer with a scan bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  sync_2ff sync_pin (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? !rst_n_pin : !rst_n_sync;

endmodule
