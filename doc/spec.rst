Abha-SDM specification
======================

Abha-SDM recovers the shape of a four-core optical fiber from OFDR sweeps. Each
sweep brings 512 samples of every core on the active laser's k-clock. The block
windows them, range-transforms each core, gates sixteen grating segments per
core, recovers each segment's local spectrum by a short inverse transform,
measures that spectrum's shift against a stored reference, and turns the four
cores' strains of each segment into two curvature components and twist. The
results leave on a 64-bit AXI4-Stream on clk_host, and the block is configured
over the register ring. The ports, the ring protocol and the registers are in
doc/interface.rst.

The block is one flat level, ``abha_sdm``, on sky130hd. It is signed off with
the fast laser's k-clock at 95 MHz in ss_100C_1v60, with tt_025C_1v80 and
ff_n40C_1v95 as the other corners. The same layout serves a 90 MHz laser,
which was the grade of releases 1.0 to 1.3, because setup only eases with the
longer period and hold and the switch do not depend on it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - u_ingest
     - sdm_ingest
     - core
     - Captures and windows the samples and writes four a cycle into the filling half
   * - u_store
     - sdm_store
     - core
     - Eight bank SRAMs with their registers, the ping-pong state and both crossbars
   * - u_fft
     - sdm_fft
     - core
     - Address and twiddle sequencer, twiddle SRAM and two radix-2 butterflies (sdm_bfly)
   * - u_corr
     - sdm_corr
     - core
     - Magnitude, CORR_LANES MAC lanes, peak search and interpolation, reference SRAM
   * - u_comb
     - sdm_comb
     - core
     - 3x4 matrix applied to each segment's four strains
   * - u_host
     - sdm_host
     - core, host
     - Output buffer (a dual-clock FIFO that holds whole sweeps) and AXI4-Stream master
   * - u_ring
     - sdm_ring
     - ring, core
     - Ring node and the two dual-clock FIFOs between ring and core
   * - u_regs
     - sdm_regs
     - core
     - Control, status, counters, loss flags, matrix and table access
   * - u_clk
     - sdm_clk
     - kfast, kslow, scan
     - Glitch-free clock switch, test clock multiplexers, reset synchronizers

Every SRAM sits behind a wrapper (sdm_sram_512x32, sdm_sram_256x32), every
clock gate behind sdm_icg (sky130_fd_sc_hd__sdlclkp) and every synchronizer
behind sdm_sync. The one sizing parameter is ``CORR_LANES``, the number of
correlator lanes, from 4 to 12.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_kfast
     - port
     - 10.526 ns (95 MHz), 11.111 ns (90 MHz) also served
     - Fast leg of the switch, sample bus in fast mode
   * - clk_kslow
     - port
     - 16.667 ns
     - Slow leg of the switch, sample bus in slow mode
   * - clk_core
     - switch output
     - that of its source
     - All processing, registers, write side of the output buffer
   * - clk_host
     - port
     - 13.333 ns
     - Read side of the output buffer, AXI4-Stream
   * - clk_ring
     - port
     - 50 ns
     - Ring node
   * - clk_scan
     - port
     - 40 ns
     - Every register in scan shift

The three modes are ``fast`` (clk_core from clk_kfast), ``slow`` (clk_core
from clk_kslow) and ``shift`` (scan_mode 1, every register on clk_scan). The
k-clocks are asynchronous to each other and to clk_host and clk_ring, and both
run continuously in both functional modes.

One sweep takes 8,192 clk_core cycles, which is 86.2 us at 95 MHz, 91.0 us at
90 MHz and 136.5 us in slow mode.

Clock switch
~~~~~~~~~~~~

clk_core comes from a two-leg glitch-free multiplexer in NAND form, with the
test multiplexer to clk_scan folded into its last gate: clk_core is the NAND of
three NAND gates, one for each k-clock with its leg enable and one for clk_scan
with scan_mode, and scan_mode turns both leg enables off. Each leg has an
enable that is synchronized into its own k-clock and changes only while that
clock is low, so clk_core never
carries a pulse shorter than the high or low phase of its source (5.263 ns for
clk_kfast at 95 MHz). The minimum clk_core pulse at any sink is 5.0 ns, which
leaves 0.263 ns at 95 MHz for the duty-cycle distortion of the switch's gates
and the clock tree. The select is CTRL.clk_sel, and a core reset returns it to fast.

