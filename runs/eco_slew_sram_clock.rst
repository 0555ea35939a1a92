Constant-net slew and early SRAM clock pins
===========================================

The flow of run 8, rebuilt from a clean checkout, failed the electrical check
of the sign-off command's timing run in every mode, on nets that case analysis
holds constant:

::

   fail slew/fast/ss_100C_1v60: 10 pins over; worst u_clk.u_core_mux.u_cell/S 0.9986 ns (at most 0.75), u_clk.u_host_mux.u_cell/S 0.9984 ns (at most 0.75)

The failing pins were the scan_mode net, which the flow holds at 0 and the
shift mode at 1, and the reset nets that scan_mode forces in shift mode
(u_host._3341_/B at 0.846 ns, u_clk.u_host_reset.u_sync._02_/B at 0.846 ns).
Design repair passes over constant nets, so no stage buffered them. Before
run 8 the scan_mode net met the limit, and with the port buffer of run 8 in
place nothing buffered the net behind it. The ECO stage now repairs slew with scan_mode and scan_en freed
from case analysis, and sets them again for the hold repair. Freeing scan_mode
at placement as well cleared the slews too, but it changed the placement, and
the tree built on it reached 4.67 ns, so the flow frees the ports in the ECO
stage alone.

The same rebuild gave 0.676 ns of clk_core skew, from bank 0's clk1 at
3.836 ns and the reference SRAM's clk0 at 3.849 ns to a flop at 4.533 ns. Every
other sink arrived after 4.06 ns. The placed estimate after the tree showed the
same two pins 0.15 ns ahead of the earliest flop, so the tree stage now gives
each SRAM clock pin that the estimate puts more than 0.1 ns ahead of every flop
a clkbuf_4 beside the pin. On that netlist it held both pins back and the skew
fell to 0.392 ns. On the RTL with the clk_core root in NAND form no SRAM pin is
that early, and the rule adds nothing.

.. list-table:: Flow on a clean checkout, ``make check-clock`` and the sign-off command's timing run
   :header-rows: 1

   * - Figure
     - Run 8 rebuilt
     - Run 8 rebuilt, SRAM pins held back
     - Run 9
     - Run 10
   * - Pins over 0.75 ns slew at ss
     - 10
     - not run
     - not run
     - 0
   * - clk_core insertion, fast and slow (limit 3.5 ns)
     - 4.533, 4.482 ns
     - 4.438, 4.383 ns
     - 4.366, 4.397 ns
     - 4.282, 4.313 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.676 ns
     - 0.392 ns
     - 0.515 ns
     - 0.446 ns
   * - Clock-pin slew at tt (limit 150 ps)
     - passed
     - not run
     - not run
     - 88.1 ps

.. list-table:: Run 10, worst slack of the sign-off command's timing run (ns)
   :header-rows: 1

   * - Mode
     - Setup at ss
     - Setup at ff
     - Hold at ss
     - Hold at ff
   * - fast
     - +1.034
     - +4.129
     - +0.330
     - +0.108
   * - slow
     - +3.158
     - +4.746
     - +0.330
     - +0.108
   * - shift
     - +3.697
     - +4.746
     - +0.484
     - +0.103

Run 10 passed the clocks, electrical, slack, constrained, sdc and exceptions
checks. The router left no violations, and global routing ended with 4,008
tracks of overflow on 2,718 edges, 300 of them short of real tracks. The
layout check passes, and the chain tracer of the netlist simulations finds all
7,422 scan flops in the eight chains. The netlist simulations were not run on
this layout, nor were the rest of the sign-off command, the KLayout DRC deck or
LVS.

The insertion delay is still 0.8 ns over its limit. The tree builder's own
trees vary by about 0.3 ns between netlists that differ by a few cells, which
is more than any of its settings gained. The gated branches are the deepest
part of the tree: each of u_host's 32 word gates drives 65 flops spread over
about 300 x 340 um, through three levels and about 30 buffers. A hand-placed
trunk and gate subtrees with one stage behind each gate have not been tried.
