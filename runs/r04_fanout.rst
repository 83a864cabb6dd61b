Run 04: register fanout
=======================

The project's fanout check counts, for every register, the cell input pins
reached from its output through buffers and inverters alone. On the first
placement (run 02) 285 of 9,293 registers drove more than 24 loads.

.. code-block:: text

   579  u_rls.u_sequencer.downdate
   317  u_rls.u_gain.u_shift[0]
   197  u_rls.u_gain.alpha_column[0]
   148  u_rls.u_sequencer.px_start
   FANOUT FAIL largest fanout 622 loads, 285 of 9293 registers over 24

Nearly all were in the solver: control strobes and selects that reach a
whole datapath, shift amounts of wide barrel shifters, and operand bits of
the partial-product rows. Three rounds of RTL changes gave each of them
copies, named with the suffix ``_clone<k>``: staged shifters with a copy of
the shift amount for each group of result bits, select and strobe copies
per slice, sign copies for the multipliers' sign rows, and a copy of each
operand byte per half of a partial-product row. The synthesis script keeps
every register as written, so the copies survive.

.. list-table::
   :header-rows: 1

   * - Commit
     - Registers over 24
     - Largest
     - Registers
   * - ``d9434a8``
     - 285
     - 622
     - 9,293
   * - ``f89810e``
     - 14
     - 318
     - 10,104
   * - ``bf8035b``
     - 2
     - 25
     - 10,380
   * - ``a4cee6a``
     - 0 (none over 20)
     - 20
     - 10,788

The second round left two operand bits at 25, and which bits crossed 24
moved from one synthesis run to the next, because synthesis maps a
17-wide row to 24 to 27 loads. The third round therefore aimed at 20 for
every register, so that synthesis noise stays under the limit. The routed
layout of the freeze (run 05) gives the same figure.
