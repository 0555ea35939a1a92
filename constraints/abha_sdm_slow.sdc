# Abha-SDM constraints, slow mode

set active_clock clk_kslow
set idle_clock clk_kfast
set idle_gate u_clk.u_switch.u_fast_gate.u_cell
set sample_delay 6.7
set scan_free 0
source [file join [file dirname [info script]] abha_sdm_functional.tcl]
