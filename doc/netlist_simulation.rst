Netlist simulations
===================

The sign-off command does not trace scan chains or simulate the clock switch,
so three simulations of the project's own cover them: a scan shift through
every chain, a four-state reset, and a switch from fast to slow and back under
a streaming workload. The reset and switch simulations run with clk_kfast at
90 MHz and again at 95 MHz. Each is a make target that prints its progress,
ends in a PASS or FAIL line and exits non-zero on failure. The simulator, its
options and the cell models it reads are named in ``tools/sim.mk``.

Every run writes a new netlist from the layout database named by ``SIM_DB``,
so a simulation always sees the layout that you point it at. The netlist is
simulated with the PDK's functional cell models, in which flops and latches
switch 1 ns after their clock and gates have no delay, and with the SRAM models
in ``tb/models``, which give read data 3 ns after the falling clock edge. The
unit delay keeps a register behind a clock gate from taking the new value of
a register on the ungated clock, because gates in the clock path add no time.

Running them
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Testbench
     - Design
     - Run time
   * - ``make scan-sim``
     - ``tb/netlist/sdm_scan_tb.sv``
     - netlist of ``SIM_DB``
     - 4 s
   * - ``make reset-sim``
     - ``tb/netlist/sdm_reset_tb.sv`` at 90 MHz, then ``tb/netlist/sdm_reset95_tb.sv`` at 95 MHz
     - RTL, then the netlist of ``SIM_DB``, for each testbench
     - 1 s for the four runs
   * - ``make switch-sim``
     - ``tb/netlist/sdm_switch_tb.sv`` at 90 MHz, then ``tb/netlist/sdm_switch95_tb.sv`` at 95 MHz
     - netlist of ``SIM_DB``
     - 15 to 30 s for each run

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SIM_DB``
     - ``build/flow/2_place.odb``
     - Layout database to simulate, such as ``build/flow/6_final.odb`` for the finished layout
   * - ``SIM_CASE``
     - ``tests/cases/stream``
     - Test case of the switch simulation
   * - ``SIM_SWEEPS``
     - 6
     - Sweeps that the switch simulation streams
   * - ``SIM_SEED``
     - 1
     - Seed of the clock phases and of TREADY in the switch simulation
   * - ``SIM_DIR``
     - ``build/sim``
     - Folder of the netlist, the traced chains and the logs

Each run writes its log under the name of the run, such as
``switch-sim.log`` and ``switch-sim-95.log``. A make target stops at the
first run that fails, so a failing 90 MHz run leaves the 95 MHz run of the
same target unrun.

The reset and switch simulations read ID and expect 0xAB5D0101, the value of
the RTL in this tree. A layout of release 1.1 or earlier reads 0xAB5D0100 and
fails them, so simulate an earlier release at its own commit, as the Abha-SDM
README describes in its section Releases.

Scan shift
----------

``scripts/sim_trace.py`` traces each chain in the netlist from
``scan_in[n]`` through the SCD and Q pins of the scan flops, the D and Q pins
of the lockup latches and any buffers or inverters between them (antenna
diodes aside), to the scan
output gate that drives ``scan_out[n]``. It fails if a chain forks, loops or
ends elsewhere, if a chain passes from one clock tree to another without a
lockup latch, or if a scan flop lies in no chain. It writes the lengths for
the testbench.

The testbench starts with every register unknown and ``scan_mode`` and
``scan_en`` at 1. It shifts a different pseudo-random sequence into each chain
on clk_scan at 25 MHz, for the longest chain plus 1,024 cycles. Each bit at
``scan_out[n]`` must equal the bit sent exactly one chain length earlier, and
the first known bit at ``scan_out[n]`` must come after exactly the traced
length, which confirms the length from the simulation alone. The shift is then
repeated with all three resets asserted, which ``scan_mode`` must hold off.
Last, with ``scan_mode`` at 0, ``scan_out`` must read 0 while ``scan_in``
toggles.

The placed database and the finished database (after the clock tree, routing
and antenna repair) gave the same chains, and every one shifted without an
error (8,197 bits compared in each pass).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock trees in shift order
     - Lockup latch
   * - 0
     - 924
     - 340 ring, 584 core
     - after flop 340, open while the ring tree is low
   * - 1, 3, 4, 6
     - 924 each
     - core
     -
   * - 2, 5
     - 925 each
     - core
     -
   * - 7
     - 925
     - 827 core, 98 host
     - after flop 827, open while the core tree is low

