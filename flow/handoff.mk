# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_DB = $(FLOW_DIR)/7_eco.odb
HANDOFF_DEF = $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS = $(HANDOFF_DB:.odb=.gds)
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_BAD = $(HANDOFF_DIR)/check_bad
HANDOFF_SIGNOFF_REPORT = build/signoff/full/report.json
MODEL_SDC_DIR = $(HANDOFF_DIR)/model_sdc

HANDOFF_MODES = fast slow shift
MODEL_MODES = fast slow
# The port budgets' reference pins are picked at the fast corner. Picked at
# ss, they left the shift mode's hold at ff 15 ps short of the sign-off run.
SDC_CORNER = ff_n40C_1v95

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_PINS = $(HANDOFF_DIR)/$(DESIGN)_pins.txt
HANDOFF_SPARES = $(HANDOFF_DIR)/$(DESIGN)_spares.csv
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_SPARES)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

export HANDOFF_DIR HANDOFF_DB HANDOFF_DEF HANDOFF_GDS HANDOFF_SIGNOFF_REPORT HANDOFF_MODES MODEL_MODES CORNERS

.PHONY: handoff handoff-views handoff-check handoff-check-report handoff-check-gds handoff-check-abstract handoff-check-pins \
  handoff-check-slack handoff-check-ports handoff-tables handoff-check-bad handoff-report-bad handoff-gds-bad handoff-abstract-bad \
  handoff-pins-bad handoff-check-spares handoff-spares-bad handoff-slack-bad handoff-ports-bad handoff-tables-bad \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),handoff-slack-$(mode)-$(corner))) \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),handoff-ports-$(mode)-$(corner)))

# Stamp of the layout that the views are made from
# The flow's own rules are left out of the way, so that a frozen copy of a
# layout is never rebuilt from the flow.
$(HANDOFF_DIR)/inputs.sha: FORCE
	@ls $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(SRAM_VIEWS) > /dev/null
	$(call stamp,$@,$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(SRAM_VIEWS),$(CORNERS))

# Final layout
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_GDS) $@

# Abstract and netlist with supply pins
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_DIR)/inputs.sha flow/handoff_abstract.tcl flow/config.tcl
	$(PNR) -log $(HANDOFF_DIR)/abstract.log flow/handoff_abstract.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep -E '^handoff:' $(HANDOFF_DIR)/abstract.log

# Spare cells with their clocks, groups and places, for a later change in metal
$(HANDOFF_SPARES): $(HANDOFF_DIR)/inputs.sha flow/handoff_spares.tcl flow/spares.tcl flow/config.tcl
	$(PNR) -log $(HANDOFF_DIR)/spares.log flow/handoff_spares.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/spares.log; exit 1; }
	@grep -E '^handoff:' $(HANDOFF_DIR)/spares.log

# Parasitics of each corner, extracted from the DEF as the sign-off run does
# The router's own extraction with the same rules put fast-mode setup at ss
# 0.26 ns below the sign-off run (0.799 against 1.058 ns).
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/inputs.sha flow/handoff_spef.tcl flow/config.tcl
	HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_DIR)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/spef_$*.log; exit 1; }
	@grep -E '^handoff:' $(HANDOFF_DIR)/spef_$*.log
	@grep -q '^handoff: wrote' $(HANDOFF_DIR)/spef_$*.log

