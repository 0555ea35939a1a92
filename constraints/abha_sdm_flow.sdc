# Abha-SDM constraints for the layout flow

# Fast mode, with the scan enable left free so that the scan paths get hold repair
set active_clock clk_kfast
set idle_clock clk_kslow
set idle_gate u_clk.u_switch.u_slow_gate.u_cell
set sample_delay 5.0
set scan_free 1
source [file join [file dirname [info script]] abha_sdm_functional.tcl]
