Clock slew aim of 0.3 ns
========================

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
