# Abha-SDM sign-off configuration
include = "signoff/abha_sdm.limits.toml"
design = "design.json"

# Release 1.3's power aim on the sign-off workload, with SRAM clock gating
[[goal]]
figure = "power_mw"
max = 150

[files]
synth = "build/synth/abha_sdm.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

# Unit bench of u_regs, whose loss_edge run sets and clears LOSS in one cycle
[[extra_bench]]
top = "sdm_regs_tb"
files = ["tb/sdm_tb_pkg.sv", "tb/sdm_regs_tb.sv"]
plusargs = ["+test=loss_edge"]

# Unit bench of the two SRAM wrappers, whose gates must clock each macro pin only in its port's enabled cycles
[[extra_bench]]
top = "sdm_sram_tb"
files = ["tb/sdm_sram_tb.sv"]
plusargs = ["+test=gates", "+test=random +seed=1"]

[[mode]]
name = "fast"
sdc = ["constraints/abha_sdm_fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/abha_sdm_slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abha_sdm_shift.sdc"]

# Outside drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports, budgets set by the project for the tester
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# Chain inputs in the functional modes, where the scan flops still check them
[[timing.port]]
name = ["scan_in*"]
modes = ["fast", "slow"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Functional ports in shift keep the fast mode's budgets
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The SRAMs' Liberty limits address and mask slew to 0.04 ns
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no sky130hd cell; these pins are held to the SDC's max transition"

# The layout is made with run-time copies of the SRAM LEFs that give their
# input pins a gate area, so that the antenna check sees them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings, as the specification's table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_host.commit_gray", "u_host.read_gray", "u_ring.u_request.write_gray", "u_ring.u_response.write_gray"]
reason = "Gray-coded FIFO pointers (the output buffer's commit pointer as its count of sweeps), each changing in one bit per source clock edge, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.g_entry*", "u_ring.u_request.g_entry*", "u_ring.u_response.g_entry*"]
reason = "FIFO words, held until the synchronized pointer shows them to the reader"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clk_sel"]
reason = "switch select, through a two-flop synchronizer in each leg"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.u_switch.fast_enable", "u_clk.u_switch.slow_enable"]
reason = "leg enables, through two-flop synchronizers into the other leg and into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.u_core_reset.stage*"]
reason = "core reset state, through a two-flop synchronizer into clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_ring_n"]
reason = "asynchronous resets at the ports, each through its own synchronizers"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock tree to another, so that shift holds across the skew between the trees; with scan_en at 0 nothing reads it"
