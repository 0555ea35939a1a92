# Abha-SDM build

include tools/tools.mk

DESIGN = abha_sdm
PYTHON_EXE ?= python3
RTL_LIST ?= rtl/files.f
SDC_FILE ?= constraints/$(DESIGN)_flow.sdc
SDC_SOURCES = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.tcl))

SYNTH_DIR = build/synth
FLOW_DIR = build/flow
KIT_DIR = $(FLOW_DIR)/kit

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW = ss_100C_1v60

# Cells that synthesis and repair must not use. Flops with an enable have a
# slow scan twin, and the scan flops are placed only by scan insertion.
DONT_USE_CELLS = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null | grep -v '^[-+]')
SRAM_VIEWS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef $(foreach corner,$(CORNERS),$(KIT_DIR)/$(sram)__$(corner).lib))
FLOW_SCRIPTS = flow/config.tcl flow/setup.tcl

export DESIGN_TOP = $(DESIGN)
export RTL_LIST SDC_FILE SYNTH_DIR THREADS DONT_USE_CELLS
export SLOW_LIB_FILES = $(CELL_DIR)/lib/sky130_fd_sc_hd__$(SLOW).lib $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)__$(SLOW).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export PNR_DIR = $(FLOW_DIR)
export VIEWS_DIR = $(KIT_DIR)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts groute route final gds eco handoff picture gate-picture check-floorplan check-floorplan-bad check-spares check-spares-layout check-spares-bad check-layout check-clock check-clock-bad check-pulse check-pulse-bad path-classes timing reset-report clean-flow FORCE

all: place

comma = ,
space = $(subst ,, )

# Write a stamp of its inputs' content, replaced only when the content changes
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1) $(1).new; then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# SRAM views for the flow
$(KIT_DIR)/inputs.sha: FORCE
	$(call stamp,$@,scripts/sram_views.py $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib),$(CORNERS))

$(KIT_DIR)/views.done: $(KIT_DIR)/inputs.sha
	python3 scripts/sram_views.py $(SRAM_DIR) $(KIT_DIR) $(subst $(space),$(comma),$(CORNERS)) $(SRAMS)
	touch $@

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE $(KIT_DIR)/views.done
	$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) $(SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS),$(DONT_USE_CELLS) $(SLOW))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN).v

# Floorplan, pins, power grid and scan swap
$(FLOW_DIR)/1_floorplan.sha: FORCE $(SYNTH_DIR)/$(DESIGN).v
	$(call stamp,$@,$(NETLIST) $(SDC_SOURCES) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(SRAM_VIEWS),$(CORNERS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha
	$(PNR) -log $(FLOW_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }
	@grep -E '^(floorplan|pins|scan):' $(FLOW_DIR)/1_floorplan.log

floorplan: $(FLOW_DIR)/1_floorplan.odb

# Global placement, scan stitching and legalization
$(FLOW_DIR)/2_place.sha: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.sha $(SDC_SOURCES) $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl flow/spares.tcl,$(PLACE_TIMING) $(PLACE_REPAIR))

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/2_place.sha
	$(PNR) -log $(FLOW_DIR)/2_place.log flow/place.tcl > /dev/null || { tail -20 $(FLOW_DIR)/2_place.log; exit 1; }
	@grep -E '^(place|scan):|^worst slack|^tns|^Design area' $(FLOW_DIR)/2_place.log

place: $(FLOW_DIR)/2_place.odb

# Clock trees and timing repair at both corners
$(FLOW_DIR)/3_cts.sha: FORCE $(FLOW_DIR)/2_place.odb
	$(call stamp,$@,$(FLOW_DIR)/2_place.sha $(SDC_SOURCES) $(FLOW_SCRIPTS) flow/cts.tcl flow/reset_tree.tcl flow/reset_procs.tcl $(CTS_HOOK),)

$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/3_cts.sha
	$(PNR) -log $(FLOW_DIR)/3_cts.log flow/cts.tcl > /dev/null || { tail -20 $(FLOW_DIR)/3_cts.log; exit 1; }
	@grep -E '^(cts):|^worst slack|^tns|^Design area' $(FLOW_DIR)/3_cts.log

cts: $(FLOW_DIR)/3_cts.odb

# Global route, timing repair on its wires, and antenna repair
$(FLOW_DIR)/4_groute.sha: FORCE $(FLOW_DIR)/3_cts.odb
	$(call stamp,$@,$(FLOW_DIR)/3_cts.sha $(SDC_SOURCES) $(FLOW_SCRIPTS) flow/groute.tcl,)

$(FLOW_DIR)/4_groute.odb: $(FLOW_DIR)/4_groute.sha
	$(PNR) -log $(FLOW_DIR)/4_groute.log flow/groute.tcl > /dev/null || { tail -20 $(FLOW_DIR)/4_groute.log; exit 1; }
	@grep -E '^(groute):|^worst slack|^tns|^Design area|overflow' $(FLOW_DIR)/4_groute.log

groute: $(FLOW_DIR)/4_groute.odb

# Detailed route
$(FLOW_DIR)/5_route.sha: FORCE $(FLOW_DIR)/4_groute.odb
	$(call stamp,$@,$(FLOW_DIR)/4_groute.sha $(FLOW_SCRIPTS) flow/route.tcl,)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha
	$(PNR) -log $(FLOW_DIR)/5_route.log flow/route.tcl > /dev/null || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	@grep -E '^(route):' $(FLOW_DIR)/5_route.log

route: $(FLOW_DIR)/5_route.odb

# Fill, final database, DEF and netlist
$(FLOW_DIR)/6_final.sha: FORCE $(FLOW_DIR)/5_route.odb
	$(call stamp,$@,$(FLOW_DIR)/5_route.sha $(SDC_SOURCES) $(FLOW_SCRIPTS) flow/finish.tcl,)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha
	$(PNR) -log $(FLOW_DIR)/6_final.log flow/finish.tcl > /dev/null || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep -E '^worst slack|^tns|^Design area' $(FLOW_DIR)/6_final.log

final: $(FLOW_DIR)/6_final.odb

# GDS with the cell and SRAM layouts merged
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }
	@cat $(FLOW_DIR)/6_gds.log