When clk_sel changes, the active leg's enable falls after two cycles of its own
clock, the other leg sees that after two cycles of its clock, and its enable
rises one cycle later. clk_core is held low in between. The switch is complete,
and STATUS.clk_active follows, within 8 cycles of clk_kslow in either
direction. The enable flops stay on clk_kfast and clk_kslow in every mode and
are left out of the scan chains, because shifting them would stop clk_core.

clk_host and clk_ring each pass through a test multiplexer to clk_scan. In
shift mode every register of the block is on clk_scan, and the asynchronous
resets of the registers are held inactive by scan_mode.

Sample capture and window
-------------------------

Each valid sample cycle brings one 14-bit signed sample x of every core. The
ingest multiplies each by the window coefficient h[n] of its sample index n
(0 to 511):

.. math::

   q[k] = \lfloor 16384 \cos(2\pi k / 512) + 0.5 \rfloor, \quad k = 0 \ldots 128

   c[n] = \begin{cases}
     q[n] & 0 \le n \le 128 \\
     -q[256 - n] & 128 < n \le 256 \\
     -q[n - 256] & 256 < n \le 384 \\
     q[512 - n] & 384 < n \le 511
   \end{cases}

   h[n] = 16384 - c[n]

   y = (x \cdot h[n] + 16384) >> 15

where ``>>`` is an arithmetic shift, that is floor division by a power of two.
h[n] runs from 0 to 32768 and is a Hann window built from a quarter-wave table
held in logic. With CTRL.window_bypass set, y = x (rectangular window). y is
stored right-aligned as the real part of a 16-bit word, with the imaginary part
0.

Store and bank mapping
----------------------

Eight banks of 512 words of 32 bits hold two halves of four banks. A word is
{imag[15:0], real[15:0]}. Word a (0 to 511) of core c in half h is in bank
``4h + 2 c[0] + (parity(a) xor c[1])`` at bank address ``{c[1], a[8:1]}``,
where parity(a) is the xor of a's nine bits. The four samples of one capture
cycle land in four different banks. The two operands of a butterfly differ in
one address bit, so they lie in the two banks of their core's group: cores 0
and 2 use banks 0, 1, 4 and 5 (butterfly 0), cores 1 and 3 use banks 2, 3, 6
and 7 (butterfly 1).

Port 0 (read-write) of a bank takes writes from the ingest or the butterflies.
Port 1 (read) feeds the butterflies or the correlator. The ingest and the
transform engine never use the same half at once, and neither do the transform
engine and the correlator, so every port has one user at a time.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM wrapper has a clock gate (sdm_icg, a sky130_fd_sc_hd__sdlclkp_4) in
front of each clock pin of its macro, which gives twenty gates for the ten
macros. The gate of clk0 is enabled by the port 0 enable and the gate of clk1
by the port 1 enable. Each enable is the register that drives the port's chip
select (csb0 or csb1, inverted), and it is set in the cycle before the access.
A macro clock pin therefore sees a rising edge in every cycle in which its port
is enabled and no edge in any other cycle. An idle port spends none of the
macro's clock-pin energy (see Power budget).

The gate's latch is open while clk_core is low and closed while it is high. The
enable register changes just after a rising edge, so the latch takes the new
value in the following low phase and holds it through the next high phase. A
gated pulse is therefore as long as the high phase of clk_core (5.55 ns on clk_kfast, 8.33 ns on clk_kslow). This is well
above the macros' minimum pulse width of 0.978 ns. The core reset asserts and
releases on clk_core edges, and the clock switch never gives clk_core a high
phase shorter than that of its source. Neither can therefore cut a gated pulse
short.

The test enable of every gate is scan_en, as for the other clock gates of the
block. In scan shift every gate is open and every macro clock pin follows
clk_scan.

The read data of a port holds its last value through the cycles in which the
port is not clocked. No register of the block reads it in those cycles, so the
gating is not visible at the ports or in the registers.

