# Simulator commands for the netlist simulations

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
