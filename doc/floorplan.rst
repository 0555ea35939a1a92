Abha-SDM floorplan
==================

Abha-SDM is laid out as one flat block on sky130hd. The die is a rectangle
taller than it is wide, with all wide buses and the functional clocks in one
stretch in the middle of the east edge. A middle band across the die holds the
twiddle and reference SRAMs and the logic that talks to the pins. The eight
bank SRAMs sit in two groups of four that hug the band from the south and the
north, and the butterflies and crossbars of each group lie east of it. The
flow that builds this floorplan is in ``flow/``, and ``make check-floorplan``
holds a placed design to the figures on this page.

Outline
-------

The outline is sized from the first synthesis of the full RTL at 46%
utilization with the macros counted, and is then frozen. You can see the
figures that the floorplan stage derives at the top of its log.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis (29,416 cells, 7,409 registers)
     - 315,700 um2
   * - Nine sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um)
     - 2,560,846 um2
   * - One sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.50 um)
     - 190,713 um2
   * - Total at 46% utilization
     - 6,667,954 um2
   * - Width and height at 1.6:1
     - 2,041 x 3,266 um
   * - Frozen die
     - 2,040 x 3,270 um (1.603:1, 46.0% of the die)
   * - Core
     - die less 5.44 um (two rows) on every side

The core margin keeps the met1 rails off the die edge, so that the only supply
pins are the met5 straps. Scan flops, taps and the buffers of design repair
bring the placed design to about 48% of the core.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Contents
   * - South end
     - y 0 to 371
     - u_ring beside the ring pins, the scan ports
   * - South bank group
     - y 371 to 1,335, x 5 to 1,552
     - Banks 4 and 5 (outer row), banks 0 and 1 (inner row)
   * - Middle band
     - y 1,335 to 1,935
     - Reference SRAM at the west end beside the correlator, twiddle SRAM
       between the butterflies, ingest and u_host at the east pin stretch,
       the FFT sequencer, u_regs
   * - North bank group
     - y 1,935 to 2,899, x 5 to 1,552
     - Banks 2 and 3 (inner row), banks 6 and 7 (outer row)
   * - East of each group
     - x 1,552 to 2,035
     - That group's butterfly and crossbar multiplexers
   * - North end and west corners
     - y 2,899 to 3,270, west of the groups
     - Power grid and taps, no clk_core sink

The butterflies and crossbars are held east of their groups by region guides,
which the floorplan stage builds from the netlist. The cells of
``u_fft.g_butterfly[0]`` go to the south guide and those of
``u_fft.g_butterfly[1]`` to the north one. A gate of the store that is not a
register belongs to the crossbar of a group when every cell that it shares a net
with (nets of 40 pins or more aside) lies in that group's banks or butterfly,
and the rule is applied four times so that it reaches through the multiplexer
trees. The correlator's read multiplexer sees all eight banks, so it stays free.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Members
   * - bank_group_0
     - x 1,552 to 2,035, y 371 to 1,335
     - Butterfly 0 and the crossbar gates of banks 0, 1, 4 and 5 (about 5,040 cells)
   * - bank_group_1
     - x 1,552 to 2,035, y 1,935 to 2,899
     - Butterfly 1 and the crossbar gates of banks 2, 3, 6 and 7 (about 5,020 cells)
   * - clock_switch
     - 60 x 60 um at the east edge, centered between the k-clock pins
     - The clock switch, with the core's scan leg, and the host test multiplexer

Each bank group is two columns and two rows of 683.1 x 416.5 um macros with a
channel of at least 60 um on every side, 3 x 60 + 2 x 683.1 = 1,546 um wide and
3 x 60 + 2 x 416.5 = 1,013 um tall. The inner rows stand 64 um from the band and
the rows 66 um apart, because each SRAM's top edge is moved down (south group)
or up (north group) to lie 0.8 um above a multiple of 6.9 um, which keeps the
met4 pins of a macro column on the routing grid. The reference SRAM sits at
x 66 in the band and the twiddle SRAM ends flush with the east bank column, so
264 um of band are left between them for the correlator.

Every macro is placed by the flow from a query of the netlist. Instances under
u_store whose name carries a bank number are banks, the 256-word instance is
the twiddle SRAM, and the other instance under u_corr is the reference SRAM. A
macro whose name fits none of these stops the floorplan stage.

Macro orientation
-----------------