# Stand-alone constraints of each mode, with the port budgets resolved into numbers
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_$(SDC_CORNER).spef constraints/$(DESIGN)_%.sdc \
    $(wildcard constraints/*.tcl) flow/handoff_sdc.tcl flow/config.tcl
	HANDOFF_MODE=$* HANDOFF_CORNER=$(SDC_CORNER) \
	  $(PNR) -log $(HANDOFF_DIR)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	@grep -E '^handoff:|^worst slack' $(HANDOFF_DIR)/sdc_$*.log

# Functional constraints for the timing models, without the driving cell and
# the derates
# The model writer adds the slow library's port buffer into every arc that
# starts at a port, at every corner. It also folds the derates into the
# setup and hold arcs but not into the delay arcs, which put the inputs'
# requirements 0.25 ns off flat timing at ss, so the models carry none.
$(MODEL_SDC_DIR)/$(DESIGN)_common.tcl: constraints/$(DESIGN)_common.tcl flow/handoff.mk
	@mkdir -p $(MODEL_SDC_DIR)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' constraints/$(DESIGN)_common.tcl > $@
	@if [ "$$(grep -c '^set_driving_cell' constraints/$(DESIGN)_common.tcl)" != 1 ] || [ "$$(grep -c '^set_timing_derate' constraints/$(DESIGN)_common.tcl)" != 6 ] \
	    || grep -q 'set_driving_cell\|set_timing_derate' $@; then \
	  echo "handoff: expected one set_driving_cell and six set_timing_derate lines to take out of the model's constraints"; \
	  rm -f $@; exit 1; fi

$(MODEL_SDC_DIR)/$(DESIGN)_functional.tcl: constraints/$(DESIGN)_functional.tcl
	@mkdir -p $(MODEL_SDC_DIR)
	cp $< $@

$(MODEL_SDC_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(MODEL_SDC_DIR)/$(DESIGN)_common.tcl $(MODEL_SDC_DIR)/$(DESIGN)_functional.tcl
	cp $< $@

# Timing model of each functional mode at each corner, each in a session of its own
define model_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC_DIR)/$(DESIGN)_$(1).sdc flow/handoff_model.tcl flow/config.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_$(1).sdc \
	  $$(PNR) -log $(HANDOFF_DIR)/model_$(1)_$$*.log flow/handoff_model.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/model_$(1)_$$*.log; exit 1; }
	@grep -E '^handoff:|^worst slack' $(HANDOFF_DIR)/model_$(1)_$$*.log
endef
$(foreach mode,$(MODEL_MODES),$(eval $(call model_rule,$(mode))))

# Pin order along the east and south edges, from the DEF
$(HANDOFF_PINS): $(HANDOFF_DIR)/inputs.sha scripts/pin_order.py
	$(PYTHON_EXE) scripts/pin_order.py write $(HANDOFF_DEF) $@

# Views for chip integration, read back and compared before they are listed
handoff: handoff-check
	@ls -l $(HANDOFF_VIEWS)
	@echo "handoff: comparison tables of $(HANDOFF_DEF), from $(HANDOFF_CHECK)/tables.rst"
	@echo
	@cat $(HANDOFF_CHECK)/tables.rst

handoff-views: $(HANDOFF_VIEWS)

# Sign-off report of this layout, with the figures of every mode and corner
handoff-check-report:
	@tclsh flow/handoff_report.tcl

# Abstract pins and obstructions, and every model's pins against the abstract
handoff-check-abstract: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_CHECK)
	@HANDOFF_MODELS="$(HANDOFF_MODELS)" $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_CHECK)/abstract.log 2>&1; \
	  status=$$?; grep -E '^check:' $(HANDOFF_CHECK)/abstract.log; \
	  grep -q '^check: abstract and .* models agree' $(HANDOFF_CHECK)/abstract.log || status=1; exit $$status

# One top cell in the GDS, with every SRAM drawn in full and placed as in the DEF
handoff-check-gds: $(HANDOFF_DIR)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/handoff_gds.py check $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DEF) $(DESIGN) $(SRAMS)

# Pin order of the layout against the interface document
handoff-check-pins: $(HANDOFF_PINS)
	$(PYTHON_EXE) scripts/pin_order.py check $(HANDOFF_PINS) doc/interface.rst

# Worst slack of each mode's constraints in a plain timer against the sign-off run
define slack_rule
handoff-slack-$(1)-$(2): handoff-check-report $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc
	@mkdir -p $(HANDOFF_CHECK)
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(TIMER) flow/handoff_slack.tcl > $(HANDOFF_CHECK)/slack_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^slack:' $(HANDOFF_CHECK)/slack_$(1)_$(2).log; \
	  grep -q '^slack: $(1) $(2) matches' $(HANDOFF_CHECK)/slack_$(1)_$(2).log || status=1; exit $$$$status
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call slack_rule,$(mode),$(corner)))))
handoff-check-slack: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),handoff-slack-$(mode)-$(corner)))

# Port timing of each model read back alone against flat timing
define ports_rule
handoff-ports-$(1)-$(2): $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc \
    $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib
	@mkdir -p $(HANDOFF_CHECK)
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=flat $$(TIMER) flow/handoff_ports.tcl > $(HANDOFF_CHECK)/ports_$(1)_$(2)_flat.log 2>&1 \
	  && grep -q '^ports: $(1) $(2) flat done' $(HANDOFF_CHECK)/ports_$(1)_$(2)_flat.log \
	  || { grep -E '^ports:' $(HANDOFF_CHECK)/ports_$(1)_$(2)_flat.log; tail -5 $(HANDOFF_CHECK)/ports_$(1)_$(2)_flat.log; exit 1; }
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=model $$(TIMER) flow/handoff_ports.tcl > $(HANDOFF_CHECK)/ports_$(1)_$(2)_model.log 2>&1; \
	  status=$$$$?; grep -E '^ports:' $(HANDOFF_CHECK)/ports_$(1)_$(2)_model.log; \
	  grep -q '^ports: $(1) $(2) model done' $(HANDOFF_CHECK)/ports_$(1)_$(2)_model.log || status=1; exit $$$$status
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(eval $(call ports_rule,$(mode),$(corner)))))
handoff-check-ports: $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),handoff-ports-$(mode)-$(corner)))

# Comparison tables for the integration guide, with every listed model
# difference seen to be needed
handoff-tables: handoff-check-slack handoff-check-ports
	@tclsh flow/handoff_tables.tcl

# Every read-back and comparison
handoff-check: $(HANDOFF_VIEWS) handoff-check-report handoff-check-gds handoff-check-abstract handoff-check-pins handoff-check-spares \
  handoff-check-slack handoff-check-ports handoff-tables

# Read a missing report, one of another layout and one without a figure,
# and see the report check fail on each and the slack check on the second
handoff-report-bad: $(HANDOFF_DIR)/inputs.sha
	@mkdir -p $(HANDOFF_BAD)
	@if HANDOFF_SIGNOFF_REPORT=$(HANDOFF_BAD)/none.json tclsh flow/handoff_report.tcl > $(HANDOFF_BAD)/report_none.log; then \
	  echo "handoff-report-bad: the check passed without a report"; exit 1; fi
	@grep -E '^report: FAIL there is no sign-off report' $(HANDOFF_BAD)/report_none.log
	@for kind in layout figure; do \
	  tclsh tests/cases/handoff_report_bad.tcl $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_BAD)/report_$$kind.json $$kind $(HANDOFF_DEF) || exit 1; \
	  if HANDOFF_SIGNOFF_REPORT=$(HANDOFF_BAD)/report_$$kind.json tclsh flow/handoff_report.tcl > $(HANDOFF_BAD)/report_$$kind.log; then \
	    echo "handoff-report-bad: the check passed the $$kind copy of the report"; exit 1; fi; done
	@grep -E '^report: FAIL the sign-off report is for another layout' $(HANDOFF_BAD)/report_layout.log
	@grep -E '^report: FAIL the sign-off report has no hold_slack_shift_ff_n40C_1v95_ns' $(HANDOFF_BAD)/report_figure.log
	@if HANDOFF_MODE=fast HANDOFF_CORNER=ss_100C_1v60 HANDOFF_CHECK_DIR=$(HANDOFF_BAD) HANDOFF_SIGNOFF_REPORT=$(HANDOFF_BAD)/report_layout.json \
	    $(TIMER) flow/handoff_slack.tcl > $(HANDOFF_BAD)/slack_layout.log 2>&1; then \
	  echo "handoff-report-bad: the slack check passed a report of another layout"; exit 1; fi
	@grep -E '^slack: FAIL the sign-off report is for another layout' $(HANDOFF_BAD)/slack_layout.log
	@echo "handoff-report-bad: both checks failed on the spoiled reports, as they must"

# Empty the smaller SRAM in a copy of the GDS and see the check fail on it
handoff-gds-bad: $(HANDOFF_DIR)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) scripts/handoff_gds.py empty $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_BAD)/$(DESIGN).gds $(lastword $(SRAMS))
	@if $(PYTHON_EXE) scripts/handoff_gds.py check $(HANDOFF_BAD)/$(DESIGN).gds $(HANDOFF_DEF) $(DESIGN) $(SRAMS) > $(HANDOFF_BAD)/gds.log; then \
	  cat $(HANDOFF_BAD)/gds.log; echo "handoff-gds-bad: the check passed a GDS with $(lastword $(SRAMS)) empty"; exit 1; fi
	@grep -E '^gds: FAIL .* layout is not merged' $(HANDOFF_BAD)/gds.log
	@rm -f $(HANDOFF_BAD)/$(DESIGN).gds
	@echo "handoff-gds-bad: the check failed on the emptied SRAM, as it must"

# Cover the supply pins in a copy of the abstract and see the check fail on it
handoff-abstract-bad: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff_lef_bad.tcl $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN).lef
	@if HANDOFF_LEF=$(HANDOFF_BAD)/$(DESIGN).lef HANDOFF_MODELS="$(HANDOFF_MODELS)" \
	    $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_BAD)/abstract.log 2>&1; then \
	  echo "handoff-abstract-bad: the check passed an abstract with $(DESIGN)'s supply pins covered"; exit 1; fi
	@grep -E '^check: FAIL an obstruction on met5' $(HANDOFF_BAD)/abstract.log
	@echo "handoff-abstract-bad: the check failed on the covered supply pins, as it must"

# Trade the places of two pins in a copy of the DEF and see the order check fail on it
handoff-pins-bad: $(HANDOFF_DIR)/inputs.sha scripts/pin_order.py
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff_pins_bad.tcl $(HANDOFF_DEF) $(HANDOFF_BAD)/pins.def clk_kfast clk_kslow
	$(PYTHON_EXE) scripts/pin_order.py write $(HANDOFF_BAD)/pins.def $(HANDOFF_BAD)/$(DESIGN)_pins.txt
	@if $(PYTHON_EXE) scripts/pin_order.py check $(HANDOFF_BAD)/$(DESIGN)_pins.txt doc/interface.rst > $(HANDOFF_BAD)/pins.log; then \
	  cat $(HANDOFF_BAD)/pins.log; echo "handoff-pins-bad: the check passed two pins out of order"; exit 1; fi
	@grep -E '^pins: FAIL east edge place' $(HANDOFF_BAD)/pins.log
	@echo "handoff-pins-bad: the check failed on the traded pins, as it must"

# Spare list against the DEF and the groups' mix
handoff-check-spares: $(HANDOFF_SPARES) scripts/spare_list.py
	$(PYTHON_EXE) scripts/spare_list.py $(HANDOFF_SPARES) $(HANDOFF_DEF) flow/config.tcl

# Drop one spare gate from a copy of the list and see the check fail
handoff-spares-bad: $(HANDOFF_SPARES) scripts/spare_list.py
	@mkdir -p $(HANDOFF_BAD)
	grep -v '_nand2_2_0,' $(HANDOFF_SPARES) > $(HANDOFF_BAD)/spares.csv
	@if $(PYTHON_EXE) scripts/spare_list.py $(HANDOFF_BAD)/spares.csv $(HANDOFF_DEF) flow/config.tcl > $(HANDOFF_BAD)/spares.log; then \
	  cat $(HANDOFF_BAD)/spares.log; echo "handoff-spares-bad: the check passed a list without a spare"; exit 1; fi
	@grep -E '^spares: FAIL' $(HANDOFF_BAD)/spares.log
	@echo "handoff-spares-bad: the check failed on the shortened list, as it must"

# Drop the budgets' reference pins, or source the sign-off command's SDC
# procedures, in copies of the fast constraints, and see the slack check fail
# on each
handoff-slack-bad: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef $(HANDOFF_DIR)/$(DESIGN)_fast.sdc
	@mkdir -p $(HANDOFF_BAD)
	@for kind in ideal sourced; do \
	  tclsh tests/cases/handoff_sdc_bad.tcl $(HANDOFF_DIR)/$(DESIGN)_fast.sdc $(HANDOFF_BAD)/$(DESIGN)_fast_$$kind.sdc $$kind || exit 1; \
	  if HANDOFF_MODE=fast HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SDC=$(HANDOFF_BAD)/$(DESIGN)_fast_$$kind.sdc HANDOFF_CHECK_DIR=$(HANDOFF_BAD) \
	      $(TIMER) flow/handoff_slack.tcl > $(HANDOFF_BAD)/slack_$$kind.log 2>&1; then \
	    echo "handoff-slack-bad: the check passed the $$kind constraints"; exit 1; fi; \
	  grep -E '^slack: FAIL' $(HANDOFF_BAD)/slack_$$kind.log | head -3; done
	@grep -q '^slack: FAIL fast ss_100C_1v60 hold' $(HANDOFF_BAD)/slack_ideal.log
	@grep -q '^slack: FAIL .* calls source' $(HANDOFF_BAD)/slack_sourced.log
	@echo "handoff-slack-bad: the check failed on both spoiled constraints, as it must"

# Read the ff model back as if it were the ss one and see the port comparison fail
handoff-ports-bad: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef $(HANDOFF_DIR)/$(DESIGN)_fast.sdc \
    $(HANDOFF_DIR)/$(DESIGN)_fast_ff_n40C_1v95.lib
	@mkdir -p $(HANDOFF_BAD)
	@HANDOFF_MODE=fast HANDOFF_CORNER=ss_100C_1v60 HANDOFF_VIEW=flat HANDOFF_CHECK_DIR=$(HANDOFF_BAD) \
	  $(TIMER) flow/handoff_ports.tcl > $(HANDOFF_BAD)/ports_flat.log 2>&1 || { tail -5 $(HANDOFF_BAD)/ports_flat.log; exit 1; }
	@if HANDOFF_MODE=fast HANDOFF_CORNER=ss_100C_1v60 HANDOFF_VIEW=model HANDOFF_CHECK_DIR=$(HANDOFF_BAD) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN)_fast_ff_n40C_1v95.lib $(TIMER) flow/handoff_ports.tcl > $(HANDOFF_BAD)/ports_model.log 2>&1; then \
	  echo "handoff-ports-bad: the comparison passed the ff model as the ss one"; exit 1; fi
	@grep -E '^ports: FAIL fast ss_100C_1v60' $(HANDOFF_BAD)/ports_model.log | head -4
	@echo "handoff-ports-bad: the comparison failed on the ff model read as the ss one, as it must"

# Leave out one result, or make the first listed model difference needless,
# in copies of the check's results, and see the tables fail on each
handoff-tables-bad: handoff-tables
	@for kind in missing needless; do \
	  tclsh tests/cases/handoff_tables_bad.tcl $(HANDOFF_CHECK) $(HANDOFF_BAD)/tables_$$kind $$kind || exit 1; \
	  if HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/tables_$$kind tclsh flow/handoff_tables.tcl > $(HANDOFF_BAD)/tables_$$kind.log; then \
	    echo "handoff-tables-bad: the tables passed the $$kind results"; exit 1; fi; done
	@grep -E '^tables: FAIL .*slack_shift_ff_n40C_1v95.txt is missing' $(HANDOFF_BAD)/tables_missing.log
	@grep -E '^tables: FAIL the listed difference .* is not needed' $(HANDOFF_BAD)/tables_needless.log
	@echo "handoff-tables-bad: the tables failed on both spoiled results, as they must"

# Every check on a spoiled input
handoff-check-bad: handoff-report-bad handoff-gds-bad handoff-abstract-bad handoff-pins-bad handoff-spares-bad handoff-slack-bad handoff-ports-bad \
  handoff-tables-bad
