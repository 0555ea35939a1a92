Abha-SDM interface
==================

Abha-SDM sits between the ADC capture block and the host fabric of the
shape-sensing console. It takes four fiber cores' samples on the active laser's
k-clock, delivers one 64-bit result word per grating segment on an AXI4-Stream
master on clk_host, and is configured over the register ring on clk_ring. This
page gives what you see at the ports and in the registers. The processing that
turns samples into results is in the specification (doc/spec.rst).

Ports
-----

Every port is a single-ended digital pin of the block ``abha_sdm``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_kfast
     - in
     - 1
     -
     - Fast laser's k-clock, 95 MHz (a 90 MHz laser is also served)
   * - clk_kslow
     - in
     - 1
     -
     - Long-range laser's sample clock, 60 MHz
   * - clk_host
     - in
     - 1
     -
     - Host fabric clock, 75 MHz
   * - clk_ring
     - in
     - 1
     -
     - Register ring clock, 20 MHz
   * - clk_scan
     - in
     - 1
     -
     - Scan shift clock, 25 MHz, used only when scan_mode is 1
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rst_host_n
     - in
     - 1
     - async
     - Host reset, active low
   * - rst_ring_n
     - in
     - 1
     - async
     - Ring reset, active low
   * - smp_data
     - in
     - 56
     - active k-clock
     - Four signed 14-bit samples, core c on bits 14c+13 to 14c
   * - smp_valid
     - in
     - 1
     - active k-clock
     - smp_data holds a sample of every core
   * - smp_sweep
     - in
     - 1
     - active k-clock
     - With smp_valid, marks sample 0 of a sweep
   * - m_axis_tdata
     - out
     - 64
     - clk_host
     - Result word
   * - m_axis_tlast
     - out
     - 1
     - clk_host
     - Last word (segment 15) of a sweep
   * - m_axis_tvalid
     - out
     - 1
     - clk_host
     - Word valid
   * - m_axis_tready
     - in
     - 1
     - clk_host
     - Host accepts the word
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - Ring byte from the previous node
   * - ring_in_frame
     - in
     - 1
     - clk_ring
     - ring_in_data is a frame byte
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - Ring byte to the next node
   * - ring_out_frame
     - out
     - 1
     - clk_ring
     - ring_out_data is a frame byte
   * - scan_mode
     - in
     - 1
     - static
     - Test mode: every register on clk_scan, resets held inactive
   * - scan_en
     - in
     - 1
     - clk_scan
     - Shift enable
   * - scan_in
     - in
     - 8
     - clk_scan
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - Scan chain outputs, held at 0 while scan_mode is 0

In the functional modes scan_mode and scan_en must be 0. The sample bus is
sampled on the rising edge of the active k-clock (clk_kfast in fast mode,
clk_kslow in slow mode). Every output is driven from a register.

Pin order
---------

The wide buses and the three functional clocks are on the east edge, in one
stretch centered on the edge. The order from north to south is:

#. m_axis_tdata[63] down to m_axis_tdata[0]
#. m_axis_tlast, m_axis_tvalid, m_axis_tready
#. clk_host, rst_host_n
#. clk_kfast, clk_kslow, rst_core_n
#. smp_sweep, smp_valid
#. smp_data[55] down to smp_data[0]

The ring and scan ports are on the south edge, from west to east:

#. ring_in_data[7] down to ring_in_data[0], ring_in_frame
#. ring_out_data[7] down to ring_out_data[0], ring_out_frame
#. clk_ring, rst_ring_n
#. clk_scan, scan_mode, scan_en
#. scan_in[7] down to scan_in[0]
#. scan_out[7] down to scan_out[0]

Sample bus
----------

A sweep is 512 samples of every core. The capture source asserts smp_valid for
each sample and asserts smp_sweep together with smp_valid on sample 0. Samples
of a sweep may be separated by cycles with smp_valid low, and there is no
backpressure. The block counts valid samples from smp_sweep. After the 512th
sample, further samples without smp_sweep are ignored. smp_sweep without
smp_valid is ignored.

