Abha-SDM integration
====================

Abha-SDM is delivered to the chip as one hardened sky130hd block, ``abha_sdm``,
of 2,040 x 3,270 um. It contains ten SRAM macros and runs on five clocks. This
page tells you what the hand-off views are and what the top must provide.

What the top receives
---------------------

This page gives release 1.4.1, the layout of run 37, whose DEF has the
SHA-256 that starts edbeaaaadcf5. It holds release 1.4's function at 95 MHz,
with the output buffer's commit pointer crossing to clk_host as a two-bit
Gray count of sweeps, on a new layout with the same outline, pins, pin order,
macro placement, regions, power grid and spare-cell plan. The ports, the
registers, the supply straps, the keep-outs and the port budgets are those of
release 1.4. The clock trees and the core reset tree are new, so the
latencies moved. Balance the top against the figures of this release. The
figures on this page come from run 37 unless a figure names another run. Of
the earlier releases, release 1.4 (run 25, DEF 2244f7ed07fb) closed the fast
laser mode at 95 MHz on release 1.3's function, release 1.3 (run 23, DEF b932f1ac0087) ran the fast
mode at 90 MHz and added the SRAM clock gates to release 1.2 (run 19, DEF
c36fdb07bc4a), which was release 1.1's layout changed in the metal layers
alone, and release 1.1 (run 18) added spare cells and a buffer tree for the
core reset to release 1.0 (run 16, DEF c9507d37a9a7).

You receive the merged GDS, an abstract LEF, the powered netlist, SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one SDC for each of the fast,
slow and shift modes, a Liberty model for each functional mode at each corner,
the pin order and the spare list. Section Hand-off views describes each file
and how it is made. Earlier releases' views are built at their commits, as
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

VDD and VSS are the met5 straps, running east to west across the die. VDD
and VSS straps alternate, 1.6 um wide, one every 13.6 um (27.2 um for each
net), with 12.0 um of met5 between neighbouring straps. Each strap is pin
along its whole length, and there are no supply pins on lower layers. Connect your grid to every strap,
on met5 only.

The block's static IR drop, computed by the sign-off run with the grid fed at
its met5 pins and every SRAM at 8 mW, is 0.050% of the supply on VSS
(0.896 mV), against the block's limit of 3%. That is the block's share alone.
The drop of the chip's grid down to the straps adds to it, so hold the chip's
share at the straps to the chip budget less 0.050%. The block's power on the
sign-off workload is 148.0 mW in fast mode at tt_025C_1v80, of which 97.7 mW
are the SRAMs' typical-only estimate. Release 1.4 took 147.3 mW, release 1.3
143.4 mW at 90 MHz, and release 1.2, before the SRAM clock gates, 174.7 mW.

Keep-outs, as the abstract gives them:

- met1 to met4 are obstructed over the whole die, so the top routes nothing
  across the block below met5.
- met5 holds the supply straps. VDD and VSS straps alternate, 1.6 um wide,
  one every 13.6 um (27.2 um for each net), with 12.0 um of met5 between
  neighbouring straps. The top may cross the block on met5 only between the
  straps and with met5's spacing to them, and nothing of the block's timing
  allows for such wires.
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
     - 10.526 ns (95 MHz)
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

The block is signed off with clk_kfast at 95 MHz. A 90 MHz laser (11.111 ns)
is served by the same layout and the same views, because every setup check
only gains from the longer period and hold and the switch do not depend on it.
One sweep takes 8,192 clk_core cycles, which is 86.2 us at 95 MHz and 91.0 us
at 90 MHz.

Latencies that the top balances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample bus is captured on clk_core, which the switch makes from the active
k-clock beside the east clock pins, so the sample bus's registers see that
k-clock after clk_core's tree. The stream ports see clk_host after its tree,
the ring ports clk_ring after its tree, and in shift mode every register sees
clk_scan through the switch's test gate and clk_core's tree. The table gives
the mean arrival of each clock at its registers, counted from the clock port,
as the sign-off run of run 37 computed it with 5% derate. The rows for
clk_kfast and clk_kslow are the switch's own flops; the k-clocks reach no
other register. Balance the top's launch and capture clocks at each port
against these figures.

