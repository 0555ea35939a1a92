// Glitch-free clock switch

module sdm_clkswitch (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic clk_test,
  input  logic test_select,
  input  logic rst_n,
  input  logic select_slow,
  output logic clk,
  output logic fast_enable,
  output logic slow_enable
);

  logic fast_ready;
  logic fast_select;
  logic slow_seen;
  logic slow_ready;
  logic slow_select;
  logic fast_seen;
  logic fast_open;
  logic slow_open;
  logic fast_gate_n;
  logic slow_gate_n;
  logic test_gate_n;

  // Bring the core reset, the select and the other leg's enable into the fast leg
  sdm_sync u_fast_ready (
    .clk   (clk_fast),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (fast_ready)
  );

  sdm_sync u_fast_select (
    .clk   (clk_fast),
    .rst_n (1'b1),
    .d     (select_slow),
    .q     (fast_select)
  );

  sdm_sync u_slow_seen (
    .clk   (clk_fast),
    .rst_n (1'b1),
    .d     (slow_enable),
    .q     (slow_seen)
  );

  // Bring the same into the slow leg
  sdm_sync u_slow_ready (
    .clk   (clk_slow),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (slow_ready)
  );

  sdm_sync u_slow_select (
    .clk   (clk_slow),
    .rst_n (1'b1),
    .d     (select_slow),
    .q     (slow_select)
  );

  sdm_sync u_fast_seen (
    .clk   (clk_slow),
    .rst_n (1'b1),
    .d     (fast_enable),
    .q     (fast_seen)
  );

  // Change each enable only while its own clock is low. These flops have no
  // reset: a core reset reaches them as a request for the fast leg, so the
  // switch walks to fast without cutting a pulse short.
  always_ff @(negedge clk_fast) begin
    fast_enable <= ~(fast_select & fast_ready) & ~slow_seen;
  end

  always_ff @(negedge clk_slow) begin
    slow_enable <= slow_select & slow_ready & ~fast_seen;
  end

  // Close both k-clock legs in scan mode. The select gates the enables, not
  // the clocks, so each leg keeps a single gate ahead of the join.
  assign fast_open = fast_enable & ~test_select;
  assign slow_open = slow_enable & ~test_select;

  // Gate the three legs and join them
  sdm_clknand u_fast_gate (
    .a (clk_fast),
    .b (fast_open),
    .y (fast_gate_n)
  );

  sdm_clknand u_slow_gate (
    .a (clk_slow),
    .b (slow_open),
    .y (slow_gate_n)
  );

  sdm_clknand u_test_gate (
    .a (clk_test),
    .b (test_select),
    .y (test_gate_n)
  );

  sdm_clknand3 u_join (
    .a (fast_gate_n),
    .b (slow_gate_n),
    .c (test_gate_n),
    .y (clk)
  );

endmodule
