# Netlist simulations

include tools/sim.mk

SIM_DIR = build/sim
SIM_TB = tb
SIM_RTL_LIST = rtl/files.f
SIM_RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(SIM_RTL_LIST) 2>/dev/null | grep -v '^[-+]')
SIM_DB ?= $(FLOW_DIR)/2_place.odb
SIM_NETLIST = $(SIM_DIR)/netlist.v
SIM_CASE ?= tests/cases/stream
SIM_SWEEPS ?= 6
SIM_MEMORIES = $(SIM_TB)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SIM_TB)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: bench-run scan-sim scan-sim-bad reset-sim reset-sim-bad switch-sim switch-sim-bad sram-bench sram-bench-bad

# Run one simulation, show its progress lines, and pass only on exit 0 with a PASS line.
# Arguments: name, top, file list, include folders, defines, plusargs.
define sim_check
	@echo "$(1): $(2) on $(3)"
	@( $(call sim_run,$(2),$(3),$(4),$(5),$(6)); echo $$? > $(SIM_DIR)/$(1).status ) 2>&1 \
	  | tee $(SIM_DIR)/$(1).log | grep --line-buffered -E '^[a-z]+-sim: '
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" = 0 ] && grep -q -E '^[a-z]+-sim: PASS' $(SIM_DIR)/$(1).log; then \
	  echo "$(1): PASS, log in $(SIM_DIR)/$(1).log"; else echo "$(1): FAIL, log in $(SIM_DIR)/$(1).log"; exit 1; fi
endef

# Run a simulation that must fail on a spoiled input
define sim_check_fails
	@echo "$(1): $(2) on $(3), which must fail"
	@( $(call sim_run,$(2),$(3),$(4),$(5),$(6)); echo $$? > $(SIM_DIR)/$(1).status ) 2>&1 \
	  | tee $(SIM_DIR)/$(1).log | grep --line-buffered -E '^[a-z]+-sim: '
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" != 0 ] && grep -q -E '^[a-z]+-sim: FAIL' $(SIM_DIR)/$(1).log; then \
	  echo "$(1): PASS, the simulation failed on the spoiled input"; \
	  else echo "$(1): FAIL, the simulation did not fail on the spoiled input"; exit 1; fi
endef

# Write the netlist of the layout database, every time, so that it follows SIM_DB
$(SIM_NETLIST): FORCE
	@mkdir -p $(SIM_DIR)
	@test -f $(SIM_DB) || { echo "sim-netlist: FAIL no database $(SIM_DB)"; exit 1; }
	SIM_DB=$(SIM_DB) SIM_NETLIST=$@ $(PNR) -log $(SIM_DIR)/netlist.log scripts/sim_netlist.tcl > /dev/null \
	  || { tail -20 $(SIM_DIR)/netlist.log; exit 1; }
	@tail -1 $(SIM_DIR)/netlist.log

$(SIM_NETLIST): THREADS = 4

# Trace the chains and find the clock nets that the harnesses probe
$(SIM_DIR)/scan_chains.svh: $(SIM_NETLIST) scripts/sim_trace.py
	python3 scripts/sim_trace.py $(SIM_NETLIST) --lengths $@ --report $(SIM_DIR)/scan_chains.txt \
	  --probes $(SIM_DIR)/probes.svh

# Scan shift through every chain
scan-sim: $(SIM_DIR)/scan_chains.svh
	@printf '%s\n' $(SIM_TB)/netlist/sdm_scan_tb.sv $(SIM_NETLIST) $(SIM_MEMORIES) > $(SIM_DIR)/scan.f
	$(call sim_check,scan-sim,sdm_scan_tb,$(SIM_DIR)/scan.f,$(SIM_DIR))

