Run 22: the derivative's first full pass and its sign-off
=========================================================

``make signoff-im2c_n16`` on commit ``38e2292``, the RTL freeze: the
derivative's layout from synthesis to GDS and views, the
project's own checks on it, and the whole sign-off run of
``signoff/im2c_n16.toml`` in both modes. Every stage ran on 8 threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Setup, slow
     - Hold, fast
     - Notes
   * - synthesis
     - 40
     - -1.49 (estimate)
     - 
     - 84,206 cells, 12,746 registers
   * - placement (stages 1 to 6)
     - 51
     - +0.72, TNS 0
     - -0.61 (ideal clocks)
     - die 2364.00 x 1489.32 um, 8 chains
   * - clock tree
     - 207
     - +0.53
     - 0.00
     - memory taps at 0.71 to 0.80 ns, no trim cell
   * - timing repair
     - 30
     - +0.672
     - +0.100
     - 94 port buffers, 167 scan-hop delay cells, 84 slew buffers,
       255 hold buffers
   * - global route
     - 13
     - +0.801
     - +0.100
     - overflow 3 tracks on 3 edges at the end, none short
   * - detailed route, ECO, finish
     - 48
     - +0.819 (extracted)
     - +0.081
     - 0 router violations, 0 antenna violations
   * - GDS, views, picture
     - 
     - 
     - 
     - top cell and views named ``im2c_n16``

The slack in the table is the flow's own estimate. The sign-off timing on
the final layout, per mode and corner (``timing/*/*/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - slow
     - +0.724 (replica ``stage1_product_high[0][26]``)
     - 0
     - +0.226
   * - func
     - typical
     - +2.374
     - 0
     - +0.138
   * - func
     - fast
     - +2.702
     - 0
     - +0.074 (``u_rx_window`` ``A_DIN[62]``)
   * - shift
     - slow
     - +5.798
     - 0
     - +0.226
   * - shift
     - typical
     - +6.514
     - 0
     - +0.138
   * - shift
     - fast
     - +6.877
     - 0
     - +0.074

Memory clock
------------

``flow/n16/cts.tcl`` taps each memory from the latest tree net that still
gives the 0.7 ns lead, and trims the tap's branch with delay cells where no
net in reach gives it. Here every memory found a net (bank 0 on
``clknet_2_0__f_clk_dsp``, bank 1 and the window on ``clknet_2_1_0_clk_dsp``,
the history on ``clknet_leaf_0_clk_dsp``) and no trim cell was needed; the earlier trial layout of the flow's
development needed five at bank 0. After routing (``make n16-leads``) the leads are 0.83, 0.77, 0.75 and 0.80 ns at
the slow corner and 0.33, 0.29, 0.29 and 0.32 ns at the fast corner (banks
0 and 1, history, window). Release 1.0 reached the lead only at the history
memory (0.35 to 0.38 ns at the others), because its taps could hang only
from nets in reach that were too early. The window that the memories'
checks allow is derived in the specification (Derivative im2c_n16, Memory
clock).

The hold buffer of release 1.0
------------------------------

Release 1.0's 0.68 ns hold buffer ``hold14325`` sits on the Q net of
``u_front.u_replica.step_d_q[6]``. That net feeds a scan hop, without
logic, into ``u_rls.u_sequencer.square_clone2[3]/SCD``, launched from a
gated leaf (0.583 ns) and captured on an ungated one (0.635 ns), and also
the functional cone into ``u_rls.u_gain.error_q[16]`` and ``[22]``. The hold
repair put the hop's delay on the shared net, so the functional setup path
paid 0.68 ns for the scan hop. In the derivative, the repair stage gives each
scan input that is short of hold and shares its net a delay cell of its own
before the general hold repair (167 here), and moves any scan input off a
functional hold chain (none here). ``scripts/check_scan_hold.py`` lists
hold and delay cells whose net feeds both a scan input and a data input. It
finds ``hold14325`` and five others on release 1.0's routed DEF (``make
test-check-scan-hold``) and none of the 527 on the derivative's.

Own checks
----------

All pass on the final layout (the checks of ``make signoff-im2c_n16``):

.. code-block:: text

   fanout PASS: FANOUT PASS largest fanout 21 loads (u_regs.rst_q2_clone15$_DFF_P_), 0 of 12746 registers over 24, 698 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (12746 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.92 %, aspect 1.587, die 2364.0 x 1489.3 um
   timing_model PASS: TIMING_MODEL PASS 2 corners, 1020 arcs within 1 % or 5 ps, largest difference -2.43 ps (slow early scan_out[0] clk_dsp rise)
   floorplan PASS:
   top-names PASS: TOP_NAMES PASS 10 views name im2c_n16

The floorplan check's verdict line came later (``FLOORPLAN PASS`` on the
same layout, ``make n16-check-floorplan``), as did the scan-hold check
above, which now runs among the derivative's checks. The equivalence of the placed netlist with the derivative's
RTL (``make n16-equivalence``) is EQUIVALENT, register by register, with
``scan_en`` at 0.

Sign-off
--------

``signoff run signoff/im2c_n16.toml``, whole, in both modes, on this
layout (``build/signoff/im2c_n16.log`` of the run)::

    SIGNOFF FAIL im2c_n16 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one failing check was ``record``: ``runs/signoff.csv`` had no row for
``im2c_n16``, since the derivative had never been recorded. Every other
check passed: lvs 12 of 12, drc 3 of 3 with the kit's extra rules (about
two hours), goals 9 of 9, the mutants 29 of 30 over all modules and 18 of
20 in control logic, gatesim 24 of 24 (both netlists), and rtl, which
compared 919 of 39,456 points on random simulation and is no proof. The
run's main figures: power 94.667 mW on the reference workload, setup
+0.7241 ns, hold +0.0741 ns, die 3.5208e6 um2, cell area 1.6085e6 um2, 84,202
cells in synthesis, step 477 cycles, latencies 18 and 2 cycles, memory test
5128 cycles, terms 16. The run peaked at about 26 GB.

The machine that held this run's build folder was replaced before its
static IR figure was copied out, so it is not given here. Run 24 rebuilt
the same layout from the same inputs and recorded the derivative's figures.
