Run 33: release 2.3, the lanes' reset copies by ECO on release 2.2
===================================================================

Release 2.2's lanes' reset copies drive 27 and 26 loads after routing
against 24. Release 2.3 (level ``im2c_n16_eco``) adds one copy to each
lane on release 2.2's routed database (``df44a05``, DEF ``84681d97``) and
changes nothing else.

Extra DRC rules on release 2.2
------------------------------

Before the ECO, the sign-off's DRC ran on release 2.2's routed layout
without the release bars (``signoff run signoff/im2c_n16_lp.toml --only
drc``, its own output folder)::

    PASS  drc          3 of 3 items passed, 2576 s
    ran 862 KLayout rules

So no marker lay in the cells or wires that the ECO keeps.

ECO
---

``make n16eco-finish`` runs the stages of ``flow/n16_eco/`` in 35 s.
``13_clones`` takes whole subtrees of each original's load tree, farthest
first, until the original drives at most 24, and places the copy in fill
between those loads and a free-running leaf with room and a chain hop of
its own::

    u_rls.u_lane0.rst_clone0$_DFF_P_: 27 loads at (1144.32 464.94)
      takes fanout11029/A (sg13g2_buf_1), 22 loads around (753.51 287.62), 548 um away
      leaf clknet_leaf_200_clk_dsp with 4 sinks, 106 um from the loads
      chain 2: u_rls.u_lane0.stage2_last_row$_DFF_P_ -> u_rls.u_lane0.rst_clone1$_DFF_P_ -> u_rls.u_lane0.stage2_first_row$_DFF_P_
      after: u_rls.u_lane0.rst_clone0$_DFF_P_ drives 5 loads, u_rls.u_lane0.rst_clone1$_DFF_P_ 23
    u_rls.u_lane1.rst_clone0$_DFF_P_: 26 loads at (1630.56 366.66)
      takes rebuffer5300/A (sg13g2_inv_1), 13 loads around (1759.16 323.34), 168 um away
      leaf clknet_leaf_367_clk_dsp with 6 sinks, 65 um from the loads
      chain 5: u_rls.u_lane1.stage2_matrix\[4\]$_DFF_P_ -> u_rls.u_lane1.rst_clone1$_DFF_P_ -> u_rls.u_lane1.stage2_matrix\[3\]$_DFF_P_
      after: u_rls.u_lane1.rst_clone0$_DFF_P_ drives 13 loads, u_rls.u_lane1.rst_clone1$_DFF_P_ 14

The first routing, with every net outside the ECO's 15 held by
``dont_touch``, moved five neighbouring nets (the check counted only wire
length, vias and extent, and missed a sixth). With every other wire
``FIXED``, the router then found no access to five new pins. The stage
now runs that ``dont_touch`` route as a trial, finds the moved nets by
comparing each net's wires in the DEF before and after, adds them to the
list (six, all signal nets, none a clock), and routes the 21 nets from a
DEF in which every other wire is ``FIXED``. No hold miss under the flow's
0.1 ns margin was found at the new pins, so no delay cell was added.
Shift hold at the copies' scan inputs is +0.186 and +0.189 ns at the fast
corner.

The first sign-off netlist had a tie cell and a net of the same name,
which the sign-off's netlist reader refused; the tie nets were renamed
(``rst_clone1_reset_high``).

Checks
------

.. list-table:: Own checks on release 2.3 (make n16eco-checks)
   :header-rows: 1

   * - Check
     - Result
   * - fanout
     - PASS, largest 24 loads (``u_rls.u_gain.rst_clone1``), 0 of 12,775 over 24
   * - stages, xcheck, utilization, top names
     - PASS
   * - scan
     - PASS, 8 chains shift exactly their lengths (12,775 flops), chains 2 and 5 at 1,784
   * - scan hold
     - PASS, none of 805 hold or delay cells feeds both a scan input and a data input
   * - timing views
     - PASS, 2,040 arcs, largest +3.47 ps
   * - floorplan
     - PASS on the routed DEF, after the check learnt to read wire points and hold cells on chains
   * - ECO nets
     - PASS, 16 rerouted, 5 new, 1 gone, all on the list of 22; 0 cells moved or resized
   * - arrivals
     - PASS, means +9.6/+12.5 ps (``clk_dsp``), +5.6/-0.3 ps (``clk_ring``) against release 2.0; largest branch move +2.3 ps