# Tie one flop's shift enable low and see the scan simulation fail
scan-sim-bad: $(SIM_DIR)/scan_chains.svh
	python3 scripts/sim_spoil.py scan $(SIM_NETLIST) $(SIM_DIR)/scan_chains.txt $(SIM_DIR)/scan_bad.v
	@printf '%s\n' $(SIM_TB)/netlist/sdm_scan_tb.sv $(SIM_DIR)/scan_bad.v $(SIM_MEMORIES) > $(SIM_DIR)/scan_bad.f
	$(call sim_check_fails,scan-sim-bad,sdm_scan_tb,$(SIM_DIR)/scan_bad.f,$(SIM_DIR))

# Four-state reset of the RTL and of the netlist, with clk_kfast at 90 MHz, then at 95 MHz
RESET95_TB = $(SIM_TB)/netlist/sdm_reset95_tb.sv $(SIM_TB)/netlist/sdm_reset_tb.sv

reset-sim: $(SIM_NETLIST)
	@printf '%s\n' $(SIM_TB)/netlist/sdm_reset_tb.sv $(SIM_RTL_FILES) $(SIM_MEMORIES) > $(SIM_DIR)/reset_rtl.f
	$(call sim_check,reset-sim-rtl,sdm_reset_tb,$(SIM_DIR)/reset_rtl.f)
	@printf '%s\n' $(SIM_TB)/netlist/sdm_reset_tb.sv $(SIM_NETLIST) $(SIM_MEMORIES) > $(SIM_DIR)/reset_netlist.f
	$(call sim_check,reset-sim-netlist,sdm_reset_tb,$(SIM_DIR)/reset_netlist.f)
	@printf '%s\n' $(RESET95_TB) $(SIM_RTL_FILES) $(SIM_MEMORIES) > $(SIM_DIR)/reset95_rtl.f
	$(call sim_check,reset-sim-95-rtl,sdm_reset95_tb,$(SIM_DIR)/reset95_rtl.f)
	@printf '%s\n' $(RESET95_TB) $(SIM_NETLIST) $(SIM_MEMORIES) > $(SIM_DIR)/reset95_netlist.f
	$(call sim_check,reset-sim-95-netlist,sdm_reset95_tb,$(SIM_DIR)/reset95_netlist.f)

# Drop the reset of m_axis_tlast from a copy of the RTL and see both reset simulations fail.
# Then drop the force from a copy of the 95 MHz testbench, which leaves clk_kfast
# at 90 MHz, and see its clock check fail.
reset-sim-bad:
	@mkdir -p $(SIM_DIR)
	python3 scripts/sim_spoil.py reset $(SIM_RTL_LIST) $(SIM_DIR)/reset_bad
	@printf '%s\n' $(SIM_TB)/netlist/sdm_reset_tb.sv $$(cat $(SIM_DIR)/reset_bad/files.f) $(SIM_MEMORIES) > $(SIM_DIR)/reset_bad.f
	$(call sim_check_fails,reset-sim-bad,sdm_reset_tb,$(SIM_DIR)/reset_bad.f)
	@printf '%s\n' $(RESET95_TB) $$(cat $(SIM_DIR)/reset_bad/files.f) $(SIM_MEMORIES) > $(SIM_DIR)/reset95_bad.f
	$(call sim_check_fails,reset-sim-95-bad,sdm_reset95_tb,$(SIM_DIR)/reset95_bad.f)
	@sed '/force bench\.clk_kfast/d' $(SIM_TB)/netlist/sdm_reset95_tb.sv > $(SIM_DIR)/sdm_reset95_unforced_tb.sv
	@test "$$(diff $(SIM_TB)/netlist/sdm_reset95_tb.sv $(SIM_DIR)/sdm_reset95_unforced_tb.sv | grep -c '^< .*force ')" = 1 \
	  || { echo "reset-sim-95-unforced: FAIL, the copy does not drop exactly one force"; exit 1; }
	@printf '%s\n' $(SIM_DIR)/sdm_reset95_unforced_tb.sv $(SIM_TB)/netlist/sdm_reset_tb.sv $(SIM_RTL_FILES) \
	  $(SIM_MEMORIES) > $(SIM_DIR)/reset95_unforced.f
	$(call sim_check_fails,reset-sim-95-unforced,sdm_reset95_tb,$(SIM_DIR)/reset95_unforced.f)

