// Clocks and resets

module sdm_clk (
  input  logic clk_kfast,
  input  logic clk_kslow,
  input  logic clk_host,
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_host_n,
  input  logic rst_ring_n,
  input  logic clk_sel,
  output logic core_clock,
  output logic host_clock,
  output logic ring_clock,
  output logic core_rst_n,
  output logic core_block_n,
  output logic host_rst_n,
  output logic host_core_rst_n,
  output logic ring_rst_n,
  output logic ring_core_rst_n,
  output logic ring_active,
  output logic core_reset_ring,
  output logic clk_active,
  output logic switching
);

  logic fast_enable;
  logic slow_enable;
  logic core_ready;
  logic host_ready_core;
  logic ring_ready_core;
  logic core_ready_ring;
  logic fast_on;
  logic slow_on;

  // Switch between the k-clocks, and to the scan clock in scan mode
  sdm_clkswitch u_switch (
    .clk_fast    (clk_kfast),
    .clk_slow    (clk_kslow),
    .clk_test    (clk_scan),
    .test_select (scan_mode),
    .rst_n       (rst_core_n),
    .select_slow (clk_sel),
    .clk         (core_clock),
    .fast_enable (fast_enable),
    .slow_enable (slow_enable)
  );

  // Put the host and ring domains on the scan clock in scan mode
  sdm_clkmux u_host_mux (
    .clk_functional (clk_host),
    .clk_test       (clk_scan),
    .test_select    (scan_mode),
    .clk            (host_clock)
  );

  sdm_clkmux u_ring_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_scan),
    .test_select    (scan_mode),
    .clk            (ring_clock)
  );

  // Sample the core reset in four stages without reset. The output buffer
  // stops at the second stage, two cycles before the core logic is reset
  // from the fourth, so both change only on clk_core edges.
  sdm_sync u_core_block (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_block_n)
  );

  sdm_sync u_core_reset (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (core_block_n),
    .q     (core_ready)
  );

  assign core_rst_n = core_ready | scan_mode;

  // Bring the host and ring resets into clk_core the same way
  sdm_sync u_host_reset_core (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (rst_host_n),
    .q     (host_ready_core)
  );

  assign host_core_rst_n = host_ready_core | scan_mode;

  sdm_sync u_ring_reset_core (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_ready_core)
  );

  assign ring_core_rst_n = ring_ready_core | scan_mode;
  assign ring_active = ring_ready_core;

  // Synchronize the host and ring resets in their own domains
  sdm_reset_sync u_host_reset (
    .clk        (host_clock),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (host_rst_n)
  );

  sdm_reset_sync u_ring_reset (
    .clk        (ring_clock),
    .rst_n      (rst_ring_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_rst_n)
  );

  // Show the core reset to the ring node. This synchronizer has no reset, so
  // that after a ring reset the node sees the core's state from its first cycle.
  sdm_sync u_core_ready_ring (
    .clk   (ring_clock),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  assign core_reset_ring = ~core_ready_ring;

  // Report the active leg in clk_core
  sdm_sync u_fast_on (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (fast_enable),
    .q     (fast_on)
  );

  sdm_sync u_slow_on (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (slow_enable),
    .q     (slow_on)
  );

  assign clk_active = slow_on;
  assign switching = (slow_on ^ clk_sel) | ~(fast_on ^ slow_on);

endmodule
