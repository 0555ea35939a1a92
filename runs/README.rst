Layout runs
===========

Each row is one run of the layout flow on the full netlist, with 8 threads.
Runs 1 to 14 are on the frozen RTL (29,429 cells by the synthesis log's count,
7,436 registers), runs 15 to 18 on the RTL with the clock gates split (29,598
cells by the synthesis log's count and 29,588 by the sign-off command's
synth_cells, 7,436 registers). Routed, run 15 has 42,032 standard cells
without taps and fill, of which 3,643 are clock buffers and inverters and 120
antenna diodes, and run 16 has 41,288 by the sign-off command's count. Setup
and hold are the worst slacks in nanoseconds. Rows from placement and the tree stage are the flow's own
estimates with the flow constraints (fast mode, scan enable free). Rows of
routed layouts give each sign-off mode on wires extracted with the kit's
rules (max at ss, min at ff) by ``make timing``. Overflow is what global
routing left above the capacity that its layer adjustments allow, in tracks,
and DRC is the router's count. Runs 11, 15, 16, 17, 18, 19, 20, 21, 23, 25 and 37 went through the whole
sign-off command; the slack of runs 8 and 10 through its timing checks alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell and macro area
   * - 1, stock regions
     - place
     - -0.11
     - -0.21
     -
     -
     -
     - 3,233,755 um2 (49%)
   * - 2, region guides and channel blockages (`floorplan_guides.rst`_)
     - place
     - +0.45
     - 0
     -
     -
     -
     - 3,237,655 um2 (49%)
   * - 3, first routed layout (`first_route.rst`_)
     - final
     - +0.604 fast ss
     - 0
     - -1.439 shift ss, -0.593 shift ff, +0.030 fast ff
     - 2,985 on 2,053 edges
     - 0
     - 3,247,887 um2 (49%)
   * - 4, clock slew aim 0.3 ns (`clock_trials.rst`_)
     - eco
     - +0.591 fast ss
     - 0
     - +0.098 shift ff
     - not recorded
     - 0
     - 3,250,156 um2 (49%)
   * - 5, ECO against the shift mode (`shift_hold_eco.rst`_)
     - eco, GDS
     - +0.604 fast ss
     - 0
     - +0.086 shift ff
     - 2,985 on 2,053 edges
     - 0
     - 3,250,570 um2 (49%)
   * - 6, clk_core root buffer, tree skew limit 0.3 ns (`clock_trials.rst`_)
     - eco, GDS
     - +0.656 fast ss
     - 0
     - +0.101 fast ff
     - not recorded
     - 0
     - not recorded
   * - 7, clk_core root buffer, tree skew limit 0.2 ns (`clock_trials.rst`_)
     - eco, GDS
     - +0.641 fast ss
     - 0
     - +0.100 fast ff
     - not recorded
     - 0
     - 3,263,307 um2 (49%)
   * - 8, sharper clock tree, k-clock and port buffers (`clock_slew_ports.rst`_)
     - eco, GDS
     - +0.794 fast ss
     - 0
     - +0.018 shift ff
     - 3,858 on 2,716 edges
     - 0
     - 3,292,097 um2 (50%)
   * - 9, clk_core root in NAND form (`clock_root_nand.rst`_)
     - eco, GDS
     - +0.956 fast ss
     - 0
     - +0.104 shift ff
     - 3,632 on 2,385 edges
     - 0
     - 3,286,096 um2 (50%)
   * - 10, ECO slew with the test ports free, early SRAM clock pins held back (`eco_slew_sram_clock.rst`_)
     - eco, GDS
     - +1.034 fast ss
     - 0
     - +0.103 shift ff
     - 4,008 on 2,718 edges
     - 0
     - 3,285,013 um2 (50%)
   * - 11, and2_0 padded against npc.2, whole sign-off (`signoff_run11.rst`_)
     - eco, GDS, whole sign-off PASS
     - +1.058 worst mode and corner
     - 0
     - +0.106 worst mode and corner
     - 4,295 on 2,880 edges
     - 0
     - 3,290,942 um2 (50%)
   * - 12, switch gates held at their RTL sizes, leaf clusters of 40 (`clock_trunk_trials.rst`_)
     - eco
     - +0.393 fast ss
     - 0
     - +0.101 fast ff
     - 4,077 on 2,781 edges
     - 0
     - 3,273,960 um2 (50%)
   * - 13, clk_core trunk along the floorplan, trees below its taps (`clock_floorplan_trunk.rst`_)
     - cts, placed estimate
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 14, slew aim 0.6 ns, switch gates held, leaf clusters of 40, early SRAM pins held back (`clock_floorplan_trunk.rst`_)
     - eco
     - +0.380 fast ss
     - 0
     - +0.079 shift ff
     - 4,315 on 2,990 edges
     - 0
     - 3,276,370 um2 (50%)
   * - 15, clock gates split, clkbuf_16 and clkinv_16 tree, early leaves held back (`clock_gates_split.rst`_)
     - eco, GDS, whole sign-off FAIL (clocks, electrical, record)
     - +0.814 fast ss
     - 0
     - +0.035 shift ff
     - not recorded
     - 0
     - 3,284,919 um2 (50%)
   * - 16, a leaf buffer behind every clock gate that drives registers over a slow edge, ECO slew repair with margin (`clock_gate_leaves.rst`_)
     - eco, GDS, whole sign-off PASS
     - +0.656 fast ss
     - 0
     - +0.085 shift ff
     - not recorded
     - 0
     - 3,271,847 um2 (49%)
   * - 17, spare cell groups and the core reset tree (`spare_cells.rst`_)
     - eco, GDS, whole sign-off FAIL (clock-pin slew at tt)
     - +0.720 fast ss
     - 0
     - +0.102 shift ff
     - 4,408 tracks on 2,985 edges
     - 0
     - 3,289,392 um2 (50%)
   * - 18, spare flops beside their leaves' drivers, slow leaves split (`spare_cells.rst`_)
     - eco, GDS, whole sign-off PASS
     - +1.218 fast ss
     - 0
     - +0.066 shift ff
     - 3,757 tracks on 2,538 edges
     - 0
     - 3,287,569 um2 (50%)
   * - 19, run 18 with LOSS in metal from spare cells (`loss_patch.rst`_)
     - patch, GDS, whole sign-off PASS
     - +1.015 fast ss
     - 0
     - +0.070 shift ff
     - none on the 77 changed nets
     - 0
     - 3,287,569 um2 (50%), as run 18
   * - 20, runs 18 and 19 rebuilt with release 1.1's design in the project and release 1.2's change in eco/loss (`loss_eco.rst`_)
     - eco and patch, GDS, whole sign-off PASS on both configurations
     - +1.218 (release 1.1) and +1.015 (release 1.2) fast ss
     - 0
     - +0.066 and +0.070 shift ff
     - as runs 18 and 19
     - 0
     - 3,287,569 um2 (50%), as run 18
   * - 21, SRAM clock gates, release 1.3's RTL (`sram_clock_gates.rst`_)
     - eco, GDS, whole sign-off FAIL on electrical (two tied spare resets), clk_core insertion 3.518 ns slow
     - +1.067 fast ss
     - 0
     - +0.077 fast ff
     - 4,786 tracks on 3,539 edges
     - 0
     - 3,290,610 um2 (50%)
   * - 22, clock changes on the routed design, tree nets split, slack over 0.3 ns given back (`routed_clock_changes.rst`_)
     - eco, GDS, sign-off stopped after the power check, FAIL on electrical (one clock net at 0.759 ns), clk_core insertion 3.473 ns slow
     - +0.199 fast ss
     - 0
     - +0.072 fast ff
     - 4,427 tracks on 3,173 edges
     - 0
     - 3,287,004 um2 (50%)
   * - 23, run 22 with clkbuf_4 leaves for spare flops and the clock changes held to a 0.65 ns edge (`routed_clock_changes.rst`_)
     - eco, GDS, whole sign-off PASS with nothing pending
     - +0.189 fast ss
     - 0
     - +0.074 fast ff
     - 4,248 tracks on 3,051 edges
     - 0
     - 3,284,701 um2 (50%)
   * - 24, release 1.3's flow at 95 MHz with the ECO's clock aim from the layout (`speed_grade.rst`_)
     - eco, GDS, sign-off stopped after it failed antenna and electrical
     - +0.268 fast ss
     - 0
     - +0.080 fast ff
     - 2,967 tracks on 2,172 edges
     - 0
     - 3,277,443 um2 (50%)
   * - 25, run 24 with a reset tree level of pairs, spare flops kept by their groups, diodes on spare ties and the host scan clock joined to the core's (`speed_grade.rst`_)
     - eco, GDS, whole sign-off (SIGNOFF PASS)
     - +0.087 fast ss
     - 0
     - +0.080 fast ff
     - 3,011 tracks on 2,207 edges
     - 0
     - 3,279,132 um2 (50%)
   * - 26, release 1.4's flow on the Gray commit count (`gray_commit.rst`_)
     - eco, GDS; chain trace, insertion and ring spare checks failed
     - +0.410 fast ss
     - 0
     - +0.096 shift ff
     - 4,067 tracks on 3,123 edges
     - 0
     - 3,297,163 um2 (50%)
   * - 27, lockup latches of any drive, ECO changes that shrink an over-limit skew (`gray_commit.rst`_)
     - eco, GDS; insertion and ring spares failed
     - +0.211 fast ss
     - 0
     - +0.103 shift ff
     - 4,300 tracks on 3,360 edges
     - 0
     - 3,298,795 um2 (50%)
   * - 28, every tap stage tried, 120 gates, spare twins copying their leaf driver (`gray_commit.rst`_)
     - eco, GDS; insertion failed
     - +0.447 fast ss
     - 0
     - +0.099 fast ff
     - 4,137 tracks on 3,174 edges
     - 0
     - 3,305,172 um2 (50%)
   * - 29, gates tapped again after the tree-net splits (`gray_commit.rst`_)
     - eco, GDS; utilization 49.02% and a spare tie in a channel mouth
     - +0.317 fast ss
     - 0
     - +0.106 fast ff
     - 4,680 tracks on 3,687 edges
     - 0
     - 3,302,849 um2 (50%)
   * - 30, small leaves sized down, spare ties and gates held (`gray_commit.rst`_)
     - eco; insertion, setup and utilization failed
     - -0.095 fast ss
     - -0.196
     - +0.061 fast ff
     - not recorded
     - not recorded
     - not recorded
   * - 31, taps at the first stage under the aim, spare cells moved out of keep-outs at placement (`gray_commit.rst`_)
     - eco, GDS; insertion, setup and utilization failed
     - -0.158 fast ss
     - -0.158
     - +0.068 shift ff
     - 5,247 tracks on 4,262 edges
     - 0
     - 3,310,596 um2 (50%)
   * - 32, clusters of 200 um (`gray_commit.rst`_)
     - eco, GDS; insertion and pulse width failed
     - +0.198 fast ss
     - 0
     - +0.099 shift ff
     - 4,490 tracks on 3,477 edges
     - 0
     - 3,289,831 um2 (50%)
   * - 33, run 29's tap rule on run 31's placement (`gray_commit.rst`_)
     - eco, GDS; insertion failed
     - +0.328 fast ss
     - 0
     - +0.056 shift ff
     - not recorded
     - not recorded
     - not recorded
   * - 34, clusters of 200 um, ECO edges of at most 0.45 ns in 40 trials (`gray_commit.rst`_)
     - eco, GDS; insertion and pulse width failed
     - +0.206 fast ss
     - 0
     - +0.104 shift ff
     - 4,490 tracks on 3,477 edges
     - 0
     - 3,290,042 um2 (50%)
   * - 35, clusters of 160 um, ECO edges of at most 0.45 ns in 40 trials (`gray_commit.rst`_)
     - eco, GDS, sign-off stopped after it failed a clock pin's slew
     - +0.143 fast ss
     - 0
     - +0.094 shift ff
     - 4,884 tracks on 3,797 edges
     - 0
     - 3,297,997 um2 (50%)
   * - 36, run 35 with a lone register's leaf driver moved beside it (`gray_commit.rst`_)
     - eco, GDS; the sign-off command's clock checks failed one pin's slew
     - +0.143 fast ss
     - 0
     - +0.106 shift ff
     - 4,884 tracks on 3,797 edges
     - 0
     - 3,298,049 um2 (50%)
   * - 37, run 36 with the leaf's dummy load moved too (`gray_commit.rst`_)
     - eco, GDS, whole sign-off (SIGNOFF PASS)
     - +0.143 fast ss
     - 0
     - +0.106 shift ff
     - 4,884 tracks on 3,797 edges
     - 0
     - 3,298,037 um2 (50%)

