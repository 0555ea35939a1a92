# Abha-SDM constraints, scan shift mode

source [file join [file dirname [info script]] abha_sdm_common.tcl]

# Clocks at the ports
# The switch's enable flops stay on the k-clocks in shift, so both are defined
create_clock -name clk_kfast -period $kfast_period [get_ports clk_kfast]
create_clock -name clk_kslow -period $kslow_period [get_ports clk_kslow]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# Put every register on clk_scan at the switch and the test multiplexers
set_case_analysis 1 [get_ports scan_mode]
# Hold the flops in shift, which is what this mode times
set_case_analysis 1 [get_ports scan_en]

# Switch output
# Name the core's branch of clk_scan clk_core, as in the functional modes
create_generated_clock -name clk_core -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [leaf_pin u_clk.u_switch.u_join.u_cell/Y]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [setup_uncertainty $kfast_period] [get_clocks clk_kfast]
set_clock_uncertainty -setup [setup_uncertainty $kslow_period] [get_clocks clk_kslow]
set_clock_uncertainty -setup [setup_uncertainty 40.0] [get_clocks {clk_scan clk_core}]
set_clock_uncertainty -hold 0.050 [all_clocks]

source /opt/signoff/sdc.tcl

# Scan chains
# Time each chain end against the clock of the register that it meets,
# because the chains are ordered by clock tree and the core's tree is deeper
# than those of the host and the ring
foreach port [get_ports {scan_in[*]}] {
  set chain_start [get_fanout -from $port -endpoints_only -only_cells -flat]
  set outside [at_mean_arrival [register_clock $chain_start {clk_core clk_scan}]]
  set_input_delay {*}$outside -max 10.0 $port
  set_input_delay {*}$outside -min 0.0 $port
}

foreach port [get_ports {scan_out[*]}] {
  set chain_end [get_fanin -to $port -startpoints_only -only_cells -flat]
  set outside [at_mean_arrival [register_clock $chain_end {clk_core clk_scan}]]
  set_output_delay {*}$outside -max 10.0 $port
  set_output_delay {*}$outside -min 0.0 $port
}

# Functional ports
# Keep the fast mode's budgets, against the clocks that these ports meet in
# shift, so that every port stays timed in this mode too
set sample_ports [get_ports {smp_data[*] smp_valid smp_sweep}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.0 $sample_ports
set_input_delay {*}$outside -min 0.0 $sample_ports

set stream_ports [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set outside [at_mean_arrival clk_scan]
set_output_delay {*}$outside -max 6.0 $stream_ports
set_output_delay {*}$outside -min 0.0 $stream_ports
set_input_delay {*}$outside -max 6.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 20.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Reset inputs
# Bound each asynchronous reset by one clk_kfast period, so that a release
# reaches the switch's synchronizers within a cycle
set reset_ports [get_ports {rst_core_n rst_host_n rst_ring_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $kfast_period
# Leave hold to the synchronizers, which resolve the release
set_false_path -hold -from $reset_ports

# Switch legs
# Bound the select into each leg and each leg's enable into the core by one
# clk_kfast period, as in the functional modes
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_kfast clk_kslow}] $kfast_period
# Leave hold to the two-flop synchronizers in the legs
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_kfast clk_kslow}]
# Bound the legs' enables into the core the same way
set_max_delay -ignore_clock_latency -from [get_clocks {clk_kfast clk_kslow}] -to [get_clocks clk_core] $kfast_period
# Leave hold to the two-flop synchronizers of clk_active
set_false_path -hold -from [get_clocks {clk_kfast clk_kslow}] -to [get_clocks clk_core]
# Bound each leg's enable into the other leg by one clk_kfast period
set_max_delay -ignore_clock_latency -from [get_clocks clk_kfast] -to [get_clocks clk_kslow] $kfast_period
# Leave hold to the two-flop synchronizers in the slow leg
set_false_path -hold -from [get_clocks clk_kfast] -to [get_clocks clk_kslow]
# Bound the slow leg's enable into the fast leg the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk_kslow] -to [get_clocks clk_kfast] $kfast_period
# Leave hold to the two-flop synchronizers in the fast leg
set_false_path -hold -from [get_clocks clk_kslow] -to [get_clocks clk_kfast]
