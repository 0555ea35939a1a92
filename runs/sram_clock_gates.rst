Run 21: SRAM clock gates
========================

Run 21 is the first layout of release 1.3. The RTL gates each SRAM clock pin
with its port's registered enable, twenty sdlclkp_4 gates in the two SRAM
wrappers, and holds release 1.2's function (LOSS and ID 0xAB5D0101). The flow
is that of commit 093e818, and the layout has DEF SHA-256 e936b617c458....
It is not a release: clk_core insertion in slow mode is 3.518 ns at ss
against 3.5 ns, and the slew on two spare flops' tied reset pins is over its
limit. Both stand open in tb/pending.

What changed
------------

- RTL (commit 569ea74): ``u_port0_gate`` and ``u_port1_gate`` in each SRAM
  wrapper, enabled by the register that drives csb0 and csb1, test enable
  scan_en.
- Floorplan: each gate is placed by query just outside its macro's halo, at
  the pin it drives, and held FIRM (5 to 17 um from the pin).
- Clock tree stage: the tree is built with the twenty SRAM pins as sinks and
  each gate then takes its pin's place; a late SRAM gate takes twins of its
  driver; the builder copies no gate; hops are bounded at 1,000 um; gates
  that the builder made smaller go back to sdlclkp_4; a gate's leaf buffer
  stands 0.3 of the way to its registers; the gates above the latest gated
  sinks are tried one at a time (doc/floorplan.rst, section Clock trees).
- Spare cells: a site's flop takes the tree that most of its eight nearest
  free flops belong to; a tree with no leaf of room gets a twin leaf for its
  spares; flops are kept out of the keep-outs.
- Sign-off: ``[[goal]] power_mw`` at most 150.

Power
-----

.. list-table:: power_mw on the sign-off workload in fast mode at tt_025C_1v80, ``make power-split``
   :header-rows: 1

   * - Part
     - Run 20 (release 1.2)
     - Run 21
   * - Fixed SRAM part, 8 mW per macro
     - 80.000
     - 80.000
   * - SRAM clock pins
     - 48.187
     - 16.621
   * - Rest of the SRAMs
     - 0.304
     - 0.320
   * - Clock network
     - 13.928
     - 14.352
   * - Sequential logic
     - 16.958
     - 17.078
   * - Combinational logic
     - 15.337
     - 15.103
   * - power_mw (goal at most 150)
     - 174.715
     - 143.474

.. list-table:: Share of cycles with each SRAM port enabled, over the power check's window (the whole workload run, table loading included)
   :header-rows: 1

   * - Port
     - Share
     - Clock pin, free (mW)
     - Clock pin, gated (mW)
   * - Each bank, port 0 (write)
     - 38.60%
     - 2.485
     - 0.959
   * - Each bank, port 1 (read)
     - 37.31%
     - 2.485
     - 0.927
   * - Reference, port 0 / port 1
     - 0.43% / 10.94%
     - 2.485 each
     - 0.011 / 0.272
   * - Twiddle, port 0 / port 1
     - 0.21% / 72.05%
     - 1.726 each
     - 0.004 / 1.243

The measured clock-pin part of the twenty gated pins equals the part that the
ports' shares predict on run 20's activity, since the workload, window and
schedule are unchanged. The SRAM figures rest on the kit's typical-only
views and are estimates.

Clock insertion
---------------

The gates cost nothing at the pins once placed: every SRAM pin comes 0.2 to
0.5 ns before the latest flop on run 21. What moved is the rest of the tree.
The new placement put bank 6's write registers along the far end of its data
pins, 2,865 um from the clock pins against 2,345 um for the farthest
clk_core sink of run 18, and the tree builder built one level more to reach
them, so the latest sinks, gated branches near the root that it holds back to
balance, came 0.15 to 0.3 ns later. The slow leg enters the switch's join
NAND on its B input and reaches the root 0.04 ns behind the fast leg.

.. list-table:: Routed clk_core insertion at ss, ``make check-clock``, on the release 1.3 netlist
   :header-rows: 1

   * - Trial
     - Fast
     - Slow
     - Skew
   * - Gates as tree sinks, early gates held back by the rounds (first full route)
     - 3.689
     - 3.730
     - 0.571
   * - Tree built on the SRAM pins, gates in their place, hops of at most 1,000 um
     - 3.553
     - 3.591
     - 0.512
   * - Same, every late gate tried at the tree stage
     - 3.596
     - 3.636
     - 0.548
   * - Same, the builder's slew aim at the sinks 0.2 ns, no gate leaf buffers
     - 3.689
     - 3.685
     - 0.583
   * - Same, clusters of 30 within 100 um
     - 3.718
     - 3.759
     - 0.523
   * - Same, a non-default rule on every level of the tree
     - 3.559
     - 3.598
     - 0.579
   * - Gate leaf buffers 0.3 of the way from the gate (0.5 gave 3.551, 0.7 3.572 slow)
     - 3.480
     - 3.521
     - 0.461
   * - Same, gates back at their drawn size
     - 3.474
     - 3.515
     - 0.499
   * - Run 21, with the spare cell changes
     - 3.476
     - 3.518
     - 0.480

