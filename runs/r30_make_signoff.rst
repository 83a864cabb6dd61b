Run 30: make signoff over the five levels
=========================================

``make signoff`` ran from a fresh clone with an empty build folder, first
on commit ``a02f3f7`` and then on commit ``ae87161``, to measure its time
over the five levels. Both commits hold release 2.1's layout under the new
limits of level ``im2c_n16_lp``, before release 2.2's patches, so that
level was expected to fail its power goal over the full-window steps.

The first attempt ran the two derivatives side by side, as the lanes were
then arranged (``im2c_n16_lp``, ``im2c``, ``im2c_mbist2`` in one lane and
``im2c_n16``, ``im2c_mbist`` in the other), each sign-off on all cores.
With the kit's extra DRC rules, which a run without the release bars
includes, the two derivatives filled the 47 GB machine, and the kernel
killed both sign-off processes and one DRC deck. The five layouts had been
built by then, to the released routed DEFs:

.. list-table:: Routed DEFs built from the fresh clone
   :header-rows: 1

   * - Level
     - Release
     - md5
   * - ``im2c``
     - 1.0
     - ``53dc7f5384e279559c6609fbf54baa2d``
   * - ``im2c_mbist``
     - 1.1
     - ``3de0476868fd7c9ea398192e1d967c9d``
   * - ``im2c_mbist2``
     - 1.2
     - ``1b1c32496b4b5c44a3e87b7ba9974325``
   * - ``im2c_n16``
     - 2.0
     - ``6eb9f24b2f3263f5af41c0c4f5707288``
   * - ``im2c_n16_lp``
     - 2.1 (``d724d3f``)
     - ``174cb55f0c4ebd0047110b74c742875e``

Commit ``ae87161`` then put the derivatives into one lane
(``im2c_n16_lp``, then ``im2c_n16``) and the three ``im2c`` levels into the
other, each sign-off at 7 cores, and builds and checks the level under
change first. The second attempt ran to its end in 171 minutes (01:51 to
04:42), with other work of this session on the machine beside it, so the
figure is an upper bound. The layouts, placed checks and own checks took
about 24 minutes. Lane one took 52 minutes for ``im2c_n16_lp`` and 57 for
``im2c_n16``, and lane two 44, 47 and 55 minutes for ``im2c``,
``im2c_mbist`` and ``im2c_mbist2``. The DRC with the kit's extra rules is
most of each level's time (57 minutes of ``im2c_n16``'s, on 7 cores).

.. code-block:: text

   SIGNOFF FAIL im2c_n16_lp (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults
   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

``im2c_n16_lp`` failed as expected: release 2.1 draws 87.5 mW over the
full-window steps against the goal of 83.0 mW, and its recorded power was
the whole run's 76.5 mW. Every own check of the five levels passed but the
ECO checks of releases 1.1 and 1.2, whose misses stand in
``signoff/pending``, so the target ended with an error (exit 2).
