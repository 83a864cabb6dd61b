Run 21: the derivative's floorplan and placements
=================================================

The derivative takes release 1.0's stages under its own settings
(``flow/n16/config.mk``, ``make n16-place``). Two of its stage scripts are
its own. ``flow/n16/floorplan.tcl`` places the pins as release 1.0 does and
then gives each edge's slots to the pins in release 1.0's order
(``flow/n16/pin_order.txt``, written from release 1.0's placed DEF by
``scripts/check_floorplan.py --write-pin-order``). ``flow/n16/cts.tcl`` taps
the memories (run 22).

First placement, before the RTL fixes
-------------------------------------

On the RTL of run 20's first try (81,820 cells), the outline came out at
2331.36 x 1470.42 um and the placement met the clock with room: the worst
unit, the decimators, at +0.97 ns at the slow corner with scan flops, clock
gates, 5 % OCV and the 0.22 ns setup uncertainty. The fanout check failed,
with ``u_front.reset_clone[1]`` and ``[3]`` at 25 loads (24 in the netlist
plus the scan hop). The RTL fixes of run 20 answer both the missing vector
and the reset copies, so this placement was only used to build the flow.

Placement at the RTL freeze
---------------------------

The RTL freeze is commit ``38e2292``. Its floorplan, after the scan swap and
before any clock or repair buffer, holds 1.4828 mm2 of cells (84,202, every
register on its scan twin) and 0.3362 mm2 of macros, the basis of release
1.0's 1.325 mm2. At 53 % and 1.6:1 that gives a core of 2343.84 x 1466.64 um
and a die of 2364.00 x 1489.32 um (3,520,752 um2), 3.5 % smaller than the
plan's 2400 x 1500 um, since the cells take 1.48 mm2 against the plan's
1.5. ``make n16-check-utilization`` reports 52.92 % at the floorplan.

.. list-table:: Placed timing at the slow corner, worst endpoint per unit (``make n16-report-placed``)
   :header-rows: 1

   * - Unit
     - Slack
     - Endpoint
   * - decimators
     - +0.72 ns
     - ``gen_lane[3]`` term 2 ``accumulator_value[31]``
   * - gain and weights
     - +0.84 ns
     - ``gain_block1_b_clone0[7]``
   * - replica filter
     - +0.87 ns
     - ``stage1_product_high[1][21]``
   * - sequencer
     - +0.89 ns
     - ``square_low[23]``
   * - RLS lane 1
     - +0.90 ns
     - ``stage4_product[63]``
   * - RLS lane 0
     - +0.93 ns
     - ``stage2_a_high_clone0[15]``
   * - product former
     - +0.94 ns
     - ``product[19]``
   * - reciprocal
     - +0.94 ns
     - ``stage1_aligned[32]``

So placed timing meets the 7.518 ns period with 0.72 ns to spare, and no
RTL change was made for long paths.

.. list-table:: Stage delays at placement (``make n16-check-stages`` on the placed database, estimated parasitics)
   :header-rows: 1

   * - Pipeline
     - Stages
     - Spread
   * - lane 0
     - 4.93 to 6.01 ns (5 stages and the bank read)
     - 1.09 ns
   * - lane 1
     - 4.95 to 6.04 ns
     - 1.09 ns
   * - reciprocal
     - 5.98 and 6.01 ns
     - 0.03 ns
   * - replica filter
     - 6.08 and 5.99 ns
     - 0.10 ns
   * - cancel path
     - 5.59 ns, one stage
     - 

Every stage is within the 1.5 ns bound (``STAGES PASS``). The largest fanout
at placement is 21 loads (``u_regs.rst_q2_clone15``, ``make
n16-check-fanout``), the same after routing (run 22).

Pins and floorplan check
------------------------

``make n16-check-floorplan`` passes: the memories flush in their corners
with the banks' pins up and the history and window pins down, the TX pins in
the north gap, receive and output pins at mid-height on the west and east
edges, ring, clock, reset and scan pins in the south gap, every edge in
release 1.0's pin order, signal layers Metal1 to Metal5, and eight chains
(seven on ``clk_dsp`` of 1,778 or 1,779 flops, one on ``clk_ring``). The
check reads the derivative's settings as make does and fails on its bad
layout for the pin order too (``make test-check-floorplan``).