All 7,395 scan flops are in the chains. The trees are named by the test
multiplexers in u_clk that drive them. The lockup latches add no shift cycle,
so each chain's length in clk_scan cycles equals its flop count.

Four-state reset
----------------

The testbench starts with every register, every SRAM word and the three reset
inputs unknown, and the clocks running. At 10 ns it asserts rst_core_n,
rst_host_n and rst_ring_n together and releases each after its minimum length
from the specification's Resets section (400 ns, 213.4 ns and 400 ns). It
then reads the ID register over the ring until the core answers OK, toggles
m_axis_tready on every clk_host cycle, and watches the outputs for 4 us after
the releases (about 300 clk_host and 80 clk_ring cycles).

Each control output must be known from the release of its own domain's reset
until the end. m_axis_tvalid and scan_out must stay 0, because no sweep is
offered and scan_mode is 0, and ring_out_frame must be 0 during the ring reset.
m_axis_tdata is reported but not judged, because the stream's data may be
unknown while TVALID is 0.

.. list-table:: Time each output was unknown
   :header-rows: 1

   * - Output
     - Judged from
     - RTL
     - Placed netlist
   * - m_axis_tvalid, m_axis_tlast
     - 223.4 ns
     - 0 to 10 ns
     - 0 to 12 ns
   * - ring_out_frame, ring_out_data
     - 410 ns
     - 0 to 10 ns
     - 0 to 12 ns
   * - scan_out
     - 10 ns
     - never
     - never
   * - m_axis_tdata (reported only)
     -
     - throughout
     - throughout

Every control output became known as soon as the resets were asserted (2 ns
later in the netlist, where the reset reaches each output through two flops of
1 ns each) and none went unknown again. The first ID read, sent right after the releases, was answered
NOT_READY at 1,007 ns because the ring still saw the core reset through its
synchronizer, and the second was answered OK with 0xAB5D0100, the ID that the
RTL read before release 1.2.

Clock switch
------------

The testbench resets the block with the minimum reset lengths, loads the
TWIDDLE, REFERENCE and MATRIX tables of the case over the ring, sets run, and
offers sweeps on the k-clock of the active mode. Sweeps 0 and 1 are captured
in fast mode, 2 and 3 in slow mode and 4 and 5 in fast mode again, one every
8,192 clk_kslow periods plus 5%, so that no sweep is dropped while the core
changes clock. Each switch is made as software makes it, after the capture of
the sweep before it and while that sweep is still being transformed and
correlated: a CTRL write that clears run, a CTRL write of the new clk_sel,
reads of STATUS until clk_active equals clk_sel and switching is 0, and a CTRL
write that sets run. TREADY is high on about 80% of clk_host cycles.

The testbench probes three internal nets, which the tracer finds in each
netlist: clk_core at the output of the switch's join gate in u_clk,
CTRL.clk_sel at the output of its register in u_regs, and the enables of the
two legs of the switch. It fails if any of these holds:

- a high or low phase of clk_core after the reset release is shorter than 5.0 ns,
- a rising edge of clk_core does not fall on a rising edge of the leg whose
  enable is set,
- a switch takes more than 8 clk_kslow periods, counted from the change of
  the CTRL.clk_sel register, which is the CTRL write taking effect in the
  core, to the first rising edge of clk_core after the new leg's enable has
  risen,
- an output word differs from the case's expected words in value, order or
  TLAST, or a word is missing or extra,
- SWEEPS_DONE is not the number of sweeps, or SWEEPS_DROPPED, SWEEPS_ABORTED
  or HOST_DROPPED is not 0.

On the placed database, with seeds 1 to 5, every run passed, and all 96 words
matched the model in each run. The finished database gave the same figures
with seed 1, as expected where the cells have no delay.

.. list-table:: Switch simulation on the placed database
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seeds 1 to 5
     - Limit
   * - Switch to slow, clk_kslow periods
     - 4.63
     - 3.87 to 4.63
     - 8
   * - Switch to fast, clk_kslow periods
     - 3.92
     - 3.85 to 4.34
     - 8
   * - Shortest clk_core high and low phase from clk_kfast
     - 5.556 ns
     - 5.556 ns
     - 5.0 ns
   * - Shortest clk_core high and low phase from clk_kslow
     - 8.334 ns
     - 8.334 ns
     - 5.0 ns
   * - Longest clk_core low phase, during a switch
     - 50.3 ns
     - 37.8 to 50.3 ns
     -
   * - clk_core pulses measured
     - 84,823
     -
     -

