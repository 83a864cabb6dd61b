Run 26: release 2.0
===================

``make release`` ran on commit ``a659817`` in a fresh checkout with an
empty build folder, on 15 cores and 47 GB. It rebuilt release 1.0's
layout, the ECOs of releases 1.1 and 1.2 on it and the derivative
``im2c_n16``, ran release 1.0's placed checks and the project's own checks
on every layout, and ran the sign-off command on the four levels with the
release bars: ``im2c_n16`` beside ``im2c``, ``im2c_mbist2`` and
``im2c_mbist`` one after the other (commit ``d4d4272``). It took 67 minutes
from start to end, with no level stopped for memory.

.. code-block:: text

   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

``make release`` then ended with an error, as for releases 1.1 and 1.2,
because the ECO checks of those releases still miss the targets listed in
``signoff/pending``. The figures of the misses are those of runs 13 and 18:
release 1.1's ``make check-eco`` finds 65 register clock insertions
outside release 1.0's range, and release 1.2's ``make check-eco2`` finds 16
of 524 gated engine flops outside release 1.1's range at the slow corner
and 50 at the fast corner, and 129 (slow) and 15 (fast) of 710 port arc
tables over 10 ps (worst -32.5 ps, ``rx_i[14]`` hold). Every other item of
both ECO checks passed. Each level's own log under ``build/signoff/`` is
readable alone, and ``make release-im2c_n16`` (commit ``b09fe92``) runs the
derivative's release on its own.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF, md5
     - GDS of this run, md5
   * - ``im2c`` (release 1.0)
     - ``53dc7f5384e279559c6609fbf54baa2d``
     - ``0afde0fbb3aa9a6cc16775bb874a35fe``
   * - ``im2c_mbist`` (release 1.1)
     - ``3de0476868fd7c9ea398192e1d967c9d``
     - ``7c0f3e4ea9b6f81ad7622aaf0a1a69da``
   * - ``im2c_mbist2`` (release 1.2)
     - ``1b1c32496b4b5c44a3e87b7ba9974325``
     - ``4b3bd0a01f110077ba0773ee311cafeb``
   * - ``im2c_n16`` (release 2.0)
     - ``6eb9f24b2f3263f5af41c0c4f5707288``
     - ``63a264d2e6fac41fac6f777eace0d938``

The three DEFs of releases 1.x equal the released ones, and the
derivative's equals run 24's. GDS files differ between rebuilds only in
their header dates, so the DEF is the layout's identity, and the GDS above
is release 2.0's. The derivative's synthesized netlist has md5
``f58dd451c1e74408a7011d3b270fb60d``, as in run 24.

Release 2.0
-----------

Every check of ``signoff/im2c_n16.toml`` passed with the release bars. The
record check compared the run's 25 main figures with ``runs/signoff.csv``
(run 24's row set) and found all within 2 %. The goals check holds the die
area, 3,520,752 um2, to the locked 3,520,800 um2. The committed abstract and
the four timing views equal the ones just built (``rebuilt``, 5 of 5).

.. list-table:: Routed timing of im2c_n16, WNS in ns (TNS is 0 everywhere)
   :header-rows: 1

   * - Mode
     - Check
     - Slow
     - Typical
     - Fast
   * - func
     - setup
     - +0.724
     - +2.374
     - +2.702
   * - func
     - hold
     - +0.226
     - +0.138
     - +0.074
   * - shift
     - setup
     - +5.798
     - +6.514
     - +6.877
   * - shift
     - hold
     - +0.226
     - +0.138
     - +0.074

No endpoint has a negative slack in any mode or corner, so every TNS is
zero. The limiting setup path at the slow corner is, in func mode, the
replica filter's multiply stage (``u_front.u_replica.mac_kernel_clone[11]``
to ``u_front.u_replica.stage1_product_high[0][26]``) and, in shift mode,
the ring handshake crossing ``u_ring.req_addr[3]`` to
``u_regs.kern_addr[3]``, which keeps its 7.5 ns bound. Hold binds at the
fast corner in both modes at ``u_rx_window.u_mem`` ``A_DIN[62]`` (run 25).

Other figures: IR drop 0.110 % (VSS, 1.32 mV) and 0.079 % (VDD) at 465
feeds a net; power 94.67 mW on the reference workload; clock skew 0.268 ns
and latency 1.723 ns (slow); 82,322 logic cells and 12,746 registers;
coverage 99.07 % of lines and 98.09 % of branches; mutants 29 of 30 and 18
of 20 in control logic, with the three survivors of run 24; gatesim 24 of
24; LVS 12 of 12 items, 244,286 instances; routing and DRC without a
violation. The rtl check again rests 919 of 39,456 compare points on
random simulation. The release run's DRC leaves out the kit's extra rules,
as it does above 10,000 cells. They ran on run 24's layout, whose DEF this
run reproduced, with 862 rules and no marker.

Own checks
----------

All own checks of the derivative passed on the release layout:

.. code-block:: text

   fanout PASS: FANOUT PASS largest fanout 21 loads (u_regs.rst_q2_clone15$_DFF_P_), 0 of 12746 registers over 24, 698 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (12746 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.92 %, aspect 1.587, die 2364.0 x 1489.3 um
   timing_model PASS: TIMING_MODEL PASS 4 corners, 2040 arcs within 1 % or 5 ps, largest difference -2.43 ps (slow early scan_out[0] clk_dsp rise)
   floorplan PASS: FLOORPLAN PASS outline, memories, pins, layers and scan chains as the settings ask
   top-names PASS: TOP_NAMES PASS 13 views name im2c_n16
   scan-hold PASS: SCAN_HOLD PASS none of 527 hold or delay cells feeds both a scan input and a data input

The timing-view check compared 510 arcs in each of four sessions, the
functional and the scan shift views at the slow and fast corners. The
largest difference in shift mode was -2.43 ps at the slow corner and
+1.37 ps at the fast corner (``out_q[13]`` clock-to-output). The six own
checks of releases 1.0 to 1.2 and release 1.0's placed checks also passed.
Only the two ECO checks failed, as above.

The summary of the checks printed ``eco2 FAIL:`` with no text after it,
because its verdict line begins with ``ECO2``, which the summary's pattern
did not match. The pattern now takes digits (``1639d62``).

What changed in the checkout
----------------------------

The run rewrote the fanout and stage reports of releases 1.0 to 1.2 with a
new stamp. Their content is unchanged. The stamp names the last commit of a
file that the layout reads, which is now ``1a1457f`` (a released RTL file
that the derivative needed, with the netlists left equal, run 23). The
re-stamped reports were committed (``5a15826``). The derivative's reports
came out equal to the committed ones.

On ``a659817`` a plain ``make`` makes only the checks folder: a rule in an
included file comes before ``all`` and so is the default goal, as
``make -p`` showed on ``2b711fa``, whose Makefile begins the same way.
``make handoff`` built the hand-off set there as it should. The default
goal is now ``all``, which is ``make handoff`` (``bf80719``).
