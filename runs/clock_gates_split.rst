Clock gates split, and the tree that meets insertion
====================================================

Run 15 is the first layout on which clk_core insertion delay meets the
specification's 3.5 ns: 3.458 ns in fast mode and 3.437 ns in slow mode, with
0.532 ns of skew, by ``make check-clock`` on the routed and extracted layout
at ss_100C_1v60. It comes from three changes, each worked out against the
insertion budget of the specification and judged at the placed estimate
first. Two of them, the split clock gates and the cell list of the tree, are
carried by the flow. The third, a trunk of long stages to the far sinks, was
not, because at the placed estimate it came out later and more skewed than the
tree builder alone.

Cause
-----

On the frozen RTL, the correlator's array gate (``u_corr.u_array_gate``)
clocked 1,055 registers over about 640 x 400 um. The tree builder put a tree
of three levels below it, so its registers were reached about 1.9 ns after the
gate's clock pin, and the rest of the tree was balanced up to that branch.
Every gate of more than one leaf cluster had the same shape, if smaller: the
32 output buffer entries (65 registers each over up to 320 x 520 um), the
ingest stages (239 and 73), the combiner sums and the divider. Of the 64
clk_core gates, the list below gives the largest on the run 14 layout
(arrival at the gate's clock pin and output, and at its registers).

::

   gate u_corr.u_array_gate        n=1055 clk=1.665 gclk=2.123 sinks=3.441..3.521 span=641x395
   gate u_ingest.u_stage2_gate     n= 239 clk=2.232 gclk=2.633 sinks=3.622..3.647 span=245x326
   gate u_corr.u_peak.u_divider_gate n= 78 clk=2.478 gclk=2.883 sinks=3.538..3.545 span=144x101
   gate u_ingest.u_stage3_gate     n=  73 clk=2.223 gclk=2.621 sinks=3.690..3.715 span=185x919
   gate u_comb.u_ring_gate         n=  68 clk=2.229 gclk=2.638 sinks=3.537..3.544 span=608x288
   gate u_host.g_entry[12].u_gate  n=  65 clk=2.198 gclk=2.644 sinks=3.638..3.671 span=308x332

The far sinks were the second cause. With clkbuf_8 cells on its long wires,
the tree builder reached the south-west banks through two stages of 0.7 ns
each (run 14: bank 4 clk0 at 3.83 ns).

Attempt 1: clock gates split by register group
----------------------------------------------

Each gate that spanned more than one leaf cluster became several gates on the
same enable net (commit df01b88, a change to the RTL after its freeze, made
for the cause above). The magnitude file is gated by bit (16 gates of 32
registers, since placement keeps each bit's ring together), each lane has its
own gate, and so do each ingest channel, each half of an output buffer entry,
the divider's divisor and remainder, and the fraction and whole bits of the
combiner's sums. clk_core went from 60 to 126 gates, synthesis from 29,429 to
29,598 cells, with 7,436 registers before and after. The bench, coverage,
mutants and the equivalence proof of the placed netlist were run again on it
(doc/verification.rst gives the figures). The budget was a gate of at most a
few tens of registers at the leaf level, so that a gated register is one
gate delay (0.4 to 0.6 ns) behind the tree, as a free register is one leaf
buffer delay behind it.

With the tree builder's cells unchanged (clkbuf_4, 8 and 16), the split alone
did not help at the placed estimate, because the tree builder still put two
levels below each gate and its top stayed slow:

.. list-table:: clk_core, placed estimate, fast mode at ss
   :header-rows: 1

   * - Tree
     - RTL
     - Latest
     - Earliest
     - Skew
   * - Run 14 settings, clkbuf_4, 8, 16
     - frozen
     - 3.769 ns, u_fft.g_butterfly[1].u_bfly.imag6[11]
     - 3.409 ns, u_ingest.port_data[37]
     - 0.360 ns
   * - The same
     - gates split
     - 4.110 ns, u_host.g_entry[13].stored_high[32]
     - 3.615 ns, u_ingest.bypass2
     - 0.494 ns
   * - The same, every gate of up to 40 registers marked as a leaf
     - gates split
     - 4.118 ns, bank 4 clk1
     - 3.505 ns
     - 0.614 ns

Attempt 2: a trunk of long stages to the far sinks
--------------------------------------------------

The 128 to 178 sinks more than 1,500 um (Manhattan) from the switch, SRAM
clock pins and bank registers at the corners of the bank groups, were put in
18 taps of at most 400 um. Each tap got a clkbuf_16 among its sinks, a
clkbuf_16 repeater at its branch's point about 1,000 um out, and for each of
the four or five branches a clkbuf_16 beside the switch, so that every tap was
three stages from the switch and every stage drove one wire. The budget was
0.5 ns a stage and a far sink at about 2.5 ns. The stages came out as
planned (placed estimate):

::

   0.549  trunk root input, beside the switch
   1.070  trunk root output (clkbuf_16, one wire of about 1,000 um)
   1.824 to 1.968  repeater outputs at the branch points (0.55 to 0.70 ns)
   2.161 to 2.673  tap outputs (0.30 to 0.46 ns)

The trouble was the rest of the tree. Built with its nets listed, the tree
builder balanced nothing across the trunk; built on the whole clock, it
balanced the rest against the trunk's own delay:

.. list-table:: clk_core with the trunk, placed estimate, fast mode at ss
   :header-rows: 1

   * - Rest of the tree
     - RTL and cells
     - Latest
     - Skew
   * - Built on its own nets, then the trunk's
     - frozen, clkbuf
     - 5.299 ns (array gate branch)
     - 3.157 ns
   * - All nets in one call
     - gates split, clkbuf and clkinv 8 and 16
     - 4.741 ns
     - 2.488 ns
   * - Whole clock after the trunk
     - gates split, clkbuf and clkinv 8 and 16
     - 3.588 ns
     - 0.902 ns
   * - Whole clock after the trunk
     - gates split, clkbuf_16 and clkinv_16, inverter root
     - 3.476 ns
     - 0.683 ns
   * - All nets in one call
     - gates split, clkbuf_16 and clkinv_16, inverter root
     - 4.048 ns
     - 1.576 ns

Each is later or more skewed than the tree builder alone with the same cells
(3.330 ns and 0.545 ns below), so no trunk was routed and the flow builds
none. A trunk that reaches every sink at the same depth would need the near
sinks' trees balanced by hand as well, which was not tried.

Attempt 3: run 14's settings, with the strongest cells
------------------------------------------------------

Run 14's settings (slew aim 0.6 ns, leaf clusters of 40 within 120 um,
switch gates held, every early SRAM clock pin held back) are now the flow's
(commit 94cf943). On the frozen RTL they gave 3.867 and 3.893 ns routed
(0.453 ns of skew), so they do not meet the limit alone. At ss a weak cell on
a long clock wire costs 0.7 ns, and an inverter about half a buffer's delay,
so the tree was next offered clkbuf_16 and clkinv_16 only, with an inverter
at the root (commit 7a3aa97):

.. list-table:: clk_core, gates split
   :header-rows: 1

   * - Cells
     - Placed estimate
     - Routed, fast and slow
     - Skew routed
   * - clkbuf and clkinv 8 and 16
     - 3.388 ns, skew 0.611 ns
     - 3.475, 3.497 ns
     - 0.788 ns
   * - clkbuf_16 and clkinv_16, clkinv_16 root
     - 3.330 ns, skew 0.545 ns
     - 3.397, 3.377 ns
     - 0.618 ns
   * - The same, early leaves held back (run 15)
     - 3.280 ns
     - 3.458, 3.437 ns
     - 0.532 ns

The skew of the second row was set by about 1% of the registers, in a few leaf
clusters of the second butterfly and the coefficient registers, 0.3 ns ahead
of the rest. The tree stage now holds back every leaf driver (tree buffer or
clock gate) whose registers all come more than 0.4 ns before the latest sink,
with a clkbuf_2 ahead of it, in up to three rounds (80, 13 and 4 leaves on
run 15). The routed tree's own repair (``repair_clock_tree`` with extraction)
was tried on the second row's routed layout first, and undid its round,
since skew rose from 0.753 to 0.791 ns.

Run 15
------

::

   check: PASS fast_insertion: latest 3.458 ns at u_host.g_entry[17].stored_low[29]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS fast_skew: 0.532 ns, from 2.927 ns at u_corr.u_reference.u_macro/clk0 to 3.458 ns, limit 0.6 ns
   check: PASS slow_insertion: latest 3.437 ns at u_host.g_entry[17].stored_low[29]$_DFF_P_/CLK, limit 3.5 ns
   check: PASS slow_skew: 0.532 ns, from 2.906 ns at u_corr.u_reference.u_macro/clk0 to 3.437 ns, limit 0.6 ns

The latest sink is a register of an output buffer entry behind its gate. The
stages to it, routed and extracted in fast mode at ss:

::

   0.530  u_clk.u_switch.u_join.u_cell/Y (nand3_4)
   1.566  four clkinv_16 stages to (1418, 1423)
   2.130  clkbuf_leaf_7 (clkbuf_16)
   2.736  u_host.g_entry[17].u_low_gate.u_cell/GCLK (sdlclkp_4)
   3.458  two clkinv_16 and a clkbuf_16 leaf below the gate

Half of the registers are reached between 3.01 and 3.28 ns, 1% before
2.82 ns. The tree builder still puts a small tree below each gate, so the
gated registers are the latest, 0.04 ns inside the limit.

SRAM clock pins
---------------

Each SRAM's two clock pins lie at opposite corners, 683 um apart in x, so one
of them is always at the west end of its macro. The flow's orientations (MY in
the south group, R180 in the north group, R0 for the twiddle and reference
SRAMs) put that pin on the edge of its row nearer the middle band. MX would
swap the pins' names at the same corners, and R0 or R180 in the groups would
move the west pin 417 um farther from the band, so no orientation within the
frozen outline shortens the way to it. On run 15 no SRAM pin is the latest
sink:

.. list-table:: Later clock pin of each SRAM, run 15, fast mode at ss
   :header-rows: 1

   * - SRAM
     - Later pin
     - Arrival
     - Other pin
   * - Reference
     - clk1 (720, 1843)
     - 3.133 ns
     - 2.927 ns
   * - Twiddle
     - clk1 (1463, 1829)
     - 3.201 ns
     - 3.035 ns
   * - Bank 0
     - clk0 (748, 896)
     - 3.385 ns
     - 2.932 ns
   * - Bank 1
     - clk0 (1492, 896)
     - 3.355 ns
     - 3.069 ns
   * - Bank 2
     - clk0 (748, 2374)
     - 3.095 ns
     - 3.064 ns
   * - Bank 3
     - clk1 (838, 2000)
     - 3.121 ns
     - 3.092 ns
   * - Bank 4
     - clk0 (748, 413)
     - 3.108 ns
     - 3.090 ns
   * - Bank 5
     - clk1 (838, 787)
     - 3.383 ns
     - 3.354 ns
   * - Bank 6
     - clk1 (94, 2483)
     - 3.070 ns
     - 3.045 ns
   * - Bank 7
     - clk0 (1492, 2857)
     - 3.109 ns
     - 3.093 ns

Timing of run 15 by ``make timing`` (wires extracted at each corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss, ff
     - Hold ss, ff
   * - fast
     - +0.814, +4.046 ns
     - +0.322, +0.094 ns
   * - slow
     - +3.081, +4.756 ns
     - +0.322, +0.094 ns
   * - shift
     - +3.738, +4.756 ns
     - +0.343, +0.035 ns

What was not done
-----------------

The placed estimates come from trial sessions on the placed databases and are
not kept. No trunk was routed. The margin on insertion is 0.04 ns, and the
settings were judged on this one placement. The flow's tree stage reports the
placed estimate (3.28 ns), about 0.18 ns under the routed figure.

Clean sign-off of run 15
------------------------

``make signoff`` was run once from a fresh clone at commit 4724464 with an
empty build folder and HOME (2,176 s, synthesis to GDS, the whole sign-off
command with ``-j 6`` and the project's own checks). The layout is the same
as run 15's above (same DEF). The sign-off command failed three checks, which
stand in signoff/pending:

::

   FAIL  electrical   25 of 28 items passed
         fail slew/fast/ss_100C_1v60: 3 pins over; worst load_slew14646/A 0.8297 ns (at most 0.75)
   PASS  slack        78 of 78 items passed
   FAIL  clocks       27 of 30 items passed
         fail slew/fast/tt_025C_1v80: 335.38 ps (at most 150), u_ingest.g_stage3[2].word[0]$_DFF_P_/CLK; 502 of 7438 pins over
   PASS  ir, drc, lvs, antenna, routing, gatesim, mutants, equiv, crossings
   FAIL  record       16 of 17 items passed
         fail power_mw: 174.56, recorded as 178.9 (within 3.58)
   SIGNOFF FAIL abha_sdm (not signed off): 27 passed; failed: clocks, electrical, record

The project's own checks in the same run passed: layout, clock insertion and
skew (the figures above), timing, the scan shift simulation (7,422 of 7,422
flops in 8 chains), the four-state reset simulation and the clock switch
simulation (3.96 and 3.92 clk_kslow cycles, shortest clk_core phase 5.556 ns,
96 words equal to the model).

The clock-pin slew at tt is the cost of the slow-edged tree that meets
insertion: run 11's tree with a slew aim of 0.4 ns gave 88 ps there and
4.18 ns of insertion. A tree that meets both, and the three repair nets over
the electrical slew limit, are the next work. The run 11 layout, which passed
the whole sign-off, is no longer what the flow builds.

Run 16 (runs/clock_gate_leaves.rst) removed both causes: a leaf buffer behind
every clock gate that drove its registers over a slow edge, and a slew margin
in the ECO's repair. Its clean sign-off passed.