.. list-table:: Mean clock arrival at the registers, ns, layout edbeaaaadcf5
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
     - 0.458
     - 0.253
     - 0.169
   * - fast
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.449
     - 0.249
     - 0.167
   * - fast
     - clk_core
     - clk_kfast port through the switch
     - 3.093
     - 1.741
     - 1.173
   * - fast
     - clk_host
     - clk_host port
     - 1.458
     - 0.822
     - 0.560
   * - fast
     - clk_ring
     - clk_ring port
     - 2.973
     - 1.664
     - 1.131
   * - slow
     - clk_kfast
     - clk_kfast port, the switch's own flops
     - 0.458
     - 0.253
     - 0.169
   * - slow
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.449
     - 0.249
     - 0.167
   * - slow
     - clk_core
     - clk_kslow port through the switch
     - 3.117
     - 1.759
     - 1.186
   * - slow
     - clk_host
     - clk_host port
     - 1.458
     - 0.822
     - 0.560
   * - slow
     - clk_ring
     - clk_ring port
     - 2.973
     - 1.664
     - 1.131
   * - shift
     - clk_kfast
     - clk_kfast port, the switch's own flops
     - 0.458
     - 0.253
     - 0.169
   * - shift
     - clk_kslow
     - clk_kslow port, the switch's own flops
     - 0.449
     - 0.249
     - 0.167
   * - shift
     - clk_core
     - clk_scan port through the switch's test gate
     - 5.323
     - 2.965
     - 1.982
   * - shift
     - clk_scan
     - clk_scan port, the registers behind the scan ports
     - 3.594
     - 1.982
     - 1.328

The port budgets count from the mean arrival of the port's clock at the
registers behind that port (section Port budgets). The table below gives that
mean for each clock's port registers, the arrival of the register farthest
from it and the spread, as the sign-off run's port_skew item computed them on
run 37. Use the spread as the part of the block's clock that a top balanced to
the mean does not see.

.. list-table:: Arrival at the port registers about their mean, ns, layout edbeaaaadcf5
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
     - 3.093
     - 2.925
     - 0.168
     - 0.50
   * - fast
     - clk_host
     - ss_100C_1v60
     - 78
     - 1.458
     - 1.464
     - 0.005
     - 0.50
   * - fast
     - clk_ring
     - ss_100C_1v60
     - 18
     - 2.973
     - 3.217
     - 0.244
     - 1.50
   * - fast
     - clk_core
     - tt_025C_1v80
     - 65
     - 1.741
     - 1.626
     - 0.116
     - 0.50
   * - fast
     - clk_host
     - tt_025C_1v80
     - 78
     - 0.823
     - 0.826
     - 0.004
     - 0.50
   * - fast
     - clk_ring
     - tt_025C_1v80
     - 18
     - 1.664
     - 1.820
     - 0.156
     - 1.50
   * - fast
     - clk_core
     - ff_n40C_1v95
     - 65
     - 1.173
     - 1.087
     - 0.086
     - 0.50
   * - fast
     - clk_host
     - ff_n40C_1v95
     - 78
     - 0.560
     - 0.563
     - 0.003
     - 0.50
   * - fast
     - clk_ring
     - ff_n40C_1v95
     - 18
     - 1.131
     - 1.232
     - 0.101
     - 1.50
   * - slow
     - clk_core
     - ss_100C_1v60
     - 65
     - 3.117
     - 2.949
     - 0.168
     - 0.50
   * - slow
     - clk_host
     - ss_100C_1v60
     - 78
     - 1.458
     - 1.464
     - 0.005
     - 0.50
   * - slow
     - clk_ring
     - ss_100C_1v60
     - 18
     - 2.973
     - 3.217
     - 0.244
     - 1.50
   * - slow
     - clk_core
     - tt_025C_1v80
     - 65
     - 1.759
     - 1.643
     - 0.116
     - 0.50
   * - slow
     - clk_host
     - tt_025C_1v80
     - 78
     - 0.823
     - 0.826
     - 0.004
     - 0.50
   * - slow
     - clk_ring
     - tt_025C_1v80
     - 18
     - 1.664
     - 1.820
     - 0.156
     - 1.50
   * - slow
     - clk_core
     - ff_n40C_1v95
     - 65
     - 1.186
     - 1.100
     - 0.086
     - 0.50
   * - slow
     - clk_host
     - ff_n40C_1v95
     - 78
     - 0.560
     - 0.563
     - 0.003
     - 0.50
   * - slow
     - clk_ring
     - ff_n40C_1v95
     - 18
     - 1.131
     - 1.232
     - 0.101
     - 1.50
   * - shift
     - clk_core
     - ss_100C_1v60
     - 72
     - 5.323
     - 5.155
     - 0.168
     - 1.20
   * - shift
     - clk_scan
     - ss_100C_1v60
     - 96
     - 3.594
     - 3.858
     - 0.264
     - 1.20
   * - shift
     - clk_core
     - tt_025C_1v80
     - 72
     - 2.965
     - 2.849
     - 0.116
     - 1.20
   * - shift
     - clk_scan
     - tt_025C_1v80
     - 96
     - 1.982
     - 2.149
     - 0.167
     - 1.20
   * - shift
     - clk_core
     - ff_n40C_1v95
     - 72
     - 1.982
     - 1.896
     - 0.086
     - 1.20
   * - shift
     - clk_scan
     - ff_n40C_1v95
     - 96
     - 1.328
     - 1.437
     - 0.109
     - 1.20

