Design review
=============

The plan of Abha-SDM was reviewed against the requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second pass over the plan added the
cases SR-1 to SR-5. Each row gives the failing case, its severity, the fix in
the specification, and the testbench run (doc/verification.rst) or layout run
that covers it. The bank mapping, the 9-cycle write-back, the cycle counts, the
half-cycle bank read, the one-cycle crossbar hops, the two-cycle multiplier,
the port budgets, the switch completion time, the static IR drop, the die size,
the pin counts and the scan chain lengths were checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Real samples make range bins 256 to 511 mirror bins 1 to 255. Sixteen disjoint 32-bin gates over all 512 bins give segment 15-g the conjugate of segment g, so only eight distinct strains per core come out.
     - serious
     - Segment g is gated on bins 16g to 16g+15 and zero-padded to 32 points, in place on address bits 0 and 5 to 8, with the first stage's second operand forced to zero.
     - Bench run segment12: a shift in segment 12 alone must show a strain in segment 12 and none in segment 3.
   * - DR-2
     - With only 512 + FFT + correlator <= 2I, 6 lanes leave the correlator no spare cycle, and one idle cycle per segment drops about the ninth sweep.
     - moderate
     - Three rules: FFT <= I, correlator <= I, 512 + FFT + correlator <= 2I. At 5 to 7 lanes the correlator hands over without an idle cycle.
     - Bench run workload: at least 12 sweeps at the specified interval with no drop, and the correlator's busy cycles per sweep printed against 32 x 64 x (ceil(15 / CORR_LANES) + 1).
   * - DR-3
     - A core reset alone with TREADY low and part of a sweep in the output buffer cleared it and dropped TVALID without a handshake, or sent a 17-word packet. A host reset alone after nine words gave a 7-word packet.
     - serious
     - The buffer commits whole sweeps at their last word, drops a sweep that does not fit, is cleared only by rst_host_n, and a core reset discards only uncommitted words. After a host reset the core side discards words until the next sweep.
     - Bench runs core_reset and host_reset, each in mid-packet with TREADY low.
   * - DR-4
     - During a core reset the ring node still queued a read of a core register, and the reset cleared the queue, so the read never answered and a write was lost silently.
     - moderate
     - The core reset is synchronized into clk_ring, and the node answers NOT_READY while it is active and queues nothing.
     - Bench run core_reset: a ring read and write during the core reset and in the first ring cycle after it.
   * - DR-5
     - A core reset in slow mode returned the switch to fast while samples still came on clk_kslow, so the next sweep was captured with no timing relation.
     - moderate
     - CTRL.run resets to 0, and the ingest ignores the sample bus until software has set clk_sel and then run.
     - Bench run core_reset: a reset in slow mode mid-sweep, a sweep offered in the first cycle after it, ignored until run is set.
   * - DR-6
     - At 4 lanes, sweeps offered every 8,192 cycles drop one in three, and the throughput figure reads about 12,288 and hides the specified 10,240.
     - moderate
     - The testbench offers sweeps at the interval that the built lane count is specified for, and fails on any dropped sweep.
     - Bench run workload, with its dropped-sweep count.
   * - DR-7
     - A ring write to a table word in the cycle that the engine reads it put a read and a write on one SRAM address, and a long reload mixed old and new tables.
     - moderate
     - Table writes are done only while CTRL.run is 0 and the engine is idle, and refused otherwise.
     - Bench run tables: a table write while run is 1 is refused and results are unchanged.
   * - DR-8
     - The switch's enable flops stay on the k-clocks in shift mode, so a shift SDC with only clk_scan leaves them unclocked. A chain hopping from a ring flop to a core flop sees about 3 ns of capture skew against a 0.3 ns path and fails hold.
     - moderate
     - The switch's flops are left out of scan, and both k-clocks are defined in shift mode. Chains are ordered by clock tree, with a lockup latch at each crossing.
     - The scan shift simulation through every chain on the routed netlist, and shift-mode hold in sign-off.
   * - DR-9
     - With the clock pins mid-way along the east edge, a bank in the south-west corner is 3.3 to 3.7 mm away, and a clkbuf_16 tree reaches 3.8 to 4.3 ns, over the 3.5 ns insertion limit.
     - serious
     - Sinks stay within about 3.0 mm of the clock pins. The bank groups hug a 600 um middle band, SRAMs have their clock pins at the nearer corners, the west corners hold no sink, and a stage budget of 3.1 ns is set.
     - The insertion and skew script on the routed layout in both functional modes, counted to every flop and SRAM clock pin. On run 11 the skew was 0.453 ns and the insertion 4.18 ns. Run 15 first met the limit (3.458 and 3.437 ns, skew 0.532 ns) but failed the whole sign-off (clock-pin slew at tt, three slews at ss and the recorded power), and run 16 closed it with the whole sign-off passing (flow commit 51c74f5; runs/clock_gates_split.rst and runs/clock_gate_leaves.rst): 3.412 ns fast and 3.390 ns slow against 3.5 ns, skew 0.455 ns. What closed it: the clk_core clock gates split so that each drives one register group (commit df01b88), the correlator's array gate of 1,055 registers among them; run 14's tree settings carried into the flow (slew aim 0.6 ns, leaf clusters of 40 within 120 um, switch gates held, early SRAM clock pins held back; commit 94cf943); a tree of clkbuf_16 and clkinv_16 only with an inverter at the root, with every leaf that the tree reaches more than 0.4 ns before the latest sink held back (commit 7a3aa97); and a clkbuf_16 leaf buffer behind each clock gate that drove its registers over a slow edge, 26 gates (commit 51c74f5).
   * - DR-10
     - A bank group drawn 1,450 x 920 um left 24 to 27 um beside two macros and a channel, while the corner bank had pins facing the die edge on two sides.
     - moderate
     - Each group has 60 um channels on every side, about 1,550 x 1,010 um.
     - The floorplan check in CI (keep-outs and channel widths) and global-route overflow on the first placement.
   * - DR-11
     - No CI time budget was set, and a flat 38,000-cell placement approaches the 20-minute aim.
     - moderate
     - CI runs the bench and mutants beside the flow, which stops at global placement, or at non-timing-driven global placement if CI is over 20 minutes.
     - CI's own run time, recorded in runs/: 294 s on a clean clone, so CI keeps timing-driven placement.
   * - SR-1
     - A sweep cut short by a laser switch (run cleared after 300 samples, or an early smp_sweep) kept its half busy for ever, because a half was freed only after the correlator had read all 512 samples, so every later sweep was dropped.
     - serious
     - Clearing run or an early smp_sweep aborts the capture, frees its half and counts it, and an early smp_sweep starts the new sweep at sample 0. A write that changes clk_sel is refused while run is 1.
     - Bench run abort.
   * - SR-2
     - Run only stops the ingest, so a table written right after run was cleared changed under a sweep that still needed about 13,000 cycles of processing.
     - serious
     - Table writes also need STATUS.idle, which is 1 only when both halves are free and the transform engine, correlator and combiner are idle.
     - Bench run tables: a write after run is cleared but before idle is refused.
   * - SR-3
     - Halving in all fourteen transform stages left a grating's local spectrum peak at about 8 LSB, so rounding distorted the interpolated strain.
     - moderate
     - Only the nine range stages halve. The inverse stages keep full scale and saturate to 16 bits.
     - The model's own tests, and bench run rect_edge, whose edge case drives the inverse transforms into saturation.
   * - SR-4
     - An asynchronous core reset that fell just before a clk_core edge changed the combiner's write and commit strobes inside the setup window of the output buffer's write pointers, which the core reset does not clear.
     - serious
     - The core reset asserts synchronously: a four-flop chain on clk_core samples rst_core_n, the buffer stops taking words at the second stage, and the core logic is reset from the fourth. The switch walks to fast through its own synchronizers, so clk_core keeps running.
     - Bench runs core_reset and min_resets (committed sweeps survive a core reset at every phase), and the crossing check in sign-off.
   * - SR-5
     - A ring request already queued or in execution when rst_core_n fell had no stated outcome. DR-4 covers only frames that arrive while the ring sees the core reset, which it sees through a synchronizer on clk_ring after the core side has started to empty its queue. A request could be answered twice, lost, or answered NOT_READY and executed after the reset, so a CTRL write of run could start captures that software took as refused.
     - moderate
     - Every request gets exactly one response, and a request queued before a core reset is never executed after it ends. The node queues nothing while it sees the core reset, answers NOT_READY for a request it is receiving or that waits for its response when it starts to see it, and drops core responses that no request waits for. The core side executes nothing and empties its queue while the core reset is active in clk_core, which the node sees later on both edges.
     - Bench run ring_core_reset: a CTRL write of run and a CTRL read with the last byte in each ring cycle from 12 before to 20 after the fall of a 400 ns core reset, twice per cycle, each with a fresh reset. One response each, its status and timing within the interface's limits, and CTRL after the reset.

