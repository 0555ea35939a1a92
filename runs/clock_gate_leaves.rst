Run 16: leaf buffers behind the clock gates
===========================================

Run 15 met clk_core insertion (3.458 and 3.437 ns) and failed three sign-off
checks (runs/clock_gates_split.rst, section Clean sign-off of run 15). Run 16
removes the causes of two of them in the flow, on the same RTL and placement
settings, and renews the recorded figures for the third.

Clock-pin slew at tt
--------------------

The sign-off command allows 150 ps at the registers' clock pins at
tt_025C_1v80. On run 15 the worst was 335 ps, 502 of 7,438 pins over. A
session that read run 15's routed database with the sign-off run's
tt_025C_1v80 SPEF grouped every pin over the limit by its driver: all 502
were driven directly by one of 26 clock gates (sdlclkp_2 or sdlclkp_4) with 9
to 32 registers each, and no pin behind a clock buffer was over. The tree
builder aims at its slew limit of 0.6 ns below a gate too, and a gate's
output at that slew passes at ss but not at tt. A second session at
ss_100C_1v60 gave each gate's output slew and its registers' latest arrival:

.. list-table:: Gates that drove registers over the limit on run 15 (selection)
   :header-rows: 1

   * - Gate
     - Registers
     - Worst pin at tt
     - Output slew at ss
     - Latest of its registers, before the latest sink
   * - u_ingest.g_stage3[2].u_channel_gate
     - 16
     - 335 ps
     - 0.564 ns
     - 0.152 ns
   * - u_store.g_bank[3].u_read_gate
     - 32
     - 335 ps
     - 0.530 ns
     - 0.406 ns
   * - u_regs.g_coefficient[7].u_gate
     - 16
     - 319 ps
     - 0.534 ns
     - 0.345 ns
   * - u_corr.g_magnitude_bit[0].u_bit_gate
     - 32
     - 316 ps
     - 0.502 ns
     - 0.475 ns
   * - u_comb.u_sum_fraction_gate
     - 12
     - 159 ps
     - 0.266 ns
     - 0.195 ns
   * - u_ingest.u_stage3_index_gate
     - 9
     - 172 ps
     - 0.284 ns
     - 0.242 ns

A gate whose output was 0.26 ns at ss gave 0.16 ns at tt, so the flow now
gives a gate a leaf buffer (clkbuf_16, at the centre of its loads) when any
of its loads is a register clock pin and its output slew on the placed wires
at ss is above 0.2 ns (``clock_gate_slew`` in flow/config.tcl). The gate then
drives only the buffer's input. This is done right after the trees are built
and before the early SRAM pins and leaves are held back, so that those rounds
balance the buffered leaves too. On run 16 the rule buffered the same 26 gates.

Slew at ss on the ECO's repair nets
-----------------------------------

On run 15 three pins were at 0.83 ns against 0.75 ns at ss, on a buf_2
(load_slew15961) that the ECO's own slew repair had placed 236 um from the
buf_8 that it drives. The repair judged the new net on the incremental global
route; the detailed route and the extraction gave it more. The ECO's
``repair_design`` now aims 20% under the limit (``eco_slew_margin``).

Result
------

Run 16 is the flow at commit 51c74f5 (``make eco``, 8 threads, 1 min 46 s
from the cached synthesis). ``make check-clock`` on it:

::

   check: PASS fast_insertion: latest 3.412 ns at u_comb.fraction0[0]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.455 ns, from 2.957 ns at u_corr.g_magnitude_bit[0].ring[21]$_DFF_P_/CLK to 3.412 ns, limit 0.6 ns
   check: PASS slow_insertion: latest 3.390 ns at u_comb.fraction0[0]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS slow_skew: 0.455 ns, from 2.935 ns at u_corr.g_magnitude_bit[0].ring[21]$_DFF_P_/CLK to 3.390 ns, limit 0.6 ns

.. list-table:: Run 15 against run 16
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - clk_core insertion, fast and slow
     - 3.458, 3.437 ns
     - 3.412, 3.390 ns
   * - clk_core skew
     - 0.532 ns
     - 0.455 ns
   * - Worst clock-pin slew at tt (sign-off)
     - 335 ps, 502 pins over
     - 136 ps at u_ingest.g_stage3[0].word[15], none over
   * - Worst slew at ss (sign-off)
     - 0.830 ns, 3 pins over
     - 0.610 ns at an SRAM address pin, none over
   * - Worst setup and hold (sign-off)
     - +1.021 ns, +0.090 ns
     - +1.001 ns, +0.091 ns

