# Abha-SDM functional modes

source [file join [file dirname [info script]] abha_sdm_common.tcl]

# Clocks at the ports
create_clock -name clk_kfast -period $kfast_period [get_ports clk_kfast]
create_clock -name clk_kslow -period $kslow_period [get_ports clk_kslow]
create_clock -name clk_host -period 13.333 [get_ports clk_host]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# Select the functional clocks at the switch and the test multiplexers
set_case_analysis 0 [get_ports scan_mode]

# Hold shift off, except in the layout flow, which times the scan paths on
# the functional clocks to repair their hold
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Switch output
# Close the idle leg's gate, because once the switch has settled it passes
# exactly one leg and the idle k-clock never reaches clk_core
set_case_analysis 0 [leaf_pin $idle_gate/B]
# Name the switch output clk_core, traced through the gates alone so that its
# latency never runs through an enable flop
create_generated_clock -name clk_core -source [get_ports $active_clock] -master_clock $active_clock \
  -combinational [leaf_pin u_clk.u_switch.u_join.u_cell/Y]

# Uncertainty, 3% of each period for setup
set core_period [expr {$active_clock eq "clk_kfast" ? $kfast_period : $kslow_period}]
set_clock_uncertainty -setup [setup_uncertainty $kfast_period] [get_clocks clk_kfast]
set_clock_uncertainty -setup [setup_uncertainty $kslow_period] [get_clocks clk_kslow]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
set_clock_uncertainty -setup [setup_uncertainty 13.333] [get_clocks clk_host]
set_clock_uncertainty -setup [setup_uncertainty 50.0] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [all_clocks]

source /opt/signoff/sdc.tcl

# Sample bus
# The capture registers are on clk_core, which is the active k-clock after the
# switch, so the budget counts from clk_core's mean arrival at them. The
# k-clocks themselves reach only the switch's own flops.
set sample_ports [get_ports {smp_data[*] smp_valid smp_sweep}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $sample_delay $sample_ports
set_input_delay {*}$outside -min 0.0 $sample_ports

# Output stream
set stream_ports [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set outside [at_mean_arrival clk_host]
set_output_delay {*}$outside -max 6.0 $stream_ports
set_output_delay {*}$outside -min 0.0 $stream_ports
set_input_delay {*}$outside -max 6.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 20.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Scan chain inputs
# The scan flops check their scan inputs in these modes too, so the chain
# inputs get the budget that the layout flow repairs, against the clock of
# the register that each one meets. The flow times the enable as well.
if {$scan_free} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 2.0 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
} else {
  foreach port [get_ports {scan_in[*]}] {
    set chain_start [get_fanout -from $port -endpoints_only -only_cells -flat]
    set outside [at_mean_arrival [register_clock $chain_start {clk_core clk_host clk_ring}]]
    set_input_delay {*}$outside -max 2.0 $port
    set_input_delay {*}$outside -min 0.0 $port
  }
}

# Reset inputs
# Bound each asynchronous reset by one clk_kfast period, the shortest in the
# block, so that a release reaches every synchronizer within a cycle
set reset_ports [get_ports {rst_core_n rst_host_n rst_ring_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $kfast_period
# Leave hold to the synchronizers, which resolve the release
set_false_path -hold -from $reset_ports

# Output buffer between clk_core and clk_host
# Bound the Gray pointers and the held words by the faster clock's period, so
# that a pointer's bits and the words behind it reach the reader together
set buffer_bound [expr {min($core_period, 13.333)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host] $buffer_bound
# Leave hold to the two-flop synchronizers
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
# Bound the Gray read pointer back into the core the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core] $buffer_bound
# Leave hold to the two-flop synchronizers
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Ring queues between clk_ring and clk_core
# Bound the Gray pointers, the queued words and the core's reset state by one
# core period, so that a pointer's bits and its words arrive together
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
# Leave hold to the two-flop synchronizers
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Bound the response queue's pointer and words the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
# Leave hold to the two-flop synchronizers
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Switch legs
# Bound the select into the idle leg and that leg's enable into clk_core by
# one clk_kfast period, so that the switch completes on time
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $idle_clock] $kfast_period
# Leave hold to the two-flop synchronizers in the leg
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $idle_clock]
# Bound the idle leg's enable into clk_core the same way
set_max_delay -ignore_clock_latency -from [get_clocks $idle_clock] -to [get_clocks clk_core] $kfast_period
# Leave hold to the two-flop synchronizers of clk_active
set_false_path -hold -from [get_clocks $idle_clock] -to [get_clocks clk_core]
# Bound each leg's enable into the other leg by one clk_kfast period
set_max_delay -ignore_clock_latency -from [get_clocks clk_kfast] -to [get_clocks clk_kslow] $kfast_period
# Leave hold to the two-flop synchronizers in the slow leg
set_false_path -hold -from [get_clocks clk_kfast] -to [get_clocks clk_kslow]
# Bound the slow leg's enable into the fast leg the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk_kslow] -to [get_clocks clk_kfast] $kfast_period
# Leave hold to the two-flop synchronizers in the fast leg
set_false_path -hold -from [get_clocks clk_kslow] -to [get_clocks clk_kfast]