Each macro has two clock pins at opposite corners (clk0 on the port 0 side near
the bottom, clk1 on the top edge near the port 1 side). For each macro the
floorplan stage reads both pin positions from the LEF, tries R0, MX, MY and
R180, and takes the orientation whose farther clock pin is nearest (Manhattan)
to the point between the clk_kfast and clk_kslow pins. This gives MY in the
south group and R180 in the north group, so the port 0 address pins and clk0
face east toward the butterflies, dout1 faces the band side of its row, and no
clock pin lands in a far corner.

.. list-table:: Farther clock pin from the k-clock pins
   :header-rows: 1

   * - Macro
     - Orientation
     - Distance (um)
   * - Banks 0, 1
     - MY
     - 2,290, 1,547
   * - Banks 4, 5
     - MY
     - 2,773, 2,030
   * - Banks 2, 3
     - R180
     - 2,330, 1,587
   * - Banks 6, 7
     - R180
     - 2,813, 2,070
   * - Reference
     - R0
     - 2,120
   * - Twiddle
     - R0
     - 1,180

Every SRAM clock pin lies within 3.0 mm of the clock pins, which is the reach
that the 3.5 ns insertion budget of the specification allows.

SRAM clock gates
----------------

Each SRAM clock pin has a clock gate of its own in the SRAM wrapper, twenty in
all (doc/spec.rst, section SRAM clock gating). The floorplan script finds each
macro's clk0 and clk1 pins by query, finds the gate that drives each pin on its
net, and places the gate just outside the halo on the macro edge that holds the
pin, in the nearest row, stepping along the row past any tap. The gates are
held there (FIRM), so that each drives one pin over a few um. On the routed
layout of run 21 every gate lies 5 to 17 um from its pin, and
``make gate-picture`` marks the twenty gates on a picture of the layout.

Halos and blockages
-------------------

Rows are cut 4 um around every macro, so no cell is placed in the halo. A soft
placement blockage covers every channel between two SRAMs, and another of
60 x 60 um each corner of each macro, where the channels open into the band and
the east region. The global placer keeps logic out of these areas, and the
legalizer may still use them, so the read and write registers of each bank can
sit at its pins. On the routed layout the densest channel holds 3% of cells.

Pins
----

The east pins are placed on met3 at a pitch of 4.08 um (six tracks). The 130
pins make a stretch of 526 um centered on the east edge at y = 1,635, so the
whole stretch faces the middle band. The order from north to south is that of
the interface's pin order: the stream first, then clk_host and rst_host_n, the
k-clocks and rst_core_n, smp_sweep and smp_valid, and the sample bus last. The
39 ring and scan pins are placed on met2 at 4.6 um (ten tracks), 175 um centered
on the south edge, west to east in the interface's order.

After the first global placement every port that switches, clocks aside, gets a
buf_4 at its pin (``buffer_ports``), so that no port net reaches logic
directly. That command passes over inputs under case analysis and outputs that
the flow's mode holds constant, which are the scan_out ports behind their gates
(scan_mode is 0 there). The placement stage gives each of those its buf_4 with
``insert_buffer``, after the port's own driver, so each chain still ends at its
scan_out gate. Design repair passes over nets that case analysis holds
constant, while sign-off holds them to the slew limit too. The ECO stage
therefore repairs slew with scan_mode and scan_en freed, so that the scan_mode
net and the resets that it forces get their buffers.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - met1
     - Rails along the rows
     - 0.48 um, every row
   * - met4
     - Vertical straps, cut around the macros
     - 1.6 um, VDD and VSS alternating every 13.57 um (27.14 um for each net)
   * - met5
     - Horizontal straps over everything, block pins at both ends
     - 1.6 um, VDD and VSS alternating every 13.6 um (27.2 um for each net)

Each SRAM has vccd1 and vssd1 on met4 strips along its left and right edges.
The met5 straps cross every macro and are joined to those strips by vias, so
each SRAM supply pin reaches the grid, and no signal uses met5. The taps
(sky130_fd_sc_hd__tapvpwrvgnd_1) are placed 14 um apart in every row.

An estimate by hand gives the static drop. An SRAM at 8 mW draws 4.4 mA at
1.8 V, shared by the 15 met5 straps of each net that cross it, about 0.3 mA a
strap. A strap of 2,030 um at 0.0178 ohm/um fed at both ends has 9 ohm from its
middle, which gives 2.7 mV (0.15%) for the farthest macro. The logic adds a
load spread along the straps, and the drop stays well under the 3% limit for
any plausible logic power. The sign-off run's IR check on the routed design is
the figure that counts, and it has not been run yet.

Scan
----

