Run 09: whole sign-off with the locked outline and the new bench runs
=====================================================================

``make signoff`` ran on commit ``4e56c6c`` in a fresh checkout with an
empty build folder and without ``--record``, so the record check compared
the run's figures with ``runs/signoff.csv``. Since run 07 the locked limits
hold the die to at most 3,220,500 um2, the views are committed and compared
(rebuilt), and the bench has the ``dcshift`` run. The routed DEF is byte for
byte that of run 08.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  slack        36 of 36 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 584 s
           note: survivor 28 (all): rtl/rls_gain.sv:1438: u_rls.u_gain.gain_level[319] inverted ...
           note: survivor 99 (control): rtl/rls_lane.sv:124: u_rls.u_lane1.access_final stuck at 1
   PASS  lvs          12 of 12 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 6397 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults

Every check passed with the item counts below. Frozen is not applicable
because the configuration freezes nothing (this is not an ECO), levels
because no macro is a hardened block of the project, and faults because no
fault is listed.

.. list-table::
   :header-rows: 1

   * - Checks
     - Items passed
   * - lock, rebuilt, design, size, placement, bench
     - 2, 3, 14, 2, 3, 14
   * - grid, structure, antenna, crossings, coverage, macros
     - 7, 6, 1, 5, 3, 15
   * - equiv, parasitics, electrical, slack, corners, mutants
     - 6, 3, 19, 36, 12, 2
   * - gatesim, exceptions, clocks, constrained, sdc, power
     - 20, 3, 16, 19, 21, 4
   * - rtl, ir, routing, lvs, drc, goals, record
     - 7, 2, 6, 12, 3, 6, 24

The goals include the locked outline: ``die_area_um2`` is 3,220,408 um2.
Every figure lay within 2 % of the recorded ones, and none moved, so the
record was not renewed. The slacks are those of run 07 (setup func slow
+1.089 ns, hold fast +0.084 ns). The mutant check caught 29 of 30 over all
modules and 19 of 20 in control logic: ``dcshift`` now catches the DC-shift
copy, and the two survivors are those that the verification page lists.

The own checks passed on the same layout: fanout 21 loads at most, worst
stage spread 0.69 ns, eight chains shifted, no unknown output after reset,
utilization 52.92 %, and the timing views within 2.88 ps of the block.

DRC with the kit's extra rules took 107 minutes, against 63 in run 07,
because the release run (run 10) and other jobs loaded the machine at the
same time. Each stage's time was within 6 s of run 10's. The only
change that the run left in the checkout was the layout commit in the
headers of the two delivered reports, which named an older commit. They
were renewed in commit ``9064902``.

What was not checked: the density rules, the insides of the SRAM macros,
and scan mode in the equivalence checks, as in run 10.
