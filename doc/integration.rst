Abha-SDM integration
====================

Abha-SDM is delivered to the chip as one hardened sky130hd block, ``abha_sdm``,
of 2,040 x 3,270 um. It contains ten SRAM macros and runs on five clocks. This
page tells you what the hand-off views are and what the top must provide.

What the top receives
---------------------

This page gives release 1.2, the layout of run 19, whose DEF has the SHA-256
that starts c36fdb07bc4a. It is release 1.1's layout (run 18, DEF
82eb34433c61) changed in the metal layers alone: it adds the register LOSS
from 38 spare cells and reads ID as 0xAB5D0101. The base layers, the pins,
the pin order, the outline and the clock trees are release 1.1's, as the
sign-off command's frozen check held them, and the ports of both releases are
the same. The figures on this page come from run 19 unless a figure names
another run. Against release 1.0 (run 16, DEF c9507d37a9a7) release 1.1 added
113 groups of spare cells and a buffer tree for the core reset (sections Spare
cells and Resets). The ports, the supply straps, the keep-outs and the port
budgets are those of release 1.0. The clock latencies moved by up to 4 ps
from release 1.1, so balance the top against the figures of this release.

You receive the merged GDS, an abstract LEF, the powered netlist, SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one SDC for each of the fast,
slow and shift modes, a Liberty model for each functional mode at each corner,
the pin order and the spare list. Section Hand-off views describes each file
and how it is made. Release 1.2's views are built at its commit, a457c53, as
the Abha-SDM README describes in its section Releases. In this tree
``make handoff`` builds the views of the layout that the flow makes from the
current RTL.

Pins, supplies and keep-outs
----------------------------

The ports and their order along the east and south edges are given in Abha-SDM
interface, sections Ports and Pin order. The east pins are on met3 and the
south pins on met2. Every output is driven from a register, and every input
goes to registers of one clock domain, apart from the resets and the test
ports listed below.

VDD and VSS are the met5 straps, 1.6 um wide at a pitch of 27.2 um, running
east to west across the die. Each strap is pin along its whole length, and
there are no supply pins on lower layers. Connect your grid to every strap,
on met5 only.

The block's static IR drop, computed by the sign-off run with the grid fed at
its met5 pins and every SRAM at 8 mW, is 0.065% of the supply on VSS (1.16 mV)
on run 19, against the block's limit of 3%. That is the
block's share alone. The drop of the chip's grid down to the straps adds to
it, so hold the chip's share at the straps to the chip budget less 0.065%. The
block's power on the sign-off workload is 174.7 mW in fast mode at
tt_025C_1v80 on run 19, of which 128.5 mW are the SRAMs' typical-only
estimate.

Keep-outs, as the abstract gives them:

- met1 to met4 are obstructed over the whole die, so the top routes nothing
  across the block below met5.
- met5 holds the supply straps, 1.6 um wide with 25.6 um between them. The
  top may cross the block on met5 only between the straps and with met5's
  spacing to them, and nothing of the block's timing allows for such wires.
- The pins sit on the east and south edges. Leave room outside those edges for
  the top's wires to reach every pin on its own layer. The west and north
  edges have no pins.

Clocks
------

The top must provide these clocks at the ports. The k-clocks are asynchronous
to each other and to clk_host and clk_ring, and both must run in both
functional modes, since the switch that makes clk_core from them runs on both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - clk_kfast
     - 11.111 ns (90 MHz)
     - Sample bus and core in fast mode
   * - clk_kslow
     - 16.667 ns (60 MHz)
     - Sample bus and core in slow mode
   * - clk_host
     - 13.333 ns (75 MHz)
     - AXI4-Stream output
   * - clk_ring
     - 50 ns (20 MHz)
     - Register ring
   * - clk_scan
     - 40 ns (25 MHz)
     - Every register in scan shift, only while scan_mode is 1

Latencies that the top balances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample bus is captured on clk_core, which the switch makes from the active
k-clock beside the east clock pins, so the sample bus's registers see that
k-clock after clk_core's tree. The stream ports see clk_host after its tree,
the ring ports clk_ring after its tree, and in shift mode every register sees
clk_scan through the switch's test gate and clk_core's tree. The table gives
the mean arrival of each clock at its registers, counted from the clock port,
as the sign-off run of run 19 computed it with 5% derate. The rows for
clk_kfast and clk_kslow are the switch's own flops; the k-clocks reach no
other register. Balance the top's launch and capture clocks at each port
against these figures.

