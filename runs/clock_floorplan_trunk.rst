Floorplan trunk trial
=====================

A clk_core trunk that follows the floorplan was built by script on the placed
design of run 11 and judged by the placed estimate after the tree stage. It
came out later than the tree builder alone and its skew was three to five
times the limit, so it was not routed and the flow is unchanged.

Structure
---------

The sinks of the switch output (2,834 flop and SRAM clock pins, 60 clock-gate
inputs and one lockup latch) were split into nine regions: east of the bank
groups south, middle and north (x from 1,500 um), and west of it the inner and
outer bank columns (split at x 780 um) of the south group, the middle band and
the north group. In the later trials each region was split again into its
free sinks, its clock gates and, on its own, the correlator's array gate
(``u_corr.u_array_gate``, 1,055 registers). Every group got a clkbuf_16 tap at
the centre of its pins, moved out of the SRAMs, and a chain of clkbuf_16
repeaters back to the switch, 450 or 600 um apart. The chains to the west
ran up the channel at x 1,525 um and along the channel below the middle band
(y 1,350 um) or above it (y 1,915 um), whichever was nearer the tap. The
switch gates, taps and repeaters were set dont_touch, and the tree builder
then built a tree on every tap net and on the 60 gated nets (``-clk_nets``),
with the root gates held, clusters of 40 within 120 um and the flow's skew
and slew aims.

Results
-------

Each row is the placed estimate in fast mode at ss after the tree, from one
session on the placed design of run 11. The first rows are the tree builder
alone in the same session, for comparison.

.. list-table:: clk_core, placed estimate, fast mode at ss
   :header-rows: 1

   * - Tree
     - Latest
     - Skew
   * - Tree builder alone, root gates held, clusters of 40 within 120 um
     - 3.900 ns
     - 0.367 ns
   * - The same, clock gates cloned (``-clone_clock_gates``)
     - 4.172 ns
     - 0.484 ns
   * - The same, buffers at most 400 um apart
     - 5.491 ns
     - 0.430 ns
   * - The same, sink slew limit 0.5 ns
     - 3.900 ns
     - 0.367 ns
   * - Trunk of nine taps, 450 um, the join gate driving every chain
     - 6.270 ns
     - 3.421 ns
   * - The same, 600 um
     - 6.187 ns
     - 3.300 ns
   * - The same trunk, tree builder on the whole clock
     - 4.609 ns
     - 0.868 ns
   * - Gates on taps of their own, 450 um, no root buffer
     - 5.903 ns
     - 2.787 ns
   * - The same with one root clkbuf_16 beside the switch
     - 5.420 ns
     - 2.785 ns
   * - The same, 600 um
     - 5.239 ns
     - 2.557 ns
   * - Array gate on a tap of its own, west chains by the nearer channel, 450 um
     - 4.681 ns
     - 2.019 ns
   * - The same, 600 um
     - 4.577 ns
     - 1.840 ns
   * - The same, the array gate's tree rebuilt with clusters of 64 within 250 um
     - 4.577 ns
     - 1.840 ns
   * - The same, every tap with clusters of 64 within 250 um
     - 4.600 ns
     - 1.877 ns

With the tree builder alone, the latest sink was the clock pin of bank 4 at
the south-west corner (``u_store.g_bank[4].u_bank.u_macro/clk0``). On the best
trunk the latest sinks were the correlator's array registers (4.47 to
4.52 ns, or 4.36 to 4.38 ns with the wider clusters) and the read registers
of bank 6 (4.58 ns), and the earliest were free registers beside the east
taps at 2.74 ns.

Cause
-----

Each stage of the trunk cost more than the budget in the specification
allows. A clkbuf_16 repeater driving 450 to 600 um of wire to the next one
took 0.43 to 0.54 ns at ss (0.11 pF), so the nets below the taps were
reached at 1.39 to 2.75 ns. The trunk cost 0.8 to 1.0 ns per 1,000 um,
against the 0.7 ns that the budget gives to the whole trunk. The join gate cannot drive the chains
itself, and a root clkbuf_16 that drives 17 to 19 chains (0.28 to 0.31 pF)
took 0.49 to 0.52 ns.

::

   0.916  u_clk.u_switch.u_join.u_cell/Y (nand3_4, nine chains, 0.187 pF, slew 0.807 ns)
   0.410  u_clk.u_switch.u_join.u_cell/Y (nand3_4, one root buffer)
   0.933  trunk_root/X (clkbuf_16, 19 chains, 0.308 pF)
   1.463  trunk_east_north_gates_2/X (clkbuf_16, 0.112 pF)
   1.896  trunk_east_north_gates_1/X (clkbuf_16, 0.112 pF)

Below the taps, the tree builder made three levels for every region of more
than 20 sinks (1.1 to 1.4 ns), and a clock gate adds 0.32 to 0.58 ns and its
own tree. The array gate (sdlclkp_4) drives 1,055 registers spread over about
640 x 400 um, and its tree alone took 1.43 ns after the gate's 0.58 ns. The
branch through it is thus at least 2 ns longer than its tap, and with the
trunk's cost to the middle band it stays above 4.3 ns.

::

   2.594  tap_west_middle_inner_gates/X (clkbuf_16)
   3.224  clkbuf_leaf_1_tap_west_middle_inner_gates/X (clkbuf_16)
   3.804  u_corr.u_array_gate.u_cell/GCLK (sdlclkp_4)
   4.397  clkbuf_0_u_corr__0359_/X (clkbuf_16, 0.199 pF)
   4.868  clkbuf_3_4__f_u_corr__0359_/X (clkbuf_16)
   5.237  clkbuf_leaf_26_u_corr__0359_/X (clkbuf_16)

Because every branch was built on its own, the free registers beside the
east taps came 1.8 ns ahead of the latest gated ones. Delay cells on the early
taps could have brought the skew down, but only to a latest sink of 4.58 ns
or more, later than the tree builder alone.

What was not done
-----------------

No trunk tree was routed, so no extracted insertion, timing, hold or clock-pin
slew was measured for it, and no delay cells were placed on early taps. A
wide non-default rule was not assigned to the trunk nets. The array gate was not
split, because that is an RTL change after the freeze. The next step with
the most in it is a shallower branch behind the array gate, either that gate
split by region or its registers placed closer together, as no trunk gets
that branch under 3.5 ns.