After the floorplan every register is swapped for its scan twin, except the
registers of the clock switch in u_clk, which are clocked straight from
clk_kfast and clk_kslow. After the first global placement the scan flops are
grouped by the root of their clock tree (clk_core, clk_host, clk_ring behind
their test multiplexers), ordered in bands of 50 um snaking west to east and
back, and cut into eight chains of equal length. A
sky130_fd_sc_hd__dlxtn_1 lockup latch, clocked by the launching tree, is
placed wherever a chain passes from one tree to the next, and no chain ends on
the first stage of a synchronizer. The end of chain n drives the scan_out gate
of the netlist in place of its tie.

Clock trees
-----------

The tree builder starts at the clock sources and traces through the switch,
the test multiplexers and the clock gates, so clk_core, clk_host and clk_ring
each get one tree with every flop, clock gate and SRAM clock pin as a sink. The
nets of the k-clock ports are left out of the tree builder, because a tree
there adds to every clk_core latency, while the switch sits within 60 um of the
port. After the trees are built, each k-clock gets one clkbuf_4 ahead of the
switch's six flops alone, and the switch's gates still take the port net.

The tree is built with clkbuf_16 and clkinv_16 alone, a clkinv_16 at each
root, a skew limit of 0.3 ns, a slew aim of 0.6 ns and at most 1,000 um
between two cells of the tree, with the sinks grouped into clusters of at most
40 within 160 um, each driven by a clkbuf_16. At ss a weaker buffer on a long
clk_core wire took 0.7 ns a stage. At 120 um, on the netlist of release 1.4.1,
the builder made 1,050 clk_core buffers, 500 of them leaves of one to eight
registers, and the routed utilization came to 49.0%; at 200 um the heavier
leaves narrowed the high phase at the registers under 5.0 ns. The tree builder copies no gate, because a
copy of a test multiplexer gives the ring or host tree a new root. Clock nets
are routed on met3 and met4. clk_scan reaches the switch's scan leg and the
two test multiplexers as a buffered signal net, and in shift mode it drives
the same three trees. The flow constraints leave clk_scan unclocked, so
repair buffers it as data. Before its hold repair the ECO stage puts the host
multiplexer's scan input on the test gate's net, 17 um away, and removes the
buffers left driving nothing: on run 25 repair had given the host branch five
more cells, the host tree started 0.7 ns late in shift mode, and the hold
delay cells that followed on m_axis_tready failed the fast mode's setup by
3.3 ns.

Each SRAM clock pin is driven by its own clock gate (section SRAM clock
gates). The tree builder counts the time behind a gate when it balances, and
these gates stand at the macro corners farthest from the root, so with the
gates as sinks it brought them in early by making every other branch later
(3.689 ns at the latest routed sink). The tree is therefore built with the
twenty SRAM clock pins themselves as its sinks, as before the gates, and each
gate then takes its pin's place on the leaf that the builder made for the pin.

Sign-off judges the registers' clock-pin slew at tt_025C_1v80 against 150 ps,
and the tree builder aims at its own slew limit and sizes the gates by their
load, so the stage corrects the tree in this order:

- Every clock gate that the builder made smaller goes back to the drawn
  sdlclkp_4.
- A clock gate whose registers see an edge over 0.2 ns at ss on the placed
  wires gets a clkbuf_16 three tenths of the way from the gate to its
  registers' centre, so that the gate drives only that buffer over a short
  wire.
- A leaf of registers whose edge at ss on the placed wires exceeds 0.18 ns
  gets a twin of its driver on the driver's own input, which takes the half of
  the sinks farther from the driver, split across the longer side of their
  box; two passes. On run 18 the leaves up to 0.18 ns there came to at most
  139 ps at tt once routed, and the ten above it to 148 to 181 ps.
- Each SRAM clock gate whose pin comes after 3.3 ns on the placed wires, or
  within 0.05 ns of the latest flop that no gate drives, takes a twin of its
  driver, on the driver's own input and beside it, and then a twin of the
  driver one stage up, until its pin comes in. A twin drives the gate alone, so
  the gate sees a sharp edge and its wire loads no net of the tree.
- The logic gates above the latest gated sinks are tried one at a time, latest
  first, down to 3.3 ns, at most 120 of them: the gate takes the same twins,
  at the first of up to three stages that brings its sinks under 3.3 ns, else
  at the stage that gains most, and a change is kept only where the gate's own
  sinks come in by 20 ps and no sink comes later than before.
