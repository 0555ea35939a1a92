Whole sign-off on run 11
========================

Run 11 is the flow at commit b064b91: the clk_core root in NAND form, the
sharpened clock tree and port buffers of runs 8 and 10, and and2_0 cells padded
at every legalization. The whole sign-off command ran on its final layout
(build/flow/7_eco.def and .gds) in all three modes and at all three corners,
in a clean worktree of that commit, with six cores. It took 31 minutes and
gave the verdict SIGNOFF PASS. The testbench then gained the shift-mode and
forwarded-frame checks (commit 52d7491), and the whole command ran again on the
same layout at commit a2b5176, now comparing its figures with runs/signoff.csv.
It gave SIGNOFF PASS with 30 checks passed, record among them, in 28 minutes,
with one mutant survivor left (the scan_out gate's scan_mode pin, which only
the stitched netlist shows, doc/verification.rst).

.. image:: run11_routed.png
   :width: 240

::

   PASS  drc          3 of 3 items passed, 1484 s
   PASS  lvs          11 of 11 items passed, 855 s
   PASS  slack        78 of 78 items passed, 586 s
   PASS  clocks       30 of 30 items passed, 1177 s
   PASS  electrical   28 of 28 items passed, 585 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and at commit a2b5176::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first whole run (on run 5's layout, before the ring node was mended) had
failed the DRC deck on five npc.2 markers. Each stood between an and2_0 and an
o21ai_0 or o21ai_1 that abut, the same fault that the kit's tie cell shows.
Padding and2_0 by a site at each legalization, as the tie cell already was,
cleared them. That run's clock-slew, tree and electrical failures had been
cleared by runs 8 and 10, and its bench-based failures by the ring node fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (run 5 layout)
     - Run 11
   * - DRC markers
     - 5 (npc.2)
     - 0
   * - Clock-pin slew at tt (limit 150 ps)
     - 318.6 ps
     - 88.1 ps
   * - Pins over the slew limit at ss
     - 9
     - 0
   * - Setup slack, worst mode and corner
     - +0.930 ns
     - +1.058 ns
   * - Hold slack, worst mode and corner
     - +0.095 ns
     - +0.106 ns
   * - Static IR drop, worst rail
     - 0.065%
     - 0.065%
   * - Power on the workload
     - 167.9 mW
     - 178.9 mW

The project's own checks on the same layout passed but one. ``make
check-clock`` gives clk_core insertion of 4.180 ns in fast mode and 4.207 ns in
slow mode against 3.5 ns, with 0.453 ns of skew. It stands in signoff/pending.
``make check-layout``, ``timing``, ``scan-sim``, ``reset-sim`` and
``switch-sim`` (on the routed netlist) passed: eight chains of 927 to 928
flops, no control output unknown after reset, switches of 3.96 and 3.92
clk_kslow cycles, no clk_core phase under 5.556 ns, and 96 result words equal
to the model's.

The IR-drop figure feeds the grid at all of its met5 pins, as the chip-level
grid will, so it is the block's own share of the drop. The SRAM timing views
are typical only, so paths through the SRAMs are estimates, and the SRAM power
is the 8 mW each that the specification assumes.
