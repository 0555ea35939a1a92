Runs 17 and 18: spare cells and the core reset tree
===================================================

Run 18, at the end of this record, is the one that passes the whole sign-off
command; run 17 is kept above it for what it showed.

Run 17
------

Run 17 adds spare cell groups to the base layers and gives the core reset a
buffer tree of its own. The flow is that of commit a882ffa, and its layout has
DEF SHA-256 c32ed104b65c.... It is not a release: the whole sign-off run on it
fails the clock-pin slew at tt, on the branches to the spare flops, and the
electrical slew and load limits on one chain net of a spare flop, as below.

What changed
~~~~~~~~~~~~

- Spare groups (commits 7f2896a, 766c7a3, a882ffa, doc/floorplan.rst section
  Spare cells): 117 groups of 15 cells, placed on a diagonal lattice of 180 um
  over the logic and the free core south of the bank rows, and topped up after
  each repair. The logic placed before the spares stays locked while they
  legalize.
- Spare flops: off their trees while the tree builder runs, then on the leaf
  of their nearest flop, moved to an earlier leaf where one came after its
  tree's latest other sink (commits 998ed07, 7aa4533).
- Core reset tree (commit 7868b12 and the reset procedures): the 73 buffers
  that repair had chained below the reset gate are taken out and a four-level
  tree by region is built ahead of the clock stage's repair.
- Checks: ``make check-spares``, ``check-spares-layout`` and
  ``check-spares-bad``, the spare rule of ``make check-clock``,
  ``make reset-report`` and the hand-off's spare list with its check.

Results
~~~~~~~

.. list-table:: Run 16 (release 1.0) against run 17
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Standard cells routed, taps, fill and decap aside
     - 41,288
     - 42,987 (3,047 clock buffers and inverters, 95 diodes)
   * - Spare cells
     - none
     - 1,755 in 117 groups, 117 flops (99 clk_core, 17 clk_ring, 1 clk_host)
   * - Worst distance from a logic cell to a group
     -
     - 185.4 um (limit 200 um)
   * - Utilization, ``make check-layout``
     - 48.5%
     - 48.8%
   * - clk_core insertion, fast / slow, ``make check-clock``
     - 3.412 / 3.390 ns
     - 3.285 / 3.314 ns
   * - Latest spare flop against latest other sink, clk_core
     -
     - 3.250 against 3.285 ns
   * - Setup, fast mode at ss, ``make timing``
     - +0.656 ns
     - +0.720 ns
   * - Hold, shift mode at ff, ``make timing``
     - +0.085 ns
     - +0.102 ns
   * - Core reset recovery, fast mode at ss, ``make reset-report``
     - +2.941 ns
     - +7.576 ns
   * - Core reset removal at ff
     - +0.268 ns
     - +0.482 ns
   * - Scan shift and reset simulations on the routed netlist
     - pass
     - pass (eight chains of 941 to 943 flops, two lockup latches)

Causes of the sign-off failures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run on this layout (the excerpt below, ``signoff run
signoff/abha_sdm.toml -j 6`` in the working folder, 1,991 s) gives SIGNOFF
FAIL with 27 checks passed and three failed:

- clocks: the clock pins' slew at tt exceeds 150 ps on 194 of 7,555 pins, the
  worst at spare_0_flop (312.8 ps). A spare flop hung straight on a leaf of
  the tree adds a branch to that leaf, and where the nearest flop lies far from
  the group, as for group 0 in the south-west corner, the branch is long and
  slows the edge at every pin of the leaf. Release 1.0 had 14 ps of margin on
  this limit.
- electrical: 13 pins over the 0.75 ns slew limit at ss (worst 2.381 ns at
  spare_116_flop/SCD) and two outputs over their load limit. Group 116 was
  added by the ECO stage for an antenna load buffer north of the bank rows,
  after that stage's repair, and its flop went into the chain ahead of a flop
  of u_host, the nearest in a chain short enough, so that a long new chain net
  was left unrepaired. The top-up of the ECO stage must come ahead of its
  repair, or take a nearer place in the chains.
