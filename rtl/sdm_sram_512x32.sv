// SRAM wrapper, 512 x 32

module sdm_sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic port0_clock;
  logic port1_clock;

  // Clock each port only in the cycles that it is enabled
  // The enable is a register set one cycle ahead, so the gate's latch holds it
  // through the whole high phase, and an idle port takes no clock energy.
  sdm_icg u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (test_enable),
    .gated_clk   (port0_clock)
  );

  sdm_icg u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .test_enable (test_enable),
    .gated_clk   (port1_clock)
  );

  // Read data appears after the falling edge of the cycle that clocks the address in
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clock),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
