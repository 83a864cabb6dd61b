Run 16: release 1.2's ECO layout and its clock attempts
========================================================

Release 1.2's ECO stages (``flow/eco_mbist2``) ran on release 1.1's
finished database (``build/eco/mbist/flow/7_finish.odb``, DEF md5
``3de04768``) with the patches of commit ``3f97fc5`` and the stage scripts
of commit ``0db54e8`` (``make eco2-back eco2-netlist eco2-equivalence``).
The patched synthesis counted 81,257 cells and 11,414 registers. A second
full pass from the same inputs gave the same DEF (md5 ``1b1c3249``).

Logic and placement
-------------------

The netlist difference against release 1.1's patched synthesis found 66
changed endpoints, all in the two bank engines, six new flops
(``read_cross``, ``check_new`` and ``check_cleared`` of each bank) and the
four clock gates. 518 engine flops of release 1.1 kept their cells and
places and were moved behind their gates.

.. list-table::
   :header-rows: 1

   * - Stage
     - This stage
     - Seconds (8 threads)
   * - netlist difference
     - 66 endpoints, 321 cells to add, 358 to remove
     - 61
   * - 1_logic
     - 321 added (4 gates, 6 flops, 309 logic, 2 ties), 358 removed
       (u_bank0 170, u_bank1 188), 518 flops moved behind gates
     - 3
   * - 2_place
     - 321 placed, 6 flops swapped to scan twins, no cell of release 1.1
       moved
     - 7
   * - 3_clock
     - 106 added, 227 removed, 41 of the ECO's own cells moved
     - 182
   * - 4_scan
     - 6 flops spliced into chains 1, 2, 3, 5 and 6
     - 9
   * - 5_repair
     - 18 added, 27 resized, 965 nets rerouted
     - 92
   * - 6_route
     - 0 router violations
     - 26
   * - 6_clock_trim
     - 7 added, 23 resized, 86 nets rerouted
     - 72
   * - 7_finish
     - fill, 0 antenna and 0 router violations
     - 18

Against release 1.1 the finished layout keeps 222,423 cells, moves and
resizes none, removes 585 (358 of the replaced bank cones, 169 leaves and
39 taps of release 1.1 left empty, and 19 released leaves of port
registers) and adds 452; 979 nets were rerouted. Setup is +0.278 ns (slow,
func) and hold +0.082 ns (fast), +5.887 and +0.082 ns in shift mode. The
finished netlist is EQUIVALENT to the patched RTL (``make
eco2-equivalence``, about 2.5 min).

Scan
----

Release 1.1's chain ends hold no engine flop. The six new flops went into
chains 1, 2, 3, 5, 5 and 6, leaving 1588, 1589, 1589, 1589, 1588, 1589 and
1588 flops on chains 0 to 6 and chain 7 at 294. ``make test-eco2-chains``
moves a gated flop to the end of chain 0, and the chain check fails on it.

Clock
-----

Release 1.0's clock gates sit at tree levels 3 (one), 4 (six), 5 (80) and
6 (eight), with clock pins arriving at 0.72 to 1.17 ns at the slow corner
on placement estimates. Each engine's gate was placed at the middle of its
engine, with two or three branch buffers and leaves of at most 8 flops
below it (16 to 18 leaves an engine). Three attempts were made at the
targets that the gated flops arrive within release 1.1's range of register
arrivals, that the mean register arrival stays within 10 ps, and that every
port arc of the timing views stays within 10 ps of release 1.1's.

1. Each gate on a level-5 net of the tree, as the released gates mostly
   are. On estimates the bank engines' flops came 120 to 150 ps late, since
   a gate and two levels below it add about 0.5 ns at the slow corner, so
   this was dropped at the clock stage.
2. Each gate fed by a new tap buffer beside a driver one stage earlier
   (level-3 nets for the banks, level-4 for the history and window
   memories, tap wires of 240 to 1020 um), buffers sized on estimates and
   again on routed wires (6_clock_trim), the 169 leaves and 39 taps of
   release 1.1 left empty removed, and the port registers whose leaves had
   lost engine flops moved onto 25 new sized leaves (19 of them replacing a
   released leaf). This is the layout of the release.
3. On the same feeds, the topmost emptied buffer of each branch kept as a
   load on its released parent, a load buffer (``clk_dsp_eco2_load_N``,
   buf_1 to buf_4 with the output open) for every flop that left a
   released leaf, matched to the departed pins' capacitance, a trim of
   those loads by the port registers' movement in place of the new port
   leaves, and feeds one or two stages earlier with a 25 ps lead. Run in a
   build folder of its own; its final DEF was md5 ``de5c32d1``.

.. list-table:: Against release 1.1 (extracted, finish stage and timing views)
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3
   * - Mean register arrival, slow / fast
     - +6.2 / +3.0 ps
     - +10.1 / +4.6 ps
   * - Gated flops outside 1.1's range (1.333-1.554 ns slow, 0.555-0.642
       ns fast), slow / fast
     - 16 / 36 of 524
     - 16 / 46 of 524
   * - Gated flops' range, slow / fast
     - 1.455-1.575 / 0.602-0.656 ns
     - 1.462-1.578 / 0.604-0.658 ns
   * - Worst port register's move, slow / fast
     - 38.5 / 16.5 ps
     - 12.5 / 6.5 ps
   * - Port arc tables over 10 ps (of 710), slow / fast
     - 129 / 15
     - 55 / 1
   * - Setup slow, hold fast
     - +0.278, +0.082 ns
     - +0.308, +0.087 ns
   * - Cells of release 1.1 removed, added
     - 585, 452
     - 536, 541
   * - Clock power added on the free-running tree (timer estimate, slow
       corner, clock activity only)
     - 
     - about 0.45 mW for the 114 load buffers and 30 kept buffers

The causes, from the per-register arrivals:

- In release 1.1, 173 engine flops hung on released leaves and 49 of its
  taps loaded released branches. Taking those loads away behind the gates
  makes the released registers below them early, by up to about 80 ps on
  estimates. That moves the port registers and so the port arcs.
- The gate feed taps load released nets in turn, and make the registers
  below them late (a uniform +18.5 ps over the replica filter's subtree on
  estimates). In attempt 2 the two effects largely cancel in the mean. With
  release 1.1's loads restored in attempt 3 the taps' delay shows, and the
  mean rises past 10 ps.
- The gated trees extracted 4 to 50 ps later than their estimates and were
  already built from the largest buffers. Earlier feeds on level-2 nets
  would move 15 to 18 ps of released registers, so none was taken. A feed
  near the root with a delay chain might place the engines in range, and
  was not tried.
- The loads that keep the port arcs cost clock power on the free-running
  tree, and release 1.2's power on the reference workload is 82.999 mW in
  attempt 2 against the 83.0 mW goal (run 17), so attempt 3's loads would
  break the power goal.

Attempt 2's layout is kept. Its misses (16 slow and 36 fast gated flops
out of range by up to about 21 and 14 ps, port arcs up to about 32 ps from
release 1.1's) stand in ``signoff/pending``. The mean register arrival
meets its target at both corners.

Not checked in this run: the sign-off command (run 17) and the project's
ECO check ``make check-eco2``, which measure the figures above again.
Attempt 3 had no sign-off run, equivalence, DRC or LVS.