Trials judged on the placed wires alone did not help: a slew aim of 0.35 or
0.45 ns, hop bounds of 300 to 2,500 um (600 um gave 3.9 ns, 1,000 um the
best), gate leaf buffers inserted before the tree (4.37 ns), twins for every
late gate (the free flops went to 4.27 ns on the loaded upper nets), gates
moved to their registers' centre (3.68 ns), and a blockage over the north end
(hard, the spare sites found no free place; soft, the write registers went
farther, 3.93 ns). The next step is to keep bank 6's and bank 2's write
registers at the east end of their macros, as on run 18, and to give the
slow leg the join's A input.

Spare cells
-----------

With the new placement two ring node flops lay in the west channel and in a
south channel, and as the nearest free flops of their sites they put 23 spare
flops on the ring tree, whose free flops all stand on one leaf with room for
four, and the tree stage stopped. The vote over the eight nearest free flops
brought that to 17, and in the trials two twins of that leaf's driver carried
the rest; on run 21 the ring tree's 18 spare flops found leaves with room and
no twin was made. A repair buffer of a region's net
was legalized 260 um into the region after the groups were topped up, and
legalization pushed two spare flops into channel mouths; the stage now tops
up after that legalization and moves such a flop to a free site outside the
keep-outs.

.. list-table:: Spare cells, ``make check-spares`` and ``make check-spares-layout``
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.1)
     - Run 21
   * - Groups
     - 113
     - 121: 107 placed, 3 and 8 after the placement repairs, 2 after the tree stage
   * - Spare flops by tree
     - 93 clk_core, 15 clk_ring, 5 clk_host
     - 100 clk_core, 18 clk_ring, 3 clk_host
   * - Worst distance from a logic cell, placed and routed
     - 187.1 um routed
     - 179.5 and 180.2 um
   * - Spares in a keep-out
     - 0
     - 0

Sign-off
--------

The whole sign-off command ran on run 21 with ``--record``, which renewed
runs/signoff.csv. It failed one check, electrical, and passed the other 28,
the goal of power_mw at most 150 among them::

   FAIL  electrical   25 of 28 items passed
         fail slew/fast/ss_100C_1v60: 3 pins over; worst spare_58_flop/RESET_B 1.009 ns (at most 0.75)
   PASS  slack        78 of 78 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=29557 power_mw=143.47 setup_slack_ns=1.2009 hold_slack_ns=0.07318
   SIGNOFF FAIL abha_sdm (not signed off): 28 passed; failed: electrical

The two flops hang on a leaf 1,870 to 1,880 um from their groups, because the
tree stage now skips a leaf whose driver or the place beside it lies within
10 um of a keep-out, and the search for a leaf widened. Their RESET_B is tied
to their group's conb_1 over that wire. Going back to the plain keep-out test
with the flops moved out of the mouths afterwards (as the placement stage
does) gave a layout with insertion 3.521 and 3.563 ns and 49.0% utilization,
so that flow was not kept, and the fix stays open.

.. list-table:: Own checks on run 21
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - PASS, 48.8% utilization, pins, macros, layers and chains as specified
   * - ``make check-spares`` and ``check-spares-layout``
     - PASS, 121 groups, worst 179.5 um placed and 180.2 um routed
   * - ``make check-clock``
     - fast PASS (3.476 ns, skew 0.480 ns), slow FAIL (3.518 ns)
   * - ``make check-clock-bad``
     - the check failed on the spoiled tree, as it must
   * - ``make timing``
     - setup +1.067 ns fast, +1.146 ns slow, +3.753 ns shift at ss; hold +0.077 ns at ff
   * - ``make scan-sim``, ``reset-sim``, ``switch-sim``
     - PASS; chains of 942 to 944 flops; switch in 3.96 and 3.92 clk_kslow cycles, shortest phase 5.556 ns, 96 words as the model
   * - ``make reset-report``
     - recovery +6.375 ns at ss in fast mode, removal +0.811 ns at ff
   * - ``make gate-picture``
     - the twenty gates at their pins (below)

.. image:: run21_gates.png
   :width: 300
   :alt: Routed run 21 with the twenty SRAM clock gates marked in red

Not run on this layout: ``make handoff`` and a clean run from a fresh clone,
which wait for the layout that closes insertion in slow mode.
