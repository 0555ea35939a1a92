Abha-SDM integration
====================

Abha-SDM is delivered to the chip as one hardened sky130hd block, ``abha_sdm``,
of 2,040 x 3,270 um. It contains ten SRAM macros and runs on five clocks. This
page tells you what the hand-off views are and what the top must provide.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final routed
database, then reads the abstract and every timing model back and times them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - abha_sdm.gds
     - Final layout, with the cell and SRAM layouts merged and the pin shapes on the drawing layers as well as the pin layers
   * - abha_sdm.lef
     - Abstract. Signal pins are on met3 (east edge) and met2 (south edge), VDD and VSS on met5, and obstructions cover met1 to met4 over the whole die.
   * - abha_sdm.v
     - Routed netlist with the VDD and VSS connections of every cell and SRAM. Fill cells are left out because they contain no devices.
   * - abha_sdm_ss_100C_1v60.lib, abha_sdm_tt_025C_1v80.lib, abha_sdm_ff_n40C_1v95.lib
     - Timing model of the block in fast mode at each corner
   * - abha_sdm_ss_100C_1v60.spef, abha_sdm_tt_025C_1v80.spef, abha_sdm_ff_n40C_1v95.spef
     - Parasitics of the routed block, extracted with the PDK's max, nominal and min rules
   * - abha_sdm_fast.sdc, abha_sdm_slow.sdc, abha_sdm_shift.sdc
     - Constraints of each mode, with abha_sdm_functional.tcl and abha_sdm_common.tcl, which they source

Each timing model was written in a session with its own corner alone, from the
fast-mode constraints without the input driving cell, so that no arc carries
the block's own assumption about what drives it. The arcs include the block's
clock trees. They do not include the 5% on-chip variation derate that the
block's constraints apply (at ss the model gives 3.385 ns from clk_host to
m_axis_tvalid, and the flat netlist 3.553 ns), so apply your own derate to the
block's cell.

The models cover fast mode only. To time slow or shift mode at the top, read
``abha_sdm.v`` with the corner's SPEF and the mode's SDC instead.

Pins and supplies
-----------------

The ports and their order along the east and south edges are given in Abha-SDM
interface, sections Ports and Pin order. Every output is driven from a
register.

VDD and VSS are the met5 straps, 1.6 um wide at a pitch of 27.2 um, running
east to west across the die. Each strap is pin along its whole length, and
there are no supply pins on lower layers. Connect your grid to every strap.
The block's own static IR drop, measured with the grid fed at all of its met5
pins, is 0.065% (1.2 mV) per rail, against the block's limit of 3%. The drops
of the two levels add, so count the block's share into the chip's budget.

Clocks and resets
-----------------

The top must provide these clocks. The k-clocks are asynchronous to each other
and to clk_host and clk_ring, and both must run in both functional modes.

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

The three resets are active low and asynchronous, and each is synchronized
inside the block. All three must be asserted together at power-up, and each
must be held for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - rst_core_n
     - 24 periods of clk_kslow (400 ns)
   * - rst_host_n
     - 16 periods of clk_host (213 ns)
   * - rst_ring_n
     - 8 periods of clk_ring (400 ns)

In the functional modes scan_mode and scan_en must be held at 0.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - clk_core from
     - Port budgets
   * - Fast
     - abha_sdm_fast.sdc
     - clk_kfast
     - Sample bus 5.0 ns input delay, stream 6.0 ns, ring 20.0 ns
   * - Slow
     - abha_sdm_slow.sdc
     - clk_kslow
     - Sample bus 6.7 ns input delay, stream 6.0 ns, ring 20.0 ns
   * - Shift
     - abha_sdm_shift.sdc
     - clk_scan
     - Scan ports 10.0 ns, functional ports as in fast mode

The budgets count from the mean arrival of the port's clock at the registers
behind the port. The SDCs compute that arrival with at_mean_arrival, a
procedure of the sign-off tool that they source from its installed place, so
your timing session needs that tool installed. Set ``::clock_tree_built`` to 1 before you read
them on the routed netlist, or the budgets count from the ideal clock edge.
Each exception in the SDCs carries its reason above it.

The SRAM macros have a typical timing view only. The ss and ff views that the
models and the SPEF-based timing use are copies of it, derated by 10% in the
SDCs, so every path into or out of an SRAM is an estimate at those corners.

Hand-off views
--------------

The views are built from the final layout in ``build/flow`` after the whole
sign-off run on that layout. Run both targets from a clean checkout::

   make signoff
   make -j4 THREADS=4 handoff

``make handoff`` first checks that the sign-off report in
``build/signoff/full/report.json`` was made on this layout, then builds every
view into ``build/handoff``, runs ``make handoff-check`` on them, lists them,
and prints the comparison tables of this section. The views and the tables
are not kept in the repository. From an empty folder the target takes about
two minutes with the command above.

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
adds to this. The model errs on the safe side for setup at the top, and its
early arcs, which hold depends on, are within 5 ps.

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
