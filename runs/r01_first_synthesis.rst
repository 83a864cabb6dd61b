Run 01: first synthesis and the choice of N
===========================================

The first synthesis of the whole RTL (slow corner, registers kept as
written, the technology LEF for wire estimates) was made at N = 16 and
again at N = 12 with the same script, to choose the number of terms.

.. list-table::
   :header-rows: 1

   * - N
     - Cells counted (buffers, ties, macros aside)
     - Registers
     - Area with macros
     - Worst slack, synthesis estimate
   * - 16
     - 75,622
     - 10,778
     - 1.505 mm2
     - -1.14 ns
   * - 12
     - 68,480
     - 9,292
     - 1.372 mm2
     - -1.09 ns

Both are far above the estimate of 31,000 cells. The multipliers dominate:
each lane's 32x32 product, the gain unit's 32x32 and 32x24 products, the
alpha accumulation and the four 16x24 replica multipliers are built from
partial-product arrays, since the kit has no adder or Booth cell. The
operand copies that hold every register within 24 loads and the scan flops
add to it. N = 12 is the legal size nearest the estimate, so the block is
built with N = 12, and the function is neither padded nor cut to reach the
estimate. The solver was then pipelined deeper and its reciprocal given the
gain unit's multiplier (run 02).

The worst slacks are the synthesis tool's estimate with ideal clocks and
wires by fanout, before any repair. They are not placement results.
