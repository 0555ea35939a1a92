Release 1.4.1, the output buffer's commit count (runs 26 to 37)
===============================================================

Release 1.4.1 changes one thing in the RTL. The output buffer's commit
pointer crossed to clk_host as the six-bit Gray code of the whole pointer,
which moves by 16 at each commit, so two bits changed at every commit
(000000 to 011000, then 110000, 101000 and back to 000000). Each bit has its
own two-flop synchronizer, and a clk_host edge in the settling window could
show the reader a pointer that was neither the old commit nor the new one
for a cycle. No wrong word left the block, only because every commit adds
exactly 16 words and the reader takes one word a cycle. Now only the
pointer's count of sweeps (bits 5 and 4) crosses, Gray-coded, and the read
side appends four zero bits. Concurrent assertions in the RTL hold every
Gray value that crosses to one changed bit per source clock edge, and every
commit to a 16-word boundary (doc/verification.rst, Gray crossing
assertions). On release 1.4's sdm_host the commit assertion fails at the
first commit of the stall test, whose bench alone passes.

Synthesis gives 30,150 cells, against 30,317 for release 1.4. The flow of
release 1.4 on this netlist missed several of its own checks, and runs 26 to
36 found the causes. Run 37 is the release layout.

Runs 26 to 34
-------------

Run 26, release 1.4's flow on the new netlist, failed the layout check's
chain trace, clk_core insertion and a spare check:

::

   check: FAIL chain_0: 404 flops and 0 lockup latches from scan_in[0] to scan_out[0]
   check: FAIL fast_insertion: latest 3.629 ns at u_store.g_bank[1].read_register[30]$_DFF_P_/CLK, limit 3.5 ns
   check: FAIL fast_clk_ring_spares: latest of 37 spare flops 3.480 ns, latest other sink 3.431 ns

The chain was whole. Repair had resized the lockup latch scan_lockup_0_0 to
dlxtn_2, and the trace, like the spare code's chain map, looked for
dlxtn_1 alone. Both now take a latch of any drive (run 27).

The insertion miss was bank 1's read gate. Its 32 registers spread over 410
um (220 um on run 25), the tree builder gave them three stages behind the
gate, and the tree stage took the gate's first tap stage that gained at all
(3.640 to 3.594 ns on the placed wires) and never tried it again. The ECO
stage could not help: every change was taken back because the skew, 0.617
ns from the join, was already over its 0.55 ns limit. The ECO stage now
keeps a change that shrinks a skew that came in over the limit (run 27),
and the tree stage tries all three tap stages (run 28), then every gate
again after the tree-net splits, which unload the nets above the taps
(run 29). On run 28's tree, one stage further up took bank 1's read
registers from 3.589 to 3.205 ns.

The ring spares hung on clkbuf_4 twins of a clkbuf_16 leaf driver whose
input edge was 0.626 ns at ss, and the clkbuf_4 took 0.555 ns there against
the clkbuf_16's 0.488 ns. On the host and ring trees a twin now copies its
leaf driver's cell (run 28).

Run 29 met every clock check but came to 49.02% utilization against the
floorplan check's 49.0%, with a spare tie moved 52 um into a channel mouth
by repair. Against run 25 it had 23,700 um2 more cells: 8,200 in more tree
leaves (892 against 565), 3,600 in the builder's inner buffers, 4,200 in
hold padding (1,338 cells, mostly on scan inputs in shift mode), 1,600 in
gate taps and 1,000 in leaf delays. The builder had made 1,050 clk_core
buffers against run 25's 615, most of them leaves of one to eight
registers: with this netlist the placer kept each host entry's registers in
a block of about 170 x 170 um, where run 25 had stacked them in columns 10
um wide.

Runs 30 and 31 tried two ways to trim that and both got worse. Sizing the
small leaves down (run 30) made the tree later (3.674 ns) and broke setup
(-0.095 ns). Run 31 tapped each gate at the first stage under the aim, to
keep sinks from coming in early and taking hold padding, and moved every
spare cell out of the keep-outs at placement, since run 30 had shown a
spare buf_4 in a mouth there. The placement moved by one cell, and the tree
came out different again: 49.1%, setup -0.158 ns, insertion 3.669 ns. The
leaf sizing was dropped, the other two changes were kept, and spare ties and
gates are held FIRM through the tree stage.

The builder's clusters are bounded at 120 um. Runs 32 and 34 took 200 um:
803 buffers and 48.8%, but the heavier leaves and a 0.636 ns edge that an
ECO change left above a leaf narrowed the high phase at the registers to
4.975 and 4.951 ns, and insertion missed by 0.05 and 0.11 ns. Run 34 and
run 35 also bound the ECO stage's edges at 0.45 ns (0.65 before) and give
it 40 trials (24 before). Run 33 was run 29's tap rule on run 31's
placement, at 120 um: 49.0% and 3.667 ns.

