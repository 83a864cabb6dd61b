Almandine-IM2C specification
============================

Almandine-IM2C removes the second-order intermodulation (IM2) product that
transmit leakage leaves in the direct-conversion receiver of a 10 MHz FDD LTE
transceiver. It rebuilds the product from the transmit samples, fits it to the
receive samples with a sliding-window recursive least-squares (RLS) solver,
and subtracts the fitted replica from every receive sample. The block is one
flat hard macro on IHP SG13G2, clocked at 133 MHz, with four SRAM macros.

This page is the plan of the block: its function, number formats, pipelines,
schedules, clocking, floorplan and the main sizes. Ports, the ring frame and
the register map are in the interface description. The
reference model in ``model/`` implements every rule on this page, and the RTL
must match it sample by sample.

Overview
--------

Transmit I/Q (Q1.11) arrives on the north edge at 30.72 MS/s, so ``tx_valid``
comes every 4 or 5 cycles of ``clk_dsp``. Receive I/Q (Q1.15) arrives on the
west edge at 15.36 MS/s, every 8 or 9 cycles. Both streams come from one
reference, so on average two transmit samples fall between two receive
samples.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Product former
     - ``product_former``
     - TX capture, lags 0 to 3, 15 products on four 12x12 multipliers
   * - Branch decimators
     - ``branch_decimator``
     - Four datapaths. CIC of order 2 by 2 and DC removal for each term
   * - Replica filter
     - ``replica_filter``
     - Active and shadow kernels, 32 MACs per pair on four 16x24
       multipliers, replica queue, pair alignment, the cancel path
   * - RLS lanes
     - ``rls_lane`` (two)
     - One matrix bank each. u = P x and the rank-1 update of its columns
   * - Reciprocal
     - ``rls_reciprocal``
     - 1/(1 + x'Px) and 1/(1 - x'Px)
   * - Gain and weights
     - ``rls_gain``
     - alpha, gain vector, a-priori errors, weight update
   * - Sequencer
     - ``rls_sequencer``
     - Step schedule, window slot, shared exponent, warm-up, restart,
       re-initialization, idle status
   * - Register ring
     - ``ring_node``, ``register_block``
     - Ring node on ``clk_ring``, registers on ``clk_dsp``, toggle
       handshake between them

SRAMs, clock gates and synchronizers are instantiated through the wrappers
``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_64x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

The number of terms ``NUM_TERMS`` (N) is a parameter of ``im2c``. Terms
0 to N-2 are products in the order of the term table, and term N-1 is the
bias. Sizes 12 to 16 are legal, and the block is built with N = 12. The
first synthesis gave 75,622 cells at N = 16 and 68,480 at N = 12 (buffers,
ties and macros aside) against the estimate of 31,000, so the smallest size
was chosen. It drops the lag-3 terms, which the derivative ``im2c_n16``
keeps (Derivative im2c_n16). On its reference scenario the model
cancels the IM2 product by 20 dB from about step 32 and by 23 to 26 dB once
the 64-step window has filled (model description, reference scenario).

Rounding and saturation
-----------------------

Every narrowing rounds half up and saturates. In the rules below,
``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for k > 0, and ``v * 2^-k``
for k <= 0 (an exact left shift). ``satW(v)`` clamps v to the W-bit two's
complement range. ``lead(v)`` is the position of the highest bit in which v
differs from its sign bit, and -1 for 0 and -1. All other arithmetic is exact.

Transmit path
-------------

Products
^^^^^^^^

The product former keeps I and Q of the current transmit sample n and of the
three before it. On each ``tx_valid`` it forms the products below from
12-bit integers and narrows each to a 16-bit term,
``term = sat16(rnd(a * b, 7))``. Only (-2048)(-2048) saturates.

.. list-table:: Terms
   :header-rows: 1

   * - Index
     - Term
     - Index
     - Term
   * - 0
     - I(n) I(n)
     - 8
     - Q(n) Q(n-2)
   * - 1
     - Q(n) Q(n)
     - 9
     - I(n) Q(n-2)
   * - 2
     - I(n) Q(n)
     - 10
     - Q(n) I(n-2)
   * - 3
     - I(n) I(n-1)
     - 11
     - I(n) I(n-3)
   * - 4
     - Q(n) Q(n-1)
     - 12
     - Q(n) Q(n-3)
   * - 5
     - I(n) Q(n-1)
     - 13
     - I(n) Q(n-3)
   * - 6
     - Q(n) I(n-1)
     - 14
     - Q(n) I(n-3)
   * - 7
     - I(n) I(n-2)
     - N-1
     - bias, the constant 16384 (0.5)

The lag registers and the term states start at zero after a DSP reset.

Decimation
^^^^^^^^^^

Each product term k keeps its last two values, p1 (the previous transmit
sample) and p2 (the one before). On every ``tx_valid`` the state shifts
(p2 takes p1, p1 takes the new product p0). On a transmit sample that
completes a pair, the term is also decimated:

.. code-block:: text

   c     = rnd(p0 + 2*p1 + p2, 2)              16 bits, cannot overflow
   mean  = rnd(A_k, K)                         K = DC_SHIFT, 1 to 15
   e     = c - mean
   x_k   = sat16(e)                            the decimated term
   A_k   = A_k + e                             32 bits, cannot overflow

A_k is the leaky mean of term k scaled by 2^K, and starts at zero. The bias
term skips both steps. The decimated terms x_0 to x_N-1 of pair j form the
regressor x(j).

Pair alignment
^^^^^^^^^^^^^^

The decimation phase follows the receive stream. ``d`` is the number of
cycles since the last ``rx_valid`` (0 when ``rx_valid`` comes in the same
cycle as the ``tx_valid``). A cycle in which both are high counts the
``rx_valid`` first. ``P`` is the length of the last receive interval, the
number of cycles between the last two ``rx_valid``, and in a cycle in which
both are high it is the interval that this ``rx_valid`` ends. A DSP reset
sets P to 65535, so it counts from the second ``rx_valid`` on.

- Unlocked (after a DSP reset, and after a slip): a pair completes on the
  first ``tx_valid`` with d >= ``ALIGN_OFFSET`` that follows at least one
  ``rx_valid``. Its d becomes the reference d0, and the block is locked.
- Locked: a pair completes on every second ``tx_valid``. The completing
  sample is in the window when any of three distances lies within d0 - 2
  to d0 + 2: d, d + P, or d - 8 where d is at most 8. Otherwise it is a
  slip. The replica queue is emptied, the replicas still in the pipeline
  are dropped with it, ``SLIP_COUNT`` counts it, and the block is unlocked
  again, so this very ``tx_valid`` is judged by the unlocked rule.
- A receive sample that finds no usable replica in the queue, once the first
  replica after a lock has been taken, is also a slip (the transmit stream
  has stopped or lost a sample). Receive samples that wait for the first
  replica after a lock are not slips.

On legal streams (transmit samples 4 or 5 cycles apart, receive samples 8
or 9), one-cycle jitter of either stream moves a completion by at most two
cycles against the receive sample that it belongs to. d measures the completion
from the last receive sample, d + P from the one before it, for a completion
that falls just after the next receive sample, and d - 8 from the next one
at the shortest interval, for a completion just ahead of it. Jitter is
therefore never taken for a slip, whether the completion falls before or
after the nearest receive sample. A real slip moves the completion by a
whole transmit period (4 or 5 cycles), which leaves all three at least 3
away from d0. A receive interval outside 8 or 9 cycles is not covered, and
with d0 of 0 or 1 a receive sample that comes 10 cycles after the last
counts the next completion as a slip. ``ALIGN_OFFSET`` (reset value 3) chooses which transmit
sample after a receive sample completes the pair at a lock, and so sets the
decimation phase against the receive stream.

Replica filter
^^^^^^^^^^^^^^

For each pair j the replica filter forms

.. code-block:: text

   replica_I(j) = sat16(rnd(sum_k W_I[k] * x_k(j), 20))
   replica_Q(j) = sat16(rnd(sum_k W_Q[k] * x_k(j), 20))

with the active kernel. Weights are 24-bit Q4.20. The sum is exact before the
single rounding. Both replicas are written into the replica queue exactly
``TX_LATENCY`` = 18 cycles after the ``tx_valid`` that completed the pair,
so a ``tx_valid`` in cycle t gives a queue entry that a ``rx_valid`` in cycle
t + 18 or later can use.

Replica queue and the cancel path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Replicas are matched to receive samples by order, not by arrival time. The
queue holds four entries.

- After a lock, the first pair's replica is taken by the first ``rx_valid``
  that comes at least ``TX_LATENCY + LOCK_MARGIN`` cycles (18 + 4) after the
  ``tx_valid`` that completed the pair. Receive samples before it pass
  unchanged and take nothing.
- From then on every ``rx_valid`` takes the oldest queue entry.

The margin covers the completion's own window of plus or minus two cycles
and one cycle of receive jitter, so the queue never runs empty in locked
operation. Each receive sample n that takes the replica of pair j is paired
with it: x(j) is the regressor for the desired sample d(n) = rx(n).

The cancel path is one stage, from the west input register to the east
output register:

.. code-block:: text

   out_I = cancel ? sat16(rx_I - replica_I) : rx_I        (same for Q)

Transmit samples must come at least four cycles apart, because each one
occupies the four product groups. A closer pair is outside the interface.
The distances d and P saturate at 65535 cycles, which no legal stream
reaches.

``cancel`` is the cancel enable latched at the pair's boundary (see the step
schedule) and travels with the queue entry, so it changes between two known
samples.

``out_valid`` follows ``rx_valid`` by exactly two cycles. A receive sample
that takes no replica (not yet locked, or a slip) passes unchanged. While
the DSP domain is in reset, ``rx_valid`` and ``tx_valid`` are ignored and
``out_valid`` is low.

Latencies
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Design
   * - TX tap to replica
     - 24 cycles at most, constant
     - 18 cycles
   * - RX in to cancelled out
     - 5 cycles at most, constant
     - 2 cycles

The transmit latency, cycle by cycle, from the completing ``tx_valid`` in
cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - ``tx_valid`` and data at the north port
   * - t+1
     - capture register, lag shift
   * - t+2 to t+5
     - operand registers of product groups 0 to 3
   * - t+3 to t+6
     - products of groups 0 to 3 (four products a cycle)
   * - t+4 to t+9
     - CIC sum, mean and DC removal, decimated terms of groups 0 to 3 from
       t+6 to t+9
   * - t+7
     - shadow-to-active kernel copy, on a boundary pair
   * - t+8 to t+15
     - MACs on four multipliers, four a cycle, each group as its terms
       arrive
   * - t+16 to t+17
     - accumulate, round and saturate, queue write
   * - t+18
     - queue entry usable

The bench measures the transmit latency at the ports from the lock rule. With
a fixed nonzero kernel, the transmit stream is stopped and restarted at
several offsets before a receive sample, so that each restart slips and
locks again on its first sample. The first replica after each lock is taken
exactly by the first ``rx_valid`` that comes 22 or more cycles after the
locking ``tx_valid``, which shows as the first output that differs from its
input.

RLS solver
----------

The fit
^^^^^^^

The solver keeps the inverse correlation matrix P of the last 64 regressors,
regularized at each (re-)initialization by P0 = 2^INIT_SCALE I, and two
weight vectors W_I and W_Q. A step adds the newest pair (x, d) and removes
the pair that leaves the 64-step window (x_o, d_o):