Run 11, at commit b064b91, was the first layout on which the whole sign-off
command passed. Its slack figures are the sign-off command's, and
``make check-clock`` on it gave clk_core insertion of 4.18 ns against 3.5 ns,
which runs 15 and 16 brought within the limit. Run 12 was a trial of tree settings that
still missed the insertion limit, and the flow does not carry them. Run 13 was a trunk built by script along the
middle band with trees below its taps, and it was judged at placement (4.58 ns
and 1.84 ns of skew at best, against 3.90 ns for the tree builder alone in the
same session), so it was neither routed nor kept. Run 14, the tree builder alone with a slew
aim of 0.6 ns, gave 3.83 and 3.86 ns of insertion with 0.55 ns of skew, the
lowest so far, and the flow does not carry it either, since it still misses
3.5 ns. The slack
figures of runs 8 and 10 come from the sign-off command's timing run rather
than ``make timing``. Run 9 is the
flow of run 8 on the RTL with the clk_core root in NAND form, and its figures
come from ``make timing``.
All the edges over the adjusted capacity in runs 3 and 5 still had free tracks,
so no edge was short of real tracks. In runs 8, 10 and 11, 190, 300 and 241 edges were
short of real tracks, and the router still finished with no violations. Run 4 and the root-buffer trials in
`clock_trials.rst`_ were judged by their clock and timing figures, and their
global-route logs were not kept.