.. list-table:: Mean clock arrival at the registers, ns, layout c36fdb07bc4a
   :header-rows: 1

   * - Mode
     - Clock
     - From
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - fast
     - clk_kfast
     - clk_kfast port, the switch's own flops
     - 0.434
     - 0.244
     - 0.164
   * - fast
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.386
     - 0.216
     - 0.145
   * - fast
     - clk_core
     - clk_kfast port through the switch
     - 3.061
     - 1.716
     - 1.151
   * - fast
     - clk_host
     - clk_host port
     - 1.538
     - 0.874
     - 0.591
   * - fast
     - clk_ring
     - clk_ring port
     - 2.956
     - 1.653
     - 1.108
   * - slow
     - clk_kfast
     - clk_kfast port, the switch's own flops
     - 0.434
     - 0.244
     - 0.164
   * - slow
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.386
     - 0.216
     - 0.145
   * - slow
     - clk_core
     - clk_kslow port through the switch
     - 3.029
     - 1.701
     - 1.145
   * - slow
     - clk_host
     - clk_host port
     - 1.538
     - 0.874
     - 0.591
   * - slow
     - clk_ring
     - clk_ring port
     - 2.956
     - 1.653
     - 1.108
   * - shift
     - clk_kfast
     - clk_kfast port, the switch's own flops
     - 0.434
     - 0.244
     - 0.164
   * - shift
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.386
     - 0.216
     - 0.145
   * - shift
     - clk_core
     - clk_scan port through the switch's test gate
     - 5.089
     - 2.840
     - 1.884
   * - shift
     - clk_scan
     - clk_scan port, the registers behind the scan ports
     - 3.157
     - 1.753
     - 1.166

The port budgets count from the mean arrival of the port's clock at the
registers behind that port (section Port budgets). The table below gives that
mean for each clock's port registers, the arrival of the register farthest
from it and the spread, as the sign-off run's port_skew item computed them on
run 19. Use the spread as the part of the block's clock that a top balanced to
the mean does not see.

.. list-table:: Arrival at the port registers about their mean, ns, layout c36fdb07bc4a
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Registers
     - Mean
     - Farthest
     - Spread
     - Limit
   * - fast
     - clk_core
     - ss_100C_1v60
     - 65
     - 3.061
     - 2.869
     - 0.192
     - 0.50
   * - fast
     - clk_host
     - ss_100C_1v60
     - 78
     - 1.538
     - 1.531
     - 0.007
     - 0.50
   * - fast
     - clk_ring
     - ss_100C_1v60
     - 18
     - 2.956
     - 3.024
     - 0.068
     - 1.50
   * - fast
     - clk_core
     - tt_025C_1v80
     - 65
     - 1.716
     - 1.601
     - 0.115
     - 0.50
   * - fast
     - clk_host
     - tt_025C_1v80
     - 78
     - 0.874
     - 0.880
     - 0.006
     - 0.50
   * - fast
     - clk_ring
     - tt_025C_1v80
     - 18
     - 1.653
     - 1.704
     - 0.051
     - 1.50
   * - fast
     - clk_core
     - ff_n40C_1v95
     - 65
     - 1.151
     - 1.075
     - 0.076
     - 0.50
   * - fast
     - clk_host
     - ff_n40C_1v95
     - 78
     - 0.591
     - 0.596
     - 0.005
     - 0.50
   * - fast
     - clk_ring
     - ff_n40C_1v95
     - 18
     - 1.108
     - 1.138
     - 0.030
     - 1.50
   * - slow
     - clk_core
     - ss_100C_1v60
     - 65
     - 3.029
     - 2.837
     - 0.192
     - 0.50
   * - slow
     - clk_host
     - ss_100C_1v60
     - 78
     - 1.538
     - 1.531
     - 0.007
     - 0.50
   * - slow
     - clk_ring
     - ss_100C_1v60
     - 18
     - 2.956
     - 3.024
     - 0.068
     - 1.50
   * - slow
     - clk_core
     - tt_025C_1v80
     - 65
     - 1.701
     - 1.586
     - 0.115
     - 0.50
   * - slow
     - clk_host
     - tt_025C_1v80
     - 78
     - 0.874
     - 0.880
     - 0.006
     - 0.50
   * - slow
     - clk_ring
     - tt_025C_1v80
     - 18
     - 1.653
     - 1.704
     - 0.051
     - 1.50
   * - slow
     - clk_core
     - ff_n40C_1v95
     - 65
     - 1.145
     - 1.069
     - 0.076
     - 0.50
   * - slow
     - clk_host
     - ff_n40C_1v95
     - 78
     - 0.591
     - 0.596
     - 0.005
     - 0.50
   * - slow
     - clk_ring
     - ff_n40C_1v95
     - 18
     - 1.108
     - 1.138
     - 0.030
     - 1.50
   * - shift
     - clk_core
     - ss_100C_1v60
     - 72
     - 5.089
     - 4.897
     - 0.192
     - 1.20
   * - shift
     - clk_scan
     - ss_100C_1v60
     - 96
     - 3.157
     - 3.402
     - 0.246
     - 1.20
   * - shift
     - clk_core
     - tt_025C_1v80
     - 72
     - 2.840
     - 2.725
     - 0.115
     - 1.20
   * - shift
     - clk_scan
     - tt_025C_1v80
     - 96
     - 1.753
     - 1.901
     - 0.148
     - 1.20
   * - shift
     - clk_core
     - ff_n40C_1v95
     - 72
     - 1.884
     - 1.808
     - 0.076
     - 1.20
   * - shift
     - clk_scan
     - ff_n40C_1v95
     - 96
     - 1.166
     - 1.254
     - 0.088
     - 1.20

