Clock trunk and tree trials
===========================

The flow of run 11, rebuilt in a folder of its own from the same netlist,
reached the latest clk_core sink at 4.180 ns in fast mode and 4.207 ns in slow
mode, with 0.453 ns of skew, on wires extracted at ss. The root of the tree
(port, leg NAND2 and join NAND3) arrived at 0.54 ns, and the tree builder
added about 3.6 ns over up to twelve levels.

::

   check: FAIL fast_insertion: latest 4.180 ns at u_fft.g_butterfly[0].u_bfly.real_cos_high5[16]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.453 ns, from 3.727 ns at u_fft.u_twiddle.u_macro/clk1 to 4.180 ns, limit 0.6 ns

No setting or structure tried reached the 3.5 ns limit, so the flow is
unchanged. The best routed result was 4.016 ns and 4.047 ns.

Root gates
----------

The tree stage resizes the gates of the clock switch by their load. It turned
the join gate from the nand3_4 of the RTL into a nand3_1 and the leg gates
from nand2_4 into nand2_8, so that the nand3_1 drove the tree's first
clkbuf_16 with a slow edge. With the four gates set dont_touch ahead of the
tree, the root kept its nand3_4 and its output arrived at 0.40 to 0.45 ns, and
the tree's first stage sped up by about 0.1 ns.

::

   0.541  u_clk.u_switch.u_join.u_cell/Y (sky130_fd_sc_hd__nand3_1)
   0.980  clkbuf_0__1240_/X (sky130_fd_sc_hd__clkbuf_16)

   0.405  u_clk.u_switch.u_join.u_cell/Y (sky130_fd_sc_hd__nand3_4)
   0.822  clock_core_trunk/X (sky130_fd_sc_hd__clkbuf_16)

Tree builder settings
---------------------

Each row below is the placed estimate after the tree, in fast mode at ss,
from one session on the placed design of the run above. Unless the row says
otherwise, the root gates are held, the tree skew limit is 0.3 ns, the slew
aim 0.4 ns and the leaf buffer clkbuf_16.

.. list-table:: clk_core, placed estimate, fast mode at ss
   :header-rows: 1

   * - Tree
     - Latest
     - Skew
   * - Flow settings, root gates free (clusters of 20 within 60 um)
     - 4.098 ns
     - 0.401 ns
   * - Flow settings
     - 4.036 ns
     - 0.437 ns
   * - Clusters of 40 within 120 um
     - 3.997 ns
     - 0.371 ns
   * - Clusters of 40 within 120 um, clkbuf_8 and clkbuf_16 only
     - 4.075 ns
     - 0.360 ns
   * - The same, with non-default rules on every level
     - 4.075 ns
     - 0.360 ns
   * - Clusters of 40 within 120 um, clkbuf_16 only
     - 4.183 ns
     - 0.607 ns
   * - Clusters of 64 within 200 um
     - 4.055 ns
     - 0.631 ns
   * - Clusters of 30 within 90 um
     - 4.140 ns
     - 0.376 ns
   * - Clusters of 40 within 120 um, slew aim 0.35 ns
     - 4.106 ns
     - 0.330 ns
   * - Clusters of 40 within 120 um, slew aim 0.5 ns, buffers at most 400 um apart
     - 5.326 ns
     - 0.260 ns
   * - Clusters of 40 within 120 um, tree skew limit 0.5 ns
     - 4.103 ns
     - 0.641 ns
   * - Clusters of 40 within 120 um, data paths ignored
     - 4.304 ns
     - 0.430 ns

The tree builder's levels cost 0.33 to 0.42 ns each at ss, and its buffers
wander. From a buffer at the die's centre, one path ran through
(1193, 1874), (917, 1395) and (1003, 1597) um before it reached its leaf
buffer at (831, 1768) um. A buffer stage that drives a short local wire costs
0.20 to 0.27 ns.

Hand-built trees
----------------

Three structures were built by script before the tree builder, with clkbuf_16
throughout and set dont_touch. The tree builder then built the clk_host and
clk_ring trees alone (``-clk_nets``).

* Bottom-up groups: the sinks of the root net split by halving along the
  longer side into leaf groups of up to 20, then groups of up to 4 or 6 buffer
  inputs a level, each buffer at its group's centre, with a limit on each
  level's span. Each clock gate was moved to the centre of its own registers,
  its branch was built the same way, and its clock pin joined the root's
  levels at the depth of that branch.
