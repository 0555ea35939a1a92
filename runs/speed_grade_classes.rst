Path classes at 95 MHz (run 24)
===============================

Run 24 is release 1.3's flow with the 95 MHz constraints: clk_kfast and the
fast mode's clk_core at 10.526 ns with 0.316 ns of setup uncertainty, against
11.111 ns and 0.334 ns for run 23. The RTL, floorplan and flow settings are
release 1.3's. Synthesis gave 30,327 cells (7,439 registers). Before any
change, the run was read by path class in fast mode at ss_100C_1v60 with
``make path-classes`` (scripts/report_classes.tcl), which times the placed
database with ideal clocks and the tree stage's database with propagated
clocks, both on wires estimated from placement.

.. list-table:: Worst setup slack by class, fast mode at ss, run 24
   :header-rows: 1

   * - Class
     - Placed slack
     - Depth
     - Cells / wires
     - Net length
     - After the tree stage
     - Worst path after the tree stage
   * - Ingest capture from smp_*
     - +3.615
     - 2
     - 0.81 / 0.01
     - 665 um
     - +2.862
     - smp_data[23] to u_ingest.port_data[23]
   * - Bank read across the falling edge
     - +2.205
     - 5
     - 2.29 / 0.00
     - 1,079 um
     - +2.635
     - u_store.g_bank[6].u_bank.u_macro to its read_register[17]
   * - Read crossbar from the far banks
     - +6.868
     - 6
     - 2.85 / 0.00
     - 911 um
     - +6.567
     - u_store.g_bank[0].read_register[25] to u_fft.g_butterfly[0].u_bfly.y3[25]
   * - Butterfly pipeline
     - -0.272
     - 24
     - 10.00 / 0.00
     - 544 um
     - +0.513
     - u_fft.g_butterfly[1].u_bfly.twiddle4[18] to imag_sin_low5[24]
   * - Write crossbar
     - +6.502
     - 8
     - 3.33 / 0.02
     - 1,221 um
     - +6.180
     - u_fft.g_butterfly[0].u_bfly.result_x[30] to u_store.g_bank[4].write_data[30]
   * - Write control (addresses and swap into the bank write registers)
     - +4.187
     - 16
     - 5.68 / 0.00
     - 2,532 um
     - +3.065
     - u_fft.swap_delay[7] to u_store.g_bank[0].write_data[13]
   * - Correlator MAC lanes
     - -0.126
     - 24
     - 9.85 / 0.00
     - 527 um
     - +0.634
     - u_corr.g_magnitude_bit[0].ring[0] to u_corr.g_lane[7].u_lane.product[23]
   * - Correlator magnitude
     - -1.014
     - 34
     - 10.70 / 0.00
     - 1,480 um
     - +1.501
     - u_corr.larger[0] to u_corr.g_magnitude_bit[15].ring[31]
   * - Twiddle read
     - +3.677
     - 1
     - 0.76 / 0.00
     - 244 um
     - +3.618
     - u_fft.u_twiddle.u_macro to u_fft.twiddle_register[4]
   * - Host crossing, write side
     - +4.141
     - 12
     - 5.74 / 0.00
     - 899 um
     - +4.052
     - u_comb.whole2[15] to u_host.g_entry[19].stored_high[9]
   * - SRAM clock gate enables (20 gates)
     - +6.667
     - 6
     - 3.02 / 0.01
     - 1,224 um
     - +6.842
     - u_store.g_bank[6].read_enable to u_store.g_bank[6].u_bank.u_port1_gate
   * - Other clock gate enables
     - +4.750
     - 10
     - 5.14 / 0.00
     - 796 um
     - +3.168
     - u_host.write_pointer[3] to u_host.g_entry[4].u_high_gate
   * - Scan lockup latches
     - +4.117
     - 0
     - 0.83 / 0.00
     - 103 um
     - +4.164
     - u_store.g_bank[6].write_data[26] to scan_lockup_7_1

Slack and delays are in nanoseconds. The depth counts the cells after the
launching register or macro. The wire part is the RC delay of the nets, which
is a few picoseconds on placement estimates: the wires' load shows in the
cell delays, so the net length (half perimeter of each net on the path) is
given beside it.

The read crossbar, the butterfly pipeline and the write crossbar keep their
cycles, which the specification fixes. The crossbars have more than 6 ns to
spare. The butterfly is 0.272 ns short at placement, within 5% of the period
(0.53 ns), and the tree stage's setup repair closes it to +0.513 ns by sizing
its multiplier and adder cells. The correlator lanes are 0.126 ns short at
placement and +0.634 ns after the tree stage.

The one class more than 5% short at placement is the correlator's magnitude,
1.014 ns short with 34 cells of logic from the larger and smaller operands to
the magnitude rings. It is the placed timing before any setup repair, with
repair_design alone behind it, and the tree stage's setup repair closes it to
+1.501 ns by sizing and buffering, so it stands 1.0 ns clear of the worst
class before routing. No pipeline stage was added to the RTL: the correlator
is not among the classes whose cycles the specification fixes, but the class
closed with margin without one, and a stage there would change the
correlator's schedule that the locked testbench counts.

Routed, the worst fast-mode path at ss with ``make timing`` is a correlator
lane, u_corr.g_magnitude_bit[0].ring[0] to u_corr.g_lane[0].u_lane.product[23]
(full adders of 0.78 to 1.08 ns each), at +0.268 ns.