- On the way up from the latest clk_core sinks, latest first, the tree net
  above the leaves with the slowest edge over 0.3 ns at ss on the placed wires
  gives the half of its loads farther from its driver to a twin of the
  driver, on the driver's input and beside it, so that the net above gains a
  pin and no wire. A split is kept where the sinks below the net come in by
  20 ps and no clk_core sink comes more than 10 ps after the latest before
  the first split; each net is tried once, while the latest sink is after
  3.3 ns. On the placed wires of the release 1.3 layout this kept six splits.
- The logic gates are tried again as above, since a split takes load off the
  nets above their taps.
- In up to three rounds, a leaf driver whose sinks all come more than 0.4 ns
  before the latest sink of clk_core gets a clkbuf_2 ahead of it, because the
  tree builder balances the gated leaves against the free ones coarsely. An
  SRAM gate whose pin comes early is held back the same way, so the gate
  stands where the release 1.2 flow put a clkbuf_4 beside an early pin.

Then the spare flops are hung on their leaves (section Spare cells), the core
reset tree is built, and the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival; setup is repaired at the slow and fast corners, the setup slack over
0.3 ns is then given back for area and power, and hold is repaired with a
margin of 0.1 ns. Without that recovery the cell area after the stage moved by
15,000 um2 between two runs on the same placement, as setup repair took
placement's buffers out on one and not on the other, and the routed
utilization came to 48.8% and 49.0% against 46% within 3 points.

Routing adds 0.11 to 0.26 ns to the latest sinks, branch by branch, so the
placed wires cannot rank the latest sinks to within the last 50 ps. The ECO
stage (``flow/eco.tcl``) therefore brings them in on the extracted wires of
the routed design, before its repair. Under the shift constraints of that
stage every clk_core sink is timed through the switch's join, so a sink's
latency is counted from the join's output. Before the stage, a step of its
own (``flow/clock_join.tcl``) times the routed design in each functional mode
at ss and writes the arrival at the join's output, counted from the k-clock
port. The stage aims at 3.46 ns from the ports less the larger of the two,
which on run 37 were 0.580 ns (fast) and 0.607 ns (slow), an aim of
2.853 ns from the join. Releases 1.1 to 1.3 used a fixed 2.88 ns, set from
the 0.58 ns of run 21. The latest sink above the aim with a change left gets one change in a
trial: the lowest clock gate on its way up whose driver is a clock buffer or
inverter takes a twin of that driver beside it, or else the clock net with the
slowest edge on its way gives the half of its loads farther from its driver to
a twin beside the driver. The change is legalized, its nets are routed again
globally and in detail, the design is extracted, and the change is kept only
where the summed excess of the sinks over the aim falls by 10 ps, the latest
sink comes no later than before the first change, the skew from the join
stays within 0.55 ns or, where the tree came in over that, shrinks, and no
pin of the touched nets sees an edge slower than 0.45 ns at ss, since a slow
edge narrows the clock phases below it; otherwise the trial is taken back
with its wiring. The
latest sinks of the two halves of the tree stand within a few ps of each
other, and a change in one half loads the net that feeds both, so the summed
excess judges a change better than the latest sink alone. After a change is
kept, the changes taken back are tried again. At most 40 changes are tried.

Before its repair the ECO stage also moves a leaf driver that reaches a single
register over an edge slower than 0.18 ns at ss beside that register, with
any dummy load of antenna repair on the leaf, so that the long wire hangs on
the driver's input. On run 37 the tree builder had left one clk_ring leaf
975 um from its only register, whose clock pin saw 200 ps at tt.

.. list-table:: clk_core at ss_100C_1v60 on extracted wires, run 18 (``make check-clock``)
   :header-rows: 1

   * - Mode
     - Insertion, latest sink
     - Skew
   * - fast
     - 3.396 ns (limit 3.5)
     - 0.448 ns (limit 0.6)
   * - slow
     - 3.375 ns (limit 3.5)
     - 0.448 ns (limit 0.6)

About 0.5 ns passes before the tree's root (port, the leg's NAND gate and the
three-input NAND that joins the legs and the scan leg). The records in
``runs/`` give the trials that brought the insertion under the limit.

Core reset distribution
-----------------------

The core reset leaves the core reset synchronizer in the middle band, at about
(925, 1380) um, through the gate that holds it inactive in scan mode and an
inverter. It reaches 623 loads: 605 RESET_B and 15 SET_B pins and three logic
inputs. Most of them lie in the band between x 600 and 1,800 um, and about
twenty registers at the banks lie up to 1,300 um north and 800 um south of it.