Spare cells
-----------

A review of the spare-cell plan for the release after 1.0 added the cases ER-1
to ER-3, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - ER-1
     - Spare groups only in the middle band and the regions east of the bank groups leave the bank registers in the channels 500 to 1,490 um from the nearest group, and u_ring at the south end in no region, against a group within about 200 um of every logic cell.
     - moderate
     - Groups wherever logic is placed, inside the bank groups' channels beside the bank registers too, away from the mouths, and beside u_ring. The spare list records the worst distance measured.
     - ``make check-spares`` and ``make check-spares-layout`` (worst distance from any logic cell to a group, 187.1 um on run 18, release 1.1), seen failing by ``make check-spares-bad`` on a placement with a group removed, and the hand-off's spare list.
   * - ER-2
     - With every spare flop on clk_core, a fix in u_host (clk_host) or u_ring (clk_ring) has no usable flop: moving a flop to another tree changes two trees' sinks, and leaving it on clk_core makes an unsynchronized crossing.
     - moderate
     - Each spare flop is on the free part of the tree of the flops around it, beside a leaf driver of that tree, and stitched into that tree's part of a chain. The switch region gets no group.
     - The spare check's tree rule and the spare list's clock column (run 18: 93 on clk_core, 15 on clk_ring, 5 on clk_host), check-clock's rule that no spare flop comes after its tree's latest other sink, and the scan shift simulation on the routed run 18 netlist. The sign-off runs of runs 17 (failed) and 18 (passed) are recorded in runs/spare_cells.rst.
   * - ER-3
     - One tie cell whose LO output ties the whole group also ties the spare sdfrtp_1's active-low RESET_B, so each spare flop sits in reset and shifts zeros from itself onward, and every chain fails the scan shift.
     - moderate
     - LO ties the gate inputs and the flop's D, HI ties RESET_B, SCD and SCE are stitched, CLK comes from the tree, and the flop is not dont_touch.
     - The spare check's tie rule, and the scan shift simulation through every chain on the routed run 18 netlist.