clk_core's insertion from the k-clock port to the latest register or SRAM
clock pin, the project's clock check on the router's extraction at
ss_100C_1v60, is 3.408 ns in fast mode and 3.386 ns in slow mode on run 19,
with 0.456 ns between the earliest and the latest sink (limits 3.5 and 0.6
ns). The spare flops are sinks of the clk_core, clk_host and clk_ring trees.
Each is clocked ahead of its tree's latest other sink, so no spare sets an
insertion.

Against release 1.0 no mean arrival is later by more than 1 ps, and several
are earlier. At ss_100C_1v60 clk_scan in shift mode is 0.860 ns earlier (3.157
against 4.017 ns), clk_core in shift mode 0.435 ns and clk_ring 0.274 ns. Take
every latency from the tables above.

Resets
------

The three resets are active low and asynchronous at the ports, and each is
synchronized inside the block, so the top may assert them at any time and
release them at any time once their minimum length has passed. All three must
be asserted together at power-up. The constraints bound each reset port's
path to every synchronizer by 11.111 ns with the clock latency left out, so
drive each from a register or a reset controller of the top with a short
path, and leave hold to the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - rst_core_n
     - 24 periods of clk_kslow (400 ns)
     - The switch returns to fast. Every core register (CTRL, counters, MATRIX,
       the sequence number) and every unit's state. The ring-to-core queues.
       A ring request that meets it gets exactly one response (Abha-SDM
       interface, section Core reset during a request).
   * - rst_host_n
     - 16 periods of clk_host (213 ns)
     - The output buffer's pointers on both sides and the valid and last bits
       of the AXI4-Stream output register. The stored words and m_axis_tdata
       keep their values.
   * - rst_ring_n
     - 8 periods of clk_ring (400 ns)
     - The ring node and the ring-to-core and core-to-ring queues.

The minimum length of rst_core_n covers its synchronization into the k-clocks,
the switch's return to fast and the four-stage clk_core chain. The reset
simulation of Netlist simulations checks the three minimum lengths on the
routed netlist, and it passes on run 19. In the functional modes scan_mode and
scan_en must be held at 0. In shift mode scan_mode holds every register's reset
inactive.

Inside the block the synchronized core reset reaches its registers through a
buffer tree of four levels (1, 4, 16 and 71 buffers). On release 1.0 it ran
through a chain of buffers that timing repair had built. Nothing changes at the
rst_core_n port, and the reset reaches its last register sooner. The latest
arrival at a reset pin is 6.464 ns at ss_100C_1v60 in fast mode, against
11.120 ns on release 1.0. Release 1.2 adds the three LOSS flags as loads of
the tree's leaves (626 loads for 623). ``make reset-report`` gives these
slacks on run 19 in fast mode.

