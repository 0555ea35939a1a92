# Targeted mutants of the LOSS register

MUTANT_DIR = build/mutants
MUTANT_JOBS ?= 2
MUTANT_RUNS ?=

.PHONY: mutants-loss bench-run

mutants-loss: $(LOSS_COPY).done
	python3 scripts/mutants_loss.py --copy $(LOSS_COPY) --config $(LOSS_CONFIG) --out $(MUTANT_DIR) --jobs $(MUTANT_JOBS) $(if $(MUTANT_RUNS),--runs '$(MUTANT_RUNS)')

# One run of a testbench on a file list
BENCH_TOP ?= abha_sdm_tb

bench-run:
	@test -f '$(BENCH_LIST)' || { echo "bench-run: no file list '$(BENCH_LIST)'"; exit 2; }
	$(call bench_run,$(BENCH_TOP),$(BENCH_LIST),$(BENCH_PLUSARGS))
