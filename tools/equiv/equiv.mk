# Equivalence of the last placed netlist with the RTL

EQUIV_DB ?= $(FLOW_DIR)/2_place.odb
EQUIV_DIR = build/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_CLOCKS = clk_kfast, clk_kslow, clk_host, clk_ring, clk_scan
EQUIV_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__$(SLOW).lib $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)__$(SLOW).lib)

.PHONY: equiv equiv-bad

# Write the reference from the RTL, without the scan outputs that only the layout drives
$(EQUIV_DIR)/in/ref.v: $(RTL_LIST) $(RTL_FILES) $(KIT_DIR)/views.done
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $@ -f $(RTL_LIST) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Take the placed netlist, and a copy without the scan outputs
$(EQUIV_DIR)/in/net.v: $(EQUIV_DB) tools/equiv/netlist.tcl tools/equiv/strip_port.py
	@mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v \
	  $(PNR) -log $(EQUIV_DIR)/netlist.log tools/equiv/netlist.tcl > /dev/null || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	python3 tools/equiv/strip_port.py $(EQUIV_DIR)/in/placed.v $@ scan_out

# Hold scan off and prove every clock domain, with the macros compared at their pins
define equiv_job
	@mkdir -p $(EQUIV_DIR)
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(1)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$$(realpath $(EQUIV_LIBS) | paste -sd, - | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(2).json"; \
	  echo "log_file: $(2).log"; } > $(EQUIV_DIR)/$(2).yaml
endef

# Run in the real folder, because the checker refuses a path through a link.
# Only exit 0 is a proof.
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	$(call equiv_job,net.v,job)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; echo "equiv: exit $$status"; exit $$status

# Spoil one gate of the correlator's control in a copy and see the proof fail
# A spoiled gate deep in the combiner's adder leaves the checker undecided
# (exit 2), so the spoil goes to a gate whose difference reaches a register.
equiv-bad: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	sed '0,/sky130_fd_sc_hd__nand2_1 \\u_corr\./s//sky130_fd_sc_hd__nor2_1 \\u_corr./' $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/bad.v
	@cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/bad.v && { echo "equiv-bad: no correlator nand2_1 to spoil"; exit 1; } || true
	$(call equiv_job,bad.v,bad)
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) bad.yaml > bad_run.log 2>&1; status=$$?; \
	  grep 'Verdict' bad_run.log; \
	  if [ $$status -ne 1 ]; then echo "equiv-bad: exit $$status, not a found difference"; exit 1; fi
	@echo "equiv-bad: the proof failed on the spoiled netlist, as it must"
