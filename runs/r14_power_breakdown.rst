Run 14: power of release 1.1 against release 1.0, by part
=========================================================

Release 1.1 draws 87.780 mW on the reference workload with the test idle,
against release 1.0's 81.439 mW (sign-off power check, typical corner,
``func`` mode, activity of the workload run on each final netlist). The
difference of 6.341 mW was broken down by part before any change for
release 1.2.

Inputs are the sign-off command's own outputs of run 12 (``make signoff`` on
commit ``636b336``), whose routed DEFs are byte for byte those of the
release 1.1 run (run 13): for each level ``power/instances.tsv`` (each
instance's internal, switching and leakage power),
``parasitics/typ_1p20V_25C.spef`` and ``activity/activity.tcl``. The command
that made the table:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/im2c build/signoff/im2c_mbist

Instances are matched by name. A new instance counts with its whole power,
a removed one with its whole power taken off, and a matched one with its
change. The wire share of the released data nets is the change of each
net's extracted wire capacitance times its driver's toggle rate in the
release 1.1 workload, at 1.2 V. The parts add up to the difference.

.. list-table:: Power of release 1.1 minus release 1.0, mW
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Engines' flops
     - +518
     - 2.907
     - 0.023
     - 2.930
   * - Clock tree below the engines (ECO leaves and taps)
     - +261
     - 1.035
     - 1.256
     - 2.291
   * - Released clock tree, load of the ECO's leaves and taps
     - 0
     - 0.006
     - 0.364
     - 0.370
   * - Register block's additions (102 flops and their logic)
     - +1,101
     - 0.585
     - 0.005
     - 0.590
   * - Rerouted nets, wire capacitance of released data nets
     - 0
     - 0
     - 0.150
     - 0.150
   * - Released cells, other changes (slews, pin loads)
     - 0
     - -0.015
     - -0.010
     - -0.026
   * - Engines' logic
     - +1,478
     - 0.008
     - 0.008
     - 0.016
   * - Repair and hold buffers
     - +533
     - 0.003
     - 0.007
     - 0.010
   * - Macros' BIST pins
     - 0
     - 0
     - 0.009
     - 0.009
   * - Scan enable buffers, removed tie cells and replaced cones
     - -1,106
     - 0
     - 0
     - 0.000
   * - Sum
     -
     -
     -
     - 6.341

Leakage changed by under 1 uW in every part. The clock share of the
rerouted wires (0.174 mW) is inside the released clock tree's row, whose
rest is the input load of the ECO's 261 clock buffers on the released tree.

The engines' flops and the clock tree that feeds them (rows 1 to 3) draw
5.59 mW of the 6.34 mW, 88 %. Almost all of it is internal power of the
flops' clock pins and switching power of the tree's wires, paid in every
cycle while the engines are idle. One clock gate per engine stops the
flops and the leaves under it, and release 1.2 gates them (specification,
Memory test). The gates themselves and the tree net that feeds them keep
switching.

What no engine gate can stop:

- the register block's additions, 0.590 mW, of which the flops' clock pins
  are 0.583 mW. About 70 of the 102 flops (the synchronizing copies of the
  engines' results and the cycle counter) change only while a test runs
  and could sit behind a gate of their own. The rest are the access decode
  and reset copies that every ring access uses,
- the rerouted nets' wire capacitance, 0.150 mW, and the other changes of
  released cells, -0.026 mW,
- the repair and hold buffers, 0.010 mW, and the macros' BIST pins, 0.009 mW
  (the memories' Liberty gives the BIST clock pins no internal power while
  their enables are low).

With the engines gated, the estimate for release 1.2 is release 1.0's
81.44 mW plus about 0.75 mW of these parts and the gates' own clock power,
under the 83.0 mW target. The estimate is not a measurement: release 1.2's
sign-off power check gives the figure.
