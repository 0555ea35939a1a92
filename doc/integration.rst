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

The views of run 11 were built by ``make handoff`` from a frozen copy of run
11's final layout, the one that the whole sign-off run passed. The copy is
named on the command line, so the flow's own folder can move on to later runs::

   make -j4 THREADS=4 HANDOFF_DB=build/hd/db/7_eco.odb FLOW_DIR=build/hd/db \
     HANDOFF_DIR=build/hd/handoff handoff

The target builds every view, then runs ``make handoff-check`` on them and
lists them only if every check passes. From an empty folder this took 2 min
9 s. The views are not kept in the repository. Build them again with the
command above and compare their checks with this section.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - abha_sdm.gds
     - Final layout with the cell and SRAM layouts merged
     - Copied from the final GDS, which is byte for byte the file that the
       sign-off run checked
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

The reference pins were picked at ff_n40C_1v95. Picked at ss_100C_1v60, they
left the shift mode's worst hold at ff_n40C_1v95 15 ps below the sign-off
run, while the pins picked at ff_n40C_1v95 match it at every corner.

``make handoff-check`` reads each SDC in a plain timer with the hand-off
netlist and SPEF and nothing else, and compares the worst slack with run 11's
sign-off run. It fails on a difference above 5 ps, on any warning while the
SDC is read and on any ``source`` in it. Setup includes recovery, clock
gating and output checks, and hold includes removal, as in the sign-off run.

.. list-table:: Worst slack in ns from the hand-off SDCs against run 11's sign-off run
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup at sign-off
     - Hold
     - Hold at sign-off
   * - Fast
     - ss_100C_1v60
     - +1.0579
     - +1.0579
     - +0.3252
     - +0.3252
   * - Fast
     - tt_025C_1v80
     - +3.5812
     - +3.5812
     - +0.1735
     - +0.1735
   * - Fast
     - ff_n40C_1v95
     - +4.0661
     - +4.0661
     - +0.1061
     - +0.1061
   * - Slow
     - ss_100C_1v60
     - +3.1981
     - +3.1981
     - +0.3252
     - +0.3252
   * - Slow
     - tt_025C_1v80
     - +4.4785
     - +4.4785
     - +0.1735
     - +0.1735
   * - Slow
     - ff_n40C_1v95
     - +4.7490
     - +4.7490
     - +0.1061
     - +0.1061
   * - Shift
     - ss_100C_1v60
     - +3.7032
     - +3.7032
     - +0.4695
     - +0.4695
   * - Shift
     - tt_025C_1v80
     - +4.4785
     - +4.4785
     - +0.2085
     - +0.2085
   * - Shift
     - ff_n40C_1v95
     - +4.7490
     - +4.7490
     - +0.1061
     - +0.1061

Every difference is below 0.05 ps. The SPEF must come from the same
extraction as the sign-off run's. The router's own extraction with the same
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
ss_100C_1v60, so the models were written without it. Apply your own derate to
the block's cell. They were also written without the input driving cell,
which the writer would otherwise add into every arc that starts at a port.

``make handoff-check`` reads each model back in a top that holds only the
model, and times the hand-off netlist and SPEF flat at the same corner. Both
sessions take the clocks, case analysis, driving cells and 10 fF loads of the
mode's hand-off SDC, and leave out its port budgets, derates and uncertainty,
so that each timer gives the block's own requirement. Every input changes at
its clock's edge at the clock port, and every output is timed from that edge.
The figures below are the worst of each port group, model against flat, in
ns, with the largest difference of any single port in the group. The setup
requirement is the capture clock's period less the setup slack, so a negative
value means that the input may arrive after the edge. The hold requirement is
the time after the edge that the input must hold.

