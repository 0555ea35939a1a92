# Tool commands

THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck --config

# Tree repair of the router's own, run by the clock tree stage
CTS_HOOK = tools/cts_hook.tcl
export CTS_HOOK
ECO_HOOK = tools/eco_hook.tcl
export ECO_HOOK
