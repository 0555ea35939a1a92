# Gray crossing assertions

# The assertions stand in the RTL beside each Gray value that crosses, so every
# bench run checks them. These targets run the top bench on the RTL and on
# spoiled copies of it, and see each assertion fail where its value is spoiled.
GRAY_CHECK_DIR = build/gray_check
GRAY_CHECK_BAD_DIR = $(GRAY_CHECK_DIR)/bad
GRAY_CHECK_TB = $(SIM_TB)/sdm_tb_if.sv $(SIM_TB)/sdm_tb_pkg.sv $(SIM_TB)/sdm_bench_pkg.sv $(SIM_TB)/abha_sdm_tb.sv
GRAY_CHECK_PLUSARGS ?= +test=stall

# Show progress lines and the first few error lines. The filter reads to the end, since
# a reader that quits early would end the simulation on a broken pipe.
GRAY_CHECK_SHOW = awk '/^(\[|BENCH )/ || (/^ERROR/ && shown++ < 6) { print; fflush() }'

.PHONY: gray-check gray-check-bad

# Run the top bench on a file list and pass only on exit 0 with BENCH PASS as the
# bench's last word, no BENCH FAIL and no failed assertion.
# Arguments: name, file list.
define gray_bench_check
	@echo "$(1): abha_sdm_tb on $(2) with $(GRAY_CHECK_PLUSARGS)"
	@rm -f $(GRAY_CHECK_DIR)/$(1).status $(GRAY_CHECK_DIR)/$(1).log
	@( $(call bench_run,abha_sdm_tb,$(2),$(GRAY_CHECK_PLUSARGS)); echo $$? > $(GRAY_CHECK_DIR)/$(1).status ) 2>&1 \
	  | tee $(GRAY_CHECK_DIR)/$(1).log | $(GRAY_CHECK_SHOW)
	@log=$(GRAY_CHECK_DIR)/$(1).log; status=$$(cat $(GRAY_CHECK_DIR)/$(1).status 2>/dev/null); \
	  failed=$$($(call sim_assert_count,$$log,.*)); \
	  echo "$(1): exit $${status:-missing}, $$failed failed assertions"; \
	  if [ "$$status" = 0 ] && [ "$$(grep -E '^BENCH ' $$log | tail -1)" = 'BENCH PASS' ] \
	    && ! grep -q -x 'BENCH FAIL' $$log && [ "$$failed" = 0 ]; then \
	    echo "$(1): PASS, log in $$log"; else echo "$(1): FAIL, log in $$log"; exit 1; fi
endef

# Run the top bench on a spoiled copy and pass only on a non-zero exit with a failed
# assertion of the scope named. A run without its closing BENCH line crashed.
# Arguments: name, file list, assertion scope below the bench's dut.
define gray_bench_fails
	@echo "$(1): abha_sdm_tb on $(2) with $(GRAY_CHECK_PLUSARGS), which must fail in $(3)"
	@rm -f $(GRAY_CHECK_DIR)/$(1).status $(GRAY_CHECK_DIR)/$(1).log
	@( $(call bench_run,abha_sdm_tb,$(2),$(GRAY_CHECK_PLUSARGS)); echo $$? > $(GRAY_CHECK_DIR)/$(1).status ) 2>&1 \
	  | tee $(GRAY_CHECK_DIR)/$(1).log | $(GRAY_CHECK_SHOW)
	@log=$(GRAY_CHECK_DIR)/$(1).log; status=$$(cat $(GRAY_CHECK_DIR)/$(1).status 2>/dev/null); \
	  failed=$$($(call sim_assert_count,$$log,abha_sdm_tb\.dut\.$(3))); \
	  echo "$(1): exit $${status:-missing}, $$failed failed assertions in $(3)"; \
	  if [ -n "$$status" ] && [ "$$status" != 0 ] && grep -q -E '^BENCH (PASS|FAIL)$$' $$log && [ "$$failed" -gt 0 ]; then \
	    echo "$(1): PASS, the assertion failed on the spoiled copy"; \
	  else echo "$(1): FAIL, the assertion did not fail on the spoiled copy, log in $$log"; exit 1; fi
endef

# Spoil a copy of the RTL and list it with the memories and the bench files.
# Arguments: kind of spoil.
define gray_spoil
	python3 scripts/gray_spoil.py $(1) $(SIM_RTL_LIST) $(GRAY_CHECK_BAD_DIR)/$(1)
	@printf '%s\n' $(SIM_MEMORIES) $$(cat $(GRAY_CHECK_BAD_DIR)/$(1)/files.f) $(GRAY_CHECK_TB) > $(GRAY_CHECK_DIR)/$(1).f
endef

gray-check:
	@mkdir -p $(GRAY_CHECK_DIR)
	@printf '%s\n' $(SIM_MEMORIES) $(SIM_RTL_FILES) $(GRAY_CHECK_TB) > $(GRAY_CHECK_DIR)/gray_check.f
	$(call gray_bench_check,gray-check,$(GRAY_CHECK_DIR)/gray_check.f)

# Load each Gray value of a copy of the RTL with its binary count and see its assertion
# fail: the sweep count of u_host, the write pointer of the ring queues and the read
# pointer of u_host. Then rewind u_host one word past its commit pointer and see the
# boundary assertion fail.
gray-check-bad:
	@rm -rf $(GRAY_CHECK_BAD_DIR) && mkdir -p $(GRAY_CHECK_BAD_DIR)
	$(call gray_spoil,commit_binary)
	$(call gray_bench_fails,gray-check-commit-binary,$(GRAY_CHECK_DIR)/commit_binary.f,u_host\.commit_gray_step)
	$(call gray_spoil,write_binary)
	$(call gray_bench_fails,gray-check-write-binary,$(GRAY_CHECK_DIR)/write_binary.f,u_ring\.u_(request|response)\.write_gray_step)
	$(call gray_spoil,read_binary)
	$(call gray_bench_fails,gray-check-read-binary,$(GRAY_CHECK_DIR)/read_binary.f,u_host\.read_gray_step)
	$(call gray_spoil,commit_offset)
	$(call gray_bench_fails,gray-check-commit-offset,$(GRAY_CHECK_DIR)/commit_offset.f,u_host\.commit_boundary)
	@echo "gray-check-bad: PASS, every spoiled copy failed its assertion"