Range transform
---------------

Each core's 512 words are transformed in place by a radix-2 decimation in
frequency, in nine stages s = 1 to 9, with both butterflies working on the same
butterfly of cores 2P and 2P+1 (core pair P) and sharing one twiddle read. In
stage s the span is m = 2^(9-s). For each address a with bit 9-s clear, with
r = a mod m and k = r 2^(s-1), the operands x = A[a] and y = A[a+m] and the
twiddle word k (wr its cosine, wi its sine field) give:

.. math::

   A[a] = ((x_r + y_r + 1) >> 1,\ (x_i + y_i + 1) >> 1)

   d = x - y, \quad p_r = d_r w_r - d_i w_i, \quad p_i = d_r w_i + d_i w_r

   A[a+m] = (\mathrm{sat}((p_r + 2^{14}) >> 15),\ \mathrm{sat}((p_i + 2^{14}) >> 15))

sat() clamps to -32768 to 32767. The loaded twiddle table is normally
w_r = floor(16384 cos(2 pi k/512) + 0.5) and w_i = floor(-16384 sin(2 pi k/512) + 0.5),
which is W512^k = exp(-j 2 pi k/512) with 1.0 as 16384, and the block computes
with whatever is loaded. Every stage halves, so the nine stages give the
transform divided by 512 and cannot overflow from 14-bit samples. The bins come
out in bit-reversed order: bin k is at address bitrev9(k).

Segment gating and inverse transforms
-------------------------------------

The samples are real, so bins 256 to 511 mirror bins 1 to 255. Segment g
(0 to 15) is gated on the sixteen range bins 16g to 16g+15. Bin 16g+j is at
address ``32 bitrev4(j) + 2 bitrev4(g)``. The mirror bins hold the words with
address bit 0 set.

Each segment is zero-padded to 32 points and inverse-transformed in place by a
radix-2 decimation in time on address bits 0 and 5 to 8. Point p (0 to 31) of
segment g is at address ``a(p) = 32 (p >> 1) + 2 bitrev4(g) + (p and 1)``, so
position p holds input bin bitrev5(p), with the mirror words in the padding
positions. In stage t = 1 to 5 the half-span is h = 2^(t-1). For each p with
bit t-1 clear, with j = p mod h and k = 16 j 2^(5-t), the operands x = B[p],
y = B[p+h] and twiddle word k give:

.. math::

   t_r = y_r w_r + y_i w_i, \quad t_i = y_i w_r - y_r w_i

   u = ((t_r + 2^{13}) >> 14,\ (t_i + 2^{13}) >> 14)

   B[p] = \mathrm{sat}(x + u), \quad B[p+h] = \mathrm{sat}(x - u)

In stage 1, y is taken as 0, which puts the padding in. The twiddle is the
conjugate of the stored W512^k, that is W32^(-j 2^(5-t)). The inverse stages do
not halve, and sat() clamps each part to 16 bits. After stage 5, B[n] is point
n of the segment's local spectrum in natural order.

Sample scale: the range stages normalize the transform, so a grating that
takes up a share of the samples' range keeps that share. The inverse stages
then return about half the grating's amplitude in each of its spectral points,
and a spectrum whose points sum to more than 16 bits is clipped.

Butterfly timing
~~~~~~~~~~~~~~~~

Both forms use one pipeline, with the pre-adder doing the sum and difference in
the forward form and passing x and y in the inverse form, and the post-adder
rounding in the forward form and adding u in the inverse form.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Bank address register
   * - 1
     - SRAM port 1 clocked, data out after the falling edge
   * - 2
     - Bank read register
   * - 3
     - Butterfly input register, after one cycle through the read crossbar
   * - 4
     - Pre-adder
   * - 5, 6
     - Multiplier
   * - 7
     - Post-adder and rounding
   * - 8
     - Bank write register, after one cycle through the write crossbar
   * - 9
     - SRAM port 0 write

A result is written 9 cycles after its read is issued, which is the
architecture's limit. Stages alternate between the two core pairs, and the
inverse transforms run stage by stage over all 16 segments of a pair, so an
operand is read at least 256 cycles after it was written in the range
transform and at least 240 cycles after in the inverse transforms.

