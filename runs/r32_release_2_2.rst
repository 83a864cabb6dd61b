Run 32: release 2.2, make release over the five levels
======================================================

``make release`` ran on commit ``0df104b`` in a fresh clone with an empty
build folder, on 15 cores and 47 GB, the sign-off command in two lanes of
7 cores (``im2c_n16_lp`` then ``im2c_n16``; ``im2c``, ``im2c_mbist`` and
``im2c_mbist2``). It took 91 minutes from 05:16 to 06:47, with no level
stopped for memory. A first attempt on commit ``8cb6ac2`` stopped after 20
minutes, when the session's scratch builds had filled the disk, and was
started again from an empty folder.

.. code-block:: text

   SIGNOFF PASS im2c_n16_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

Release 2.2's sign-off took 21 minutes: frozen 4 of 4 items with no
change in ports, pins, pin order and outline against release 2.0's routed
DEF, rebuilt 5 of 5 views equal, record 25 of 25 figures within 2 % of run
31's, goals 11 of 11 (power 71.14 mW over the full-window steps), IR drop
0.081 % and 0.076 %, DRC 590 rules with no marker (the kit's extra rules
left out above 10,000 cells), LVS 12 of 12, coverage 99.00 % of lines and
97.9 % of branches, mutants 29 of 30 and 18 of 20.

.. list-table:: Routed DEFs of the run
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
     - 2.2
     - ``84681d9777bc69ae5049c1ec9d3c333f``

Releases 1.0 to 2.0 rebuilt to their released DEFs, and release 2.2 to
the DEF of run 31. Release 2.2's GDS of this run has md5
``a613f2309bcfb11e01cd5e8b7f55c230``; the GDS carries its date, so its sum
differs from run to run while the DEF stays.

The own checks of release 2.2 passed but fanout (27 loads at the lanes'
reset copies, in ``signoff/pending``), and those of the other levels as in
run 30, the ECO checks of releases 1.1 and 1.2 missing the targets listed
in ``signoff/pending``, so the target ends with an error.
