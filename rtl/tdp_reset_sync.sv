// Reset synchronizer

module tdp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  // Release on the clock, assert within two cycles
  tdp_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_async_n),
    .q    (synced_n)
  );

  // Hold the reset inactive in scan mode
  assign rst_n = synced_n | scan_mode;

endmodule