Correlator
----------

The correlator works on segments in the order g = 0 to 15 and, for each, cores
0 to 3. For core c it reads the 32 points of the segment through the fifth
output of the read crossbar, one a cycle, and forms the magnitude of each:

.. math::

   m = \max(|I|, |Q|) + ((3 \min(|I|, |Q|)) >> 3)

which is at most 45056 and held in 16 bits. It reads the 32 reference bytes
r[n] of core c and segment g, and forms for each lag L from -7 to +7

.. math::

   C[L] = \sum_{n=0}^{31} m[n + L] \, r[n]

where m outside 0 to 31 counts as 0. C fits 29 bits. Each lane computes one lag
in a pass of 32 cycles, so a segment takes 32 cycles to load the magnitudes and
ceil(15 / CORR_LANES) passes.

The peak lag L* is the L with the largest C, the smallest such L where several
are equal. Where -7 < L* < 7, with a = C[L*-1], b = C[L*], c = C[L*+1]:

.. math::

   N = c - a, \quad D = 2(2b - a - c)

   q = \mathrm{sign}(N) \left\lfloor \frac{512 |N| + D}{2D} \right\rfloor \quad (q = 0 \text{ where } D = 0)

which is the parabola's vertex in 1/256 bin, rounded half away from zero, and
lies in -128 to 128. At L* = -7 or +7, q = 0 and the core's edge flag is set.
The strain is s = 256 L* + q, in 1/256 bin, from -1920 to 1920.

Combiner
--------

The combiner takes the four strains s[0] to s[3] of a segment and the matrix
M (signed 16-bit, 4096 for 1.0) and forms

.. math::

   o_i = \mathrm{sat}\left(\left(\sum_{c=0}^{3} M[i][c] \, s[c] + 2048\right) >> 12\right), \quad i = 0, 1, 2

with o_0 as kappa_x, o_1 as kappa_y and o_2 as twist. It writes one result word
per segment into the output buffer (doc/interface.rst, Result word), with the
segment number, the sweep's sequence number and the four edge flags.

Output buffer
-------------

The output buffer is a dual-clock FIFO of 32 words of 64 bits and a last flag,
written on clk_core and read on clk_host. It uses the synchronized-pointer form:
each side keeps binary and Gray-coded pointers, and the other side sees the
Gray pointer through a two-flop synchronizer. A Gray value that crosses changes
in one bit at each edge of its source clock. The read pointer crosses whole.
The commit pointer moves by 16 at each commit, because a sweep is sixteen
words, so only its count of sweeps (bits 5 and 4) crosses, and the read side
rebuilds the pointer from it. The asynchronous pointer comparison of the
reference design "Basic asynchronous FIFO with two clocks" (funbase IP library,
fifo_mk2, Description section) is not used, because static timing and the
crossing check can't clear its latch.

A sweep's words become visible to the read side only when its last word is
written: the write side keeps a write pointer and a commit pointer, and only the
commit pointer is passed to the read side. If a word finds the buffer full, the
sweep's uncommitted words are discarded (the write pointer returns to the
commit pointer), the rest of the sweep is ignored, and HOST_DROPPED counts it.
The read side keeps an output register that holds a word until its handshake.
The output register is not one of the 32 words.

Sweep control
-------------

Each half of the store is free, filling, captured, transformed or being
correlated. Captures alternate between the halves, and the transform engine and
the correlator take the halves in the same order, so sweeps leave in the order
they arrived.

- smp_sweep with run 1 and no capture in progress starts a capture into the
  next half if that half is free. If it is busy, the sweep is dropped whole
  and SWEEPS_DROPPED counts it.
- smp_sweep during a capture aborts that capture (SWEEPS_ABORTED) and starts
  the new sweep from sample 0 in the same half.
- Clearing run during a capture aborts it (SWEEPS_ABORTED) and frees its half.
  Sweeps already captured are processed and delivered.
- The 512th sample completes a capture. The next capture goes to the other
  half.
- A half is free again once the correlator has read its last segment.