Note that the cells have no delay in this simulation, so a pulse keeps the
width of its source phase unless the switch cuts it or adds a glitch. A pulse
that unequal rise and fall delays narrow is not seen here. Each run times one
switch in each direction at the phase relation that its seed gives, so the
figures are samples, not a bound over all phases.

On the final layout
~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the switch simulation on the netlist written from the
layout's final database. To run it on its own after ``make eco``::

   make SIM_DB=build/flow/7_eco.odb switch-sim

On run 16 (the clean ``make signoff`` from a fresh clone at commit d7fb74f,
seed 1) it passed with these figures:

.. list-table:: Switch simulation on the routed netlist of run 16
   :header-rows: 1

   * - Figure
     - Run 16
     - Limit
   * - Switch to slow, clk_kslow periods
     - 3.96
     - 8
   * - Switch to fast, clk_kslow periods
     - 3.92
     - 8
   * - Shortest clk_core high and low phase from clk_kfast
     - 5.556 ns
     - 5.0 ns
   * - Shortest clk_core high and low phase from clk_kslow
     - 8.334 ns
     - 5.0 ns
   * - Longest clk_core low phase, during a switch
     - 39.227 ns
     -
   * - clk_core pulses measured
     - 84,988 (67,613 from clk_kfast, 17,375 from clk_kslow)
     -
   * - Output words compared with the model
     - 96 of 96 equal
     - all
   * - SWEEPS_DONE, SWEEPS_DROPPED, SWEEPS_ABORTED, HOST_DROPPED
     - 6, 0, 0, 0
     - 6, 0, 0, 0

An excerpt of its trace, from the switch to slow to the switch back to fast
(build/sim/switch-sim.log)::

   switch-sim: offering sweep 1 on clk_kfast at 308.0 us
   switch-sim: switching to slow at 313.7 us
   switch-sim: switch to slow: clk_sel at 315484.281 ns, enable at 315542.954 ns, first new pulse at 315550.288 ns, 3.96 clk_kslow cycles
   switch-sim: STATUS 00000002 after 1 reads
   switch-sim: sweep 0 delivered at 321.6 us
   switch-sim: offering sweep 2 on clk_kslow at 451.4 us
   switch-sim: sweep 1 delivered at 536.6 us
   switch-sim: offering sweep 3 on clk_kslow at 594.8 us
   switch-sim: switching to fast at 603.3 us
   switch-sim: switch to fast: clk_sel at 605107.784 ns, enable at 605168.565 ns, first new pulse at 605173.121 ns, 3.92 clk_kslow cycles
   switch-sim: STATUS 00000000 after 1 reads
   ...
   switch-sim: 96 words matched the model
   switch-sim: from clk_kfast: 67613 clk_core pulses, shortest high 5.556 ns, shortest low 5.556 ns
   switch-sim: from clk_kslow: 17375 clk_core pulses, shortest high 8.334 ns, shortest low 8.334 ns
   switch-sim: longest clk_core low phase 39.227 ns
   switch-sim: PASS

The figures equal run 15's. The cells have no delay in this simulation, so the
leaf buffers that run 16 added to the clock trees do not move them.

Fast mode at 95 MHz
-------------------

The fast laser runs at 95 MHz (clk_kfast 10.526 ns), and a layout that closes
at 95 MHz also serves a 90 MHz laser, so the reset and switch targets run each
simulation at both speeds. The other clocks keep their
periods. The 90 MHz testbenches are locked, so each 95 MHz testbench
(``sdm_reset95_tb`` and ``sdm_switch95_tb``) instantiates the 90 MHz one whole
and forces its clk_kfast to a 10.526 ns clock. Every check, limit and reset
length is therefore the locked testbench's own. The locked testbench's 11.111
ns clock keeps toggling the forced variable without effect. The switch
testbench draws the phase of clk_kfast from the seed (0 to 10.525 ns), and the
reset testbench starts it at 1.3 ns, as the locked one does.

Each 95 MHz testbench checks every phase of clk_kfast at the block's pin after
the first edge, and stops with a FAIL line at the first one that is not
5.263 ns within 1 ps. A force that does not take therefore fails the run long
before the locked testbench can print PASS. Each also prints the length of
every reset pulse and the rising edges of each clock that fall within it.

Results
~~~~~~~

