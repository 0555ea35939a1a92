Release 1.4 at 95 MHz (runs 24 and 25)
======================================

Release 1.4 closes the fast laser mode at 95 MHz: clk_kfast, and clk_core in
fast mode, at 10.526 ns with 0.316 ns of setup uncertainty, against 11.111 ns
and 0.333 ns in the limits of release 1.3. The RTL, outline, macros, pins,
regions and grid are release 1.3's. Every constraint that follows clk_kfast
now derives from one period in the common constraints (doc/constraints.rst).

Run 24 is release 1.3's flow with the new constraints and the ECO stage's
clock aim taken from the layout. Read by path class after placement and the
tree stage (`speed_grade_classes.rst`_), no class needed an RTL stage. Routed,
its fast-mode setup at ss was +0.268 ns by ``make timing``, with the tree
stage's power recovery kept at its 0.3 ns margin, and utilization 48.6%. The
clock stayed within its limits (insertion 3.413 ns fast and 3.460 ns slow,
skew 0.448 ns) and the narrowest clk_core pulse was 5.130 ns. The whole
sign-off command failed on it in two checks:

::

   FAIL  antenna      0 of 1 items passed, 530 s
           fail nets: 1 nets break an antenna rule: spare_92_high on met4 at spare_92_flop/RESET_B (ratio 403.24, at most 400.00)
   FAIL  electrical   19 of 28 items passed, 639 s
           fail slew/fast/ss_100C_1v60: 4 pins over; worst core_reset_312584/A 1.658 ns (at most 0.75), core_reset_312586/A 1.488 ns (at most 0.75)

The run was stopped there, before the slower checks ended, and not recorded.

Causes and fixes
----------------

The slew failures were the core reset tree and one spare flop. A buffer of
the tree's third level drove four loads at the corners of a 980 um box over
2.9 mm of wire. The tree is dont_touch, so repair cannot reach it, and its
edges must meet the limit by the tree settings. The third level now spans at
most 800 um, a level of pairs within 1,300 um stands under the top buffer,
and the leaves' drivers are buf_16, since a buf_12 there gave a 0.78 ns edge
routed on the first trial of run 25. Every level's input edge is at most
0.61 ns on the placed wires, against 0.82 ns on run 24.

The spare flop, spare_113_flop, belonged to a group added after the tree
stage's repair. Its flop stood beside the chained flop that it precedes, and
the nearest chain short enough for it was 1,515 um away, so the group's tie
net ran 1,515 um to its reset pin. Such a flop now stays in its group when
the chained flop lies beyond the group's reach, and its two scan nets, which
repair can buffer, are the long ones.

The antenna failure was a spare tie net too: antenna repair leaves a net
under dont_touch alone and reported it (GRT-0243). The global-route and ECO
stages now run a second round of antenna repair with the tie nets freed and
diodes alone. Freed in the first round, eight tie connections got buffers in
place of their tie cells and the spare check failed, so the ties are kept
out of that round.

The first trial of run 25 then failed fast-mode setup by 3.3 ns on
m_axis_tready, after the ECO stage's hold repair put 8 ns of delay cells on
it. The flow constraints leave clk_scan unclocked, so repair buffers it as
data, and this time the host clock multiplexer's scan input sat five cells
behind the core's test gate, 17 um away. In shift mode the host tree started
0.7 ns after the others, and the hold repair of that mode padded every path
into it. Before its hold repair the ECO stage now puts the multiplexer's scan
input on the test gate's net and removes the buffers left driving nothing.

Run 25
------

Run 25 is the flow of commit 368a08d, with DEF SHA-256
2244f7ed07fbea0a5750caeeb79c96cf929b78b77143c93eb43f421c0727d883. The ECO
stage measured 0.521 ns (fast) and 0.553 ns (slow) from the k-clock port to
the switch's join, aimed at 2.907 ns from the join, and kept 7 clock changes.
The whole sign-off command on it, with ``--record``, gave:

::

   PASS  antenna      1 of 1 items passed, 270 s
   PASS  lvs          11 of 11 items passed, 876 s
   PASS  electrical   28 of 28 items passed, 987 s
   PASS  slack        78 of 78 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  power        7 of 7 items passed, 1877 s
   PASS  clocks       30 of 30 items passed, 2155 s
   PASS  gatesim      24 of 24 items passed, 3405 s
   PASS  mutants      2 of 2 items passed, 3537 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=147.3 period_ns=10.526 setup_slack_ns=0.28717 hold_slack_ns=0.078048 ...
   SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Run 23 (release 1.3, 90 MHz) against run 25 (release 1.4, 95 MHz)
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - clk_kfast and fast-mode clk_core period
     - 11.111 ns
     - 10.526 ns
   * - Setup at ss, fast mode
     - +0.443 ns
     - +0.287 ns
   * - Setup at ss, slow mode
     - +0.619 ns
     - +3.064 ns
   * - Setup at ss, shift
     - +3.771 ns
     - +3.462 ns
   * - Hold at ff, functional modes and shift
     - +0.070 and +0.110 ns
     - +0.078 and +0.110 ns
   * - Bank read at ss, fast and slow mode
     - +2.159 and +4.789 ns
     - +2.356 and +5.258 ns
   * - clk_core insertion, fast and slow mode
     - 3.405 and 3.449 ns
     - 3.409 and 3.448 ns
   * - clk_core skew
     - 0.415 ns
     - 0.467 ns
   * - Narrowest clk_core pulse at ss
     - not checked
     - 5.123 ns (SRAM pins 5.165 ns)
   * - power_mw, fast mode at tt
     - 143.373 mW
     - 147.302 mW
   * - Fixed SRAM part
     - 80.000 mW
     - 80.000 mW
   * - SRAM clock pins
     - 16.621 mW
     - 17.421 mW
   * - Rest of the SRAMs
     - 0.319 mW
     - 0.321 mW
   * - Clock network
     - 14.719 mW
     - 15.592 mW
   * - Logic, sequential and combinational
     - 31.714 mW
     - 33.968 mW
   * - Synthesized cells (sign-off count)
     - 29,557
     - 30,317
   * - Routed utilization
     - 48.7%
     - 48.7%
   * - Spare groups, worst distance
     - 119, 180.2 um
     - 115, 179.4 um
   * - Coverage, lines and branches
     - 99.719%, 99.623%
     - 99.719%, 99.623%
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

