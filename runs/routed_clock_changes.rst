Runs 22 and 23: clock changes on the routed design
===================================================

Runs 22 and 23 close the two items that run 21 left open on release 1.3's
RTL: clk_core insertion in slow mode (3.518 ns against 3.5 ns) and the slew
on two spare flops' tied reset pins (1.009 ns against 0.75 ns). The RTL,
outline, pin order, macros, regions, power grid and core reset tree are run
21's. Run 23 is built by the flow of commit 84af6db, with
DEF SHA-256 b932f1ac00878005a33cbd8ee6a081b422025d9ebf8685c829af28b09e4a9309.

Diagnosis
---------

On run 21 the latest sinks, a free leaf of u_regs in the west and the read
registers of bank 1, came at the end of three clkbuf_16 stages each loaded
with 0.2 to 0.45 pF (0.5 to 0.64 ns a stage at ss). Routing added 0.11 ns to
that branch and up to 0.26 ns to others against the placed wires of the tree
stage, where about a thousand sinks stood within 10 ps of the latest. The
extracted wire capacitance of five such clock nets was 7 to 27% above the
placed estimate. A tree stage that judges on placed wires therefore cannot
rank the latest sinks to within the last 50 ps, and the trials of run 21
moved the latest sink by up to 0.05 ns either way.

The two spare flops had found a leaf with room only after the search for a
leaf had widened to 64 times its 60 um reach, 1,870 um from their groups;
their RESET_B is tied high by their group's conb_1 over that wire. 21 spare
flops stood over 1,000 um from their groups.

What changed
------------

- Tree stage (commit b8e0536): after the gate taps, the tree nets with the
  slowest edges on the way to the latest sinks are split on the placed wires
  (six kept of eight tried); after setup repair the slack over 0.3 ns is
  given back for area and power (``repair_timing -recover_power``), since
  the cell area after the tree stage had moved by 15,000 um2 between two runs
  on one placement.
- ECO stage (commit b8e0536): before its repair, the latest clk_core sinks on
  the extracted wires get clock changes in trials, each placed, routed,
  extracted and kept or taken back (doc/floorplan.rst, section Clock trees).
- Spare flops (commits b8e0536 and 84af6db): the reach widens twice at most,
  then the flop takes a new leaf, a clkbuf_4 beside the nearest early leaf
  driver.
- ECO stage (commit 84af6db): a clock change that leaves an edge over 0.65 ns
  at ss on a net it touches is taken back.

Run 22
------

Run 22 had the first three changes, with clkbuf_16 twins as the spare flops'
new leaves. Its ECO stage kept five of 25 changes and brought the latest
clk_core sink from 2.937 to 2.894 ns after the switch's join (``make
check-clock``: 3.432 ns fast, 3.473 ns slow, skew 0.415 ns). The whole
sign-off command, started with ``--record`` and stopped after the power check
once electrical had failed, passed 16 checks and failed electrical on 12
pins of one net::

   FAIL  electrical   25 of 28 items passed
         fail slew/fast/ss_100C_1v60: 12 pins over; worst clock_eco_split_7/A 0.7591 ns (at most 0.75), clkbuf_leaf_98__1240_/A 0.7591 ns (at most 0.75)

That net, a clkbuf_16 in the north-west, drove seven leaves, eight twin
leaves made for spare flops and three twins of the ECO stage. Run 23 makes a
spare flop's new leaf a clkbuf_4, with 0.0021 pF of input against 0.0075 pF,
and guards the ECO stage's changes by the edge at the nets they touch.

Run 23
------

The tree stage split six nets and brought the latest clk_core sink on the
placed wires from 3.358 to 3.363 ns at ss (the aim was 3.3 ns; the rule allows
10 ps). Fifteen spare flops took a new clkbuf_4 leaf, and the farthest spare
flop stands 520 um from its group. The ECO stage started at 2.916 ns after
the join, with 188 sinks over its aim of 2.88 ns by 2.05 ns in all, and kept
one change: the clkinv_16 net that feeds both halves of the tree's upper
levels gave one of its two loads to a twin beside its driver, which took the
latest sink to 2.872 ns and left no sink over the aim.

