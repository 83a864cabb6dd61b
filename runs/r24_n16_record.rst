Run 24: the derivative rebuilt on a new machine and recorded
============================================================

The machine that held run 22's build folder was replaced. On its successor,
``make signoff-im2c_n16 SIGNOFF_OPTIONS=--record`` ran on commit
``c4b9a66`` (its working tree differed only in the README and the pages
of this folder) from an empty build folder: the derivative's sources,
synthesis, the layout to GDS and views, the project's own checks and the
whole sign-off run of ``signoff/im2c_n16.toml`` in both modes, with
``--record``. Every layout stage ran on 8 threads. The layout's inputs
are those of run 22: no file that the layout reads changed after the RTL
freeze ``38e2292``.

Layout
------

Synthesis 22 s, floorplan to detailed placement 23 s, clock tree 127 s,
timing repair 27 s, global route 13 s, detailed route 30 s, ECO and finish
12 s (``build/signoff/run_times_n16.txt``). The synthesized netlist has md5
``f58dd451c1e74408a7011d3b270fb60d`` and the routed DEF
(``build/n16/flow/12_finish.def``) ``6eb9f24b2f3263f5af41c0c4f5707288``.
Run 22's sums were not kept, so the two layouts are compared only by their
figures below, which are equal to the last digit printed.

Own checks
----------

.. code-block:: text

   fanout PASS: FANOUT PASS largest fanout 21 loads (u_regs.rst_q2_clone15$_DFF_P_), 0 of 12746 registers over 24, 698 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (12746 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.92 %, aspect 1.587, die 2364.0 x 1489.3 um
   timing_model PASS: TIMING_MODEL PASS 2 corners, 1020 arcs within 1 % or 5 ps, largest difference -2.43 ps (slow early scan_out[0] clk_dsp rise)
   floorplan PASS: FLOORPLAN PASS outline, memories, pins, layers and scan chains as the settings ask
   top-names PASS: TOP_NAMES PASS 10 views name im2c_n16
   scan-hold PASS: SCAN_HOLD PASS none of 527 hold or delay cells feeds both a scan input and a data input

The delivered fanout and stage reports in ``reports/im2c_n16/`` were
written again by this run. Their content is run 22's; their stamp now
names ``ab520cb``, the last commit of a file that the derivative's layout
and checks read.

Sign-off
--------

The last line of ``build/signoff/im2c_n16.log``::

    SIGNOFF PASS im2c_n16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 23 main figures into ``runs/signoff.csv`` as
the derivative's first row set and compared nothing, which is what
``--record`` does; later runs compare with them. ``frozen`` and ``levels``
have nothing to judge (no frozen layout, no hardened block), ``faults``
lists no project fault for this level, and ``rebuilt`` has no committed
views of the derivative to compare.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass, 54 s in all (over the 40 s that the command aims at)
   * - coverage
     - lines 99.07 %, branches 98.09 %
   * - mutants
     - 29 of 30 over all modules (one more proved equivalent), 18 of 20
       in control logic; survivors: bank 1's gate enable
       ``bist_start | bist_busy`` stuck at 1, lane 1's ``access_final``
       stuck at 1, the window engine's ``rst_delay2`` inverted
   * - gatesim
     - 24 of 24 (both netlists)
   * - rtl
     - 11,827 of 12,746 register next states proved, 919 of 39,456
       compare points on 64 random runs of 20,000 cycles with no
       difference: not a full proof
   * - lvs
     - 12 of 12, 244,286 instances, 97,561 nets and 132 ports compared
   * - drc
     - 862 rules of the kit's deck with its extra rules, no marker, 6846 s;
       density not checked
   * - ir
     - 0.079 % on VDD (0.94 mV), 0.110 % on VSS (1.32 mV), static, at 465
       feed points on each net
   * - power
     - 94.67 mW on the workload, typical corner (clock 18.76 mW)
   * - goals
     - 9 of 9: terms 16, step 0.745 of its 640-cycle budget, latencies 18
       and 2 cycles with no spread, memory test 5128 cycles

Setup and hold per mode and corner are run 22's to the picosecond:
setup +0.724, +2.374 and +2.702 ns (func, slow, typical, fast) and
+5.798, +6.514 and +6.877 ns (shift), TNS 0; hold +0.226, +0.138 and
+0.074 ns in both modes.

``make n16-leads`` on this layout gives run 22's memory clock leads: 0.829,
0.768, 0.752 and 0.801 ns at the slow corner and 0.334, 0.291, 0.288 and
0.318 ns at the fast corner (banks 0 and 1, history, window).

Placed timing at each corner and mode
-------------------------------------

``make n16-report-placed-corners`` on this run's placed database
(``6_place_detail.odb``), one corner loaded per session, placement
parasitics, ideal clocks, 5 % OCV and the 0.22 ns setup uncertainty, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - slow
     - +0.718
     - 0
     - -0.612
     - -72.53
   * - func
     - typical
     - +2.213
     - 0
     - -0.378
     - -39.27
   * - func
     - fast
     - +2.798
     - 0
     - -0.253
     - -31.46
   * - shift
     - slow
     - +5.681
     - 0
     - -0.612
     - -72.55
   * - shift
     - typical
     - +6.386
     - 0
     - -0.378
     - -39.26
   * - shift
     - fast
     - +6.744
     - 0
     - -0.253
     - -31.45

The worst hold endpoints are the memories' data inputs (``u_rx_window``
``A_DIN[43]``), whose hold time the ideal clock does not offset: the
memory clock lead and the hold repair come after the tree. The
routed figures are those of the sign-off above.

Beside the sign-off run
-----------------------

- CI (``.ci/run``) on a fresh clone of ``c4b9a66`` with an empty home
  folder passed in 15 min 26 s, beside this run's sign-off.
- In that clone, ``make back`` rebuilt release 1.0's layout on this
  machine: synthesized netlist ``3539b783``, routed DEF
  ``53dc7f5384e279559c6609fbf54baa2d``, equal to the released ones, and
  its abstract and slow and fast timing views equal byte for byte to those
  in ``views/``. Releases
  1.1 and 1.2 were not rebuilt on this machine.
