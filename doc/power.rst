Power
=====

Most of the power of Abha-SDM goes to its ten SRAMs. The sign-off command
measures power at tt_025C_1v80 on the workload run, with the toggle rate and
static probability of each pin taken from its simulation of the whole run.
That window is 1,326.7 us long, and its first 164 us or so load the tables
before the sweeps begin. SRAM power rests on the kit's typical-only SRAM
views, so it is an estimate, as is the specification's fixed 8 mW for each
SRAM, which the power figure adds to each macro.

In release 1.2 the SRAM clock pins run freely. The views give each clock
pin the same internal energy on every edge whether its port is enabled or
not, so an idle port draws as much clock power as a busy one. Release 1.3
gates clk0 with the enable of port 0 (csb0 low) and clk1 with the enable of
port 1 (csb1 low), through one sky130_fd_sc_hd__sdlclkp_4 for each port, so
each clock pin toggles only in the cycles where its port is enabled.

Running the split
-----------------

You split the power of a sign-off run with::

    make power-split POWER_RUN=build/signoff/loss

POWER_RUN is a sign-off output folder and defaults to build/signoff/full. The
script, scripts/power_split.py, prints the tables below in reStructuredText,
and ``--rst FILE`` writes them to a file as well. It reads the following from
the folder and the kit:

.. list-table::
   :header-rows: 1

   * - Input
     - Used for
   * - report.json
     - power_mw and its parts (macro, clock, sequential, combinational, pad)
   * - power/instances.tsv
     - each SRAM's internal and total power from the timer
   * - power/macro*.lib
     - the SRAM views that the power run read, for the energy per clock edge
   * - activity/activity.tcl
     - toggle rate of each clock pin and static probability of each csb pin
   * - layout/final.v
     - whether a clock gate drives an SRAM clock pin
   * - sign-off limits, ``[power.macro_mw]``
     - the fixed part of each SRAM
   * - sky130_fd_sc_hd__tt_025C_1v80.lib of the kit
     - internal energy of the clock gate cell

An SRAM's clock-pin part is its Liberty energy per edge times each clock
pin's toggle rate, and the rest of its power is its instances.tsv total less
that part. A port's active share is one less the static probability of its
csb pin. The script checks that macro_power_mw equals the SRAMs' totals in
instances.tsv plus the fixed part, that the parts add up to power_mw within
0.001 mW, and that no clock-pin part exceeds the SRAM's internal power in
instances.tsv. It prints a line starting with ``FAIL`` and exits non-zero
when an input is missing, a line cannot be parsed, an SRAM or one of its clk
or csb pins is missing from the activity, or a check does not hold. On a copy
of run 20's folder with the csb1 line of bank 5 removed from the activity, it
stopped with ``FAIL activity.tcl has no u_store.g_bank[5].u_bank.u_macro.csb1``.

When the netlist has a clock gate in front of an SRAM clock pin, the toggle
rate in the activity is already the gated one. The script then prints that
pin's measured clock-pin part beside the part expected from its share at the
clock rate on the gate's CLK pin.

Run 20
------

The figures in this section come from run 20, release 1.2's layout, signed
off at tt_025C_1v80 on the workload run in fast mode.

Each SRAM clock pin sees 1.7998e8 edges per second (clk_core at 90 MHz).
The views give 13.808 pJ per edge on each clock pin of a 512x32 macro and
9.589 pJ on the 256x32 twiddle macro, the same whatever the state of csb
and web. A clock pin therefore takes 2.485 mW on a bank or the reference
macro and 1.726 mW on the twiddle macro. Those parts account for all the
internal power of the SRAMs in instances.tsv.

.. list-table:: Power split of run 20
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share of total
   * - Fixed SRAM part, 10 x 8 mW
     - 80.000
     - 45.8%
   * - SRAM clock pins, 20 pins
     - 48.187
     - 27.6%
   * - Rest of SRAM power (pin switching and leakage)
     - 0.304
     - 0.2%
   * - Clock network
     - 13.928
     - 8.0%
   * - Sequential logic
     - 16.958
     - 9.7%
   * - Combinational logic
     - 15.337
     - 8.8%
   * - Total (power_mw)
     - 174.715
     - 100%

The report's macro_power_mw of 128.491 mW is the SRAMs' 48.491 mW in
instances.tsv plus the fixed 80 mW, which instances.tsv does not contain.
Nine 512x32 macros take 4.971 mW each on their clock pins and 0.022 to
0.035 mW besides, and the twiddle macro takes 3.452 and 0.036 mW.

The eight banks give the same csb static probabilities, so they share
one row below, whose powers are for each bank.

.. list-table:: Active share of each SRAM port on run 20
   :header-rows: 1

   * - SRAM
     - Port
     - csb high
     - Active share
     - Clock-pin part (mW)
     - Expected after gating (mW)
   * - u_corr.u_reference.u_macro
     - 0
     - 0.995712
     - 0.43%
     - 2.485
     - 0.011
   * - u_corr.u_reference.u_macro
     - 1
     - 0.890646
     - 10.94%
     - 2.485
     - 0.272
   * - u_fft.u_twiddle.u_macro
     - 0
     - 0.997856
     - 0.21%
     - 1.726
     - 0.004
   * - u_fft.u_twiddle.u_macro
     - 1
     - 0.279547
     - 72.05%
     - 1.726
     - 1.243
   * - u_store.g_bank[0] to [7].u_bank.u_macro, each
     - 0
     - 0.614043
     - 38.60%
     - 2.485
     - 0.959
   * - u_store.g_bank[0] to [7].u_bank.u_macro, each
     - 1
     - 0.626908
     - 37.31%
     - 2.485
     - 0.927

