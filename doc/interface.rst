Almandine-IM2C interface
========================

This page describes what you see at the ports and registers of ``im2c``, in
enough detail to verify the block from outside. The function behind it is in
the specification.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF
in the timing constraints. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget in ``func``
     - Function
   * - ``rx_i``, ``rx_q``
     - in
     - 16 each
     - ``clk_dsp``
     - west
     - input 3.0 ns
     - receive I/Q, Q1.15
   * - ``rx_valid``
     - in
     - 1
     - ``clk_dsp``
     - west
     - input 3.0 ns
     - one receive sample, every 8 or 9 cycles
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk_dsp``
     - east
     - output 3.0 ns
     - cancelled I/Q, Q1.15
   * - ``out_valid``
     - out
     - 1
     - ``clk_dsp``
     - east
     - output 3.0 ns
     - exactly two cycles after each ``rx_valid``
   * - ``tx_i``, ``tx_q``
     - in
     - 12 each
     - ``clk_dsp``
     - north
     - input 4.1 ns
     - transmit I/Q tap, Q1.11
   * - ``tx_valid``
     - in
     - 1
     - ``clk_dsp``
     - north
     - input 4.1 ns
     - one transmit sample, every 4 or 5 cycles
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 8, 1
     - ``clk_ring``
     - south
     - input 12.5 ns
     - register ring in
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 8, 1
     - ``clk_ring``
     - south
     - output 12.5 ns
     - register ring out
   * - ``clk_dsp``
     - in
     - 1
     - 
     - south
     - 
     - 133 MHz
   * - ``clk_ring``
     - in
     - 1
     - 
     - south
     - 
     - 40 MHz, asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``, ``rst_ring_n``
     - in
     - 1 each
     - 
     - south
     - asynchronous
     - active-low resets of the two domains
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - input 3.0 ns
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - input 3.0 ns
     - chain inputs, 0 to 6 on ``clk_dsp``, 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - output 3.0 ns
     - chain outputs

In mode ``shift`` every port has 16 ns each way against the 40 ns shift
clocks.

Sample streams
--------------

A sample is taken in each cycle in which its valid is high. Data must be
stable in that cycle only. ``tx_valid`` must come every 4 or 5 cycles and
``rx_valid`` every 8 or 9, with two transmit samples for every receive
sample on average. Other patterns are legal, and the block counts them as
slips and re-locks (see the specification, pair alignment).

Boundary pairs, the pairs that start steps, complete at least S cycles
after the last boundary pair and at least S - 35 cycles after the receive
sample that captured the last step, where S is the step budget of the
specification (Step schedule). A pair that would be a boundary pair sooner
is an ordinary pair, and the next pair is judged in its place. On a stream
without slips or pauses every zero count is a boundary pair. While both
streams pause, a step's capture waits for the next receive sample, and a
slip can complete pairs closer together or delay a capture. After a pause
in both streams, and sometimes after a slip, the next boundary can
therefore come one or more pairs after the count has reached zero
(specification, Step cycle budget). Such a stream runs fewer steps than
``STEP_INTERVAL`` suggests.

Each receive sample leaves on ``out_i``/``out_q`` with ``out_valid`` exactly
two cycles after its ``rx_valid``, whatever the state of the block.

After ``rst_dsp_n`` rises, a valid is accepted from the fourth rising edge of
``clk_dsp`` after the edge that first samples ``rst_dsp_n`` high. After
``rst_dsp_n`` falls, valids sampled from the third rising edge on are
ignored, and ``out_valid`` is low from then until samples are accepted again.
A sample taken closer to either edge of the reset may or may not pass.

A ring access whose request comes once both domains have worked again for
six ``clk_ring`` cycles is served. The DSP domain works again from the
fourth rising edge of ``clk_dsp`` after the edge that first samples
``rst_dsp_n`` high, and the ring domain from the third rising edge of
``clk_ring`` after ``rst_ring_n`` rises. One whose request comes within
those six cycles may or may not be served, and the done bit of its frame
tells which (Ring frames).

Ring frames
-----------

The ring carries frames of six bytes, with ``ring_in_frame`` high on each
byte:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bit 7 write, bit 6 done, bits 5:0 node id
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

The node copies ``ring_in`` and ``ring_in_frame`` to ``ring_out`` and
``ring_out_frame`` exactly 14 ``clk_ring`` cycles later. It changes only
frames whose node id equals ``NODE_ID`` (5) and whose done bit is clear:

- Write: the data is written into the register once the last byte has
  arrived. If the write has completed when the header leaves, the header
  leaves with the done bit set, else clear.
- Read: the register is read once the address byte has arrived. If the read
  has completed when the header leaves, the header leaves with the done bit
  set and bytes 2 to 5 leave with the register's value. Otherwise the frame
  leaves unchanged.

