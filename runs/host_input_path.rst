The m_axis_tready path in slow mode
===================================

In run 16's clean sign-off the worst setup of the slow mode at ss_100C_1v60
is +2.578 ns, from m_axis_tready to u_host.read_pointer[3] on clk_host; the
fast mode has the same path at the same slack. It was +3.188 ns on run 15,
on the same path, and +3.198 ns on run 11 (m_axis_tready to read_pointer[1],
the sign-off figure that the hand-off tables of commit 6b8ba8d give; the
README's +3.10 ns of that time was ``make timing``'s). This record reads the
path on run 11 and run 16 and names what grew.

Method
------

Run 11 was rebuilt in a worktree of commit b064b91 (``make THREADS=4 eco``):
its cell and macro area is 3,290,942 um2, ``make check-clock`` gives 4.180
and 4.207 ns at the latest sink that runs/clock_trunk_trials.rst gives, and
its worst slow setup is the sign-off's +3.1981 ns. Run 16 is the release
layout (DEF SHA-256 c9507d37a9a7...). A session of OpenROAD read each final
DEF with the ss_100C_1v60 Liberty, extracted it with the kit's max rules and
via resistances (as the sign-off run and flow/handoff_spef.tcl do), read
constraints/abha_sdm_slow.sdc with ``::clock_tree_built`` set to 1, and ran
``report_checks -from m_axis_tready -to`` the register ``-path_delay max
-format full_clock_expanded``. On run 16 it gives the sign-off's report to the
last digit (2.5777 ns). Run 15's column is its clean sign-off's own report.

The input budget of m_axis_tready is 6.0 ns counted from clk_host's mean
arrival at its registers (the reference register nearest that mean), so a
change of clk_host's tree latency moves the start of the budget and the
capture edge together.

.. list-table:: m_axis_tready to u_host.read_pointer[3], slow mode at ss_100C_1v60, ns
   :header-rows: 1

   * - Part
     - Run 11
     - Run 15
     - Run 16
   * - clk_host mean arrival at its registers
     - 1.957
     - 1.575
     - 1.563
   * - Budget starts at (reference register, late)
     - 2.056
     - 1.653
     - 1.641
   * - Port pin and wire
     - 0.035
     - 0.033
     - 0.030
   * - Port buffer input10898 / input10980
     - 0.148 (clkbuf_1)
     - 0.256 (clkbuf_2)
     - 0.480 (dlygate4sd1_1)
   * - Gates and wires after it
     - 2.391
     - 2.625
     - 3.013
   * - Data path from the port
     - 2.573
     - 2.914
     - 3.524
   * - Capture latency at read_pointer[3]
     - 1.834
     - 1.501
     - 1.489
   * - Library setup, edge at D
     - 0.327, rising
     - 0.679, falling
     - 0.680, falling
   * - Slack (uncertainty 0.400)
     - +3.811
     - +3.188
     - +2.578

What grew
---------

The clock did not: clk_host's tree is of clkbuf_16 on run 11 and of clkinv_16
and clkbuf_16 with an inverter root on run 16 (the cell list of commit
7a3aa97, which the tree builder takes for every clock), and it reaches the
registers 0.39 ns earlier. The budget starts 0.415 ns earlier and the capture
edge comes 0.345 ns earlier, which leaves the path 0.070 ns better.

From run 11 to run 16 the path lost 1.233 ns in two places. The data path
grew by 0.950 ns: 0.333 ns in the port buffer and 0.622 ns in the gates after
it (4 ps less at the pin). Synthesis of the RTL with the split clock gates
maps tready to the pointer as nand2b and o31a and, behind the fan-out that
the flow buffers, nand2_1, o21ai_0 and o21ai_0 (1.103 ns), where run 11 had
nand2b and or2b and one o22ai_1 (0.321 ns); the fan-out itself is 0.169 ns
faster. The RTL of the read pointer did not change. The setup time grew by
0.353 ns, because D now falls at the register (sdfrtp_1: 0.680 ns falling
against 0.327 ns rising).

From run 15 to run 16 (-0.611 ns) only the data path grew (+0.609 ns); the
clocks at both ends moved by 12 ps together. The port buffer became
dlygate4sd1_1 in the ECO's hold repair (+0.224 ns). It was buf_6 in 6_final,
and the ECO's steps run again on run 16's 6_final.odb left it buf_6 after
``repair_design`` and dlygate4sd1_1 after ``repair_timing -hold``.
m_axis_tready's own worst hold in that session was +0.091 ns at ff, above
the ECO's 0.05 ns margin, so what the repair took it for was not traced. The
tree stage's repair also rebuilt the fan-out behind the o31a (+0.388 ns): at
placement, and on run 15, an o31a_1 drives one inv_2; on run 16 an o31a_2
drives 34 fF to an inv_8 that feeds six buffers and inverters, and the path
ends through a buf_4 with 14 loads at 0.36 ns slew.

Lines of the two reports (capacitance in pF), run 11 first:

::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0631    0.0005    2.0559 ^ u_host.m_axis_tdata[26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 6.0000    8.0559 ^ input external delay
        1    0.0025    0.0669    0.1475    8.2379 ^ input10898/X (sky130_fd_sc_hd__clkbuf_1)
        1    0.0061    0.1205    0.5802    9.0221 v u_host._1782_/X (sky130_fd_sc_hd__or2b_1)
        4    0.0264    0.2484    0.3414   10.3078 v rebuffer15586/Y (sky130_fd_sc_hd__inv_1)
        1    0.0023    0.1969    0.3182   10.6291 ^ u_host._3328_/Y (sky130_fd_sc_hd__o22ai_1)
                       0.0521    0.0003   15.1671 ^ u_host.read_pointer[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.3272   14.4399   library setup time
                                           3.8107   slack (MET)

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0793    0.0015    1.6411 ^ u_host.m_axis_tdata[19]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 6.0000    7.6411 ^ input external delay
        1    0.0118    0.1895    0.4804    8.1516 ^ input10980/X (sky130_fd_sc_hd__dlygate4sd1_1)
        1    0.0338    0.3096    0.5117    8.9451 ^ u_host._1880_/X (sky130_fd_sc_hd__o31a_2)
       14    0.0806    0.3600    0.5245   10.0618 ^ rebuffer1117/X (sky130_fd_sc_hd__buf_4)
        1    0.0023    0.1214    0.2321   11.1646 v u_host._3426_/Y (sky130_fd_sc_hd__o21ai_0)
                       0.0740    0.0004   14.8223 ^ u_host.read_pointer[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.6800   13.7423   library setup time
                                           2.5777   slack (MET)

The path keeps 2.578 ns of slack, so nothing was changed. The hold repair's
choice of a delay cell for a port buffer, and the tree stage's rebuffering,
would be where to look if this path ever mattered.