gds: $(FLOW_DIR)/6_final.gds

# Offset of the switch's join from the k-clock port in each functional mode
$(FLOW_DIR)/6_final_join_%.txt: $(FLOW_DIR)/6_final.odb flow/clock_join.tcl
	JOIN_MODE=$* JOIN_FILE=$@ $(PNR) -log $(FLOW_DIR)/6_final_join_$*.log flow/clock_join.tcl > /dev/null || { tail -20 $(FLOW_DIR)/6_final_join_$*.log; exit 1; }
	@grep -E '^join:' $(FLOW_DIR)/6_final_join_$*.log

# Scripted change on the routed design for the last violations
$(FLOW_DIR)/7_eco.sha: FORCE $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_join_fast.txt $(FLOW_DIR)/6_final_join_slow.txt
	$(call stamp,$@,$(FLOW_DIR)/6_final.sha $(FLOW_DIR)/6_final_join_fast.txt $(FLOW_DIR)/6_final_join_slow.txt $(SDC_SOURCES) constraints/$(DESIGN)_shift.sdc $(FLOW_SCRIPTS) flow/eco.tcl flow/reset_procs.tcl flow/spares.tcl $(ECO_HOOK),)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.sha
	$(PNR) -log $(FLOW_DIR)/7_eco.log flow/eco.tcl > /dev/null || { tail -20 $(FLOW_DIR)/7_eco.log; exit 1; }
	@grep -E '^(eco):|^worst slack|^tns|^Design area' $(FLOW_DIR)/7_eco.log

$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/7_eco.def $@ > $(FLOW_DIR)/7_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_gds.log; exit 1; }
	@cat $(FLOW_DIR)/7_gds.log

eco: $(FLOW_DIR)/7_eco.gds

# Layout that the checks and simulations read
LAYOUT_DB = $(FLOW_DIR)/7_eco.odb
LAYOUT_DIR = $(dir $(LAYOUT_DB))

# Layout picture of the placed design
$(FLOW_DIR)/2_place.png: $(FLOW_DIR)/2_place.odb scripts/picture.py
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/2_place.def $@ > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@tail -1 $(FLOW_DIR)/picture.log

picture: $(FLOW_DIR)/2_place.png

# Layout picture of the routed design with the SRAM clock gates marked
$(FLOW_DIR)/7_eco_gates.png: $(FLOW_DIR)/7_eco.odb scripts/gate_picture.py
	$(PYTHON_EXE) scripts/gate_picture.py $(FLOW_DIR)/7_eco.def $@ > $(FLOW_DIR)/gate_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/gate_picture.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gate_picture.log

gate-picture: $(FLOW_DIR)/7_eco_gates.png

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/2_place.odb
	CHECK_DB=$(FLOW_DIR)/2_place.odb $(PNR) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E '^check:' $(FLOW_DIR)/check_floorplan.log; exit $$status

