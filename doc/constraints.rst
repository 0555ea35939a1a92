Abha-SDM constraints
====================

The constraints are written per mode: constraints/abha_sdm_fast.sdc,
abha_sdm_slow.sdc and abha_sdm_shift.sdc for sign-off, and
abha_sdm_flow.sdc for the layout flow, which is the fast mode with scan_en left
free so that the scan paths get hold repair. The functional modes share
abha_sdm_functional.tcl, and every mode sources abha_sdm_common.tcl, which
holds the port environment, the derates and the two k-clock periods.

Every value that follows the fast laser's k-clock is derived from
``kfast_period`` in abha_sdm_common.tcl, so a change of speed grade is one
line there and the matching entry in design.json and the limits. Setup
uncertainty is 3% of each period, rounded up to the picosecond by
``setup_uncertainty``. Hold uncertainty is 0.05 ns on every clock.

Clocks
------

.. list-table:: Clocks at 95 MHz
   :header-rows: 1

   * - Clock
     - Modes
     - Period
     - Setup uncertainty
     - Derivation
   * - clk_kfast
     - fast, slow, shift
     - 10.526 ns
     - 0.316 ns
     - ``kfast_period``, 3% rounded up
   * - clk_kslow
     - fast, slow, shift
     - 16.667 ns
     - 0.501 ns
     - ``kslow_period``, 3% rounded up
   * - clk_core
     - fast
     - 10.526 ns
     - 0.316 ns
     - generated at the switch output from clk_kfast, so it takes ``kfast_period``
   * - clk_core
     - slow
     - 16.667 ns
     - 0.501 ns
     - generated from clk_kslow
   * - clk_core
     - shift
     - 40 ns
     - 1.2 ns
     - generated from clk_scan
   * - clk_host
     - fast, slow
     - 13.333 ns
     - 0.400 ns
     - port clock
   * - clk_ring
     - fast, slow
     - 50 ns
     - 1.5 ns
     - port clock
   * - clk_scan
     - shift
     - 40 ns
     - 1.2 ns
     - port clock

clk_core is a combinational generated clock on the switch's join gate, so its
latency is traced through the switch gates alone and never through an enable
flop. The idle leg's gate is held closed by case analysis in each functional
mode, because once the switch has settled the idle k-clock never reaches
clk_core.

Bounds
------

Each asynchronous path is bounded by a maximum delay with the clock latency
left out, and its hold is left to the synchronizers that resolve it. The table
gives each bound at 95 MHz.

.. list-table:: Maximum delays at 95 MHz
   :header-rows: 1

   * - Path
     - Modes
     - Bound
     - Derivation
     - Reason
   * - rst_core_n, rst_host_n, rst_ring_n to every register
     - fast, slow, shift
     - 10.526 ns
     - one ``kfast_period``
     - a release reaches every synchronizer within one cycle of the fastest clock
   * - clk_core to clk_host and back (output buffer)
     - fast
     - 10.526 ns
     - min(clk_core period, 13.333 ns)
     - a Gray pointer's bits and the words behind it reach the reader together
   * - clk_core to clk_host and back (output buffer)
     - slow
     - 13.333 ns
     - min(clk_core period, 13.333 ns)
     - as above
   * - clk_ring to clk_core and back (ring queues)
     - fast
     - 10.526 ns
     - one clk_core period
     - a pointer's bits and its queued words arrive together
   * - clk_ring to clk_core and back (ring queues)
     - slow
     - 16.667 ns
     - one clk_core period
     - as above
   * - clk_core to the idle k-clock, idle k-clock to clk_core
     - fast, slow
     - 10.526 ns
     - one ``kfast_period``
     - the select and the idle leg's enable keep the switch within its 8 clk_kslow cycles
   * - clk_kfast to clk_kslow and back (leg enables)
     - fast, slow, shift
     - 10.526 ns
     - one ``kfast_period``
     - as above
   * - clk_core to both k-clocks and back
     - shift
     - 10.526 ns
     - one ``kfast_period``
     - the switch's enable flops stay on the k-clocks in shift

Ports
-----

The port budgets are the specification's, in nanoseconds, and do not follow
the k-clock period. Inputs and outputs are timed against the mean arrival of
the clock at the registers that they meet.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
     - Clock
   * - smp_data, smp_valid, smp_sweep
     - fast, shift
     - input 5.0 ns
     - clk_core
   * - smp_data, smp_valid, smp_sweep
     - slow
     - input 6.7 ns
     - clk_core
   * - m_axis_tdata, m_axis_tlast, m_axis_tvalid
     - fast, slow, shift
     - output 6.0 ns
     - clk_host (clk_scan in shift)
   * - m_axis_tready
     - fast, slow, shift
     - input 6.0 ns
     - clk_host (clk_scan in shift)
   * - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - fast, slow, shift
     - 20.0 ns each way
     - clk_ring (clk_scan in shift)
   * - scan_in
     - fast, slow
     - input 2.0 ns
     - the clock of the chain's first register
   * - scan_in, scan_out
     - shift
     - 10.0 ns each way
     - the clock of the chain's first or last register

Every input is driven by sky130_fd_sc_hd__buf_4 and every output loads
10 fF. The maximum transition is 0.75 ns. Cell and net delays are derated by
5% each way, and the SRAM macros by 10%, since they have a typical view only.

Release 1.3
-----------

Release 1.3 was closed at 90 MHz, with clk_kfast and the fast mode's clk_core
at 11.111 ns and 0.333 ns of setup uncertainty in the limits (0.334 ns in its
constraints) and every bound above at 11.111 ns. Its commit keeps its own
limits and constraints, so you rebuild it as described in the README.
