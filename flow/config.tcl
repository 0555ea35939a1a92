# Flow settings by stage

# Design and kit
set design abha_sdm
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/kit"}]
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {
  slow ss_100C_1v60
  typical tt_025C_1v80
  fast ff_n40C_1v95
}
set site unithd
set power_net VDD
set ground_net VSS
set macro_power vccd1
set macro_ground vssd1

# Synthesis results and constraints
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$design.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/flow"}]

# Floorplan
# The outline is frozen at RTL freeze; doc/floorplan.rst derives it.
set die_width 2040.0
set die_height 3270.0
set target_utilization 0.46
set core_margin 5.44
set channel 60.0
set band_height 600.0
set macro_halo 4.0
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set mouth_depth 60.0
set crossbar_fanout 40
set switch_size 60.0

# Pins
set east_pin_layer met3
set east_pin_pitch 4.08
set south_pin_layer met2
set south_pin_pitch 4.6
set pin_depth 2.0

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set grid_layer met5

# Placement
set place_density 0.55
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING)] ? $::env(PLACE_TIMING) : 1}]
set place_repair [expr {[info exists ::env(PLACE_REPAIR)] ? $::env(PLACE_REPAIR) : 1}]

# Spare cells
# Each group takes the gates that the netlist uses most, a delay cell for hold,
# the tie cell and one reset flop of the status logic's kind.
set spare_gates {nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 a21oi_1 o21ai_1 a22o_1 xor2_1 mux2_1 buf_4 dlygate4sd3_1}
set spare_tie conb_1
set spare_flop sdfrtp_1
set spare_pitch 200.0
set spare_reach 180.0
set spare_limit 200.0
# A spare flop stands beside a sink of a leaf within this reach of its group
# (widened twice if none has room, else beside a twin leaf), on a leaf whose
# edge at ss on the placed wires is within the slew given: on run 17, leaves
# within 0.15 ns there came to at most 113 ps at tt once routed, against the
# clock pins' 150 ps.
set spare_move 60.0
# The tree of a spare flop is the one that most of the site's nearest free
# flops belong to
set spare_tree_vote 8
set spare_leaf_slew 0.15
# Each spare flop beside a sink raised its leaf's edge there by about 5 ps on
# run 18's ring tree; a leaf takes at most four
set spare_leaf_step 0.005
set spare_leaf_spares 4
# The clock buffer of a leaf made for spare flops alone, with a third of a
# clkbuf_16's input load
set spare_twin_cell sky130_fd_sc_hd__clkbuf_4

# Port buffers
set port_buffer sky130_fd_sc_hd__buf_4

# Scan
set scan_chains 8
set scan_lockup sky130_fd_sc_hd__dlxtn_1
set scan_gate sky130_fd_sc_hd__and2_1
set scan_band 50.0

