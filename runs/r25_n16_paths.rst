Run 25: the derivative's limiting paths and clock trees at release 2.0
======================================================================

This run reads the derivative's finished layout
(``build/n16/flow/12_finish.odb``) and reports the worst path of each path
group in both modes at both corners, the clock trees and the memory clock
lead, as run 08 did for release 1.0. The layout was rebuilt on this machine
from an empty build folder with the inputs of commit ``a659817`` (the
release commit of 2.0, whose layout inputs are those of the RTL freeze
``38e2292``). Its routed DEF has md5 ``6eb9f24b2f3263f5af41c0c4f5707288``,
the same as run 24's. The figures were taken with ``make n16-paths`` at
commit ``98e0396``.

The path report was first stopped by the memory test's clock pins
(``PATHS FAIL cannot run: clock net clk_macro_u_bank0_u_mem reaches
u_bank0.u_mem/A_BIST_CLK``). Since release 1.1 each memory's BIST clock pin
shares the memory's clock net, and the tree walk of release 1.0's script
knew only register and memory clock pins. The script now passes over those
pins and also counts the tree's buffers, gates and levels (``98e0396``).
``make n16-test-paths`` still fails on constraints without the tx input
delays, as it should.

Each mode and corner is timed in a session of its own, on parasitics that
the script extracts with the kit's rules and scales by 1.12 (slow) or
0.88 (fast), with the constraints' derates and propagated clocks. The
sign-off command extracts on its own, so its slacks differ by a few tens of
picoseconds. The sign-off's figures are run 26's. The tables and a full
listing of every path are in ``build/n16/paths/``.

Limiting paths
--------------

Setup is shown at the slow corner and hold at the fast corner, where each
binds. Depth counts the cells between start and end point.

