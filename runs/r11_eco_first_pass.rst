Run 11: first passes of the memory test ECO and their sign-off
===============================================================

The memory test of release 1.1 was put into the finished layout of release
1.0 by the ECO stages of commit ``169667d`` (``make eco-back``), and the
sign-off command ran on the result with ``signoff/im2c_mbist.toml``, all
checks but DRC in one run and DRC in another
(``build/signoff/mbist_try2`` and ``mbist_try2_drc``).

A first attempt at that run was stopped and thrown away. The project's
checks on the ECO's layout were started beside it with ``RTL_FILES`` set to
the patched RTL on make's command line, so make took the release's
synthesis as out of date, synthesized the patched RTL and rebuilt the whole
release layout and the ECO on it while the sign-off command was reading
them. ``make back`` restored the release (routed DEF md5
``53dc7f5384e279559c6609fbf54baa2d``, as in run 10), and the checks now
take the design under check from their own variables (commit
``39f83c4``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 904 s
           note: placement: frozen.except allows 1226 changes
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  lvs          12 of 12 items passed, 1677 s
   ERROR equiv        5 of 6 items passed, 1010 s
           error registers: 108 of 11408 registers' next states are undecided:
           u_front.u_replica.stage1_product_high[0][10], ... and 103 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for im2c_mbist
   SIGNOFF FAIL im2c_mbist (not signed off): 29 passed; failed: equiv, record;
   not applicable: levels, faults; not run: drc

Every other check passed. The undecided registers are all outputs of the
replica filter's partial-product multipliers (``stage1_product_low`` and
``stage1_product_high`` of lanes 0 to 2), whose RTL the patch leaves alone.
The patched synthesis built them differently from the released one, and
the command's equivalence (``&fraig`` and ``&sat`` with a conflict limit of
50,000) cannot match two different multiplier structures. A run with
``patience = 8`` started the same solver with the same limit and was
stopped. The fix was to compare the layout with the released synthesized
netlist carrying the same logic change (``make eco-netlist``, commit
``f876ce1``). On the final layout of run 12 the equivalence then passed 6
of 6 in 59 s. The record check needs one run with ``--record``.

The ECO's own check failed on the clock insertion of this layout: 278
register clock pins lay outside the released range, new registers up to
1.604 ns at the slow corner against 1.540. The stage scripts of commit
``39f83c4`` hang new leaves on tap buffers beside the drivers of tree nets
with room rather than on those nets directly, which brought setup from
+0.129 to +0.551 ns in the flow's own timing and the readings outside the
range from 278 to 85 (run 12).

.. list-table:: Release 1.0 against this pass of the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - ECO, run 11
   * - Setup, func slow (ns)
     - +1.089
     - +0.235
   * - Hold, func fast (ns)
     - +0.084
     - +0.089
   * - Logic cells of the synthesis, registers
     - 77,053, 10,788
     - 79,471, 11,408
   * - Cells added, removed, moved, resized by the ECO
     - 
     - 3,958, 1,226, 0, 0
   * - Power, reference workload (mW)
     - 81.4
     - 87.6
   * - Static IR drop, VDD
     - 0.10 % (1.23 mV)
     - 0.10 % (1.23 mV)
   * - Largest register fanout (loads)
     - 21
     - 21
   * - Worst stage spread (ns)
     - 0.69
     - within 1.5 (check passed)
   * - Nets rerouted (frozen check's count)
     - 
     - 8,340

The worst setup path of this pass is new: from the history engine's
address to its read enable (``u_history.u_bist.position[1]`` to
``read_access``). Not checked in this run: DRC finished outside it (its run
is reported in run 12), and the clock insertion target failed as above.
