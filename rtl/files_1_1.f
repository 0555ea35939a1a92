rtl/sdm_sync.sv
rtl/sdm_icg.sv
rtl/sdm_sram_512x32.sv
rtl/sdm_sram_256x32.sv
rtl/sdm_clknand.sv
rtl/sdm_clknand3.sv
rtl/sdm_clkmux.sv
rtl/sdm_clkswitch.sv
rtl/sdm_reset_sync.sv
rtl/sdm_clk.sv
rtl/sdm_scan_gate.sv
rtl/sdm_window_rom.sv
rtl/sdm_ingest.sv
rtl/sdm_store.sv
rtl/sdm_bfly.sv
rtl/sdm_fft.sv
rtl/sdm_corr_lane.sv
rtl/sdm_corr_peak.sv
rtl/sdm_corr.sv
rtl/sdm_comb.sv
rtl/sdm_afifo.sv
rtl/sdm_host.sv
rtl/sdm_ring_node.sv
rtl/sdm_ring.sv
rtl/release_1_1/sdm_regs.sv
rtl/abha_sdm.sv
