Clock slew, k-clock buffers and port buffers
============================================

A timing run of the sign-off command on run 5 failed two checks, clocks and
electrical, in every mode:

::

   fail tree/fast: clk_kfast, clk_kslow: drives 6 registers with no tree between
   fail slew/fast/tt_025C_1v80: 318.63 ps (at most 150), u_fft.g_butterfly[0].u_bfly.imag_sin_high5[4]$_DFF_P_/CLK; 4778 of 7411 pins over
   fail slew/fast/ss_100C_1v60: 9 pins over; worst u_host._3341_/B 0.9176 ns (at most 0.75), u_clk.u_host_reset.u_sync._02_/B 0.9173 ns (at most 0.75)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: m_axis_tready, rst_core_n, rst_host_n, scan_out[0], scan_out[1] and 6 more

The tree builder had left the k-clock nets alone, as the flow asks, so the six
synchronizer flops of the switch hung on the port net with no tree cell. The
leaves of the clk_core tree were clkbuf_4 cells driving about 30 clock pins
each, which gave edges of up to 319 ps at the typical corner. No stage buffered
the ports, and the other ports had a buffer only where repair had happened to
put one. The reset ports drove their synchronizers and the host's reset logic
straight from the outside driver, which gave the 0.92 ns slews at ss.

The placement stage now runs ``buffer_ports`` after the scan chains are
stitched, and puts a buf_4 by ``insert_buffer`` on every port that it passes
over (the eight scan_out ports, which the flow's mode holds constant). The tree
stage adds one clkbuf_4 on each k-clock ahead of the switch's flops alone, so
that the switch gates still take the port net. The tree is now built with a
slew aim of 0.4 ns in place of 0.5 ns and leaf clusters of at most 20 sinks
within 60 um under a clkbuf_16.

Other tree settings were tried at the tree stage with placement estimates.
These estimates were about 15% low on slew against the extracted layout.

.. list-table:: clk_core at the tree stage, placement estimates
   :header-rows: 1

   * - Slew aim, cluster, leaf buffer
     - Worst clock-pin slew at tt
     - Insertion at ss
     - Skew at ss
   * - 0.5 ns, stock
     - 367 ps
     - 3.68 ns
     - 0.46 ns
   * - 0.5 ns, 20 sinks in 60 um, clkbuf_16
     - 269 ps (16 pins behind the coefficient gates)
     - 3.92 ns
     - 0.49 ns
   * - 0.4 ns, 20 sinks in 60 um, clkbuf_16
     - 100 ps, switch flops aside
     - 4.07 ns
     - 0.54 ns
   * - 0.3 ns, 20 sinks in 60 um, clkbuf_8
     - 100 ps, switch flops aside
     - 4.31 ns
     - 0.44 ns
   * - 0.2 ns, 16 sinks in 50 um, clkbuf_8
     - 125 ps
     - 4.42 ns
     - 0.44 ns

The last of these was routed first and gave 4.66 ns of insertion on extracted
wires, against 4.29 ns before. The 0.4 ns aim routed at 4.20 ns, which is what
the flow keeps. Moving each clock gate to the median of its registers before
the tree gave 3.88 ns of insertion against 3.92 ns with the second setting, but
3.98 ns against 3.68 ns with the stock one, and a cluster size of 12 left 236
pins over 130 ps, so neither is kept.

.. list-table:: Sign-off timing run and ``make check-clock``, before and after
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 8
   * - Clock-pin slew at tt (limit 150 ps)
     - 318.6 ps, 4,778 pins over
     - 90.9 ps
   * - k-clock flops with no tree cell
     - 6 on each k-clock
     - 0
   * - Pins over 0.75 ns slew at ss
     - 9
     - 0
   * - Ports with no buffer
     - 11
     - 0
   * - clk_core insertion, fast and slow (limit 3.5 ns)
     - 4.29 and 4.29 ns
     - 4.20 and 4.22 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.44 ns
     - 0.36 ns
   * - Setup, fast mode at ss and ff
     - +0.930, +4.190 ns
     - +0.794, +3.998 ns
   * - Setup, slow mode at ss and ff
     - +3.706, +4.839 ns
     - +3.136, +4.744 ns
   * - Setup, shift mode at ss and ff
     - +3.978, +4.839 ns
     - +3.717, +4.744 ns
   * - Hold, fast mode at ss and ff
     - +0.297, +0.095 ns
     - +0.279, +0.030 ns
   * - Hold, slow mode at ss and ff
     - +0.297, +0.095 ns
     - +0.279, +0.030 ns
   * - Hold, shift mode at ss and ff
     - +0.423, +0.123 ns
     - +0.207, +0.018 ns
   * - Cell and macro area
     - 3,250,570 um2
     - 3,292,097 um2

The slack figures are those of the sign-off command's timing run, and the
clocks, electrical, slack, constrained, sdc and exceptions checks all passed
on run 8. Hold at ff is thinner than before (+0.018 ns in shift mode), because
the sharper tree leaves less skew for the ECO's padding to work against. The
router left no violations, and global routing ended with 3,858 tracks of
overflow on 2,716 edges, 190 of them short of real tracks. The layout has not
been through the rest of the sign-off command, the KLayout DRC deck or LVS. The
scan chains trace from scan_in to scan_out through the new port buffers, both
in the layout check and in the simulation's chain tracer. The insertion delay
is still over its limit.