# Switch fast, slow, fast under the stream case, with clk_kfast at 90 MHz, then at 95 MHz
SWITCH_PLUSARGS = +case=$(SIM_CASE) +sweeps=$(SIM_SWEEPS)

SWITCH95_TB = $(SIM_TB)/netlist/sdm_switch95_tb.sv $(SIM_TB)/netlist/sdm_switch_tb.sv

switch-sim: $(SIM_DIR)/scan_chains.svh
	@printf '%s\n' $(SIM_TB)/netlist/sdm_switch_tb.sv $(SIM_NETLIST) $(SIM_MEMORIES) > $(SIM_DIR)/switch.f
	$(call sim_check,switch-sim,sdm_switch_tb,$(SIM_DIR)/switch.f,$(SIM_DIR),NETLIST_PROBES,$(SWITCH_PLUSARGS))
	@printf '%s\n' $(SWITCH95_TB) $(SIM_NETLIST) $(SIM_MEMORIES) > $(SIM_DIR)/switch95.f
	$(call sim_check,switch-sim-95,sdm_switch95_tb,$(SIM_DIR)/switch95.f,$(SIM_DIR),NETLIST_PROBES,$(SWITCH_PLUSARGS))

# Clock the fast leg's enable on the wrong edge and see both switch simulations fail.
# Then drop the force from a copy of the 95 MHz testbench and see its clock check fail.
switch-sim-bad: $(SIM_DIR)/scan_chains.svh
	python3 scripts/sim_spoil.py switch $(SIM_NETLIST) $(SIM_DIR)/switch_bad.v
	@printf '%s\n' $(SIM_TB)/netlist/sdm_switch_tb.sv $(SIM_DIR)/switch_bad.v $(SIM_MEMORIES) > $(SIM_DIR)/switch_bad.f
	$(call sim_check_fails,switch-sim-bad,sdm_switch_tb,$(SIM_DIR)/switch_bad.f,$(SIM_DIR),NETLIST_PROBES,$(SWITCH_PLUSARGS))
	@printf '%s\n' $(SWITCH95_TB) $(SIM_DIR)/switch_bad.v $(SIM_MEMORIES) > $(SIM_DIR)/switch95_bad.f
	$(call sim_check_fails,switch-sim-95-bad,sdm_switch95_tb,$(SIM_DIR)/switch95_bad.f,$(SIM_DIR),NETLIST_PROBES,$(SWITCH_PLUSARGS))
	@sed '/force bench\.clk_kfast/d' $(SIM_TB)/netlist/sdm_switch95_tb.sv > $(SIM_DIR)/sdm_switch95_unforced_tb.sv
	@test "$$(diff $(SIM_TB)/netlist/sdm_switch95_tb.sv $(SIM_DIR)/sdm_switch95_unforced_tb.sv | grep -c '^< .*force ')" = 1 \
	  || { echo "switch-sim-95-unforced: FAIL, the copy does not drop exactly one force"; exit 1; }
	@printf '%s\n' $(SIM_DIR)/sdm_switch95_unforced_tb.sv $(SIM_TB)/netlist/sdm_switch_tb.sv $(SIM_NETLIST) \
	  $(SIM_MEMORIES) > $(SIM_DIR)/switch95_unforced.f
	$(call sim_check_fails,switch-sim-95-unforced,sdm_switch95_tb,$(SIM_DIR)/switch95_unforced.f,$(SIM_DIR),NETLIST_PROBES,$(SWITCH_PLUSARGS))

# One run of a testbench on a file list
BENCH_TOP ?= abha_sdm_tb

bench-run:
	@test -f '$(BENCH_LIST)' || { echo "bench-run: no file list '$(BENCH_LIST)'"; exit 2; }
	$(call bench_run,$(BENCH_TOP),$(BENCH_LIST),$(BENCH_PLUSARGS))