clk_core's insertion from the k-clock port to the latest register or SRAM
clock pin, the project's clock check on the router's extraction at
ss_100C_1v60, is 3.395 ns in fast mode and 3.436 ns in slow mode, with
0.506 ns between the earliest and the latest sink (limits 3.5 and 0.6 ns).
The twenty SRAM clock pins, each behind its own clock gate, come at 2.93 to
3.26 ns in slow mode. The spare flops are sinks of the clk_core, clk_host and
clk_ring trees. Each is clocked ahead of its tree's latest other sink, so no
spare sets an insertion.

Release 1.4.1's trees are new, and its mean arrivals differ from release
1.4's. Take every latency from the tables above.

Resets
------

The three resets are active low and asynchronous at the ports, and each is
synchronized inside the block, so the top may assert them at any time and
release them at any time once their minimum length has passed. All three must
be asserted together at power-up. The constraints bound each reset port's
path to every synchronizer by one clk_kfast period (10.526 ns) with the clock latency left out, so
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
routed netlist, and it passes on run 37. In the functional modes scan_mode and
scan_en must be held at 0. In shift mode scan_mode holds every register's reset
inactive.

Inside the block the synchronized core reset reaches its registers through a
buffer tree of five levels, with 1, 3, 5, 19 and 83 buffers for 627 loads.
The leaves are buf_8 and every level above them is buf_16. Releases 1.1 to
1.3 had four levels (1, 4, 18 and 84 buffers for 625 loads on run 23), and
on release 1.0 the reset ran through a chain of buffers that timing repair had
built. Nothing changes at the rst_core_n port. The latest arrival at a reset
pin is 7.706 ns at ss_100C_1v60 in fast mode, against 7.244 ns on run 25,
7.770 ns on run 23 and 11.120 ns on release 1.0. ``make reset-report`` gives
these slacks on run 37 in fast mode.

.. list-table:: Core reset slack in fast mode, ns, run 37
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Recovery
     - +6.051
     - +7.953
     - +8.744
   * - Removal
     - +2.260
     - +1.210
     - +0.772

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

The layout holds 117 groups of spare cells, 1,755 cells in all, so that a late
change in function can be made in the metal layers alone. None is in use.
Each group holds 15 cells, among them one sdfrtp_1 flop, and the spare check
measures at most 187.1 um from a logic cell to its nearest group. The group's
tie cell ties every gate input low and the gate outputs are open. The flop's
reset is tied inactive. Of the 117 flops, 91 are clocked by clk_core, 23 by
clk_ring and 3 by clk_host, each from its tree without a clock gate. On run 23
each spare flop stood within 520 um of its group. Every spare flop is a member
of a scan chain, so the eight chains hold 940 to 941 flops.