.. list-table:: Routed clk_core at ss_100C_1v60, ``make check-clock``
   :header-rows: 1

   * - Run
     - Insertion, fast
     - Insertion, slow
     - Skew
   * - 21
     - 3.476
     - 3.518 (over 3.5)
     - 0.480
   * - 22
     - 3.432
     - 3.473
     - 0.415
   * - 23
     - 3.405
     - 3.449
     - 0.415

On run 23 the twenty gated SRAM clock pins came at 2.72 to 3.16 ns at ss on
the placed wires after the tree stage, and at 3.049 to 3.337 ns routed in
slow mode (3.054 to 3.292 ns in fast mode at their later pins), all before the
latest flop. The bank read, from the SRAM clock pin on the falling edge to the
read register, has a worst slack of +2.159 ns in fast mode and +4.789 ns in
slow mode at ss (bank 7, on the flow's extracted wires, in a session of its
own).

.. list-table:: Own checks on run 23
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - PASS, 48.7% utilization (run 21: 48.8%), pins, macros, layers and chains as specified
   * - ``make check-spares-layout``
     - PASS, 119 groups (99 spare flops on clk_core, 17 on clk_ring, 3 on clk_host), worst 180.2 um routed, no spare in a keep-out
   * - ``make check-clock``
     - fast PASS (3.405 ns, skew 0.415 ns), slow PASS (3.449 ns, skew 0.415 ns)
   * - ``make check-clock-bad``
     - the check failed on the spoiled tree, as it must
   * - ``make timing``
     - setup +0.189 ns fast, +0.488 ns slow, +3.749 ns shift at ss; hold +0.074 ns at ff
   * - ``make scan-sim``, ``reset-sim``, ``switch-sim``
     - PASS; chains of 942 to 944 flops; switch in 3.96 and 3.92 clk_kslow cycles, shortest phase 5.556 ns, 96 words as the model
   * - ``make reset-report``
     - recovery +6.266 ns at ss in fast mode, removal +0.809 ns at ff
   * - ``make gate-picture``
     - the twenty gates at their pins (below)

Setup slack in fast mode fell from +1.067 to +0.189 ns by ``make timing``,
since the tree stage now gives the slack over 0.3 ns back for area and power.

.. image:: run23_gates.png
   :width: 300
   :alt: Routed run 23 with the twenty SRAM clock gates marked in red

Sign-off
--------

The whole sign-off command ran on run 23 in the working folder with
``--record``, which renewed runs/signoff.csv, and passed with nothing
pending::

   PASS  electrical   28 of 28 items passed
   PASS  slack        78 of 78 items passed
   PASS  power        7 of 7 items passed
   PASS  goals        4 of 4 items passed
   figures: synth_cells=29557 cell_area_um2=4.705e+05 power_mw=143.37 setup_slack_ns=0.44275 hold_slack_ns=0.069698
   SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.3
-----------

In a fresh clone of commit 977e9a1, with an empty build folder and an empty
HOME, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the layout from
synthesis with the same DEF SHA-256 (b932f1ac0087...), and the whole sign-off
command with ``--release`` passed, then every own check::

   PASS  lvs          11 of 11 items passed, 1276 s
   PASS  electrical   28 of 28 items passed, 1387 s
   PASS  slack        78 of 78 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  power        7 of 7 items passed, 1969 s
   PASS  gatesim      24 of 24 items passed, 3402 s
   PASS  mutants      2 of 2 items passed, 3473 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   layout-checks: exit 0
   signoff: exit 0

``make handoff`` in the same clone first failed its table check, on the
listed model difference of m_axis_tready's setup requirement, which no figure
of run 23 needs (every one lies within the 5 ps tolerance), as the check
must fail on a stale entry. Commit 1fb5024 drops the entry; in the clone,
updated to that commit, ``make handoff`` built and checked every view in
9 min 12 s. Its largest differences of the models from flat timing are
-16.0 ps (smp_* hold, fast mode at ss), -15.7 ps (smp_* setup, slow mode at
ss), +10.1 ps (ring_out_* late) and +5.6 ps (m_axis_* late), within the
bounds of 18, 18, 14 and 9 ps that doc/integration.rst gives.

