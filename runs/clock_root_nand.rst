clk_core root in NAND form
==========================

The flow as it stood after run 8, rebuilt from a clean checkout with 8
threads, reached the latest clk_core sink at 4.533 ns in fast mode, with
0.676 ns of skew. The same checkout with 6 threads gave the same figures, while
run 8 had recorded 4.20 ns and 0.36 ns, so this run is compared with the
rebuild and not with run 8. On the capture edge of the worst path, 0.82 ns
passed before the tree's root buffer: the port, the fast leg's NAND gate, the
NAND gate that joined the legs and the mux2 test multiplexer, which alone took
0.36 ns.

::

   0.133  11.244 ^ clk_kfast (in)
   0.214  11.458 v u_clk.u_switch.u_fast_gate.u_cell/Y (sky130_fd_sc_hd__nand2_2)
   0.119  11.576 ^ u_clk.u_switch.u_join.u_cell/Y (sky130_fd_sc_hd__nand2_8)
   0.359  11.935 ^ u_clk.u_core_mux.u_cell/X (sky130_fd_sc_hd__mux2_8)
   0.552  12.487 ^ clkbuf_0__1240_/X (sky130_fd_sc_hd__clkbuf_16)

The test multiplexer is now folded into the switch. clk_core is the
three-input NAND of the two legs' NAND gates and a third NAND gate of clk_scan
and scan_mode, and scan_mode closes both leg enables, so that the select never
sits on a k-clock's path. The generated clock of clk_core in every mode, the
clock_switch region and the clock probe of the netlist simulations now name
the join gate, u_clk.u_switch.u_join.u_cell/Y. The same run also carries the
ring node's three-cycle input delay, which adds 28 cells.

::

   0.178  11.289 ^ clk_kfast (in)
   0.117  11.406 v u_clk.u_switch.u_fast_gate.u_cell/Y (sky130_fd_sc_hd__nand2_8)
   0.185  11.590 ^ u_clk.u_switch.u_join.u_cell/Y (sky130_fd_sc_hd__nand3_1)
   0.417  12.007 ^ clkbuf_0__1240_/X (sky130_fd_sc_hd__clkbuf_16)

   check: FAIL fast_insertion: latest 4.366 ns at u_fft.g_butterfly[0].u_bfly.imag_sin_low5[22]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.515 ns, from 3.851 ns at u_ingest.port_data[2]$_DFF_P_/CLK to 4.366 ns, limit 0.6 ns

.. list-table:: Figures on extracted wires (``make check-clock``, ``make timing``)
   :header-rows: 1

   * - Figure
     - Test multiplexer
     - NAND form
   * - clk_core root input, launch edge at ss
     - 0.915 ns
     - 0.534 ns
   * - Insertion, fast and slow (limit 3.5 ns)
     - 4.533 and 4.482 ns
     - 4.366 and 4.397 ns
   * - Skew, fast and slow (limit 0.6 ns)
     - 0.676 and 0.676 ns
     - 0.515 and 0.515 ns
   * - Setup, fast mode at ss and ff
     - +1.137, +4.160 ns
     - +0.956, +4.132 ns
   * - Setup, slow mode at ss and ff
     - +1.442, +4.764 ns
     - +3.035, +4.742 ns
   * - Setup, shift mode at ss and ff
     - +3.760, +4.764 ns
     - +3.675, +4.742 ns
   * - Hold, fast mode at ss and ff
     - +0.411, +0.119 ns
     - +0.356, +0.110 ns
   * - Hold, slow mode at ss and ff
     - +0.411, +0.119 ns
     - +0.356, +0.110 ns
   * - Hold, shift mode at ss and ff
     - +0.475, +0.120 ns
     - +0.408, +0.104 ns
   * - Cells after synthesis
     - 29,676
     - 29,429
   * - Global-route overflow
     - 2,922 on 1,885 edges
     - 3,632 on 2,385 edges
   * - Cell and macro area
     - 3,297,192 um2
     - 3,286,096 um2

The root now takes 0.38 ns less, and the skew limit is met in both functional
modes. The insertion delay came down by 0.17 ns in fast mode and 0.09 ns in
slow mode, because the tree that was built on the new placement is about
0.2 ns deeper than before. It is still over its limit, which only a shallower
tree can meet. The placed design passes ``make check-floorplan``, and the
switch, scan shift and four-state reset simulations pass on the placed netlist,
where the switch simulation measured a shortest clk_core phase of 5.556 ns and
switches in 3.96 and 3.92 clk_kslow cycles. Synthesis gave 247 cells fewer,
mostly in the transform engine and the correlator, with no change in their
RTL. The router left no violations. The sign-off command, the KLayout DRC deck,
LVS and the equivalence job were not run on this layout.