The sequence number of a sweep is the count of captures completed before it
since the core reset, modulo 256.

Loss flags
~~~~~~~~~~

Each way of losing a sweep has a flag in the LOSS register beside its counter.
Bit 0 is set by a sweep dropped at the sample bus (SWEEPS_DROPPED), bit 1 by an
aborted capture (SWEEPS_ABORTED) and bit 2 by a sweep that the output buffer
drops (HOST_DROPPED). u_regs sets each flag from the strobe that increments its
counter, on the same clk_core edge, and the flag stays set until a ring write
of 1 to that bit or the core reset clears it. A count on the edge of the
clearing write wins, and the flag stays set. The address and the write rule
are in the Abha-SDM interface (Registers, Write rules).

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles per sweep
   * - Capture, 512 sample cycles
     - 512
   * - Range transform, 9 stages x 2 core pairs x 256
     - 4,608
   * - Inverse transforms, 5 stages x 2 core pairs x 16 segments x 16
     - 2,560
   * - Pipeline fill and drain, one per stage
     - at most 14 x 10
   * - Correlator, 64 segments x 32 x (ceil(15 / CORR_LANES) + 1)
     - 6,144 at 8 lanes, 8,192 at 5 to 7, 10,240 at 4

The transform engine and the correlator each serve one sweep at a time, so the
sweep interval I must meet FFT <= I, correlator <= I and
512 + FFT + correlator <= 2I. With FFT at most 7,308 cycles this gives
I = 8,192 from 5 lanes up and I = 10,240 at 4 lanes. At 5 to 7 lanes the
correlator is busy in every cycle of the interval, so it hands over between
segments and sweeps without an idle cycle. At 8 lanes it has 2,048 cycles to
spare. CORR_LANES is set to 8 (see Size).

Size
~~~~

The first synthesis of the full RTL at 8 lanes, at ss_100C_1v60, gave 29,416
cells with 7,409 registers, against the 38,000 of the estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - u_fft (sequencer, twiddle SRAM port logic, two butterflies)
     - 9,794
   * - u_corr (8 lanes, peak search, divider)
     - 7,299
   * - u_host (32-word output buffer)
     - 3,961
   * - u_ingest (window table and multipliers)
     - 3,608
   * - u_store (bank registers and crossbars)
     - 1,565
   * - u_regs
     - 1,462
   * - u_ring
     - 860
   * - u_comb
     - 782
   * - u_clk, scan output gates and top
     - 85
   * - Total
     - 29,416

A lane costs about 570 cells. Nearest to 38,000 within 4 to 12 lanes would be
12 lanes, at about 31,700 cells, but a segment takes ceil(15 / CORR_LANES) + 1
slots of 32 cycles, which is 3 slots for every count from 8 to 14. Lanes 9 to
12 would therefore compute nothing that 8 lanes do not, and would be logic
added only to reach a size, so CORR_LANES stays at 8. The shortfall against the
estimate is the estimate's, and the outline is sized from the synthesized
netlist.

Power budget
~~~~~~~~~~~~

The block's power figure is power_mw from the sign-off command, taken at
tt_025C_1v80 on the workload run in fast mode over the run's whole window,
1,265.8 us at 95 MHz (1,326.7 us at 90 MHz). It includes the specification's fixed 8 mW for each SRAM. The goal
is a power_mw of at most 150 mW on that workload and window.

Run 20 was signed off on the layout of release 1.2, in which the SRAM clock
pins ran without gates. The kit's views charge 13.808 pJ on every edge of each
clock pin of a 512x32 macro and 9.589 pJ on the 256x32 twiddle macro, whatever
the state of csb. At 90 MHz an ungated pin takes 2.485 mW on a 512x32 macro and
1.726 mW on the twiddle macro. With the gates, each pin takes that part times
its port's active share, which is the share of clk_core cycles in which the
port is enabled. The twenty gates add at most 0.2 mW.

