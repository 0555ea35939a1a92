# Release 1.2: the LOSS register in metal on release 1.1's layout

LOSS_ECO = eco/loss
LOSS_COPY = build/loss
LOSS_CONFIG = signoff/$(DESIGN)_loss.toml
LOSS_PATCHES = $(sort $(wildcard $(LOSS_ECO)/*.patch))
LOSS_FROZEN = rtl tb model tests/cases design.json
LOSS_FROZEN_FILES = $(shell find $(LOSS_FROZEN) -type f ! -name '*.pyc' 2>/dev/null | sort)

.PHONY: loss-copy patch patch-picture patch-report reference function-loss model-test-loss handoff-loss

# Copy of the frozen design with the change's patches applied
$(LOSS_COPY).sha: FORCE
	$(call stamp,$@,$(LOSS_FROZEN_FILES) $(LOSS_PATCHES) scripts/relocate.py,$(LOSS_FROZEN))

$(LOSS_COPY).done: $(LOSS_COPY).sha
	rm -rf $(LOSS_COPY)
	@mkdir -p $(LOSS_COPY)
	cp -r --parents $(LOSS_FROZEN) $(LOSS_COPY)/
	find $(LOSS_COPY) -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(LOSS_PATCHES); do \
	  echo "loss-copy: apply $$file"; \
	  patch -p1 -s -d $(LOSS_COPY) --no-backup-if-mismatch < $$file || exit 1; done
	python3 scripts/relocate.py $(LOSS_COPY)
	touch $@

loss-copy: $(LOSS_COPY).done

# Reference netlist of the changed RTL, for the equivalence of the patched layout
REFERENCE_DIR = build/reference
reference: $(LOSS_COPY).done
	$(MAKE) --no-print-directory SYNTH_DIR=$(REFERENCE_DIR) RTL_LIST=$(LOSS_COPY)/rtl/files.f $(REFERENCE_DIR)/$(DESIGN).v

# Stop unless the rebuilt base is release 1.1's layout
PATCH_DIR = build/patch
BASE_DEF = $(FLOW_DIR)/7_eco.def
BASE_DEF_SHA256 = 82eb34433c611f254a93808f08c23b231e07323f54d83d7b06b38273cc37d816
PATCH_SCRIPTS = flow/config.tcl flow/handoff_spares.tcl flow/spares.tcl flow/patch.tcl flow/patch_route.tcl flow/patch_final.tcl scripts/patch_splice.py

$(PATCH_DIR)/base.sha: $(FLOW_DIR)/7_eco.odb
	@mkdir -p $(PATCH_DIR)
	@sha256sum $(BASE_DEF) | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != $(BASE_DEF_SHA256) ]; then \
	  echo "patch: FAIL the rebuilt base DEF hashes to $$(cat $@.new), not release 1.1's $(BASE_DEF_SHA256)"; rm -f $@.new; exit 1; fi
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
	@echo "patch: the rebuilt base DEF is release 1.1's, $(BASE_DEF_SHA256)"

$(PATCH_DIR)/inputs.sha: FORCE $(PATCH_DIR)/base.sha
	$(call stamp,$@,$(PATCH_DIR)/base.sha $(PATCH_SCRIPTS) $(SRAM_VIEWS),)

# Spare list of the base, then the edit, the route of the changed nets and the splice
$(PATCH_DIR)/$(DESIGN).def: $(PATCH_DIR)/inputs.sha
	HANDOFF_DIR=$(PATCH_DIR) HANDOFF_DEF=$(BASE_DEF) $(PNR) -log $(PATCH_DIR)/spares.log flow/handoff_spares.tcl > /dev/null \
	  || { tail -20 $(PATCH_DIR)/spares.log; exit 1; }
	PATCH_DIR=$(PATCH_DIR) PATCH_BASE_DEF=$(BASE_DEF) $(PNR) -log $(PATCH_DIR)/edit.log flow/patch.tcl > /dev/null \
	  || { tail -20 $(PATCH_DIR)/edit.log; exit 1; }
	@grep -E '^patch:' $(PATCH_DIR)/edit.log
	PATCH_DIR=$(PATCH_DIR) $(PNR) -log $(PATCH_DIR)/route.log flow/patch_route.tcl > /dev/null \
	  || { tail -20 $(PATCH_DIR)/route.log; exit 1; }
	@grep -E '^patch:|Number of violations|ANT-000[12]' $(PATCH_DIR)/route.log | tail -4
	@test ! -s $(PATCH_DIR)/route_drc.rpt || { echo "patch: FAIL the router left violations in $(PATCH_DIR)/route_drc.rpt"; exit 1; }
	python3 scripts/patch_splice.py $(BASE_DEF) $(PATCH_DIR)/1_edit.def $(PATCH_DIR)/2_route.def $(PATCH_DIR)/changed_nets.txt $@

$(PATCH_DIR)/$(DESIGN).odb: $(PATCH_DIR)/$(DESIGN).def
	PATCH_DIR=$(PATCH_DIR) $(PNR) -log $(PATCH_DIR)/final.log flow/patch_final.tcl > /dev/null || { tail -20 $(PATCH_DIR)/final.log; exit 1; }
	@grep -E '^patch:' $(PATCH_DIR)/final.log

$(PATCH_DIR)/$(DESIGN).gds: $(PATCH_DIR)/$(DESIGN).odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(PATCH_DIR)/$(DESIGN).def $@ > $(PATCH_DIR)/gds.log 2>&1 || { tail -20 $(PATCH_DIR)/gds.log; exit 1; }
	@cat $(PATCH_DIR)/gds.log

patch: $(PATCH_DIR)/$(DESIGN).gds

# Picture of the changed nets' wires and the taken spares on the die
$(PATCH_DIR)/patch.png: $(PATCH_DIR)/$(DESIGN).def scripts/patch_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/patch_picture.py $< $(PATCH_DIR)/changed_nets.txt $(PATCH_DIR)/used_spares.txt $@ \
	  > $(PATCH_DIR)/picture.log 2>&1 || { tail -20 $(PATCH_DIR)/picture.log; exit 1; }
	@grep '^patch-picture:' $(PATCH_DIR)/picture.log

patch-picture: $(PATCH_DIR)/patch.png

# Timing through the patch, and of the strobe path that LOSS bit 0 shares,
# in each mode at the slow and fast corners, on either layout
patch-report: $(LAYOUT_DB)
	@for mode in fast slow shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$(LAYOUT_DB) $(if $(filter loss,$(LAYOUT)),PATCH_SPARES=$(PATCH_DIR)/used_spares.txt) \
	    $(PNR) -log $(LAYOUT_DIR)patch_$${mode}_$$corner.log scripts/report_patch.tcl > /dev/null \
	    || { tail -5 $(LAYOUT_DIR)patch_$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^patch-timing:.*(strobe|worst)' $(LAYOUT_DIR)patch_$${mode}_$$corner.log; done; done

# Model and function checks of the changed copy
model-test-loss: $(LOSS_COPY).done
	python3 $(LOSS_COPY)/model/test_model.py

function-loss: $(LOSS_COPY).done
	signoff run $(LOSS_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_loss

# Hand-off views of the patched layout, with the spares in use marked
# The list is remade unmarked first, so that the hand-off's own spare check
# reads it as it reads the base's.
LOSS_HANDOFF_DIR = $(PATCH_DIR)/handoff

handoff-loss: $(PATCH_DIR)/$(DESIGN).gds
	rm -f $(LOSS_HANDOFF_DIR)/$(DESIGN)_spares.csv
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(PATCH_DIR)/$(DESIGN).odb HANDOFF_DIR=$(LOSS_HANDOFF_DIR) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/loss/report.json
	HANDOFF_DIR=$(LOSS_HANDOFF_DIR) HANDOFF_DEF=$(PATCH_DIR)/$(DESIGN).def \
	  $(PNR) -log $(LOSS_HANDOFF_DIR)/spares_use.log flow/patch_spares.tcl > /dev/null || { tail -20 $(LOSS_HANDOFF_DIR)/spares_use.log; exit 1; }
	@grep -E '^handoff:' $(LOSS_HANDOFF_DIR)/spares_use.log
	$(PYTHON_EXE) scripts/spare_list.py $(LOSS_HANDOFF_DIR)/$(DESIGN)_spares.csv $(PATCH_DIR)/$(DESIGN).def flow/config.tcl $(PATCH_DIR)/used_spares.txt