- record: cell area (+3.8%) and wire length (+3.9%) moved more than 2% from
  runs/signoff.csv, which holds release 1.0's figures and was not renewed on a
  layout that fails.

Tried and not carried
~~~~~~~~~~~~~~~~~~~~~

Each of these was run through the whole flow and the project's checks:

- Spare flops as sinks of the tree builder: clk_core insertion 4.19 ns.
- A clock buffer of its own for each spare flop (clkbuf_2, clkbuf_4 or
  clkbuf_16), beside the leaf's nearest flop or beside the leaf's driver one
  stage up, with or without rounds that moved late spares: spares came 0.2 to
  1 ns after their tree's latest other sink, and insertion was 3.54 to 4.5 ns.
  Moving a spare onto an upper net of clk_core slowed every sink below it.
- Groups also north of the bank rows: the tree builder made a clk_core tree
  0.4 ns later in two trials.
- The core reset tree built after the clock stage's repair: utilization 49.0%
  and clk_core insertion 3.54 ns with the spares.
- At most one spare flop on each leaf: the sign-off clock check on that layout
  still found 164 pins over 150 ps at tt, the worst 374.5 ps at a spare flop
  whose nearest leaf lies far, and spares came up to 27 ps after their tree's
  latest other sink.

On run 17 the pins over the limit sit on twelve nets: ten clk_core leaves that
carry two to seven spare flops each (the rounds that move late spares to the
earliest leaf near them gather them on a few early leaves), and two level
nets of the clk_ring tree that took seven and eight spares moved up one stage.
Read with the sign-off command's tt parasitics, the worst leaf reaches 257 ps
and the worst ring net 312 ps.

The next step is a spare flop's own branch matched to its leaf's delay, such
as a buffer whose input shares the leaf driver's input with a delay chosen by
the routed arrival, or groups placed so that each flop has a flop of its tree
within a few tens of microns.