.. list-table:: Power of run 20 and expected power with the SRAM clocks gated
   :header-rows: 1

   * - Part
     - Run 20 (mW)
     - Expected, gated (mW)
   * - Fixed SRAM part, 10 x 8 mW
     - 80.0
     - 80.0
   * - SRAM clock pins, 20 pins
     - 48.2
     - 16.6
   * - Rest of SRAM power
     - 0.3
     - 0.3
   * - SRAM clock gates, 20 gates
     - 0.0
     - 0.2
   * - Clock network
     - 13.9
     - 13.9
   * - Sequential logic
     - 17.0
     - 17.0
   * - Combinational logic
     - 15.3
     - 15.3
   * - Total (power_mw)
     - 174.7
     - 143.3

The active shares below were measured on run 20. The eight banks have the same
shares, and their row gives the power of each bank.

.. list-table:: Active share of each SRAM port on run 20
   :header-rows: 1

   * - SRAM
     - Port
     - Active share
     - Ungated clock pin (mW)
     - Expected, gated (mW)
   * - Bank, each of 8
     - 0
     - 38.60%
     - 2.485
     - 0.959
   * - Bank, each of 8
     - 1
     - 37.31%
     - 2.485
     - 0.927
   * - Reference
     - 0
     - 0.43%
     - 2.485
     - 0.011
   * - Reference
     - 1
     - 10.94%
     - 2.485
     - 0.272
   * - Twiddle
     - 0
     - 0.21%
     - 1.726
     - 0.004
   * - Twiddle
     - 1
     - 72.05%
     - 1.726
     - 1.243

The expected 143.3 mW meets the goal by 6.7 mW. With every SRAM clock stopped,
the figure would fall to about 126.5 mW, which is the floor that gating the
SRAM clocks can reach.

The SRAM figures rest on the kit's typical-only SRAM views and are estimates,
as is the fixed 8 mW. The method of the split and of the expected figure, and
the effects that the estimate leaves out, are in Power (Running the split,
Expected power with the SRAM clocks gated). The measured figure of a gated
layout is given in Power (Release 1.3 layout) once that layout has been signed
off.

Resets
------

Each clock domain has its own active-low asynchronous reset: rst_core_n,
rst_host_n and rst_ring_n. All three must be asserted together at power-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - rst_core_n
     - 24 periods of clk_kslow (400 ns)
     - The switch returns to fast. Every core register (CTRL, counters, LOSS, MATRIX, the sequence number) and every unit's state. The ring-to-core FIFOs.
   * - rst_host_n
     - 16 periods of clk_host (213 ns)
     - The output buffer (pointers on both sides) and the valid and last bits of the AXI4-Stream output register. The stored words and m_axis_tdata keep their values.
   * - rst_ring_n
     - 8 periods of clk_ring (400 ns)
     - The ring node and the ring-to-core and core-to-ring FIFOs.

The core reset asserts synchronously to clk_core. The raw rst_core_n is sampled
by a chain of four clk_core flops with no reset of their own. The output
buffer's write side stops taking words at the second stage, and the core logic
is reset from the fourth, so the buffer's write and commit pointers, which the
core reset does not clear, never see a strobe change near a clock edge. The
switch leg enables are reset through rst_core_n synchronized into each k-clock
and walk to fast as in a normal switch, so clk_core keeps running, without a
glitch, through a core reset. The minimum length covers three clk_kslow cycles
of synchronization, the switch's 8 clk_kslow cycles and the four-stage chain,
and gives clk_ring at least six edges to see it.

What the other domains see:

- A core reset alone leaves committed sweeps in the output buffer, and they are
  delivered normally. The uncommitted words of the sweep in progress are
  discarded, so m_axis_tvalid never falls without a handshake and every packet
  has sixteen words. Ring requests that meet it are answered as Ring requests
  and the core reset below describes. CTRL.run is 0 after it, so no sweep is
  captured until software sets clk_sel and then run. The TWIDDLE and REFERENCE
  tables keep their content.
- A host reset alone empties the output buffer. The sweeps that it empties or
  cuts count in SWEEPS_DONE and set no LOSS bit. The write side then discards
  words until the first word of a new sweep, so the host never receives part of
  a sweep. Processing goes on.
- A ring reset alone loses the frame in progress and any response not yet
  sent. A register write that already reached the core is done.

