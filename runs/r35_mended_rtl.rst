Run 35: three RTL faults mended, both macros laid out again
===========================================================

Three faults sat in the RTL that every level shares (``rtl/`` of commit
``35d7aef``), at every number of terms:

- A lock at d0 of 6 or 7 took one cycle of drift for a slip. With receive
  samples at R, R+8, R+16 and then 9, 9, 8 apart and transmit samples at
  R+2, R+7, R+12, R+16 and then 4, 4, 5 apart, the completion at R+16
  came in the cycle of a receive sample, d restarted at 0 and the window
  of d0 - 2 to d0 + 2 failed. A low ``ALIGN_OFFSET`` had the same fault on
  the other side.
- The replica filter's high partial product was 27 bits, so a weight
  block of -2048 times a term of -32768 wrapped to -2^26 and the replica
  took the wrong sign.
- The ring node loaded a request while the DSP side was out of reach and
  sent it at the recovery. If its frame's header had left before it
  completed, the frame left with the done bit clear but the access was
  still made, so the ring master's repeat acted twice.

Mends (commit ``3817f14``): a locked completion is also judged from the
receive sample before the last (d + P) and against the next one at 8
cycles (d - 8 for d of at most 8); the high partial product is 28 bits; the
ring node takes no request while the DSP side is out of reach, sends each
one as it takes it, and drops a queued request when the DSP side goes out
of reach. The sent flag equalled the busy flag after that and was removed.
The lower-power RTL patch was rebased, since its replica filter hunks
moved.

Tests
-----

The reference model and the case generator take the new rules, and the
bench has three new tests inside existing runs (Verification): three
blocks in ``test=align``, the full-scale replica on terms 2 and 9 in
``test=saturation``, and 174 writes of ``DC_SHIFT`` swept across DSP
resets of 2 to 40 cycles in ``test=resets``. On the RTL before the mends
they failed::

    resets:     ERROR: departing frame 18 byte 5 at ring cycle 2809: expected 08, got 05
    align:      SLIP_COUNT read 1, 1 and 97 in the three blocks (104 errors)
    saturation: ERROR: sample 969 (rx_valid at cycle 8698, out at 8700): expected 82bd7fff, got 7fff7fff

On the mended RTL every run passed at the base level (11 runs), at
``im2c_mbist2`` and at ``im2c_n16_lp`` (12 runs each). The base level's
coverage is 98.96 % of lines and 97.50 % of branches, and 29 of 30 and 19
of 20 mutants were caught.

Layouts
-------

Both chains of levels were built again from an empty build folder. Five
things stopped or spoiled them, each mended in the scripts before the
layouts below:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - The memory-test ECO held its new registers to 1.327 to 1.540 ns at
       the slow corner and reported 10,087 insertions outside
     - release 1.0's clock range typed into three of its scripts; the new
       level ``im2c`` reads 1.446 to 1.662 ns
     - a stage of its own measures the range on the start layout's
       extracted wires (commit ``1eb568a``)
   * - The second memory-test ECO stopped in its scan stage (``invalid
       command name "NULL"``)
     - its scan enable buffers took the first ECO's names, which the first
       ECO now uses
     - names of their own (``scan_en_eco2_``)
   * - The register-copy ECO stopped on ``no scan enable net with room``,
       and lane 1's copy would have taken a buffer with 26 loads
     - the lane registers were typed as release 2.2's; on the new
       layout four registers are over 24 loads
     - the stage copies every register over 24, splits a buffer over the
       limit, takes the nearest enable net with room, snaps to sites and
       names an array copy by the array's next index (commits ``5e236ce``,
       ``804ad68``)
   * - 61 of ``im2c``'s 132 pins and 12 of the derivative's moved; the
       lower-power level failed frozen pins against the derivative
     - the pin placer picks slots from the netlist
     - every floorplan puts the pins on the released shapes, release 1.0's
       listed from its routed DEF rebuilt at ``35d7aef`` (md5
       ``53dc7f53``, equal to the released one) (commit ``331bac1``)
   * - The frozen exceptions named cells of the old layouts
     - the lists are generated from the ECO stages
     - regenerated (1,240 and 433 cells for the memory-test ECOs, fill
       alone for the copies, which now writes an empty list)