SG-1: the tree stage's power recovery keeps its 0.3 ns margin against the
10.526 ns constraints. The first routed result, run 24, had +0.268 ns of
fast-mode setup at ss by ``make timing`` and 48.6% utilization; run 25 has
+0.087 ns by ``make timing``, +0.287 ns by the sign-off command, and
48.7% utilization against the floorplan check's bound of 49%. A wider margin
would buy setup with area and power where utilization has 0.3 points left.

The own checks on run 25 all passed: check-layout, check-spares-layout
(115 groups, worst distance 179.4 um), check-clock in both modes,
check-clock-bad, check-pulse in both modes (worst 5.123 ns, at
u_ingest.sample_index[0] in fast mode, the worst SRAM pin 5.165 ns),
check-pulse-bad, timing, scan-sim, reset-sim at 90 and 95 MHz on the RTL and
the netlist, switch-sim at 90 and 95 MHz, and reset-report (recovery
+6.116 ns at ss in fast mode, removal +0.592 ns at ff).

::

   pulse: PASS fast_width: worst 5.123 ns at u_ingest.sample_index[0]$_DFF_P_/CLK (high), minimum 5.000 ns
   pulse: fast mode, worst SRAM clock pin 5.165 ns at u_store.g_bank[3].u_bank.u_macro/clk0 (low)
   check: PASS slow_insertion: latest 3.448 ns at u_fft.last_delay[7]$_DFF_PP0_/CLK, limit 3.5 ns
   check: PASS slow_skew: 0.467 ns, from 2.982 ns at u_corr.weight_byte[1][0]$_DFF_P_/CLK to 3.448 ns, limit 0.6 ns
   join: slow mode, the k-clock port to u_clk.u_switch.u_join.u_cell/Y 0.550 ns; latest sink 2.899 ns after it, against 2.910 ns there for the ECO stage's aim of 3.46 ns at the ports

The bank read comes from ``make path-classes CLASS_STAGES=7_eco`` in each
mode, on wires extracted with the slow corner's rules. Power rose by
3.929 mW, against the plan's upper bound of 146.9 mW before repair: the
clk_core parts scale with the frequency as planned (SRAM clock pins, clock
network), and the logic took 2.3 mW more, since synthesis at 10.526 ns gave
760 more cells. With every SRAM clock stopped the layout would take
129.881 mW.

Open on run 25: fast-mode setup margin is thin, slow-mode insertion has
0.052 ns of margin, and global routing left 3,011 tracks of overflow above
its adjusted capacity on 2,207 edges (240 short of real tracks) that the
detailed router still routed with no violation. The SRAM figures rest on
typical-only views.

.. _speed_grade_classes.rst: speed_grade_classes.rst

Release 1.4
-----------

Release 1.4 is commit 420c397. In a fresh clone of it, with an empty build
folder and HOME, one clean ``make signoff SIGNOFF_FLAGS=--release`` (8
threads, 4 sign-off jobs) took 63 min 25 s. It rebuilt run 25 with the same
DEF SHA-256, 2244f7ed07fb..., and ended::

   PASS  gatesim      24 of 24 items passed, 3265 s
   PASS  mutants      2 of 2 items passed, 3465 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   layout-checks: exit 0
   signoff: exit 0

The lock check passed there too, against the specification's locked files
beside the clone. Every own check of ``make layout-checks`` passed with the
figures of the working folder, and ``make reset-report`` passed in the same
clone. The sign-off command's equivalence check passes with a note that 771
of its 22,997 compare points (product and sum registers of the correlator
lanes and the combiner) rest on 20,000 random cycles rather than a proof.

``make handoff`` in the same clone, updated to commit ba61767, whose flow is
420c397's and whose hand-off list of model differences is run 25's, built
and checked every view in 12 min 34 s (8 threads, beside no other run). The
SDCs give clk_kfast 10.526 ns, and the largest model differences from flat
timing are -15.8 ps (smp_* setup, slow mode at ss), -14.3 ps (smp_* hold,
fast mode at ss), +6.9 ps (m_axis_* late), -5.9 ps (m_axis_tready setup) and
+5.6 ps (m_axis_* early), within the bounds of 18, 18, 9, 8 and 7 ps.
