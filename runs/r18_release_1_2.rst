Run 18: release 1.2
===================

``make release`` ran on commit ``29cd99f`` in a fresh checkout with an
empty build folder, on 15 cores and 47 GB, beside run 17's DRC. It rebuilt
release 1.0's layout, release 1.1's ECO on it and release 1.2's ECO on that,
ran the project's own checks on the layouts of releases 1.0 and 1.1, and
started the sign-off command on the three levels side by side with the
release bars. The three routed DEFs came out byte for byte as in the runs
before:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF, md5
     - GDS of this run, md5
   * - ``im2c`` (release 1.0)
     - ``53dc7f5384e279559c6609fbf54baa2d``
     - ``15e68c415892901addec2b18eaff60b3``
   * - ``im2c_mbist`` (release 1.1)
     - ``3de0476868fd7c9ea398192e1d967c9d``
     - ``0adc22a49a33c41617a5ba41154bf8bd``
   * - ``im2c_mbist2`` (release 1.2)
     - ``1b1c32496b4b5c44a3e87b7ba9974325``
     - ``818345b3fa07c140602c38e38126a287``

The GDS files differ between rebuilds only in their header dates, so the
DEF is the layout's identity. The released GDS of release 1.2 is the one
above.

The three sign-off runs at once ran the machine out of memory. After
``im2c`` had passed, the kernel stopped the runs of ``im2c_mbist`` and
``im2c_mbist2`` (``Out of memory: Killed process``), and ``make release``
ended with an error 72 minutes in. The two sign-offs were then run again on
the same build folder, one after the other, with the release bars
(``make signoff-im2c_mbist2 SIGNOFF_OPTIONS=--release``, then
``make signoff-im2c_mbist SIGNOFF_OPTIONS=--release``), which rebuilt
nothing. ``make signoff`` now runs at most two levels at once (commit
``c630e99``).

Verdicts::

    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - ``im2c``
     - ``im2c_mbist``
     - ``im2c_mbist2``
   * - fanout
     - PASS, 21 loads at most
     - PASS, 21
     - PASS, 21
   * - stages
     - PASS, spread 0.69 ns
     - PASS, 0.77 ns
     - PASS, 0.76 ns
   * - scan
     - PASS, 10,788 flops
     - PASS, 11,408
     - PASS, 11,414
   * - four-state simulation
     - PASS
     - PASS
     - PASS
   * - utilization
     - PASS, 52.92 %
     - PASS
     - PASS
   * - timing views
     - PASS, 2.88 ps
     - PASS, 2.87 ps
     - PASS, 2.87 ps
   * - ECO check
     - 
     - FAIL, clock insertion (pending ``eco_clock_insertion``)
     - FAIL on the gated flops' arrival range and the port arcs (pending ``eco2_clock_range`` and ``eco2_port_arcs``); placement, abstract, cells, power and bench items pass

``make check-eco2`` ran again after ``im2c_mbist``'s sign-off had ended,
since its power item compares with that level's outputs as well:

.. code-block:: text

   placement  PASS    91904 kept, 0 moved, 0 resized, 585 removed of 585 listed
   abstract   PASS    equal bytes, 132 pins
   cells      PASS    452 added, 585 removed
   clock      FAIL    slow mean +6.16 ps, 16 of 524 gated outside; fast mean +3.04 ps, 50 of 524 gated outside
   arcs       FAIL    slow 129 of 710 tables over 10 ps, fast 15 of 710 tables over 10 ps
   power      PASS    82.999 mW, 2 breakdowns
   bench      PASS    5128 cycles, 23 of 23 faults found as predicted (release 1.2 march)
   ECO2 FAIL 2 of 7 items: clock, arcs

The release run renewed release 1.1's stage and fanout reports with the
stamp ``0db54e8`` in place of ``636b336``, since the netlist difference
script, one of release 1.1's layout inputs, changed in that commit. Their
figures are unchanged.