.. list-table:: Fast mode, model against flat timing, run 11
   :header-rows: 1

   * - Ports
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp_*
     - Setup requirement
     - -1.752 / -1.751, 2.0 ps
     - -1.098 / -1.099, 0.8 ps
     - -0.768 / -0.768, 0.7 ps
   * - smp_*
     - Hold requirement
     - 2.596 / 2.604, 9.3 ps
     - 1.468 / 1.471, 2.9 ps
     - 1.006 / 1.008, 2.6 ps
   * - m_axis_tready
     - Setup requirement
     - 1.441 / 1.444, 3.3 ps
     - 0.651 / 0.652, 1.7 ps
     - 0.386 / 0.386, 0.2 ps
   * - m_axis_tready
     - Hold requirement
     - 1.066 / 1.065, 1.3 ps
     - 0.641 / 0.640, 0.6 ps
     - 0.438 / 0.438, 0.1 ps
   * - ring_in_*
     - Setup requirement
     - -1.720 / -1.718, 2.0 ps
     - -0.980 / -0.979, 1.5 ps
     - -0.670 / -0.670, 0.6 ps
   * - ring_in_*
     - Hold requirement
     - 2.422 / 2.422, 0.2 ps
     - 1.376 / 1.375, 1.2 ps
     - 0.924 / 0.923, 0.6 ps
   * - m_axis_*
     - Clock to output, late
     - 3.847 / 3.843, 5.2 ps
     - 2.041 / 2.040, 3.0 ps
     - 1.316 / 1.316, 0.8 ps
   * - m_axis_*
     - Clock to output, early
     - 3.330 / 3.328, 4.0 ps
     - 1.761 / 1.760, 2.0 ps
     - 1.149 / 1.148, 0.7 ps
   * - ring_out_*
     - Clock to output, late
     - 6.305 / 6.295, 10.3 ps
     - 3.392 / 3.388, 3.9 ps
     - 2.214 / 2.212, 2.5 ps
   * - ring_out_*
     - Clock to output, early
     - 5.440 / 5.438, 2.2 ps
     - 2.931 / 2.929, 1.9 ps
     - 1.923 / 1.922, 0.6 ps

In slow mode every figure but the sample bus's is the same as in fast mode.

.. list-table:: Slow mode, sample bus, model against flat timing, run 11
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup requirement
     - -1.777 / -1.765, 12.1 ps
     - -1.111 / -1.107, 4.2 ps
     - -0.777 / -0.775, 3.1 ps
   * - Hold requirement
     - 2.620 / 2.619, 2.1 ps
     - 1.481 / 1.479, 1.7 ps
     - 1.015 / 1.015, 0.4 ps

The check fails on any port whose model differs from flat timing by more than
5 ps, except for four differences at ss_100C_1v60 whose cause is known and
whose size is bounded:

* The sample bus's hold requirement in fast mode (9.3 ps) and its setup
  requirement in slow mode (12.1 ps) come out smaller in the model than flat.
  Flat timing takes clk_core's late latency for hold and its early latency
  for setup, and at ss_100C_1v60 the two lie 13.7 ps (fast) and 13.4 ps
  (slow) apart, because the switch's NAND gates merge the slower transition
  of the enable flops into the late clock. The model's arcs carry one latency
  for both checks. When you time the sample bus against a model at
  ss_100C_1v60, add 15 ps to its hold requirement in fast mode and to its
  setup requirement in slow mode.
* The late clock to output of m_axis_* (5.2 ps) and ring_out_* (10.3 ps)
  comes out later in the model than flat. The model's late arcs already lie
  above flat timing at their own table points (6.147 against 6.137 ns for
  ring_out_data[4] with no load and an ideal clock), while the router's timer
  and the open timer agree on flat timing to 0.3 ps. The model therefore errs
  on the safe side for setup at the top, and its early arcs, which hold
  depends on, are within 4 ps.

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
runs each one on a spoiled input, where it must fail. Both passed on run 11's
views.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
     - Spoiled input that it fails on
   * - handoff-check-gds
     - One top cell, no empty cell, both SRAMs drawn with their devices and
       placed as often as in the DEF (nine and one)
     - The 1 kbyte SRAM emptied in a copy of the GDS
   * - handoff-check-abstract
     - Supply pins on met5 alone, obstructions on met1 to met4 and none on
       met5, and the same 169 signal pins in the abstract and each model
     - A met5 obstruction added to a copy of the abstract
   * - handoff-check-slack
     - Each SDC alone in a plain timer against run 11's sign-off slack, and the
       frozen DEF against the one that the sign-off run read
     - A copy of abha_sdm_fast.sdc without its reference pins (hold at
       ss_100C_1v60 reads -2.813 ns), and one that sources the sign-off
       command's own SDC procedures
   * - handoff-check-ports
     - Each model's port timing against flat timing
     - The ff_n40C_1v95 model read as the ss_100C_1v60 one (up to 1.5 ns off)
   * - handoff-check-pins
     - The pin order of the layout against the interface document
     - A copy of the DEF with clk_kfast and clk_kslow traded

The GDS and the LEF were not compared with each other, and the models were
compared only at the 10 fF load and the buf_4 driver of the hand-off SDCs. DRC, LVS and IR drop were not run again, since the GDS is
the one that the sign-off run checked.
