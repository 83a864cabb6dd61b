Run 39: boundary spacing, both macros laid out again
====================================================

Slips on legal streams can complete two pairs 4 cycles apart, so in the
RTL of releases 1.3 and 2.4 consecutive boundary pairs could come 316
cycles apart at N = 12 and 560 at N = 16, before the running step had
written its kernel or drained its downdate. At N = 12 the next boundary's
kernel copy took a half-written shadow kernel, and at N = 16 the next step
start came while the sequencer was busy and was dropped (``step_start_idle``
failed). The first 64 steps after a reset were exact, since only a step
with a downdate runs that long.

Mend (commits ``906fc0a``, ``e691a61``, ``2419393``): a zero pair count is
a boundary pair only at least 2.5 N^2 cycles after the last boundary pair,
and an earlier one is an ordinary pair whose count stays at zero for the
next pair. The sequencer holds a step start that comes while its matrix
pass still drains, and two assertions check that no start is held at a
boundary and that no capture comes before the last step's kernel is
written. The lower-power patch was rebased, and its sequencer gates open
on a held start.

Tests
-----

The model takes the spacing rule, and the last blocks of ``test=align``
(``ALIGN_OFFSET`` 0) and ``test=resets`` (``ALIGN_OFFSET`` 3) play crowded
streams from a DSP reset for 80 steps, with held zero counts 1 to 3 cycles
short of the spacing and boundaries on it and 1 cycle past it
(Verification, Crowded boundary pairs). On the RTL before the mend both
runs failed at N = 12 and 16, and so did both on copies whose spacing was
one cycle early or late::

    N = 12 align:  sample 1609 (rx_valid at cycle 15486, out at 15488): expected 030dff47, got 015e0068
    N = 16 resets: sample 1105 (rx_valid at cycle 29766, out at 29768): expected 0192ff7b, got feabff70

On the mended RTL every run passed at levels ``im2c``, ``im2c_mbist2``
and ``im2c_n16_lp``. Coverage at level ``im2c`` is 99.06 % of lines and
97.85 % of branches, and 29 of 30 and 19 of 20 mutants were caught. No
bench run and no probe holds a step start (the closest captures found in
a search of about 100,000 legal streams came 357 cycles apart, where 346
would be needed), so the held start is covered by reasoning only.

Layouts
-------

Both chains of levels were laid out again from the mended RTL by the
flows of their earlier releases. These stopped or spoiled the first
layouts, and each was mended in the scripts before the layouts below:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - ``u_front.reset_clone[31]`` drove 26 loads at level ``im2c`` and
       29 at ``im2c_n16``
     - the spacing state took the alignment copy of the DSP reset
     - it takes the queue copy, which drives 12 loads (commit
       ``2419393``)
   * - The lower-power level's ``clk_dsp`` mean came out +9.4 ps slow and
       +23.5 ps fast against release 2.0, with 127 of 193 branches over
       20 ps
     - the tree stage of run 35 (run 38 gives the cause)
     - the tree stage of run 38 (commit ``de387da``): +2.1 and +2.8 ps,
       54 branches over 20 ps
   * - The register-copy ECO stopped in its trial route on a clock leaf
       of nine pins that the router moved
     - the stage refused any clock net in its list
     - a moved clock net is routed again with the other nets, and the
       ECO's arrival checks bound the moves (commit ``dca787b``); two
       clock leaves were rerouted, and every branch stays within 5 ps
   * - The gain unit's reset copy took 26 loads
     - the register's loads were one inverter with 25 loads and one more,
       and the ECO moved the inverter whole
     - the copy drives an inverter of its own, which takes the farthest
       half of the inverter's loads (commit ``4cab704``): 10 and 17 loads
   * - CI's port arc test stopped on level ``im2c_n16``'s figures
     - the test named release 2.0's figures of the last layout
     - the new figures (commit ``fb65672``)

The frozen exceptions of the three ECO levels were generated again from
their stages (1,215, 575 and 1 cells).

Results
-------

Figures from ``signoff run ... --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,clocks,frozen,record``
on each level, one run a level, against ``runs/signoff.csv`` of commit
``af1f851``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 2.4
     - Release 2.5
   * - Power, reference workload, mW
     - 81.335
     - 82.807
     - 70.772 (full window)
     - 71.437 (full window)
   * - Setup, slow corner, ns
     - +0.195
     - +0.261
     - +0.794
     - +0.506
   * - Hold, fast corner, ns
     - +0.063
     - +0.049
     - +0.031
     - +0.070
   * - Cells after synthesis
     - 81,662
     - 81,560
     - 85,007
     - 84,860
   * - Largest register fanout after routing
     - 23
     - 24
     - 24
     - 23

Release 2.5's mean register arrivals against release 2.0 are ``clk_dsp``
+2.2 ps slow and +2.8 ps fast, ``clk_ring`` +9.7 and +7.8 ps
(``make check-eco-arrivals``), and its memory clocks lead the register
mean by 0.724 to 0.835 ns at the slow corner (``make n16eco-paths``). The
LEF of every level differs from the last one's only in antenna
statements.

Own checks
----------

Every own check passed at levels ``im2c``, ``im2c_n16`` and
``im2c_n16_eco`` but these, each in ``signoff/pending`` with the figures
of this run:

- Level ``im2c_n16_lp`` fanout: 27, 27 and 26 loads (``lp_fanout``),
  which release 2.5's copies mend.
- Gated branches: 54 of 193 over 20 ps at the lower-power level and in
  release 2.5 (``lp_branch_balance``).
- The memory-test ECOs: 152 insertions outside level ``im2c``'s range
  (``eco_clock_insertion``), 144 of 524 gated flops outside level
  ``im2c_mbist``'s at each corner (``eco2_clock_range``), and 137 and 43 of
  710 port arc tables (``eco2_port_arcs``). The second ECO check's power and
  bench items read the sign-off runs of the three levels, which the release
  run makes.

Not run in this run
-------------------

The whole sign-offs (the release run, run 40, holds them), the kit's
extra DRC rules, the lockstep comparison of release 2.5's netlist, and
N = 13 to 15.