The clock tree stage gives the reset a buffer tree of its own
(``flow/reset_tree.tcl``) once the clock trees stand, ahead of timing repair.
It first takes out the buffers that placement repair put below the gate and the
copies that repair made of the inverter, so that one inverter drives every
load. The tree is then built from the leaves up. At each level the loads are
split at the median of the longer side of their box until a group meets the
level's fanout and span, and the group's buffer goes to the member nearest the
group's centre, because the centre itself can fall on an SRAM. Median bisection
keeps the groups of a level near one size and puts every load behind the same
number of buffers, so the arrival differs between the pins only by their
wires. One buffer beside the inverter is the top.

.. list-table:: Tree levels (run 37, layout DEF edbeaaaadcf5)
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Fanout
     - Span of the loads (um)
     - Slowest input edge at ss, placed wires (ns)
   * - 1 (top)
     - buf_16
     - 1
     - 3
     - 483
     - 0.346
   * - 2
     - buf_16
     - 3
     - 1 to 2
     - 696
     - 0.274
   * - 3
     - buf_16
     - 5
     - 2 to 5
     - 716
     - 0.343
   * - 4
     - buf_16
     - 19
     - 2 to 6
     - 778
     - 0.406
   * - 5 (leaves)
     - buf_8
     - 83
     - 1 to 20
     - 245
     - 0.414

The reset pins see at most 0.314 ns. Releases 1.1 to 1.3 had four levels,
with buf_12 above the leaves and a third level of up to six buffers within
2,000 um. On run 24 one buffer of that level drove four loads at the corners
of a 980 um box over 2.9 mm of wire, and its loads saw a 1.66 ns edge at ss
against the 0.75 ns limit, so the third level now spans at most 800 um, a
level of pairs within 1,300 um stands under the top buffer, and the leaves'
drivers are buf_16. The extra level adds about 0.3 ns to the reset's arrival,
which the recovery slack of more than 6 ns absorbs.

A leaf drives up to 20 pins of 3.2 fF within 250 um. In a trial with leaves of
24 pins within 300 um, a buf_4 gave a 0.59 ns edge at ss on the placed wires
and a buf_8 0.34 ns. The upper levels carry the wires out to the banks, so they
use buf_12 and buf_16. The settings are in the core reset part of the clock
tree settings in ``flow/config.tcl``.

The tree's buffers and nets are held with dont_touch, and the stage records the
count of each level in the database. The ECO stage walks the tree from the
inverter again and stops if a level, a count or the number of loads differs.
Because repair cannot reach the tree, its edges must meet the slew limit by the
settings alone. Check the slews that the stage prints when you change the
settings. A trial that built the tree after the clock stage's repair, with
each buffer pulled toward its parent, gave similar reset figures, but on the
layout with the spare cells it moved clk_core insertion to 3.54 ns and the
utilization to 49.0%, so the flow builds it ahead of repair.

``make reset-report`` runs ``scripts/report_reset.tcl`` on the routed database
in each mode at ss, tt and ff, on wires extracted with the corner's rules. It
checks the tree against the record, then gives the worst recovery and removal
slack over the reset pins, the latest arrival and the tree's share of it. It
fails on a database without the record, on a tree that differs from it, when
it finds no reset pin, and when a pin that case analysis does not hold has no
recovery or removal slack. In shift mode scan_mode holds every reset pin
inactive, so there is no check to read.

.. list-table:: Core reset timing (``make reset-report``, run 17), against release 1.0 (commit 8502834)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Recovery, fast mode, release 1.0
     - +2.941 ns
     - +6.619 ns
     - +8.073 ns
   * - Recovery, fast mode, run 17
     - +7.576 ns
     - +9.065 ns
     - +9.680 ns
   * - Recovery, slow mode, run 17
     - +12.965 ns
     - +14.455 ns
     - +15.069 ns
   * - Removal, fast and slow mode, release 1.0
     - +0.764 ns
     - +0.412 ns
     - +0.268 ns
   * - Removal, fast and slow mode, run 17
     - +1.499 ns
     - +0.775 ns
     - +0.482 ns
   * - Latest arrival, fast mode, release 1.0
     - 11.120 ns
     - 5.977 ns
     - 3.910 ns
   * - Latest arrival, fast mode, run 17
     - 6.316 ns
     - 3.439 ns
     - 2.241 ns
   * - The tree's share of that arrival, run 17
     - 2.048 ns
     - 1.111 ns
     - 0.707 ns

Release 1.0's layout (c9507d37a9a7..., rebuilt from commit 8502834) was read
with the same constraints and extraction by a script that is not part of the
repository, because the report needs the record of a tree. There the worst
recovery path at ss ran through 25 buffers and the inverter after the gate,
and on the tree it runs through the inverter and four buffers.

