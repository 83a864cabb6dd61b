Run 17: sign-off of release 1.2's layout
=========================================

The sign-off command judged the layout of run 16 (``im2c_mbist2``, DEF md5
``1b1c3249``) at commit ``0db54e8`` in two runs of
``signoff/im2c_mbist2.toml``. The views and the stage and fanout reports
that it compares were committed after it (``0ded28a``) from the same build.

1. Every check but DRC, with ``--record``, which wrote release 1.2's 23
   figures to ``runs/signoff.csv`` (committed in ``29cd99f``). It took 31
   min:

   .. code-block:: text

      PASS  frozen       6 of 6 items passed, 911 s
              note: placement: frozen.except allows 585 changes
      PASS  power        4 of 4 items passed, 1046 s
      PASS  goals        9 of 9 items passed, 0 s
      N/A   record       23 figures were written to runs/signoff.csv, not compared
      SIGNOFF PARTIAL im2c_mbist2 (not signed off): 30 passed; not applicable: record; not run: drc, levels, faults

2. The whole configuration without the release bars, so that DRC would
   run the kit's extra rules as well, which a release run leaves out for a
   design of over 10,000 cells. Every check up to LVS passed as in the
   first run. It was stopped 100 minutes in, during the extra rules, to
   free memory for the three sign-off runs of the release (run 18). The
   DRC check then ran alone on the same layout (``signoff run
   signoff/im2c_mbist2.toml --only drc``, as ``make eco2-drc-extra``
   does):

   .. code-block:: text

      PASS  drc          3 of 3 items passed, 6954 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
              note: density was not checked
      deck: ran 862 KLayout rules (no marker)

   The same check on release 1.1's final layout, after its clock trim
   (``signoff run signoff/im2c_mbist.toml --only drc``, DEF md5
   ``3de04768``), also ran 862 rules and found nothing, in 6,192 s.

Figures of the first run: power 82.999 mW on the reference workload at the
typical corner (goal at most 83.0), setup +0.340 ns (func, slow, a bank
engine's path from ``position[2]`` to ``read_cross``), hold +0.082 ns
(fast), IR drop 0.103 %, 29 of 30 mutants caught over all modules and 18
of 20 in control logic, line coverage 99.06 % and branch coverage
97.89 %, bench runs 50 s in all. The frozen check counted 452 cells added,
585 removed, 0 resized, 0 moved and 1,588 nets rerouted against release
1.1. The rtl check passed with 909 of 35,460 compare points resting on
20,000 random cycles rather than a proof (accumulator bits of the branch
decimators, which the patches do not touch).

Power by part against release 1.0, from the first run's outputs
(``python3 scripts/power_breakdown.py build/signoff/im2c
build/signoff/im2c_mbist2``, with run 12's output of ``im2c``, whose DEF
equals release 1.0's):

.. list-table:: Power of release 1.2 minus release 1.0, mW
   :header-rows: 1

   * - Part
     - Total
   * - Register block's additions
     - 0.590
   * - ECO clock buffers still running (release 1.1's leaves and taps of
       the register block's flops), gated trees stopped
     - 0.423
   * - Released clock tree, load of the ECO's clock cells
     - 0.175
   * - Rerouted nets, wire capacitance
     - 0.156
   * - Engines' clock gates and their feeds
     - 0.138
   * - Engines' flops (clock stopped)
     - 0.054
   * - Leaves of the port registers
     - 0.028
   * - Repair and hold buffers, BIST pins, other released cells
     - -0.005
   * - Sum
     - 1.560

Against release 1.1 the engines' flops fall by 2.876 mW and the ECO's
clock buffers by 1.847 mW, and the sum is -4.781 mW. The power goal is met
by 1 uW, so any further clock load on the free-running tree would break it
(run 16, attempt 3).

The project's own checks on the same layout (``make eco2-checks``) passed
fanout (21 loads at most), stages (worst spread 0.76 ns), scan (8 chains,
11,414 flops), four-state simulation, utilization and the timing views
(1020 arcs within 2.87 ps). The ECO check (``make check-eco2``) passed
placement, abstract and cells, and missed the gated flops' arrival range
and the port arcs, as run 16 found. Its power and bench items need the
sign-off's report, and passed in the release run (run 18).