.. list-table:: Before and after (sign-off figures of this run and of runs 10 and 13; arrivals from the ECO checks' timing sessions)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup, func, slow
     - +1.089 ns
     - +0.684 ns
     - +0.340 ns
   * - Hold, fast
     - +0.084 ns
     - +0.076 ns
     - +0.082 ns
   * - Logic cells, registers (synthesis)
     - 77,053, 10,788
     - 79,471, 11,408
     - 79,487, 11,414
   * - Power, reference workload
     - 81.439 mW
     - 87.780 mW
     - 82.999 mW
   * - Static IR drop
     - 0.10 %
     - 0.105 %
     - 0.103 %
   * - Largest register fanout
     - 21
     - 21
     - 21
   * - Worst stage spread
     - 0.69 ns
     - 0.77 ns
     - 0.76 ns
   * - Mean ``clk_dsp`` register arrival, slow / fast
     - 1.4276 / 0.5944 ns
     - 1.4438 / 0.6001 ns
     - 1.4500 / 0.6031 ns

.. list-table:: Power against release 1.0 by part, mW (runs 14 and 17, ``make power-breakdown``)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - Engines' flops
     - 2.930
     - 0.054
   * - Engines' logic
     - 0.016
     - 0.000
   * - Engines' clock gates and their feeds
     - 
     - 0.138
   * - ECO clock buffers (leaves, taps, gated trees)
     - 2.291
     - 0.423
   * - Leaves of the port registers
     - 
     - 0.028
   * - Released clock tree, load of the ECO's clock cells
     - 0.370
     - 0.175
   * - Register block's additions
     - 0.590
     - 0.590
   * - Repair and hold buffers
     - 0.010
     - 0.009
   * - Rerouted nets, wire capacitance
     - 0.150
     - 0.156
   * - Released cells, other changes
     - -0.026
     - -0.023
   * - Macros' BIST pins
     - 0.009
     - 0.009
   * - Sum
     - 6.341
     - 1.560

The frozen check of ``im2c_mbist2`` against release 1.1's routed DEF:
ports, pins, pin order and outline 0 changes, placement 0 changes beyond
the 585 listed cells, cells added 452, removed 585, resized 0, moved 0,
nets rerouted 1,588. That of ``im2c_mbist`` against release 1.0's: cells
added 4,011, removed 1,226, resized 0, moved 0, nets rerouted 8,424.

Stage run times (seconds, 8 threads):

.. list-table::
   :header-rows: 1

   * - Release 1.0
     - Release 1.1 ECO
     - Release 1.2 ECO
   * - synthesis 26, floorplan 2, scan swap 1, power grid 1, global
       placement 10, scan stitch 1, detailed placement 8, clock tree 24,
       repair 17, global route 12, detailed route 29, ECO 11, finish 7
     - synthesis 28, netlist difference 63, logic 5, placement 11, clock
       242, scan 8, repair 80, route 21, clock trim 106, finish 20
     - synthesis 24, netlist difference 64, logic 4, placement 8, clock
       150, scan 6, repair 78, route 23, clock trim 87, finish 17

The sign-off command took about 40 minutes for ``im2c`` (with the two
other levels beside it) and 39 minutes for ``im2c_mbist2`` alone. Its
longest checks on ``im2c_mbist2`` were routing (1,770 s), DRC without the
extra rules (2,209 s), LVS (2,032 s), IR drop (1,547 s) and the rtl check
(1,407 s), several running side by side (``build/signoff/run_times*.txt``).

Not checked in this run:

- the kit's extra DRC rules, which the command leaves out of a release of
  over 10,000 cells. They ran on release 1.0's layout (run 09), on release
  1.1's final layout after its clock trim and on release 1.2's final
  layout, whose DEFs equal this run's (862 rules each, no violation, run
  17),
- the IHP density rules and metal fill, left to the chip,
- the timing views in scan mode (the views model ``func`` only),
- release 1.1's function checks in CI (``make signoff`` runs them).