The block captures only while CTRL.run is 1. How a sweep that finds its half of
the store busy, or one that is cut short, is handled is in the specification
(Sweep control).

Output stream
-------------

Each sweep yields sixteen words, one for each grating segment g from 0 to 15,
with m_axis_tlast on segment 15. The stream follows AXI4-Stream: a word moves
when m_axis_tvalid and m_axis_tready are both 1 on a rising edge of clk_host.
Once m_axis_tvalid is 1 it stays 1, and m_axis_tdata and m_axis_tlast stay
unchanged, until that word moves. Only whole sweeps are sent, so once the first
word of a sweep has been offered, the other fifteen follow as fast as
m_axis_tready allows.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - kappa_x
     - Curvature component x, signed
   * - 31:16
     - kappa_y
     - Curvature component y, signed
   * - 47:32
     - twist
     - Twist, signed
   * - 51:48
     - segment
     - Segment g, 0 to 15
   * - 59:52
     - sequence
     - Sweep number, counted from 0 after a core reset, modulo 256
   * - 63:60
     - edge
     - Bit 60+c is 1 where core c's correlation peak lay at lag -7 or +7

The sequence number counts captured sweeps. A sweep that the output buffer has
to drop leaves a gap in it. Dropped and aborted sweeps at the sample bus get no
number.

Register ring
-------------

The ring is a daisy chain of nodes that carries bytes from ring_in to ring_out,
one byte per clk_ring cycle. A frame is a run of consecutive bytes with the
frame bit set, and at least one idle cycle (frame bit 0) must separate two
frames. The ring master issues one request at a time and waits for its
response before it sends the next frame, so only one transaction is on the
ring.

The first byte of every frame is its header.

.. list-table:: Header byte
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7
     - response
     - 0 for a request, 1 for a response
   * - 6
     - write
     - 1 for a write, 0 for a read
   * - 5:0
     - hops
     - Nodes still to pass before the addressed node

A node that receives a request with hops not 0 forwards it with hops reduced by
one. A request with hops 0 is addressed to the node, which takes it off the
ring and later sends its response in its place. A response is forwarded
unchanged. A node forwards a frame with four cycles of delay. The ring node
delays its inputs by three cycles, as long as its reset synchronizer takes to
release, so a frame that starts in the first clk_ring cycle after rst_ring_n
rises is taken whole.

.. list-table:: Frames (bytes in ring order)
   :header-rows: 1

   * - Frame
     - Bytes
     - Length
   * - Read request
     - header, address[15:8], address[7:0]
     - 3
   * - Write request
     - header, address[15:8], address[7:0], then for each of N words data[31:24], data[23:16], data[15:8], data[7:0]
     - 3 + 4N, N from 1 to 255
   * - Response
     - header, status, data[31:24], data[23:16], data[15:8], data[7:0]
     - 6

A write request with N words writes the registers at address, address+1, up to
address+N-1, in that order. The address is 16 bits and wraps from 0xFFFF to
0x0000. The response to it carries the status of the
request and data 0. The response header has the response bit set, the write
bit of the request and hops 0. The response to a read carries the register's
value, or 0 with any status other than OK.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0x00
     - OK
     - Done
   * - 0x01
     - NOT_READY
     - A core reset met the request (see Core reset during a request). Nothing of it is done after the reset, and a write may have been done in part before it.
   * - 0x02
     - REFUSED
     - A write that the register's rule refuses. That word is not written.
   * - 0x03
     - BAD_ADDRESS
     - No register at that address. That word is not written.
   * - 0x04
     - BAD_FRAME
     - A read request not exactly 3 bytes long (not executed), a write request shorter than 7 bytes (nothing done), or a write with 1 to 3 bytes after its last whole word (the whole words are done, the leftover bytes are ignored)

