Clock tree trials
=================

Of the tree builder's settings tried at placement, a slew aim of 0.3 ns in
place of 0.5 ns gave the lowest estimate (4.02 ns against 4.14 ns). On the
routed and extracted layout it came out worse on both limits, so the flow
keeps 0.5 ns.

.. list-table:: clk_core at ss on extracted wires, fast mode
   :header-rows: 1

   * - Slew aim
     - Insertion
     - Skew
     - Setup WNS, fast ss
   * - 0.5 ns
     - 4.288 ns
     - 0.439 ns
     - +0.604 ns
   * - 0.3 ns
     - 4.357 ns
     - 0.640 ns (over 0.6)
     - +0.591 ns

::

   check: FAIL fast_insertion: latest 4.357 ns at u_host.g_entry[6].stored[55]$_DFF_P_/CLK, limit 3.5 ns
   check: FAIL fast_skew: 0.640 ns, from 3.717 ns at u_store.g_bank[0].u_bank.u_macro/clk1 to 4.357 ns, limit 0.6 ns

The placed estimate does not rank tree settings reliably for this block, so a
tree setting has to be judged on the extracted routed layout, which takes
about two minutes a run.

A second trial put a clkbuf_16 beside the test multiplexer as the root of the
clk_core tree, held with dont_touch, so that the multiplexer no longer drives
the 480 um of wire to the tree builder's own first buffer. The source latency
fell from 1.07 to 0.80 ns in the placed estimate, and the routed insertion
came down by 0.17 ns, but the SRAM clock pins then arrived early enough to
break the skew limit, with the tree's skew limit at 0.3 ns and at 0.2 ns.

.. list-table:: clk_core at ss on extracted wires, fast mode, slew aim 0.5 ns
   :header-rows: 1

   * - Root
     - Tree skew limit
     - Insertion
     - Skew
     - Setup WNS, fast ss
   * - tree builder's own
     - 0.3 ns
     - 4.288 ns
     - 0.439 ns
     - +0.604 ns
   * - clkbuf_16 beside the multiplexer
     - 0.3 ns
     - 4.132 ns
     - 0.617 ns (over 0.6)
     - +0.656 ns
   * - clkbuf_16 beside the multiplexer
     - 0.2 ns
     - 4.118 ns
     - 0.603 ns (over 0.6)
     - +0.641 ns

::

   check: FAIL fast_insertion: latest 4.118 ns at u_regs.g_coefficient[2].stored[6]$_DFF_PP0_/CLK, limit 3.5 ns
   check: FAIL fast_skew: 0.603 ns, from 3.515 ns at u_store.g_bank[0].u_bank.u_macro/clk1 to 4.118 ns, limit 0.6 ns

The flow keeps the tree builder's own root, which misses one limit rather
than two. The earliest sinks are SRAM clock pins, which hang on the tree with
no clock gate, and the latest are registers behind a gate, so a root buffer
helps only together with a tree that balances the gated branches more
closely.