.. list-table:: Core reset slack in fast mode, ns, run 19
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Recovery
     - +7.622
     - +9.070
     - +9.671
   * - Removal
     - +1.247
     - +0.699
     - +0.458

Port budgets
------------

Each budget is the time outside the block, counted from the mean arrival of
the port's clock at the registers behind the port.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - clk_core from
     - Sample bus (smp_*)
     - Stream (m_axis_*)
     - Ring (ring_*)
     - Scan ports
   * - Fast
     - abha_sdm_fast.sdc
     - clk_kfast
     - 5.0 ns input delay
     - 6.0 ns output delay, m_axis_tready 6.0 ns input delay
     - 20.0 ns each way
     - scan_in 2.0 ns on the clock of the register it meets
   * - Slow
     - abha_sdm_slow.sdc
     - clk_kslow
     - 6.7 ns input delay
     - As in fast mode
     - As in fast mode
     - As in fast mode
   * - Shift
     - abha_sdm_shift.sdc
     - clk_scan
     - As in fast mode
     - As in fast mode
     - As in fast mode
     - 10.0 ns on clk_scan

Every minimum delay is 0.0 ns, so each input must hold to the edge of its clock
at the registers. The hand-off SDCs carry these budgets as plain delays with
``-reference_pin`` on a register that lies at the mean (section Using the
constraints).

Crossings at the boundary
-------------------------

Each data port belongs to one clock: the sample bus to the active k-clock
through clk_core, the stream ports to clk_host and the ring ports to clk_ring.
In shift mode scan_in and scan_out belong to clk_scan; in the functional modes
each scan_in is timed against the clock of the register that it meets. The
top times each port against its own clock and needs no synchronizer for the
block's data. The crossings between the domains are inside the block, with
Gray-coded pointers and two-flop synchronizers (Abha-SDM specification,
Clock-domain crossings). At the boundary:

- rst_core_n, rst_host_n and rst_ring_n are asynchronous and synchronized
  inside the block, as above.
- scan_mode and scan_en are static in the functional modes (held at 0) and
  are set by case analysis in each mode's SDC, not timed as data between
  domains.
- The clock select is a register bit (CTRL.clk_sel), written over the ring;
  the top switches no clock of the block.

Spare cells
-----------

The layout holds 113 groups of spare cells, 1,695 cells in all, so that a late
change in function can be made in the metal layers alone. Release 1.2 took 38
of them for LOSS, among them three flops, and 1,657 are left. Each group holds
15 cells, among them one sdfrtp_1 flop, and the spare check measures at most
187.1 um from a logic cell to its nearest group on run 19. The group's tie cell
ties every gate input low and the gate outputs are open. The flop's reset is
tied inactive. Of the 113 flops, 93 are clocked by clk_core, 15 by clk_ring and
5 by clk_host, each from its tree without a clock gate. Every spare flop is a
member of a scan chain, so the eight chains hold 941 to 943 flops on run 19.

The spare list, abha_sdm_spares.csv, gives every spare cell with its cell,
clock, group and place. Release 1.2's list also gave each spare's use
(``patch`` for the 38 that release 1.2 took, ``spare`` for the others), which
the list written in this tree does not. The group's mix and the placement
rules are described
in Abha-SDM floorplan, section Spare cells.

Estimates
---------

The SRAM macros have a typical timing view only. The ss and ff views that the
layout, the models and the SPEF-based timing use are copies of it, derated by
10% in the SDCs, so every path into or out of an SRAM, and the SRAMs' share of
the power, is an estimate at every corner. The SRAM clock pins are sinks of
clk_core's tree, so the latencies above include them with the same caveat.
The static IR drop assumes 8 mW in each SRAM.

Hand-off views
--------------

``make handoff`` builds the views from the layout in ``build/flow`` after the
whole sign-off run on it. Run both targets from a clean checkout::

   make signoff
   make -j4 THREADS=4 handoff

``make handoff`` first checks that the sign-off report in
``build/signoff/full/report.json`` was made on this layout, then builds every
view into ``build/handoff``, runs ``make handoff-check`` on them, lists them,
and prints the comparison tables of this section. The views and the tables
are not kept in the repository. In the fresh clone of release 1.1, plain
``make handoff`` (8 threads, one job) took 13 minutes beside a whole sign-off
run on the same machine.