A write request's words are executed in order, and each word that is refused or
has a bad address is skipped while the others are done. The response then
carries the status of the first word that was not done, else BAD_FRAME for
leftover bytes, else OK. A frame that would leave the node while it sends its
own response, or in the idle cycle right after it, is not forwarded and is
lost. A response that is ready while the node forwards a frame waits until that
frame and one idle cycle have left. While rst_ring_n is active, ring_out_frame
is 0 and every frame is ignored.

Core reset during a request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request gets exactly one response, and a request that was queued before a
core reset is never executed after the core reset ends. The response is the one
that the request would have had without the reset, or NOT_READY. After
NOT_READY nothing of the request is done after the reset. A write may have been
done in part before the core reset, which then clears what it wrote to CTRL and
MATRIX. Words that it wrote to TWIDDLE or REFERENCE stay, so you repeat a
table write that was answered NOT_READY once the ring answers OK again. The Abha-SDM
specification (Resets, Ring requests and the core reset) gives the rules for
each phase of a request.

At the ring port this gives, in fast mode, counted from the clk_ring edge that
samples the request's header on ring_in:

.. list-table::
   :header-rows: 1

   * - Header sampled
     - Response
   * - Before rst_core_n falls
     - The normal response, which then starts on ring_out no later than three
       clk_ring periods after the fall and means that the request was done
       before the core reset, or NOT_READY
   * - After rst_core_n falls, and at least one clk_ring period before it rises
     - NOT_READY
   * - Less than one clk_ring period before rst_core_n rises, or less than two
       after
     - NOT_READY, or the normal response, which then starts after rst_core_n has
       risen and comes from a request executed after the core reset
   * - Two clk_ring periods or more after rst_core_n rises
     - The normal response

In slow mode the node sees the fall of rst_core_n up to 8 clk_kslow periods
later, and the limit of the first row grows by as much. Where a synchronizer
resolves late, each limit moves by one cycle of its clock.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits not listed read as 0 and
ignore writes. Reads have no side effect. Every register is in the core's clock
domain and is reset by the core reset unless the table says otherwise.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0xAB5D0101
     - Block identifier and version
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [0] run, [1] clk_sel (0 fast, 1 slow), [2] window_bypass (1 for a rectangular window)
   * - 0x0002
     - STATUS
     - RO
     -
     - [0] idle, [1] clk_active (0 fast, 1 slow), [2] switching, [3] capturing
   * - 0x0003
     - SWEEPS_DONE
     - RO
     - 0
     - Sweeps whose last word reached the output buffer, kept or dropped, modulo 2^32
   * - 0x0004
     - SWEEPS_DROPPED
     - RO
     - 0
     - Sweeps not captured because their half of the store was busy
   * - 0x0005
     - SWEEPS_ABORTED
     - RO
     - 0
     - Sweeps cut short by an early smp_sweep or by clearing run
   * - 0x0006
     - HOST_DROPPED
     - RO
     - 0
     - Sweeps dropped whole by the output buffer
   * - 0x0007
     - CORR_BUSY
     - RO
     - 0
     - Correlator busy cycles of the last sweep that it finished
   * - 0x0008
     - LOSS
     - RW, write 1 to clear
     - 0
     - [0] sweep_dropped, [1] sweep_aborted, [2] host_dropped
   * - 0x0010 to 0x001B
     - MATRIX
     - RW, table
     - 0
     - [15:0] coefficient M[i][c] at 0x0010 + 4i + c, signed, 4096 for 1.0
   * - 0x0100 to 0x01FF
     - TWIDDLE
     - RW, table
     - kept
     - Word k: [15:0] cosine, [31:16] sine part of the twiddle factor W512^k
   * - 0x0200 to 0x03FF
     - REFERENCE
     - RW, table
     - kept
     - Word 128c + 8g + w: reference bins 4w to 4w+3 of core c, segment g, bin 4w+b in bits 8b+7 to 8b

STATUS.idle is 1 when both halves of the store are free and the transform
engine, the correlator and the combiner have nothing left to do. clk_active
shows which k-clock drives the core, and switching is 1 while the clock switch
moves from one to the other. capturing is 1 while a sweep is being written into
the store.