SRAM clock gating
-----------------

A review of the plan for release 1.3, which gates each SRAM clock pin with its
port's enable, added the cases PR-1 and PR-2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - PR-1
     - The power figure adds the fixed 8 mW of each macro that the limits state for the drop analysis, so 80 mW of run 20's 128.5 mW of SRAM power does not depend on clock edges, and only about 48.2 mW is the macros' clock pins. Gating cannot take the block below about 126.5 mW, and a goal of 120 mW fails on every layout that gating can make.
     - serious
     - The SRAM power is split into the fixed part and the clock-pin part, the floor of about 126.5 mW is stated, and the goal is power_mw at most 150 mW on the unchanged workload and window.
     - ``make power-split`` on run 20's sign-off folder (doc/power.rst gives the split, each port's share and the expected 143.3 mW) before the RTL change, then the sign-off power check on the release 1.3 layout against the goal.
   * - PR-2
     - The reference SRAM's port 1 was given a 75% share of cycles, but the correlator fetches one word for four reference bytes, so the port is enabled in about a quarter of the pass cycles.
     - minor
     - The share table gives about 25%.
     - The measured share of each port on the workload run, from the sign-off command's activity, by ``make power-split``: 10.9% for reference port 1 over the whole run 20 window, which holds the table loading.

95 MHz speed grade
------------------