.. _floorplan_guides.rst: floorplan_guides.rst
.. _first_route.rst: first_route.rst
.. _clock_trials.rst: clock_trials.rst
.. _shift_hold_eco.rst: shift_hold_eco.rst
.. _clock_slew_ports.rst: clock_slew_ports.rst
.. _clock_root_nand.rst: clock_root_nand.rst
.. _eco_slew_sram_clock.rst: eco_slew_sram_clock.rst
.. _clock_trunk_trials.rst: clock_trunk_trials.rst
.. _clock_floorplan_trunk.rst: clock_floorplan_trunk.rst
.. _signoff_run11.rst: signoff_run11.rst

Releases
--------

Release 1.2 was first declared at commit b26dfbe. Release 1.2.1 keeps both
layouts and holds release 1.2's change as patches on release 1.1's design,
with a sign-off configuration for each release, and is the commit to rebuild
release 1.2 from.

Each release was rebuilt from a fresh clone with an empty build
folder and HOME before it was declared. Release 1.3 passed from 977e9a1 with
``--release`` and its DEF hash. Run 20 from a457c53 gave both hashes
and SIGNOFF PASS on both configurations, and every own check passed on both
layouts. Release 1.1 passed from 996fdac in the same way, and release 1.0 from
commit d7fb74f, whose RTL and flow are those of 8502834. The run records in
runs/ give the logs.

