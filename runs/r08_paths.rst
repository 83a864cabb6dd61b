Run 08: limiting paths and clock trees of the final layout
==========================================================

This run reads the finished layout (``build/flow/12_finish.odb``) and
reports the worst path of each path group, the clock trees and the memory
clock lead. The layout was rebuilt from the sources of commit ``6878f74``,
which for the RTL, constraints, flow and tool settings are those of run 07
(``252622c``). The figures were taken at commit ``42ade48``, which changes
no layout input. Whether the database is identical to the one that run 07
signed off was not checked.

You repeat it with ``make paths`` (about 35 s). It times each mode and
corner in a session of its own, on parasitics extracted there with the
kit's rules and capacitance scaled by 1.12 (slow) or 0.88 (fast), as the
hand-off views do, with the 5 % derates and propagated clocks of the
constraints. Setup is taken at the slow corner and hold at the fast one.
The tables, one per session, and a full listing of every path are in
``build/paths/``. ``make test-paths`` shows that the script fails when a
group loses its path (constraints without the tx input delays).

Limiting paths
--------------

Depth is the number of cells on the data path between the start and end
points. The largest part is the biggest of the cell delays, the wire
delays, the clock (launch latency less capture latency less reconvergence
credit, reversed for hold) and, on port paths, the outside budget, which
is the port's external delay.

.. list-table:: Worst setup path of each group, func mode, slow corner (ns)
   :header-rows: 1

   * - Group
     - Slack
     - Depth
     - Largest part
     - Startpoint
     - Endpoint
   * - clk_dsp register to register
     - +1.033
     - 34
     - cells 5.91
     - ``u_front.u_replica.mac_group_clone[25]$_DFF_P_``
     - ``u_front.u_replica.stage1_product_low[3][27]$_DFF_P_``
   * - Memory read
     - +1.286
     - 1
     - cells 5.90, of them the memory's 5.56
     - ``u_bank0.u_mem``
     - ``u_rls.u_lane0.stage1_read[0]$_DFF_P_``
   * - Memory write
     - +2.487
     - 7
     - cells 4.70
     - ``u_rls.u_sequencer.hist_addr[1]$_DFF_P_``
     - ``u_history.u_mem``
   * - Clock gate enables
     - +2.001
     - 11
     - cells 4.21
     - ``u_rls.u_lane1.stage5_write$_DFF_P_``
     - ``u_rls.u_lane1.u_vector_gate.u_cell``
   * - rx inputs
     - +1.944
     - 11
     - outside 3.02, then cells 1.77
     - ``rx_valid``
     - ``u_front.u_replica.read_pointer_clone[0]$_DFFE_PP_``
   * - tx inputs
     - +1.638
     - 2
     - outside 4.11, then cells 0.88
     - ``tx_valid``
     - ``u_front.u_products.capture_valid$_DFF_P_``
   * - out outputs
     - +2.569
     - 2
     - outside 3.00, then cells 1.59
     - ``u_front.u_replica.stage1_out_q[3]$_DFF_P_``
     - ``out_q[3]``
   * - ring inputs
     - +8.560
     - 12
     - outside 12.51, then cells 3.27
     - ``ring_in_frame``
     - ``u_ring.queued_seq$_DFFE_PP_``
   * - ring outputs
     - +11.043
     - 1
     - outside 12.50, then cells 1.19
     - ``u_ring.line_byte[13][5]$_DFF_P_``
     - ``ring_out[5]``
   * - scan inputs, func
     - +3.035
     - 1
     - outside 3.01, then cells 0.66
     - ``scan_in[2]``
     - ``u_rls.u_lane0.stage2_b0_clone1[6]$_DFF_P_``
   * - scan outputs, func
     - +2.315
     - 3
     - outside 3.00, then cells 1.79
     - ``u_front.u_products.lag_q[31]$_DFF_P_``
     - ``scan_out[0]``
   * - scan inputs, shift
     - +22.517
     - 1
     - outside 16.01, then cells 0.66
     - ``scan_in[2]``
     - ``u_rls.u_lane0.stage2_b0_clone1[6]$_DFF_P_``
   * - scan outputs, shift
     - +21.797
     - 3
     - outside 16.00, then cells 1.79
     - ``u_front.u_products.lag_q[31]$_DFF_P_``
     - ``scan_out[0]``
   * - clk_ring register to register
     - +18.551
     - 21
     - cells 5.86
     - ``u_ring.fill[1]$_DFFE_PP_``
     - ``u_ring.queued_seq$_DFFE_PP_``
   * - Crossing clk_ring to clk_dsp, 7.5 ns bound
     - +5.927
     - 2
     - cells 1.22
     - ``u_ring.req_addr[5]$_DFFE_PP_``
     - ``u_regs.acc_addr[5]$_DFFE_PP_``
   * - Crossing clk_dsp to clk_ring, 7.5 ns bound
     - +6.447
     - 4
     - cells 0.71
     - ``u_regs.ack_rdata[28]$_DFFE_PP_``
     - ``u_ring.read_data[28]$_DFFE_PP_``
   * - Reset inputs, 7.5 ns bound
     - +6.510
     - 5
     - cells 0.76
     - ``rst_dsp_n``
     - ``u_rst_dsp_sync.meta$_DFF_PN0_``