Spare cells
-----------

The layout carries groups of spare cells, so that a late change in function
can be made in the metal layers alone. Each group holds the gates that the
netlist uses most, a delay cell for hold, a tie cell and one reset flop of the
kind that the status logic uses. The flow creates them by
``flow/spares.tcl`` and holds them to the rules below by ``make check-spares``
(placed) and ``make check-spares-layout`` (final).

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Instances of that kind in the synthesized netlist
   * - nand2_2
     - 2
     - 3,228 nand2
   * - nor2_2
     - 2
     - 1,487 nor2
   * - inv_2
     - 2
     - 1,835 inv
   * - a21oi_1, o21ai_1, a22o_1, xor2_1
     - 1 each
     - 1,186, 1,770, 1,658 and 1,024
   * - mux2_1, buf_4
     - 1 each
     - a select and a rebuffered net
   * - dlygate4sd3_1
     - 1
     - hold repair on new paths
   * - conb_1
     - 1
     - ties the group
   * - sdfrtp_1
     - 1
     - 739 dfrtp, the status counters' flops

Run 21 has 121 groups (107 placed, 3 and 8 after the placement repairs and 2
after the tree stage), with 100 spare flops on clk_core, 18 on clk_ring and 3
on clk_host, and a worst distance of 180.2 um on the routed layout. Run 37
has 117 groups and a worst distance of 187.1 um. A spare cell that
legalization leaves in a halo or a channel mouth is moved to the nearest free
run of sites outside every keep-out, and the spare ties and gates are held in
place through the tree stage, whose repair once moved a tie 52 um into a
channel mouth.

The placement stage legalizes the design once, then takes one site for each
point of a diagonal lattice of 180 um that has logic nearest it, at the
nearest place outside the SRAM halos, the channel mouths and the clock switch
region, and adds a site at the logic that still lies farther than 180 um. The
free core south of the bank rows counts as logic, because repair later puts
buffers on the long nets to the south pins there. Sites inside a bank group's
channels stand beside the bank registers, and sites in a region guide join it.
The logic placed before the spares stays locked while they legalize. The band north of the bank rows
is not counted as logic: groups placed there made the clk_core tree 0.4 ns
later in two trials.

The tie cell's LO output ties every gate input and the flop's D, and its HI
output ties the flop's RESET_B, so the flop is out of reset. Gate outputs stay
open. The gates, the tie cell and the tie nets are dont_touch. The flops are
not, because dont_touch stops the tree builder. They stay because each is a
member of a scan chain, no stage removes a flop, and the spare check fails on
a group that lacks one.

Each spare flop is on the free part of a tree: its clock comes from the root
through clock buffers and inverters alone, never through a clock gate. Most
registers in the bank groups' channels, the transform and the register file
lie behind clock gates, so a group's flop does not stand in its group. When
the groups are made, each flop takes the tree that most of the eight free
flops nearest its site belong to, a free flop being one that a tree reaches
without a gate, and stands beside the nearest flop of that tree; every tree
gets at least one. The vote keeps a lone flop that the placer pulled away from
its own logic (on run 21 two ring node flops lay in the west channel and in a
south channel) from claiming the sites around it. Its scan input and enable are then stitched into that
tree's part of a chain with the other flops, where it stands, so no lockup
latch is added. A group added after the chains are stitched puts its flop
into the chain just ahead of the nearest chained flop of the free part of a
tree, in a chain that is at most one flop longer than the shortest, and sets
it beside that flop when the flop lies within 180 um of the group. Otherwise
the flop stays in its group and its scan nets are long and repaired: on run
24 such a flop stood 1,515 um from its group, and its tie net gave its reset
pin a 0.88 ns edge at ss.

The tie nets are dont_touch, which antenna repair respects, and a flop hung
on a leaf up to 240 um away can take its tie net over the antenna ratio on
met4 (403 against 400 on run 24). After each antenna repair, a second round
with the tie nets freed adds diodes alone. Freed in the first round, they got
buffers in place of their tie connections.