Release 1.2's views were built in the same way at commit a457c53, where
``make handoff-loss`` took the patched layout in ``build/patch`` and its own
sign-off report and wrote into ``build/patch/handoff``. It then marked the
spares in use in the spare list and held the marks to the list of the spares
that the patch took.

To build the views of a frozen copy of a layout, name the copy, the folder of
its SRAM views (``kit`` below it), an output folder and the sign-off report of
that layout::

   make -j4 THREADS=4 HANDOFF_DB=build/frozen/7_eco.odb FLOW_DIR=build/frozen \
     HANDOFF_DIR=build/frozen_views HANDOFF_SIGNOFF_REPORT=build/frozen/report.json handoff

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - abha_sdm.gds
     - Final layout with the cell and SRAM layouts merged
     - Copied from the final GDS, which must be the file that the sign-off
       report records
   * - abha_sdm.lef
     - Abstract with VDD and VSS on the met5 straps and obstructions over met1
       to met4
     - Written from the final database, with the met5 obstruction taken out
       again so that the straps stay open
   * - abha_sdm.v
     - Routed netlist with the VDD and VSS connections of every cell and SRAM,
       without fill cells
     - Written from the final database
   * - abha_sdm_ss_100C_1v60.spef, abha_sdm_tt_025C_1v80.spef,
       abha_sdm_ff_n40C_1v95.spef
     - Parasitics of the routed block
     - Extracted from the final DEF with the PDK's max, nominal and min rules
       and the kit's contact and via resistances, as the sign-off run does
   * - abha_sdm_fast.sdc, abha_sdm_slow.sdc, abha_sdm_shift.sdc
     - Constraints of each mode, which read on their own
     - Written from a timer session that had read the routed design, the
       ff_n40C_1v95 SPEF and the mode's project constraints
   * - abha_sdm_fast_ss_100C_1v60.lib and the five others named
       abha_sdm_MODE_CORNER.lib
     - Timing model of the block in fast or slow mode at one corner
     - Written in a session with that corner alone, from the mode's
       constraints without the driving cell and the derates
   * - abha_sdm_pins.txt
     - Every signal pin in order along the east edge (north to south) and the
       south edge (west to east), with its layer and the position of its
       centre in um
     - Listed from the pins of the final DEF
   * - abha_sdm_spares.csv
     - Every spare cell with its cell, clock, group and the position of its
       centre in um, and the worst distance from a logic cell to a group in
       its header (section Spare cells)
     - Written from the final DEF and checked against it and the groups' mix.
       Release 1.0 has no spare list, because its layout has no spare cells

Using the constraints
~~~~~~~~~~~~~~~~~~~~~

Read a mode's SDC after the netlist and the SPEF of the corner that you time.
It sources nothing and calls no procedure. The port budgets of the project's
constraints count from the mean clock arrival at the registers behind each
port, and here they appear as plain delays with ``-reference_pin`` on the
clock pin of the register that lies nearest that mean. Every clock is
propagated. The SRAM derates name the SRAM cells in any library, so your own
views of the SRAMs take them too.

The reference pins are picked at ff_n40C_1v95. On run 11, pins picked at
ss_100C_1v60 left the shift mode's worst hold at ff_n40C_1v95 15 ps below the
sign-off run, while the pins picked at ff_n40C_1v95 matched it at every
corner.

``make handoff-check`` reads each SDC in a plain timer with the hand-off
netlist and SPEF and nothing else, and compares the worst slack with the
sign-off report's figures for that mode and corner. It fails on a difference
above 5 ps, on any warning while the SDC is read and on any ``source`` in it.
Setup includes recovery, clock gating and output checks, and hold includes
removal, as in the sign-off run. The SPEF must come from the same extraction
as the sign-off run's. On run 11 the router's own extraction with the same
rules gave +0.799 ns of fast-mode setup at ss_100C_1v60 instead of +1.058 ns,
so the hand-off SPEF is extracted from the DEF as the sign-off run does it.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model is one cell, abha_sdm, in a library named after its file. Its arcs
include the block's clock trees. The sample bus is related to the mode's
active k-clock (clk_kfast in fast mode, clk_kslow in slow mode), because
clk_core is generated inside the block. There is no model of shift mode. To
time shift mode at the top, read the netlist with the corner's SPEF and
abha_sdm_shift.sdc.

