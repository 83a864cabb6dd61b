Run 29: power of release 2.1 over the full-window steps, before release 2.2
===========================================================================

Release 2.1 (``im2c_n16_lp``, layout of commit ``d724d3f``) draws
87.516 mW over the full-window steps of the reference workload (334,059 to
521,700 ns), 4.516 mW above the 83.0 mW that release 2.2 must meet there.
This run breaks that figure down by unit, register group, clock gate,
multiplier, tree level and memory, and estimates each lever of the release
2.2 plan from those figures, before any RTL change. It also measures
release 1.2 (``im2c_mbist2``) over its own full-window steps.

Inputs and commands
-------------------

The power figures come from the sign-off's power check of release 2.1 at
the typical corner in mode ``func`` on ``test=workload``, run before this
work with the level's own configuration and ``[power]`` from 334,059 to
521,700 ns (``PASS power``, 229 s, ``power_mw=87.516``), and read here from
a copy of its output folder. Its activity comes from the
sign-off's gate-level run of the routed netlist without cell delays, so
glitch power is left out. The breakdown reads that run's
``power/instances.tsv`` and ``activity/activity.tcl`` with the final
netlist of the same layout (sign-off input ``12_finish.def``, SHA-256
``b33e92f7``).

Hold shares, multiplier use and memory enables cannot be read from toggle
rates, so they come from a second simulation: release 2.1's RTL with the
locked bench at ``+test=workload`` (``BENCH PASS``), with a probe bound in
as a second top beside the step probe. The probe counts, in every
``clk_dsp`` or ``clk_ring`` cycle from 334,059 to 521,700 ns (24,958 and
7,505 cycles), whether each free-running register group changed, whether
each multiplier's product was used and whether each memory port was
enabled. A group is one register array or named register of the RTL (for
example ``u_rls.u_gain.error_sum0``), taken from the netlist's register
names less their bit indices. No group's bit toggles more often in the
gate-level activity than the group changes in the RTL run (by more than
0.01 of the cycles), which was checked by hand over all 613 groups.

.. code-block:: text

   make lp-power-breakdown LP_BREAKDOWN_RUN=<release 2.1 window run>/im2c_n16_lp
   make step-times-im2c_n16_lp step-times-im2c_mbist2
   make power-window-im2c_mbist2

``lp-power-breakdown`` runs ``scripts/power_units.py`` (now also writing
register groups, gates, multipliers and memories), ``scripts/hold_probe.py``
(which writes the probe from the group table and stops on a group that the
RTL does not declare, ``make test-hold-probe``), the RTL simulation, and
``scripts/power_levers.py`` (which stops on a group, multiplier or memory
that the probe did not count, ``make test-power-levers``). The whole target
takes 12 s.

By part
-------

.. list-table:: Full-window steps, mW (release 2.0 from run 27)
   :header-rows: 1

   * - Part
     - Release 2.1 cells
     - Release 2.1
     - Release 2.0
   * - Free-running registers
     - 4,855
     - 36.869
     - 48.662
   * - Combinational logic
     - 78,703
     - 26.151
     - 26.071
   * - Clock tree buffers
     - 3,193
     - 11.110
     - 18.481
   * - Gated registers
     - 7,902
     - 7.623
     - 6.226
   * - Memories
     - 4
     - 5.304
     - 5.303
   * - Clock gates
     - 159
     - 0.458
     - 0.374
   * - All
     -
     - 87.516
     - 105.116

By unit
-------