Expected power with the SRAM clocks gated
-----------------------------------------

The expected power_mw after gating is power_mw less, for each clock pin, its
clock-pin part times one less its share, plus the twenty clock gates. Each
gate is counted at the largest energy per edge in the typical Liberty tables
of its CLK pin (0.0145 pJ) and GCLK output (0.0294 pJ), both at the full clock
rate, and of its GATE pin (0.0214 pJ) at the csb toggle rate. The gate figure
is therefore an upper bound.

.. list-table:: Expected power of run 20's workload with the SRAM clocks gated
   :header-rows: 1

   * - Figure
     - Power (mW)
   * - power_mw of run 20
     - 174.715
   * - Clock-pin part removed by gating the 20 pins
     - -31.566
   * - 20 sky130_fd_sc_hd__sdlclkp_4 gates
     - +0.159
   * - Expected power_mw after gating
     - 143.308
   * - Floor, with all SRAM clocks stopped
     - 126.528

The goal for release 1.3 is a power_mw of at most 150 mW on the same workload
and window, and the expected 143.3 mW meets it by 6.7 mW. The estimate leaves
out two effects. The clock-tree wires to the SRAM pins also toggle less once
the pins are gated, which is not subtracted. The activity comes from a
simulation without cell delays, so glitch power is not counted, as in the
other power figures of the sign-off command.

Release 1.3 layout
------------------

Run 21 was the first layout with the twenty SRAM clock gates (DEF SHA-256
e936b617c458...), and run 23 is release 1.3's layout (DEF SHA-256
b932f1ac0087...). The whole sign-off command measured power_mw on the same
workload and window, against the goal of 150 mW, and ``make power-split`` on
each run's folder gives the split below.

.. list-table:: Run 20 against runs 21 and 23, mW
   :header-rows: 1

   * - Part
     - Run 20
     - Run 21
     - Run 23
   * - Fixed SRAM part
     - 80.000
     - 80.000
     - 80.000
   * - SRAM clock pins
     - 48.187
     - 16.621
     - 16.621
   * - Rest of the SRAMs
     - 0.304
     - 0.320
     - 0.319
   * - Clock network
     - 13.928
     - 14.352
     - 14.719
   * - Sequential logic
     - 16.958
     - 17.078
     - 16.965
   * - Combinational logic
     - 15.337
     - 15.103
     - 14.749
   * - power_mw
     - 174.715
     - 143.474
     - 143.373

The measured clock-pin part of the gated pins, from their real toggle rates in
the run's activity, equals the part that the ports' shares predicted, because
the schedule and the workload are unchanged. Run 21 came 0.17 mW above the
143.3 mW estimate: the clock network rose by 0.42 mW with the gates and the
tree stage's extra buffers, and the logic fell by 0.11 mW. On run 23 the
clock network rose by another 0.37 mW with the tree stage's six splits, the
ECO stage's clock change and the fifteen clkbuf_4 leaves of spare flops, and
the logic fell by 0.47 mW, as the tree stage gave the setup slack over 0.3 ns
back for area and power (cell area 470,501 um2 against 476,409 um2). With
every SRAM clock stopped run 23 would take 126.751 mW.

Run 37
------

Run 37 is release 1.4.1's layout, with clk_kfast at 95 MHz as on run 25,
release 1.4's. The sign-off command runs the workload at the fast mode's
period, over a window of 1,265.8 us.

.. list-table:: Power split of run 37 against run 25, fast mode at tt_025C_1v80
   :header-rows: 1

   * - Part
     - Run 25 (mW)
     - Run 37 (mW)
   * - Fixed SRAM part, 10 x 8 mW
     - 80.000
     - 80.000
   * - SRAM clock pins, 20 gated pins
     - 17.421
     - 17.421
   * - Rest of SRAM power
     - 0.321
     - 0.317
   * - Clock network
     - 15.592
     - 16.361
   * - Logic, sequential and combinational
     - 33.968 (17.911 and 16.057)
     - 33.913 (17.721 and 16.192)
   * - Total (power_mw), goal at most 150
     - 147.302
     - 148.011

The shares of enabled cycles did not move: each bank port is enabled in
38.32% (write) and 37.04% (read) of the window's cycles, the twiddle SRAM's
read port in 71.53%, the reference SRAM's read port in 10.86%, and both table
ports under 0.5%. The twenty gated pins take 17.421 mW, which equals the
shares times the clock rate, against 50.870 mW ungated. With every SRAM clock
stopped the layout would take 130.590 mW. The clock network took 0.77 mW more
than on run 25, with 883 tree buffers from the builder against 615 and about
twice the hold padding, most of it on scan inputs, whose cells toggle in the
functional modes too.
