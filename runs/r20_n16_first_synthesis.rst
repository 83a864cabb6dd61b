Run 20: the derivative's first synthesis
========================================

The derivative ``im2c_n16`` is release 1.2's RTL at ``NUM_TERMS`` = 16
(``make n16-source``, then ``make n16-synth``), synthesized with release
1.0's script and settings.

First try, and the defect it showed
-----------------------------------

The first synthesis, on the RTL as release 1.2 left it (commit ``dd641c8``),
gave 81,820 cells and 12,224 registers, only 563 cells more than release 1.2
at 12 terms, and 2,194 registers in the gain unit against 2,586 at 12 terms.
The gain unit's ``vector`` registers were gone. Its three reads of the
vector compare the index with ``4'(NUM_TERMS)``, which is 0 at 16 terms, so
every read gave zero, synthesis removed the vector, and the kernel never
adapted. The same defect made the workload run fail from sample 84 on, the
first sample that takes a computed kernel. The compares now use five bits
(``7fb6744``). The product former's lag-3 reset copies drove 24 loads each at
16 terms, so lag 3 now gets copies of its own above 12 terms (``1a1457f``).
Releases 1.0, 1.1 and 1.2 still synthesize to the same netlists byte for
byte after both changes (``make synth``, ``make eco-synth``, ``make
eco2-synth``: md5 ``3539b783``, ``685701b5`` and ``05172a95``).

Synthesis at the RTL freeze
---------------------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2, N = 12
     - Derivative, N = 16
   * - Cells, all
     - 81,257
     - 84,206
   * - Cells counted (buffers, ties, macros aside)
     - 79,487
     - 82,322
   * - Registers
     - 11,414
     - 12,746
   * - Area with macros
     - 1.552 mm2
     - 1.634 mm2
   * - Worst slack, synthesis estimate
     - -1.56 ns
     - -1.49 ns

The plan estimated about 90,000 cells with the memory test. The derivative
counts 82,322, 8 % below that and 4 % above release 1.2. The extra terms add per-term state, while the
lanes, the gain unit and the reciprocal work on operands of fixed width and
the replica filter runs its eight MAC phases at every N.

By unit
-------

A second synthesis keeps each unit as a module of its own, for counting
alone (``make count-units``, ``tools/synth_units.tcl``,
``scripts/count_units.py``). Its totals are within 0.2 % of the flat
synthesis above. Cells are counted as logic, registers and clock gates.

.. code-block:: text

   unit                   cells before    after  change   registers before   after  change
   product former                 3554     3647    +3 %                383     417    +9 %
   decimators                     7016     7518    +7 %               1317    1617   +23 %
   replica filter                12988    14078    +8 %               2515    3115   +24 %
   RLS lanes                     21053    21405    +2 %               2514    2710    +8 %
   reciprocal                     1609     1587    -1 %                135     135    +0 %
   gain and weights              24685    25233    +2 %               2586    2714    +5 %
   sequencer                      4075     4341    +7 %                673     745   +11 %
   register block                 1717     1725    +0 %                416     416    +0 %
   ring node                       876      875    -0 %                292     292    +0 %
   memory test engines            1629     1621    -0 %                524     524    +0 %
   memory wrappers                  18       22   +22 %                  0       0       -
   glue                             86       87    +1 %                 59      61    +3 %
   all                           79306    82139     +4 %              11414   12746    +12 %

"Before" is release 1.2 at 12 terms, "after" the derivative at 16. The
registers grow most in the decimators (+300) and the replica filter (+600),
which hold state and weights for each term.

The synthesis estimate of the worst slack uses ideal clocks and wires by
fanout. Its worst paths (replica ``since_rx`` to ``in_window``, lane 1's
normalize to ``stage2_a_high``, the product former's multiply) are those of
release 1.2 within 0.4 ns and met after placement (run 21).