The models carry no on-chip variation derate. The model writer folds a derate
into the setup and hold arcs but not into the delay arcs, and with the block's
5% the sample bus's requirements came out 0.25 ns off flat timing at
ss_100C_1v60, so the models are written without it. Apply your own derate to
the block's cell. They are also written without the input driving cell,
which the writer would otherwise add into every arc that starts at a port.

``make handoff-check`` reads each model back in a top that holds only the
model, and times the hand-off netlist and SPEF flat at the same corner. Both
sessions take the clocks, case analysis, driving cells and 10 fF loads of the
mode's hand-off SDC, and leave out its port budgets, derates and uncertainty,
so that each timer gives the block's own requirement. Every input changes at
its clock's edge at the clock port, and every output is timed from that edge.
The setup requirement is the capture clock's period less the setup slack, so
a negative value means that the input may arrive after the edge. The hold
requirement is the time after the edge that the input must hold.

The check fails on any port group whose model differs from flat timing by more
than 5 ps, unless the difference is listed below with a bound and a cause. It
also fails on a listed difference that the layout does not need, so the list
always belongs to the layout being handed off. Add the margin in the last
column when you time against a model.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corners
     - Ports
     - Figure
     - Bound
     - Direction
     - Margin to add
   * - Fast
     - All
     - smp_*
     - Hold requirement
     - 18 ps
     - Model below flat
     - 18 ps to the hold requirement
   * - Slow
     - All
     - smp_*
     - Setup requirement
     - 18 ps
     - Model below flat
     - 18 ps to the setup requirement
   * - Fast and slow
     - ss_100C_1v60
     - m_axis_tready
     - Setup requirement
     - 8 ps
     - Model below flat
     - 8 ps to the setup requirement
   * - Fast and slow
     - All
     - ring_out_*
     - Clock to output, late
     - 14 ps
     - Model above flat
     - None
   * - Fast and slow
     - ss_100C_1v60
     - m_axis_*
     - Clock to output, late
     - 9 ps
     - Model above flat
     - None

Flat timing takes clk_core's late latency for a hold check and its early
latency for a setup check. The switch gates that join the k-clocks pass the
slower of their input edges, so the two latencies differ, by up to 17.5 ps at
ss_100C_1v60 on run 15. The model's arcs carry a single latency, so its hold
requirement in fast mode and its setup requirement in slow mode come out
smaller than flat timing by up to that spread.

The model follows the router's timer, while the read-back uses a plain timer.
For m_axis_tready the router puts the clk_host tree 2.7 ps later than the
plain timer does, which lowers the model's setup requirement. The driving cell
on the clock port adds to this. In flat timing it drives the routed port wire,
and in the model a lumped pin capacitance, which gives the model's clock pin a
slower edge (0.209 against 0.205 ns at ss_100C_1v60 on run 15).