Release 1.4.1 is run 37 (`gray_commit.rst`_), the output buffer's commit
count crossing as a two-bit Gray code. Release 1.4 is run 25 (`speed_grade.rst`_), the fast laser mode at 95 MHz.
Release 1.3 is run 23 (`routed_clock_changes.rst`_, which also keeps
release 1.3's README text), release 1.2 is run 19 (`loss_patch.rst`_ and
`loss_eco.rst`_), release 1.1 is run 18 (`spare_cells.rst`_) and release 1.0
is run 16 (`clock_gate_leaves.rst`_).

.. _speed_grade.rst: speed_grade.rst
.. _gray_commit.rst: gray_commit.rst

Release 1.0
-----------

Release 1.0 is commit 8502834, on the layout of run 16
(`clock_gate_leaves.rst`_). In a fresh clone at commit d7fb74f, after its clean
``make signoff`` (SIGNOFF PASS), the sign-off command with ``--release`` gave:

::

   PASS  slack        78 of 78 items passed, 299 s
   PASS  clocks       30 of 30 items passed, 554 s
   PASS  lvs          11 of 11 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  gatesim      24 of 24 items passed, 2204 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` in the same clone, updated to commit 520a673, built and
checked every hand-off view in 2 min 25 s.

RTL freeze
----------

The RTL was frozen at commit b064b91, the commit of run 11, after coverage
reached 99.7% of lines and 99.6% of branches. Its last change is commit
2d79a8e (the clk_core root in NAND form). The frozen outline is a die of
2,040 x 3,270 um (6,670,800 um2) with a core of 2,028.6 x 3,258.56 um. A later
RTL change needs a reason from a report, a review or a failing test.

CI
--

`ci_time.rst`_ records CI's run time on a clean clone.

.. _ci_time.rst: ci_time.rst

Run 19 is the layout of release 1.2: run 18 changed in metal alone by the
patch stage of release 1.2's commits, which added the register LOSS from 38
spare cells and rerouted 77 nets with every other wire held (DEF SHA-256
c36fdb07bc4a...). The whole
sign-off command passed on it in the working folder with ``--record``, which
renewed runs/signoff.csv, and again from a fresh clone of b26dfbe, the
release 1.2 commit, with ``--release`` too (`loss_patch.rst`_). The first patch failed the slew
limits and missed setup by 1.1 ns, because weak cells drove the new wires.

.. _loss_patch.rst: loss_patch.rst

Run 21 is the first layout of release 1.3's RTL, which gates each SRAM clock
pin with its port's enable (commit 093e818, DEF SHA-256 e936b617c458...).
The whole sign-off command passed on it but for the slew on two spare flops'
tied reset pins, with power_mw at 143.474 mW against the goal of 150 mW and
the record renewed, and clk_core insertion in slow mode missed its limit by
18 ps (`sram_clock_gates.rst`_). Both stand open, so release 1.3 is not
declared.

.. _sram_clock_gates.rst: sram_clock_gates.rst

Runs 22 and 23 close run 21's two open items (`routed_clock_changes.rst`_).
The ECO stage brings the latest clk_core sinks in on the extracted wires by
changes it tries, routes and keeps or takes back, and a spare flop no longer
hangs on a leaf over 240 um from its group. Run 22 failed electrical on one
clock net that its spare flops' new leaves and the ECO's changes had loaded;
run 23, with smaller leaves for the spare flops and the ECO's changes held to
the edge, is release 1.3's layout (DEF SHA-256 b932f1ac0087...). Release
1.3 is commit 977e9a1: a fresh clone of it rebuilt the same DEF and passed the
whole sign-off command with ``--release`` and every own check, and its
hand-off views were built and checked at commit 1fb5024.

.. _routed_clock_changes.rst: routed_clock_changes.rst

Run 20 rebuilt runs 18 and 19 at commit a457c53, where release 1.2's change
was kept as patches on release 1.1's RTL, benches and flow. Both DEFs hashed
as before, and each layout was signed off by its own configuration of that
commit (`loss_eco.rst`_). ``make signoff`` at a457c53 rebuilds both layouts,
as the Abha-SDM README describes in its section Releases.

.. _loss_eco.rst: loss_eco.rst

Run 18 is the layout of release 1.1 (commit
996fdac, DEF SHA-256 82eb34433c61...). It adds 113 spare groups and the core
reset tree to the layout. The whole sign-off command passed on it in the
working folder with ``--record``, which renewed runs/signoff.csv, and again
from a fresh clone of 996fdac, with ``--release`` too (`spare_cells.rst`_). Run 17, the first layout with
spares, failed clock-pin slew at tt, the slew on one chain net and the record.

Run 16 is the layout of release 1.0. It meets clk_core
insertion (3.412 and 3.390 ns, skew 0.455 ns), and the whole sign-off command
passed on it from a fresh clone (`clock_gate_leaves.rst`_). Run 15, which it
replaces, failed clock-pin slew at tt and three electrical slews.

The slow mode's worst setup at ss, +2.578 ns on run 16, is the path from
m_axis_tready to u_host.read_pointer[3]. `host_input_path.rst`_ reads it on
run 11 (+3.811 ns) and run 16 and names what grew: the data path by 0.95 ns
(the port buffer, a delay cell since run 16's ECO, and the gates that
synthesis of the split clock gate RTL gives) and the setup time by 0.35 ns,
while clk_host's earlier tree moved the budget and the capture edge together.

.. _clock_gates_split.rst: clock_gates_split.rst
.. _clock_gate_leaves.rst: clock_gate_leaves.rst
.. _host_input_path.rst: host_input_path.rst
.. _spare_cells.rst: spare_cells.rst
