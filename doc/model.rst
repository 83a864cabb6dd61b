Reference model
===============

The reference model (``model/im2c_model.py``) computes what leaves the block
for a given trace of port events, sample by sample and bit by bit. It is
written in plain Python 3.11 with the standard library only, because Python
integers keep every product and sum exact. The RTL must match it on every
cancelled sample and on every ring frame.

Numeric core
------------

The arithmetic of the specification is available as plain functions, so you
can unit-test a datapath against it without running the whole block.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``rnd(v, k)``, ``sat(v, width)``, ``lead(v)``
     - rounding, saturation and leading-bit position as in the rounding
       rules
   * - ``product_term(a, b)``
     - one 16-bit product term
   * - ``decimate(p0, p1, p2, acc, k)``
     - decimated term and new leaky-mean accumulator
   * - ``seed_table()``, ``reciprocal(dd)``
     - the 64 seeds, and ``p``, ``m``, ``y0``, ``y1``, ``y`` of one
       reciprocal
   * - ``half_step(M, E, lead_max, reinit, init_scale, x, d_i, d_q, w_i,
       w_q, downdate)``
     - every intermediate of one update or downdate (``n``, ``e_prime``,
       ``m_prime``, ``acc``, ``alpha_acc``, ``a``, ``dd``, ``skipped``,
       ``p``, ``m``, ``y``, ``lu``, ``su``, ``u``, ``sg``, ``g``, ``eps_i``,
       ``eps_q``, ``e_i``, ``e_q``, ``dw_i``, ``dw_q``, ``w_i``, ``w_q``,
       ``m_new``, ``e_new``, ``lead_new``)
   * - ``replica(w, x)``
     - one 16-bit replica

A skipped half-step returns ``None`` for the values after the pivot floor
and leaves the page and the weights as they were.

Block model
-----------

``Im2cModel(size).run(events, frames, free, depends)`` plays a list of
``(cycle, kind, payload)`` events in the kinds of the bench case format and
returns the cancelled samples, the pair flags of every transmit sample and
the frames that leave the ring. The transmit path, the pair alignment, the
replica queue, the step schedule and the solver follow the specification
cycle by cycle on the valid trace. A locked completion is judged from the
last receive sample, from the one before it (d + P) and against the next one
at 8 cycles (d - 8), and the model counts which of the three put each
completion in the window, so that a case can show that it reaches them. The
solver runs a whole step at its capturing receive sample, and its weights
wait in the shadow kernel until the next boundary pair.

A pair whose count is zero is a boundary pair when it is the first after a
DSP reset, or when it completes at least S cycles after the last boundary
pair and at least S - 35 cycles after the receive sample that captured the
last step. S is the step budget of the specification's Step schedule, 2.5
N^2 rounded down (``step_budget``), and 35 is ``CAPTURE_LEAD``. A locked
stream usually captures within 35 cycles of its boundary pair, where the
first condition decides. The second counts after a capture that a pause of
both streams or, on crowded streams, a slip has delayed. The cycles are
counted from the ``tx_valid`` sample that completed the last boundary pair,
or from the capturing ``rx_valid`` sample, to the ``tx_valid`` sample that
completes the pair. An earlier one is an ordinary pair that keeps the cancel
enable of the last boundary and captures nothing, and the count stays at
zero, so the next pair is judged the same way. A boundary pair that captures
nothing leaves only the spacing from itself. The model lists such ordinary
pairs in ``held_boundaries`` and the capturing receive samples in
``captures``. It does not carry the sequencer's own schedule, so a step
start that the sequencer holds while the last step's matrix pass drains
shows only in ``STEP_CYCLES``, which the cases mask once a step has run.

The ring side is modelled at ``clk_ring`` edges. Each access is judged at
the edge of its request against the resets of both domains: made, never
made (the frame leaves with done clear), or left open by the rule, when the
request comes within six ``clk_ring`` cycles after both domains work again
or while an access may still be in flight as a reset falls. A frame may be
left open only when the case lists it in ``free``. Its done bit is then not
compared, and ``depends`` names the open write whose value a later read
returns if that write was made. An access that is made lands at a fixed
time in ``clk_dsp`` (a write 28 cycles after its frame starts, a read 15),
because the handshake between the clocks is not cycle-exact. The case
generator keeps every access clear of anything it could race with. The case
page in ``tests/cases`` lists these rules and the other readings the cases
rely on.

You rebuild every case with ``python3 model/gen_cases.py``.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the readings
below. The RTL must take the same ones.

