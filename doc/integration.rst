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