The flops are taken off their trees while the tree builder runs, because over
the whole die they changed the clusters of every tree. Once the trees stand,
each flop is hung on a leaf and set beside that leaf's driver: the leaf whose
driver lies within 60 um of the flop (the reach doubles twice, to 240 um)
with the earliest edge at the driver, among the leaves that carry fewer than
four spares and whose edge at ss on the placed wires stays within 0.15 ns with
5 ps for each spare. The driver's edge must come 10 ps before the tree's latest
sink, or half the tree's spread where that is less (the host and ring trees
spread over a few ps). Beside the driver a flop adds a pin and a few microns at
the start of the leaf, so it comes before every sink of that leaf and barely
slows its edge. Where no leaf within 240 um has room, the flop gets a new
leaf: a twin of the nearest leaf driver that comes early enough, on its
input and beside it, which carries spare flops alone. On clk_core the twin is
a clkbuf_4, which loads the net above with a third of a clkbuf_16's input
capacitance: on run 22, with clkbuf_16 twins in its place, eight of them and
three twins of the ECO stage's clock changes hung on one net and brought its
edge to 0.759 ns at ss against the slew limit of 0.75 ns. On the host and
ring trees the twin copies the leaf driver's own cell, because their leaves
see slow input edges (0.63 ns at ss on the ring tree), where a clkbuf_4 came
0.07 ns after the clkbuf_16 that it copied and its spares after the tree's
latest sink. On run 21 the reach
doubled up to 64 times, and 21 flops stood over 1,000 um from their groups;
the tie cell of a group holds its flop's reset high, and over 1,870 um of wire
two of those reset pins saw 0.90 and 1.01 ns edges at ss against the slew
limit of 0.75 ns. With the reach bounded, the farthest flop stands 520 um from
its group and the slowest reset edge is 0.25 ns (run 23). On run 17 the flops
were hung where their groups stood, and the long branches to them broke the
tt clock-pin slew on 194 pins (``runs/spare_cells.rst``).

After each later repair (clock trees, global route, ECO), groups are added at
logic that lies more than 180 um from every group. In the ECO stage this comes
before the stage's slew and hold repair, in up to three rounds, so that the
new flop's chain nets are repaired with the rest.

.. list-table:: Spare cells on run 18 (layout DEF 82eb34433c61)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 113: 105 placed, then 3 and 5 after the repairs of placement and clock trees, none after global route and ECO
   * - Spare cells
     - 1,695, 5.7% of the 29,588 synthesized cells
   * - Spare flops
     - 113 (93 on clk_core, 15 on clk_ring, 5 on clk_host)
   * - Worst distance from a logic cell to its group
     - 187.1 um (Manhattan), limit 200 um
   * - Utilization by ``make check-layout``
     - 48.8% of the core

The spare check counts as logic every placed standard cell except taps, fill,
decap, clock buffers and inverters and the spares, and measures the Manhattan
distance from its centre to the nearest group, at the mean place of the
group's gates and tie. It also holds
every group to the mix, the ties, open outputs and dont_touch, keeps every
spare out of the halos, mouths and switch region, and needs every tree to have
a spare flop that reaches it through buffers alone. ``make check-spares-bad``
removes the group whose logic lies farthest from the next group in a copy of
the placed design and sees the check fail. ``make check-clock`` also holds
every spare flop to its tree's latest other sink.

``make handoff`` writes the spare list, ``abha_sdm_spares.csv`` (instance,
cell, clock, group and place, with the worst distance in its header), from the
final DEF by ``flow/handoff_spares.tcl``, and checks it against the DEF.
Release 1.2's list also had a use column, which read ``patch`` for a spare
that the metal-only change took (a gate that drives a net, or a flop whose D
comes from logic) and ``spare`` for the rest.

Routing and finish
------------------

Global routing runs with capacity cut by 0.6, 0.45, 0.2 and 0.15 on met1 to
met4. These adjustments are set in the global-route stage alone, because the
placer reads them too. Timing is repaired again on the global routes, and
antennas with a 30% margin below the allowed ratios (the SRAM views carry a
gate area on every input). The detailed router uses met1 to met4, so met5
carries only the grid. The finish stage fills the rows with fill_1 to fill_8,
joins every supply pin and writes ``6_final.odb``, ``.def`` and ``.v``.

The ECO stage (``flow/eco.tcl``) then works on the routed database against the
shift mode, where every tree runs on clk_scan and the host and ring trees end
about 1.9 ns before the core's. It repairs slew, pads the hold paths between
the trees, frees the wires of every new or moved cell's nets, routes them
again, fills and writes ``7_eco.odb``, ``.def`` and ``.v``. ``make eco`` also
streams ``7_eco.gds`` with the kit's cell and SRAM layouts, and copies the
top-level pin shapes from datatype 16 to 20.

Stage times
-----------