.. list-table:: Worst hold path of each group, func mode, fast corner (ns)
   :header-rows: 1

   * - Group
     - Slack
     - Depth
     - Largest part
     - Startpoint
     - Endpoint
   * - clk_dsp register to register
     - +0.077
     - 0
     - cells 0.14, clock 0.11
     - ``u_front.gen_lane[1].u_decimator.update_select_clone[0]$_DFF_P_``
     - ``u_front.gen_lane[1].u_decimator.gen_term[0].gen_state.accumulator_value[6]$_DFF_P_``
       (scan input)
   * - Memory read
     - +1.560
     - 1
     - cells 1.86
     - ``u_history.u_mem``
     - ``u_rls.u_sequencer.g_leaving[0].word[49]$_DFF_P_``
   * - Memory write
     - +0.082
     - 2
     - cells 0.31 against the memory's hold time of 0.31
     - ``u_rls.u_lane1.issue_column[1]$_DFFE_PP_``
     - ``u_bank1.u_mem``
   * - Clock gate enables
     - +0.313
     - 2
     - cells 0.20
     - ``u_front.gen_lane[1].u_decimator.update_select_clone[1]$_DFF_P_``
     - ``u_front.u_replica.gen_term_file[5].u_term_gate.u_cell``
   * - rx inputs
     - +0.144
     - 3
     - cells 0.11
     - ``rx_valid``
     - ``u_front.u_replica.stage0_rx_valid$_SDFF_PP0_``
   * - tx inputs
     - +0.095
     - 2
     - cells 0.11
     - ``tx_q[5]``
     - ``u_front.u_products.capture_q[5]$_DFF_P_``
   * - out outputs
     - +0.232
     - 1
     - cells 0.31
     - ``u_front.u_replica.stage1_out_i[8]$_DFF_P_``
     - ``out_i[8]``
   * - ring inputs
     - +0.221
     - 1
     - cells 0.16
     - ``ring_in_frame``
     - ``u_ring.line_frame[0]$_DFF_P_``
   * - ring outputs
     - +0.256
     - 1
     - cells 0.31
     - ``u_ring.line_byte[13][1]$_DFF_P_``
     - ``ring_out[1]``
   * - scan inputs, func and shift
     - +0.089
     - 1
     - cells 0.08
     - ``scan_in[3]``
     - ``u_rls.u_lane0.stage2_a_high_clone0[16]$_DFF_P_``
   * - scan outputs, func and shift
     - +0.275
     - 1
     - cells 0.32
     - ``u_ring.read_data[10]$_DFFE_PP_``
     - ``scan_out[7]``
   * - clk_ring register to register
     - +0.161
     - 0
     - cells 0.13
     - ``u_ring.line_byte[5][4]$_DFF_P_``
     - ``u_ring.line_byte[5][3]$_DFF_P_``
   * - Crossings, both ways
     - no hold check
     -
     -
     - ``set_false_path -hold`` between the clocks
     -
   * - Reset inputs
     - no hold check
     -
     -
     - ``set_false_path -hold`` from the resets
     -

Clock trees
-----------

Insertion delay is the clock arrival at the register clock pins, midway
between early and late. Skew is the most less the least over the
registers. Of the 10,494 ``clk_dsp`` registers, 3,930 (37.4 %) are
clocked through one of the 95 clock gates. No ``clk_ring`` register is
gated.

