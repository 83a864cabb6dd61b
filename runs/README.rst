Runs
====

One row per run that decided something. Slacks are the worst over the
modes at the slow corner (setup) and the fast corner (hold), in ns. Area is
the die. The records of the runs are beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - ``d9434a8``
     - synthesis, N = 16 and 12
     - -1.14 (estimate)
     - 
     - 
     - 
     - 
     - 1.505 mm2 cells and macros (N = 16)
   * - 02
     - ``d9434a8``
     - detailed placement
     - +0.74
     - 0
     - -0.56 (no tree)
     - 
     - 
     - 2.922 mm2
   * - 03
     - ``d9434a8`` with solver edits
     - whole sign-off
     - +0.631
     - 0
     - +0.058
     - 0
     - 0
     - 2.922 mm2
   * - 04
     - ``35bbaad``
     - sign-off without DRC
     - +0.747
     - 0
     - +0.072
     - 0
     - not run
     - 3.172 mm2
   * - 05
     - ``94c53b7``
     - whole sign-off, SIGNOFF PASS
     - +0.541
     - 0
     - +0.075
     - 0
     - 0
     - 3.220 mm2
   * - 06
     - ``02169e7``
     - equivalence of the placed netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - 07
     - ``252622c``
     - whole sign-off, SIGNOFF PASS
     - +1.089
     - 0
     - +0.084
     - 0
     - 0
     - 3.220 mm2
   * - 08
     - ``42ade48``, layout of ``6878f74``
     - limiting paths of the final layout, own extraction
     - +1.033
     - 0
     - +0.077
     - 
     - 
     - 3.220 mm2
   * - 09
     - ``4e56c6c``
     - whole sign-off, SIGNOFF PASS, record check applied
     - +1.089
     - 0
     - +0.084
     - 0
     - 0
     - 3.220 mm2
   * - 10
     - ``83dc9f9``
     - release 1.0, SIGNOFF PASS with the release bars
     - +1.089
     - 0
     - +0.084
     - 0
     - 0
     - 3.220 mm2
   * - 11
     - ``169667d``
     - memory test ECO, sign-off without DRC
     - +0.235
     - 0
     - +0.089
     - 0
     - not run
     - 3.220 mm2
   * - 12
     - ``636b336``
     - ECO clock attempts, recorded sign-off figures
     - +0.684
     - 0
     - +0.076
     - 0
     - not run
     - 3.220 mm2
   * - 13
     - ``f9764ad``
     - release 1.1, both levels
     - +0.684 (im2c_mbist), +1.089 (im2c)
     - 0
     - +0.076 (im2c_mbist), +0.084 (im2c)
     - 0
     - 0
     - 3.220 mm2
   * - 14
     - ``636b336``
     - power of release 1.1 against 1.0 by part, from run 12's sign-off outputs
     - 
     - 
     - 
     - 
     - 
     - 
   * - 15
     - ``3f97fc5``
     - release 1.2's memory test cases on release 1.1's engine: 8 of 16 coupling and 2 of 2 column faults missed
     - 
     - 
     - 
     - 
     - 
     - 
   * - 16
     - ``0db54e8``
     - release 1.2's ECO layout, three clock attempts
     - +0.278
     - 0
     - +0.082
     - 0
     - not run
     - 3.220 mm2
   * - 17
     - ``0db54e8``
     - sign-off of release 1.2's layout, figures recorded
     - +0.340
     - 0
     - +0.082
     - 0
     - 0 (with the extra rules)
     - 3.220 mm2
   * - 18
     - ``29cd99f``
     - release 1.2, three levels (two sign-offs rerun after running out of memory)
     - +0.340 (im2c_mbist2), +0.684 (im2c_mbist), +1.089 (im2c)
     - 0
     - +0.082 (im2c_mbist2), +0.076 (im2c_mbist), +0.084 (im2c)
     - 0
     - 0
     - 3.220 mm2
   * - 19
     - ``386ea7a``
     - reading of release 1.2's mutant runs: no RTL assertion in them
     - 
     - 
     - 
     - 
     - 
     - 
   * - 20
     - ``dd641c8``, then ``1a1457f``
     - the derivative's first synthesis, N = 16, and the count by unit
     - -1.24, then -1.49 (estimate)
     - 
     - 
     - 
     - 
     - 1.634 mm2 cells and macros
   * - 21
     - ``dd641c8``, then ``38e2292``
     - the derivative's floorplan and placements, before the RTL fixes and at the freeze
     - +0.97, then +0.72
     - 0
     - 
     - 
     - 
     - 3.428 mm2, then 3.521 mm2
   * - 22
     - ``38e2292``
     - the derivative's first full pass, whole sign-off
     - +0.724
     - 0
     - +0.074
     - 3 tracks at global route, none short
     - 0 (with the extra rules)
     - 3.521 mm2
   * - 23
     - ``ab520cb``
     - releases 1.0 to 1.2 rebuilt from an empty build folder
     - 
     - 
     - 
     - 
     - 
     - DEFs equal to the released ones
   * - 24
     - ``c4b9a66``
     - the derivative rebuilt from an empty build folder on a new machine, whole sign-off with ``--record``: SIGNOFF PASS
     - +0.724
     - 0
     - +0.074
     - 3 tracks at global route, none short
     - 0 (with the extra rules)
     - 3.521 mm2
   * - 25
     - ``a659817`` (figures at ``98e0396``)
     - the derivative's limiting paths, clock trees and leanest hold path on its release layout
     - +0.640 (own extraction)
     - 
     - +0.063 (own extraction)
     - 
     - 
     - 3.521 mm2
   * - 26
     - ``a659817``
     - release 2.0, ``make release`` from an empty build folder: SIGNOFF PASS at all four levels with the release bars, ECO checks of 1.1 and 1.2 missed as listed
     - +0.724
     - 0
     - +0.074
     - 3 tracks at global route, none short
     - 0 (extra rules left out, run on run 24's equal layout)
     - 3.521 mm2
   * - 27
     - ``a659817``
     - power of release 2.0 by unit, register clocking and tree level: 94.667 mW whole run, 105.116 mW over the full-window steps
     - 
     - 
     - 
     - 
     - 
     - 3.521 mm2
   * - 28
     - ``d724d3f``
     - release 2.1 (``im2c_n16_lp``): clock gates and a fuller tree, 76.517 mW against 94.667 mW; SIGNOFF PASS with the kit's extra DRC rules (record written) and again with the release bars; clk_dsp mean arrival +39.2 ps slow
     - +0.473
     - 0
     - +0.078
     - 
     - 0 (extra rules included)
     - 3.521 mm2
   * - 29
     - ``d724d3f``
     - power of release 2.1 over the full-window steps (87.516 mW) by unit, gate, register group, multiplier, tree level and memory, with the levers' estimates; release 1.2 over its own full-window steps, 87.977 mW
     - 
     - 
     - 
     - 
     - 
     - 3.521 mm2
   * - 30
     - ``ae87161``
     - ``make signoff`` over the five levels from a fresh clone, 171 minutes; the five layouts rebuilt to their released DEFs; ``im2c_n16_lp`` (release 2.1's layout) failed its full-window power goal as expected, the other four passed
     - 
     - 
     - 
     - 
     - 0 (extra rules included)
     - 
   * - 31
     - ``df44a05``
     - release 2.2 (``im2c_n16_lp``): held multiplier operands in the gain unit and lanes, branches balanced by their measured lag, 71.139 mW over the full-window steps (58.447 mW whole run); clock means within 20 ps of release 2.0's, 95 of 193 branches and the memory leads listed as misses
     - +0.659
     - 0
     - +0.070
     - 
     - not run
     - 3.521 mm2
   * - 32
     - ``0df104b``
     - release 2.2, ``make release`` from an empty build folder: SIGNOFF PASS at all five levels with the release bars in 91 minutes, every DEF rebuilt to its released sum; fanout of release 2.2 and the ECO checks of 1.1 and 1.2 missed as listed
     - +0.659
     - 0
     - +0.070
     - 
     - 0 (extra rules left out)
     - 3.521 mm2
   * - 33
     - ``eb5836c``
     - release 2.3 (``im2c_n16_eco``): ECO on release 2.2's routed layout, one more reset copy per lane, lane resets 5/23 and 13/14 loads against 27 and 26, every other wire fixed; the kit's extra DRC rules clean on releases 2.2 and 2.3; 71.155 mW over the full-window steps
     - +0.659
     - 0
     - +0.070
     - 
     - 0 (extra rules included)
     - 3.521 mm2
   * - 34
     - ``7791016``
     - release 2.3, ``make release`` from an empty build folder over six levels: SIGNOFF PASS at all six with the release bars in 86 minutes, every DEF rebuilt to its released sum, release 2.3 to ``5925f06d``; fanout of release 2.2 and the ECO checks of 1.1 and 1.2 missed as listed
     - +0.659
     - 0
     - +0.070
     - 
     - 0 (extra rules left out)
     - 3.521 mm2
   * - 35
     - ``d4f4257``
     - releases 1.3 and 2.4: three RTL faults mended (alignment window, replica sign, ring requests during a reset), both macros laid out again from the mended RTL with the released pin shapes, four register copies by ECO; figures recorded at every level
     - +0.195 (1.3), +0.794 (2.4)
     - 0
     - +0.063 (1.3), +0.031 (2.4)
     - 
     - not run (see runs 36 and 37)
     - 3.220 and 3.521 mm2
   * - 36
     - ``9cf1f03``
     - releases 1.3 and 2.4, ``make release`` from an empty build folder: SIGNOFF PASS at all six levels with the release bars in 89 minutes, every DEF equal to run 35's; fanout of the lower-power level, release 2.4's clock means and the ECO checks of the memory test missed as listed
     - +0.195 (1.3), +0.794 (2.4)
     - 0
     - +0.063 (1.3), +0.031 (2.4)
     - 
     - 0 (extra rules left out)
     - 3.220 and 3.521 mm2
   * - 37
     - ``9cf1f03``
     - the kit's extra DRC rules on releases 1.3 and 2.4, apart from the release bars: 862 rules, no marker on either
     - 
     - 
     - 
     - 
     - 0 (extra rules included)
     - 3.220 and 3.521 mm2
   * - 38
     - ``de387da`` (tree stage)
     - level ``im2c_n16_lp`` laid out again with a changed tree stage: ``clk_dsp`` routes to +6.3 and +17.7 ps against release 2.0, 118 of 193 gated branches over 20 ps; the ECO level not rebuilt
     - +0.907
     - 0
     - +0.050
     - 
     - not run
     - 3.521 mm2
   * - 39
     - ``60168e7``
     - releases 1.4 and 2.5: boundary spacing and held step start in the shared RTL, both macros laid out again with the tree stage of run 38, the spacing state on the queue copy of the reset, and the register-copy ECO splitting an inverter; figures recorded at every level
     - +0.261 (1.4), +0.506 (2.5)
     - 0
     - +0.049 (1.4), +0.070 (2.5)
     - 
     - not run (see run 40)
     - 3.220 and 3.521 mm2
   * - 40
     - ``60168e7``
     - releases 1.4 and 2.5, ``make release`` from an empty build folder: SIGNOFF PASS at five levels, release 2.5 failed electrical on one pin over the library's fanout of 8; every DEF equal to run 39's
     - +0.261 (1.4), +0.506 (2.5)
     - 0
     - +0.049 (1.4), +0.070 (2.5)
     - 
     - 0 (extra rules left out)
     - 3.220 and 3.521 mm2
   * - 41
     - ``88dc5f4``
     - release 2.5 with the ECO within the library's fanout, ``make release-im2c_n16_eco`` from an empty build folder: SIGNOFF PASS; CI passed on ``7e0d694``
     - +0.500
     - 0
     - +0.070
     - 
     - 0 (extra rules left out)
     - 3.521 mm2
   * - 42
     - ``7795da3``
     - releases 1.5 and 2.6: boundary spacing also from 35 cycles before a late capture in the shared RTL, both macros laid out again with the receive interval on a lighter reset copy, the tree stage's root fit a size a cell, and the register-copy ECO's bound of 16 moved nets; figures recorded at every level
     - +0.070 (1.5), +0.639 (2.6)
     - 0
     - +0.060 (1.5), +0.081 (2.6)
     - 
     - not run (see run 43)
     - 3.220 and 3.521 mm2
   * - 43
     - ``7795da3``
     - releases 1.5 and 2.6, ``make release`` from an empty build folder: SIGNOFF PASS at five levels, release 1.5 failed electrical on one memory output at 64.18 fF; every DEF equal to run 42's
     - +0.070 (1.5), +0.639 (2.6)
     - 0
     - +0.060 (1.5), +0.081 (2.6)
     - 
     - 0 (extra rules left out)
     - 3.220 and 3.521 mm2
   * - 44
     - ``92ae6b4``
     - release 1.5 with its memory outputs buffered, ``make release-im2c_mbist2`` from an empty build folder: SIGNOFF PASS, DEF equal to the working build's; CI passed on ``92ae6b4``
     - +0.070
     - 0
     - +0.060
     - 
     - 0 (extra rules left out)
     - 3.220 mm2