Framing rules:

- Frames may follow each other with no gap. The byte after a frame's sixth
  starts the next frame if ``ring_in_frame`` is still high.
- A short frame (``ring_in_frame`` falls before the sixth byte) is forwarded
  unchanged and makes no access.
- A frame for another node, or with the done bit already set, is forwarded
  unchanged.
- The ring output is idle (zero, frame low) from the second rising edge of
  ``clk_ring`` after ``rst_ring_n`` falls. A frame whose header has not
  left by then is lost, and its access may have been made.
- While ``rst_ring_n`` is low, and up to the second rising edge of
  ``clk_ring`` after it rises, bytes are dropped. The node forwards the
  bytes sampled from the third edge on, but decodes no frame until it has
  sampled ``ring_in_frame`` low at least once from that edge on.
- A write requests its access when its last byte arrives and a read when
  its address byte arrives. A request that comes while either domain is in
  reset, or while the handshake between them is still recovering from a
  reset, is not made, and its frame leaves with the done bit clear.
- A frame for this node that leaves with the done bit clear has made no
  access, and one that leaves with it set has made exactly one. A repeat of
  a frame that came back with the done bit clear therefore acts once.
- A write followed at once by a read in the next frame is always answered:
  the read sees the written value.

Register map
------------

Registers are 32 bits wide and addressed by word. Reserved bits read 0 and
ignore writes. An address not listed reads 0 and ignores writes, and the
frame still leaves with the done bit set. Reset values apply after
``rst_dsp_n``.

Fields marked "boundary" take effect at the next boundary pair, the pair that
starts a step (see the specification, step schedule), so their effect on
the sample stream starts at a known sample.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Takes effect
     - Function
   * - 0x00
     - ``CONTROL``
     - 0
     - rw
     - 1
     - boundary
     - cancel enable
   * - 
     - 
     - 1
     - rw
     - 1
     - boundary
     - adapt enable
   * - 
     - 
     - 2
     - w, reads 0
     - 0
     - boundary
     - restart: a write of 1 requests one restart
   * - 0x01
     - ``STEP_INTERVAL``
     - 15:0
     - rw
     - 80
     - boundary
     - pairs from one boundary pair to the next, or more where the
       boundary spacing holds a boundary (Sample streams). A write below
       ceil(2.5 N^2 / 8) stores that minimum
   * - 0x02
     - ``ALIGN_OFFSET``
     - 3:0
     - rw
     - 3
     - next lock
     - smallest d at which an unlocked pair completes
   * - 0x03
     - ``DC_SHIFT``
     - 3:0
     - rw
     - 8
     - boundary
     - K of the DC removal. A write of 0 stores 1
   * - 0x04
     - ``INIT_SCALE``
     - 5:0
     - rw
     - 8
     - boundary
     - P0 = 2^INIT_SCALE I, signed (-32 to 31)
   * - 0x05
     - ``REINIT_INTERVAL``
     - 15:0
     - rw
     - 4096
     - boundary
     - steps between automatic re-initializations, 0 for never
   * - 0x08
     - ``STATUS``
     - 0
     - r
     - 0
     - 
     - locked
   * - 
     - 
     - 1
     - r
     - 0
     - 
     - idle: adaptation stopped and no step running
   * - 
     - 
     - 2
     - r
     - 1
     - 
     - downdates held off (fewer than 64 steps since restart or
       re-initialization)
   * - 0x09
     - ``SLIP_COUNT``
     - 15:0
     - r
     - 0
     - 
     - slips, saturating
   * - 0x0A
     - ``SKIP_COUNT``
     - 15:0
     - r
     - 0
     - 
     - downdates skipped at the pivot floor, saturating
   * - 0x0B
     - ``STEP_COUNT``
     - 31:0
     - r
     - 0
     - 
     - steps since the last restart, wrapping
   * - 0x0C
     - ``RESIDUAL_POWER``
     - 30:0
     - r
     - 0
     - 
     - sum over the window of rnd(c_I^2 + c_Q^2, 8)
   * - 0x0D
     - ``REINIT_COUNT``
     - 15:0
     - r
     - 0
     - 
     - matrix re-initializations other than restarts, saturating. A step
       that reads P0 after a restart or a DSP reset is never counted,
       whatever else asked for P0
   * - 0x0E
     - ``REJECT_COUNT``
     - 15:0
     - r
     - 0
     - 
     - kernel writes refused because the solver was not idle, saturating
   * - 0x0F
     - ``STEP_CYCLES``
     - 15:0
     - r
     - 0
     - 
     - longest step since the DSP reset, in ``clk_dsp`` cycles from the
       capturing ``rx_valid`` until the new kernel waits in the shadow bank,
       a wait for the last step's matrix pass included
   * - 0x10
     - ``MBIST_CONTROL``
     - 0
     - w, reads 0
     - 0
     - at once
     - start: a write of 1 requests a memory test of the selected memories
   * - 
     - 
     - 7:4
     - rw
     - 1111
     - next start
     - select: bit 4 + k selects memory k (0 ``u_bank0``, 1 ``u_bank1``, 2 ``u_history``, 3 ``u_rx_window``). Stored by every write
   * - 0x11
     - ``MBIST_STATUS``
     - 0
     - r
     - 0
     - 
     - busy: from an accepted start until done
   * - 
     - 
     - 1
     - r
     - 0
     - 
     - done: the last test has ended
   * - 
     - 
     - 2
     - r
     - 0
     - 
     - refused: a start was refused since the last accepted one
   * - 
     - 
     - 7:4
     - r
     - 0
     - 
     - fail: bit 4 + k, memory k had a mismatch in the last test
   * - 
     - 
     - 23:8
     - r
     - 0
     - 
     - first failure of memory k in bits 11 + 4k to 8 + 4k: the background in the top bit (0 solid, 1 alternating) and the element (0 to 5) below it
   * - 0x12
     - ``MBIST_FAIL_ADDRESS``
     - 31:0
     - r
     - 0
     - 
     - first failing address of memory k in bits 7 + 8k to 8k (memory 3 uses 29:24, bits 31:30 read 0)
   * - 0x13
     - ``MBIST_CYCLES``
     - 15:0
     - r
     - 0
     - 
     - ``clk_dsp`` cycles from the accepted start to done of the last test
   * - 0x40 + k
     - ``KERNEL_I[k]``
     - 23:0
     - rw
     - 0
     - boundary
     - weight k of the I kernel, Q4.20, reads sign-extended to 32 bits
   * - 0x60 + k
     - ``KERNEL_Q[k]``
     - 23:0
     - rw
     - 0
     - boundary
     - weight k of the Q kernel