# Clock trees
# Only the strongest clock buffer and inverter are offered. At ss a weaker
# cell on a long clk_core wire took 0.7 ns a stage, and an inverter stage costs
# about half a buffer's.
set clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
set clock_root_buffer sky130_fd_sc_hd__clkinv_16
set clock_max_skew 0.3
set clock_max_slew 0.6
# Longest hop between two cells of the tree. Unbounded, the tree builder put
# the latest clk_core sink at 3.475 ns on the placed wires of the release 1.3
# floorplan; at 1000 um it came to 3.399 ns, and at 600 um to 3.9 ns.
set clock_buffer_distance 1000
set clock_cluster_size 40
# Widest cluster of sinks under one leaf, in um. On the first layout of
# release 1.4.1 (run 26) 120 um gave 1,050 clk_core tree buffers, 500 of them
# leaves of one to eight registers, and 49.0% routed utilization; 200 um gave
# 803 buffers and 48.8%, but the heavier leaves' slow edges narrowed the high
# phase at the registers to 4.95 ns against 5.0 ns. 160 um gave 883 buffers,
# 48.9% and 5.147 ns (run 35).
set clock_cluster_diameter 160
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
# A gate's edge at its registers, at ss on the placed wires, above which the
# gate gets a leaf buffer: 0.26 ns routed at ss was 0.16 ns at tt, over the
# 0.15 ns that the registers' clock pins allow there.
set clock_gate_slew 0.2
# Where the leaf buffer of such a gate stands, as a share of the way from the
# gate to its registers' centre: at 1.0 the routed latest clk_core sink was
# 3.591 ns in slow mode, at 0.5 3.551 ns and at 0.3 3.521 ns
set clock_gate_leaf_share 0.3
# Put the gates that the tree builder made smaller back to their drawn size;
# with 0.3 above, this took the routed latest sink from 3.521 to 3.515 ns
set clock_gate_restore 1
# A leaf whose edge at ss on the placed wires exceeds this is split: on
# run 18, leaves up to 0.18 ns there came to at most 139 ps at tt once routed,
# and those above it to 148 to 181 ps, against the clock pins' 150 ps
set clock_leaf_slew 0.18
set clock_port_buffer sky130_fd_sc_hd__clkbuf_4
# A clock gate is tapped a stage earlier while its latest sink comes later
# than the aim, or than the margin before the latest flop that no gate
# drives, on the placed wires at ss. Routing added 0.12 ns to the latest sink
# on run 20, against the 3.5 ns limit.
set clock_gate_margin 0.05
set clock_insertion_aim 3.3
# Logic gates brought in, one at a time, at most, and the gates' drawn cell.
# On run 26 all 60 tries of the earlier bound were spent with the latest
# gated sink still 0.3 ns after the aim.
set clock_gate_taps 120
set clock_gate_gain 0.02
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
# Tree nets above the leaves on the way to the latest sinks are split where
# their edge at ss on the placed wires is slower than this, while the latest
# clk_core sink comes after the aim, at most this many tries, each kept only
# for the gain; routing added 0.11 to 0.26 ns to the latest sinks of the
# release 1.3 layouts, branch by branch, which the ECO stage's clock changes
# take up on the extracted wires
set clock_split_slew 0.3
set clock_split_aim 3.3
set clock_split_steps 40
set clock_split_gain 0.02
set clock_split_tolerance 0.01
set clock_leaf_spread 0.4
set clock_leaf_rounds 3
# The sink that a spare flop stands beside comes at least this before its
# tree's latest sink
set spare_clock_margin 0.01
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set switch_gates {u_join u_fast_gate u_slow_gate u_test_gate}

# Core reset tree
# Levels from the leaves up: the cell, the most loads that it drives and the
# widest span of those loads in um. The last level is one buffer beside the
# driver. On run 24 a buf_16 of the second level whose four loads stood at
# the corners of a 980 um box took 2.9 mm of wire and gave a 1.66 ns edge at
# ss, so the second level spans at most 800 um, and a level of pairs within
# 1,300 um keeps the top buffer's net from reaching all six of its buffers.
# The leaves' drivers are buf_16, since a buf_12 there gave a 0.78 ns edge
# routed on run 25.
set reset_synchronizer {u_clk.u_core_reset.stage[1]*}
set reset_tree_levels {
  sky130_fd_sc_hd__buf_8 20 250
  sky130_fd_sc_hd__buf_16 6 800
  sky130_fd_sc_hd__buf_16 6 800
  sky130_fd_sc_hd__buf_16 2 1300
  sky130_fd_sc_hd__buf_16 6 3300
}

# Timing repair
set setup_margin 0.05
set hold_margin 0.1
set eco_hold_margin 0.05
# Setup slack kept when the tree stage gives the rest back for area and power.
# Without the recovery the cell area after the tree stage moved by 15,000 um2
# between runs with the same placement, as setup repair took placement's
# buffers out on one run and not on the next, and the routed utilization came
# to 48.8 and 49.0% against the floorplan's 46% within 3 points.
set recover_margin 0.3

# Clock changes on the routed design: the insertion from the k-clock ports
# that the clk_core sinks are brought under, 0.04 ns inside the 3.5 ns limit,
# the least fall in their summed excess over it that keeps a change, the skew
# that the tree may reach and the most changes tried. The stage counts the
# aim from the switch's join, less the port-to-join offset that it measures
# on the routed layout in each functional mode.
set clock_eco_insertion 3.46
set clock_eco_gain 0.01
set clock_eco_skew 0.55
# On run 32, 24 trials were spent with the latest sink 0.09 ns after the aim.
set clock_eco_steps 40
# The slowest edge at ss that a clock change may leave on the pins of the nets
# it touches. A slow edge narrows the clock phases below it: on run 32 a kept
# change left 0.636 ns above a leaf, and the high phase at its registers came
# to 4.975 ns against the 5.0 ns minimum.
set clock_eco_slew 0.45
set eco_slew_margin 20

# Global route
# These adjustments belong to the global-route stage alone. The placer reads
# them too, and on a flat block it then inflates cells and overfills the rest.
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}

# Antennas, fill and extraction
set antenna_diode sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
# The kit's slow-corner rules, which give about 11% more capacitance than nominal
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
