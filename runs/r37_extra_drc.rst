Run 37: the kit's extra DRC rules on releases 1.3 and 2.4
==========================================================

The release bars leave the kit's extra DRC rules out above 10,000 cells,
so the sign-off's DRC ran apart on each release's GDS, with its own output
folder (``signoff run signoff/LEVEL.toml --only drc -j 3``), on the
layouts of run 35, whose DEFs the release run (run 36) rebuilt unchanged:

.. list-table::
   :header-rows: 1

   * - Release
     - Result
     - Time
   * - 1.3 (``im2c_mbist2``)
     - ``PASS drc 3 of 3``, 862 KLayout rules, no marker
     - 2566 s
   * - 2.4 (``im2c_n16_eco``)
     - ``PASS drc 3 of 3``, 862 KLayout rules, no marker
     - 2993 s

Each also found every shape of the database in the GDS and no cell that
differs. The memories stay black boxes, and density is not checked.

The first run on release 2.4 ran beside the first release run and a CI run
and was stopped when the machine ran out of memory (run 36). The run above
ran beside CI alone.
