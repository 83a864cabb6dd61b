Run 13: release 1.1
===================

``make release`` ran on commit ``f9764ad`` in a fresh worktree with an
empty build folder. It rebuilt release 1.0's layout from the RTL, the
patched copy, the patched synthesis and the ECO on the released database,
ran the project's own checks on both layouts, and then the sign-off command
with the release bars on ``im2c`` and ``im2c_mbist`` side by side.

.. code-block:: text

   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults

   own checks, im2c: fanout, stages, scan, xcheck, utilization, timing_model PASS
   own checks, im2c_mbist: fanout, stages, scan, xcheck, utilization, timing_model PASS
   eco FAIL: ECO FAIL 1 problems (65 register clock insertions outside the released range)
   make: *** [Makefile:189: release] Error 2

The routed DEFs equal those of run 10 (release 1.0, md5
``53dc7f5384e279559c6609fbf54baa2d``) and run 12 (the ECO, md5
``3de0476868fd7c9ea398192e1d967c9d``), and the checkout stayed clean:
both delivered report folders were renewed unchanged. The GDS of release
1.1 from this run has md5 ``a992bc2dde0b71d2eeba9b1fc738c0b7`` (release
1.0's ``417ad79c7ca653f09fc013cca9995140``). Two rebuilds of the same DEF
give different GDS bytes: the stream writer puts the time of writing into
the creation and modification dates of the library header and of every
structure header. A record-by-record comparison of this run's release 1.0
GDS with that of an earlier rebuild found 11,412,538 records, of which
only the 400 header-date records differ.

Both levels passed every check that applies. In ``im2c_mbist`` the frozen
check found 0 changes of ports, pins, pin order, outline and placement
beyond the 1,226 listed cells (cells added 4,011, removed 1,226, resized 0,
moved 0, nets rerouted 8,424), the equivalence with the released synthesis
carrying the logic change passed 6 of 6, the rtl check passed 7 of 7 with
934 of 35,442 points resting on random runs, gatesim passed all twelve runs
on both netlists from four starts (24 items), the mutants check caught 30 of
30 over all modules and 18 of 20 in control logic (survivors: lane 1's
``access_final`` and the window engine's ``rst_delay2``), the static IR drop
was 0.105 % (1.26 mV) on VDD, power 87.8 mW, and the goals held the test
time at 5128 cycles and the die at 3,220,408 um2. ``im2c`` gave the figures
of run 10 again (setup +1.089 ns, hold +0.084 ns, 81.4 mW). The whole run
took 54 minutes on 15 cores: 18 minutes to build both layouts and run the
own checks, then 36 minutes for the two sign-off runs side by side.

Stage times of this run, in seconds at 8 threads (``build/signoff/run_times.txt``
and ``run_times_mbist.txt``):

.. list-table::
   :header-rows: 1

   * - Release 1.0 stages
     - Seconds
     - ECO stages
     - Seconds
   * - synthesis
     - 25
     - patched synthesis, netlist difference
     - 18, 40
   * - floorplan, scan swap, power grid
     - 1, 0, 1
     - logic change, placement
     - 2, 6
   * - global placement, scan stitch, detailed placement
     - 9, 2, 7
     - clock, scan
     - 146, 6
   * - clock trees, repair
     - 28, 16
     - repair with routing, routed checks
     - 76, 20
   * - global and detailed routing
     - 9, 24
     - clock trim
     - 84
   * - routed ECO, finish
     - 6, 5
     - finish
     - 15
   * - sign-off command, im2c
     - about 2,200 s wall, DRC 2,175 s and LVS 1,934 s of it
     - sign-off command, im2c_mbist
     - about 2,200 s wall, DRC 2,378 s and LVS 2,168 s of it

Not checked in this run: the DRC's extra rules, which the command leaves
out of a release of over 10,000 cells (a run with them on run 11's ECO layout passed 862 rules in 6,398 s; they
were not run on the final layout after the clock trim), the IHP density rules
and fill, which are the chip's, and the ECO's clock insertion target,
which the ECO check failed on (65 register clock pins outside the released
range, run 12), and which stands in ``signoff/pending``.