The late clock to output of ring_out_* and m_axis_* comes out later in the
model than flat. The ring_out_* tables hold clock transitions of 0, 0.63 and
0.75 ns only, and between those points the model lies above the router's own
timing (7.9 ps for ring_out_data[3] at a 0.21 ns clock edge and 10 fF, against
2.1 ps at the table's first point). The slower clock edge at the model's pin
adds to this. The model errs on the safe side for setup at the top.

The early arcs, which hold depends on, are within 5 ps of flat timing on runs
18 and 19, so they need no margin. They come closest to that limit for m_axis_* at
ss_100C_1v60, where the slower clock edge at the model's pin makes the early
clock to output 4.7 ps later than flat timing. Release 1.0 needed a bound of
7 ps there (5.1 ps on run 16).

Comparison tables
~~~~~~~~~~~~~~~~~

``make handoff`` ends by printing the comparison tables as reStructuredText,
and ``make handoff-check`` writes them to ``build/handoff/check/tables.rst``.
Before them it prints every model difference above 5 ps with the bound it was
held to. Each table names the layout that it comes from by the first twelve
digits of the SHA-256 of its DEF, as the sign-off report records it, so a
table copied into this guide names its run by the same digits.

The slack table gives each SDC's worst setup and hold slack in ns beside the
sign-off report's. The model tables give, for each port group and corner, the
worst figure of the model and of flat timing in ns, and the largest difference
of any single port in the group, model less flat.

The tables below are those of the release layout, run 19 (layout
c36fdb07bc4a), from ``make handoff`` in a fresh clone at commit b26dfbe
after its clean ``make signoff``. Every SDC gives the sign-off slack to within
0.05 ps, the check's printed resolution.

.. list-table:: Worst slack in ns from the hand-off SDCs against the sign-off run, layout c36fdb07bc4a
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup at sign-off
     - Hold
     - Hold at sign-off
   * - Fast
     - ss_100C_1v60
     - +1.0917
     - +1.0917
     - +0.3370
     - +0.3370
   * - Fast
     - tt_025C_1v80
     - +3.1841
     - +3.1841
     - +0.1767
     - +0.1767
   * - Fast
     - ff_n40C_1v95
     - +3.8171
     - +3.8171
     - +0.0912
     - +0.0912
   * - Slow
     - ss_100C_1v60
     - +2.1794
     - +2.1794
     - +0.3370
     - +0.3370
   * - Slow
     - tt_025C_1v80
     - +4.5001
     - +4.5001
     - +0.1767
     - +0.1767
   * - Slow
     - ff_n40C_1v95
     - +4.7638
     - +4.7638
     - +0.0912
     - +0.0912
   * - Shift
     - ss_100C_1v60
     - +3.7646
     - +3.7646
     - +0.4905
     - +0.4905
   * - Shift
     - tt_025C_1v80
     - +4.5001
     - +4.5001
     - +0.1952
     - +0.1952
   * - Shift
     - ff_n40C_1v95
     - +4.7638
     - +4.7638
     - +0.0912
     - +0.0912

.. list-table:: Fast mode, model / flat timing in ns with the largest difference of one port, layout c36fdb07bc4a
   :header-rows: 1

   * - Ports
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp_*
     - Setup requirement
     - -0.997 / -0.994, -3.4 ps
     - -0.734 / -0.733, -1.2 ps
     - -0.525 / -0.525, +0.4 ps
   * - smp_*
     - Hold requirement
     - 2.013 / 2.028, -14.7 ps
     - 1.164 / 1.172, -8.2 ps
     - 0.820 / 0.825, -4.9 ps
   * - m_axis_tready
     - Setup requirement
     - 2.869 / 2.874, -5.4 ps
     - 1.324 / 1.326, -2.1 ps
     - 0.790 / 0.791, -1.0 ps
   * - m_axis_tready
     - Hold requirement
     - -0.471 / -0.474, +3.1 ps
     - -0.094 / -0.095, +1.4 ps
     - -0.030 / -0.031, +0.7 ps
   * - ring_in_*
     - Setup requirement
     - -1.008 / -1.005, -2.9 ps
     - -0.731 / -0.729, -1.6 ps
     - -0.512 / -0.512, -0.7 ps
   * - ring_in_*
     - Hold requirement
     - 1.848 / 1.847, +1.6 ps
     - 1.107 / 1.105, +1.4 ps
     - 0.764 / 0.763, +0.6 ps
   * - m_axis_*
     - Clock to output, late
     - 3.485 / 3.481, +6.3 ps
     - 1.860 / 1.859, +2.8 ps
     - 1.204 / 1.203, +1.6 ps
   * - m_axis_*
     - Clock to output, early
     - 2.515 / 2.510, +4.7 ps
     - 1.370 / 1.369, +2.2 ps
     - 0.909 / 0.908, +1.3 ps
   * - ring_out_*
     - Clock to output, late
     - 6.521 / 6.514, +7.3 ps
     - 3.534 / 3.531, +3.7 ps
     - 2.299 / 2.295, +3.2 ps
   * - ring_out_*
     - Clock to output, early
     - 5.034 / 5.035, -3.5 ps
     - 2.764 / 2.766, -2.3 ps
     - 1.825 / 1.826, -1.2 ps

.. list-table:: Slow mode, model / flat timing in ns with the largest difference of one port, layout c36fdb07bc4a
   :header-rows: 1

   * - Ports
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp_*
     - Setup requirement
     - -0.976 / -0.962, -14.3 ps
     - -0.726 / -0.719, -7.4 ps
     - -0.523 / -0.518, -4.6 ps
   * - smp_*
     - Hold requirement
     - 1.996 / 1.996, +1.6 ps
     - 1.158 / 1.158, +0.2 ps
     - 0.818 / 0.819, -0.6 ps
   * - m_axis_tready
     - Setup requirement
     - 2.869 / 2.874, -5.4 ps
     - 1.324 / 1.326, -2.1 ps
     - 0.790 / 0.791, -1.0 ps
   * - m_axis_tready
     - Hold requirement
     - -0.471 / -0.474, +3.1 ps
     - -0.094 / -0.095, +1.4 ps
     - -0.030 / -0.031, +0.7 ps
   * - ring_in_*
     - Setup requirement
     - -1.008 / -1.005, -2.9 ps
     - -0.731 / -0.729, -1.6 ps
     - -0.512 / -0.512, -0.7 ps
   * - ring_in_*
     - Hold requirement
     - 1.848 / 1.847, +1.6 ps
     - 1.107 / 1.105, +1.4 ps
     - 0.764 / 0.763, +0.6 ps
   * - m_axis_*
     - Clock to output, late
     - 3.485 / 3.481, +6.3 ps
     - 1.860 / 1.859, +2.8 ps
     - 1.204 / 1.203, +1.6 ps
   * - m_axis_*
     - Clock to output, early
     - 2.515 / 2.510, +4.7 ps
     - 1.370 / 1.369, +2.2 ps
     - 0.909 / 0.908, +1.3 ps
   * - ring_out_*
     - Clock to output, late
     - 6.521 / 6.514, +7.3 ps
     - 3.534 / 3.531, +3.7 ps
     - 2.299 / 2.295, +3.2 ps
   * - ring_out_*
     - Clock to output, early
     - 5.034 / 5.035, -3.5 ps
     - 2.764 / 2.766, -2.3 ps
     - 1.825 / 1.826, -1.2 ps

Checking the pin order
~~~~~~~~~~~~~~~~~~~~~~

abha_sdm_pins.txt lists 130 pins on met3 along the east edge and 39 pins on
met2 along the south edge, each with its index from the north or the west.
The supply pins are the met5 straps and are not listed. ``make handoff-check``
holds the list to the order in Abha-SDM interface, section Pin order, by
reading the numbered lists there, and fails on any pin out of place, any
missing pin and any item that it cannot read.

Checks and their spoiled inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` runs every check below, and ``make handoff-check-bad``
runs each one on a spoiled input, where it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
     - Spoiled input that it fails on
   * - handoff-check-report
     - The sign-off report records the handed-off DEF and GDS by their SHA-256
       and gives setup and hold slack for every mode and corner, whose worst
       are its setup_slack_ns and hold_slack_ns
     - No report, a copy that records a DEF one line shorter, and a copy
       without the shift mode's hold slack at ff_n40C_1v95
   * - handoff-check-gds
     - One top cell, no empty cell, both SRAMs drawn with their devices and
       placed as often as in the DEF (nine and one)
     - The 1 kbyte SRAM emptied in a copy of the GDS
   * - handoff-check-abstract
     - Supply pins on met5 alone, obstructions on met1 to met4 and none on
       met5, and the same 169 signal pins in the abstract and each model
     - A met5 obstruction added to a copy of the abstract
   * - handoff-check-spares
     - The spare list against the final DEF, every group with the mix of 15
       cells and every spare flop with a clock
     - A copy of the list without one spare nand2_2 gate
   * - handoff-check-slack
     - Each SDC alone in a plain timer against the sign-off report of the same
       DEF
     - A copy of abha_sdm_fast.sdc without its reference pins, one that
       sources the sign-off command's own SDC procedures, and the copy of the
       report that records another DEF
   * - handoff-check-ports
     - Each model's port timing against flat timing
     - The ff_n40C_1v95 model read as the ss_100C_1v60 one
   * - handoff-check-pins
     - The pin order of the layout against the interface document
     - A copy of the DEF with clk_kfast and clk_kslow traded
   * - handoff-tables
     - A result for every mode and corner, and every listed model difference
       needed by the layout
     - The results without the shift mode's slack at ff_n40C_1v95, and with
       the model equal to flat timing wherever the first listed difference
       applies

The sign-off report's own verdict is printed but does not stop the hand-off,
because the views are compared with the report's figures, not with its other
checks. Read it before you release the views. The GDS and the LEF are not
compared with each other, and the models are compared only at the 10 fF load
and the buf_4 driver of the hand-off SDCs. DRC, LVS and IR drop are not run
again, since the GDS is the one that the sign-off run checked.