Sign-off excerpt
~~~~~~~~~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 385 s
    FAIL  electrical   16 of 28 items passed, 897 s
            fail slew/fast/ss_100C_1v60: 13 pins over; worst spare_116_flop/SCD 2.381 ns (at most 0.75), u_host._2940_/A1 2.378 ns (at most 0.75)
            fail capacitance/fast/ss_100C_1v60: 2 pins over; worst u_host.g_entry[1].stored_high[14]$_DFF_P_/Q 163.3 fF (at most 102.5), spare_116_flop/Q 161.2 fF (at most 115.4)
    PASS  slack        78 of 78 items passed, 898 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  lvs          11 of 11 items passed, 1356 s
    PASS  power        7 of 7 items passed, 1512 s
    FAIL  clocks       27 of 30 items passed, 1614 s
            fail slew/fast/tt_025C_1v80: 312.84 ps (at most 150), spare_0_flop/CLK; 194 of 7555 pins over
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 1930 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 4.7519e+05, recorded as 4.5765e+05 (within 9.15e+03)
            fail wire_length_um: 2.7494e+06, recorded as 2.6451e+06 (within 5.29e+04)
    SIGNOFF FAIL abha_sdm (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

``make handoff`` on this layout, after that run, built and checked every view
(exit 0), the spare list among them: 1,755 cells in 117 groups, as in the DEF,
worst distance 185.4 um. ``make handoff-spares-bad`` failed on a copy of the
list without one gate, as it must.

The run's figures: setup +0.957 ns in fast mode and +2.849 ns in slow mode at
ss, +3.763 ns in shift; hold +0.090 ns at ff; power 174.9 mW; IR drop 0.065%;
42,987 placed cells.

Run 18
------

Run 18 is the flow of commit 73f93e8, and its layout has DEF SHA-256
82eb34433c61.... A second build of that commit from the placed stage on, in a
separate folder, gave the same DEF.

What changed
~~~~~~~~~~~~

- Spare flops (flow/spares.tcl, flow/cts.tcl): when the groups are made, each
  flop stands beside the nearest flop of the free part of a tree (reached
  through buffers and inverters alone) and the chains are stitched through it
  there. After the trees are built it hangs on the leaf with the earliest
  driver within 60 um (the reach doubles until one is found) that carries
  fewer than four spares and whose edge at ss on the placed wires stays within
  0.15 ns with 5 ps for each spare, and whose driver's edge comes 10 ps before
  the tree's latest sink, or half the tree's spread where that is less. It
  stands beside that driver.
- Slow leaves (flow/cts.tcl): a leaf of registers whose edge at ss on the
  placed wires exceeds 0.18 ns gets a twin of its driver for its far half. Ten
  leaves were split on run 18, four of the tree builder's and six of the
  clock gates' leaf buffers.
- ECO stage (flow/eco.tcl): groups for logic beyond reach are added before
  that stage's slew and hold repair, in rounds, so that a new flop's chain
  nets are repaired.

Three trials led there, each through the whole flow: the flop beside the
nearest flop of its tree alone (1,139 um from its group at worst, and the
tree builder's own leaves then reached 181 ps at tt); with the split added,
the flop beside a sink of a leaf with room (no pin over at tt, but the host and
ring spares came 1 ps after their trees' latest sinks); and the flop beside
the leaf's driver, which is run 18.

Results
~~~~~~~

.. list-table:: Run 17 against run 18
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Standard cells routed, taps, fill and decap aside
     - 42,987 (3,047 clock buffers and inverters, 95 diodes)
     - 43,001 (2,818 clock buffers and inverters, 102 diodes)
   * - Spare cells
     - 1,755 in 117 groups
     - 1,695 in 113 groups, 5.7% of the 29,588 synthesized cells
   * - Spare flops
     - 117 (99 clk_core, 17 clk_ring, 1 clk_host)
     - 113 (93 clk_core, 15 clk_ring, 5 clk_host)
   * - Worst distance from a logic cell to a group, ``make check-spares-layout``
     - 185.4 um
     - 187.1 um (limit 200 um)
   * - Utilization, ``make check-layout``
     - 48.8%
     - 48.8%
   * - clk_core insertion, fast / slow, ``make check-clock``
     - 3.285 / 3.314 ns
     - 3.396 / 3.375 ns, skew 0.448 ns
   * - Latest spare flop against latest other sink, fast mode
     - clk_core 3.250 against 3.285 ns
     - clk_core 3.259 against 3.396 ns, clk_host 1.610 against 1.611 ns,
       clk_ring 3.112 against 3.113 ns
   * - Clock-pin slew at tt, sign-off command
     - 312.8 ps, 194 pins over 150 ps
     - 124.4 ps, none over
   * - Slew at ss, sign-off command
     - 2.381 ns, 13 pins over 0.75 ns
     - 0.620 ns (an SRAM address pin), none over
   * - Setup at ss, sign-off command: fast, slow, shift
     - +0.957, +2.849, +3.763 ns
     - +1.485, +2.179, +3.765 ns
   * - Hold, sign-off command
     - +0.090 ns
     - +0.091 ns
   * - Core reset recovery, fast mode, ss / tt / ff, ``make reset-report``
     - +7.576 / +9.065 / +9.680 ns
     - +7.634 / +9.076 / +9.674 ns
   * - Core reset removal, fast mode, ss / tt / ff
     - +1.499 / +0.775 / +0.482 ns
     - +1.251 / +0.703 / +0.462 ns
   * - Latest core reset arrival at ss, fast mode
     - 6.316 ns
     - 6.454 ns
   * - Global route overflow
     - 4,408 tracks on 2,985 edges
     - 3,757 tracks on 2,538 edges
   * - Power on the workload, IR drop
     - 174.9 mW, 0.065%
     - 174.7 mW, 0.065%

``make check-spares``, ``check-spares-layout``, ``check-layout``,
``check-floorplan`` and ``check-clock`` pass on run 18, and ``scan-sim``
(eight chains of 941 to 943 flops, two lockup latches), ``reset-sim`` and
``switch-sim`` (3.96 and 3.92 clk_kslow cycles, 96 of 96 words) pass on its
routed netlist. The core reset tree keeps the levels 1, 4, 16 and 71.

The slow mode's worst setup moved from +2.849 to +2.179 ns, on the path from
m_axis_tready to u_host.m_axis_tlast, which ``runs/host_input_path.rst``
describes; it was not traced further. The clk_host and clk_ring spares come
within 1 ps of their trees' latest sinks, which the project's rule allows (no
later than the latest), with no margin.

Sign-off excerpt
~~~~~~~~~~~~~~~~

``signoff run signoff/abha_sdm.toml -j 6 --record`` in the working folder,
which renewed runs/signoff.csv from this layout (1,917 s):

::

    PASS  electrical   28 of 28 items passed, 518 s
    PASS  slack        78 of 78 items passed, 518 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  lvs          11 of 11 items passed, 943 s
    PASS  clocks       30 of 30 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  gatesim      24 of 24 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 1917 s
    SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    clocks slew/fast/tt_025C_1v80: 124.41 ps (at most 150), u_ingest.g_stage3[2].word[14]$_DFF_P_/CLK; 0 of 7551 pins over
    electrical slew/fast/ss_100C_1v60: 0 pins over; worst u_store.g_bank[3].u_bank.u_macro/addr0[3] 0.6203 ns (at most 0.75)
    slack setup/fast/ss_100C_1v60: 1.4849 ns, u_ingest.negative2$_DFF_P_/Q to u_ingest.g_stage3[1].word[12]$_DFF_P_/D
    slack setup/slow/ss_100C_1v60: 2.1794 ns, m_axis_tready to u_host.m_axis_tlast$_DFFE_PP0P_/D
    slack hold/fast/ff_n40C_1v95: 0.091212 ns, u_fft.g_butterfly[0].u_bfly.pass5[0]$_DFF_P_/Q to u_fft.g_butterfly[0].u_bfly.pass6[0]$_DFF_P_/D

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 996fdac, whose flow builds run 18. Two commits after
the record above changed only the hand-off: the spare list's header now
measures the worst distance at each group's gates and tie, as the spare check
does (it read 233.5 um with the flops counted in), and a listed model
difference that run 18 does not need was dropped, because the hand-off's
tables check failed on it. A fresh clone of 996fdac with an empty build
folder and HOME ran ``make signoff``: it rebuilt the DEF with SHA-256
82eb34433c611f25..., the sign-off command gave SIGNOFF PASS with the record
check passing against runs/signoff.csv, and every own check passed.
``make reset-report`` there gave the figures above. In the same clone
``signoff run signoff/abha_sdm.toml --release`` then gave SIGNOFF PASS with
the release bars (2,406 s), and ``make handoff`` built and checked every view,
the spare list with 1,695 cells in 113 groups and a worst distance of
187.1 um among them.

::

    PASS  slack        78 of 78 items passed, 701 s
    PASS  lvs          11 of 11 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  clocks       30 of 30 items passed, 1537 s
    PASS  gatesim      24 of 24 items passed, 2246 s
    PASS  mutants      2 of 2 items passed, 2292 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS abha_sdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    check: PASS distance: worst distance from 38422 logic cells to a group 187.1 um (Manhattan), limit 200 um
    check: PASS fast_insertion: latest 3.396 ns at u_ingest.g_stage3[2].word[12]$_DFF_P_/CLK, limit 3.5 ns
    check: PASS fast_skew: 0.448 ns, from 2.948 ns to 3.396 ns, limit 0.6 ns
    signoff: exit 0

The lock check is not applicable in a clone outside the project's working
folder, where the specification's limits file is not at hand; the working
folder's run above passed it.

.. image:: run18_routed.png
   :width: 240
   :alt: Routed run 18