These times were measured with ``make eco`` on 8 threads from a fresh build
folder, on the full RTL with the flow constraints (fast mode, scan enable
free). Each stage restarts from the stamp of its inputs.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - synth
     - 7 s
     - 29,676 cells
   * - floorplan
     - 2 s
     - 10 macros, 169 pins, 7,395 scan flops, three regions
   * - place
     - 13 s
     - worst setup slack +0.45 ns before the tree
   * - cts
     - 19 s
     - 593 clock buffers, +1.21 ns setup and +0.10 ns hold after repair
   * - groute
     - 20 s
     - no track short beyond the adjusted capacity, 250 antenna faults repaired
   * - route
     - 11 s
     - 0 router violations
   * - final
     - 7 s
     - 3,247,887 um2 of cells and macros (49% of the core)
   * - eco
     - 27 s
     - shift-mode hold repaired, 0 router violations
   * - gds
     - 7 s
     - 536 cells with the kit's layouts

The whole flow from the netlist to the GDS took 1 minute 46 seconds.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database, and ``make check-layout`` on the routed one. It checks the outline
and aspect ratio, utilization within 3 points of 46%, channels of at least
60 um between macros and to the core edge, the 6.9 um grid of the SRAM top
edges, empty halos, the mouth blockages, each macro's orientation and clock
reach, the side and order of every pin against the pin order of the interface,
pin and grid layers, every SRAM supply pin, and the eight chains from scan_in
to scan_out, through the buffers and inverter pairs that repair adds and the
port buffer after each scan_out gate. It also checks that every member of the
three regions lies in its box and that no channel between SRAMs is over 10%
full of cells. On a routed layout it adds
that no signal wire lies on met5 and that at least 90% of the clock trunk lies
on met3 and met4. ``make check-floorplan-bad`` spoils a copy of the placed
design with ``tests/cases/floorplan_bad.tcl`` (a bank moved into a channel, a
bank turned to R0, two pins swapped, a chain cut, 400 butterfly cells moved
into a channel) and must see the check fail.

``make check-clock`` runs ``scripts/check_clock.tcl`` on the routed database in
fast and slow mode. It loads the slow corner alone, extracts the wires with the
kit's slow-corner rules, and takes the late rising arrival at every clk_core
flop and SRAM clock pin, counted from the k-clock port. Insertion is the
latest arrival and skew the spread between the latest and the earliest. A
database without routed wires fails. It also reports, on a ``join:`` line, the
arrival at the switch's join output and the latest sink counted from there,
which is the latency that the ECO stage judges against its aim; a design whose
join output has no arrival fails the check. ``make check-clock-bad`` puts four delay
cells ahead of one SRAM clock pin in a copy (``tests/cases/clock_bad.tcl``) and
must see the check fail.

``make check-pulse`` runs ``scripts/check_pulse.tcl`` on the routed database
in fast and slow mode at ss. It lists the timer's minimum pulse width check at
every clk_core flop and SRAM clock pin, with the common clock path's
pessimism removed, fails where a sink has none, and holds the narrowest high
or low phase to 5.0 ns. ``make check-pulse-bad`` sets the minimum 1 ps above
the width that the fast mode measured and must see the check fail.

``make timing`` reports each of the fast, slow and shift modes at ss and ff on
extracted wires (``scripts/report_timing.tcl``). ``make path-classes`` reports
the worst setup slack of each path class in fast mode at ss on the placed and
tree-stage databases (``scripts/report_classes.tcl``).

These checks of the routed layout read the database in ``build/flow`` and
write their logs there. ``make signoff`` runs them after the sign-off command
(``make layout-checks``).

Metal-only change
-----------------

Release 1.2 added the register LOSS to release 1.1's layout in the metal
layers alone, and its layout is built from release 1.2's commit, a457c53, by
``make signoff`` there. The patch stage of that commit rebuilt release 1.1's
layout, stopped unless its DEF hashed to 82eb34433c611f25..., and wired the
change from 38 of the 1,695 spare cells. No cell was added, moved, resized or
removed. Each cluster of new logic took the nearest group that still had the
cells it needed, and each flag's flop stayed on its clk_core leaf and its scan
chain, with its RESET_B moved from the tie to the core reset net of u_regs.
The router then routed the 77 changed nets alone on met1 to met4, with every
other wire held, and the changed wires were spliced into the base's DEF.

The weak gates of release 1.1 that the change read fed only spares beside
them, and a net that ran far started at a buffer, an inverter or a two-drive
gate. The first patch, with the decode's nor3_1, the response's o21ai_1 cells
and the strobe flops driving wires of 200 to 900 um, had left 66 pins over the
0.75 ns slew limit and missed setup by 1.1 ns. The run record of run 19 gives
the groups and cells taken and the trials.
