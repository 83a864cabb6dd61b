Run 05: whole sign-off at RTL freeze
====================================

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean checkout of
commit ``94c53b7`` (RTL of ``a4cee6a``, outline fixed). It rebuilt
synthesis, every layout stage, the GDS and the views, ran the project's own
checks on the routed layout, and then the whole sign-off in both modes at
the three corners. It took 65 minutes, 47 of them in DRC with the extra
rules. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 247 s
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  lvs          12 of 12 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 3878 s
   SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   fanout PASS: FANOUT PASS largest fanout 20 loads, 0 of 10788 registers over 24, 810 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (10788 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.90 %, aspect 1.586, die 2259.8 x 1425.1 um

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.541
     - +2.510
     - +2.766
     - +0.237
     - +0.153
     - +0.075
   * - shift
     - +6.008
     - +6.623
     - +6.934
     - +0.237
     - +0.153
     - +0.075

Static IR drop was 0.10 % (1.24 mV) on the worse rail, with feeds every
100 um along the TopMetal1 straps. Power on the workload was 81.1 mW. Clock
skew was 0.274 ns, clock-pin slew 67 ps at the typical corner, and the port
registers lay within 0.140 ns of the mean clock arrival.

The stages' worst spread was 1.09 ns (lane 1, stage 3 against stage 5).
Every register drove 20 loads or fewer. Utilization was 52.9 % at the
floorplan and 56.1 % routed.

.. list-table:: Stage run times (clean build, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and floorplan
     - 14 s
   * - Scan swap, power grid
     - 2 s
   * - Global placement, scan stitch
     - 7 s
   * - Repair and detailed placement
     - 6 s
   * - Clock trees
     - 11 s
   * - Repair after the tree
     - 16 s
   * - Global route
     - 10 s
   * - Detailed route
     - 17 s
   * - ECO and finish
     - 11 s
   * - GDS and views
     - about 40 s
   * - Own checks
     - about 3 minutes
   * - Sign-off command
     - 65 minutes (DRC 47)

What was not checked: the IHP density rules (the sign-off command notes
them as not checked on a block), and the insides of the kit's SRAM macros,
which DRC and LVS take as black boxes.