Both speeds were first run on the routed netlist of run 23, the layout of
release 1.3, written from its ``7_eco.odb``, and every run passed. On run 37,
the layout of release 1.4.1 (DEF edbeaaaadcf5), as on run 25, the layout of
release 1.4, seed 1 gave the same switch
figures at both speeds (3.96 and 3.92 clk_kslow cycles at 90 MHz, 3.70 and
4.11 at 95 MHz, 96 of 96 words), the four reset runs passed, and the scan
shift passed through all eight chains. The cells have no delay here, so the
figures do not depend on the layout.

.. list-table:: Switch simulation on the routed netlist of run 23
   :header-rows: 1

   * - Figure
     - 95 MHz, seed 1
     - 95 MHz, seeds 1 to 5
     - 90 MHz, seeds 1 to 5
     - Limit
   * - Switch to slow, clk_kslow periods
     - 3.70
     - 3.70 to 4.28
     - 3.96 to 4.39
     - 8
   * - Switch to fast, clk_kslow periods
     - 4.11
     - 3.90 to 4.38
     - 3.85 to 4.34
     - 8
   * - Shortest clk_core high and low phase from clk_kfast
     - 5.263 ns
     - 5.263 ns
     - 5.556 ns
     - 5.0 ns
   * - Shortest clk_core high and low phase from clk_kslow
     - 8.334 ns
     - 8.334 ns
     - 8.334 ns
     - 5.0 ns
   * - Longest clk_core low phase, during a switch
     - 36.3 ns
     - 36.3 to 46.0 ns
     - 39.2 to 46.4 ns
     -
   * - clk_core pulses measured
     - 87,974 (70,584 from clk_kfast, 17,390 from clk_kslow)
     -
     -
     -
   * - Output words compared with the model
     - 96 of 96 equal
     - 96 of 96 equal in each run
     - 96 of 96 equal in each run
     - all
   * - SWEEPS_DONE, SWEEPS_DROPPED, SWEEPS_ABORTED, HOST_DROPPED
     - 6, 0, 0, 0
     - 6, 0, 0, 0
     - 6, 0, 0, 0
     - 6, 0, 0, 0

At 95 MHz each sweep is delivered sooner (sweep 0 at 311.5 us against
321.6 us at 90 MHz with seed 1), and the switches fall at other phases of
clk_kfast, so the switch lengths of one seed differ between the speeds. The
lines that the 95 MHz run adds to the trace of seed 1::

   switch-sim: clk_kfast forced to a 10.526 ns period with a phase of 7.621 ns
   switch-sim: rst_host_n low for 213.400 ns over 20 clk_kfast, 13 clk_kslow, 16 clk_host and 4 clk_ring edges
   switch-sim: rst_core_n low for 400.000 ns over 37 clk_kfast, 24 clk_kslow, 30 clk_host and 8 clk_ring edges
   switch-sim: rst_ring_n low for 400.000 ns over 37 clk_kfast, 24 clk_kslow, 30 clk_host and 8 clk_ring edges
   ...
   switch-sim: switch to slow: clk_sel at 315288.636 ns, enable at 315342.938 ns, first new pulse at 315350.272 ns, 3.70 clk_kslow cycles
   switch-sim: switch to fast: clk_sel at 605157.788 ns, enable at 605222.043 ns, first new pulse at 605226.306 ns, 4.11 clk_kslow cycles
   ...
   switch-sim: from clk_kfast: 70584 clk_core pulses, shortest high 5.263 ns, shortest low 5.263 ns
   switch-sim: PASS
   switch-sim: 196326 clk_kfast edges checked at the pin

In this run clk_kfast starts 7.6 ns late, so the 400 ns resets span 37 of its
edges. The reset testbench starts it at 1.3 ns, and there they span 38.

The four-state reset passed at 95 MHz on the RTL and on the netlist with the
same unknown times as at 90 MHz (each control output known 10 ns into the RTL
run and 12 ns into the netlist run, and never unknown again). The first ID
read after the releases was answered OK with 0xAB5D0101 at 1,307 ns, against
1,357 ns at 90 MHz.

Reset lengths at 95 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The specification (Resets) gives a minimum length for each reset. At 95 MHz
each still clears every clock, pipeline and handshake, because every step that
clk_kfast times becomes shorter and no other step changes. The cycles needed below follow
from the synchronizer and chain depths of the RTL. A two-flop synchronizer is
counted as three cycles, because its first flop can resolve a cycle late, and
a switch leg enable changes half a cycle after that, on the falling edge. The
four-stage chain that takes rst_core_n into clk_core is counted as five
cycles. The host and ring resets assert at once in their own domains, through
the asynchronous reset of their synchronizers, and reach clk_core through two
flops. A switch in progress can hold clk_core low, so those two flops are
counted after a switch of 8 clk_kslow periods in the worst case.