A review of the plan for release 1.4, which closes the fast laser mode at
95 MHz (10.526 ns) on a new layout, added the cases SG-1 to SG-5.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - SG-1
     - The plan put fast-mode setup below zero with the tree stage's power recovery and dropped the recovery. The recovery gives back only the placed slack above 0.3 ns of the flow's own period, so at 10.526 ns constraints it stops near +0.3 ns, as run 23 did at 11.111 ns. Dropping it spends about 0.5 mW of the power margin, and two runs on one placement without it differed by 15,000 um2 of cells (0.23 points), enough to take the routed utilization past the floorplan check's 49% bound.
     - serious
     - The recovery stays, against the 10.526 ns constraints. Its margin is set from the first routed result, and the run record gives the margin, the routed slack and the routed utilization.
     - The first routed run at 10.526 ns, run 24, kept the 0.3 ns margin with +0.268 ns of routed fast-mode setup at ss by ``make timing`` and 48.6% routed utilization (runs/speed_grade.rst); the sign-off setup check and the floorplan check's utilization on the release layout.
   * - SG-2
     - The closure rule allowed a pipeline stage in the RTL for any path class more than 5% short. A stage in the read crossbar makes the hop two cycles, and a stage in the butterfly (cycles 4 to 7) or the write crossbar puts the write at cycle 10. Both break the one-cycle hop and the 9-cycle write-back, and the held macro placement leaves no room to move the far banks.
     - serious
     - The read crossbar, the butterfly pipeline and the write crossbar keep their cycles and close by placement, regions, channel use, buffering and sizing only. RTL stages are allowed only in the ingest capture, the correlator lanes, the twiddle read and the host crossing's write side, with the report as the reason.
     - The placed path-class table of run 24 (runs/speed_grade_classes.rst), in which no class needed an RTL stage; the butterfly timing bench (``make fft-timing``), which holds every write to 9 cycles after its read and every crossbar hop to one cycle and fails on a copy of the RTL with a delayed write (``make fft-timing-bad``).
   * - SG-3
     - The constraints held 11.111 ns in fourteen places: clk_kfast's clock in the functional and shift constraints, so that the sign-off clock check fails in all three modes, the fast mode's core period and its 0.334 ns uncertainty, the reset and switch-leg bounds, whose written reason is one clk_kfast period, and the crossing bounds, which the sign-off command does not see.
     - moderate
     - Every value that follows clk_kfast derives from one clk_kfast period in the common constraints, with its written reason updated.
     - The sign-off timing and clock checks in fast, slow and shift on the release layout, and the table of every bound and uncertainty with its derivation at 10.526 ns in doc/constraints.rst.
   * - SG-4
     - The plan locked the SRAM gate unit bench, but the lock did not hold it, so an edit to it would pass the lock check, and as an extra bench it runs in neither the bench check nor a release run.
     - minor
     - tb/sdm_sram_tb.sv is added to the lock.
     - ``signoff lock`` on the first commit of release 1.4, which gave LOCK PASS with 47 locked files.
   * - SG-5
     - At 95 MHz a clk_core phase is 5.263 ns, 0.263 ns above the 5.0 ns minimum. The switch's NAND gates at ss take about 0.1 ns of it and the tree's unequal rise and fall delays more, but the netlist simulation has no cell delays and reports 5.263 ns whatever the distortion.
     - moderate
     - The minimum pulse is also a static check: 5.0 ns on clk_core, reported at ss at every clk_core sink, the gated SRAM pins included, in both functional modes.
     - ``make check-pulse`` on the routed release layout, and ``make check-pulse-bad``, which sets the minimum 1 ps above the measured worst width and fails.
