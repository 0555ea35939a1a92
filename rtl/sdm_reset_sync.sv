// Reset synchronizer

module sdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic held_rst_n;
  logic released;

  // Keep the reset inactive in scan mode
  assign held_rst_n = rst_n | scan_mode;

  // Assert at once, release on the second edge
  sdm_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign sync_rst_n = released | scan_mode;

endmodule