Six branches that lay within 0.8 ps of the 20 ps bound cross it:

.. code-block:: text

    u_front.gen_lane[3].u_decimator.gen_term[1].gen_state.u_accumulator_gate.u_cell slow +20.0 to +19.5 ps
    u_front.gen_lane[3].u_decimator.gen_term[2].gen_state.u_accumulator_gate.u_cell slow +20.5 to +20.0 ps
    u_rls.u_gain.u_gain_shift_gate.u_cell slow +19.2 to +21.2 ps
    u_rls.u_gain.u_weight_sum_gate.u_cell slow -19.9 to -20.5 ps
    u_rls.u_lane0.u_bits_gate.u_cell fast +19.4 to +20.1 ps
    u_rls.u_sequencer.g_leaving[3].u_leaving_gate.u_cell fast -19.8 to -20.0 ps

Port arcs against release 2.2: 16 of 2,840 tables move by more than
10 ps, all ``rx_i[7]`` setup and hold, +43.8 ps of setup at the slow
corner. ``net4703`` (the input buffer's output) couples 22.0 fF to
``net5228`` after the ECO against 4.7 fF before, since ``net5228``, which
gained lane 1's copy, was routed anew beside it.

Sign-off
--------

The whole sign-off without the release bars (``signoff run
signoff/im2c_n16_eco.toml --record``, so the kit's extra DRC rules ran)
gave ``SIGNOFF FAIL im2c_n16_eco: 30 passed; failed: frozen``. The frozen
exceptions then named the 14 fill cells under the new cells, which the
frozen placement does not count, and an exception that matches no change
fails. With only the removed buffer listed, ``--only frozen`` gave
``PASS frozen 6 of 6`` (5 cells added, 1 removed, 0 moved or resized, 22
nets rerouted). The other figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 31)
     - Release 2.3
   * - Power, full-window steps
     - 71.139 mW
     - 71.155 mW
   * - Power, whole run (``make n16eco-power-whole-run``)
     - 58.447 mW
     - 58.463 mW
   * - Setup func slow / typ / fast
     - +0.659 / +2.265 / +2.609
     - +0.659 / +2.264 / +2.608
   * - Setup shift slow / typ / fast
     - +6.050 / +6.644 / +6.944
     - +6.050 / +6.644 / +6.944
   * - Hold slow / typ / fast (both modes)
     - +0.214 / +0.144 / +0.070
     - +0.214 / +0.144 / +0.070
   * - DRC
     - 590 rules (release bars)
     - 862 rules, extra rules included, 0 markers, 2727 s
   * - LVS, equiv
     - pass
     - pass, 12,857 of 12,857 registers' next states proved

The limiting paths are release 2.2's: func setup
``u_front.u_replica.mac_kernel_clone[6]`` to
``stage1_product_low[0][26]``, shift setup ``u_ring.req_addr[5]`` to
``u_regs.kern_sel_q_clone0``, hold at the fast corner
``u_front.u_replica.step_d_i[12]`` into ``u_rx_window.u_mem``, with TNS 0
everywhere. The sign-off's own means are ``clk_dsp`` 1.715 and 0.738 ns
and ``clk_ring`` 0.848 and 0.367 ns.

Lockstep comparison on the netlist
----------------------------------

``make compare-netlist`` ran the ECO's routed netlist (views netlist, md5
``c01fc1ce``) beside release 2.0's RTL on the twelve bench runs, three at
a time, in 401 s::

    workload FAIL 65 s: COMPARE FAIL: 24 listed register bits have no flop in the netlist and are neither constant nor merged (u_ring.req_wdata[31:24] ...)
    HELD PASS 149 held registers compared in 12 runs, fewest 3344 (u_rls.u_gain.alpha_held_acc)
    UNKNOWN PASS 38 flops unknown against a known reference in some of 12 runs, each known in another

Every run fails the same way, with every other compared signal equal,
both ECO copies included. Synthesis removed the 24 bits as unloaded; that
nothing in the RTL reads them was seen in the source (Verification,
Release 2.3 against release 2.2) but not proved, and the comparison stays
a listed miss.

The clean whole sign-off without the release bars, after the exceptions
were fixed, is in run 34's record (SIGNOFF PASS, 32 passed).