.. list-table:: Register sinks and insertion delay, func mode (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Least
     - Mean
     - Most
     - Skew
   * - ``clk_dsp``
     - slow
     - 10,494
     - 1.327
     - 1.428
     - 1.540
     - 0.213
   * - ``clk_dsp``
     - fast
     - 10,494
     - 0.551
     - 0.594
     - 0.640
     - 0.089
   * - ``clk_ring``
     - slow
     - 294
     - 0.742
     - 0.750
     - 0.755
     - 0.013
   * - ``clk_ring``
     - fast
     - 294
     - 0.308
     - 0.312
     - 0.314
     - 0.007

The timer's own path skew (``report_clock_skew``, uncertainty left out) is
larger for ``clk_dsp``, 0.980 ns for setup and -0.897 ns for hold at the
slow corner, because it also counts the memory clock pins and the clock
gates, which the tree clocks early on purpose.

The memories' clock lead is the register mean less the arrival at the
memory's clock pin. The flow aims at 0.7 ns (``MACRO_CLOCK_LEAD``), but
only the history memory reaches it. The clock tree step's own log gives
the same picture on estimated wires (0.35, 0.33, 0.79 and 0.33 ns).

.. list-table:: Memory clock lead (ns)
   :header-rows: 1

   * - Memory
     - Slow
     - Fast
   * - ``u_bank0.u_mem`` (A and B)
     - 0.384 and 0.383
     - 0.154
   * - ``u_bank1.u_mem`` (A and B)
     - 0.349
     - 0.147
   * - ``u_history.u_mem``
     - 0.773
     - 0.312
   * - ``u_rx_window.u_mem``
     - 0.356
     - 0.143

Path excerpts
-------------

The worst setup path is the replica filter's multiply stage. The operand
select and its fan-out to the partial products take about 1.5 ns, and the
16 x 13 multiply with its carry chain the remaining 4.1 ns. Lines of the
clock tree and of the carry chain are left out.

.. code-block:: text

   Startpoint: u_front.u_replica.mac_group_clone[25]$_DFF_P_
   Endpoint: u_front.u_replica.stage1_product_low[3][27]$_DFF_P_
      0.000    1.461 ^ u_front.u_replica.mac_group_clone[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.362    1.824 v u_front.u_replica.mac_group_clone[25]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.201    2.024 v fanout10422/X (sg13g2_buf_2)
      0.137    2.161 ^ _092875_/Y (sg13g2_a22oi_1)
      0.432    2.594 v rebuffer6193/Y (sg13g2_inv_1)
      0.305    2.914 ^ _092876_/Y (sg13g2_inv_2)
      0.182    3.097 v rebuffer8972/Y (sg13g2_inv_1)
      0.235    3.331 v fanout14935/X (sg13g2_buf_1)
      0.356    3.688 ^ _116666_/Y (sg13g2_a221oi_1)
      ...
      0.159    7.392 v _136033_/Y (sg13g2_xnor2_1)
               7.392   data arrival time
      0.000    8.930 ^ u_front.u_replica.stage1_product_low[3][27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.220    8.710   clock uncertainty
      0.055    8.765   clock reconvergence pessimism
     -0.340    8.425   library setup time
               1.033   slack (MET)

The matrix bank read is the memory's access time and one buffer. The tap
buffer clocks the bank 0.38 ns before the register mean.

.. code-block:: text

   Startpoint: u_bank0.u_mem (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_rls.u_lane0.stage1_read[0]$_DFF_P_
      0.135    1.096 ^ clk_macro_tap_u_bank0_u_mem/X (sg13g2_buf_8)
      0.000    1.096 ^ u_bank0.u_mem/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
      5.560    6.656 ^ u_bank0.u_mem/A_DOUT[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      0.341    6.998 ^ rebuffer4148/X (sg13g2_buf_1)
      0.005    7.003 ^ u_rls.u_lane0.stage1_read[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      0.000    8.838 ^ u_rls.u_lane0.stage1_read[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.421    8.288   library setup time
               1.286   slack (MET)

The tightest memory input at the fast corner is a bank address. The
memory needs 0.306 ns of hold, and the path carries a hold buffer.

.. code-block:: text

   Startpoint: u_rls.u_lane1.issue_column[1]$_DFFE_PP_
   Endpoint: u_bank1.u_mem (rising edge-triggered flip-flop clocked by clk_dsp)
      0.000    0.556 ^ u_rls.u_lane1.issue_column[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      0.189    0.745 ^ u_rls.u_lane1.issue_column[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.065    0.811 ^ rebuffer5473/X (sg13g2_buf_1)
      0.057    0.868 ^ hold14367/X (sg13g2_buf_1)
      0.000    0.869 ^ u_bank1.u_mem/A_ADDR[5] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      0.000    0.470 ^ u_bank1.u_mem/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
      0.050    0.520   clock uncertainty
     -0.039    0.481   clock reconvergence pessimism
      0.306    0.787   library hold time
               0.082   slack (MET)

The worst hold path of the block is a scan chain hop with no cell between
the flops. The capturing flop sits behind a clock gate, so its clock comes
0.12 ns later than the launching one.

.. code-block:: text

   Startpoint: u_front.gen_lane[1].u_decimator.update_select_clone[0]$_DFF_P_
   Endpoint: u_front.gen_lane[1].u_decimator.gen_term[0].gen_state.accumulator_value[6]$_DFF_P_
      0.000    0.542 ^ u_front.gen_lane[1].u_decimator.update_select_clone[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.140    0.682 v u_front.gen_lane[1].u_decimator.update_select_clone[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.000    0.682 v u_front.gen_lane[1].u_decimator.gen_term[0].gen_state.accumulator_value[6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
      0.102    0.462 ^ u_front.gen_lane[1].u_decimator.gen_term[0].gen_state.u_accumulator_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.000    0.663 ^ u_front.gen_lane[1].u_decimator.gen_term[0].gen_state.accumulator_value[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.095    0.605   library hold time
               0.077   slack (MET)

Against the sign-off
--------------------

The worst slacks of this run lie within 0.056 ns (setup) and 0.008 ns
(hold) of run 07's sign-off. This run's extraction is the project's own,
with the kit's rules as the hand-off views use them, and not the sign-off
command's, so the two are expected to differ a little. The hand-off view
of the slow corner, extracted the same way, gives the same +1.03 ns.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Check
     - Run 07 sign-off
     - Run 08
   * - Setup, func, slow
     - +1.089
     - +1.033
   * - Setup, shift, slow
     - +5.933
     - +5.927
   * - Setup, func, fast
     - +2.642
     - +2.669
   * - Setup, shift, fast
     - +6.908
     - +6.908
   * - Hold, func and shift, fast
     - +0.084
     - +0.077
   * - Hold, func and shift, slow
     - +0.278 and +0.279
     - +0.286

What limits the frequency
-------------------------

At the slow corner the worst path leaves 1.033 ns, so the clock could
shrink to about 6.5 ns (154 MHz) before setup fails, with the uncertainty
and port budgets as they are. This is an estimate from the slack, not a run
at that clock. The limit is logic. On the worst path the cells take
5.91 ns, the wires 0.015 ns and the clock skew 0.006 ns in its favour, so
placement, routing and the clock tree have next to nothing left to give.
The register-to-register paths also form a broad wall. Eleven endpoints lie
within 0.1 ns of the worst, nine of them the replica filter's multiply
stage (``stage1_product_low`` and ``stage1_product_high``), and 131 lie
within 0.2 ns, spread over the RLS gain block (57), the replica filter
(35) and the two lanes (28). The bank read comes next at +1.286 ns.

The first change is therefore in the RTL, for a later revision, since the
RTL is frozen. Registering the selected operands of the replica filter's
multiply, or keeping its products in carry-save form and resolving them
in the accumulate stage as the lanes already do, removes the worst paths.
It gains only about 0.06 ns on its own, because lane 1's stage 4 product
and the cancel path's output stage follow at +1.096 and +1.105 ns. A
clock well above 154 MHz needs the same change in the RLS gain block and
the lanes. In the layout, the one change worth making is the memory clock
lead of the banks and the receive window, which reach 0.35 to 0.38 ns
instead of 0.7 ns. That would give the bank read about 0.3 ns more, and
it helps the memory input hold paths as well.

The hold margin of the flow (``HOLD_MARGIN`` 0.1 ns) should stay as it is.
Hold repair met it on the global routes (worst hold 0.100 ns at the fast
corner after repair), and the detailed routes keep 0.077 to 0.095 ns on
the tightest paths, so routing took up to 0.023 ns of it. The tightest
paths are short ones (a scan hop with no cell, a bank address against the
memory's 0.306 ns hold time). With a margin of 0.05 ns the same loss would
leave about 0.03 ns. The margin costs 264 hold cells (158 buffers and 106
delay cells) in a layout of about 89,700 cells. The worst setup path
through any of them (``hold14325``, 0.68 ns, on the way into
``u_rls.u_gain.error_q[16]``) has +1.353 ns, 0.32 ns more than the worst
path, so the margin does not set the frequency today. It would start to
matter once the multiply stages above are split.

Not measured
------------

- The scan shift mode is reported for the scan ports and the whole design
  only. Its register-to-register hold is the same scan hop as in
  functional mode.
- The script's parser stops on any line of the timer's listing that it
  does not know. ``make test-paths`` exercises the missing-path check
  only, and no listing with an unknown line was fed to it.
- The counts of endpoints near the worst slack and the worst setup path
  through a hold cell come from one-off queries on the same extracted
  parasitics, not from ``make paths``.
- The typical corner was not timed.
- The frequency estimate assumes that the clock uncertainty and the port
  budgets stay in nanoseconds, and it was not confirmed by a run at a
  shorter clock.