.. list-table:: Full-window steps, registers count and mW, logic cells by nearest register
   :header-rows: 1

   * - Unit
     - Gated registers
     - Free-running registers
     - Gates, mW
     - Logic
     - Memory
     - All
   * - Gain
     - 1,301, 0.830
     - 1,420, 11.440
     - 25, 0.056
     - 25,758, 7.856
     -
     - 20.182
   * - Replica filter
     - 2,577, 1.975
     - 538, 4.784
     - 72, 0.184
     - 12,834, 6.902
     -
     - 13.844
   * - RLS lane 1
     - 471, 0.409
     - 884, 6.776
     - 3, 0.011
     - 10,044, 3.502
     -
     - 10.698
   * - RLS lane 0
     - 471, 0.432
     - 884, 6.653
     - 3, 0.011
     - 10,359, 3.466
     -
     - 10.563
   * - Branch decimators
     - 1,214, 3.073
     - 403, 3.327
     - 34, 0.144
     - 6,218, 2.368
     -
     - 8.913
   * - Product former
     - 96, 0.270
     - 321, 2.748
     - 1, 0.005
     - 3,444, 1.659
     -
     - 4.683
   * - Bank 0 and 1 wrappers
     - 244, 0.176
     -
     - 2, 0.004
     - 842, 0.025
     - 5.286
     - 5.490
   * - Sequencer
     - 707, 0.377
     - 42, 0.238
     - 7, 0.019
     - 3,271, 0.012
     -
     - 0.646
   * - Ring node (``clk_ring``)
     -
     - 292, 0.501
     -
     - 752, 0.000
     -
     - 0.501
   * - Register block
     - 382, 0.021
     - 34, 0.195
     - 7, 0.014
     - 2,340, 0.009
     -
     - 0.238
   * - Reciprocal
     - 103, 0.011
     - 32, 0.186
     - 1, 0.002
     - 872, 0.007
     -
     - 0.205

The history and window wrappers take 0.046 mW, the front glue 0.034 mW,
the reset synchronizers 0.015 mW and 1,139 logic cells that reach only
ports 0.340 mW. The tree buffers (11.110 mW) are not split by unit.

Registers by clock gate
-----------------------

The enable duty is the share of the window in which the gate's enable is
high, from the sign-off's activity. The gated clock's toggle rate matches
it within 0.0001 at every gate.

.. list-table:: 159 gates and their 7,902 registers
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Enable duty
     - Registers, mW
   * - Decimator CIC state
     - 15
     - 510
     - 0.2308
     - 1.861
   * - Decimator accumulators
     - 15
     - 480
     - 0.1154
     - 1.178
   * - Replica term file
     - 15
     - 240
     - 0.1154
     - 0.746
   * - Lane vectors
     - 2
     - 784
     - 0.0692
     - 0.574
   * - Replica sums I and Q
     - 2
     - 88
     - 0.4616
     - 0.471
   * - Sequencer half step, window, count
     - 3
     - 451
     - 0.8236, 0.0274, 0.0029
     - 0.367
   * - Replica boundary terms, step, pair
     - 3
     - 577
     - 0.0014, 0.0014, 0.2308
     - 0.338
   * - Product former lags
     - 1
     - 96
     - 0.2308
     - 0.270
   * - Lane bits
     - 2
     - 62
     - 0.7414
     - 0.263
   * - Gain unit broadcast, error sum, block 2, alpha, pivot, shifts
     - 9
     - 789
     - 0.0029 to 0.3693
     - 0.636
   * - Replica shadow kernel, I and Q
     - 32
     - 768
     - 0.0029
     - 0.221
   * - Memory test engines
     - 4
     - 524
     - 0.0000
     - 0.198
   * - Gain vector
     - 16
     - 512
     - 0.0058
     - 0.193
   * - Replica queue
     - 4
     - 136
     - 0.0289
     - 0.160
   * - Replica active kernel
     - 16
     - 768
     - 0.0014
     - 0.039
   * - Shift copies, DC shift, front reset
     - 6
     - 280
     - 0.0000
     - 0.060
   * - Register block
     - 7
     - 382
     - 0.0000 to 0.0029
     - 0.021
   * - Reciprocal stage, lane shift, sequencer leaving samples
     - 7
     - 455
     - 0.0014 to 0.0086
     - 0.026

A register behind a gate whose clock runs in under 1 % of the cycles draws
0.240 uW (mean over 4,552 such registers), the residual used below, and a
gate draws 2.881 uW on average.

Free-running register groups and their hold shares
--------------------------------------------------

The 4,855 free-running registers form 613 groups. The hold share is the
share of the window's cycles in which no bit of the group changes, from the
RTL run. The clock power is the registers' internal power in the power run,
mostly their clock pins.

