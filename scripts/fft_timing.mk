# Butterfly timing bench

# The bench macros write their logs to SIM_DIR, so these targets set it to their own folder
FFT_TIMING_DIR = build/fft_timing
FFT_TIMING_BAD_DIR = $(FFT_TIMING_DIR)/bad
FFT_TIMING_TB = $(SIM_TB)/sdm_tb_if.sv $(SIM_TB)/sdm_tb_pkg.sv $(SIM_TB)/sdm_bench_pkg.sv $(SIM_TB)/sdm_fft_timing_tb.sv
FFT_TIMING_STORE = $(filter %/sdm_store.sv,$(SIM_RTL_FILES))
FFT_TIMING_PLUSARGS ?= +case=stream +sweeps=3 +seed=1

.PHONY: fft-timing fft-timing-bad

fft-timing fft-timing-bad: SIM_DIR = $(FFT_TIMING_DIR)

fft-timing:
	@mkdir -p $(FFT_TIMING_DIR)
	@printf '%s\n' $(SIM_MEMORIES) $(SIM_RTL_FILES) $(FFT_TIMING_TB) > $(FFT_TIMING_DIR)/fft_timing.f
	$(call bench_check,fft-timing,sdm_fft_timing_tb,$(FFT_TIMING_DIR)/fft_timing.f,$(FFT_TIMING_PLUSARGS))

# Add a register stage between each bank write register and its macro in a copy of the
# RTL, so that results are written 10 cycles after their reads, and see the bench fail
# on the 9-cycle check. Then add a cycle to the read crossbar in another copy and see it
# fail on the read hop check.
fft-timing-bad:
	@rm -rf $(FFT_TIMING_BAD_DIR) && mkdir -p $(FFT_TIMING_BAD_DIR)
	python3 scripts/fft_timing_spoil.py write_late $(SIM_RTL_LIST) $(FFT_TIMING_BAD_DIR)/write_late
	@test "$$(diff $(FFT_TIMING_STORE) $(FFT_TIMING_BAD_DIR)/write_late/sdm_store.sv | grep -c '^> .*\.port0_.*_late)')" = 3 \
	  || { echo "fft-timing-bad: FAIL, the copy does not move exactly the three port 0 inputs of the bank macro"; exit 1; }
	@printf '%s\n' $(SIM_MEMORIES) $$(cat $(FFT_TIMING_BAD_DIR)/write_late/files.f) $(FFT_TIMING_TB) > $(FFT_TIMING_DIR)/fft_timing_write_late.f
	$(call bench_check_fails,fft-timing-write-late,sdm_fft_timing_tb,$(FFT_TIMING_DIR)/fft_timing_write_late.f,$(FFT_TIMING_PLUSARGS),fft_write_delay: .*written 10 cycles after its read)
	python3 scripts/fft_timing_spoil.py read_hop $(SIM_RTL_LIST) $(FFT_TIMING_BAD_DIR)/read_hop
	@test "$$(diff $(FFT_TIMING_STORE) $(FFT_TIMING_BAD_DIR)/read_hop/sdm_store.sv | grep -c '^> .*operand_[xy].* <= read_data')" = 2 \
	  || { echo "fft-timing-bad: FAIL, the copy does not register exactly the two read crossbar outputs"; exit 1; }
	@printf '%s\n' $(SIM_MEMORIES) $$(cat $(FFT_TIMING_BAD_DIR)/read_hop/files.f) $(FFT_TIMING_TB) > $(FFT_TIMING_DIR)/fft_timing_read_hop.f
	$(call bench_check_fails,fft-timing-read-hop,sdm_fft_timing_tb,$(FFT_TIMING_DIR)/fft_timing_read_hop.f,$(FFT_TIMING_PLUSARGS),fft_read_hop: .*input [xy] holds)