# Run a testbench, show its progress lines, and pass only on exit 0 with BENCH PASS and no BENCH FAIL.
# Arguments: name, top, file list, plusargs.
define bench_check
	@echo "$(1): $(2) on $(3) with $(4)"
	@( $(call bench_run,$(2),$(3),$(4)); echo $$? > $(SIM_DIR)/$(1).status ) 2>&1 \
	  | tee $(SIM_DIR)/$(1).log | grep --line-buffered -E '^(\[|ERROR|BENCH )' || true
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" = 0 ] && grep -q -x 'BENCH PASS' $(SIM_DIR)/$(1).log \
	  && ! grep -q -x 'BENCH FAIL' $(SIM_DIR)/$(1).log; then \
	  echo "$(1): PASS, log in $(SIM_DIR)/$(1).log"; else echo "$(1): FAIL, log in $(SIM_DIR)/$(1).log"; exit 1; fi
endef

# Run a testbench that must fail on a spoiled input, with an error line that matches the last argument
define bench_check_fails
	@echo "$(1): $(2) on $(3) with $(4), which must fail"
	@( $(call bench_run,$(2),$(3),$(4)); echo $$? > $(SIM_DIR)/$(1).status ) 2>&1 \
	  | tee $(SIM_DIR)/$(1).log | grep --line-buffered -E '^(\[|ERROR|BENCH )' || true
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" != 0 ] && grep -q -x 'BENCH FAIL' $(SIM_DIR)/$(1).log \
	  && ! grep -q -x 'BENCH PASS' $(SIM_DIR)/$(1).log && grep -q -E '^ERROR.*$(5)' $(SIM_DIR)/$(1).log; then \
	  echo "$(1): PASS, the bench failed on the spoiled input"; \
	  else echo "$(1): FAIL, the bench did not fail on the spoiled input"; exit 1; fi
endef

# Clock gates of the two SRAM wrappers, in their own unit bench
SRAM_BENCH_RTL = rtl/sdm_icg.sv rtl/sdm_sram_512x32.sv rtl/sdm_sram_256x32.sv
SRAM_BENCH_PLUSARGS = +test=gates,random +seed=1
SRAM_BAD_DIR = $(SIM_DIR)/sram_bad

sram-bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_TB)/sdm_sram_tb.sv $(SRAM_BENCH_RTL) $(SIM_MEMORIES) > $(SIM_DIR)/sram.f
	$(call bench_check,sram-bench,sdm_sram_tb,$(SIM_DIR)/sram.f,$(SRAM_BENCH_PLUSARGS))

# Tie the enable of u_bank's port 1 gate high in a copy of the wrappers and see the bench fail
sram-bench-bad:
	@rm -rf $(SRAM_BAD_DIR) && mkdir -p $(SRAM_BAD_DIR)
	@cp rtl/sdm_sram_512x32.sv rtl/sdm_sram_256x32.sv $(SRAM_BAD_DIR)/
	@sed -i "/u_port1_gate/,/);/s/(port1_enable)/(1'b1)/" $(SRAM_BAD_DIR)/sdm_sram_512x32.sv
	@test "$$(diff rtl/sdm_sram_512x32.sv $(SRAM_BAD_DIR)/sdm_sram_512x32.sv | grep -c "^> .*\.enable .*(1'b1)")" = 1 \
	  || { echo "sram-bench-bad: FAIL, the copy does not tie exactly one gate enable high"; exit 1; }
	@printf '%s\n' $(SIM_TB)/sdm_sram_tb.sv rtl/sdm_icg.sv $(SRAM_BAD_DIR)/sdm_sram_512x32.sv \
	  $(SRAM_BAD_DIR)/sdm_sram_256x32.sv $(SIM_MEMORIES) > $(SIM_DIR)/sram_bad.f
	$(call bench_check_fails,sram-bench-bad,sdm_sram_tb,$(SIM_DIR)/sram_bad.f,$(SRAM_BENCH_PLUSARGS),u_bank\.u_macro\.clk1)