# Hold the routed layout to the floorplan, scan and layer targets
check-layout: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)check_layout.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E '^check:' $(LAYOUT_DIR)check_layout.log; exit $$status

# Insertion delay and skew of clk_core in both functional modes, at ss on extracted wires
check-clock: $(LAYOUT_DB)
	@status=0; for mode in fast slow; do \
	  CHECK_MODE=$$mode CHECK_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)check_clock_$$mode.log scripts/check_clock.tcl > /dev/null || status=1; \
	  grep -E '^(check|sram|join):' $(LAYOUT_DIR)check_clock_$$mode.log; done; exit $$status

# Delay one SRAM clock pin in a copy of the routed design and see the check fail on it
check-clock-bad: $(LAYOUT_DB)
	SOURCE_DB=$(LAYOUT_DB) BAD_DB=$(LAYOUT_DIR)clock_bad.odb $(PNR) -log $(LAYOUT_DIR)clock_bad.log tests/cases/clock_bad.tcl > /dev/null || { tail -20 $(LAYOUT_DIR)clock_bad.log; exit 1; }
	@grep -E '^bad:' $(LAYOUT_DIR)clock_bad.log
	@if CHECK_MODE=fast CHECK_DB=$(LAYOUT_DIR)clock_bad.odb $(PNR) -log $(LAYOUT_DIR)check_clock_bad.log scripts/check_clock.tcl > /dev/null; then \
	  echo "check-clock-bad: the check passed a spoiled tree"; exit 1; fi
	@grep -E '^check:.*FAIL' $(LAYOUT_DIR)check_clock_bad.log
	@echo "check-clock-bad: the check failed on the spoiled tree, as it must"

# Pulse width of clk_core at every sink in both functional modes, at ss on extracted wires
check-pulse: $(LAYOUT_DB)
	@status=0; for mode in fast slow; do \
	  CHECK_MODE=$$mode CHECK_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)check_pulse_$$mode.log scripts/check_pulse.tcl > /dev/null || status=1; \
	  grep -E '^pulse:' $(LAYOUT_DIR)check_pulse_$$mode.log; done; exit $$status

# Set the minimum just above the worst width that the fast mode's check measured and see the check fail
check-pulse-bad: $(LAYOUT_DB)
	@worst=$$(sed -n 's/^pulse: PASS fast_width: worst \([0-9.]*\) ns.*/\1/p' $(LAYOUT_DIR)check_pulse_fast.log); \
	  test -n "$$worst" || { echo "check-pulse-bad: no passing fast-mode width in $(LAYOUT_DIR)check_pulse_fast.log, run make check-pulse first"; exit 1; }; \
	  minimum=$$(python3 -c "print(f'{$$worst + 0.001:.3f}')"); \
	  if PULSE_MIN=$$minimum CHECK_MODE=fast CHECK_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)check_pulse_bad.log scripts/check_pulse.tcl > /dev/null; then \
	    echo "check-pulse-bad: the check passed with the minimum at $$minimum ns, above the measured $$worst ns"; exit 1; fi; \
	  grep -E '^pulse: FAIL' $(LAYOUT_DIR)check_pulse_bad.log; \
	  echo "check-pulse-bad: the check failed with the minimum at $$minimum ns, above the measured $$worst ns, as it must"

# Timing of each mode at the slow and fast corners on extracted wires
timing: $(LAYOUT_DB)
	@for mode in fast slow shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)timing_$${mode}_$$corner.log scripts/report_timing.tcl > /dev/null \
	    || { tail -5 $(LAYOUT_DIR)timing_$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^timing:.*wns' $(LAYOUT_DIR)timing_$${mode}_$$corner.log; done; done

# Setup slack by path class at ss, by default in fast mode after placement and after the tree stage
CLASS_STAGES ?= 2_place 3_cts
CLASS_MODE ?= fast

path-classes: $(foreach stage,$(CLASS_STAGES),$(FLOW_DIR)/$(stage).odb)
	@for stage in $(CLASS_STAGES); do \
	  REPORT_MODE=$(CLASS_MODE) REPORT_DB=$(FLOW_DIR)/$$stage.odb $(PNR) -log $(FLOW_DIR)/classes_$${stage}_$(CLASS_MODE).log scripts/report_classes.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/classes_$${stage}_$(CLASS_MODE).log; exit 1; }; \
	  grep -E '^class:' $(FLOW_DIR)/classes_$${stage}_$(CLASS_MODE).log; done