Run 35, at 160 um, met every own check, and built again in a second build
folder from the same files it gave the same DEF. The whole sign-off command
then failed one clock pin's slew, and the run was stopped there:

::

   FAIL  clocks       27 of 30 items passed, 1399 s
           fail slew/fast/tt_025C_1v80: 199.72 ps (at most 150), u_ring.u_node.frame_line[0]$_DFF_P_/CLK; 1 of 7542 pins over

The tree builder had left clkbuf_leaf_10__1239_ driving that register alone,
975 um away (0.296 ns at ss on the extracted wires). The ECO stage now moves
a leaf driver that reaches one register over an edge slower than the leaf
limit beside its register, so that the long wire hangs on its input, where a
buffer's pin allows 0.75 ns. Run 36 is run 35 with that move, which the ECO
stage made for this leaf alone. The sign-off command's clock checks, run by
themselves on it, still gave 197.05 ps on the same pin: a dummy load that
antenna repair had hung on the leaf stayed 1 mm away and kept the wire long.
Such dummy loads now move with the driver. Run 37 is the release layout, and
its clock checks passed 30 of 30 before the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (release 1.4)
     - Run 26
     - Run 29
     - Run 37
   * - Fast setup at ss, ``make timing``
     - +0.087 ns
     - +0.410 ns
     - +0.317 ns
     - +0.143 ns (+0.362 ns by the sign-off command)
   * - Worst hold at ff
     - +0.080 ns
     - +0.096 ns
     - +0.106 ns
     - +0.106 ns (+0.101 ns by the sign-off command)
   * - clk_core insertion, slow mode
     - 3.448 ns
     - 3.671 ns
     - 3.498 ns
     - 3.436 ns
   * - clk_core skew
     - 0.467 ns
     - 0.618 ns
     - 0.497 ns
     - 0.506 ns
   * - Narrowest high phase, fast mode
     - 5.123 ns
     - 5.049 ns
     - 5.071 ns
     - 5.147 ns
   * - Routed utilization
     - 48.7%
     - 48.9%
     - 49.02%
     - 48.9%
   * - clk_core tree buffers from the builder
     - 615
     - 1,050
     - 1,050
     - 883
   * - Global-route overflow, tracks
     - 3,011
     - 4,067
     - 4,680
     - 4,884

Run 37's global route left 4,884 tracks over the adjusted capacity on 3,797
edges, 876 of them short of real tracks, and the router finished with no
violations. Its hold padding is still about twice run 25's, most of it on
scan inputs in shift mode, where the chains, stitched by place before the
tree exists, link registers on branches that arrive up to 0.5 ns apart.

Sign-off
--------

The whole sign-off command ran on run 37 with ``--record`` in the working
folder (flow of commit d1c7e9b) in 55 minutes and renewed runs/signoff.csv.
Excerpt:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  lvs          11 of 11 items passed, 837 s
   PASS  antenna      1 of 1 items passed, 957 s
   PASS  power        7 of 7 items passed, 1202 s
   PASS  coverage     3 of 3 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  bench        19 of 19 items passed, 1438 s
   PASS  electrical   28 of 28 items passed, 1444 s
   PASS  slack        78 of 78 items passed, 1444 s
   PASS  clocks       30 of 30 items passed, 1900 s
   PASS  gatesim      24 of 24 items passed, 3059 s
   PASS  mutants      2 of 2 items passed, 3140 s
   SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.362 ns fast and +3.493 ns slow and shift at ss, hold
+0.101 ns at ff (+0.115 ns in shift mode), clock-pin slew 138.3 ps at tt,
power_mw 148.011, static IR drop 0.050%, 30,140 synthesized cells. The
equivalence check rests 763 of 22,949 compare points on 20,000 random
cycles. ``make layout-checks`` then passed on the same layout: the layout
and spare checks, clk_core insertion 3.395 ns fast and 3.436 ns slow with
0.506 ns of skew, the narrowest high phase 5.147 ns (5.180 ns at the SRAM
pins), the scan shift through all eight chains, and the reset and clock
switch simulations at 90 and 95 MHz (3.70 and 4.11 clk_kslow cycles at 95
MHz, 96 of 96 words). ``make reset-report`` gives recovery +6.051 ns at ss
and removal +0.772 ns at ff in fast mode.

In a fresh clone beside the specification's lock, which rebuilt run 37 with
the same DEF, the whole sign-off command with ``--release`` at commit 3e34975
gave:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make layout-checks`` then exited 0 in the clone too. The run took 57
minutes with the clone's ``make signoff``.
