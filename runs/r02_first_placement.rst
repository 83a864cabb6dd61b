Run 02: first placement at 12 terms
===================================

The flow through detailed placement ran on the RTL of commit ``d9434a8``
(N = 12), with scan flops swapped in after the floorplan and eight chains
stitched by location.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2133.6 x 1334.3 um, 2.847 mm2
   * - Utilization
     - 52.95 % at the floorplan, 54.4 % placed
   * - Setup, slow corner, func, placement parasitics
     - +0.74 ns worst, TNS 0
   * - Hold, no clock tree yet
     - -0.56 ns (not judged before the tree)
   * - Scan
     - 7 chains of 1285 or 1286 flops on clk_dsp, 294 on clk_ring

The placed target of the trial netlist, a worst slack of -0.376 ns or
better, is met. Every stage of the lanes, the reciprocal and the replica
filter lay within 1.5 ns of its pipeline's slowest (lane stages 5.44 to
6.15 ns against a bank read of 5.75 ns). The own fanout check failed: 285
registers drove more than 24 loads, the worst the sequencer's downdate
flag with 622. Cloning in the solver followed (runs 03 and 04).