.. code-block:: text

   update:    u = P x;   r = 1/(1 + x'u);   g = r u
              W  = W + g e      with e = d - W'x   (a-priori, I and Q)
              P  = P - g u'
   downdate:  u = P x_o; r = 1/(1 - x_o'u); g = r u
              W  = W - g e_o    with e_o = d_o - W'x_o
              P  = P + g u'

Block floating point
^^^^^^^^^^^^^^^^^^^^

P is held as 32-bit mantissas M with one shared exponent E, P = M 2^E. Before
each half-step reads the matrix, the mantissas are normalized by one shift n
for the whole matrix, so that the largest lies in [2^28, 2^29):

.. code-block:: text

   L  = max over the page of lead(M)      (tracked while the page was written)
   n  = clamp(28 - L, -2, 28)
   M' = n >= 0 ? M * 2^n : rnd(M, -n)     for every element as it is read
   E' = E - n

The two bits above bit 28 are headroom. An update never grows the largest
element, and a downdate grows it by at most 1/(1 - x'Px), which the pivot
floor below limits to four.

A (re-)initialized matrix is read as if M = 2^28 on the diagonal and 0
elsewhere, with E' = INIT_SCALE - 28 and n = 0. No pass writes it.

Half-step arithmetic
^^^^^^^^^^^^^^^^^^^^

Each half-step (update with x, or downdate with x_o) runs as follows, with x
as 16-bit integers (Q1.15).

.. code-block:: text

   Px pass (lanes):   acc_j = sum_i M'[i][j] * x_i          exact, 49 bits
   alpha (gain):      A     = sum_j x_j * acc_j             exact, 68 bits
                      a     = sat40(rnd(A, 6 - E'))          Q.24
                      dd    = 2^24 + a    (update)
                            = 2^24 - a    (downdate)
   pivot floor:       skip the half-step if dd <= 2^22       (0.25)
   reciprocal:        p     = lead(dd)                       22 to 40
                      m     = p <= 31 ? dd * 2^(31-p)
                                      : min(rnd(dd, p-31), 2^32 - 1)
                      y     = T[(m >> 25) & 63]
                      twice:  t = rnd(m * y, 31)
                              y = min(rnd(y * (2^32 - t), 31), 2^31)
   u normalization:   Lu    = max_j lead(acc_j)
                      su    = clamp(Lu - 29, -29, 19)
                      u_j   = rnd(acc_j, su)                 32 bits
   gain:              sg    = E' + 2 su - p - 9
                      g_i   = sat32(rnd(y * u_i, -sg))
   update pass:       M[i][j] = sat32(M'[i][j] -/+ rnd(g_i * u_j, 28))
                      (minus in the update, plus in the downdate)
                      E = E'
   weights:           see below

The seed table is ``T[i] = rnd(2^39 / (129 + 2i), 1)`` in integer division
(``T[i] = (2^39 div (129 + 2i) + 1) div 2``), i = 0 to 63. y approximates
2^62/m, and r = y 2^(-7-p).

These rules follow from P = M' 2^E', u = acc 2^(E'-15) = u_j 2^(E'-15+su),
alpha = A 2^(E'-30) and g = g_i 2^(-13-su). The scale of g puts the rank-1
term in the page's own units at a fixed shift of 28 in the lanes.

Range of the gain shift
^^^^^^^^^^^^^^^^^^^^^^^

The gain is formed by shifting y u_i right by 33 - sg, a shift held to 0 to
97. A half-step that reads a positive semidefinite page, with alpha not
clamped, has a shift of 60 or more. The largest eigenvalue of such a page,
with elements below 2^29, is below N 2^29, or 2^33 at N = 12. Hence
acc_j^2 <= 2^33 A for every j, and 2 su <= lead(A) - 25.

- An update whose alpha is not clamped has p >= lead(A) + E' - 6, so
  sg <= -28.
- A half-step with a below 2^24 (every downdate that passes the floor, and
  an update with p = 24) has lead(A) + E' <= 29 and p >= 22, so sg <= -27.

Alpha clamps when x'Px reaches 2^15. The bias term alone gives
x'P0x >= 2^(INIT_SCALE - 2), so this happens at the first step whenever
``INIT_SCALE`` is 17 or more. With alpha clamped, p = 39 and
sg = E' + 2 su - 48. On P0, E' = INIT_SCALE - 28 <= 3 and su = 13 (no
lead(x_j) exceeds 14, and the bias has lead 14), so the shift is at least 52
there. With alpha clamped, r is no longer 1/(1 + x'Px), and at the larger
scales the gain and the page elements saturate too. The page then need not
stay positive semidefinite, and an update that passes the floor can raise E'
by 2. The bound above does not cover that case, and no bound is derived for
it.

A-priori errors and weights
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   eps   = d * 2^20 - sum_k W[k] * x_k                     exact
   e     = sat24(rnd(eps, 13))                             Q2.22
   dW_i  = sat32(rnd(g_i * e, 15 + su))
   W[i]  = sat24(W[i] + dW_i)     (update)
         = sat24(W[i] - dW_i)     (downdate)

The update's errors use the weights at the start of the step. The downdate's
use the weights after the update. I and Q are handled alike with the same g.

Pivot floor and re-initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A downdate whose 1 - x'Px is not above 0.25 (dd <= 2^22) is skipped and
counted in ``SKIP_COUNT``. A skipped downdate leaves a regressor in P that can
never be removed, so the matrix is then re-initialized: the next step reads
P0 in place of the page, and downdates are held off for the next 64 steps.
The weights are kept. The same re-initialization runs every
``REINIT_INTERVAL`` steps (reset value 4096, 0 turns it off), which bounds the
drift that rounding leaves in P, since nothing else removes it. Rounding
adds about 0.3 LSB rms to an element at each write. After 4096 steps of two
writes the drift is about 0.3 sqrt(8192), or 27 LSB, against a largest
element of at least 2^28, so even after P has shrunk by 60 dB across the
window the drift stays below a tenth of it. An update
half-step that fails the floor is skipped and re-initializes the matrix the
same way, and the step's downdate does not run. It cannot happen with a
positive definite P, and it is not counted in ``SKIP_COUNT``.

A periodic re-initialization happens at the first step that finds at least
``REINIT_INTERVAL`` steps run since the last (re-)initialization, so a value
written below the steps already run acts at the next step. A step runs its
downdate once at least 64 steps have run since the last
(re-)initialization. ``REINIT_COUNT`` counts every step that reads P0 for a
reason other than a restart or a DSP reset, so a skipped downdate counts
once there and once in ``SKIP_COUNT``. A step that reads P0 after a restart
or a DSP reset is never counted, whatever else asked for P0.

The floor of 0.25 is also what bounds the growth of a downdate to four, the
headroom of the normalized mantissas.

Step schedule
^^^^^^^^^^^^^

Pairs are counted modulo ``STEP_INTERVAL`` from the DSP reset. A pair whose
count is zero is a boundary pair when it completes at least S cycles after
the last boundary pair and at least S - 35 cycles after the receive sample
that captured the last step. S is the step budget 2.5 N^2 rounded down
(360, 422, 490, 562 and 640 at N = 12 to 16, see Step cycle budget). Both
distances are counted in ``clk_dsp`` cycles, from the ``tx_valid`` that
completed the last boundary pair or from the capturing ``rx_valid``, to the
``tx_valid`` that completes the pair. The first pair after a DSP reset is
always a boundary pair. A pair with a zero count that completes sooner is
an ordinary pair. It copies no kernel, latches no control field and
captures no step, and its queue entry carries the cancel enable latched at
the last boundary. The count then stays at zero, so the next pair to
complete is judged in the same way.

- When a boundary pair completes, the shadow kernel is copied into the
  active kernel before the pair's replica is formed, and the control fields
  latch (``CONTROL``, ``STEP_INTERVAL``, ``DC_SHIFT``, ``INIT_SCALE``,
  ``REINIT_INTERVAL``). The latched values apply to the boundary pair itself
  (its decimation, its replica and its queue entry) and to every later pair
  up to the next boundary. A restart latched here clears the step count, the
  window and the residual power, and re-initializes the matrix. A restart
  keeps the weights.
- If adaptation is enabled after that latch, the receive sample that takes
  the boundary pair's replica captures the step: its regressor x, its receive
  sample d and its output c as it leaves on ``out_i`` and ``out_q`` (equal to
  d when cancel is off). A restart latched at a boundary applies whether or
  not adaptation is enabled there. A boundary pair whose replica is
  flushed by a slip captures nothing. When a boundary pair captures no
  step, the next boundary is spaced from that pair alone.
- The step runs. Its new weights stay in the shadow kernel, and take force
  at the next boundary pair.

A step reads the leaving regressor and receive sample from window slot
``s mod 64`` (s counts steps since the last restart), writes the new ones
into the same slot, and then runs the update and, when downdates are not
held off, the downdate. Downdates are held off for 64 steps after a restart
or a re-initialization.

The residual power register holds the sum over the window of
``rnd(c_I^2 + c_Q^2, 8)``: a step adds the new sample's term and, once the
window is full (64 steps since the restart, which a re-initialization does
not change), subtracts the leaving one's.

Step cycle budget
^^^^^^^^^^^^^^^^^

A lane pass over the ceil(N/2) columns of its bank takes ceil(N/2) N cycles,
and a step makes four. The rest (pipeline fill, the reciprocal, the u
normalization) must stay within 2.5 N^2 - 4 ceil(N/2) N.

.. list-table::
   :header-rows: 1

   * - N
     - 2.5 N^2
     - four passes
     - left for the rest
     - minimum STEP_INTERVAL, ceil(2.5 N^2 / 8)
   * - 12
     - 360
     - 288
     - 72
     - 45
   * - 13
     - 422
     - 364
     - 58
     - 53
   * - 14
     - 490
     - 392
     - 98
     - 62
   * - 15
     - 562
     - 480
     - 82
     - 71
   * - 16
     - 640
     - 512
     - 128
     - 80

A step is counted from the capturing ``rx_valid`` until the new kernel waits
in the shadow bank, and ``STEP_CYCLES`` holds the longest. At N = 12 the RTL
writes the last weight at cycle 300 after ``step_start`` and the last matrix
element at cycle 345 (unit comparison with the model at N = 12 to 16). At
N = 16 the last matrix write comes at cycle 569. The downdate is issued
while the update's last elements drain from the lane pipeline.

``STEP_INTERVAL`` is clamped to its minimum. A locked stream completes a
pair on every second ``tx_valid``, at least eight cycles apart, so on a
stream without slips or pauses boundary pairs come at least 8
``STEP_INTERVAL`` cycles apart, which is never less than S. Each capture
then comes 18 to 35 cycles after its boundary pair, so the spacing (Step
schedule) holds no boundary on such a stream at any ``STEP_INTERVAL``.

Slips can complete pairs as little as 4 cycles apart, and after a slip a
capture can come 36 cycles after its boundary pair. A zero count exactly S
cycles after that pair is then held for a later pair. While both streams
pause, a capture waits for the next receive sample, however late. On every
stream the next kernel copy, 7 cycles after its boundary pair completes,
comes at least S - 28 cycles after the last capture (332 at N = 12, 612 at
N = 16). That is after the captured step's last weight write, at cycle 300
after ``step_start`` at N = 12, and after the longest step at N = 16 (477
cycles, Derivative im2c_n16).

The next capture takes its boundary pair's replica at least 18 cycles after
completion, so captures come at least S - 17 cycles apart (343 at N = 12,
405 at N = 13, 623 at N = 16). A step with a downdate ends its matrix pass
347 cycles after it starts at N = 12, 421 at N = 13 and 571 at N = 16
(Verification, Crowded boundary pairs), so at N = 12 and 13 a capture can
come while the last pass drains. The sequencer holds such a start and
starts the step as soon as that pass ends, at most 4 cycles later at
N = 12 and 16 at N = 13, so the step still writes its kernel before the
next kernel copy. The outputs, the weights and the counters do not depend
on the wait, and ``STEP_CYCLES`` counts such a step from its capturing
``rx_valid``, the wait included.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_bank0``, ``u_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Lane l holds columns l ceil(N/2) onward. Page p at address
       128 p + 16 c + i holds M[i][j] of its local column c
   * - ``u_history``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Slot s at addresses 4 s to 4 s + 3, terms 4w to 4w+3 in word w,
       term 4w in bits 15:0
   * - ``u_rx_window``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Slot s: rx_I, rx_Q, c_I, c_Q from bit 63 down

A write pass reads page p on port A and writes page p+1 on port B, so a
read and a write never meet on one address. Every read port feeds a register
directly, because the macros' clock-to-output is about 5.3 ns at the slow
corner. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs inactive.

Register ring
-------------

The ring node forwards every byte ``RING_DELAY`` = 14 ``clk_ring`` cycles
after it arrives, and answers frames addressed to its node id (``NODE_ID``,
a parameter, 5 by default). The frame format and the register map are in the
interface description.

A write requests its access after the frame's last byte and a read after its
address byte. The node takes a request only while the DSP side is within
reach, that is while both domains are out of reset and the handshake has
recovered from the last reset of either, and sends it as it takes it. A request queued behind the one in flight is sent as it leaves the
queue, and is dropped if the DSP side goes out of reach first. A request
that comes while the DSP side is out of reach is never made. The toggle
handshake takes at most six ``clk_ring`` cycles from request to done
(request register, two ``clk_dsp`` synchronizer stages, the access, the
acknowledge register, two ``clk_ring`` stages and the done register, with
both clocks at their nominal periods), so a request that is taken completes
before its frame's header leaves. The delay follows from the worst case, a
write followed at once by a read in the next frame, with frame 1 starting
at cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 5
     - last byte of the write
   * - 6
     - write requested
   * - 12
     - write done at the latest, read of frame 2 requested
   * - 18
     - read done at the latest
   * - 6 + D
     - frame 2's header leaves with its done bit

D = 14 leaves two cycles to spare. The read's data bytes leave from cycle
22 on, after the header. The ring node holds 307 flip-flops: the 126 of the
delay line, a one-deep queue for a request that comes while the one before
it is in flight, the request, and the read data with its output shift.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_dsp``
     - 7.518 ns (133 MHz)
     - everything but the ring node
   * - ``clk_ring``
     - 25 ns (40 MHz), asynchronous to ``clk_dsp``
     - the ring node

Mode ``func`` times both clocks as above. Mode ``shift`` is scan shift with
both clocks at 40 ns and ``scan_en`` at 1. Setup uncertainty is 0.22 ns and
hold uncertainty 0.05 ns in both modes.

Each reset port enters its domain through ``reset_sync`` and then acts
synchronously. Every clock gate's enable is ORed with its domain's reset, so
gated state resets too.

- DSP reset alone: all DSP state returns to its reset value, including
  weights, matrix and the alignment. ``rx_valid`` and ``tx_valid`` are
  ignored and ``out_valid`` stays low. The ring keeps forwarding, and frames
  for this node leave with the done bit clear.
- Ring reset alone: the ring output is idle (zero, frame low) from the
  second rising edge of ``clk_ring`` after ``rst_ring_n`` falls, and the DSP
  keeps cancelling. A frame whose header has not left by then is lost, and
  its access may have been made. After the reset ends, the node forwards
  at once but decodes no frame until ``ring_in_frame`` has been low for a
  cycle, so a reset released in the middle of a frame cannot take a data
  byte for a header.
- Handshake: each domain's reset state is synchronized into the other. The
  request, acknowledge and their synchronizers are held in reset while either
  side is in reset, and each side stays cleared after its own reset ends
  until it has seen the other side cleared too. A short reset of one side can
  therefore never leave a stale toggle that the other takes for a request.
  A request that comes while either domain is in reset, or while the
  handshake is still recovering, is not made, and its frame leaves with the
  done bit clear. A frame for this node that leaves with the done bit clear
  has therefore made no access, and one that leaves with it set has made
  exactly one.

Memory test
-----------

Release 1.1 adds an at-speed march test of all four memory arrays, built as
a functional ECO on the layout of release 1.0. With no test started the
block behaves exactly as release 1.0. The chip's test starts the test and
reads its result over the ring, with the registers ``MBIST_CONTROL``,
``MBIST_STATUS``, ``MBIST_FAIL_ADDRESS`` and ``MBIST_CYCLES`` (interface
description, register map).

Release 1.2 is a second functional ECO, on the layout of release 1.1. It
changes the banks' march, so that coupling between consecutive words and a
write on one port disturbing a read on the other are found, and it stops
each engine's clock while its test is idle. The registers, the sequence at
the register block and the test time stay as in release 1.1. The sections
below describe release 1.2 and name release 1.1's behaviour where it
differs.

Engines
^^^^^^^

Each memory has its own engine, ``memory_bist``, inside its wrapper, so that
it is placed beside its macro. Memory index k numbers the memories in every
register field.

.. list-table::
   :header-rows: 1

   * - k
     - Engine
     - Macro ports under test
     - Words A
     - March cycles C
   * - 0
     - ``u_bank0.u_bist``
     - port A reads, port B writes
     - 256
     - 5120 (release 1.1: 3074)
   * - 1
     - ``u_bank1.u_bist``
     - port A reads, port B writes
     - 256
     - 5120 (release 1.1: 3074)
   * - 2
     - ``u_history.u_bist``
     - port A reads and writes
     - 256
     - 5120
   * - 3
     - ``u_rx_window.u_bist``
     - port A reads and writes
     - 64
     - 1280

An engine drives the macro's own BIST inputs (``A_BIST_*``, and ``B_BIST_*``
on the banks), which the macro selects over its functional inputs while
``BIST_EN`` is high. Each ``BIST_CLK`` is tied to the net of the macro's
functional clock pin, so the macro's internal clock select sees one clock on
both inputs and cannot glitch when ``BIST_EN`` changes. Each ``BIST_EN`` pin
is the engine's enable flop ANDed with the inverse of ``scan_en``, so scan
shift never hands a port to the engine. The bit mask ``BIST_BM`` is held at
all ones, as in functional writes.

The memory's clock-to-output takes 5.56 ns of the 7.518 ns cycle at the slow
corner, so nothing is added to a ``DOUT`` net but one capture flop a bit,
placed beside the macro. The engine compares the captured word with the
expected word one cycle later. The capture flops have no reset, since a reset
gate in front of them would sit on the read path. They are compared only
behind a valid flag that is reset.

The BIST inputs of a port direction that is not tested are tied inactive:
``A_BIST_WEN`` and ``A_BIST_DIN`` and ``B_BIST_REN`` on the banks.

Every signal between the register block and the engines is registered at
both ends, since they are up to 2 mm apart. All engines are in the
``clk_dsp`` domain and every new flop is a scan flop in one of the existing
``clk_dsp`` chains.

Algorithm
^^^^^^^^^

The test runs March C- twice, first with a solid background (b = 0) and then
with an alternating one (b = 1). D0 is all zeros for b = 0 and 0x55..55 (bit
i set for even i) for b = 1, and D1 is the inverse of D0. Up runs from address
0 to A - 1, down from A - 1 to 0.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write D0
   * - 1
     - up
     - read D0, write D1
   * - 2
     - up
     - read D1, write D0
   * - 3
     - down
     - read D0, write D1
   * - 4
     - down
     - read D1, write D0
   * - 5
     - down
     - read D0

Each port is tested in the direction in which it is used. On the history and
window memories, elements 0 and 5 take one cycle an address and elements 1 to
4 take two (the read, then the write of the same address). The elements and
the two backgrounds follow each other without a gap, so C = 20 A.

On a bank, port A reads and port B writes. Elements 1 to 4 take two cycles
an address, as on the single-port memories: port A reads address a, port B
writes a in the next cycle, and port A reads the next address only after
that write. Elements 0 and 5 take one cycle an address, so C = 20 A = 5120
on a bank as on the history memory.

In every cycle in which port B writes address a (each address of element 0
and the second cycle of each address of elements 1 to 4), port A reads
a XOR 128, the word of the other page in the same column, and the engine
compares it with the value that word holds at that point of the march:

.. list-table::
   :header-rows: 1

   * - Word a XOR 128
     - Expected value
   * - already visited by this element (up elements: a >= 128, down
       elements: a < 128)
     - the element's new value (D0 in element 0)
   * - not yet visited, element 1 to 4
     - the previous element's value
   * - not yet visited, element 0 of background 1
     - D0 of background 0, which element 4 of background 0 left
   * - not yet visited, element 0 of background 0
     - none, the word is not compared

So both ports work in the same cycle in half of the march's cycles, as in a
functional pass, and the two ports never address one word in one cycle.
Element 5 reads on port A alone. An assertion in the engine checks in every
cycle that the ports address different words, and another in the bench's
memory models checks the same at the macro.

In release 1.1, port A read address a + 1 in the cycle in which port B wrote
a, so each element took one cycle an address, with one wait cycle at the
turn from element 2 to element 3, and C = 3074. A write that disturbed the
next word was never read back before that word was written itself, and the
two ports never worked in one column at once.

Sequence
^^^^^^^^

Cycles below are rising edges of ``clk_dsp``. S is the edge at which the
register block performs the write that starts the test, and L = S + 4 + C is
an engine's last access.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - ``BUSY`` set, results cleared, one request flop for each selected
       memory set for one cycle
   * - S + 1
     - the engine's start flop set
   * - S + 2
     - the engine's mask flop set. The wrapper ANDs every functional enable
       of the macro with the inverse of the mask, so no functional access
       happens from edge S + 3 on
   * - S + 3
     - ``BIST_EN`` flop set
   * - S + 5 to L
     - the march, one access or one pair of accesses at each edge
   * - L
     - the engine's access enables cleared
   * - L + 1
     - ``BIST_EN`` flop cleared
   * - L + 2
     - mask cleared, so functional accesses are possible from L + 3. The
       last read (at L) has been compared, and the engine's done flop is set
   * - L + 3
     - the register block's input flops take the engine's result
   * - S + 8 + max C
     - ``DONE`` set, ``BUSY`` cleared, results shown, ``MBIST_CYCLES``
       written, the solver's restart requested

``BIST_EN`` changes between edges S + 3 and S + 4 and between L + 1 and
L + 2, and no access (functional or test) is made at any of those four
edges, as the datasheet demands one idle cycle before and after each change.
A test of all four memories takes 8 + 5120 = 5128 cycles, 38.55 us at
133 MHz. A test of one bank or of the history memory takes 5128 cycles and
of the window memory 1288 (release 1.1: one bank 3082). All selected
engines run at once.

Clock gate
^^^^^^^^^^

Each engine's flops, its capture flops and result flops included, are
clocked through one clock gate of their own (``clock_gate``, the kit's
``sg13g2_slgcp_1``) in the memory wrapper. Its test enable is ``scan_en``,
so every engine flop shifts during scan. Its enable is the OR of three
terms:

.. list-table::
   :header-rows: 1

   * - Term
     - High
   * - request
     - the register block's request flop for this memory, for one cycle
       after edge S
   * - busy
     - from the engine's start flop at S + 1 until its access enables,
       mask and ``BIST_EN`` are cleared and its result is posted at L + 2
   * - reset
     - while the engine's reset input is high, and until its local copies
       of the reset have cleared

The gate's latch takes the enable while ``clk_dsp`` is low, so a term that
rises after an edge opens the gate for the next edge. Edge by edge, for a
selected engine:

.. list-table::
   :header-rows: 1

   * - Edge
     - Enable before the edge
     - At the edge
   * - up to S
     - 0
     - no edge reaches the engine
   * - S
     - 0
     - the register block performs the start write and sets the request
       flop
   * - S + 1
     - request
     - the first edge through the gate: the start flop is set
   * - S + 2 to L + 2
     - busy
     - mask, ``BIST_EN``, the march, the compares, the clearing of the
       enables, ``BIST_EN`` and the mask, and at L + 2 the done flop
   * - L + 3 on
     - 0
     - no edge reaches the engine. Its result flops hold the result, and
       the register block's input flops take it at L + 3

An engine that is not selected sees no edge. With no test running, every
engine flop is stopped, and release 1.2 draws at most 83.0 mW on the
reference workload, within 2 % of release 1.0's power. The gate sits beside
its engine and is fed from the level of the free-running ``clk_dsp`` tree at
which release 1.0's clock gates sit, and at most 8 sinks hang on each leaf
below it, so the engine's flops keep the clock arrival of release 1.1's
leaves.


Results
^^^^^^^

Every read's captured word is compared with its expected word. The first
mismatch in test order (background, element, address) sets the engine's fail
flag and keeps the address, the element and the background. Later
mismatches change nothing, and the test always runs to its end.

The first failure that the march gives for single faults present from the
start, in a memory of A words, with the fault at address a, bit i. Values
are the bit's stored values. Every such fault shows in background 0.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing address
     - Element
   * - bit stuck at 0
     - a
     - 2 (bank: 1 where a < 128)
   * - bit stuck at 1
     - a
     - 1 (bank: 0 where a < 128)
   * - bit that cannot rise from 0 to 1 (transition fault)
     - a
     - 2 (bank: 1 where a < 128)
   * - bit that cannot fall from 1 to 0
     - a
     - 3 (bank: 2 where a < 128)
   * - addresses a1 < a2 on the word of a1 (address fault)
     - a2
     - 1
   * - a rise of bit i of word g sets bit i of word v (coupling fault)
     - v
     - 1 if g < v, 3 if g > v
   * - a rise of bit i of word g clears bit i of word v
     - v
     - 4 if g < v (bank: 3 where v >= 128 and v - 128 < g), 2 if g > v
       (bank: 1 where v < 128 and v + 128 > g)
   * - a fall of bit i of word g sets bit i of word v
     - v
     - 5 if g < v (bank: 4 where v >= 128 and v - 128 < g), 3 if g > v
       (bank: 2 where v < 128 and v + 128 > g)
   * - a fall of bit i of word g clears bit i of word v
     - v
     - 2 if g < v, 4 if g > v
   * - on a bank, a port B write of bit i to a word of column c forces bit
       i of a port A read of the other word of column c in the same cycle
       to the written value
     - 128 + c
     - 1

The coupling rows hold for every pair of addresses g and v on every memory,
consecutive ones included. On a bank the element in parentheses applies
where the read of a word in the write cycle of its partner a XOR 128 comes
before that word's own read, so the fault is found one element earlier.
Column c is the address modulo 128, so words c and c + 128 share a
column. For a falling aggressor the rows assume the aggressor bit holds 0
before the test. From 1, the write of element 0 already excites the fault.

A fault that arises during background 1 is found in background 1. On odd
bits, whose values are the same in both backgrounds, the table applies as
it stands. On even bits D0 and D1 exchange their bit values in background
1, so the rows apply with 0 and 1 exchanged, and on a bank the reads of
element 0 that expect background 0's D0 find some of these faults in
element 0. The reference model's march gives the first failure of each
injected fault, and the bench compares the engine's result with it.

Release 1.1's bank march misses the coupling faults between consecutive
addresses in which a rise sets or a fall clears the word visited next, and
every fault in one column, since its two ports never work in one column at
once. Its address and coupling predictions need the two addresses at least
two apart.

Start, adaptation and restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A start is accepted only while the adapt field of ``CONTROL`` is 0, the
latched adapt enable is 0, no step runs (``STATUS.idle`` is 1), no test is
busy, and the written ``SELECT`` is not zero. Any other start is ignored and
sets ``REFUSED``. A start written in the cycle after adapt is set therefore
finds the field at 1, and a start while a step finishes finds the sequencer
busy.

``STATUS.idle`` rises when the step's kernel is ready, while the lanes may
still write the last matrix column for up to 44 cycles. A start accepted in
that window masks those writes. This is harmless, because the test
overwrites the matrix and the restart that follows it makes the next step
read P0.

While a test runs, the adapt enable does not take its field at a boundary,
so no step can start on memories that the engines own. The cancel path goes
on with the kernel it holds, and kernel and control writes are taken as
usual. The test overwrites the matrix, the history and the window, so
``DONE`` requests one restart, exactly like a write of ``CONTROL.restart``.
The restart latches at the first boundary after ``DONE`` (a boundary at the
same edge as ``DONE`` does not count), and the adapt enable takes its field
again at that same boundary. The first step after adaptation is enabled
again is therefore the model's first step after a restart. A restart by
itself makes no memory access, so a restart written during a test latches at
its boundary as usual.

Resets and scan
^^^^^^^^^^^^^^^

A DSP reset during a test aborts it. The engine's gate is open while its
reset input is high and until its local copies of the reset have cleared,
so every engine resets as in release 1.1, selected or not. At the first edge
R at which an engine sees its synchronous reset, the third rising edge of
``clk_dsp`` after ``rst_dsp_n`` falls, it clears its access enables. ``BIST_EN`` clears
at R + 1 and the mask at R + 2, whether the reset has ended or not, so the
datasheet's idle cycles hold. Every memory test register returns to its
reset value and no restart is requested, since the DSP reset restarts the
solver anyway. A ring reset during a test does not touch it, and its result
can be read once the ring is out of reset.

During scan shift ``scan_en`` holds every ``BIST_EN`` low, opens every
engine's gate through its test enable, and the engines' state is shifted
like any other. ``BIST_EN`` falls as soon as ``scan_en`` rises, even next to
an access, without the idle cycle that the datasheet asks for around each
change. Scan shift must not start while a test is busy
(``MBIST_STATUS.busy``). Reset the block first. Memory contents are lost
across scan, as in release 1.0.

ECO and its targets
^^^^^^^^^^^^^^^^^^^

The memory test is built into the finished layout of release 1.0 as a
functional ECO, so the chip keeps the outline, the pins and their order,
the abstract and the place of every released cell. The released RTL, bench,
constraints and flow scripts stay as they are. The changes are patches in
``eco/mbist`` that make applies to a copy, and the ECO's stages
(``flow/eco_mbist``) synthesize the patched RTL with the released settings,
replace the changed cones in the released database, place the new cells
beside their macros with every released cell locked, clock the new flops
from the ``clk_dsp`` tree within the fanout limit of 8, stitch them into
chains 0 to 6, repair, route and fill. The level ``im2c_mbist`` has its own
sign-off configuration with the same locked limits, and the targets below.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Checked by
   * - Test time, every memory selected
     - 5128 cycles of ``clk_dsp``
     - goal ``bench_mbist_cycles`` of ``signoff/im2c_mbist.toml``
   * - Injected faults found
     - all five, each at the predicted memory, element and address, the
       other memories passing
     - ``test=mbist`` phases d and e
   * - Released cells
     - none moved or resized; removed only where the patch replaces a cone
       or a tie
     - frozen check (placement), ``make check-eco``
   * - Abstract
     - size and every pin (name, direction, use, shapes) equal to release
       1.0's
     - frozen check (pins, pin order, outline), ``make check-eco``
   * - Added cells
     - counted and named by unit
     - ``make check-eco`` (``build/checks_mbist/eco.rpt``)
   * - ``clk_dsp`` register insertion
     - within release 1.0's range, 1.327 to 1.540 ns slow and 0.551 to
       0.640 ns fast
     - ``make check-eco``, from the finish stage's extracted timing
   * - Scan chains
     - chains 0 to 6 within one flop of each other, chain 7 unchanged
     - the scan stage's chain lengths, which ``make check-scan`` shifts
       through on the ECO's layout

Release 1.2, ECO on release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 is built into the finished layout of release 1.1 by the same
rules. The chip keeps the outline, the pins and their order, the abstract
and the place of every cell of release 1.1. The patches are in
``eco/mbist2`` and make applies them after those of ``eco/mbist``. The
ECO's stages (``flow/eco_mbist2``) start from release 1.1's finished
database as make rebuilds it, synthesize the patched RTL with the released
settings, replace the engines' changed cones, place the gates and the new
cells beside their engines with every cell of release 1.1 locked, hang the
engines' flops on new leaves under each gate, remove the leaves of release
1.1 left empty, repair, route incrementally and fill. The chip balances its
clock tree against the block's mean register clock arrival, so that mean
and the timing views' port arcs must not move. The level ``im2c_mbist2``
has its own sign-off configuration with the same locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Checked by
   * - Test time, every memory selected
     - 5128 cycles of ``clk_dsp``
     - goal ``bench_mbist_cycles`` of ``signoff/im2c_mbist2.toml``
   * - Injected faults found
     - every one, at the predicted memory, element and address, the other
       memories passing
     - ``test=mbist`` of release 1.2's bench, ``make check-eco2``
   * - Power, test idle, reference workload
     - at most 83.0 mW, and its breakdown against releases 1.0 and 1.1
     - goal ``power_mw``, ``make power-breakdown``, ``make check-eco2``
   * - Cells of release 1.1
     - none moved or resized; removed only where an engine cone is
       replaced or a clock leaf is left empty
     - frozen check (placement), ``make check-eco2``
   * - Abstract
     - LEF byte for byte equal to release 1.0's
     - frozen check, ``make check-eco2``
   * - Added and removed cells
     - counted by unit
     - ``make check-eco2``
   * - Gated engine flops' clock arrival
     - within release 1.1's range of register arrivals, at the slow and
       the fast corner
     - ``make check-eco2``
   * - Mean register clock arrival of ``clk_dsp``
     - within 10 ps of release 1.1's at both corners
     - ``make check-eco2``
   * - Port arcs of the timing views
     - every arc within 10 ps of release 1.1's at both corners
     - ``make check-eco2``
   * - Leaves under a gate
     - at most 8 sinks each
     - the tree's fanout limit, sign-off's electrical check
   * - Scan chains
     - engine flops stay in their chains, none first or last in a chain,
       chains 0 to 6 within one flop of each other, chain 7 unchanged
     - the scan stage's log, ``make check-scan`` on the ECO's layout

Not covered
^^^^^^^^^^^

The test leaves the byte mask (held at all ones), the unused port directions
(writes on a bank's port A and reads on its port B), retention and faults
that only other data backgrounds show. The logic around the memories is
tested by scan.

Floorplan
---------

The outline is a 1.6:1 rectangle with the long side east-west, sized for 53 %
utilization of the core after scan flops are swapped in. The macros sit in
the corners, flush with the core edge, with a 20 um keep-out. The matrix
banks are in the south-west and south-east corners, mirrored (MX) so that
their pins face north, and each lane is placed along its bank's pin edge.
The history and window memories sit in the north-west and north-east corners
(R0, pins facing south). The transmit pins sit in the north gap above the
transmit capture registers, the receive pins at mid-height on the west edge
and the output pins at mid-height on the east edge, on the row of the cancel
path. Clocks, resets, scan and ring pins are on the south edge.

Signals route on Metal1 to Metal5, and only Metal5 crosses the macros. The
power grid has Metal1 followpins, TopMetal1 straps that are the block's
supply pins, and Metal5 straps over each macro to join its Metal4 supply
pins. TopMetal2 belongs to the chip.

Sizes and margins
-----------------

The outline was fixed at RTL freeze (RTL of commit ``a4cee6a``) from the
measured area. The core is sized so that the standard cells, with every
register on its scan twin, and the macros fill 53 % of it, at 1.6:1 on whole
sites and rows. A 10 um margin on each side holds the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - At RTL freeze
   * - Standard cells (scan flops in)
     - 0.95 mm2
     - 1.325 mm2
   * - Macros
     - 0.336 mm2
     - 0.336 mm2
   * - Core
     - about 2.43 mm2
     - 2239.68 x 1402.38 um, 3.141 mm2
   * - Die
     - about 2000 x 1250 um
     - 2259.84 x 1425.06 um, 3.220 mm2
   * - Utilization at the floorplan
     - 53 %
     - 52.9 %

The outline is locked from RTL freeze on. Sign-off holds the die to at most
3,220,500 um2 (2259.84 x 1425.06 um gives 3,220,408 um2), so a later run that
grows the outline fails.

The cells exceed the plan because every multiplier is built from
partial-product arrays (the kit has no adder or Booth cell), and every
operand and broadcast register is copied so that none drives more than 24
loads. Clock trees, repair buffers and antenna diodes add about three
points of utilization after placement.

The supply straps are TopMetal1, 2.2 um wide at a pitch of 75.6 um. The
static IR drop is judged with feeds where the chip's TopMetal2 straps cross
them, at a pitch of 100 um (integration notes). The block draws about
81 mW on the reference workload at the typical corner (run 07),
which at that feed pitch drops about 0.1 % of the supply, well inside the
3 % that the chip and the block share.

Derivative im2c_n16
-------------------

``im2c_n16`` is the canceller of release 1.2 built at N = 16, the planned
size, so that it keeps the four lag-3 terms that release 1.x drops. It is
meant for chips whose duplexer leaves leakage with memory beyond two lags.
The derivative is a layout of its own with its own outline, not an ECO, and
release 1.x still builds from the same checkout exactly as before.

Its RTL is release 1.2's, both memory test patches included, with the top
module renamed and ``NUM_TERMS`` at 16 by default. You build these sources
in ``build/n16/src`` with ``make n16-source``. The ports, their names, widths,
edges and order, the register map and the ring protocol are those of
``im2c``. Every number format, rounding rule and latency rule on this page
applies unchanged, and the output must be bit-exact to the reference model
at N = 16.

Terms and kernel registers
^^^^^^^^^^^^^^^^^^^^^^^^^^

At N = 16 terms 0 to 14 are all the products of the term table and term 15
is the bias. The product former and the replica filter place term 4g + m on
multiplier m in group g, so group 3 now carries terms 12 to 14 and the bias.
Weight k of each kernel stays at ``KERNEL_I[k]`` (0x40 + k) and
``KERNEL_Q[k]`` (0x60 + k), and the solver's regressor has the same order.

.. list-table::
   :header-rows: 1

   * - k
     - ``im2c_n16``
     - Release 1.x (N = 12)
   * - 0 to 10
     - products 0 to 10
     - products 0 to 10
   * - 11
     - I(n) I(n-3)
     - bias
   * - 12
     - Q(n) Q(n-3)
     - not a register, reads 0
   * - 13
     - I(n) Q(n-3)
     - not a register, reads 0
   * - 14
     - Q(n) I(n-3)
     - not a register, reads 0
   * - 15
     - bias
     - not a register, reads 0

Note that the bias weight moves from k = 11 to k = 15, and the lag-3
weights take k = 11 to 14. If you load a fixed kernel written for release
1.x, move its bias weight to k = 15 before you write it to the derivative.

The eigenvalue bound in Range of the gain shift still holds at N = 16,
where N 2^29 is exactly 2^33.

Rates
^^^^^

The plan's rates were set for N = 16, so no unit gets faster hardware.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``im2c_n16``
     - Release 1.x (N = 12)
   * - Product former
     - 15 products per TX sample on four 12x12 multipliers, four groups
     - 11 products, group 3 and the last multiplier of group 2 idle
   * - Branch decimators
     - the branch select steps through all four term groups per TX sample
     - the same four steps, group 3 without terms
   * - Replica filter
     - 32 MACs per RX sample on four 16x24 multipliers in 8 cycles
     - the same eight MAC cycles, 8 of the 32 MACs on zero operands
   * - RLS lanes
     - 8 columns each, a pass of 8 x 16 = 128 cycles
     - 6 columns each, a pass of 72 cycles

A step takes four lane passes, 512 cycles, and the rest (pipeline fill,
the reciprocal and the u normalization), which the plan holds to at most 50
cycles. The plan therefore comes to at most 562 cycles against the 640 that
2.5 N^2 allows. The step is measured as in release 1.x, from the capturing
``rx_valid`` until the new kernel waits in the shadow bank, and the bench's
workload run (``test=workload`` at N = 16) reports the longest step as
``FIGURE step_cycles``, which must not exceed 640. It measures 477 cycles
at the RTL freeze (run 22). The solver's last matrix write comes 569 cycles
after the step starts, 57 past the four passes and so 7 past the plan's
562. The boundary spacing keeps the next capture after that write (Step
schedule, Step cycle budget).

``STEP_INTERVAL`` keeps its reset value of 80, which at N = 16 is also its
minimum, ceil(640 / 8). A write below 80 stores 80.

Latencies
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Measured by
   * - TX tap to replica
     - 24 cycles at most, constant
     - ``FIGURE tx_latency_cycles`` of ``test=latency`` at N = 16
   * - RX in to cancelled out
     - 5 cycles at most, constant
     - ``FIGURE rx_latency_cycles`` of every bench run at N = 16

The RX-to-output path is one stage from the west input register to the
east output register and does not depend on N, so it stays at 2 cycles. In
the RTL the transmit schedule of the Latencies table has no step whose
length depends on N either, because the product former always steps
through four groups and the MAC sequence always has eight cycles. At
N = 16 the extra terms only turn zero operands into live ones, so the
TX-tap-to-replica latency stays at 18 cycles and does not grow by the two
MAC cycles that the plan allowed for. The bench measures 18 and 2 cycles,
each constant, at the RTL freeze (run 22), and the derivative's sign-off
holds both to their limits with a spread of zero.

Memories at 16 terms
^^^^^^^^^^^^^^^^^^^^

The four macros are those of release 1.x, now used to their full depth.
The address rules of Memories apply unchanged.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents at N = 16
     - Release 1.x (N = 12)
   * - ``u_bank0``
     - columns 0 to 7. Page p holds M[i][j] of local column c at
       128 p + 16 c + i, rows 0 to 15, so each page has 128 words and the
       two pages fill all 256
     - columns 0 to 5, rows 0 to 11, 72 words a page
   * - ``u_bank1``
     - columns 8 to 15, the same map
     - columns 6 to 11, 72 words a page
   * - ``u_history``
     - 64 slots of four words, terms 4w to 4w + 3 in word w. Word 3 holds
       terms 12 to 14 and the bias, so all 256 words hold terms
     - word 3 of every slot written with zeros
   * - ``u_rx_window``
     - unchanged, one word a step in 64 slots
     - the same

The memory test is release 1.2's and covers every address whatever N is,
so a test of all four memories still takes 5128 cycles.

Top name and views
^^^^^^^^^^^^^^^^^^

The top module is ``im2c_n16``, so that a chip library can never mix the
derivative's views with those of ``im2c``. The bench instantiates it with no
parameter, so N = 16 is the default of the top. Every view names it:

.. list-table::
   :header-rows: 1

   * - View
     - Where the name stands
   * - Netlist, synthesized and routed
     - the one module that no other module instantiates
   * - DEF
     - ``DESIGN``
   * - GDS
     - the top cell
   * - LEF
     - the ``MACRO`` of ``CLASS BLOCK``
   * - Liberty, functional mode, slow and fast
     - the cell, in the libraries ``im2c_n16_slow`` and ``im2c_n16_fast``
   * - Liberty, scan shift mode, slow and fast
     - the cell, in the libraries ``im2c_n16_scan_shift_slow`` and
       ``im2c_n16_scan_shift_fast``
   * - SPEF, slow and fast
     - ``*DESIGN``
   * - SDC of each mode
     - ``current_design``

You check the names with ``make check-top-names
LEVEL_CONFIG=flow/n16/config.mk``, which reads every view of the
derivative's build and fails when one is missing, cannot be read or names
another top. The derivative's sign-off also runs LVS on the same GDS.

Outline
^^^^^^^

Release 1.0's first synthesis counted 75,622 cells at N = 16 against 68,480
at N = 12, so the derivative is planned at about 90,000 cells with the
memory test. Every register that the RTL clones by load count is sized
from ``NUM_TERMS``, so that none drives more than 24 loads at N = 16.

The derivative keeps release 1.0's floorplan arrangement (Floorplan),
scaled to an outline of its own. The outline is a 1.6:1 rectangle, sized
for 53 % utilization on the same basis as release 1.0, which is the
floorplan after the scan flops are swapped in and before any clock or
repair buffer. The first estimate is 1.5 mm2 of cells and 0.336 mm2 of
macros, which needs a core of about 3.5 mm2 and a die near
2400 x 1500 um. The outline is fixed at the derivative's RTL freeze from
its measured area, and only then joins its locked limits as a goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - At RTL freeze
   * - Standard cells, floorplan basis
     - about 1.5 mm2
     - 1.4828 mm2, 84,202 cells
   * - Macros
     - 0.336 mm2
     - 0.3362 mm2
   * - Core
     - about 3.5 mm2
     - 2343.84 x 1466.64 um (3.4376 mm2)
   * - Die width
     - near 2400 um
     - 2364.00 um
   * - Die height
     - near 1500 um
     - 1489.32 um
   * - Die area
     - 
     - 3,520,752 um2

The derivative's RTL was frozen at commit ``38e2292``, which fixes this
outline in ``flow/n16/config.mk`` (runs 20 and 21). After the freeze an RTL
change needs a reason from a report, a review or a failing test. The die
area is a goal of the derivative's locked limits, at most 3,520,800 um2,
which the outline meets with 3,520,752 um2.

The power grid, the layer rules, the feed pitch for IR drop and the clock
structure are release 1.0's, in flow settings of the derivative's own
(``flow/n16``), so that releases 1.0 to 1.2 still rebuild to the same
routed layouts.

Memory clock
^^^^^^^^^^^^

Each memory's clock must lead the registers' mean arrival by the 0.7 ns
that release 1.0's flow asks for (``MACRO_CLOCK_LEAD``). Release 1.0 reached
it only at the history memory, because the tap could hang only from a tree
net within reach, and the nets in reach of the banks and the window gave
0.32 to 0.38 ns. The derivative's clock stage (``flow/n16/cts.tcl``) taps
each memory from the latest net that still gives the lead, and where none
in reach gives it, trims the tap's own branch with delay cells up to it. On
the freeze layout each memory found such a net and needed no trim cell. The
routed leads at the slow
corner are 0.83 ns (``u_bank0``), 0.77 ns (``u_bank1``), 0.75 ns
(``u_history``) and 0.80 ns (``u_rx_window``), and 0.29 to 0.33 ns at the
fast corner (``make n16-leads``, run 22).

The lead must lie in a window that the memories' own checks set. Below it,
the write inputs (address, data, enables) miss their hold time at the
macro, and above it, the history memory's inputs miss setup. On the
routed layout, with the other slacks moving one for one with the lead, the
window is 0.56 to 3.36 ns at the slow corner (the lower end from
``u_bank0``'s input hold, the upper from ``u_history``'s input setup) and
0.25 to 5.80 ns at the fast corner. Read setup does not bind, since each
read path has 1.5 ns or more to spare. The flow's 0.7 ns lies inside the
window with 0.14 ns of room at its lower end.

The memories' inputs are the layout's tightest hold endpoints. At the
fast corner the window memory asks for 0.380 ns of hold on its data
inputs, and only the clock lead stands against it. Timing repair therefore
aims at 0.1 ns of hold slack past zero on every endpoint, the memories'
data, address and enable inputs included (``HOLD_MARGIN``), after the tree
and again after global routing. Detailed routing and extraction take part
of that margin back, and the routed ECO stage repairs only misses below
zero. On the release layout the fast corner's worst hold was 0.100 ns
after global routing, 0.081 ns after the routed ECO stage and 0.074 ns at
sign-off, at ``u_rx_window.u_mem`` ``A_DIN[62]`` (runs 25 and 26). The
0.1 ns target leaves about three times that loss of 19 to 26 ps. A smaller
one would leave the memories' hold to buffers put in after routing, next
to the memories' pins, and a larger one would cost hold cells on every
short path into them.

Release 2.1: power recovery of im2c_n16
---------------------------------------

Release 2.1 is a new layout of ``im2c_n16`` from its RTL that draws at most
83.0 mW on the reference workload, the canceller's share of the chip's
power, against release 2.0's 94.67 mW. It is a drop-in for release 2.0:
the macro keeps its name, function, ports, pins, pin order, outline,
memory places, clocks, constraints and every target of this page. Its RTL
is release 2.0's with the patch ``derivative/n16_lp/1-rtl.patch`` on top,
which you build in ``build/n16_lp/src`` with ``make lp-source``, and its
sign-off level is ``im2c_n16_lp``. Release 2.0 still builds from the same
checkout to its released routed DEF.

The goal is the sign-off's power check at the typical corner in mode
``func`` over the whole ``test=workload`` run, with ``[power]`` as in
release 2.0, the way release 1.2's 83.0 mW and release 2.0's 94.67 mW were
taken. The first 64 steps after the restart have no downdate, so the whole
run is lighter than steady operation, and the power over the steps with a
full window is given beside it (``make power-window-im2c_n16_lp``).

Clock gates
^^^^^^^^^^^

Release 2.0 ran 7,040 of its 12,746 registers on the free-running clock,
and they drew 46.1 mW, most of it in their clock pins (run 27). Release 2.1
puts the groups that hold their value on most cycles behind clock gates of
their own. A gate's enable covers every condition that changes any of its
registers: each load, each reset and each synchronous clear, the clears
that the other clock domain's synchronized reset drives included. A
register that no shallow enable covers stays on the free-running clock.
So every register holds exactly release 2.0's value in every cycle, and
the ports show what release 2.0 shows. Each gate is the ``clock_gate``
cell wrapper with ``scan_en`` on its test enable, as the released gates
are, and its enable comes from registers or a shallow decode, since the
gate sits higher in the tree than its registers.

The table lists the gates that release 2.1 adds, with the enable duty
that a simulation of the RTL measured on the workload. ``rst`` stands for
the unit's own reset copy.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 8

   * - Gate
     - Registers
     - Enable terms
     - Duty
   * - ``u_rls.u_sequencer.u_window_gate``
     - leaving samples, squares and power sums, window and history
       addresses and enables, ``window_full`` (330)
     - ``step_start``, a held start, window pass running, three cycles after it, restart,
       ``rst``
     - 0.026
   * - ``u_rls.u_sequencer.u_count_gate``
     - ``step_count``, ``since_init``, re-initialization flags,
       ``run_downdate`` (51)
     - ``step_start``, a held start, step finished, pivot skip, restart, ``rst``
     - 0.003
   * - ``u_rls.u_sequencer.u_half_step_gate``
     - page exponent and lead, exponent, held shift, virtual page,
       downdate flags and copies (70)
     - ``step_start``, a held start, phase not idle, hand-over exponent, ``rst``
     - 0.530
   * - ``u_rls.u_gain.u_error_sum_gate``
     - error sums, count and held errors (141)
     - Px pass start, error product valid, error load, ``rst``
     - 0.093
   * - ``u_rls.u_gain.u_gain_shift_gate``
     - gain shift and its copies, gain estimate (118)
     - estimate valid and the cycle after, ``rst``
     - 0.004
   * - ``u_rls.u_gain.u_block2_gate``
     - gain block 2 operands and product (100)
     - gain load, multiply, two cycles after either, ``rst``
     - 0.048
   * - ``u_rls.u_gain.u_alpha_shift_gate``
     - alpha shift copies (81)
     - exponent loaded, ``rst``
     - 0.002
   * - ``u_rls.u_gain.u_pivot_gate``
     - ``alpha_scaled``, ``pivot`` (83)
     - alpha source loaded, pivot load, ``rst``
     - 0.034
   * - ``u_rls.u_gain.u_alpha_sum_gate``
     - ``alpha_sum``, its sign copies, ``alpha_count`` (76)
     - Px pass start, alpha product, ``rst``
     - 0.032
   * - ``u_rls.u_gain.u_u_shift_gate``
     - u shift and its copies (69)
     - alpha done and the cycle after, ``rst``
     - 0.004
   * - ``u_rls.u_gain.u_alpha_column_gate``
     - alpha column and copies, lead pairs, lead maximum (57)
     - Px pass start, either accumulator valid, accumulator taken, ``rst``
     - 0.032
   * - ``u_rls.u_gain.u_broadcast_gate``
     - gain copies 0 and 1 (64)
     - scaled gain valid, broadcast active, ``rst``
     - 0.237
   * - ``u_rls.u_lane0.u_convert_shift_gate``, ``u_rls.u_lane1.u_convert_shift_gate``
     - convert shift copies (48 each)
     - u shift loaded, ``rst``
     - 0.002
   * - ``u_rls.u_lane0.u_bits_gate``, ``u_rls.u_lane1.u_bits_gate``
     - ``bits_held`` (31 each)
     - write start, stage 5 valid, ``rst``
     - 0.475
   * - ``u_rls.u_reciprocal.u_stage_gate``
     - reciprocal stages 1 and 2 (103)
     - pivot loaded, phase bits 0 and 4, ``rst``
     - 0.006
   * - ``u_front.gen_lane[0..3].u_decimator.u_shift_gate``
     - shift copies (56 each)
     - DC shift differs from its copy, ``rst``
     - 0.000
   * - ``u_front.u_dc_shift_gate``
     - DC shift copies (16)
     - DC shift differs from its copy, ``rst``
     - 0.000
   * - ``u_front.u_reset_gate``
     - front reset tree (40)
     - ``rst`` or either level of the tree asserted
     - 0.000
   * - ``u_front.u_replica.u_pair_gate``
     - ``skip``, ``lock_distance``, ``pair_count`` (33)
     - capture valid, ``rst``
     - 0.221
   * - ``u_regs.u_reset_gate``
     - register block reset tree (20)
     - ``rst`` or either level asserted
     - 0.000
   * - ``u_regs.u_request_gate``
     - held request, address, data and kernel selects (42)
     - request event, ``rst``
     - 0.001
   * - ``u_regs.u_decode_gate``
     - write and read decodes (26)
     - access and decode steps, ``rst``, handshake clear
     - 0.002
   * - ``u_regs.u_field_gate``
     - written fields and ``ack_rdata`` (80)
     - decode step, ``rst``
     - 0.001
   * - ``u_regs.u_latch_gate``
     - latched control fields at the boundary (45)
     - boundary slot (capture valid with the pair count at 0), ``rst``
     - 0.003
   * - ``u_regs.u_test_gate``
     - memory test select, start, results, busy, flags and cycles (89)
     - decode step, ``mbist_busy``, ``rst``
     - 0.001
   * - ``u_regs.u_count_gate``
     - slip, skip, re-initialization and reject counts, ``step_cycles`` (80)
     - slip, skip, re-initialization, decode step, end of a step, ``rst``
     - 0.002

Register counts are those of the synthesized netlist where they differ
from the RTL's. Eleven single-bit flags without reset, each a one-cycle copy
of a load condition, keep a gate open for the cycle after a load (for
example ``u_shift_loaded`` and ``window_tail``). The handshake clear stays
on the decode gate, although the decodes can only be set while the gate is
already open, and the memory test's registers in the register block take
``mbist_busy``, so that they follow the engines' results through a test.
The ring node stays on the free-running clock, its acknowledge toggle
included (Clock tree below).

Left on the free-running clock are the groups that change on most cycles
or that no shallow enable covers: the lanes' pipeline (its first stage
captures the bank's read port, which the memory test also drives), the
gain unit's multiplier operands and products, whose index runs freely,
the replica filter's products and the receive path, the product former's
operands, the decimators' select copies, the ring node's delay line, the
register block's step timer and its reset-time read decodes, and single
registers.

Clock tree
^^^^^^^^^^

Release 2.0's builder clustered sinks within 60 um, so its leaves drove
3.7 sinks on average against the library's limit of 8. Release 2.1's tree
(``flow/n16_lp/cts.tcl``) gathers leaves of up to eight sinks over 100 um
and lets them aim at a slew of 150 ps at the slow corner, about 100 ps at
the typical corner, where the sign-off holds clock pins to 150 ps. Each
memory tap is fed by a buffer beside the driver of the tree net that gives
its lead, so that the tap's wire no longer loads a trunk.

The chip balances its clock against the block's mean register arrival, so
the mean of each clock must stay within 20 ps of release 2.0's at the slow
and fast corners: ``clk_dsp`` 1.664 and 0.672 ns, ``clk_ring`` 0.823 and
0.343 ns (run 25). After the builder, the tree stage fits the buffers of
the first three levels and, where the tree is early, a delay chain at the
root, until the stage's forecast mean meets its target within 5 ps. The
targets (``CTS_ARRIVAL_TARGETS`` in ``flow/n16_lp/config.mk``: ``clk_dsp``
1.627 and 0.712 ns, ``clk_ring`` 0.816 and 0.354 ns) are the stage's
forecasts that routed to release 2.0's means on two trial trees on release
2.0's placement. You check the routed means with ``make
check-lp-arrivals``, and the port arcs that move by more than 10 ps are
listed by ``make check-lp-arcs`` (Integration notes, Changes from release
2.0 to release 2.1).

On the release layout ``clk_ring`` meets the 20 ps at both corners and
``clk_dsp`` at the fast corner (+19.9 ps), but ``clk_dsp`` is 39.2 ps late
at the slow corner (run 28). The gated branches arrive 30 to 100 ps after
the free-running registers, whose own mean stays within 6 ps of release
2.0's, and release 2.1 gates 2,196 more registers. The tree stage read the
mean 24 ps late with its first levels already at their largest buffers.
The miss stood in ``signoff/pending`` (``lp_clock_arrival``) until release 2.2. Balancing
the gated branches against the free ones, which the builder does coarsely,
would close it. The ring node's two gates were taken out again, since the
builder delayed every ``clk_ring`` register to their branches (+267 ps),
for 0.2 mW.

Power
^^^^^

.. list-table:: Power on the reference workload, typical corner, mode ``func``, mW (runs 27 and 28)
   :header-rows: 1

   * - 
     - Release 2.0
     - Release 2.1
   * - Whole ``test=workload`` run (goal at most 83.0)
     - 94.667
     - 76.517
   * - Steps with a full window
     - 105.116
     - 87.516

The whole-run figure is the sign-off's ``power_mw``. The steps with a full
window start with the 65th, the first with a downdate, at 334.059 us of the
run, and end one step interval after the start of the 100th, at
521.700 us.

Release 2.2: im2c_n16 within 83.0 mW in steady operation
--------------------------------------------------------

After a restart the canceller runs with a full window from its 65th step
on, and restarts are rare, so the chip sees the power of the full-window
steps. From release 2.2 on, the canceller's budget of 83.0 mW applies
there: the sign-off's power check at the typical corner in mode ``func``
on ``test=workload``, over the steps from the 65th to one step interval
after the 100th (334,059 to 521,700 ns), locked in
``signoff/im2c_n16_lp.limits.toml``. Release 2.1 draws 87.52 mW there. The
whole-run figure is given beside it, from a copy of the level's
configuration that includes only the derivative's limits (``make
lp-power-whole-run``), since an included file cannot set another window.

Release 2.2 is a new layout of level ``im2c_n16_lp`` and a drop-in for
release 2.0 on the terms of release 2.1. Its RTL is release 2.1's with two
patches on top, ``derivative/n16_lp/2-gain.patch`` and
``derivative/n16_lp/3-lanes.patch``. Release 2.1 still builds from commit
``d724d3f``. The breakdown of release 2.1 over the full-window steps
(run 29) put 15.1 mW into the multiplier arrays and showed that the gain
unit's two multipliers use a product in only 10 to 14 % of the cycles,
while their operands reload in nearly every cycle, and the lanes' in 74 %.
Holding the operands of unused products was the largest lever (13.4 mW
estimated), finer gates on holding groups came second (2.8 mW), and the
memory enables were ruled out, because the banks are already enabled only
for a used read or a write.

Held multiplier operands
^^^^^^^^^^^^^^^^^^^^^^^^

A multiplier's operand registers, and the rows, products and sums behind
them, load only in the cycles whose product is used. In the other cycles
they keep an older value where release 2.0 loads one that nothing reads,
so the arrays stop toggling and the registers' clocks stop. Each gate takes
the unit's reset copy on its enable, so that held registers flush during a
DSP reset as in release 2.0, and ``scan_en`` on its test enable. Gates
marked exact cover every change of their registers, which then equal
release 2.0's in every cycle. The duty is the share of ``clk_dsp`` cycles
with the enable asserted over the full-window steps, in the RTL's workload
run.

.. list-table:: Gates of the gain unit, below ``u_rls.u_gain``
   :header-rows: 1
   :widths: 26 34 28 12

   * - Gate
     - Registers
     - Enable terms
     - Duty
   * - ``u_error_operand_gate``
     - error multiplier operands, operand second and index tags
     - error fetch, weight job active
     - 0.139
   * - ``u_error_partial_gate``
     - ``error_sum0`` to ``3``, ``error_carry0`` to ``3``, partial tags
     - operand valid
     - 0.139
   * - ``u_error_product_gate``
     - ``error_product0`` to ``3``, product tags
     - partial valid
     - 0.139
   * - ``u_weight_sum_gate``
     - ``weight_sum``, its sign copy, second and index tags
     - product valid of a weight job
     - 0.092
   * - ``u_weight_scaled_gate``
     - ``weight_scaled``, second and index tags
     - weight sum valid
     - 0.092
   * - ``u_weight_delta_gate``
     - ``weight_delta``, ``weight_delta_first``, second and index tags
     - weight scaled valid
     - 0.092
   * - ``u_kernel_write_gate``
     - ``kern_wr_i``, ``kern_wr_q``, ``kern_wr_index``
     - Q step of a weight delta valid
     - 0.046
   * - ``u_alpha_held_gate``
     - ``alpha_held_acc``, ``alpha_held_term``
     - lane 1 accumulator valid
     - 0.023
   * - ``u_gain_operand_gate``
     - gain multiplier operands of blocks 0, 1 and 3, operand index
     - lane 0 accumulator valid, alpha held, gain load, reciprocal multiply
     - 0.104
   * - ``u_gain_product_gate``
     - ``gain_product0``, ``1`` and ``3``, product index
     - operand of alpha, block 2 tail
     - 0.104
   * - ``u_gain_sum_gate``
     - ``gain_sum``, its sign copies, index
     - product of the gain
     - 0.046
   * - ``u_gain_scaled_gate``
     - ``gain_scaled``, its index
     - gain sum valid
     - 0.046
   * - ``u_downdate_gate`` (exact)
     - ``downdate_clone0`` to ``7``
     - Px pass start copy
     - 0.003
   * - ``u_weight_active_gate`` (exact)
     - ``weight_active`` and its 22 copies
     - weight job begins, last weight of a job
     - 0.006
   * - ``u_error_load_gate`` (exact)
     - ``error_load_clone0`` to ``5``
     - product valid, error load
     - 0.141
   * - ``u_product_flag_gate`` (exact)
     - ``gain_product_alpha`` and its 8 copies, ``gain_product_gain``
     - operand and product alpha and gain flags
     - 0.118
   * - ``u_pivot_load_gate`` (exact)
     - ``pivot_load_clone0`` to ``5``, ``alpha_scaled_valid``
     - alpha done, scaled alpha valid
     - 0.006
   * - ``u_scaled_valid_gate`` (exact)
     - ``gain_scaled_valid`` and its 8 copies
     - gain sum valid, scaled gain valid
     - 0.049

Each lane (``<l>`` stands for lane 0 and lane 1) takes eight new gates,
and release 2.1's ``u_bits_gate`` gets a narrower enable. A lane's
free-running registers drop from 884 to 200. The duty is given over the
full-window steps and, in brackets, over the whole run.

.. list-table:: Gates of each lane
   :header-rows: 1
   :widths: 26 32 30 12

   * - Gate
     - Registers
     - Enable terms
     - Duty
   * - ``u_rls.u_lane<l>.u_operand_gate``
     - operand a copies (132)
     - stage 1 valid, ``rst``
     - 0.739 (0.473)
   * - ``u_rls.u_lane<l>.u_operand_b_gate``
     - operand b copies (132)
     - stage 1 valid in the Px pass or at row 0 of a write column, ``rst``
     - 0.392 (0.251)
   * - ``u_rls.u_lane<l>.u_partial_gate``
     - stage 3 sum and carry vectors (202)
     - stage 2 valid, ``rst``
     - 0.739 (0.473)
   * - ``u_rls.u_lane<l>.u_product_gate``
     - ``stage4_product`` (64)
     - stage 3 valid, ``rst``
     - 0.739 (0.473)
   * - ``u_rls.u_lane<l>.u_sum_gate``
     - ``stage5_sum`` and its sign copies (67)
     - stage 4 valid in the Px pass, ``rst``
     - 0.369 (0.237)
   * - ``u_rls.u_lane<l>.u_data_gate``
     - ``stage5_data`` and its sign copies (34)
     - stage 4 valid in the write pass, ``rst``
     - 0.369 (0.237)
   * - ``u_rls.u_lane<l>.u_flags_gate``
     - valid and write flags of the access and stages 1 to 5, with copies,
       pass start delay (28)
     - any valid flag differing from the one before it, Px or write pass
       start and the six cycles after it, ``rst``
     - 0.071 (0.047)
   * - ``u_rls.u_lane<l>.u_settings_gate``
     - pass write flag, pages, sign, virtual page, shift copies, pass start
       delay (33)
     - Px or write pass start, two cycles after a Px pass start, virtual page
       differing from its copy, ``rst``
     - 0.012 (0.008)
   * - ``u_rls.u_lane<l>.u_bits_gate`` (release 2.1, enable narrowed)
     - ``bits_held`` (31)
     - write pass start, written element, ``rst``
     - 0.372 (0.238)

Held registers
^^^^^^^^^^^^^^

The registers below are held on purpose and may differ from release 2.0
in the cycles in which their qualifier, a signal of release 2.0 read at the
same falling edge of ``clk_dsp``, is 0. They must equal release 2.0's
whenever the qualifier is 1, and in every cycle once the DSP reset has
held the domain for 12 cycles. Every port and every other register that
this page names stays equal to release 2.0 in every cycle. The lockstep
comparison (``make compare-lockstep``) reads them from
``scripts/compare_held_gain.txt`` and ``scripts/compare_held_lanes.txt``.
In the gain unit's table the paths are below ``u_rls.u_gain``, except the
reciprocal's ``phase`` (``u_rls.u_reciprocal.phase``), and a name in
braces stands for each of its values.

.. list-table:: Held registers of the gain unit
   :header-rows: 1
   :widths: 34 14 26 26

   * - Register
     - Unit
     - Qualifier
     - Why it may differ
   * - ``error_block{0,2}_{a,b}_clone{0,1}``, ``error_block{1,3}_a``,
       ``error_block{1,3}_b_clone{0,1}``, ``error_operand_second``,
       ``error_operand_index``
     - error multiplier operands
     - ``error_operand_valid``
     - Held while neither the error pass nor a weight job feeds the
       multiplier
   * - ``error_sum{0..3}``, ``error_carry{0..3}``,
       ``error_partial_weight``, ``error_partial_second``,
       ``error_partial_index``
     - error multiplier rows
     - ``error_partial_valid``
     - Loaded only from used operands
   * - ``error_product{0..3}``, ``error_product_weight``,
       ``error_product_second``, ``error_product_index``
     - error multiplier products
     - ``error_product_valid``
     - Loaded only from used rows
   * - ``weight_sum``, ``weight_sum_sign_clone0``,
       ``weight_sum_second``, ``weight_sum_index``
     - weight step g_i e
     - ``weight_sum_valid``
     - Loaded only from a weight job's products, not from the error pass
   * - ``weight_scaled``, ``weight_scaled_second``,
       ``weight_scaled_index``
     - weight step, scaled
     - ``weight_scaled_valid``
     - Loaded only from a used weight step
   * - ``weight_delta``, ``weight_delta_second``,
       ``weight_delta_index``
     - weight step dW_i
     - ``weight_delta_valid``
     - Loaded only from a used scaled step
   * - ``weight_delta_first``
     - weight step dW_i of I
     - ``weight_delta_valid & weight_delta_second``
     - Used only beside the Q step, and release 2.0 loads it in every cycle
   * - ``kern_wr_i``, ``kern_wr_q``, ``kern_wr_index``
     - kernel write data
     - ``kern_wr_en``
     - Loaded only for a kernel write
   * - ``alpha_held_acc``, ``alpha_held_term``
     - alpha operands of lane 1
     - ``alpha_held``
     - Loaded only when lane 1 has an accumulator
   * - ``gain_block{0,1,3}_{a,b}_clone{0,1}``
     - gain multiplier operands
     - ``gain_operand_alpha | gain_operand_gain | phase[1] | phase[3] |
       phase[5] | phase[7]``
     - Held while neither alpha, the reciprocal nor the gain uses the
       multiplier (block 2 was gated exactly in release 2.1)
   * - ``gain_operand_index``
     - gain multiplier operand index
     - ``gain_operand_gain``
     - Loaded with the operands
   * - ``gain_product{0,1,3}``
     - gain multiplier products
     - ``gain_product_alpha | gain_product_gain | phase[2] | phase[4] |
       phase[6] | phase[8]``
     - Loaded only from used operands
   * - ``gain_product_index``
     - gain multiplier product index
     - ``gain_product_gain``
     - Loaded with the products
   * - ``gain_sum``, ``gain_sum_sign_clone{0,1}``, ``gain_sum_index``
     - gain y u_i
     - ``gain_sum_valid``
     - Loaded only from the gain's own products, not from alpha or the
       reciprocal
   * - ``gain_scaled``, ``gain_scaled_index``
     - gain, scaled
     - ``gain_scaled_valid``
     - Loaded only from a used gain product

.. list-table:: Held registers of each lane
   :header-rows: 1
   :widths: 34 10 22 34

   * - Register
     - Unit
     - Qualifier
     - Why it may differ
   * - ``u_rls.u_lane<l>.stage2_a_low_clone0`` to ``3``,
       ``stage2_a_high_clone0`` to ``3``
     - RLS lane
     - ``stage2_valid``
     - Operand M' or g_i loads only while an element is in stage 1
   * - ``u_rls.u_lane<l>.stage2_b0_clone0`` to ``stage2_b3_clone3``
     - RLS lane
     - ``stage2_valid``
     - Operand x_i or u_j loads only while an element is in stage 1, and in
       the write pass only at row 0 of a column, since u_j holds through the
       column
   * - ``u_rls.u_lane<l>.stage3_low_sum``, ``stage3_low_carry``,
       ``stage3_middle_sum``, ``stage3_middle_carry``, ``stage3_high_sum``,
       ``stage3_high_carry``
     - RLS lane
     - ``stage3_valid``
     - Partial products load only while an element is in stage 2
   * - ``u_rls.u_lane<l>.stage4_product``
     - RLS lane
     - ``stage4_valid``
     - Product loads only while an element is in stage 3
   * - ``u_rls.u_lane<l>.stage5_sum``, ``stage5_sign_clone0`` to ``2``
     - RLS lane
     - ``stage5_valid & !stage5_write``
     - Sum loads only for a Px element, since only the Px pass reads it back
       (as the next row's addend and as acc_j)
   * - ``u_rls.u_lane<l>.stage5_data``, ``stage5_data_sign_clone0`` and ``1``
     - RLS lane
     - ``write_enable``
     - Written element loads only for a write-pass element, the only one
       that port B takes

The qualifiers are signals of the same lane.

Clock tree
^^^^^^^^^^

Release 2.1's builder balanced most of each gate's own delay, but left its
gated branches 30 to 100 ps after the free-running registers. Release 2.2's
tree stage (``flow/n16_lp/cts.tcl``) therefore measures each gated
branch's lag at both corners with the stage's forecast wires: the mean
arrival of the registers behind the gate less the mean arrival of the
clock's free-running registers. It corrects each branch by that lag,
never by the gate's delay from the library. The sizes of the first three
levels below the gate are chosen from the buffer range and measured,
which moves no other register. A branch that stays late is clocked from
one buffer higher up where that net keeps eight loads at most, and is then
sized again. The stage balances before the memory taps and again after the
root fit, and lists every branch with a verdict in its log. Moving late
gates onto trunk nets was tried and dropped, because the gates' wires
loaded the trunks and moved every register about 180 ps later, and a delay
cell ahead of an early gate adds at least 124 ps at the slow corner.

With 193 gates the builder's tree came out later than the mean targets at
the tree stage, by 44 ps at the slow corner and 51 ps at the fast corner,
and the root fit can only add delay. Two changes take that back. The
leaves aim at the library's slew, as in release 2.0, rather than at
release 2.1's 150 ps. Where the tree is still later than its targets, the
stage takes out a buffer that alone drives the next level below the root,
so that the fit adds back only what the targets need. On release 2.2's
tree that is the second level's one buffer. The memory taps sit below it,
so their leads over the registers stay as they are.

After routing the means of both clocks lie within 20 ps of release 2.0's
at both corners (run 31):

.. list-table:: Mean register arrival after routing, ns, by ``make check-lp-arrivals``
   :header-rows: 1

   * - Clock, corner
     - Release 2.0
     - Release 2.2
     - Change
   * - ``clk_dsp`` slow
     - 1.664
     - 1.672
     - +8.0 ps
   * - ``clk_dsp`` fast
     - 0.672
     - 0.684
     - +12.0 ps
   * - ``clk_ring`` slow
     - 0.823
     - 0.829
     - +5.6 ps
   * - ``clk_ring`` fast
     - 0.343
     - 0.343
     - -0.3 ps

The sign-off's own means, which take every clock pin, read ``clk_dsp``
1.713 and 0.738 ns and ``clk_ring`` 0.848 and 0.367 ns, against release
2.0's 1.723, 0.745, 0.842 and 0.364 ns (runs 26 and 31).

At the tree stage 116 of the 193 gated branches lie within 20 ps of their
clock's free-running registers at both corners, and after routing 98 do.
The routed lags differ from the stage's forecast by 5 to 15 ps, and the
leaves at the library's slew, which the mean needs, leave more branches
off at the stage than release 2.1's slower leaves did (152 of 193 within
at the stage and 127 after routing, but with ``clk_dsp`` 70.1 ps late at
the slow corner). Most of the misses are late: the replica filter's
active, shadow and queue kernels (38 branches, up to 110 ps at the slow
corner), whose small gated groups sit far from the trunk, and single
branches of the gain unit and the lanes. A few decimator branches are up
to 57 ps early. The routed lags are checked by ``make check-lp-arrivals``
with the same 20 ps bound, every branch is listed with its lags in
``reports/im2c_n16_lp/arrivals.rpt``, and the miss stands in
``signoff/pending`` (``lp_branch_balance``). The ring node stays on the
free-running clock.

The memory taps reach 0.70 to 0.74 ns of lead at the tree stage, but
0.658 to 0.691 ns after routing at the slow corner, since the branches
balanced after the taps and the extraction move the register mean later
than the taps. That is under the 0.7 ns that the flow asks for, though
inside the 0.56 to 3.36 ns in which the memories' checks hold (Derivative
im2c_n16, Memory clock), and it stands in ``signoff/pending``
(``lp_memory_lead``).

Power
^^^^^

.. list-table:: Power on the reference workload, typical corner, mode ``func``, mW (runs 27, 28 and 31)
   :header-rows: 1

   * - 
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Steps with a full window (goal at most 83.0)
     - 105.116
     - 87.516
     - 71.139
   * - Whole ``test=workload`` run
     - 94.667
     - 76.517
     - 58.447

The full-window figure is the sign-off's ``power_mw``. With the gain
unit's patch alone a layout drew 71.5 mW over the full-window steps, and
with the lanes' patch alone (an earlier version of it) 84.1 mW. The tree
with the leaves at the library's slew costs about 1.2 mW against release
2.1's leaf slew (69.9 mW with both patches).

Release 2.3: the lanes' reset copies within 24 loads
-----------------------------------------------------

Release 2.2 misses the fanout target of 24 loads at two registers: after
routing, ``u_rls.u_lane0.rst_clone0`` drives 27 loads and
``u_rls.u_lane1.rst_clone0`` 26, because the lanes' new gates take them
on their enables. A second copy per lane in a new layout from the RTL
brought both under 24 but moved the whole clock tree, so release 2.3 makes
the change on release 2.2's routed database instead. Its RTL, constraints,
pins, pin order, outline and clock tree are release 2.2's. It is signed
off at its own level, ``im2c_n16_eco``, with the limits of level
``im2c_n16_lp`` (its configuration includes
``signoff/im2c_n16_lp.limits.toml``), and its frozen check starts from
release 2.2's routed DEF. This section gives release 2.3 as built by commit
``35d7aef``. Release 2.4 makes the same change on its own layout (Releases
1.3 and 2.4).

Reset copies
^^^^^^^^^^^^

Each lane gets one more copy of its reset register, ``rst_clone1``, a scan
flop with the D input, clock branch and enable of ``rst_clone0``. The
original is a free-running ``clk_dsp`` register, so the copy hangs on a
free-running leaf with room for one more sink (the library's fanout limit
of 8), the leaf nearest to the loads it takes over. The copy takes whole
subtrees of the original's load tree, farthest first, until the original
drives at most 24 loads. A buffer at the head of a taken subtree is
removed and its loads join the copy. An inverter stays with its loads.

.. list-table:: Reset copies of the lanes (fanout report, loads through buffers and inverters)
   :header-rows: 1

   * - Register
     - Release 2.2
     - Release 2.3
     - Leaf
     - Place (um)
   * - ``u_rls.u_lane0.rst_clone0``
     - 27
     - 5
     - ``clknet_leaf_278_clk_dsp``
     - 1144.3, 464.9
   * - ``u_rls.u_lane0.rst_clone1``
     - 
     - 23
     - ``clknet_leaf_200_clk_dsp`` (4 sinks before)
     - 726.7, 283.5
   * - ``u_rls.u_lane1.rst_clone0``
     - 26
     - 13
     - ``clknet_leaf_328_clk_dsp``
     - 1630.6, 366.7
   * - ``u_rls.u_lane1.rst_clone1``
     - 
     - 14
     - ``clknet_leaf_367_clk_dsp`` (6 sinks before)
     - 1750.6, 359.1

Lane 0's original sits 550 um from 22 of its loads, which it reached
through ``fanout11029`` and a second buffer. Its copy takes that subtree
without the first buffer, so it drives 23 loads with its chain successor,
and the original keeps the five loads beside it. Lane 1's copy takes the
inverter ``rebuffer5300`` with its 13 loads. Lane 0's copy lies 578 um
from the nearest pin of its data net ``u_rls.rst_stage1``, so a
``sg13g2_buf_2`` next to that pin drives its D input. Both copies tie
``RESET_B`` high with a tie cell of their own, as every register of the
block does, and take the scan enable net of a flop on their leaf that has
room (at most 8 loads a net). No other register is over 24 after the ECO.
The largest fanout in the block is 24 (``u_rls.u_gain.rst_clone1``,
unchanged).

Scan
^^^^

Each copy joins a chain between two flops of its own leaf, where the
first drives the second's scan input directly, and never beside
``rst_clone0``, whose output net is the one being split. Lane 0's copy
goes between ``u_rls.u_lane0.stage2_last_row`` and
``stage2_first_row`` on chain 2, lane 1's between
``u_rls.u_lane1.stage2_matrix[4]`` and ``stage2_matrix[3]`` on chain 5,
so those chains grow from 1783 to 1784 flops. Because all three flops of
each splice share a leaf, no shift hold repair was needed. Any such repair
goes on the scan input of the flop that misses, alone, so no delay cell
feeds both a scan input and a data input.

Routing
^^^^^^^

The ECO's list holds the nets whose pins change: the copies' data, clock,
scan enable and chain nets, the split reset nets and the new tie and
buffer nets (15). A trial route with every other net marked
``dont_touch`` moved six neighbouring signal nets that shut new pins in,
and those join the list (21). The real route then starts from a DEF in
which every wire outside the list is ``FIXED``, so the router cannot move
it, and the wires are read back as ``ROUTED``. No clock net outside the
two leaves is on the list. The ECO net check (``make check-eco-nets``)
compares the finished DEF with release 2.2's and fails on a moved or
resized cell, a removed cell that is not listed, or a changed net that is
not on the list.

.. list-table:: Stages of the ECO, build of commit ``256789c``
   :header-rows: 1

   * - Stage
     - Does
     - Seconds
   * - ``13_clones``
     - copies, placement in fill, chain splice, lists
     - 3
   * - ``14_probe``
     - trial route, held DEF
     - 9
   * - ``15_route``
     - routing with the held wires fixed, hold check at the new pins
     - 18
   * - ``16_restore``
     - routed DEF read back, fill under new names
     - 2
   * - ``12_finish``
     - fill, antenna, router and supply checks
     - 3

Targets of release 2.3
^^^^^^^^^^^^^^^^^^^^^^

The ECO keeps every limit and setting of release 2.2: the constraints,
uncertainty, derates and port budgets, the flow's hold margin of 0.1 ns
and the memory inputs' hold target. Its checks against release 2.2 are
these.

.. list-table:: Release 2.3 against release 2.2 (run 33)
   :header-rows: 1

   * - Check
     - Bound
     - Result
   * - Register fanout after routing
     - 24 loads
     - 24 (``u_rls.u_gain.rst_clone1``)
   * - Cells of release 2.2 moved or resized
     - none
     - none; 5 added, 1 buffer removed
   * - Nets changed
     - only those on the ECO's list
     - 22, all on the list
   * - Mean register arrival against release 2.0
     - 20 ps
     - ``clk_dsp`` +9.6 ps slow, +12.5 fast; ``clk_ring`` +5.6, -0.3
   * - Gated branch lag against release 2.2's
     - 5 ps at each corner
     - +2.3 ps at most; six branches cross the 20 ps bound, listed
   * - Power, full-window steps
     - 83.0 mW
     - 71.155 mW (58.463 mW whole run)
   * - Setup and hold, both modes, every corner
     - met
     - +0.659 ns and +0.070 ns, TNS 0

Releases 1.3 and 2.4: the mended RTL
------------------------------------

Releases 1.3 (``im2c``) and 2.4 (``im2c_n16``) carry three changes to the
RTL that every level shares, and nothing else. A locked pair is judged by
the three distances of Pair alignment, the replica filter's high partial
product is 28 bits wide, so that a weight of -8.0 times a term of -32768
keeps its sign, and the ring node takes no request while the DSP side is
out of reach (Register ring). Each macro was laid out again by the flows
of its earlier releases, as for releases 1.5 and 2.6 below, with the
register copies of this table.

.. list-table:: Register copies of release 2.4 (fanout report, loads through buffers and inverters)
   :header-rows: 1

   * - Register
     - Before
     - Release 2.4
     - Copy
   * - ``u_front.reset_clone[31]``
     - 25
     - 2
     - ``u_front.reset_clone[38]``, 24
   * - ``u_rls.u_gain.rst_clone1``
     - 28
     - 23
     - ``u_rls.u_gain.rst_clone3``, 6
   * - ``u_rls.u_lane0.rst_clone0``
     - 27
     - 4
     - ``u_rls.u_lane0.rst_clone1``, 24
   * - ``u_rls.u_lane1.rst_clone0``
     - 27
     - 24
     - ``u_rls.u_lane1.rst_clone1``, 4

Releases 1.4 and 2.5: boundary spacing
--------------------------------------

Releases 1.4 (``im2c``) and 2.5 (``im2c_n16``) carry the RTL of releases
1.3 and 2.4 with two changes that every level shares: a boundary spacing
of S counted between boundary pairs only, and the held step start (Step
cycle budget). The spacing state takes the replica filter's queue
copy of the DSP reset, so that no reset copy drives more than 24 loads
before the ECOs. Each macro was laid out again by the flows of its earlier
releases, as for releases 1.5 and 2.6 below, with the register copies of
this table. Releases 1.4 and 2.5 are built by commit ``7b1ce4a``, releases
1.3 and 2.4 by commit ``9cf1f03``, and the releases before them by commit
``35d7aef``.

.. list-table:: Register copies of release 2.5 (fanout report, loads through buffers and inverters)
   :header-rows: 1

   * - Register
     - Before
     - Release 2.5
     - Copy
   * - ``u_rls.u_gain.rst_clone1``
     - 26
     - 10
     - ``u_rls.u_gain.rst_clone3``, 17, through its own inverter
   * - ``u_rls.u_lane0.rst_clone0``
     - 27
     - 9
     - ``u_rls.u_lane0.rst_clone1``, 19
   * - ``u_rls.u_lane1.rst_clone0``
     - 27
     - 21
     - ``u_rls.u_lane1.rst_clone1``, 7

Releases 1.5 and 2.6: spacing from the capture
----------------------------------------------

Releases 1.5 (``im2c``) and 2.6 (``im2c_n16``) carry the RTL of releases
1.4 and 2.5 with one change that every level shares. A boundary pair must
also complete at least S - 35 cycles after the receive sample that
captured the last step (Step schedule), so that after a pause in both
streams the next kernel copy comes after the captured step has written its
kernel (Step cycle budget). The held step start is that of releases 1.4
and 2.5. The replica filter's receive interval takes its reset from a
lightly loaded copy of the DSP reset, so that the lock copy keeps within
24 loads.

Each macro is laid out again by the flows of its earlier releases, in the
same order. Level ``im2c`` takes release 1.0's settings, and the memory
test's two ECOs of releases 1.1 and 1.2 follow on it (levels
``im2c_mbist`` and ``im2c_mbist2``), the last giving release 1.5. Level
``im2c_n16`` takes release 2.0's settings, level ``im2c_n16_lp`` release
2.2's, and the register copies of release 2.3 follow on the latter (level
``im2c_n16_eco``), giving release 2.6.

Every floorplan of both macros puts each signal pin on its shape in the
released routed layout, because the pin placer picks each edge's slots
from the netlist's connections. The shapes are listed in
``flow/pin_shapes.txt`` (release 1.0's, which the later releases of
``im2c`` kept) and ``flow/n16/pin_shapes.txt`` (release 2.0's). Releases
1.5 and 2.6 keep the ports, pin shapes, pin order, outline and blockages of
releases 1.4 and 2.5, so each is a drop-in for the release before it.

The lower-power level's tree stage balances the gated branches in a pass
before the root delay is fitted. A late branch is clocked one buffer
higher only from a net whose buffers drive no further buffer, because a
gate's wire on a trunk higher up delays every register below it. The pass
after the fit only sizes, so that the free-running registers keep the
arrivals that the fit measured. The fit gives each cell of a first level
of up to three cells a size of its own and a wider level one size. It may
also make one cell of a wider level one or two sizes smaller on its own,
where the registers below that cell arrive before the clock's mean at both
corners and the level keeps its own size.

The ECOs read what they need from the layout they start from. The memory
test's first ECO measures the clock insertion range of the registers it
keeps on that layout's extracted wires, and holds its new registers to it.
The second puts a buffer beside each memory output that its new wires take
over the macro's 64 fF of load on extracted wires, after its clock trim.
In release 1.5 these are ``u_rx_window.u_mem`` outputs ``A_DOUT[3]`` and
``A_DOUT[5]``.
The register-copy ECO copies every register that drives more than 24
loads. A buffer with more loads than that is split between the register
and its copy. An inverter with more loads than that stays with the
register, and the copy drives an inverter of its own, which takes the
inverter's farthest loads until the register keeps half of them. A copy
whose leaf has no scan enable net with room takes the nearest one that
has, and a copy in an array of one-bit copies takes the array's next free
index. A net that the trial route moves is routed again with the new
nets, a clock leaf included, and the ECO's arrival checks bound the moves.
The stage stops if the trial route moves more than 16 nets.