The TWIDDLE and REFERENCE tables are SRAMs, so they keep their content through
every reset and are unknown at power-up. Software must load both before it sets
run. The counters wrap and are cleared only by the core reset.

Blocks of releases 1.0 and 1.1 read 0xAB5D0100 from ID and have no LOSS
register. There 0x0008 is an unused address.

Loss flags
~~~~~~~~~~

LOSS tells you whether a sweep has been dropped or aborted since you last
cleared it, without a read of each counter. Each bit is set on the clk_core
edge on which its counter counts and stays set until you write 1 to it or the
core reset clears it.

.. list-table:: LOSS bits
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - sweep_dropped
     - A sweep dropped at the sample bus because its half of the store was busy, as counted in SWEEPS_DROPPED
   * - 1
     - sweep_aborted
     - A capture cut short by an early smp_sweep or by clearing run, as counted in SWEEPS_ABORTED
   * - 2
     - host_dropped
     - A sweep dropped whole by the output buffer, as counted in HOST_DROPPED

Write rules
-----------

Table writes (MATRIX, TWIDDLE, REFERENCE) are done only while CTRL.run is 0 and
STATUS.idle is 1. Otherwise they are refused. A table therefore never changes
while a sweep that uses it is being processed.

A write to LOSS clears each bit written as 1 and leaves each bit written as 0.
It is done and answered OK whatever the values of run and STATUS.idle, because
LOSS is not a table. To clear what you have read, write back the value that the
read returned.

A write to CTRL while run is 1 that would change clk_sel is refused whole. Any
other write to CTRL is done. A write that changes clk_sel must leave run at 0.
A window_bypass change applies to every sample taken after the write, also in
the middle of a capture. To change lasers, clear run, write clk_sel, wait
until STATUS.clk_active equals clk_sel and switching is 0, then set run. The
block ignores the sample bus from the write that clears run until the write
that sets it.

Writes to read-only registers and to unused addresses inside 0x0000 to 0x03FF
are answered with BAD_ADDRESS, as are reads and writes above 0x03FF. A read of
an unused address inside 0x0000 to 0x03FF returns OK and 0.

Requests that meet
------------------

Only one ring transaction is in flight, so ring requests never meet each other.
The cases where a request can meet other activity are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while run is 1 or the engine is busy
     - REFUSED, table unchanged
   * - Table read while the engine reads the same table
     - Done. The read uses the SRAM's other port and returns the stored value.
   * - CTRL write that clears run in the middle of a captured sweep
     - The partial sweep is discarded, its half freed and SWEEPS_ABORTED counted. Sweeps already captured are still processed and delivered.
   * - CTRL write that sets run in the middle of a sweep on the sample bus
     - Samples are ignored until the next smp_sweep.
   * - Counter read in the cycle the counter changes
     - Returns the value before or after the change. The order is free.
   * - LOSS read in the cycle that one of its bits is set
     - Returns the value before or after the bit is set. The order is free.
   * - LOSS write that clears a bit in the cycle that its counter counts
     - The bit stays set and the counter counts. The write is answered OK.
   * - smp_sweep during a capture
     - The capture in progress is aborted and counted, and the new sweep is captured from sample 0 into the same half.
   * - smp_sweep while the next half is busy
     - The sweep is dropped and counted in SWEEPS_DROPPED.
   * - Output buffer full when a sweep's word arrives
     - The whole sweep is dropped and counted in HOST_DROPPED. Sweeps already committed are delivered.
   * - Ring request that meets a core reset, from its header to its response
     - Exactly one response, NOT_READY or the normal response within the limits of Core reset during a request. A request queued before the core reset is never executed after it.
   * - LOSS write that meets a core reset
     - Exactly one response, NOT_READY or OK, as for any request. LOSS is 0 when the core reset ends, whether the write was done or not.
   * - Frame that would leave the node while it sends its response, or in the idle cycle after it
     - The frame is lost.
