First routed layout
===================

The first run through all stages routed with no router violations in 11 s.
Global routing ended with 2,985 tracks over the adjusted capacity on 2,053
edges, all of which still had free tracks, the tightest just below the lower left
corner of the twiddle SRAM (111% of what detailed routing can fill, 0.2% of the die
over 100%). Repair on the global routes found 250 antenna faults and cured
them with 47 repeaters and 21 load gates.

Timing of the sign-off modes on extracted wires (``make timing`` on
``6_final.odb``):

::

   timing: fast ss_100C_1v60 setup wns 0.604 tns 0.000 hold wns 0.292 tns 0.000
   timing: fast ff_n40C_1v95 setup wns 4.184 tns 0.000 hold wns 0.030 tns 0.000
   timing: slow ss_100C_1v60 setup wns 3.663 tns 0.000 hold wns 0.296 tns 0.000
   timing: shift ss_100C_1v60 setup wns 3.957 tns 0.000 hold wns -1.439 tns -43.341
   timing: shift ff_n40C_1v95 setup wns 4.832 tns 0.000 hold wns -0.593 tns -23.796

Both functional modes close. In shift mode every tree runs on clk_scan, and
the paths between the host tree and the core tree (the Gray pointers into
their synchronizers, for one) miss hold, because the host tree ends about
1.9 ns before the core's. The flow constraints leave these crossings without
a hold check, so nothing before the finish saw them. The ECO stage was added
for them (`shift_hold_eco.rst`_).

The clock check (``make check-clock``) fails on insertion:

::

   check: FAIL fast_insertion: latest 4.288 ns at u_host.g_entry[28].stored[40]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.439 ns, from 3.849 ns at u_fft.g_butterfly[1].u_bfly.real_sin_low5[5]$_DFF_P_/CLK to 4.288 ns, limit 0.6 ns

The path to the latest sink shows where the time goes:

::

   0.205  11.316 ^ clk_kfast (in)
   0.132  11.448 v u_clk.u_switch.u_fast_gate.u_cell/Y (sky130_fd_sc_hd__nand2_8)
   0.121  11.569 ^ u_clk.u_switch.u_join.u_cell/Y (sky130_fd_sc_hd__nand2_1)
   0.510  12.078 ^ u_clk.u_core_mux.u_cell/X (sky130_fd_sc_hd__mux2_8)
   0.546  12.625 ^ clkbuf_0__1240_/X (sky130_fd_sc_hd__clkbuf_16)
   0.468  13.092 ^ clkbuf_2_1__f__1240_/X (sky130_fd_sc_hd__clkbuf_8)
   0.517  13.610 ^ clkbuf_leaf_5__1240_/X (sky130_fd_sc_hd__clkbuf_16)
   0.478  14.088 ^ u_host.g_entry[28].u_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
   0.453  14.541 ^ clkbuf_0_u_host__0041_/X (sky130_fd_sc_hd__clkbuf_16)
   0.433  14.973 ^ clkbuf_leaf_1_u_host__0041_/X (sky130_fd_sc_hd__clkbuf_8)

The root buffer stands 480 um west of the test multiplexer, which then drives
0.13 pF of wire in 0.51 ns, and the gated branch of the output buffer adds the
gate and two more stages. The tree builder's first run, from the port with its
own buffer ahead of the switch, reached 5.43 ns with a depth of 14 to 24
stages. Leaving the k-clock port nets unbuffered brought the placed estimate
from 4.59 to 4.14 ns. A buffer distance of 1,000 um, larger or
smaller clusters, clock-gate copies and a tree that ignores the delay behind
its gates came out no earlier in the placed estimate, the last 2.1 ns later,
and upsized clock gates changed nothing. The insertion limit stays missed. Meeting it needs fewer and stronger
stages than the tree builder makes here: a hand-placed trunk, one stage behind
each clock gate, and a test multiplexer in the NAND form of the
specification's budget.

.. _shift_hold_eco.rst: shift_hold_eco.rst