.. list-table:: Free-running groups by hold share
   :header-rows: 1

   * - Hold share
     - Groups
     - Registers
     - mW
     - Clock power, mW
   * - 95 % or more
     - 331
     - 677
     - 2.655
     - 2.649
   * - 75 to 95 %
     - 79
     - 354
     - 2.124
     - 2.009
   * - 50 to 75 %
     - 29
     - 164
     - 1.133
     - 1.040
   * - Under 50 %
     - 174
     - 3,660
     - 30.957
     - 27.296

Most of the free-running power is in groups that change in most cycles:
the multipliers' operand, partial sum and product registers (118 groups,
2,621 registers, 18.99 mW of clock power) and the lanes' pipeline (their
``stage1`` to ``stage5`` matrix, read, data and sum words hold in 20 to 26 %
of the cycles, about the lanes' idle share). The groups that hold longest are
small: the ring node's ``u_ring.line_byte`` (112 registers, hold 99.7 %,
0.192 mW), ``u_rls.u_gain.alpha_held_term`` (16, 97.1 %),
``u_front.u_replica.stage0_replica_i`` and ``_q`` (16 each, 88.5 %),
``u_rls.u_reciprocal.phase`` (9, 97.1 %) and ``u_ring.read_data`` (32,
100 %). The gain unit's operand copies ``gain_block<k>_a_clone<n>`` hold
in 89.7 % of the cycles, but their ``b`` copies change in most cycles.
The full list is ``holds.tsv`` of the target's output folder.

.. list-table:: Free-running groups by unit, apart from the multipliers' operand and stage groups
   :header-rows: 1

   * - Unit
     - Groups
     - Registers
     - Clock power, mW
     - Clock power in hold cycles, mW
   * - Gain
     - 136
     - 430
     - 3.011
     - 1.025
   * - RLS lane 0 and 1
     - 156
     - 708
     - 4.775
     - 1.687
   * - Ring node (``clk_ring``)
     - 36
     - 292
     - 0.501
     - 0.500
   * - Replica filter
     - 40
     - 223
     - 1.557
     - 0.452
   * - Sequencer, reciprocal, register block
     - 78
     - 108
     - 0.614
     - 0.548
   * - Branch decimators
     - 36
     - 403
     - 3.000
     - 0.096
   * - Product former and others
     - 13
     - 70
     - 0.548
     - 0.036
   * - All
     - 495
     - 2,234
     - 14.005
     - 4.345

.. list-table:: Largest free-running groups to gate, apart from the multipliers' groups
   :header-rows: 1

   * - Group
     - Registers
     - Clock power, mW
     - Hold share
   * - ``u_ring.line_byte``
     - 112
     - 0.192
     - 99.7 %
   * - ``u_rls.u_lane<n>.stage5_sum``
     - 64 each
     - 0.445, 0.441
     - 19.7 %
   * - ``u_front.u_replica.stage0_replica_i`` and ``_q``
     - 16 each
     - 0.080, 0.076
     - 88.5 %
   * - ``u_rls.u_gain.alpha_held_term``
     - 16
     - 0.072
     - 97.1 %
   * - ``u_rls.u_gain.gain_scaled``
     - 34
     - 0.231
     - 29.6 %
   * - ``u_rls.u_lane<n>.stage2_matrix`` to ``stage4_matrix``
     - 32 each
     - 0.238 to 0.242
     - 26.1 %

Combinational logic and the multipliers
---------------------------------------

A cell belongs to a multiplier when it lies on a path from that
multiplier's operand registers to the registers of its partial sums,
carries and products (both cones stop at registers), so the partial
products, carry-save adders and final adders are counted and the operand
registers are not. The replica filter's multipliers have no operand
registers, so their sources are the term file, the active kernel and the
select copies, and their operand muxes count with the array. No cell lies
on the paths of two multipliers. The method leaves unattributed the cells
that feed a multiplier's registers without coming from its operands (3,614
cells, 1.422 mW, 9.4 % of the cells that feed the multipliers' registers,
all in the lanes and the gain unit), and these stay in their unit's other
logic.

