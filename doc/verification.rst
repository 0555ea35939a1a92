Verification
============

The top-level testbench drives Abha-SDM at its ports only and checks every
result word against the bit-exact model. The tests come from the Abha-SDM
specification and the Abha-SDM interface, not from the RTL, and the stimulus and
expected results are the model's cases in tests/cases. Each run checks one area
of the design and covers one or more cases of the design review. The sign-off
command's bench check takes at most twelve entries, so ring_core_reset runs
after core_reset and loss after ring_reset, each in one entry, and the
fourteen runs fill twelve. A unit bench of u_regs checks the one rule of the
LOSS register that the ports cannot show.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - tb/abha_sdm_tb.sv
     - Top module: the block as ``dut``, the five clocks and the copies of the block's inputs
   * - tb/sdm_bench_pkg.sv
     - Class ``sdm_bench``: the runs, the sample source, the ring master, the stream sink and the checkers
   * - tb/sdm_tb_pkg.sv
     - Register addresses, ring status codes, table sizes and the result word's fields
   * - tb/sdm_tb_if.sv
     - The signals between the class and the block
   * - tb/sdm_regs_tb.sv
     - Unit bench ``sdm_regs_tb``: u_regs alone, with its request queue and counter strobes driven by the bench

You build the bench with Verilator from the repository root, with the RTL in
the order of rtl/files.f, the SRAM models in tb/models and the kit's cell
models for the clock cells that the RTL instantiates::

   CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
     --top-module abha_sdm_tb -Mdir build/tb/obj -o sim \
     $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v tb/models/*.v $(cat rtl/files.f) \
     tb/sdm_tb_if.sv tb/sdm_tb_pkg.sv tb/sdm_bench_pkg.sv tb/abha_sdm_tb.sv
   build/tb/obj/sim +test=workload

A run is chosen with ``+test=NAME``, and several runs joined by commas
(``+test=core_reset,ring_core_reset``) run one after the other in one
simulation, each from its own power-up. ``+seed=N`` (default 1) draws the clock
phases, the gaps on the sample bus, the TREADY pattern and the reset points.
``+period_ns`` sets the clk_kfast period (default 11.111 ns, the 90 MHz
grade; the sign-off command passes the 95 MHz period, 10.526 ns, from
design.json), and ``+cases=DIR``
points to the cases (default tests/cases). Each run prints its progress, ends
with ``BENCH PASS`` or ``BENCH FAIL``, and stops with ``BENCH FAIL`` when its
watchdog expires (1.0 to 1.6 ms of simulated time) or after 20 errors. The
bench reads files but writes none.

The build takes about 15 seconds. Every procedure is a method of one class that
reaches the block through a virtual interface, because a simulator that inlines
tasks at each call would otherwise compile the bench for many minutes.

The unit bench is built the same way with ``--top-module sdm_regs_tb``, from
the RTL, tb/sdm_tb_pkg.sv and tb/sdm_regs_tb.sv. It has one run, loss_edge.
signoff/abha_sdm.toml lists it as an extra bench, which the sign-off command
runs in its coverage and mutant checks but not in its bench check, and not at
a release.

SRAM clock gate bench
~~~~~~~~~~~~~~~~~~~~~

The unit bench tb/sdm_sram_tb.sv (``sdm_sram_tb``) checks the clock gates of
the two SRAM wrappers. It holds one sdm_sram_512x32 as u_bank and one
sdm_sram_256x32 as u_twiddle on one clock, and sets their port enables,
test_enable and accesses on the rising edge, as the design's registers do. The
four macro clock pins (clk0 and clk1 of u_bank.u_macro and u_twiddle.u_macro)
are observed by hierarchical reference and checked in every cycle, just before
the next rising edge. A pin must rise and fall exactly once, at the clock's
own edges, in a cycle whose enable was set on the edge before, and never in
any other cycle. With test_enable high every pin must pulse in every cycle.
Words written through port 0 must read back through port 0 and port 1.

The gates run enables each port alone, walks the sixteen enable patterns,
holds test_enable high for seventeen cycles and reads back 16 words on each
wrapper. The random run draws a new share of enabled cycles for each port
every 25 cycles, with test_enable high in some stretches, for 400 cycles, and
compares each pin's rising edges with its enabled cycles. ``+seed=N`` sets the
draw and ``+period_ns`` the clock (default 11.111 ns, at least 8 ns so that
read data settles). Verilator ends a run at its first ``$error``, so there a
failing run stops on that error rather than on ``BENCH FAIL``.

``make sram-bench`` runs both in the simulator. signoff/abha_sdm.toml lists
the bench as an extra bench, so it counts in the coverage and mutant checks but
not in the bench check. Its spoiled case is ``make sram-bench-bad``, which ties
the enable of u_bank's port 1 gate high in copies of the wrappers in
build/sim/sram_bad and passes only when the bench fails on
u_bank.u_macro.clk1. The bench was also seen to fail on scratch copies with an
AND gate or a flop in place of the latch, a latch open in the high phase,
test_enable cut from one gate, a gate on the other port's enable, clk1 driven
by port 0's gate and port 1 reading port 0's address. The mutant check has not
been run with this bench.

Butterfly timing bench
~~~~~~~~~~~~~~~~~~~~~~

The bench tb/sdm_fft_timing_tb.sv (``sdm_fft_timing_tb``) runs the whole RTL
with the ``sdm_bench`` class driving the ports, and holds every butterfly
operation of the transform to the butterfly timing table of the specification
by hierarchical probes on u_store and u_fft. An operation starts on the edge
on which the bank address registers take a transform read (cycle 0). Each
operand's bank read register must hold the stored word at 2 and the butterfly
input register that word at 3, so each read crossbar hop takes one cycle. The
post-adder outputs at 7 must stand in the right bank write registers, with
enable and address, at 8, so each write crossbar hop takes one cycle. Each
write that port 0 of a bank macro takes is matched to the oldest outstanding
read of its bank and address and must come exactly 9 cycles after it, with the
post-adder's word. A read left unwritten, a write that no read waits for and
an unknown word fail the run too.

One transform is 9 x 2 x 256 + 5 x 2 x 16 x 16 = 7,168 cycles of both
butterflies, which gives 27,648 operand reads and 28,672 writes. Each
transform must give exactly these counts.

``make fft-timing`` runs three sweeps of the stream case with clk_kfast at
10.526 ns (``FFT_TIMING_PLUSARGS`` adds ``+period_ns=11.111`` for 90 MHz) and
checks 86,016 writes, 82,944 read hops and 86,016 write hops, in about 1.5 s.
It passes at both periods. ``make fft-timing-bad`` builds two spoiled copies
of the RTL and passes only when the bench fails on each with the expected
error: one more register between each bank write register and its macro gives
writes 10 cycles after their reads, and a register on the read crossbar's
outputs fails the read hop check.

A hop check compares words, so it sees a lost cycle only where the carried
word differs from the one the register held before, which was so for 94% of
the read hops and almost every write hop. The 9-cycle check does not depend on
the data. The bench takes a read as a transform read from u_store's half
state, reads what the macros took from the SRAM model in tb/models, and is
not in the sign-off configuration, so the sign-off command does not run it.

Gray crossing assertions
~~~~~~~~~~~~~~~~~~~~~~~~

Every Gray value that crosses between clocks is checked by a concurrent
assertion in the RTL beside it, so every run of the testbench checks it, the
sign-off command's bench runs included. Each value must change in at most one
bit at each edge of its source clock while its reset is inactive:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Value
     - Source clock
   * - ``u_host.commit_gray_step``
     - Count of committed sweeps, 2 bits
     - clk_core
   * - ``u_host.read_gray_step``
     - Output buffer read pointer, 6 bits
     - clk_host
   * - ``u_ring.u_request.write_gray_step``
     - Request queue write pointer
     - clk_ring
   * - ``u_ring.u_response.write_gray_step``
     - Response queue write pointer
     - clk_core

``u_host.commit_boundary`` also requires every commit to land on a 16-word
boundary, because only the commit pointer's bits 5 and 4 cross.

The sign-off command's design check refuses a bench file that binds into the
design, so the assertions stand in the RTL rather than in a bench file.
``make gray-check`` runs the top testbench's stall test on the RTL in the
simulator and passes only with no failed assertion. ``make gray-check-bad``
runs it on four spoiled copies of the RTL and passes only when the named
assertion fails in each: the sweep count in binary, the ring queues' write
pointer in binary, the read pointer in binary, and a rewind one word past the
commit pointer. Both run in CI.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Interface
     - How the bench drives it
   * - Clocks
     - clk_kfast 11.111 ns, clk_kslow 16.667 ns, clk_host 13.333 ns, clk_ring 50 ns and clk_scan 40 ns, each from a random phase. Half periods are rounded up to the picosecond. For the shift-mode checks the four functional clocks can be stopped in their high phase and restarted on their own grid.
   * - Resets
     - All three asserted for about 1 us at power-up. A minimum-length reset lasts 400 ns (rst_core_n), 16 clk_host periods or 213.3 ns (rst_host_n) and 400 ns (rst_ring_n).
   * - Sample bus
     - Changed 2 ns after the rising edge of the active k-clock. Idle cycles, and the random gaps inside a sweep, carry random data and a random lone smp_sweep, which the block must ignore.
   * - Ring
     - Bytes change on the falling edge of clk_ring, or of clk_scan while scan_mode is 1. The master sends one frame at a time, hops 0 for this node, and waits up to 400 ring cycles for the response. Tables are loaded in bursts of 128 words.
   * - m_axis_tready
     - Changed 1 ns after the rising edge of clk_host: always 1, random with a set share of 1s, held at 0, or 0 after a set number of words of a packet.

scan_en is held at 0, and so is scan_mode outside the shift-mode checks of the
fast and slow runs. Every run loads the twiddle, reference and
matrix tables first, because the SRAMs are unknown at power-up.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Result words
     - Every word of a delivered sweep equals the model's word. The sequence field is compared with the bench's own count of sweeps captured since the last core reset, modulo 256.
   * - Delivery
     - Each sweep that the bench offers while it has set run must arrive. Sweeps that a reset, an abort or a full buffer may discard are marked optional, and a packet that matches no expected sweep fails the run.
   * - Packets
     - Sixteen words with segments 0 to 15 in order and m_axis_tlast on the sixteenth word only.
   * - Stream rules
     - m_axis_tvalid never falls without a handshake, m_axis_tdata and m_axis_tlast hold while m_axis_tready is 0, and m_axis_tvalid and m_axis_tlast are 0 during a host reset. m_axis_tdata is not checked while m_axis_tvalid is 0.
   * - Ring responses
     - Six bytes, header with the response bit, the request's write bit and hops 0, the expected status, and data 0 with any status other than OK and for every write.
   * - Ring forwarding
     - A request with hops N returns with hops N-1 and a response frame returns unchanged, four cycles after it was sent. A response that becomes ready while the node forwards a frame follows that frame, whole.
   * - Ring idle
     - ring_out_frame is 0 during a ring reset, no frame appears that no request waits for, and scan_out stays 0 while scan_mode is 0.
   * - Shift-mode clocking
     - With scan_mode 1, scan_en 0 and the functional clocks stopped high, ID and CTRL reads over the ring, clocked by clk_scan alone, are answered OK with the right values. After scan_mode returns to 0 and all three resets, STATUS, the counters and a sweep are as after power-up.
   * - Registers
     - ID, CTRL, STATUS, the four sweep counters, CORR_BUSY and LOSS as each run states, and every table word read back.

The stream is sampled on the falling edge of clk_host and a word is taken on the
next rising edge, and the ring on the falling edge of clk_ring.

Each check was seen to fail once on a bad input, with a scratch copy of the top
module that corrupted the block's outputs on command: m_axis_tvalid dropped
while waiting, m_axis_tdata changed while waiting, m_axis_tlast early and
missing, a result field and the sequence field flipped, m_axis_tvalid and
ring_out_frame raised during their resets, and a response byte flipped. An
incomplete twiddle table gave mismatching words, and a ring access before the
core reset had ended gave NOT_READY. The same scratch top module also moved
rst_core_n and changed status bytes for ring_core_reset, which failed on each
change with its own message:

.. list-table::
   :header-rows: 1

   * - Change in the scratch top module
     - What ring_core_reset reported
   * - rst_core_n reaches the block 150 ns late
     - ``CTRL write, last byte at -5: OK started 216.8 ns after the fall, after the ring sees the reset``
   * - rst_core_n released 150 ns early
     - ``CTRL write, last byte at 11: OK after the release for a header 127.2 ns before it``
   * - rst_core_n released 2 us late
     - ``CTRL write, last byte at -12: CTRL read after the reset answered NOT_READY``
   * - Status byte 0x01 (NOT_READY) sent as 0x03
     - ``CTRL write, last byte at -6: answered BAD_ADDRESS``

The shift-mode checks, the response behind a forwarded frame and the rules for
ring requests that meet a core reset were seen to fail on scratch copies of the
RTL, each with one fault:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Run
     - What the bench reported
   * - Slow leg enable not closed by scan_mode
     - slow
     - No response to the ID and CTRL reads on clk_scan, because clk_core stays high
   * - Fast leg enable not closed by scan_mode
     - fast
     - No response to the ID and CTRL reads on clk_scan
   * - Ring node drops a core response that waits for the output
     - tables
     - One frame came back instead of two for a read followed by a 67-byte frame for the next node
   * - Ring node never answers a request that waits for its response when it sees the core reset
     - ring_core_reset
     - ``no response within 400 ring cycles``
   * - Ring node sends core responses that no request waits for
     - ring_core_reset
     - ``2 response frames``
   * - Ring node queues words while it sees the core reset
     - ring_core_reset
     - ``CTRL reads 00000001 after the reset, expected 00000000``
   * - window_bypass not cleared by the core reset
     - core_reset, ring_core_reset
     - ``CTRL after the core reset reads 00000004`` in core_reset, ``CTRL reads 00000004 after the reset`` in ring_core_reset

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - What it checks
     - Design review case
   * - fast
     - Three stream sweeps in fast mode with 10% random gaps and lone smp_sweep pulses on the sample bus and TREADY 1 half the time. Counters, STATUS and CTRL at the end. Then the shift-mode check from fast mode with clk_kfast stopped high, and one sweep after the resets.
     - None beyond normal operation and shift mode
   * - slow
     - Switch to slow as software does (clear run, write clk_sel, poll STATUS until clk_active follows and switching is 0, set run), two sweeps on clk_kslow, then back to fast for a third. Then back to slow for the shift-mode check with clk_kslow stopped high, and one sweep after the resets.
     - None beyond normal operation and shift mode
   * - workload
     - Twelve sweeps offered every 8,192 clk_kfast cycles with TREADY 1. No sweep may be dropped (SWEEPS_DROPPED and HOST_DROPPED 0, every word matches), the mean interval between TLAST handshakes must be 8,192 cycles within one, and CORR_BUSY must lie between 1 and 8,192. Prints ``FIGURE sweep_interval_cycles`` and ``FIGURE corr_busy_cycles``.
     - DR-2, DR-6
   * - core_reset
     - rst_core_n alone for 3 us with TREADY 0, one sweep committed and the next being written: TVALID holds, the committed sweep arrives whole, the other is discarded whole. A read and a write during the reset answer NOT_READY and change nothing. Reads from the release on answer NOT_READY until the ring sees the release, then OK. A sweep offered from the first clk_kfast cycle after the release is ignored until run is set. CTRL and MATRIX read 0. Then a 400 ns core reset in slow mode after 200 samples, with the source going on on clk_kslow and a new sweep from the first cycle after the release: the block is back on clk_kfast, captures nothing, and works after run is set.
     - DR-3, DR-4, DR-5, SR-4
   * - ring_core_reset
     - Runs after core_reset in the same simulation, from a power-up (``+test=core_reset,ring_core_reset``). A CTRL write that sets run, then a CTRL read, with the frame's last byte in each ring cycle from 12 before to 20 after the one in which a 400 ns core reset starts, and the fall once in each half of the cycle, each time with a fresh core reset (132 resets). Exactly one response each, with none more in the 30 ring cycles after it and a failure if none comes within 400. OK or NOT_READY within the interface's limits: an OK before the release starts within three ring periods of the fall and, for the read, returns CTRL from before the reset, an OK after the release answers a header from the last ring period before it or later and reads 0, and a header two ring periods or more after the release is not answered NOT_READY. After the reset CTRL reads 1 only after a write answered OK after the release, else 0.
     - SR-5
   * - host_reset
     - rst_host_n alone after 15 words of a packet, with the last word and its TLAST waiting on TREADY 0, and TREADY 1 from the first host cycle after it: m_axis_tvalid and m_axis_tlast are 0 during the reset, no partial packet follows, and the sweeps still in processing arrive whole. A second host reset of 16 periods while a sweep is written loses that sweep whole, and the next arrives.
     - DR-3
   * - ring_reset
     - rst_ring_n alone after 25 bytes of a 51-byte matrix write: ring_out_frame stays 0, words after the cut keep their value. A read, and after a second ring reset a write, whose header is driven in the first ring cycle after the release must be answered correctly or ignored whole. A ring reset inside a read during traffic leaves the sweep intact.
     - DR-4
   * - min_resets
     - Each reset at its minimum length, alone at a random point in traffic (drawn from ``+seed``), and all three together. The core and the ring reset are each started in 16 successive ring cycles of a register read, at a random point within the cycle: a core reset must never silence the response, and the ring must work after each. A final sweep shows that the block recovers.
     - DR-3, DR-4, SR-4
   * - stall
     - Four sweeps with TREADY held at 0 until HOST_DROPPED reads 1: the first two are delivered, the third is dropped whole, and the fourth arrives after the stall.
     - DR-3
   * - tables
     - ID, CTRL, STATUS and counters after reset, and all 780 table words loaded and read back. BAD_ADDRESS for writes to read-only and unused registers and for addresses above 0x03FF, unused addresses inside the map reading 0, and a burst that skips its bad word. BAD_FRAME for 2- and 4-byte reads, a 6-byte write and leftover bytes. Forwarding of other nodes' frames, an ID read followed at once by a 67-byte write for the next node whose forwarding holds back the read's response, and a frame lost behind the node's own response. Table writes and clk_sel changes refused while run is 1, table writes refused after run is cleared while STATUS.idle is 0, table reads during processing, and the sweep delivered unchanged.
     - DR-7, SR-1, SR-2
   * - abort
     - A capture cut short by clearing run and one cut short by an early smp_sweep (counted in SWEEPS_ABORTED), the next sweeps delivered, 30 stray samples after the 512th ignored, run set in the middle of a sweep waiting for the next smp_sweep, and a third back-to-back sweep dropped and counted in SWEEPS_DROPPED.
     - SR-1
   * - segment12
     - The segment12 case. Beyond matching the model, segment 12 must carry at least half a bin and every other segment, segment 3 included, at most an eighth of a bin in each output.
     - DR-1
   * - rect_edge
     - The rect case (window bypass), the edge case (peaks at lags -7 and +7, edge flags, saturated outputs) and the overload case (saturating range and inverse transforms), with tables reloaded between them while the block is idle.
     - SR-3
   * - loss
     - Runs after ring_reset in the same simulation. ID reads 0xAB5D0101, and writes to LOSS answer OK with run 0 and 1. Each LOSS bit is set by its own event (an early smp_sweep and clearing run for the abort, an smp_sweep while both halves are busy, a third sweep into an output buffer that two sweeps fill with TREADY 0), whose counter counts once. LOSS then reads exactly that bit, a write of 0 and a write of 1 to the other bits leave it, and a write of 1 clears it. For each bit the event is moved against a timed clearing write, one kfast cycle at a time by bisection, until its count is cleared at one offset and kept at the next. That count was made in the write's own cycle and must be sampled before the write's response starts. The clk_ring edge that takes each timed write's last byte lies 0.05 to 0.43 of a kfast period before the next clk_kfast edge, which keeps the write's execution cycle fixed from trial to trial. Writes of 0 that meet the event, or come one cycle after it, leave the bit. With all three bits set, writes of FFFFFFFF to CORR_BUSY and 0009 (BAD_ADDRESS) and to MATRIX (REFUSED), a CTRL write that changes clk_sel (REFUSED) and a CTRL write of its own value (OK) leave LOSS at 7. A 400 ns core reset with all three bits set and a sweep in processing clears LOSS, read from the first ring cycle after the release, and the two committed sweeps arrive.
     - None beyond the LOSS register

The unit bench's loss_edge run first writes CTRL to find the edge on which a
word takes effect, counted from the edge on which u_regs takes it from the
queue. For each LOSS bit it then pulses the bit's counter strobe on each edge
from two before that edge to two after, once against a write of 1 to the bit
and once against a write of 0 to it and 1 to the others. A count before the
write's edge must be cleared, and a count on it or after must be kept. The run
assumes that a LOSS word takes effect on the same edge as a CTRL word that
leaves the queue at the same time.

Results
-------

The bench figures below were measured on commit 7a3aa97, whose RTL is that
of commit df01b88 with the split clock gates (the Abha-SDM specification, Clock
gates). The runs were made with seed 1 by the sign-off command's bench check
(``signoff run signoff/abha_sdm.toml --only lock,design,bench -j 4``), which
runs four entries at a time. It passed all 19 of its items, found every clock at
its period, and took 23 seconds. The run times are the simulator's CPU time for
each entry. Alone, ring_core_reset simulates 727 us in 1.9 seconds. Seeds 2 to 4
also passed the fast, slow, tables and core_reset,ring_core_reset entries. The
loss run joined the ring_reset entry later, and on commit 83d00b8 the same
check passed all 19 of its items with the sweep interval at 8,192 cycles.

.. list-table::
   :header-rows: 1

   * - Entry
     - Result
     - Simulated time (us)
     - Run time (s)
   * - fast
     - pass
     - 682
     - 2.1
   * - slow
     - pass
     - 883
     - 2.7
   * - workload
     - pass
     - 1,327
     - 4.2
   * - core_reset, then ring_core_reset
     - pass
     - 1,495
     - 4.2
   * - host_reset
     - pass
     - 624
     - 1.9
   * - ring_reset
     - pass
     - 350
     - 1.1
   * - min_resets
     - pass
     - 1,181
     - 3.7
   * - stall
     - pass
     - 596
     - 1.9
   * - tables
     - pass
     - 1,130
     - 3.7
   * - abort
     - pass
     - 819
     - 2.6
   * - segment12
     - pass
     - 416
     - 1.6
   * - rect_edge
     - pass
     - 1,239
     - 3.6
   * - Total
     -
     - 10,742
     - 33.4

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Measured
     - Specified
   * - sweep_interval_cycles
     - 8,192
     - 8,192
   * - corr_busy_cycles
     - 6,144
     - 32 x 64 x (ceil(15 / 8) + 1) = 6,144

The shift-mode checks added 174 us to the fast run and 177 us to the slow run,
most of it the resets, the matrix reload and the extra sweep. The read behind
a forwarded frame added 6 us to the tables run, whose response left the node
68 ring cycles after the forwarded frame began, which is the frame's 67 bytes
and one idle cycle.

Requests that meet a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ring_core_reset every one of the 132 requests got exactly one response. Its
status depends on the ring cycle of the frame's last byte, counted from the one
in which rst_core_n falls. The reset lasts 8 ring cycles.

.. list-table::
   :header-rows: 1

   * - Last byte
     - CTRL write of run
     - CTRL read
   * - -12 to -7
     - OK before the ring sees the reset, CTRL 0 after it
     - OK, returns CTRL from before the reset
   * - -6
     - NOT_READY with the fall 19.3 ns into its ring cycle, OK with the fall 29.2 ns into it
     - OK, returns CTRL from before the reset
   * - -5 to +9
     - NOT_READY
     - NOT_READY
   * - +10 to +13
     - NOT_READY
     - OK after the release, reads 0
   * - +14 to +20
     - OK after the release, run is 1
     - OK after the release, reads 0

The write was answered OK 27 times and NOT_READY 39 times, the read OK 36 times
and NOT_READY 30 times. Seeds 2 to 4 draw other phases of the fall and gave 27
or 28 OK writes and 35 OK reads. A write answered NOT_READY never left run set.

Mutants
~~~~~~~

On commit df01b88 the mutant check
(``signoff run signoff/abha_sdm.toml --only mutants -j 4``) passed both of its
bars with the same figures as before the clock gate split:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent and replaced
     - Survivors
   * - All modules
     - 29 of 30
     - 2
     - 1
   * - Control logic
     - 20 of 20
     - 0
     - 0

.. list-table:: Mutants that survived the earlier bench
   :header-rows: 1

   * - Mutant
     - Now
   * - The ring node pops a core response while a request waits for it and the output is busy
     - Caught by tables. The response is lost behind the forwarded frame and only one frame comes back.
   * - The slow leg enable is not closed by scan_mode
     - Caught by slow. clk_core stays high with clk_kslow stopped, so the ID read on clk_scan is not answered.
   * - scan_mode stuck at 0 at pin A of the AND gate that drives scan_out[0]
     - Survives, see below

The remaining survivor cannot be seen by any RTL test. In the RTL each chain's
end is tied to 0, because the chains are stitched only in the layout, so the
gate's output is 0 whatever scan_mode is. The mutant changes no output of the
RTL under any input, but the proof cuts out kit cell instances and so cannot
show it, which leaves it a survivor. The fault is a real one only in the
stitched netlist, where the scan shift simulation described in Netlist
simulations shifts known bits through every scan output gate with scan_mode at
1. That simulation was not rerun for these results.

A bench run that checks scan_out in each mode against the Abha-SDM interface
(Ports) was considered for this mutant and not added. The interface gives
scan_out as 0 while scan_mode is 0, which the bench already checks at every
ring clock edge of every run, and as the chain's end while scan_mode is 1. In the RTL the
chain's end is the constant 0 at the gate's other input, so scan_out is 0 in
every mode with or without the mutant, and no run at the ports can tell them
apart. The bench may not reach inside the block, and the design is not changed
to make the mutant visible, so it stays a survivor at RTL. The scan shift
simulation on each routed netlist (``make scan-sim``, part of ``make
signoff``) is the test that sees this fault.

The bench leaves out scan shift (scan_en is held at 0), scan_out while
scan_mode is 1, and the clock switch's pulse widths and completion time, which
it sees only through STATUS reads. Of the requests that meet a core reset, it
checks only single-word CTRL writes and reads in fast mode. A multi-word or
table write cut by the reset, a frame for another node forwarded during it, and
a core reset in slow mode during a request are not run. The loss run cannot
tell a block in which the clearing write wins over a count in its own cycle
from one whose write executes a cycle later, because the write's execution
cycle is not seen at the ports. The unit bench's loss_edge run covers that
case at the boundary of u_regs, where the edge of a write is seen on run.

On commit df01b88 the coverage check passed its three items with 99.717% of
lines and 99.62% of branches, the same figures as before the split, and the
equivalence check proved the placed netlist equal to the RTL. The gate-level
check (``--only gatesim -j 4``) passed all twelve runs on the synthesized and
on the final netlist, from three random start states and from all ones, in
1,386 seconds. That was on commit 2d79a8e, before ring_core_reset was added and
the clock gates were split.

On run 21 (commit 093e818), with the SRAM clock gates in the wrappers and
their unit bench as an extra bench, the whole sign-off command gave the same
mutant figures (29 of 30 over all modules, 20 of 20 in control logic, the
same survivor), coverage of 99.719% of lines and 99.623% of branches, and
gatesim passed on the synthesized and the final netlist. On run 23, release
1.3's layout, with the RTL and benches of run 21 and the final netlist of the
new layout, the whole sign-off command with ``--record`` gave the same
figures, and gatesim passed its 24 items on both netlists again.

On run 37 (the flow of commit d1c7e9b, with the Gray crossing assertions in
the RTL), with the testbench at 10.526 ns, the whole sign-off command gave
99.719% of lines and 99.623% of branches, mutants 29 of 30 over all modules
and 20 of 20 in control logic, and gatesim 24 of 24 on both netlists. The
bench check passed its 19 items, and the sweep interval stayed at 8,192
cycles.

Targeted mutants of the LOSS register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws its mutants over the whole design, and on release
1.2 none of them fell on the lines that release 1.2 added to u_regs. Release
1.2 therefore mutated those lines alone with ``make mutants-loss``, a target
that stays in its commit, a457c53, and is not part of this tree. It found the
lines by comparing release 1.2's sdm_regs.sv with release 1.1's, and it
stopped if a changed line that carries logic had no mutant.

Every mutant was run in ring_reset,loss and tables of the chip bench and in
loss_edge of the unit bench. The three runs were first made on the unchanged
RTL, and the target failed unless all of them passed there. A mutant was
caught when a run printed ``BENCH FAIL``, ended without ``BENCH PASS`` or
exited non-zero once the bench had started. A run that never started, or was
still going after 300 s, could not be judged, and the target then failed as it
did on a survivor.

.. list-table:: Mutants of release 1.2's lines in u_regs
   :header-rows: 1

   * - Line
     - Mutants
     - Count
   * - IDENTIFIER
     - Bit 0 inverted, which gives release 1.1's value
     - 1
   * - Decode of is_loss
     - Each of the 16 address bits inverted, ``==`` made ``!=``, is_loss stuck at 0 and at 1
     - 19
   * - Write status of a LOSS word
     - Branch condition stuck at 0, at 1 and inverted, each status bit inverted and both
     - 6
   * - Read of LOSS
     - Each bit of the case label inverted, each of bits 31 to 3 at 1, each LOSS bit stuck at 0, at 1 and inverted
     - 43
   * - loss_clear
     - execute_word and is_loss each stuck at 0, at 1 and inverted, each ``&`` made ``|``, each data bit stuck at 0, at 1 and inverted, data bits in reverse order
     - 18
   * - Reset of loss
     - Each bit reset to 1, each bit kept through the reset, the reset removed
     - 7
   * - Next state of loss
     - Hold term of each bit stuck at 0 and at 1, clear term of each bit and of all inverted, each operator swapped, each counter strobe stuck at 0, at 1 and inverted, each pair of strobes swapped, a clear that wins over a count in its own cycle
     - 25
   * - Total
     -
     - 119

On commit e1e4446 all 119 mutants were caught, in 245 s with two jobs. None
was proved equivalent.

.. list-table:: Mutants caught by each run
   :header-rows: 1

   * - Run
     - Caught
   * - ring_reset,loss
     - 118
   * - tables
     - 8
   * - loss_edge (unit bench)
     - 108
   * - Only loss_edge
     - 1 (a clear that wins over a count in its own cycle)

The first full run, on commit 3090f35 with ring_reset,loss and tables alone
and the loss run before its writes to other registers, caught 117 of the 119:

.. list-table:: Mutants that survived the first run
   :header-rows: 1

   * - Mutant
     - Now
   * - loss_clear with is_loss stuck at 1, so a write of 1s to any address clears LOSS
     - Caught by ring_reset,loss: ``LOSS after writes of 1s to other registers reads 00000000, expected 00000007``
   * - A clear that wins over a count in its own cycle
     - Caught by loss_edge: ``LOSS write of 1 with bit 0 counted at offset 1: LOSS reads 00000000, expected 00000001``, and the same for bits 1 and 2. The chip bench found each meeting offset one cycle later (20 and not 19 for the abort) and passed.

The target was also run with the abort run alone, which neither reads nor
writes LOSS. It caught only the IDENTIFIER mutant, because every run
reads ID after power-up. The other 118 survived and the target exited
non-zero, in 107 s.