# Spare groups on the placed and on the final layout
check-spares: $(FLOW_DIR)/2_place.odb
	CHECK_DB=$(FLOW_DIR)/2_place.odb $(PNR) -log $(FLOW_DIR)/check_spares.log scripts/check_spares.tcl > /dev/null; \
	  status=$$?; grep -E '^check:' $(FLOW_DIR)/check_spares.log; exit $$status

check-spares-layout: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)check_spares_layout.log scripts/check_spares.tcl > /dev/null; \
	  status=$$?; grep -E '^check:' $(LAYOUT_DIR)check_spares_layout.log; exit $$status

# Remove one spare group in a copy of the placed design and see the check fail on it
check-spares-bad: $(FLOW_DIR)/2_place.odb
	BAD_DB=$(FLOW_DIR)/spares_bad.odb $(PNR) -log $(FLOW_DIR)/spares_bad.log tests/cases/spares_bad.tcl > /dev/null || { tail -20 $(FLOW_DIR)/spares_bad.log; exit 1; }
	@grep -E '^bad:' $(FLOW_DIR)/spares_bad.log
	@if CHECK_DB=$(FLOW_DIR)/spares_bad.odb $(PNR) -log $(FLOW_DIR)/check_spares_bad.log scripts/check_spares.tcl > /dev/null; then \
	  echo "check-spares-bad: the check passed a layout with a group removed"; exit 1; fi
	@grep -E '^check:.*FAIL' $(FLOW_DIR)/check_spares_bad.log
	@echo "check-spares-bad: the check failed with a group removed, as it must"

# Core reset recovery and removal of each mode at every corner on extracted wires
reset-report: $(LAYOUT_DB)
	@for mode in fast slow shift; do for corner in slow typical fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$(LAYOUT_DB) $(PNR) -log $(LAYOUT_DIR)reset_$${mode}_$$corner.log scripts/report_reset.tcl > /dev/null \
	    || { tail -5 $(LAYOUT_DIR)reset_$${mode}_$$corner.log; exit 1; }; \
	  grep -E "^reset: $$mode " $(LAYOUT_DIR)reset_$${mode}_$$corner.log; done; done

# Spoil a copy of the placed design and see the check fail on it
check-floorplan-bad: $(FLOW_DIR)/2_place.odb
	BAD_DB=$(FLOW_DIR)/bad.odb $(PNR) -log $(FLOW_DIR)/bad.log tests/cases/floorplan_bad.tcl > /dev/null || { tail -20 $(FLOW_DIR)/bad.log; exit 1; }
	@if CHECK_DB=$(FLOW_DIR)/bad.odb $(PNR) -log $(FLOW_DIR)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the check passed a spoiled floorplan"; exit 1; fi
	@grep -E '^check:.*FAIL' $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the spoiled floorplan, as it must"

# Model, cases and the function checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 4
# Extra options of the whole sign-off run, such as --release or --record
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py tests/cases

# Regenerate the cases in a scratch folder and hold the committed ones to them
check-cases:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py build/cases > build/cases.log
	diff -r -q tests/cases build/cases --exclude=README.rst --exclude='*.tcl' && echo "check-cases: the committed cases are current"

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed design in every mode and corner
early: $(FLOW_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# The layout, the sign-off command, then the project's own checks on the layout
signoff: eco
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	  $(MAKE) --no-print-directory layout-checks || status=1; \
	  echo "signoff: exit $$status"; exit $$status

# Own checks and netlist simulations of the layout
layout-checks:
	@status=0; \
	  for target in check-layout check-spares-layout check-clock check-clock-bad check-pulse check-pulse-bad timing; do $(MAKE) --no-print-directory $$target || status=1; done; \
	  for target in scan-sim reset-sim switch-sim; do $(MAKE) --no-print-directory SIM_DB=$(LAYOUT_DB) $$target || status=1; done; \
	  echo "layout-checks: exit $$status"; exit $$status

# Power split of a sign-off run and the expected power with the SRAM clocks gated
POWER_RUN ?= build/signoff/full

power-split:
	$(PYTHON_EXE) scripts/power_split.py $(POWER_RUN)

ci:
	bash scripts/ci.sh

.PHONY: model-test cases check-cases function early signoff layout-checks power-split ci

include scripts/sim.mk
include scripts/fft_timing.mk
include scripts/gray_check.mk
include tools/equiv/equiv.mk
include flow/handoff.mk

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