.. list-table:: Multipliers over the full-window steps
   :header-rows: 1

   * - Multiplier
     - Cells
     - Logic, mW
     - Unattributed cells
     - Operand registers, mW
     - Stage registers, mW
   * - Product former, each of 4
     - 709 to 722
     - 0.293 to 0.344
     - 0
     - 48, 0.388 to 0.401
     - 16, 0.134 to 0.144
   * - Replica filter, each of 4
     - 1,898 to 2,062
     - 1.141 to 1.310
     - 0
     - shared sources
     - 55, 0.509 to 0.559
   * - Lane 0
     - 6,292
     - 2.404
     - 870
     - 264, 1.981
     - 266, 2.047
   * - Lane 1
     - 6,288
     - 2.335
     - 889
     - 264, 2.002
     - 266, 2.047
   * - Gain (32 x 32)
     - 6,908
     - 1.761
     - 651
     - 268, 1.431
     - 202, 1.335
   * - Error and weight step (32 x 24)
     - 4,509
     - 2.366
     - 1,204
     - 202, 1.935
     - 418, 3.545

.. list-table:: Logic by unit, mW
   :header-rows: 1

   * - Unit
     - All logic
     - Multiplier arrays
     - Other logic
   * - Gain
     - 7.856
     - 4.126
     - 3.730
   * - Replica filter
     - 6.902
     - 4.912
     - 1.989
   * - RLS lane 0 and 1
     - 6.968
     - 4.739
     - 2.229
   * - Branch decimators
     - 2.368
     -
     - 2.368
   * - Product former
     - 1.659
     - 1.317
     - 0.342
   * - Others and ports
     - 0.398
     -
     - 0.398
   * - All
     - 26.151
     - 15.094
     - 11.057

Clock tree by level
-------------------

Levels count cells from the clock port, a clock gate counting as one level
at its place in the tree.

.. list-table:: Tree cells by level, mW
   :header-rows: 1

   * - Clock, level
     - Buffers
     - Gates
     - Buffer power
     - Gate power
     - Leaves, sinks per leaf
   * - ``clk_dsp`` 1 to 5
     - 42
     - 7
     - 1.433
     - 0.020
     -
   * - ``clk_dsp`` 6
     - 41
     - 91
     - 0.916
     - 0.203
     -
   * - ``clk_dsp`` 7
     - 231
     - 61
     - 1.579
     - 0.234
     -
   * - ``clk_dsp`` 8
     - 1,203
     -
     - 6.268
     -
     - 825, 6.22
   * - ``clk_dsp`` 9
     - 1,628
     -
     - 0.706
     -
     - 1,628, 4.50
   * - ``clk_ring`` 1 to 5
     - 48
     -
     - 0.209
     -
     - 38, 7.74

The level-9 leaves all sit below clock gates, so they draw 0.43 uW each
against 5.2 uW for a level-8 buffer. Of the 2,491 leaf nets, 699 drive
three sinks or fewer and 870 drive seven or eight.

Memories
--------

.. list-table:: Memory macros, mW, and the share of the window's cycles with each port enabled
   :header-rows: 1

   * - Macro
     - Power
     - Enabled
     - Enabled with no access used
   * - ``u_bank0.u_mem``
     - 2.643
     - port A 73.85 %, port B 36.93 %
     - 0
   * - ``u_bank1.u_mem``
     - 2.643
     - port A 73.85 %, port B 36.93 %
     - 0
   * - ``u_history.u_mem``
     - 0.017
     - 1.15 %
     - 0
   * - ``u_rx_window.u_mem``
     - 0.002
     - 0.29 %
     - 0

The banks' port A enable is the lane's issue flag less the virtual first
page, and every enabled read lands in a valid stage 1 a cycle later. Port B
is enabled only on a write. The history and window memories are enabled
for the step's read and write cycles, and in the window every read serves
a downdate (``window_full``). In the macros' Liberty, a clock edge with no
enable, read or write draws no internal power.

Levers and their order
----------------------

The savings are estimates over the window, before any change.

* (a) For each multiplier: the idle share (cycles whose product is not
  used) times its logic power and its free-running operand and stage
  registers' clock power, less the gated residual of those registers and
  two gates. The low figure counts of the logic power only the share of
  the stage registers' changes that cannot fall in a used cycle.
* (b) For each free-running group: the hold share times its clock power,
  less the gated residual and one gate, summed over the groups with a
  positive saving and apart from the groups that (a) holds.