* A binary H-tree over the sinks' bounding box with 8 or 16 taps, each tap
  with a local tree of the kind above, three levels deep.
* A trunk of two clkbuf_16 from the switch to the die's centre, with the tree
  builder on the centre's net and the 60 gated nets.

.. list-table:: clk_core, placed estimate, fast mode at ss
   :header-rows: 1

   * - Tree
     - Latest
     - Skew
   * - Bottom-up groups of 6, gates where the placer put them
     - 5.957 ns
     - 2.709 ns
   * - Bottom-up groups of 6 with span limits, gates at their registers' centre
     - 5.599 ns
     - 2.489 ns
   * - The same, with one buffer behind every gate of more than 20 registers
     - 5.595 ns
     - 2.443 ns
   * - The same, groups of 4
     - 6.450 ns
     - 2.909 ns
   * - H-tree, 16 taps
     - 6.543 ns
     - 2.069 ns
   * - H-tree, 8 taps
     - 6.117 ns
     - 1.790 ns
   * - Trunk to (1020, 1635) um, tree builder below
     - 6.361 ns
     - 2.333 ns
   * - Trunk to (1400, 1635) um, tree builder below
     - 6.117 ns
     - 2.376 ns

All of them lost on the long stages. A clkbuf_16 driving 1,000 um or more of
wire to two to six loads took 0.6 to 1.0 ns with a slew of 0.4 to 0.8 ns,
because groups formed by count and centre doubled back across the die, and the
estimate leads wires round the SRAMs, where the clock layers are closed. The u_store read gates'
registers are spread over about 600 um, and a sdlclkp_4 driving their leaf
buffers had a slew of 1.4 ns. With ``-clk_nets`` on the gated nets, the
tree builder does not balance the gated branches against the rest, and the
skew exceeded 2 ns.

Routed result
-------------

The best builder setting, the root gates held and clusters of 40 within
120 um, was taken through routing and the ECO stage. It gave 0.16 ns less
insertion and fewer tree buffers (880 against 1,723), still 0.5 ns over the
limit.

::

   check: FAIL fast_insertion: latest 4.016 ns at u_host.g_entry[14].stored[39]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.384 ns, from 3.632 ns at u_ingest.port_data[37]$_DFF_P_/CLK to 4.016 ns, limit 0.6 ns
   check: FAIL slow_insertion: latest 4.047 ns at u_host.g_entry[14].stored[39]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS slow_skew: 0.384 ns, from 3.663 ns at u_ingest.port_data[37]$_DFF_P_/CLK to 4.047 ns, limit 0.6 ns

.. list-table:: Routed and extracted (``make check-clock``, ``make timing``)
   :header-rows: 1

   * - Figure
     - Run 11 flow
     - Root gates held, clusters of 40
   * - Insertion, fast and slow (limit 3.5 ns)
     - 4.180, 4.207 ns
     - 4.016, 4.047 ns
   * - Skew, fast and slow (limit 0.6 ns)
     - 0.453, 0.453 ns
     - 0.384, 0.384 ns
   * - Setup, fast mode at ss and ff
     - not run
     - +0.393, +4.038 ns
   * - Setup, slow mode at ss and ff
     - not run
     - +2.260, +4.751 ns
   * - Setup, shift mode at ss and ff
     - not run
     - +3.694, +4.751 ns
   * - Hold, fast and slow modes at ss and ff
     - not run
     - +0.310, +0.101 ns
   * - Hold, shift mode at ss and ff
     - not run
     - +0.489, +0.120 ns
   * - Global-route overflow
     - not recorded
     - 4,077 on 2,781 edges, 300 short of tracks
   * - Router violations
     - 0
     - 0

The layout check passed on the routed trial. Its clock-pin slew at tt and the
sign-off command's checks were not run, and no hand-built tree was routed.

What remains
------------

The limit needs fewer and straighter stages than the tree builder makes. A
trunk that follows the floorplan (from the switch along the middle band, with
one low-fanout spine for each bank group and its stages no more than about
600 um apart), local trees below it, and gate branches whose depth matches
the free registers of their region have not been built. Such a tree would
also need its gated branches balanced by script, since the tree builder
balances only what it builds from one net.
