Floorplan trunk trial
=====================

A clk_core trunk that follows the floorplan was built by script on the placed
design of run 11 and judged by the placed estimate after the tree stage. It
came out later than the tree builder alone and its skew was three to five
times the limit, so it was not routed. The tree builder alone with a slew aim
of 0.6 ns was routed instead and gave the lowest insertion so far, 3.83 ns
with 0.55 ns of skew, which still misses 3.5 ns, so the flow is unchanged.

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

Slew aim of the tree builder
----------------------------

In the same session the tree builder alone, with the switch gates held and
clusters of 40 within 120 um, was tried at other slew aims. The estimate
does not move steadily with the aim, and 0.6 ns was far better than its
neighbours.

.. list-table:: clk_core, placed estimate, fast mode at ss
   :header-rows: 1

   * - Slew aim
     - Latest
     - Skew
   * - 0.4 ns (the flow's)
     - 3.900 ns
     - 0.367 ns
   * - 0.5 ns
     - 3.989 ns
     - 0.373 ns
   * - 0.55 ns
     - 4.128 ns
     - 0.311 ns
   * - 0.6 ns
     - 3.625 ns
     - 0.424 ns
   * - 0.65 ns
     - 3.978 ns
     - 0.754 ns
   * - 0.7 and 0.8 ns
     - 4.303 ns
     - 0.309 ns

The 0.6 ns aim with the switch gates held and clusters of 40 within 120 um
(the flow's ``clock_max_slew`` 0.6, ``clock_cluster_size`` 40 and
``clock_cluster_diameter`` 120, with the switch gates set dont_touch ahead of
the tree) was taken through the whole flow twice (``make eco``, ``make check-clock``,
``make timing``, ``make check-layout``). In the first run the clock pin
``clk1`` of bank 4 came 0.04 ns ahead of the earliest flop, less than the
0.1 ns at which the tree stage holds an SRAM clock pin back, and it set the
skew. The second run holds back every SRAM clock pin that comes ahead of the
earliest flop (``sram_clock_lead`` 0), and its skew passed. Insertion still missed the limit by
0.33 to 0.36 ns. The latest sinks were the clk0 pins of banks 4 and 5 in the
south-west, and the latest flops (the butterflies of the south group) were
at 3.78 ns, so the flops alone would also miss it.

::

   check: FAIL fast_insertion: latest 3.833 ns at u_store.g_bank[4].u_bank.u_macro/clk0, limit 3.5 ns
   check: PASS fast_skew: 0.550 ns, from 3.283 ns at u_ingest.port_data[37]$_DFF_P_/CLK to 3.833 ns, limit 0.6 ns
   check: FAIL slow_insertion: latest 3.862 ns at u_store.g_bank[4].u_bank.u_macro/clk0, limit 3.5 ns
   check: PASS slow_skew: 0.550 ns, from 3.312 ns at u_ingest.port_data[37]$_DFF_P_/CLK to 3.862 ns, limit 0.6 ns

.. list-table:: Routed and extracted
   :header-rows: 1

   * - Figure
     - Run 11 flow
     - Slew aim 0.6 ns
     - The same, every early SRAM pin held back
   * - Insertion, fast and slow (limit 3.5 ns)
     - 4.180, 4.207 ns
     - 3.815, 3.846 ns
     - 3.833, 3.862 ns
   * - Skew, fast and slow (limit 0.6 ns)
     - 0.453, 0.453 ns
     - 0.676, 0.676 ns
     - 0.550, 0.550 ns
   * - Setup, fast mode at ss and ff
     - not run
     - +0.430, +4.073 ns
     - +0.380, +4.033 ns
   * - Setup, slow mode at ss and ff
     - not run
     - +3.288, +4.783 ns
     - +3.334, +4.786 ns
   * - Setup, shift mode at ss and ff
     - not run
     - +3.780, +4.783 ns
     - +3.788, +4.786 ns
   * - Hold, fast and slow modes at ss and ff
     - not run
     - +0.340, +0.112 ns
     - +0.334, +0.113 ns
   * - Hold, shift mode at ss and ff
     - not run
     - +0.395, +0.086 ns
     - +0.391, +0.079 ns
   * - Global-route overflow
     - 4,295 on 2,880 edges, 241 short of tracks
     - 4,328 on 3,028 edges, 420 short of tracks
     - 4,315 on 2,990 edges, 420 short of tracks
   * - Router violations
     - 0
     - 0
     - 0

The layout check passed on the second run. Its worst clock-pin slew, timed
with the typical library on the wires extracted at ss, was 0.164 ns, against
0.170 ns for run 11's layout timed the same way. The sign-off command's
clock and electrical checks were not run on either trial, and the flow keeps
its settings because insertion still misses 3.5 ns.

What was not done
-----------------

No trunk tree was routed, so no extracted insertion, timing, hold or clock-pin
slew was measured for it, and no delay cells were placed on early taps. The
0.6 ns slew aim was routed on one placement only, and its neighbours at
placement suggest that the gain may not hold when the placement changes. A
wide non-default rule was not assigned to the trunk nets. The array gate was not
split, because that is an RTL change after the freeze. With the trunk, the next
step with the most in it is a shallower branch behind the array gate, either
that gate split by region or its registers placed closer together, as no
trunk gets that branch under 3.5 ns. With the tree builder, the latest sinks
are the SRAM clock pins and butterflies in the south-west and south-east
corners, 0.3 ns over the limit.
