// Scan output gate wrapper

module sdm_scan_gate (
  input  logic scan_mode,
  input  logic chain_end,
  output logic scan_out
);

  sky130_fd_sc_hd__and2_1 u_cell (
    .A (scan_mode),
    .B (chain_end),
    .X (scan_out)
  );

endmodule