.. list-table:: Worst path of each group, func mode (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, fast
     - Setup path (slow)
   * - clk_dsp register to register
     - +0.640, depth 28
     - +0.088
     - ``u_front.u_replica.mac_kernel_clone[11]`` to ``stage1_product_high[0][26]``
   * - Memory read
     - +1.553
     - +1.444
     - ``u_history.u_mem`` to ``u_rls.u_sequencer.g_leaving[1].word[0]``
   * - Memory write
     - +2.607
     - +0.063
     - ``u_rls.u_sequencer.hist_addr[1]`` to ``u_history.u_mem``
   * - Clock gate enables
     - +1.770
     - +0.402
     - ``rx_valid`` to ``u_front.u_replica.gen_queue[3].u_queue_gate``
   * - rx inputs
     - +1.770
     - +0.142
     - ``rx_valid`` to the same gate
   * - tx inputs
     - +1.814
     - +0.107
     - ``tx_q[3]`` to ``u_front.u_products.capture_q[3]``
   * - out outputs
     - +2.390
     - +0.184
     - ``u_front.u_replica.stage1_out_q[2]`` to ``out_q[2]``
   * - ring inputs
     - +8.797
     - +0.169
     - ``ring_in_frame`` to ``u_ring.req_wdata[4]``
   * - ring outputs
     - +10.951
     - +0.250
     - ``u_ring.line_byte[13][3]`` to ``ring_out[3]``
   * - scan inputs
     - +2.920
     - +0.123
     - ``scan_in[3]`` to ``u_rls.u_lane1.vector[4][41]``
   * - scan outputs
     - +2.368
     - +0.239
     - ``u_rx_window.u_bist.capture[29]`` to ``scan_out[6]``
   * - clk_ring register to register
     - +18.737
     - +0.157
     - ``u_ring.fill[0]`` to ``u_ring.req_wdata[2]``
   * - Crossing clk_ring to clk_dsp
     - +5.802
     - no hold check
     - ``u_ring.req_addr[3]`` to ``u_regs.kern_addr[3]``
   * - Crossing clk_dsp to clk_ring
     - +6.490
     - no hold check
     - ``u_regs.ack_rdata[13]`` to ``u_ring.read_data[13]``
   * - Reset inputs
     - +6.758
     - no hold check
     - ``rst_ring_n`` to ``u_rst_ring_sync.released``

At the fast corner the worst setup path of the whole design is a tx input
(+2.705 ns, ``tx_q[3]``), since the outside budget scales with the period
and not with the corner.

.. list-table:: Worst path of each group, shift mode (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Setup, fast
     - Hold, fast
   * - Whole design
     - +5.802 (crossing ``u_ring.req_addr[3]`` to ``u_regs.kern_addr[3]``)
     - +6.880 (the same)
     - +0.063 (``u_rx_window.u_mem`` data input, as in func)
   * - scan inputs
     - +22.402 (``scan_in[3]``)
     -
     - +0.123 (``scan_in[1]`` to ``u_rst_dsp_sync.meta``)
   * - scan outputs
     - +21.850 (``scan_out[6]``)
     -
     - +0.238 (``scan_out[2]``)

In shift mode the 40 ns period leaves every register path with more than
30 ns to spare. The binding setup path is a ring handshake crossing, which
keeps its functional 7.5 ns bound in both modes.

Clock trees
-----------

Insertion delay is the clock arrival at the register clock pins, midway
between early and late, and spread is the most less the least. Levels
count the cells from the clock port to a register. Of the 12,452 ``clk_dsp``
registers, 5,706 (45.8 %) are clocked through one of the 128 clock gates.

.. list-table:: Clock trees, func mode
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion least / mean / most (ns)
     - Spread (ns)
     - Buffers
     - Gates
     - Levels
   * - ``clk_dsp``
     - slow
     - 12,452
     - 1.540 / 1.664 / 1.794
     - 0.254
     - 4,248
     - 128
     - 8 to 9
   * - ``clk_dsp``
     - fast
     - 12,452
     - 0.609 / 0.672 / 0.717
     - 0.108
     - 4,248
     - 128
     - 8 to 9
   * - ``clk_ring``
     - slow
     - 294
     - 0.810 / 0.823 / 0.836
     - 0.026
     - 63
     - 0
     - 5
   * - ``clk_ring``
     - fast
     - 294
     - 0.335 / 0.343 / 0.345
     - 0.011
     - 63
     - 0
     - 5

The timer's own path skew, which also counts the memory clock pins and the
gates that the tree clocks early on purpose, is 1.060 ns for setup and
-0.914 ns for hold at the slow corner (0.426 and -0.373 ns fast). The clock
tree stage reported 4,244 buffers for ``clk_dsp`` with 3,414 at the leaves
and 9 levels at most. The script counts four more, the memory taps.

.. list-table:: Memory clock lead, register mean less the memory's arrival (ns)
   :header-rows: 1

   * - Memory
     - Slow
     - Fast
   * - ``u_bank0.u_mem`` (A and B)
     - 0.829
     - 0.334
   * - ``u_bank1.u_mem`` (A and B)
     - 0.768
     - 0.291
   * - ``u_history.u_mem``
     - 0.752
     - 0.288
   * - ``u_rx_window.u_mem``
     - 0.802
     - 0.318

Leanest hold path
-----------------

The leanest hold margin of the layout is the window memory's data input
``A_DIN[62]`` at the fast corner (+0.074 ns at sign-off, +0.063 ns in this
script's extraction). It is launched by ``u_front.u_replica.step_d_i[14]``,
a register of the replica filter behind its step clock gate, and reaches
the memory through one buffer (``rebuffer6692``) that setup repair left
there:

.. code-block:: text

   0.650 ^ u_front.u_replica.step_d_i[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.783 ^ u_front.u_replica.step_d_i[14]$_DFF_P_/Q
   0.847 ^ rebuffer6692/X (sg13g2_buf_2)
   0.848 ^ u_rx_window.u_mem/A_DIN[62]          data arrival
   0.372 ^ u_rx_window.u_mem/A_CLK              through clk_macro_tap_u_rx_window_u_mem
   0.422   clock uncertainty 0.050
   0.405   clock reconvergence pessimism -0.018
   0.784   library hold time 0.380              data required
   0.063   slack (MET)

The memory asks for 0.380 ns of hold on its data inputs at the fast corner.
Its clock arrives at 0.372 ns, 0.278 ns ahead of the launching register's
0.650 ns (0.318 ns ahead of the register mean). Without the lead the
required time would be 1.062 ns and the path would miss hold by 0.21 ns,
so the lead gives this path 0.278 ns of its hold.

Hold repair aims at 0.1 ns past zero on every endpoint, the memories'
data inputs among them (``HOLD_MARGIN``), at the repair stage and again
after global routing, and the fast corner's worst hold was exactly 0.100 ns
after both. After detailed routing, the flow's own extraction gave
+0.081 ns at the routed ECO stage, which repairs only misses below zero,
and the sign-off +0.074 ns, so routing took 19 to 26 ps of the margin.
The specification (Derivative im2c_n16, Memory clock) gives the target and
its reason.

A period 10 % shorter
---------------------

At 6.766 ns in place of 7.518 ns, every setup slack at the slow corner
falls by 0.752 ns. Hold does not change. From the stage report of the
release layout (``reports/im2c_n16/stages.rpt``):

.. list-table:: Setup slack of the slowest stages, slow corner (ns)
   :header-rows: 1

   * - Stage
     - At 7.518 ns
     - At 6.766 ns
   * - Replica filter, stage 1 (operand select and multiply)
     - +0.727
     - -0.025
   * - RLS lane 1, stage 4 (product)
     - +0.853
     - +0.101
   * - Replica filter, stage 2 (accumulate)
     - +0.888
     - +0.136
   * - RLS lane 0, stage 4
     - +0.895
     - +0.143
   * - Reciprocal, stage 2
     - +0.953
     - +0.201

Only the replica filter's first stage would miss, by about 25 ps, and four
more stages would keep less than 0.25 ns. The changes would be, in order:

- Register the replica filter's operand select a stage earlier, so that
  its select and fan-out (about 1.5 ns in release 1.0's listing of the
  same stage, run 08) leave the multiply stage. This is an RTL change, and
  it must keep the TX-to-replica latency of 18 cycles.
- Set the setup repair margin from 0.05 to about 0.15 ns, so that the
  lanes' product stages and the reciprocal leave routing with room.
- Keep the memory clock lead at 0.7 ns. The memories' own window narrows
  at its upper end by the same 0.752 ns (history memory input setup, from
  3.36 to about 2.61 ns), which still leaves room.
- The port budgets are fractions of the period, so the rx and clock gate
  enable paths (+1.770 ns) lose only about 0.44 ns and need no change.

What was not run: no layout was built at the shorter period, and the
figures above subtract the cut from the routed slacks.
