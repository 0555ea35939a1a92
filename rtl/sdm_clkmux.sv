// Clock test multiplexer wrapper

module sdm_clkmux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_select,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (test_select),
    .X  (clk)
  );

endmodule