.. list-table::
   :header-rows: 1

   * - Topic
     - Reading
   * - Slip flush
     - A slip empties the queue and also drops the replicas still in the
       pipeline, so that no replica from before the slip is taken
   * - Empty queue
     - A receive sample finds the queue empty when no replica has become
       usable by its cycle. Receive samples that wait for the first pair
       after a lock never count as a slip
   * - Boundary spacing
     - The spacing (Block model) is counted in ``clk_dsp`` cycles between
       the port samples, the ``tx_valid`` that completes the pair and
       either the ``tx_valid`` that completed the last boundary pair or the
       capturing ``rx_valid``, whatever the pipeline delays inside the
       block. A pair that completes exactly S cycles after the last
       boundary pair, or exactly S - 35 cycles after the capture, is a
       boundary pair when it also meets the other bound. A zero count that
       comes sooner is held, and
       the next pair to complete is judged again. The first boundary after
       a DSP reset is never held
   * - Update at the floor
     - The step ends after a skipped update. Its downdate does not run, and
       the next step re-initializes the matrix. It is not counted in
       ``SKIP_COUNT``
   * - ``REINIT_COUNT``
     - Counts every step that reads P0 for a reason other than a restart or
       a DSP reset, so a skipped downdate counts once in ``SKIP_COUNT`` and
       once here. A step that reads P0 after a restart or a DSP reset is
       never counted, whatever else asked for P0
   * - Periodic re-initialization
     - The first step that finds at least ``REINIT_INTERVAL`` steps run
       since the last (re-)initialization re-initializes, so a value written
       below the steps already run acts at the next step
   * - Hold-off
     - A step runs its downdate when at least 64 steps have run since the
       last (re-)initialization. ``STATUS`` bit 2 is 1 while fewer than 64
       have run, and rises at a restart latch or a skip
   * - Idle
     - ``STATUS.idle`` is 1 when the latched adapt enable is 0 and no step
       runs. After a DSP reset the latched enable is 1, so kernel writes
       are refused until the first boundary pair has latched a cleared
       enable
   * - Captured output
     - The captured sample c is the value that leaves ``out_i`` and
       ``out_q``, which equals rx when cancel is off
   * - Restart
     - A restart also applies when adaptation is off at that boundary, and
       it keeps the weights. It is not counted in ``REINIT_COUNT``

Reference scenario
------------------

The ``workload`` case is the reference run. It uses the fastest cadence
(transmit 4, 4, 5 and receive 8, 9, 9 cycles), the reset values of every
register, and 100 steps. The receive samples are the IM2 product of the
transmit samples through a fixed kernel, plus a DC offset, a wanted tone and
noise.

.. list-table:: Inputs
   :header-rows: 1

   * - Item
     - Value
   * - Transmit signal
     - complex Gaussian, seed 11, low-pass 31 taps at 4.5 MHz, -12 dBFS rms
   * - IM2 kernel, I
     - 0.55, 0.50, 0.08, 0.20, 0.18, 0.05, -0.04, 0.06, 0.05, 0, 0.02,
       0.02, 0.015, 0, 0 (terms 0 to 14)
   * - IM2 kernel, Q
     - 0.12, -0.10, 0.45, 0.03, -0.02, 0.15, 0.12, 0.01, -0.01, 0.04, 0.03,
       0, 0, 0.01, 0.01
   * - DC offset
     - 300 (I), -200 (Q) LSB
   * - Wanted signal
     - tone at 1.1 MHz, -55 dBFS
   * - Noise
     - complex Gaussian, seed 12, -70 dBFS

The interference is the IM2 product with the DC offset, about -23 dBFS.
The residual is what is left in the output once the wanted tone and the
noise are taken away. Both are averaged over the samples of each step.

.. list-table:: Cancellation in the reference run, N = 12
   :header-rows: 1

   * - Step
     - Residual against uncancelled
     - Uncancelled
     - Residual
   * - 0
     - 0.0 dB
     - -24.7 dBFS
     - -24.7 dBFS
   * - 16
     - -9.6 dB
     - -21.3 dBFS
     - -30.9 dBFS
   * - 32
     - -20.7 dB
     - -24.0 dBFS
     - -44.7 dBFS
   * - 64
     - -26.0 dB
     - -23.1 dBFS
     - -49.1 dBFS
   * - 80
     - -25.3 dB
     - -24.6 dBFS
     - -49.9 dBFS
   * - 99
     - -23.9 dB
     - -21.6 dBFS
     - -45.5 dBFS

The product is cancelled by 20 dB from about step 32 on, and by 23 to 26 dB
once the 64-step window has filled. The depth is set by the short window:
with 12 weights fitted to 64 samples, the weight noise from the wanted tone
and the noise leaves the residual near -46 to -50 dBFS. The lag-3 terms,
which N = 12 drops, carry little of this kernel (0.02 and below).
These figures come from ``python3 model/gen_cases.py`` at N = 12 (``SIZE`` in the generator), which prints the table every eight steps.