The spare list, abha_sdm_spares.csv, gives every spare cell with its cell,
clock, group and place. Release 1.2's list also gave each spare's use
(``patch`` for the 38 that release 1.2 took, ``spare`` for the others). Since
release 1.3 every spare is free, and the list gives no use. The group's mix
and the placement rules are described in Abha-SDM floorplan, section Spare
cells.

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
are not kept in the repository. On run 37 ``make handoff`` (8 threads, one
job) took 8 minutes 53 seconds in the working folder, beside a whole
sign-off run in a fresh clone. On run 25 it took 10 minutes 39 seconds. In
the fresh clone of release 1.3, plain ``make handoff`` (8
threads, one job) took 9 minutes 12 seconds beside a CI run on the same
machine, and in the fresh clone of release 1.1 it took 13 minutes beside a
whole sign-off run.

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
     - m_axis_*
     - Clock to output, late
     - 9 ps
     - Model above flat
     - None
   * - Fast and slow
     - ss_100C_1v60
     - m_axis_*
     - Clock to output, early
     - 7 ps
     - Model above flat
     - 7 ps to the hold requirement at the receiving register
   * - Fast and slow
     - ss_100C_1v60
     - m_axis_tready
     - Setup requirement
     - 8 ps
     - Model below flat
     - 8 ps to the setup requirement

Flat timing takes clk_core's late latency for a hold check and its early
latency for a setup check. The switch gates that join the k-clocks pass the
slower of their input edges, so the two latencies differ, by up to 17.5 ps at
ss_100C_1v60 on run 15. The model's arcs carry a single latency, so its hold
requirement in fast mode and its setup requirement in slow mode come out
smaller than flat timing by up to that spread.

The model follows the router's timer, while the read-back uses a plain timer,
and the driving cell on a clock port drives the routed port wire in flat
timing but a lumped pin capacitance in the model, which gives the model's
clock pin a slower edge (0.209 against 0.205 ns at ss_100C_1v60 on run 15).
On run 37 this puts the model's m_axis_tready setup requirement 4.2 ps below
flat timing at ss_100C_1v60 (5.9 ps on run 25, within 5 ps on run 23).

The late clock to output of m_axis_* comes out later in the model than flat
(5.7 ps on run 37, 6.9 ps on run 25), because between its table points the
model lies above the router's own timing and the slower clock edge at the
model's pin adds to this. The model errs on the safe side for setup at the
top. The ring_out_* tables, which hold clock transitions of 0, 0.63 and
0.75 ns only, needed a bound of 14 ps on release 1.3 and lay within 5 ps on
run 25. On run 37 the model gives ring_out_data[5], which a clkbuf_1 output
buffer drives, a late arc 8.1 ps above flat timing and an early arc 5.9 ps
below it at ss_100C_1v60. The cause was not traced. Both lie on the safe
side for the top, since the model's data comes later for setup and earlier
for hold than flat timing's.

The slower clock edge at the model's pin also makes the early clock to output
of m_axis_* at ss_100C_1v60 later than flat timing, by 4.2 ps on run 37
(5.6 ps on run 25). Add that to the hold requirement at the register that
receives the stream.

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

The tables below are those of the release layout, run 37 (layout
edbeaaaadcf5), from ``make handoff`` after the whole sign-off run on that
layout. Every SDC gives the sign-off slack to within 0.05 ps, the check's
printed resolution.

.. list-table:: Worst slack in ns from the hand-off SDCs against the sign-off run, layout edbeaaaadcf5
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup at sign-off
     - Hold
     - Hold at sign-off
   * - Fast
     - ss_100C_1v60
     - +0.3621
     - +0.3621
     - +0.3198
     - +0.3198
   * - Fast
     - tt_025C_1v80
     - +3.1338
     - +3.1338
     - +0.1650
     - +0.1650
   * - Fast
     - ff_n40C_1v95
     - +3.7268
     - +3.7268
     - +0.1005
     - +0.1005
   * - Slow
     - ss_100C_1v60
     - +3.4932
     - +3.4932
     - +0.3198
     - +0.3198
   * - Slow
     - tt_025C_1v80
     - +4.2292
     - +4.2292
     - +0.1650
     - +0.1650
   * - Slow
     - ff_n40C_1v95
     - +4.4918
     - +4.4918
     - +0.1005
     - +0.1005
   * - Shift
     - ss_100C_1v60
     - +3.4932
     - +3.4932
     - +0.4934
     - +0.4934
   * - Shift
     - tt_025C_1v80
     - +4.2292
     - +4.2292
     - +0.2264
     - +0.2264
   * - Shift
     - ff_n40C_1v95
     - +4.4918
     - +4.4918
     - +0.1148
     - +0.1148