The working folder's flow, rebuilt at commit 1fb5024, whose ECO stage
differs from 977e9a1's in a comment alone, gave the same DEF SHA-256.

The join's offset on run 23
---------------------------

The ECO stage's aim, 2.88 ns from the switch's join output, was set from the
0.58 ns that the slow leg took from its k-clock port to the join on run 21.
``make check-clock`` now reports that offset for the layout it checks. On run
23 (DEF b932f1ac0087...), in the working folder at the commit that adds the
report::

   join: fast mode, the k-clock port to u_clk.u_switch.u_join.u_cell/Y 0.552 ns; latest sink 2.853 ns after it, against the ECO stage's aim of 2.88 ns
   join: slow mode, the k-clock port to u_clk.u_switch.u_join.u_cell/Y 0.583 ns; latest sink 2.867 ns after it, against the ECO stage's aim of 2.88 ns

So run 23's slow-mode offset is within 3 ps of run 21's, and the aim still
stands for 3.46 ns at the ports. Every other line of the check was unchanged
(insertion 3.405 ns fast and 3.449 ns slow, skew 0.415 ns). A copy of the
check that looks for the join under a wrong name failed with
``check: FAIL slow_join``, as a check with nothing to report must.

Release 1.3 as the README gave it
---------------------------------

Release 1.3 lowers the block's power and keeps its function, ports,
registers, outline and pin order. Each SRAM wrapper gives each macro clock pin
a clock gate of its own, enabled by the register that drives the port's chip
select, so an idle port takes no clock energy (doc/spec.rst, section SRAM clock
gating). The floorplan places the twenty gates at their pins, and the tree
stage builds the tree on the SRAM pins and puts each gate in its pin's place
(doc/floorplan.rst, section Clock trees). The ECO stage then brings the
latest clk_core sinks in on the extracted wires, with clock changes that it
routes and keeps or takes back one at a time, and a spare flop hangs on a
leaf within 240 um of its group or on a clkbuf_4 leaf of its own.

The layout is run 23, built by the flow of commit 84af6db, with DEF SHA-256
b932f1ac00878005a33cbd8ee6a081b422025d9ebf8685c829af28b09e4a9309. The whole
sign-off command on it, with ``--record``, gave SIGNOFF PASS with nothing
pending (29 checks passed; frozen, rebuilt, levels and faults not
applicable), and every own check passed. The figures below come from that
run and from ``make power-split`` on its folder. runs/sram_clock_gates.rst
(run 21) and runs/routed_clock_changes.rst (runs 22 and 23) record the runs.

Release 1.3 is commit 977e9a1. In a fresh clone of it, with an empty build
folder and HOME, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt run 23 with
the same DEF hash and gave SIGNOFF PASS (30 checks passed, nothing pending)
and every own check passing. ``make handoff`` in that clone, updated to
commit 1fb5024, which drops a listed model difference that run 23 no longer
needs, built and checked every hand-off view (doc/integration.rst gives
release 1.3's figures).

.. list-table:: power_mw on the sign-off workload in fast mode at tt_025C_1v80, from ``make power-split``
   :header-rows: 1

   * - Part, mW
     - Run 20 (release 1.2)
     - Run 23 (release 1.3)
   * - Fixed SRAM part (8 mW per macro)
     - 80.000
     - 80.000
   * - SRAM clock pins
     - 48.187
     - 16.621
   * - Rest of the SRAMs
     - 0.304
     - 0.319
   * - Clock network
     - 13.928
     - 14.719
   * - Logic, sequential and combinational
     - 32.295
     - 31.714
   * - power_mw, goal at most 150
     - 174.715
     - 143.373

Each bank port is enabled in 38.60% (write) and 37.31% (read) of the window's
cycles, the twiddle SRAM's read port in 72.05%, the reference SRAM's read port
in 10.94% and both table ports under 0.5% (doc/power.rst). With every SRAM
clock stopped the same layout would take 126.751 mW. The SRAM figures rest
on the kit's typical-only views and are estimates.
