Run 31: release 2.2, held multiplier operands and balanced branches
===================================================================

Release 2.2 (level ``im2c_n16_lp``) brings ``im2c_n16`` from release 2.1's
87.516 mW over the full-window steps of the reference workload to
71.139 mW, against the goal of 83.0 mW, and from 76.517 to 58.447 mW over
the whole run. It follows the order of run 29: multiplier operands held
while their products are unused first, then finer gates on holding groups.
The memory enables were ruled out there.

Patches
-------

``derivative/n16_lp/2-gain.patch`` adds 18 clock gates in the gain unit,
12 that hold the error multiplier's and the gain multiplier's operands,
rows, products and sums and the kernel write data while their products
are unused (duties 0.02 to 0.14 over the full-window steps), and 6 exact
gates on flag copies. ``derivative/n16_lp/3-lanes.patch`` adds 8 gates to
each lane and narrows release 2.1's bits gate; a lane's free-running
registers drop from 884 to 200. The netlist has 193 gates and 12,773
registers, and 10,640 of the 12,479 ``clk_dsp`` registers (85.3 %) are
gated. The gates and the held registers are tabled in the specification
(Release 2.2).

.. list-table:: Layouts of the patches, power over the full-window steps (sign-off's power check)
   :header-rows: 1

   * - Layout
     - Patches, tree
     - mW
   * - release 2.1
     - 1
     - 87.516
   * - gain only
     - 1 and 2, release 2.1's tree settings
     - 71.529
   * - lanes only (their patch before its last two changes)
     - 1 and 3, release 2.1's tree settings
     - 84.116
   * - both, first versions
     - 1 to 3, release 2.1's tree settings
     - 69.643
   * - both
     - 1 to 3, branch balancing, 150 ps leaves
     - 69.916
   * - release 2.2
     - 1 to 3, branch balancing, leaves at the library's slew
     - 71.139

The lockstep comparison with release 2.0 passed all twelve runs (603
registers and six ports in every cycle, 149 held registers in their used
cycles and in resets, the fewest 3,344 comparisons), and ``make
lp-function`` passed: lines 99.00 %, branches 97.9 %, mutants 29 of 30 and
18 of 20 with release 2.1's three survivors. The lint of the five levels
passed.

Clock tree
----------

.. list-table:: Attempts at the balance, routed, ``make check-lp-arrivals``
   :header-rows: 1

   * - Attempt
     - Change
     - Branches within 20 ps
     - ``clk_dsp`` mean, slow / fast
   * - 1 (run 28)
     - release 2.1, leaf spans of 100 and 80 um
     - 7 of 159
     - +39.2 / +19.9 ps
   * - 2
     - each branch sized by its measured lag, late gates one buffer higher
       (release 2.1's netlist)
     - 83 of 159
     - +32.0 / +13.7 ps
   * - 2, release 2.2's netlist
     - the same
     - 127 of 193
     - +70.1 / +58.4 ps
   * - 3
     - leaves at the library's slew
     - 95 of 193
     - +23.6 / +20.5 ps
   * - 3, release 2.2
     - and the root's lone second-level buffer taken out
     - 98 of 193
     - +8.0 / +12.0 ps

With 193 gates the builder's tree came out 44 ps (slow) and 51 ps (fast)
later than the targets at the tree stage, and the root fit can only add
delay, so the means missed by far in attempt 2. ``clk_ring`` routes to
+5.6 and -0.3 ps. The sign-off's own means read ``clk_dsp`` 1.713 and
0.738 ns, ``clk_ring`` 0.848 and 0.367 ns (release 2.0, run 26: 1.723,
0.745, 0.842, 0.364). 95 branches miss the 20 ps after routing, most of
them the replica filter's kernel gates up to 110 ps late, and the memory
leads routed to 0.658 to 0.691 ns at the slow corner against the flow's
0.7 ns; both stand in ``signoff/pending``.

A second lane reset copy, which would bring the lanes' reset copies from
27 and 26 loads under the limit of 24, was built and taken back: the new
netlist put the gain unit's ``rst_clone1`` at 26 loads, moved the routed
``clk_dsp`` fast mean to +28.0 ps and ``clk_ring`` slow to +24.2 ps, and
left three hold buffers feeding both a scan input and a data input. The
fanout miss stands in ``signoff/pending``.

Release 2.1's limiting setup path (``u_regs.kern_addr[0]`` to
``u_regs.ack_rdata[21]``, +0.473 ns) was launched behind the register
block's request gate (+97.8 ps of branch lag) and captured behind its
field gate (+63.7 ps). The lags cost the path about 23 ps, so the data
path through the rebuffered read decode set its slack, not the branch
lag. The path report's clock tree part had stopped on the router's antenna
diode on the ``clk_ring`` net, and now passes over it.

Release layout
--------------

Commit ``df44a05`` built the layout (``make lp-back``) with routed DEF
``84681d9777bc69ae5049c1ec9d3c333f``, twice with the same result. The
sign-off's figure checks with ``--record`` (bench, size, placement,
routing, power, slack, clocks, sdc, constrained, exceptions, goals, 485 s)
wrote the level's 23 figures into ``runs/signoff.csv``. The whole sign-off
with the release bars ran in the release run (run 32).

.. list-table:: Routed slack, ns (sign-off), TNS 0 in every mode and corner
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - ``func``, release 2.2
     - +0.659 / +2.265 / +2.609
     - +0.214 / +0.144 / +0.070
   * - ``shift``, release 2.2
     - +6.050 / +6.644 / +6.944
     - +0.214 / +0.144 / +0.070
   * - ``func``, release 2.1 (run 28)
     - +0.473 / +2.235 / +2.609
     - +0.242 / +0.154 / +0.078

The limiting setup path in mode ``func`` is the replica filter's multiply
again, ``u_front.u_replica.mac_kernel_clone[6]`` to
``stage1_product_low[0][26]`` (+0.659 ns), and in mode ``shift`` the ring
crossing ``u_ring.req_addr[5]`` to ``u_regs.kern_sel_q_clone0`` under its
7.5 ns bound. The leanest hold is +0.070 ns at the fast corner, from
``u_front.u_replica.step_d_i[12]`` into ``u_rx_window.u_mem``.

The project's own checks passed but fanout: stages, scan (8 chains of
12,773 flops), xcheck, utilization 53.00 %, timing views (2040 arcs within
3.48 ps), floorplan, top names and scan hold (none of 805 cells). Fanout
failed at 27 loads, as above. 2,100 of 2,840 port arc tables move by more
than 10 ps against release 2.0, 1,868 at the constraints' operating points
(``reports/im2c_n16_lp/port_arcs.rpt``). The LEF equals release 2.0's but
for the antenna statements of 107 of 132 pins.

Not run
-------

The sign-off's DRC with the kit's extra rules was not run on this layout.
Release 1.2's full-window power (87.977 mW, run 29) is not broken down by
part.