.. list-table:: Fast mode, model / flat timing in ns with the largest difference of one port, layout edbeaaaadcf5
   :header-rows: 1

   * - Ports
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp_*
     - Setup requirement
     - -0.925 / -0.925, -1.5 ps
     - -0.718 / -0.718, +0.6 ps
     - -0.530 / -0.531, +1.2 ps
   * - smp_*
     - Hold requirement
     - 1.926 / 1.943, -17.2 ps
     - 1.137 / 1.148, -11.5 ps
     - 0.804 / 0.809, -5.1 ps
   * - m_axis_tready
     - Setup requirement
     - 1.615 / 1.619, -4.2 ps
     - 0.778 / 0.778, -1.0 ps
     - 0.430 / 0.430, -0.6 ps
   * - m_axis_tready
     - Hold requirement
     - 0.207 / 0.205, +1.9 ps
     - 0.187 / 0.186, +0.3 ps
     - 0.162 / 0.161, +0.6 ps
   * - ring_in_*
     - Setup requirement
     - 2.192 / 2.194, -3.7 ps
     - 0.909 / 0.911, -2.3 ps
     - 0.565 / 0.566, -1.5 ps
   * - ring_in_*
     - Hold requirement
     - 1.267 / 1.264, +3.0 ps
     - 0.816 / 0.815, +1.9 ps
     - 0.577 / 0.576, +1.3 ps
   * - m_axis_*
     - Clock to output, late
     - 3.935 / 3.932, +5.7 ps
     - 2.079 / 2.078, +1.7 ps
     - 1.336 / 1.335, +1.5 ps
   * - m_axis_*
     - Clock to output, early
     - 2.332 / 2.328, +4.2 ps
     - 1.269 / 1.268, +1.5 ps
     - 0.848 / 0.847, +1.2 ps
   * - ring_out_*
     - Clock to output, late
     - 5.341 / 5.337, +8.1 ps
     - 2.918 / 2.916, +4.1 ps
     - 1.930 / 1.929, +3.3 ps
   * - ring_out_*
     - Clock to output, early
     - 4.838 / 4.841, -5.9 ps
     - 2.650 / 2.650, -2.3 ps
     - 1.769 / 1.769, -0.6 ps

.. list-table:: Slow mode, model / flat timing in ns with the largest difference of one port, layout edbeaaaadcf5
   :header-rows: 1

   * - Ports
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp_*
     - Setup requirement
     - -0.962 / -0.946, -16.9 ps
     - -0.743 / -0.734, -9.8 ps
     - -0.547 / -0.543, -4.9 ps
   * - smp_*
     - Hold requirement
     - 1.968 / 1.970, -1.8 ps
     - 1.165 / 1.167, -2.2 ps
     - 0.823 / 0.823, -0.7 ps
   * - m_axis_tready
     - Setup requirement
     - 1.615 / 1.619, -4.2 ps
     - 0.778 / 0.778, -1.0 ps
     - 0.430 / 0.430, -0.6 ps
   * - m_axis_tready
     - Hold requirement
     - 0.207 / 0.205, +1.9 ps
     - 0.187 / 0.186, +0.3 ps
     - 0.162 / 0.161, +0.6 ps
   * - ring_in_*
     - Setup requirement
     - 2.192 / 2.194, -3.7 ps
     - 0.909 / 0.911, -2.3 ps
     - 0.565 / 0.566, -1.5 ps
   * - ring_in_*
     - Hold requirement
     - 1.267 / 1.264, +3.0 ps
     - 0.816 / 0.815, +1.9 ps
     - 0.577 / 0.576, +1.3 ps
   * - m_axis_*
     - Clock to output, late
     - 3.935 / 3.932, +5.7 ps
     - 2.079 / 2.078, +1.7 ps
     - 1.336 / 1.335, +1.5 ps
   * - m_axis_*
     - Clock to output, early
     - 2.332 / 2.328, +4.2 ps
     - 1.269 / 1.268, +1.5 ps
     - 0.848 / 0.847, +1.2 ps
   * - ring_out_*
     - Clock to output, late
     - 5.341 / 5.337, +8.1 ps
     - 2.918 / 2.916, +4.1 ps
     - 1.930 / 1.929, +3.3 ps
   * - ring_out_*
     - Clock to output, early
     - 4.838 / 4.841, -5.9 ps
     - 2.650 / 2.650, -2.3 ps
     - 1.769 / 1.769, -0.6 ps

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