The register copies of release 2.4 (fanout report, loads through buffers
and inverters)::

    4 registers over 24 loads: u_front.reset_clone\[31\]$_DFF_P_, u_rls.u_gain.rst_clone1$_DFF_P_, u_rls.u_lane0.rst_clone0$_DFF_P_, u_rls.u_lane1.rst_clone0$_DFF_P_
      after: u_front.reset_clone\[31\]$_DFF_P_ drives 2 loads, u_front.reset_clone\[38\]$_DFF_P_ 24
      after: u_rls.u_gain.rst_clone1$_DFF_P_ drives 23 loads, u_rls.u_gain.rst_clone3$_DFF_P_ 6
      after: u_rls.u_lane0.rst_clone0$_DFF_P_ drives 4 loads, u_rls.u_lane0.rst_clone1$_DFF_P_ 24
      after: u_rls.u_lane1.rst_clone0$_DFF_P_ drives 24 loads, u_rls.u_lane1.rst_clone1$_DFF_P_ 4

The ECO routed 34 nets, all on its list (7 moved by the trial route), and
removed only fill.

Results
-------

Figures from ``signoff run ... --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,clocks,frozen,record``
on each level, one run a level, against the released figures in
``runs/signoff.csv`` before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 2.3
     - Release 2.4
   * - Power, reference workload, mW
     - 82.999
     - 81.335
     - 71.155 (full window)
     - 70.772 (full window)
   * - Setup, slow corner, func / shift, ns
     - +0.340 / +5.891
     - +0.195 / +5.844
     - +0.659 / +6.050
     - +0.794 / +6.107
   * - Hold, fast corner, ns
     - +0.082
     - +0.063
     - +0.070
     - +0.031
   * - Cells after synthesis
     - 81,257
     - 81,662
     - 84,186
     - 85,007
   * - Largest register fanout after routing
     - 21
     - 23
     - 24
     - 24

Release 1.3's limiting setup path is the memory test's
(``im2c_mbist`` gives the same +0.195 ns), release 2.4's leanest hold is
``u_front.u_replica.since_rx[6]`` to ``lock_distance[6]`` at the fast
corner (+0.031 ns), where ``lock_distance`` sits behind the pair gate's
branch. The frozen checks passed at every level that has one (6 of 6, 6 of
6, 4 of 4, 5 of 5), and the LEF port shapes, outline and obstructions of
every level equal those of the released LEF of its macro (a comparison of
the PORT, SIZE and OBS statements against the views of ``35d7aef``, run in
the session); only the antenna statements differ.

Own checks
----------

Every own check passed at levels ``im2c``, ``im2c_mbist`` (but the ECO
check, pending ``eco_clock_insertion``), ``im2c_n16`` and ``im2c_n16_eco``
but these:

- ``im2c_n16_lp`` fanout: four registers over 24 (28, 27, 27, 25), which
  release 2.4's copies mend (pending ``lp_fanout``).
- Mean register arrival against release 2.0 at ``im2c_n16_lp`` and
  ``im2c_n16_eco``: ``clk_dsp`` 1.693 ns slow and 0.694 ns fast, +28.5 and
  +22.4 ps over the 20 ps bound; ``clk_ring`` +4.0 and +3.6 ps. The tree
  stage ended 18 ps over its forecast targets at both corners (1.645 and
  0.730 ns against 1.627 and 0.712) after balancing the gated branches,
  and routing moved the means by +48 and -36 ps. No choice of root delay
  in the stage's list brings the fast mean more than 0.5 ps under its
  target, so lower targets alone cannot mend it, and no attempt was made.
- Gated branches: 94 of 193 lag by more than 20 ps (pending
  ``lp_branch_balance``). The ECO moved none by more than 5 ps.

Lockstep comparison on the netlist
----------------------------------

``make compare-netlist`` ran release 2.4's routed netlist (views netlist,
md5 ``c91df1d4``) beside release 2.0's RTL, mended, on the twelve bench
runs, three at a time. Every run fails as release 2.3's did, on the 24
register bits that synthesis removed as unloaded, with every other signal
equal, the four copies each compared with its original::

    compare: netlist: 12796 flops in 241904 instances, 9208 of them compared (4 in 4 copies) in 9241 bit comparisons, and 6 constant bits of the RTL
    HELD PASS 149 held registers compared in 12 runs, fewest 3344 (u_rls.u_gain.alpha_held_acc)
    UNKNOWN PASS 38 flops unknown against a known reference in some of 12 runs, each known in another

Not run in this run
-------------------

The kit's extra DRC rules and the whole sign-offs, which the release run
(run 36) and run 37 hold. The closest-boundary case (Verification) was
probed outside the bench only.
