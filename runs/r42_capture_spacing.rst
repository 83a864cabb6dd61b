Run 42: spacing from a late capture, both macros laid out again
================================================================

Releases 1.4 and 2.5 counted the boundary spacing S between boundary pairs
only. A step starts at its capture, which waits while both streams pause,
so after a pause the crowded pairs could complete the next boundary pair
293 cycles after the capture at N = 12 and 350 at N = 13, and its kernel
copy took the shadow kernel before the step had written its last weight
(301 and 358 cycles).

Mend (commits ``3ea3293``, ``eed86e3``): a zero count is a boundary pair
only if it also completes at least S - 35 cycles after the capturing
receive sample. The replica filter restarts its spacing count 35 cycles
before a capture that comes more than 35 cycles after its boundary pair.
Locked streams capture within 35 cycles, so they are unchanged. The held
step start of releases 1.4 and 2.5 stays, and the bench now reaches it.
The receive interval's reset moved to a lightly loaded reset copy (below).

A first version (commit ``f529a5f``) counted the whole of S from the
capture and took out the held start. It held boundary pairs on locked
streams without slips at the minimum ``STEP_INTERVAL``, because the capture
comes up to 35 cycles after its boundary pair, and at N = 13 the matrix
pass ends 421 cycles after the step start, later than the earliest next
capture. Its layouts were dropped.

Tests
-----

The bench's ``align`` and ``resets`` blocks pause both streams once an
interval from the 67th step on, with the pauses of the fault, a pause at
the boundary that holds a step start, and captures placed 18, 35 and 36
cycles after their boundary pair, and put held zero counts and boundary
pairs on both edges of the rule (Verification, Pauses of both streams).
``make n13-function`` runs the 13-term pause case. On the RTL of
``7b1ce4a`` all three fail, on the RTL of ``f529a5f`` too::

    7b1ce4a N = 12 align:  sample 5000 (rx_valid at cycle 39792, out at 39794): expected 00ce0035, got 00b20037
    7b1ce4a N = 12 resets: sample 1405 (rx_valid at cycle 31696, out at 31698): expected fef4fe3b, got ff0ffdf8
    7b1ce4a N = 13 pause:  sample 4083 (rx_valid at cycle 29081, out at 29083): expected fffe0032, got fffb0032

On the mended RTL every run passes. A probe saw the sequencer hold a step
start at cycles 40205 and 44593 of ``align``. At level ``im2c`` coverage is
99.24 % of lines and 98.17 % of branches, and 29 of 30 and 19 of 20
mutants were caught (commit ``de9a039``).

Layouts
-------

Both chains of levels were laid out again from the mended RTL by the flows
of their earlier releases. These stopped or spoiled the layouts, and each
was mended before the layouts below:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - The register-copy ECO stopped: its trial route moved 12 held nets,
       over the limit of 10
     - two clock leaves and ten signal nets beside the copies' new pins
     - the limit is 16 (commit ``88a72dc``); all 12 are routed again with
       the list and the ECO's net and arrival checks pass
   * - ``u_front.reset_clone[31]`` drove 25 loads at level ``im2c_n16``;
       hold cells shared by a scan and a data input at ``im2c_n16`` (4),
       ``im2c_n16_lp`` and release 2.6 (1 each)
     - the lock copy of the DSP reset was at the limit of 24 in run 39 and
       the capture term moved synthesis by one load
     - the receive interval takes the reset copy with 6 loads (commit
       ``eed86e3``); on the new layouts the largest fanout at
       ``im2c_n16`` is 22 and no hold cell is shared
   * - The lower-power level's ``clk_dsp`` mean came out +22.9 ps fast
       against release 2.0, then +20.5
     - a tree of 1/3/10 cells at the top, late at the fast corner, whose
       three level-2 cells the root fit could size only as one (66 ps a
       step at the slow corner)
     - the fit sizes each cell of a level of up to three on its own
       (commit ``a62134d``); with the reset change the tree came out 1/1/4
       and the fit met its targets within 0.7 ps
   * - ``clk_ring``'s mean came out 23.6 ps early at the slow corner
     - the fit's foretold mix counted an early cell's own size on top of its
       sized level (foretold 3.3 ps off, measured 11.8)
     - an early cell is sized alone only where its level keeps its own size
       (commit ``1ae9d06``): fit 7.9 ps off, routed -6.2 and +3.7 ps

The frozen exceptions of the three ECO levels were generated again from
their stages (1,251, 452 and 1 cells), and the port arcs are now compared
with releases 2.5 and 1.4 (commit ``7b1ce4a``).

Results
-------

Figures from ``signoff run ... --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,clocks,frozen,record``
on each level, one run a level, against those of run 39:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Release 2.5
     - Release 2.6
   * - Power, reference workload, mW
     - 82.807
     - 81.697
     - 71.437 (full window)
     - 71.170 (full window)
   * - Setup, slow corner, func, ns
     - +0.261
     - +0.070
     - +0.506
     - +0.639
   * - Hold, fast corner, ns
     - +0.049
     - +0.060
     - +0.070
     - +0.081
   * - Cells after synthesis
     - 81,560
     - 81,742
     - 84,860
     - 84,967
   * - Largest register fanout after routing
     - 24
     - 23
     - 23
     - 24

Release 1.5 draws 86.652 mW over its own full-window steps (``make
power-window-im2c_mbist2``) and release 2.6 58.591 mW over the whole run
(``make n16eco-power-whole-run``). Release 2.6's mean register arrivals
against release 2.0 are ``clk_dsp`` +13.5 ps slow and +13.9 ps fast,
``clk_ring`` -6.2 and +3.7 ps (``make check-eco-arrivals``), every branch
moves by less than 5 ps in the ECO, and its memory clocks lead the register
mean by 0.732 to 0.810 ns at the slow corner (``make n16eco-paths``).
Against release 2.5, 1,940 of 2,840 port arc tables move by more than
10 ps, and 1,024 of 1,420 of release 1.5's against release 1.4.

Own checks
----------

Every own check passed at levels ``im2c``, ``im2c_n16`` and
``im2c_n16_eco`` but these, each in ``signoff/pending`` with the figures
of this run:

- Level ``im2c_n16_lp`` fanout: 27, 27 and 26 loads (``lp_fanout``),
  which release 2.6's copies mend.
- Gated branches: 68 of 193 over 20 ps at the lower-power level and in
  release 2.6 (``lp_branch_balance``, 54 in run 39).
- The memory-test ECOs: 95 insertions outside level ``im2c``'s range
  (``eco_clock_insertion``), 128 of 524 gated flops outside level
  ``im2c_mbist``'s range at the slow corner and 202 at the fast corner
  (``eco2_clock_range``), and 257 and 74 of 710 port arc tables
  (``eco2_port_arcs``). The second ECO check read the three levels'
  recorded runs of this run for its power and bench items.

Not run in this run
-------------------

The whole sign-offs (the release run, run 43, holds them), the kit's
extra DRC rules, the lockstep comparison of release 2.6's netlist, and
N = 14 and 15.