.. list-table:: Reset lengths against the synchronizer depths, clk_kfast at 10.526 ns
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cycles covered at 95 MHz
     - Cycles needed
     - Time needed
   * - rst_core_n, fast mode
     - 400 ns
     - 38.0 of clk_core (clk_kfast), 8.0 of clk_ring
     - 5 of clk_core for the chain, then 2 of clk_ring for the ring node
     - 152.6 ns
   * - rst_core_n, slow mode
     - 400 ns
     - 24.0 of clk_core (clk_kslow), 38.0 of clk_kfast, 8.0 of clk_ring
     - 3.5 of clk_kslow to close the slow leg, 3.5 of clk_kfast to open the
       fast leg, 5 of clk_core (now clk_kfast) for the chain, 2 of clk_ring
     - 247.8 ns
   * - rst_host_n
     - 213.4 ns
     - 16.0 of clk_host, 20.3 of clk_kfast, 12.8 of clk_kslow
     - none of clk_host, 3 of clk_core, after up to 8 of clk_kslow for a switch
     - 31.6 ns fast, 50.0 ns slow, 183.3 ns after a switch
   * - rst_ring_n
     - 400 ns
     - 8.0 of clk_ring, 38.0 of clk_kfast, 24.0 of clk_kslow
     - 4 of clk_ring to clear the ring node's input lines at power-up, 3 of
       clk_core, after up to 8 of clk_kslow for a switch
     - 200 ns for clk_ring, 183.3 ns for clk_core

The budget that the specification gives for the core reset (three clk_kslow
cycles of synchronization, the switch's 8 clk_kslow cycles and the four-stage
chain) takes 225.4 ns at 95 MHz, against 227.8 ns at 90 MHz. That leaves
174.6 ns of the 400 ns (3.5 clk_ring periods, and at least six clk_ring edges
of either direction) for the ring node to see the reset, 2.4 ns more than at
90 MHz. The host reset's worst case after a switch does not depend on
clk_kfast, and its margin stays 30.1 ns. No minimum length needs to change
for 95 MHz.

The simulations apply each minimum length once at one phase relation, in fast
mode, and from power-up. The core reset in slow mode is covered by this
derivation and by the RTL testbench's core_reset run, which holds one of
400 ns. With ``+period_ns=10.526`` the core_reset, host_reset and ring_reset
runs passed in the simulator on the RTL.

Spoiled inputs
--------------

Each simulation was seen to fail on a spoiled input. The targets below build
the spoiled input with ``scripts/sim_spoil.py``, run the simulation, and pass
only if it fails.

.. list-table::
   :header-rows: 1

   * - Command
     - Spoiled input
     - What the simulation reported
   * - ``make scan-sim-bad``
     - The last flop of chain 3 with its SCE pin tied to 0 in a copy of the netlist
     - Mismatches at ``scan_out[3]`` from cycle 928, and the first known bit after 86 shifts instead of 924
   * - ``make reset-sim-bad``
     - A copy of the RTL in which the host reset no longer clears m_axis_tlast
     - m_axis_tlast unknown for the whole run, at 90 and at 95 MHz
   * - ``make switch-sim-bad``
     - The fast leg's enable flop clocked on the rising edge of clk_kfast in a copy of the netlist
     - A clk_core high phase of 1.0 ns on the switch to slow, and a rising edge of clk_core without one of clk_kfast on the switch back, at 90 and at 95 MHz
   * - ``make reset-sim-bad`` and ``make switch-sim-bad``
     - A copy of each 95 MHz testbench without its force on clk_kfast, which then runs at 90 MHz
     - A clk_kfast phase of 5.556 ns at the pin, at 12.4 ns in the reset testbench and at 19.2 ns in the switch testbench

Limits
------

No simulation here uses timing from the layout, so the clock tree and the
wires add no delay, and hold or pulse-width effects of the layout are not seen
here. On the finished database the scan, reset and switch simulations (seed 1)
passed with the figures above, and each spoiled input failed as on the placed
database. Seeds 2 to 5 were run on the placed database only.

At 95 MHz the shortest clk_core phase in simulation is exactly the 5.263 ns
half period of clk_kfast, because the cells have no delay. The 0.263 ns that
the 5.0 ns limit leaves for duty-cycle distortion of the switch's gates and
the clock tree cannot be seen here, and is left to the static timing checks
of the layout.