* (c) For each memory: the share of enabled cycles with no access used
  times the macro's power.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Product used
     - Logic, operand and stage clock, mW
     - Saving, mW (low)
   * - Error and weight step
     - 13.8 %
     - 2.366, 1.676, 3.203
     - 6.087 (6.083)
   * - Gain
     - 10.4 %
     - 1.761, 1.229, 1.141
     - 3.607 (3.563)
   * - Lane 0 and 1
     - 73.9 %
     - 4.739, 3.605, 3.752
     - 2.896 (2.041)
   * - Product former, 4
     - 92.3 % (multiplier 3: 69.2 %)
     - 1.317, 1.412, 0.488
     - 0.339
   * - Replica filter, 4
     - 92.3 %
     - 4.912, 0.684, 1.799
     - 0.470

.. list-table:: Levers by estimated saving over the full-window steps
   :header-rows: 1

   * - Rank
     - Lever
     - Basis
     - Saving
   * - 1
     - Multiplier operands held while their products are not used
     - the gain and error multipliers load new operands in nearly every
       cycle and use a product in 10 to 14 % of them; the lanes idle in
       26 %
     - 13.4 mW (12.5 mW low), 9.7 mW of it in the gain unit
   * - 2
     - Finer gates on free-running groups that hold their value
     - 402 groups with a positive saving, 1,450 registers; the 315 of them
       that hold in 90 % of the cycles or more give 1.63 mW
     - 2.8 mW (0.36 mW of it on ``clk_ring``)
   * - 3
     - Memory enables only on an access
     - no enabled cycle without a used access
     - none, ruled out

By these estimates the first lever alone covers the 4.516 mW, most of it
from the gain unit's two multipliers. Their operand copies would load only
on the loads whose product is used (the alpha products, the gain and the
reciprocal's multiply for the gain multiplier, the error fetch and the
weight jobs for the error multiplier). Those registers and their products
are then held on purpose, so the release 2.2 comparison must list them by
name and compare them only in the cycles whose product is used. The ring node's
groups (0.36 mW) stay free-running unless their gated branch meets the
20 ps bound.

Release 1.2 over its full-window steps
--------------------------------------

``make step-times-im2c_mbist2`` ran release 1.2's RTL (12 terms) with its
bench on ``+test=workload`` and the step probe. The step interval counts
receive samples, so the step starts are those of release 2.1: step 63
(from 0) starts at 328,841 ns with ``since_init`` 63, step 64 at
334,059 ns with ``since_init`` 64 (the 65th step, the first with a
downdate), step 98 at 511,280 ns and step 99 at 516,490 ns, so the window
runs from 334,059 to 521,700 ns. ``make power-window-im2c_mbist2`` then ran
the power check of ``signoff/im2c_mbist2.toml`` with that window (3 min
55 s, ``PASS power``), on a copy of release 1.2's built level from release
2.0's release run.

.. list-table:: Release 1.2 and release 2.1, typical corner, mode ``func``, mW
   :header-rows: 1

   * - Level
     - Whole run
     - Full-window steps
   * - ``im2c_mbist2`` (release 1.2)
     - 82.999
     - 87.977
   * - ``im2c_n16_lp`` (release 2.1)
     - 76.517
     - 87.516

Release 1.2 is 4.977 mW (6.0 %) above 83.0 mW over its full-window steps.
That miss is reported for ``im2c`` and not fixed here. The same copy gave
82.999 mW over the whole run with the unchanged configuration, as in
``runs/signoff.csv``.

Not run or not checked
----------------------

* The hold shares, multiplier use and memory enables come from the RTL
  run, not from the gate-level run that the power figures come from. Only
  the bound between the two (no bit toggles more than its group changes)
  was checked.
* The lever figures are estimates from the power of this layout. They
  take the logic's power as even over the cycles (the low figure corrects
  this only from the stage registers' changes), leave out glitch power and
  the clock tree buffers below any new gate, and assume one gate per
  group and two per multiplier.
* The multiplier patterns and their use conditions are written for
  release 2.1's RTL at 16 terms. The breakdown stops on a netlist whose
  multiplier registers they do not find.
* Release 1.2's figure was not broken down by part.
* ``make test-hold-probe`` and ``make test-power-levers`` were run and fail
  on their bad inputs as they should, but they are not yet in ``make ci``.
