# Simulator commands

SIM_THREADS = 4
SIM_SEED ?= 1
SIM_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Run a testbench in four states with the kit's cell models and no specify
# blocks. Flops and latches get one unit of delay, so that a register behind
# a clock gate never takes the new value of a register on the ungated clock.
# Arguments: top, file list, include folders, defines, plusargs.
sim_run = $(SIM) --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
  -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(addprefix -D,$(4)) $(addprefix -I,$(3)) \
  --top $(1) -f $(2) -v $(SIM_CELL_MODELS)/primitives.v -v $(SIM_CELL_MODELS)/sky130_fd_sc_hd.v $(5)

# Run the RTL testbench with one simulation and one build thread, so that
# two runs can go side by side within four threads. The kit's clock gate
# models get no unit delay, as in the testbench guide's build.
# Arguments: top, file list, plusargs.
bench_run = $(SIM) --threads 1 --build-threads 1 --seed $(SIM_SEED) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY=\#0 --top $(1) -f $(2) \
  -v $(SIM_CELL_MODELS)/primitives.v -v $(SIM_CELL_MODELS)/sky130_fd_sc_hd.v $(3)

# Count the failed concurrent assertions in a simulator log whose scope
# matches an extended regular expression, and all of them with '.*'.
# Arguments: log, scope.
sim_assert_count = { grep -A1 -F '[ProcAssertFail]' $(1) | grep -c -E '^ +Time: [0-9]+ +Scope: $(2)$$' || true; }
