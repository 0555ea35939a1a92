# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_DB = $(FLOW_DIR)/7_eco.odb
HANDOFF_SDCS = $(foreach mode,fast slow shift,$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
  $(HANDOFF_DIR)/$(DESIGN)_functional.tcl $(HANDOFF_DIR)/$(DESIGN)_common.tcl
HANDOFF_CORNER_VIEWS = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_CORNER_VIEWS) $(HANDOFF_SDCS)
MODEL_SDC_DIR = $(HANDOFF_DIR)/model_sdc
READBACK = openroad -no_init -no_splash -threads $(THREADS) -exit

export HANDOFF_DIR HANDOFF_DB

.PHONY: handoff handoff-check handoff-check-bad

# Final layout
$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_DIR)/7_eco.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and netlist with supply pins
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_DB) flow/handoff_abstract.tcl flow/config.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(PNR) -log $(HANDOFF_DIR)/abstract.log flow/handoff_abstract.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep -E '^handoff:' $(HANDOFF_DIR)/abstract.log

# Mode constraints for integration, with the files that they source
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.tcl: constraints/%.tcl
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Fast-mode constraints for the timing models, without the driving cell
# The model writer adds the slow library's port buffer into every arc that
# starts at a port, at every corner, so the line is taken out here.
$(MODEL_SDC_DIR)/$(DESIGN)_fast.sdc: constraints/$(DESIGN)_fast.sdc constraints/$(DESIGN)_functional.tcl constraints/$(DESIGN)_common.tcl
	@mkdir -p $(MODEL_SDC_DIR)
	cp constraints/$(DESIGN)_fast.sdc constraints/$(DESIGN)_functional.tcl $(MODEL_SDC_DIR)/
	sed '/^set_driving_cell/d' constraints/$(DESIGN)_common.tcl > $(MODEL_SDC_DIR)/$(DESIGN)_common.tcl
	@if [ "$$(grep -c '^set_driving_cell' constraints/$(DESIGN)_common.tcl)" != 1 ] || grep -q 'set_driving_cell' $(MODEL_SDC_DIR)/*; then \
	  echo "handoff: expected exactly one set_driving_cell line to take out of the model's constraints"; rm -f $@; exit 1; fi

# Parasitics of each corner, and its timing model in fast mode, the block's
# main mode, with each corner in a session of its own
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(MODEL_SDC_DIR)/$(DESIGN)_fast.sdc flow/handoff_corner.tcl flow/config.tcl
	HANDOFF_CORNER=$* HANDOFF_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_fast.sdc \
	  $(PNR) -log $(HANDOFF_DIR)/corner_$*.log flow/handoff_corner.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/corner_$*.log; exit 1; }
	@grep -E '^handoff:|^worst slack' $(HANDOFF_DIR)/corner_$*.log

# Clock to m_axis_tvalid must fall from the slow corner to the fast one
check_order = awk '$$2 == "m_axis_tvalid" { if (count++ && $$3 >= last) bad = 1; last = $$3 } \
  END { if (count != $(words $(CORNERS))) bad = 1; exit bad }' $(1)

# Read the abstract and each model back, and time clock to output at every corner
handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/check && rm -f $(HANDOFF_DIR)/check/clock_to_output.txt
	@status=0; for corner in $(CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_RESULTS=$(HANDOFF_DIR)/check/clock_to_output.txt \
	    $(READBACK) flow/handoff_check.tcl > $(HANDOFF_DIR)/check/$$corner.log 2>&1 || status=1; \
	  grep -E '^check:|rror' $(HANDOFF_DIR)/check/$$corner.log; done; \
	  if $(call check_order,$(HANDOFF_DIR)/check/clock_to_output.txt); then echo "check: clock to m_axis_tvalid falls from $(firstword $(CORNERS)) to $(lastword $(CORNERS))"; \
	  else echo "check: FAIL clock to m_axis_tvalid does not fall from $(firstword $(CORNERS)) to $(lastword $(CORNERS))"; status=1; fi; \
	  exit $$status

# Read each corner back with the models in reverse and see the check fail on them
handoff-check-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/check_bad && rm -f $(HANDOFF_DIR)/check_bad/clock_to_output.txt
	@set -- $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib); models="$$*"; \
	  reversed=""; for model in $$models; do reversed="$$model $$reversed"; done; set -- $$reversed; \
	  for corner in $(CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_LIB=$$1 HANDOFF_RESULTS=$(HANDOFF_DIR)/check_bad/clock_to_output.txt \
	      $(READBACK) flow/handoff_check.tcl > $(HANDOFF_DIR)/check_bad/$$corner.log 2>&1; shift; done
	@cat $(HANDOFF_DIR)/check_bad/clock_to_output.txt
	@if $(call check_order,$(HANDOFF_DIR)/check_bad/clock_to_output.txt); then \
	  echo "handoff-check-bad: the check passed models in reverse"; exit 1; fi
	@echo "handoff-check-bad: the check failed on models in reverse, as it must"

# Views for chip integration: GDS, abstract, netlist, the mode constraints,
# and each corner's parasitics and fast-mode timing model
handoff: handoff-check
	@ls -l $(HANDOFF_VIEWS)