Every port ignores its inputs while the logic behind it is in reset:
m_axis_tvalid is 0 during a host reset, the ring answers NOT_READY or is idle,
and the sample bus is ignored during a core reset.

Ring requests and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ring request gets exactly one response, and a request that was queued
before a core reset is never executed after the core reset ends. A request that
meets a core reset is answered NOT_READY, unless the node has started to send
the core's own response to it before the node sees the reset. What this gives
at the ring port, counted from the edges of rst_core_n, is in the Abha-SDM
interface (Register ring, Core reset during a request).

The node sees the core reset through two clk_ring flops that follow the
four-flop chain, so each edge of rst_core_n reaches it in two steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Assertion
     - Release
   * - Core reset in clk_core
     - At the fourth clk_core edge that samples rst_core_n low
     - At the fourth clk_core edge that samples rst_core_n high
   * - Core reset as the node sees it
     - From the second clk_ring edge after the assertion in clk_core
     - Until the second clk_ring edge after the release in clk_core

In fast mode the node therefore sees each edge of rst_core_n 1.7 to 2.9
clk_ring periods after the pin. In slow mode the assertion in clk_core comes
only once clk_core has walked to clk_kfast, up to 8 clk_kslow periods (133 ns)
later. The release is always on clk_kfast, because the core reset selects the
fast leg. Where the first flop of a synchronizer resolves late, that step takes
one cycle more of its clock.

The node and the core side follow these rules:

- While the node sees the core reset it queues nothing. A request whose header
  it takes in that time, or which it is still receiving when that time begins,
  is answered NOT_READY after its last byte.
- A request that the node has queued whole, and whose response it has not
  started to send, is answered NOT_READY as soon as the node sees the core
  reset.
- The node drops every core response that no request waits for, so a late core
  response to such a request never reaches ring_out.
- While the core reset is active in clk_core, the core side executes nothing and
  empties the ring-to-core FIFO.

The node starts to see the core reset only after clk_core has it, and stops only
after clk_core has left it, so the ring-to-core FIFO is empty when the core
reset ends, and nothing queued before or during the core reset is executed
after it. For a request in each phase this gives:

.. list-table::
   :header-rows: 1

   * - Where the request is when the core reset meets it
     - What the block does with it
     - Response on ring_out
   * - Being received by the node when the node starts to see the core reset
     - Queues nothing more. Words queued before are executed if they reach the
       core before its reset asserts, and are discarded otherwise.
     - NOT_READY after its last byte
   * - Header taken by the node while the node sees the core reset
     - Queues nothing
     - NOT_READY after its last byte
   * - Queued in the ring-to-core FIFO when the core reset asserts in clk_core
     - Discards it unexecuted
     - NOT_READY when the node sees the core reset
   * - Being executed when the core reset asserts in clk_core
     - Keeps the words done so far, discards the rest and sends no core response
     - NOT_READY when the node sees the core reset
   * - Executed, with its response in the core-to-ring FIFO or on ring_out
     - Keeps what was done
     - The core's response if the node has started to send it before it sees the
       core reset, else NOT_READY, and the core's response is dropped
   * - Header taken by the node after the node has seen the release
     - Executes it normally
     - Its normal response

What a request did before the core reset asserted is then reset like any other
register content: CTRL, MATRIX, LOSS and the counters are cleared, and TWIDDLE
and REFERENCE words keep what was written. A LOSS write that meets a core reset
therefore leaves LOSS at 0 when the reset ends, whether it was done or not.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - clk_core
     - clk_host
     - Output buffer commit pointer, as its count of sweeps
     - Gray code, two-flop synchronizer
   * - clk_host
     - clk_core
     - Output buffer read pointer
     - Gray code, two-flop synchronizer
   * - clk_core
     - clk_host
     - Output buffer words
     - Held data, qualified by the commit pointer
   * - clk_ring
     - clk_core
     - Request FIFO write pointer and words
     - Gray code, synchronizer, held data
   * - clk_core
     - clk_ring
     - Response FIFO write pointer and words
     - Gray code, synchronizer, held data
   * - clk_core
     - clk_kfast, clk_kslow
     - clk_sel
     - Two-flop synchronizer in each leg
   * - clk_kfast, clk_kslow
     - each other, clk_core
     - Leg enables, clk_active
     - Two-flop synchronizer
   * - port
     - each domain
     - rst_core_n, rst_host_n, rst_ring_n
     - Reset synchronizers