The sign-off command's clocks, electrical and slack checks on run 16
(``--only clocks,electrical,slack``) passed every item apart from the two
pending rows, which it asked to remove since nothing failed under them:

::

   FAIL  electrical   28 of 29 items passed, 174 s
           fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row abha_sdm:electrical:slew/*/ss_100C_1v60: remove the row
   PASS  slack        78 of 78 items passed, 174 s
   FAIL  clocks       30 of 31 items passed, 277 s
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row abha_sdm:clocks:slew/*/tt_025C_1v80: remove the row

Both rows were removed in the same commit as the flow change.

Clean sign-off of run 16
------------------------

``make signoff`` was run once from a fresh clone at commit d7fb74f, with an
empty build folder and HOME (2,112 s: synthesis to GDS on 8 threads, the
whole sign-off command with ``-j 6``, then the project's own checks). The DEF
is the one above (SHA-256 c9507d37a9a7...), and runs/signoff.csv had been
renewed with ``--record`` on it (commit a487a07). The sign-off command's
verdict:

::

   PASS  electrical   28 of 28 items passed, 353 s
   PASS  slack        78 of 78 items passed, 353 s
   PASS  clocks       30 of 30 items passed, 821 s
   PASS  lvs          11 of 11 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  power        7 of 7 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1349 s
   PASS  gatesim      24 of 24 items passed, 1913 s
   PASS  mutants      2 of 2 items passed, 1934 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures, by mode, at the worst corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss, tt, ff
     - Hold ss, tt, ff
   * - fast
     - +1.001, +3.616, +4.057 ns
     - +0.312, +0.152, +0.091 ns
   * - slow
     - +2.578, +4.500, +4.764 ns
     - +0.312, +0.152, +0.091 ns
   * - shift
     - +3.765, +4.500, +4.764 ns
     - +0.478, +0.206, +0.100 ns

Power 174.2 mW on the workload in fast mode at tt_025C_1v80 (128.5 mW of it
the SRAMs' estimate), static IR drop 0.061% on VDD and 0.065% on VSS, 0 DRC
violations, 0 router violations, clock-pin slew at tt 136 ps. Cells: 29,588
after synthesis by the sign-off command's synth_cells, 41,288 routed without
taps, fill and decap, of which 2,916 are clkbuf and clkinv cells and 105
antenna diodes (counted from the routed DEF). Utilization 48.5% of the core by
``make check-layout``, the project's measure; 49.5% is the sign-off
command's own figure.

The project's own checks in the same run passed: the layout check (8 chains
of 927 to 928 flops, 7,422 in all, two lockup latches), the clock check (the
figures above; its spoiled tree failed, as it must), ``make timing``, the scan
shift simulation (8,194 bits compared at scan_out), the four-state reset
simulation on the RTL and the routed netlist, and the clock switch simulation
(3.96 and 3.92 clk_kslow cycles, shortest clk_core phase 5.556 ns, 96 words
equal to the model). ``make timing`` on the router's extraction:

::

   timing: fast ss_100C_1v60 setup wns 0.656 tns 0.000 hold wns 0.324 tns 0.000
   timing: fast ff_n40C_1v95 setup wns 4.076 tns 0.000 hold wns 0.094 tns 0.000
   timing: slow ss_100C_1v60 setup wns 2.443 tns 0.000 hold wns 0.324 tns 0.000
   timing: slow ff_n40C_1v95 setup wns 4.756 tns 0.000 hold wns 0.094 tns 0.000
   timing: shift ss_100C_1v60 setup wns 3.738 tns 0.000 hold wns 0.434 tns 0.000
   timing: shift ff_n40C_1v95 setup wns 4.756 tns 0.000 hold wns 0.085 tns 0.000

``make timing`` reads setup at ss 0.35 ns under the sign-off command on the
router's own extraction, as on run 15 (0.814 against 1.021 ns). Slow-mode
setup at ss fell from +3.188 ns on run 15 to +2.578 ns, on the same path from
m_axis_tready to u_host.read_pointer[3]: its data path grew 0.61 ns, 0.22 ns
in the port buffer, which the ECO's hold repair made a delay cell, and
0.39 ns in the gates behind it, whose fan-out the tree stage's repair
buffered again (runs/host_input_path.rst).

.. image:: run16_routed.png
   :width: 240
   :alt: Routed run 16

What was not done
-----------------

The gate rule was judged on this one placement. The margins left are 0.088 ns
on clk_core insertion and 14 ps on clock-pin slew at tt. No SRAM view other
than the kit's typical one was available, so the SRAM paths stay estimates.