Kernel reads and writes reach the shadow kernel, which holds the solver's
working weights. Writes are accepted only while ``STATUS.idle`` is 1, and
otherwise counted in ``REJECT_COUNT``. A written weight takes force at the
next boundary pair, with the rest of the shadow kernel.

The memory test registers (0x10 to 0x13) exist from release 1.1 and read 0
in release 1.0. Fail, the failure fields, ``MBIST_FAIL_ADDRESS`` and
``MBIST_CYCLES`` read 0 while busy and hold the last test's result after done,
until the next accepted start or a DSP reset. A memory that passed, or that was
not selected, reads 0 in all its fields. The specification (Memory test) gives
the algorithm, the test time and the faults each field reports.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Kernel write while a step runs or adaptation is enabled
     - Refused and counted. The shadow kernel keeps the step's result.
   * - Kernel write near a boundary pair's hand-over
     - The hand-over copies the shadow kernel seven cycles after the
       ``tx_valid`` that completes the boundary pair. A write that lands
       up to that cycle takes force at this boundary, a later one at the
       next. A write in the cycle of the copy is copied as it was before
       the write.
   * - Adapt enable cleared while a step runs
     - The step finishes and its kernel takes force at the next boundary,
       where the cleared enable latches. ``STATUS.idle`` rises when the step
       has ended and the latch has happened.
   * - Kernel read during a step
     - Returns the shadow weight as it is in that cycle. The order against
       the step's weight updates is free.
   * - Restart written while a step runs
     - The running step finishes. The restart latches at the next boundary,
       and the step captured there is the first after the restart.
   * - Control write in the cycle of a boundary
     - The order is free: the field applies from this boundary or the next.
   * - Memory test start while ``CONTROL`` adapt is 1, the adapt enable is still latched, a step runs, a test is busy or ``SELECT`` is 0
     - Refused: nothing starts and ``MBIST_STATUS.refused`` is set. ``SELECT`` is stored.
   * - ``CONTROL`` write of adapt 1 during a memory test
     - Stored. The adapt enable takes it at the boundary at which the test's restart latches, so the first step is a step after a restart.
   * - ``CONTROL`` restart written during a memory test
     - Latches at its boundary as usual. The test's own restart follows after done.
   * - Kernel write during a memory test
     - Accepted, since the solver is idle, and taken at the next boundary.
   * - DSP reset during a memory test
     - The test is aborted and every memory test register is reset. The memories' contents are undefined.
   * - Ring reset during a memory test
     - The test runs on. The result is read after the ring reset.
   * - Two ring accesses in a row
     - Served in order. The second starts when the first is done.