Floorplan and clocking
----------------------

The die is a rectangle of about 1.6:1 with its long side east, sized from the
first synthesis at 46% utilization with the macros counted. The derivation of
the outline, the regions, the channels and the pin stretch is in
doc/floorplan.rst.

The clk_core tree starts at the switch beside the east clock pins and is rooted
in the middle band, so that both bank groups are at the same depth. Insertion
delay is counted from the k-clock port to every flop and SRAM clock pin and
must be at most 3.5 ns, with at most 0.6 ns of skew, in both functional modes.

.. list-table:: Insertion budget at ss_100C_1v60 with 5% derate
   :header-rows: 1

   * - Stage
     - Budget
   * - Input buffer, switch and test multiplexer
     - 0.9 ns
   * - Trunk from the switch to the middle band, about 1,000 um
     - 0.7 ns
   * - Distribution to the bank groups, about 1,200 um
     - 0.9 ns
   * - Leaf buffers, and clock gates near the logic
     - 0.6 ns
   * - Total, against 3.5 ns
     - 3.1 ns

A clkbuf_16 stage over about 600 um of met3 or met4 takes about 0.4 ns at ss,
so every sink must lie within about 3.0 mm (Manhattan) of the clock pins. The
bank groups therefore hug the middle band, each SRAM is oriented with its clock
pins at the corners nearer the band, and the west corners hold no sink.

Clock gates
~~~~~~~~~~~

Each clock gate of clk_core serves a few tens of registers that the RTL keeps
together, such as a lane, a channel or a word half, so that placement can set
the gate beside its group and the gate can drive the group as a leaf of the
tree. Where one enable serves more registers than that, each group has its own
gate on the same enable signal. The gates of one enable open in the same
cycles, so the split changes no register's behaviour.

The magnitude file of the correlator is gated by bit, not by entry. Each bit is
a ring of 32 entries that placement keeps together, while the 16 bits of one
entry spread over the whole file.

.. list-table:: Clock gates of clk_core
   :header-rows: 1

   * - Unit
     - Gates
     - Registers per gate
     - Enable
   * - u_corr
     - One for each bit of the magnitude file (16)
     - 32
     - array_enable
   * - u_corr
     - One for each lane (8)
     - 68
     - array_enable
   * - u_corr.u_peak
     - Divisor and remainder of the divider (2)
     - 30 and 48
     - divider_enable
   * - u_ingest
     - Stage 2, one for each channel and one for the tags (5)
     - 57, tags 11
     - write1
   * - u_ingest
     - Stage 3, one for each channel and one for the index (5)
     - 16, index 9
     - write2
   * - u_comb
     - Fraction and whole bits of the working row sum (2)
     - 12 and 22
     - busy
   * - u_comb
     - Fraction and whole bits of the two waiting row sums (2)
     - 24 and 44
     - rotate
   * - u_host
     - Low and high half of each output buffer entry (64)
     - 32 and 33
     - The entry's write strobe
   * - u_store
     - Read register of each bank (8)
     - 32
     - read_pending of the bank
   * - u_regs
     - One for each matrix coefficient (12)
     - 16
     - The coefficient's write strobe
   * - u_ring
     - One for each response FIFO entry (2)
     - 34
     - The entry's write strobe

The four request FIFO entries of u_ring have gates of 50 registers on clk_ring.

The twenty gates of the SRAM clock pins are described in SRAM clock gating.

Test
----

A bit-exact Python model (model/) writes stimulus and expected results into
tests/cases/. The testbench reads them, runs both functional modes, and checks
every output word. Its sustained run offers sweeps every 8,192 cycles, fails on
any dropped sweep, and prints ``FIGURE sweep_interval_cycles N``, the mean
core cycles between consecutive TLAST handshakes. The test plan and the cases
of the plan's review are in doc/verification.rst and doc/design_review.rst.
