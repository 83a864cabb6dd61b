Integration notes
=================

Almandine-IM2C is delivered to the chip as a hard macro on IHP SG13G2, in
two forms. ``im2c_n16`` (releases 2.0 to 2.6) is the canceller at all 16 terms, on a
die of 2364.00 x 1489.32 um. ``im2c`` (releases 1.0 to 1.5) drops the four
lag-3 terms and measures 2259.84 x 1425.06 um. Both take the transmit tap
on the north edge and the receive samples on the west edge, and send the
cancelled samples out on the east edge. Their registers are reached over
the register ring on the south edge. The ports, with their names, widths,
edges and order, the ring protocol, the register map and the memory test
are the same in both, except that the bias weight moves to kernel index 15
in ``im2c_n16``. This page gives you what you need to place, power, clock,
reset and test either macro. What the ports and registers do is in the
interface description.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Macro
     - Commit
     - Release run
     - Layout
   * - 2.6
     - ``im2c_n16``
     - ``7795da3``
     - 43
     - its own, from the RTL with the spacing from a late capture by release
       2.5's flows, with register copies added by a routed ECO
   * - 2.5
     - ``im2c_n16``
     - ``88dc5f4``
     - 41
     - its own, from the RTL with the boundary spacing by release 2.2's
       flow with a changed tree stage, with three register copies added
       by a routed ECO (superseded)
   * - 2.4
     - ``im2c_n16``
     - ``9cf1f03``
     - 36
     - its own, from the mended RTL by release 2.2's flow, with four
       register copies added by a routed ECO (superseded)
   * - 2.3
     - ``im2c_n16``
     - ``eb5836c`` (layout)
     - 34
     - release 2.2's, with two register copies added by a routed ECO
       (superseded)
   * - 2.2
     - ``im2c_n16``
     - ``df44a05`` (layout)
     - 32
     - its own, from release 2.1's RTL with multiplier operands held
       (superseded)
   * - 2.1
     - ``im2c_n16``
     - ``d724d3f`` (layout)
     - 28
     - its own, from release 2.0's RTL with clock gates added (superseded)
   * - 2.0
     - ``im2c_n16``
     - ``a659817``
     - 26
     - its own, from the RTL frozen at ``38e2292``
   * - 1.5
     - ``im2c``
     - ``156505b``
     - 44
     - its own, from the RTL with the spacing from a late capture by release
       1.0's flow and the two memory test ECOs
   * - 1.4
     - ``im2c``
     - ``60168e7``
     - 40
     - its own, from the RTL with the boundary spacing by release 1.0's
       flow and the two memory test ECOs (superseded)
   * - 1.3
     - ``im2c``
     - ``9cf1f03``
     - 36
     - its own, from the mended RTL by release 1.0's flow and the two
       memory test ECOs (superseded)
   * - 1.2
     - ``im2c``
     - ``29cd99f``
     - 18
     - release 1.1's, with a second functional ECO (superseded)
   * - 1.1
     - ``im2c``
     - ``f9764ad``
     - 13
     - release 1.0's, with the memory test added by a functional ECO
   * - 1.0
     - ``im2c``
     - ``83dc9f9``
     - 10
     - the layout of run 08

Release 1.5 is the release of ``im2c`` and release 2.6 that of
``im2c_n16``. Choose ``im2c_n16`` where the
duplexer leaves leakage with memory beyond two lags (specification,
Derivative im2c_n16). How each release came about, with its verdicts,
targets and misses, is under Release history at the end of this page.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memories
     - Used for
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold, the slow views, the stage report
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - power and IR drop
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold, the fast views

Both macros use these corners. The sign-off command uses the kit's three
standard corners, since the locked limits name none. The kit has no fast
memory view at -40 C, so the flow and the fast views use the -55 C one.
Every timing corner has 5 % on-chip variation (derates of 0.95 and 1.05 on
cells and wires), a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns.

Releases 2.6 and 1.5: spacing from a late capture
-------------------------------------------------

Release 2.6 of ``im2c_n16`` and release 1.5 of ``im2c`` carry the RTL of
releases 2.5 and 1.4 with the spacing from a late capture (specification,
Releases 1.5 and 2.6), and each is a new layout from it by the flows of its
macro's earlier releases, with every pin on the released shape. Each is a
drop-in for the release before it: the ports, pin shapes, layers, pin
order, outline, obstructions and supply straps are those of releases 2.5
and 1.4. Everything else that comes from the layout is new, so take all of
the hand-off set again. Release 2.6 is the layout of commit ``7795da3``
(release run 43), release 1.5 that of ``156505b`` (release run 44, commit
``92ae6b4``).

What the change does at the ports: after a pause in both sample streams,
the next boundary pair comes at least S - 35 cycles after the receive
sample that captured the last step (specification, Step schedule), so the
output and the weights stay exact across the pause. A locked stream runs
as in the releases before. After a slip the next boundary can come one
pair later than in releases 2.5 and 1.4 (interface, Sample streams).

.. list-table:: Release 2.6 against release 2.5 (runs 39 and 42)
   :header-rows: 1

   * - 
     - Release 2.5
     - Release 2.6
   * - Registers
     - 12,807
     - 12,808
   * - Register copies by the ECO, loads before
     - three: lanes 27 and 27, the gain unit's 26
     - three: lanes 27 and 27, the gain unit's 26
   * - Power, full-window steps, mW
     - 71.437
     - 71.170
   * - Power, whole run, mW
     - 59.031
     - 58.591
   * - Setup, slow corner, func and shift, ns
     - +0.500, +6.000
     - +0.639, +5.945
   * - Hold, fast corner, ns
     - +0.070
     - +0.081
   * - Mean register arrival, slow and fast, ns
     - ``clk_dsp`` 1.666, 0.675; ``clk_ring`` 0.833, 0.351
     - ``clk_dsp`` 1.678, 0.686; ``clk_ring`` 0.817, 0.347
   * - Memory clock lead over the register mean, slow corner, ns
     - 0.724 to 0.835
     - 0.732 to 0.810
   * - Port arc tables moving by more than 10 ps
     - 
     - 1,940 of 2,840 against release 2.5 (1,754 at the operating points)

**Clock balance point.** ``clk_dsp``'s mean register arrival is 13.5 and
13.9 ps later than release 2.0's at the slow and fast corners, and 12 and
11 ps later than release 2.5's. ``clk_ring`` is 6.2 ps earlier and 3.7 ps
later than release 2.0's. Rebalance the chip's clocks to release 2.6's
insertion delays from its views.

**Port arcs.** The largest moves against release 2.5 are ``rst_dsp_n``'s
recovery (-0.81 ns at the slow corner, which keeps its budget) and
``scan_out[1]``'s clock-to-output (+0.61 ns). Each port meets its budget in
the sign-off. Time the block again with release 2.6's views in both modes
at both corners.

.. list-table:: Release 1.5 against release 1.4 (runs 39 and 42)
   :header-rows: 1

   * - 
     - Release 1.4
     - Release 1.5
   * - Power, reference workload, whole run, mW
     - 82.807
     - 81.697
   * - Power, full-window steps, mW
     - 87.782
     - 86.652
   * - Setup, slow corner, func and shift, ns
     - +0.261, +5.859
     - +0.070, +5.986
   * - Hold, fast corner, ns
     - +0.049
     - +0.060
   * - Port arc tables moving by more than 10 ps
     - 
     - 1,024 of 1,420 against release 1.4 (972 at the operating points)

**Memory outputs of release 1.5.** ``u_rx_window.u_mem``'s outputs
``A_DOUT[3]`` and ``A_DOUT[5]`` each drive a buffer beside the macro, which
drives their two loads, so that no memory output carries more than its
64 fF.

**Clocks and port arcs of release 1.5.** The largest moves against release
1.4 are ``out_q[2]``'s clock-to-output (-0.87 ns at the slow corner) and
``scan_out[2]``'s (+0.83 ns). Rebalance both clocks to release 1.5's views
and time the block again.

**Abstracts.** Each LEF holds the released pins with the same shapes and
layers, the same size and the same obstructions. Only the antenna
statements differ.

Releases 2.5 and 1.4: boundary spacing
--------------------------------------

Release 2.5 of ``im2c_n16`` and release 1.4 of ``im2c`` carry the RTL of
releases 2.4 and 1.3 with the boundary spacing between boundary pairs and
a held step start (specification, Releases 1.4 and 2.5), and each is a new
layout from it by the flows of its macro's earlier releases, with every
pin on the released shape. Each is a drop-in for the release before it:
the ports, pin shapes, layers, pin order, outline, obstructions and supply
straps are those of releases 2.4 and 1.3. Everything else that comes from
the layout is new, so take all of the hand-off set again. Release 1.4 is
the layout of commit ``60168e7`` (release run 40), release 2.5 that of
``240a611`` (release run 41, commit ``88dc5f4``).

What the change does at the ports: boundary pairs, which start the steps,
come at least S cycles apart (specification, Step schedule), so output and
weights stay exact where slips bring pairs close together. A stream with
slips can run fewer steps than ``STEP_INTERVAL`` suggests. A stream without
slips runs as in the releases before. These releases do not count the
spacing from a late capture, so after a pause in both streams their output
can be wrong. Releases 2.6 and 1.5 count it (interface, Sample streams).

.. list-table:: Release 2.5 against release 2.4 (runs 35 and 39)
   :header-rows: 1

   * - 
     - Release 2.4
     - Release 2.5
   * - Registers
     - 12,796
     - 12,807
   * - Register copies by the ECO, loads before and after
     - four: lanes 27 and 27, the gain unit's 28, one front-end copy 25
     - three: lanes 27 and 27, the gain unit's 26, all 23 or fewer after
   * - Power, full-window steps, mW
     - 70.772
     - 71.437
   * - Setup, slow corner, func and shift, ns
     - +0.794, +6.107
     - +0.500, +6.000
   * - Hold, fast corner, ns
     - +0.031
     - +0.070 (``tx_i[6]`` to its capture register)
   * - Mean register arrival, slow and fast, ns
     - ``clk_dsp`` 1.693, 0.694; ``clk_ring`` 0.827, 0.347
     - ``clk_dsp`` 1.666, 0.675; ``clk_ring`` 0.833, 0.351
   * - Memory clock lead over the register mean, slow corner, ns
     - 0.707 to 0.793
     - 0.724 to 0.835
   * - Port arc tables moving by more than 10 ps
     - 
     - 2,044 of 2,840 against release 2.4 (1,900 at the operating points)

**Clock balance point.** ``clk_dsp``'s mean register arrival is back
within 3 ps of release 2.0's at both corners (+2.2 ps slow, +2.8 ps fast),
27 and 19 ps earlier than release 2.4's. ``clk_ring`` is 9.7 and 7.8 ps
later than release 2.0's. Rebalance the chip's ``clk_dsp`` to release
2.5's insertion delay from its views.

**Port arcs.** The largest moves against release 2.4 are
``ring_in_frame``'s setup (-0.78 ns at the slow corner), ``rst_dsp_n``'s
recovery (+0.74 ns, which keeps its budget) and ``out_q[0]``'s
clock-to-output (-0.68 ns). Each port meets its budget in the sign-off.
Time the block again with release 2.5's views in both modes at both
corners.

.. list-table:: Release 1.4 against release 1.3 (runs 35 and 39)
   :header-rows: 1

   * - 
     - Release 1.3
     - Release 1.4
   * - Power, reference workload, whole run, mW
     - 81.335
     - 82.807
   * - Setup, slow corner, func and shift, ns
     - +0.195, +5.844
     - +0.261, +5.859
   * - Hold, fast corner, ns
     - +0.063
     - +0.049 (``scan_in[5]`` to a scan input)
   * - Port arc tables moving by more than 10 ps
     - 
     - 1,047 of 1,420 against release 1.3 (985 at the operating points)

**Clocks and port arcs of release 1.4.** The new layout clocks the
registers on port paths 83 to 111 ps earlier on ``clk_dsp`` and 45 to
79 ps later on ``clk_ring`` at the slow corner than release 1.3, as the
clock parts of the port arcs show. ``scan_out[5]``'s clock-to-output
falls by 1.24 ns. Rebalance both clocks to release 1.4's views and time
the block again.

**Abstracts.** Each LEF holds the released pins with the same shapes and
layers, the same size and the same obstructions. Only the antenna
statements differ.

Releases 2.4 and 1.3: the mended RTL
-------------------------------------

Releases 2.4 and 1.3 carry three mends to the RTL and nothing else
(specification, Releases 1.3 and 2.4), and each is a new layout from it by
the flows of its macro's earlier releases, with every pin on the released
shape. Each is a drop-in for the release before it: the ports, pin shapes,
layers, pin order, outline, obstructions and supply straps are those of
releases 2.3 and 1.2. Everything else that comes from the layout is new,
so take all of the hand-off set again. The commit of both is
``9cf1f03``, their release run is run 36, and the kit's extra DRC rules are
in run 37.

What the three mends change at the ports:

- Pair alignment takes no slip for one cycle of jitter at any lock on
  legal streams (interface, Sample streams). Streams that slipped in the
  earlier releases now stay locked and keep cancelling.
- The replica saturates with the right sign when a weight of -8.0 to
  -8.0 + 2^-8 meets a term of -32768.
- A frame for this node that leaves with the done bit clear has made no
  access, and one that leaves with it set has made exactly one. Your ring
  master's repeat of a frame that came back without the done bit then acts
  once. A frame whose request comes within six ``clk_ring`` cycles after
  both domains work again after a reset may or may not be served, as its
  done bit tells (Resets).

.. list-table:: Release 2.4 against release 2.3 (runs 33 and 35)
   :header-rows: 1

   * - 
     - Release 2.3
     - Release 2.4
   * - Registers
     - 12,775
     - 12,796
   * - Register copies by the ECO, loads before and after
     - two lane copies (27, 26)
     - four: lanes 27 and 27, the gain unit's 28, one front-end copy 25,
       all 24 or fewer after
   * - Power, full-window steps, mW
     - 71.155
     - 70.772
   * - Setup, slow corner, func and shift, ns
     - +0.659, +6.050
     - +0.794, +6.107
   * - Hold, fast corner, ns
     - +0.070
     - +0.031 (``since_rx`` to ``lock_distance``)
   * - Mean register arrival, slow and fast, ns
     - ``clk_dsp`` 1.674, 0.685; ``clk_ring`` 0.829, 0.343
     - ``clk_dsp`` 1.693, 0.694; ``clk_ring`` 0.827, 0.347
   * - Port arc tables moving by more than 10 ps
     - 
     - 2,108 of 2,840 against release 2.3 (1,950 at the operating points)

**Clock balance point.** ``clk_dsp``'s mean register arrival is 18.9 ps
later at the slow corner and 9.0 ps at the fast corner than release 2.3's,
and 28.5 and 22.4 ps later than release 2.0's, over the 20 ps that release
2.2 held to (project's check, ``make check-eco-arrivals``). ``clk_ring``
moves by -2.0 and +3.6 ps. Rebalance the chip's ``clk_dsp`` to release
2.4's insertion delay from its views.

**Port arcs.** The largest moves against release 2.3 are
``ring_in_frame``'s setup (+1.02 ns at the slow corner, which keeps its
12.5 ns budget), ``scan_out[3]``'s clock-to-output (-0.73 ns) and several
``out_q`` outputs (up to +0.60 ns). Each port meets its budget in the
sign-off. Time the block again with release 2.4's views in both modes at
both corners.

.. list-table:: Release 1.3 against release 1.2 (runs 18 and 35)
   :header-rows: 1

   * - 
     - Release 1.2
     - Release 1.3
   * - Power, reference workload, whole run, mW
     - 82.999
     - 81.335
   * - Setup, slow corner, func and shift, ns
     - +0.340, +5.891
     - +0.195, +5.844
   * - Hold, fast corner, ns
     - +0.082
     - +0.063
   * - Port arc tables moving by more than 10 ps
     - 
     - 1,025 of 1,420 against release 1.2 (979 at the operating points)

**Clocks and port arcs of release 1.3.** The new layout clocks the
registers on port paths 145 to 210 ps later on ``clk_dsp`` and 43 to 82 ps
earlier on ``clk_ring`` at the slow corner than release 1.2, as the
clock parts of the port arcs show, so ``out_valid``'s clock-to-output grows
by 0.94 ns to 3.42 ns at the slow corner, within its budget. Rebalance both
clocks to release 1.3's views and time the block again.

**Abstracts.** Each LEF holds the released pins with the same shapes and
layers, the same size and the same obstructions. Only the antenna
statements differ.

Release 2.3: im2c_n16 with its reset fanout met
-----------------------------------------------

Release 2.3 was ``im2c_n16`` before release 2.4. It is release 2.2 with one more
copy of each lane's reset register, made by an ECO on release 2.2's
routed database (level ``im2c_n16_eco``), so it keeps release 2.2's
function, ports, pins, pin order, outline, placement, clock tree,
constraints and power. It is a drop-in for releases 2.2 and 2.0. Its
layout comes from commit ``eb5836c`` (routed DEF ``5925f06d``), its hand-off
set is built by ``make n16eco-back`` into ``build/n16_eco/flow/`` under
release 2.0's file names, the abstract and the four timing views are
committed in ``views/im2c_n16_eco/`` and its reports in
``reports/im2c_n16_eco/``. Its release run is run 34, which gave
``SIGNOFF PASS im2c_n16_eco: 32 passed; not applicable: levels, faults``
with the release bars, and the same verdict without them, the kit's
extra DRC rules included. Everything in Release 2.2 and Release 2.0 below
holds for release 2.3 except what the next section changes.

Changes from release 2.2 to release 2.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Release 2.3 against release 2.2 (runs 31 and 33)
   :header-rows: 1

   * - 
     - Release 2.2
     - Release 2.3
   * - Largest register fanout after routing
     - 27 (``u_rls.u_lane0.rst_clone0``)
     - 24 (``u_rls.u_gain.rst_clone1``, unchanged)
   * - Lane reset copies, loads
     - 27 and 26
     - 5 and 23 (lane 0), 13 and 14 (lane 1)
   * - Registers, cells added and removed
     - 12,773
     - 12,775; 5 cells added (2 flops, a buffer, 2 tie cells), 1 buffer
       removed, 22 nets rerouted, no cell moved
   * - Power, full-window steps, mW
     - 71.139
     - 71.155
   * - Power, whole run, mW
     - 58.447
     - 58.463
   * - Setup, slow corner, ns
     - +0.659 (func), +6.050 (shift)
     - +0.659 (func), +6.050 (shift)
   * - Hold, fast corner, ns
     - +0.070
     - +0.070
   * - Chains 2 and 5
     - 1783 flops each
     - 1784 flops each

**Clock balance point.** The routed means move by at most 1.6 ps from
release 2.2's (project's check, ``make check-eco-arrivals``): ``clk_dsp``
1.674 ns at the slow corner and 0.685 ns at the fast corner, +9.6 and
+12.5 ps against release 2.0, and ``clk_ring`` 0.829 and 0.343 ns, +5.6
and -0.3 ps. The sign-off's own means read ``clk_dsp`` 1.715 and 0.738 ns
and ``clk_ring`` 0.848 and 0.367 ns. No gated branch's lag moves by more
than 2.3 ps from release 2.2's. Six branches that sat within 0.8 ps of the
20 ps bound cross it one way or the other, and 96 of 193 lie outside it
(release 2.2: 95), as listed in ``reports/im2c_n16_eco/arrivals.rpt``.

**Port arcs.** Against release 2.2, 16 of the 2,840 port arc tables move
by more than 10 ps, all of them ``rx_i[7]``'s setup and hold: +43.8 ps of
setup at the slow corner and +14.5 ps at the fast corner, in both modes.
The input's net ``net4703`` couples to ``net5228``, the reset net that the
lane 1 copy joined, which the router laid anew beside it (22.0 fF of
coupling against 4.7 fF), so its buffer's output slews 44 ps slower. The
path keeps 4.8 ns of slack in the block. Against release 2.0, 2,100 tables
move (1,870 at the constraints' operating points), as for release 2.2, in
``reports/im2c_n16_eco/port_arcs_2_0.rpt`` of commit ``35d7aef``. The two largest of those
moves were traced on release 2.2's layout, and release 2.3 does not change
them. ``scan_out[3]``'s clock-to-output is 1.14 ns longer at the slow
corner because release 2.2's repair moved the buffer on the long wire from
the chain's last flop to the pin 540 um towards the pin and made it a
``sg13g2_buf_1``, since that path has over 2 ns of slack, and the chain
ends on another flop after the stitch by location. ``ring_in[2]``'s setup
is 0.75 ns shorter because its input buffer grew from ``sg13g2_buf_1`` to
``sg13g2_buf_2`` (-383 ps), the new synthesis puts 5 gates on the worst
path where release 2.0 had 7 (-320 ps), and the ring capture clock arrives
66 ps later. Its hold requirement becomes positive, +0.069 ns at the slow
corner and +0.073 ns at the fast one. Time the scan outputs and check hold
on the ring inputs with the new views.

**Abstract.** The LEF holds release 2.2's 132 pins with the same shapes,
layers and antenna statements, and the same obstructions. Only the order
of the pins differs, with the supply pins first, because the ECO's layout
is read back from its DEF.

**What the chip must do again.** Time the block with release 2.3's views,
in particular ``rx_i[7]``, and take the new netlist, SPEF and GDS. The
clock balance, power and abstract of release 2.2 stand.

Release 2.2: im2c_n16 in steady operation
-----------------------------------------

Release 2.2 is a drop-in for release 2.0 on the terms of release 2.1: the
same macro ``im2c_n16`` with the same name, function, ports, pins, pin
order, outline, memory places, clocks and constraints, from a new layout
of release 2.1's RTL with the gain unit's and the lanes' multiplier
operands held while their products are unused. It draws 71.14 mW over the
full-window steps of the reference workload, the chip's 83.0 mW budget in
steady operation, and 58.45 mW over the whole run. Its layout is that of
commit ``df44a05``, and its release run is run 32. Its hand-off set is
release 2.0's, built by ``make lp-handoff`` into ``build/n16_lp/flow/``,
with the abstract and the four timing views committed in
``views/im2c_n16_lp/`` and its reports in ``reports/im2c_n16_lp/``.
Everything in Release 2.0 below holds for release 2.2 except what this
section changes. Release 2.1 (layout of ``d724d3f``) is superseded and is
described under Release history. Release 2.3 supersedes release 2.2 for
the chip, and release 2.2's own verdicts are under Release history too.

Changes from release 2.0 to release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Power by part, typical corner, mode ``func``, mW (runs 27, 28 and 31)
   :header-rows: 1

   * - Part
     - 2.0 full window
     - 2.1 full window
     - 2.2 full window
     - 2.0 whole run
     - 2.2 whole run
   * - Free-running registers
     - 48.66
     - 36.87
     - 15.68
     - 46.13
     - 15.13
   * - Gated registers
     - 6.23
     - 7.62
     - 16.74
     - 5.62
     - 12.74
   * - Clock tree and gates
     - 18.86
     - 11.57
     - 13.86
     - 18.76
     - 12.03
   * - Logic
     - 26.07
     - 26.15
     - 19.63
     - 21.91
     - 16.36
   * - Memories
     - 5.30
     - 5.30
     - 5.23
     - 2.24
     - 2.20
   * - All
     - 105.12
     - 87.52
     - 71.14
     - 94.67
     - 58.45

The full-window steps run from the 65th step, the first with a downdate,
to one step interval after the 100th (334.059 to 521.700 us of the
workload).

Plan the supply for the full-window figure, which is what the block draws
after its 65th step.

.. list-table:: Gates and clock trees
   :header-rows: 1

   * - 
     - Release 2.0
     - Release 2.2
   * - Clock gates
     - 128
     - 193
   * - Gated ``clk_dsp`` registers
     - 5,706 of 12,452 (45.8 %)
     - 10,640 of 12,479 (85.3 %)
   * - ``clk_dsp`` tree buffers
     - 4,248
     - 3,442
   * - Registers
     - 12,746
     - 12,773

Every new gate takes ``scan_en`` on its test enable, so scan shift clocks
every register as before. The scan chains keep release 2.0's count (7
chains on ``clk_dsp``, 294 flops on ``clk_ring``).

**Clock balance point.** You balance your clock tree against the block's
mean register arrival. Release 2.2's routed means are within 20 ps of
release 2.0's at both corners by the project's check: ``clk_dsp`` 1.672 ns against 1.664 ns at the slow corner (+8.0 ps) and 0.684 against 0.672 ns at the fast corner (+12.0 ps), ``clk_ring`` 0.829 against 0.823 ns (+5.6 ps) and 0.343 against 0.343 ns (-0.3 ps). The
sign-off's own means read ``clk_dsp`` 1.713 and 0.738 ns and ``clk_ring`` 0.848 and 0.367 ns, against 1.723, 0.745, 0.842 and 0.364 ns for release 2.0. Release 2.1's ``clk_dsp`` was 39.2 ps
late at the slow corner, so if you rebalanced to release 2.1, rebalance
again. Inside the block, 98 of the 193 gated branches lie within 20 ps of the free-running registers at both corners, and the others up to 110 ps late or 57 ps early, which the block's own timing covers (``reports/im2c_n16_lp/arrivals.rpt``). The memory clock leads after routing are
0.658 to 0.691 ns at the slow corner, under the 0.7 ns that the flow asks
for but inside the 0.56 to 3.36 ns in which the memories' own checks hold
(specification, Derivative im2c_n16, Memory clock), and the memory
inputs' hold signs off at +0.070 ns.

**Port arcs.** The timing views differ from release 2.0's in 2,100 of the 2,840 port arc tables of both modes and corners by more than 10 ps, 1,868 of them at the constraints' operating point (``sg13g2_buf_4`` driving each input, 20 fF on each output). The largest moves are the scan outputs' clock-to-output delays (``scan_out[3]`` +1.14 ns at the slow corner) and the ring inputs' setup (``ring_in[2]`` -0.75 ns). Their causes were not traced on release 2.2's layout. On release 2.1's, a scan chain ended on another flop after the stitch by location, and the repair buffered some ports differently. The ``clk_dsp`` clock insertion seen at the ports moves by up to +169 ps. The full list, with the move at the operating
point, the largest move over the table and a cause for each arc, is
``reports/im2c_n16_lp/port_arcs.rpt`` (``make check-lp-arcs``). Each port
still meets its budget in the sign-off.

**Abstract.** The LEF equals release 2.0's except for the antenna statements of 107 of its 132 pins. Pin shapes, layers and obstructions are unchanged, and the floorplan takes every pin from release 2.0's routed shapes.

**What the chip must do again.** Time the block with release 2.2's views
in both modes at both corners, check your clock balance against the means
above, check your input and output paths against the listed port arcs,
rerun your antenna check on the nets to the block's pins, and redo your
power and IR analysis with the figures above. The netlist, SPEF and GDS
are new, under the same names.

Release 2.0: im2c_n16
---------------------

Release 2.0 is commit ``a659817``. Its release run (run 26, ``make
release`` from a fresh checkout and an empty build folder) gave
``SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults``
with the release bars, and every own check of the derivative passed.
The run rebuilt the layout to the routed DEF of runs 24 and 25 (md5
``6eb9f24b2f3263f5af41c0c4f5707288``), so a figure of those runs describes
the released layout. Unless a figure names another source, it comes from
run 26.

The package
^^^^^^^^^^^

``make handoff`` (a plain ``make`` from commit ``bf80719`` on, but not on
the release commit itself) builds the derivative's sources,
runs its layout from synthesis to the GDS and writes every view below into
``build/n16/flow/``. It stops with an error if a file of the set is missing
or empty. ``make n16-views-commit`` copies the abstract and the four timing
views into ``views/im2c_n16/``, where they are committed. The sign-off
configuration compares those five files with the ones the build has just
written (check ``rebuilt``), and found all five equal after commit
``a0e6b91``.

.. list-table:: Hand-off set
   :header-rows: 1

   * - View
     - File
     - Mode and corners
   * - Layout (GDS)
     - ``build/n16/flow/im2c_n16.gds``
     - 
   * - Abstract (LEF)
     - ``views/im2c_n16/im2c_n16.lef``
     - 
   * - Timing views (Liberty)
     - ``views/im2c_n16/im2c_n16.slow.lib``, ``im2c_n16.fast.lib``
     - functional, slow and fast
   * - Timing views (Liberty)
     - ``views/im2c_n16/im2c_n16.scan_shift.slow.lib``,
       ``im2c_n16.scan_shift.fast.lib``
     - scan shift, slow and fast
   * - Netlist
     - ``build/n16/flow/views/im2c_n16.v``
     - 
   * - Parasitics (SPEF)
     - ``build/n16/flow/views/im2c_n16.slow.spef``, ``im2c_n16.fast.spef``
     - slow and fast
   * - Block constraints (SDC)
     - ``build/n16/flow/views/im2c_n16.sdc``
     - functional
   * - Block constraints (SDC)
     - ``build/n16/flow/views/im2c_n16.scan_shift.sdc``
     - scan shift
   * - Register map
     - Interface description, Register map, with the kernel at 16 terms
       (Registers at 16 terms below)
     - 
   * - Stage and fanout reports
     - ``reports/im2c_n16/stages.rpt``, ``reports/im2c_n16/fanout.rpt``
       (``make n16-checks``)
     - slow
   * - Power feeds assumed by the IR figure
     - ``signoff/im2c_n16.toml``, table ``[power]`` (``make n16-power-sources``)
     - 

Every view carries the name ``im2c_n16``, so a chip library can never mix
them with the views of ``im2c``, and a chip netlist instantiates
``im2c_n16``.

.. list-table:: Names in the views
   :header-rows: 1

   * - View
     - Where the name stands
     - Name
   * - GDS
     - top cell
     - ``im2c_n16``
   * - LEF
     - ``MACRO`` of ``CLASS BLOCK``
     - ``im2c_n16``
   * - Liberty, functional
     - cell, library
     - ``im2c_n16``, in ``im2c_n16_slow`` and ``im2c_n16_fast``
   * - Liberty, scan shift
     - cell, library
     - ``im2c_n16``, in ``im2c_n16_scan_shift_slow`` and
       ``im2c_n16_scan_shift_fast``
   * - Netlist
     - top module
     - ``im2c_n16``
   * - SPEF, slow and fast
     - ``*DESIGN``
     - ``im2c_n16``
   * - SDC, both modes
     - ``current_design``
     - ``im2c_n16``

The view-name check (``make n16-check-top-names``) read these eleven files,
the synthesized netlist and the routed DEF, and found ``im2c_n16`` in all
13 (own checks after commit ``b5f4ca3``). The derivative's sign-off runs LVS
on the same GDS (run 24: 12 of 12, 132 ports).

Each Liberty view and each SPEF file is written in a session of its own at
its corner, from the final database (``build/n16/flow/12_finish.odb``). The
SPEF files come from the kit's nominal extraction rules, with every
capacitance scaled by 1.12 (slow) or 0.88 (fast), as for ``im2c``. The
netlist holds every cell of the layout, fill cells included.

The two SDC files are written from the routed database out of each mode's
constraints (``constraints/func.sdc``, ``constraints/shift.sdc``) without
the driving cells. Each port budget is given against the clock arrival at
one register clock pin of its domain (``-reference_pin``), the pin that the
constraints' mean-arrival reference resolves to:
``u_rls.u_lane0.stage2_a_high_clone2[10]$_DFF_P_/CLK`` for ``clk_dsp`` and
``u_ring.out_data[0]$_DFFE_PP_/CLK`` for ``clk_ring``. The timing views are
written from the same constraints, so ``scan_en``, which each mode holds
constant, has no arc in any of them.

.. list-table:: Modes
   :header-rows: 1

   * - 
     - Functional (``func``)
     - Scan shift (``shift``)
   * - ``clk_dsp``, ``clk_ring``
     - 7.518 ns, 25 ns
     - 40 ns, 40 ns
   * - ``scan_en``
     - 0
     - 1
   * - Port budgets, each way
     - receive and output 3.0 ns, transmit 4.1 ns, ring 12.5 ns, scan
       3.0 ns
     - 16 ns on every port (40 % of the period)

The scan shift views differ from the functional views only by fractions of
a picosecond. 247 of the 718 tables of the slow view and 222 of the fast
view differ at all, by at most 0.20 ps and 0.06 ps. The timer's case
analysis on ``scan_en`` does not remove the flops' data or scan arcs, so
the same paths set the port arcs in both modes. What differs between the
modes is the constraints in the table above, not the views. Time the scan
ports with the shift views and the shift constraints.

The timing-view check (``make n16-check-timing_model``) times every port of
the routed block at both corners in both modes, on the same parasitics and
constraints as the views, and compares the setup and hold of each input,
the clock-to-output delays and the clock insertion delays with the four
views. It gave ``TIMING_MODEL PASS 4 corners, 2040 arcs within 1 % or 5 ps,
largest difference -2.43 ps (slow early scan_out[0] clk_dsp rise)`` (own
checks after commit ``b5f4ca3``). Run 24, with the functional views alone,
gave 1020 arcs and the same largest difference.

.. list-table:: Timing views against the block, largest difference (ps)
   :header-rows: 1

   * - Group
     - Arcs a view
     - Functional, slow
     - Functional, fast
     - Shift, slow
     - Shift, fast
   * - clock insertion
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``out_*``
     - 132
     - +1.80
     - +1.37
     - +1.81
     - +1.37
   * - ``ring_*``
     - 72
     - +0.86
     - +1.24
     - +0.86
     - +1.24
   * - resets
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``rx_*``
     - 132
     - -0.01
     - -0.01
     - -0.01
     - -0.01
   * - ``scan_*``
     - 64
     - -2.43
     - +1.34
     - -2.43
     - +1.34
   * - ``tx_*``
     - 100
     - -0.01
     - -0.01
     - +0.01
     - +0.01

Outline, pins and blockages
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner, 2364.00 um wide (east-west) and 1489.32 um high, 3,520,752 um2. The
derivative's locked limits hold the die to at most 3,520,800 um2. The core
is 2343.84 x 1466.64 um, 10.08 um inside the die on the east and west and
11.34 um on the north and south. The memories sit in the four corners, as
in ``im2c``, and the north and south pins use the gaps between them.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Corner
     - Box (um)
     - Pins face
   * - ``u_bank0``
     - south-west
     - 10.08, 11.34 to 712.91, 148.31
     - north
   * - ``u_bank1``
     - south-east
     - 1651.09, 11.34 to 2353.92, 148.31
     - north
   * - ``u_history``
     - north-west
     - 10.08, 1359.20 to 794.56, 1477.98
     - south
   * - ``u_rx_window``
     - north-east
     - 1569.44, 1413.62 to 2353.92, 1477.98
     - south

Signal pins are 0.2 um wide and 0.72 um deep, at a pitch of 0.96 um on
Metal2 (north and south edges) and 0.84 um on Metal3 (west and east
edges). Each edge holds ``im2c``'s pins in ``im2c``'s order
(``flow/n16/pin_order.txt``), but at the derivative's own positions, so do
not reuse ``im2c``'s coordinates. The tables below were read from
``views/im2c_n16/im2c_n16.lef``. A span runs from the first pin's lower
edge to the last pin's upper edge.

.. list-table:: North edge, Metal2
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
   * - ``tx_i[11:0]``, ``tx_q[11:0]``, ``tx_valid``
     - 25
     - x = 815.42 to 838.66

.. list-table:: West edge, Metal3
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
   * - ``rx_valid``
     - 1
     - y = 778.16 to 778.36
   * - ``rx_i[15:0]``, ``rx_q[15:0]``
     - 32
     - y = 818.48 to 844.72

.. list-table:: East edge, Metal3
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
   * - ``out_valid``, ``out_q[15:0]``, ``out_i[15:0]``
     - 33
     - y = 817.64 to 844.72

.. list-table:: South edge, Metal2, west to east
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
   * - ``scan_in[3:0]``
     - 4
     - x = 732.86 to 735.94
   * - ``rst_dsp_n``
     - 1
     - x = 736.70 to 736.90
   * - ``scan_en``
     - 1
     - x = 737.66 to 737.86
   * - ``clk_dsp``
     - 1
     - x = 738.62 to 738.82
   * - ``scan_out[7]``
     - 1
     - x = 739.58 to 739.78
   * - ``scan_out[0]``, ``[3]``, ``[4]``, ``[2]``, ``[6]``, ``[5]``
     - 6
     - x = 1182.14 to 1189.06
   * - ``scan_out[1]``, ``scan_in[4]``, ``scan_in[5]``
     - 3
     - x = 1204.22 to 1206.34
   * - ``scan_in[6]``
     - 1
     - x = 1229.18 to 1229.38
   * - ``scan_in[7]``
     - 1
     - x = 1605.50 to 1605.70
   * - ``clk_ring``
     - 1
     - x = 1612.22 to 1612.42
   * - ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``,
       ``ring_out_frame``, ``rst_ring_n``
     - 19
     - x = 1613.18 to 1630.66

Every layer from Metal1 to TopMetal1 is blocked over the whole outline by
one ``OBS`` shape each, so you can route across the block on TopMetal2
only. The signal pins are reached from outside the outline on their own
layer. The receive and output pins face the abutting receive decimator and
the channel filter at nearly the same height, so both can abut with
straight Metal3 wires. The transmit tap is routed across the die from the
transmit front end and has the larger input budget (4.1 ns) for that
reason.

The abstract declares no halo. Inside the block, each memory has a keep-out
of 20 um for cells (``MACRO_HALO``), which the abstract's blockages
already cover. Leave room outside the outline for the wires that reach each
pin group on its own layer.

Power
^^^^^

The supply pins are vertical TopMetal1 straps over the full height, drawn
from the same flow settings as for ``im2c`` (``GRID_STRAP_WIDTH``,
``GRID_STRAP_PITCH``, ``GRID_STRAP_OFFSET`` in ``flow/config.mk``). VSS and
VDD alternate 37.8 um apart. Inside the block, Metal1 followpins 0.44 um
wide feed the cell rows, and Metal5 straps 2.0 um wide at a pitch of 20 um
join each memory's Metal4 supply pins to the TopMetal1 straps.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First center x (um)
     - Length (um)
   * - ``VDD``
     - TopMetal1
     - 31
     - 2.2
     - 75.6
     - 61.48
     - 1489.32
   * - ``VSS``
     - TopMetal1
     - 31
     - 2.2
     - 75.6
     - 23.68
     - 1489.32

You connect the block from horizontal TopMetal2 straps of the chip grid,
with a TopVia2 array at every crossing of a TopMetal2 strap with a
TopMetal1 strap of its net. The IR figure assumes a feed at each such
crossing, every 100 um from y = 50 um to y = 1450 um. That is 15 rows on 31
straps, 465 feeds on ``VDD`` and 465 on ``VSS``, the ``[power]`` sources of
``signoff/im2c_n16.toml``, generated by ``scripts/power_sources.py``
(``make n16-power-sources``). Your grid must therefore cross the block with
TopMetal2 straps of each net at a pitch of 100 um or less.

The specification allows a static drop of 3 % of the supply on each rail,
shared between the block and the chip, since the two drops add. The table
gives the block's part from run 24's IR check at the typical corner and
what is left for your grid from the supply to the feeds. As for ``im2c``,
each rail is loaded with the whole power of the reference workload, so the
current is derived as 94.67 mW / 1.20 V.

.. list-table:: Static drop per rail at 1.20 V
   :header-rows: 1

   * - Rail
     - Current (mA)
     - Block drop (mV)
     - Block drop (%)
     - Left for the chip (%)
     - Left for the chip (mV)
   * - ``VDD``
     - 78.9
     - 0.94
     - 0.079
     - 2.92
     - 35.1
   * - ``VSS``
     - 78.9
     - 1.32
     - 0.110
     - 2.89
     - 34.7

The figures are static and average over the workload. Run 24 does not
record where the worst drop lies. Dynamic drop, the slow corner's supply
and glitch power were not analyzed.

Clocks
^^^^^^

The block has two clocks, each with its own tree from its south pin.
``clk_dsp`` runs at 133 MHz (7.518 ns) and clocks everything but the ring
node. ``clk_ring`` runs at 40 MHz (25 ns), is asynchronous to ``clk_dsp``
and clocks the ring node only. The two meet only at the ring handshake,
through synchronizers inside the block.

The register insertion delay below is the clock arrival at the register
clock pins from the block's clock pin, midway between early and late, as
``make n16-paths`` reports it on the release layout (run 25). It is timed with the
``sg13g2_buf_4`` driver that the block constraints put on every input,
clock pins included, whereas the Liberty views assume no driver. Spread is
the most less the least.

.. list-table:: Register insertion delay, mode func (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Least
     - Mean
     - Most
     - Spread
   * - ``clk_dsp``
     - slow
     - 12,452
     - 1.540
     - 1.664
     - 1.794
     - 0.254
   * - ``clk_dsp``
     - fast
     - 12,452
     - 0.609
     - 0.672
     - 0.717
     - 0.108
   * - ``clk_ring``
     - slow
     - 294
     - 0.810
     - 0.823
     - 0.836
     - 0.026
   * - ``clk_ring``
     - fast
     - 294
     - 0.335
     - 0.343
     - 0.345
     - 0.011

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin. At the port conditions of
the timing-view check they read as below in both modes, equal to the
block's own (own checks after commit ``b5f4ca3``).

.. list-table:: Liberty insertion delay, least to most (ns)
   :header-rows: 1

   * - Clock
     - Edge
     - Slow
     - Fast
   * - ``clk_dsp``
     - rise
     - 0.663 to 1.622
     - 0.287 to 0.665
   * - ``clk_dsp``
     - fall
     - 0.666 to 1.539
     - 0.292 to 0.643
   * - ``clk_ring``
     - rise
     - 0.718 to 0.744
     - 0.305 to 0.316
   * - ``clk_ring``
     - fall
     - 0.707 to 0.728
     - 0.303 to 0.313

The least ``clk_dsp`` arrival in the views lies well below the registers'
because the tree clocks the memories ahead of the register mean on purpose,
which buys setup on the memory read paths. For the same reason the timer's
path skew on ``clk_dsp`` is larger than the register spread: 1.060 ns for
setup and -0.914 ns for hold at the slow corner. The derivative's clock
stage taps each memory from the latest tree net that still gives the
0.7 ns lead that the flow asks for (``MACRO_CLOCK_LEAD``), and every memory
reached it. The lead is the register mean less the memory clock arrival
(``make n16-leads`` on run 24's layout).

.. list-table:: Memory clock lead (ns)
   :header-rows: 1

   * - Memory
     - Slow
     - Fast
   * - ``u_bank0``
     - 0.829
     - 0.334
   * - ``u_bank1``
     - 0.768
     - 0.291
   * - ``u_history``
     - 0.752
     - 0.288
   * - ``u_rx_window``
     - 0.801
     - 0.318

The memories' own checks allow a lead of 0.56 to 3.36 ns at the slow corner
and 0.25 to 5.80 ns at the fast corner (specification, Derivative im2c_n16,
Memory clock), so the 0.7 ns asked for lies 0.14 ns above the lower end at
the slow corner. The taps are set once in the clock stage and not trimmed
after routing.

Of the ``clk_dsp`` registers, 5,706 (45.8 %) are clocked through one of 128
clock gates (``sg13g2_slgcp_1``). Each gate's test enable is ``scan_en``, so
every gate is open during scan shift. No ``clk_ring`` register is gated.
The gates are inside the block and need nothing from you.

The port budgets (Interface description, Ports) count from the mean clock
arrival at the block's registers, not from its clock pins. Your registers
that talk to the block must therefore be clocked in step with the block's
register mean, that is, your tree must balance each block clock pin as a
sink with an insertion delay of 1.664 ns (slow) or 0.672 ns (fast) for
``clk_dsp``, and 0.823 ns or 0.343 ns for ``clk_ring``. Do not balance
against the least or most value of the Liberty views, which span the early
memory pins, and do not reuse ``im2c``'s figures. Timing the chip with the
Liberty views needs no extra latency on the block's clock pins, because
their port arcs already hold the insertion delay.

Scan
^^^^

Every register is a scan flop. There are eight chains, ``scan_in[k]`` to
``scan_out[k]``, with the lengths that the scan stitch stage logged
(``build/n16/flow/5_scan_stitch.log``). The ``clk_dsp`` chains are balanced
within one flop, and no chain mixes the two clocks. In run 24 the scan
check shifted a pattern through all eight chains of the routed netlist and
read back exactly their lengths, 12,746 flops in all.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``clk_dsp``
     - 1,779 each
   * - 6
     - ``clk_dsp``
     - 1,778
   * - 7
     - ``clk_ring``
     - 294

In shift mode (``constraints/shift.sdc``) both clocks run at 25 MHz
(40 ns), ``scan_en`` is held at 1, and every port has 16 ns each way. In
functional mode ``scan_en`` must be 0. ``scan_en`` reaches the flops through
its own tree of ``sg13g2_buf_4`` buffers with at most 8 loads each. Time
the scan ports with the shift views and ``im2c_n16.scan_shift.sdc``. Run 24
gave a worst setup slack of +5.798 ns at the slow corner and a worst hold
slack of +0.074 ns at the fast corner in shift mode. No capture mode is
constrained and no test patterns were generated for this release. The
memories stay black boxes to scan, as in ``im2c`` (Memory test).

Registers at 16 terms
^^^^^^^^^^^^^^^^^^^^^

The register map is the one in the interface description, the memory test
registers (0x10 to 0x13) included. Weight k of each kernel stays at
``KERNEL_I[k]`` (0x40 + k) and ``KERNEL_Q[k]`` (0x60 + k), with k from 0 to
15.

.. list-table::
   :header-rows: 1

   * - k
     - ``im2c_n16``
     - ``im2c`` (N = 12)
   * - 0 to 10
     - products 0 to 10
     - products 0 to 10
   * - 11
     - I(n) I(n-3)
     - bias
   * - 12
     - Q(n) Q(n-3)
     - not a register, reads 0
   * - 13
     - I(n) Q(n-3)
     - not a register, reads 0
   * - 14
     - Q(n) I(n-3)
     - not a register, reads 0
   * - 15
     - bias
     - not a register, reads 0

If your software loads a fixed kernel written for ``im2c``, it must move
the bias weight from k = 11 to k = 15 before it writes the kernel to
``im2c_n16``. ``STEP_INTERVAL`` resets to 80, which at 16 terms is also its
minimum, so a write below 80 stores 80 (45 in ``im2c``). ``STEP_CYCLES``
reads up to 477 on the reference workload (run 24).

Changes from release 1.2 to release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 is a layout of its own, not an ECO. Its RTL is release 1.2's,
both memory test patches included, with the top renamed and ``NUM_TERMS``
at 16 by default (the patches in ``derivative/n16``). For the chip:

- Every view is named ``im2c_n16`` (The package), and a chip netlist must
  instantiate ``im2c_n16``.
- The kernel holds the four lag-3 weights at k = 11 to 14 and the bias at
  k = 15 (Registers at 16 terms). A window step takes 477 cycles of the 640
  that 16 terms allow, against 301 of 360 in release 1.2, and
  ``STEP_INTERVAL`` keeps its reset value of 80, now its minimum.
- The latencies are unchanged: 18 cycles from a TX tap to the replica and
  2 from RX in to the cancelled output, each constant.
- The die is 2364.00 x 1489.32 um, 9.3 % larger than ``im2c``'s
  2259.84 x 1425.06 um. The pins keep their order on every edge at new
  positions, the memories keep their corners, and the blockages are those
  of ``im2c``. There are 31 straps of each net against 29 and 30, and the
  IR figure assumes 465 feeds a net against 406 and 420.
- The ports, the ring protocol, the other registers and the memory test
  (5128 cycles with every memory selected) are those of release 1.2.
- Power on the reference workload is 94.67 mW against 82.999 mW, and the
  static IR drop 0.110 % (VSS) against 0.103 %.
- Worst setup slack at the slow corner is +0.724 ns in mode func, against
  +0.340 ns, and worst hold slack at the fast corner +0.074 ns (at
  ``u_rx_window``'s ``A_DIN[62]``), against +0.082 ns.
- The clock balance point is 1.664 ns (slow) and 0.672 ns (fast) for
  ``clk_dsp`` (Clocks). Every memory is clocked 0.75 to 0.83 ns ahead of the
  register mean at the slow corner, where release 1.0 reached the 0.7 ns
  only at the history memory.
- The scan chains hold 1,778 or 1,779 flops on ``clk_dsp`` (release 1.2:
  1,588 or 1,589), and chain 7 keeps its 294.
- Timing views come in both modes, functional and scan shift, at both
  corners, with the constraints of both modes.
- Two fixes in released RTL files came with the derivative. ``7fb6744``
  widens the gain unit's index compares to five bits, since at 16 terms a
  4-bit compare with ``NUM_TERMS`` is zero and the kernel never adapted.
  ``1a1457f`` gives the product former's lag-3 registers reset copies of
  their own above 12 terms, since the shared copies drove 24 loads at 16
  terms. Releases 1.0, 1.1 and 1.2 synthesize to the same netlists byte for
  byte after both (run 20) and rebuild to the same routed DEFs (run 23).

Releases 1.0 to 1.2: im2c
-------------------------

Unless a figure names another source, the figures of this part come from
the layout of run 08 (Run 08: limiting paths and clock trees of the final
layout), which ``make back`` rebuilt from the sources of commit
``6878f74``. Release 1.0 is commit ``83dc9f9``. Its release run (run 10)
rebuilt the same layout from an empty build folder, with a routed DEF equal
byte for byte to that of run 08, and gave SIGNOFF PASS with the
timing-view check passing on it, so the figures hold for the release.

Release 1.1 is commit ``f9764ad``: the same layout with the memory test
added by a functional ECO (Changes from release 1.0 to release 1.1). Its
figures name runs 12 and 13, and where a section gives none for it,
release 1.0's figure holds for it too. Release 1.2 is commit ``29cd99f``:
release 1.1's layout with a second ECO (Changes from release 1.1 to
release 1.2), whose figures name runs 16 to 18.

The package
^^^^^^^^^^^

``make views`` writes every view from the final database
(``build/flow/12_finish.odb``) into ``build/flow/views/``, and
``make views-commit`` copies the abstract and the two timing views into
``views/``, where they are committed. In all three releases the macro is
named ``im2c``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Corners
   * - Layout (GDS)
     - ``build/flow/im2c.gds``
     - ``make gds``
     - 
   * - Abstract (LEF)
     - ``views/im2c.lef``
     - ``make views``
     - 
   * - Timing model (Liberty)
     - ``views/im2c.slow.lib``, ``views/im2c.fast.lib``
     - ``make views``
     - slow, fast
   * - Netlist
     - ``build/flow/views/im2c.v``
     - ``make views``
     - 
   * - Parasitics (SPEF)
     - ``build/flow/views/im2c.slow.spef``, ``build/flow/views/im2c.fast.spef``
     - ``make views``
     - slow, fast
   * - Block constraints, mode ``func``
     - ``build/flow/views/im2c.sdc``
     - ``make views``
     - 
   * - Register map
     - Interface description, Register map
     - 
     - 
   * - Stage report
     - ``reports/stages.rpt``
     - ``make checks``
     - slow
   * - Fanout report
     - ``reports/fanout.rpt``
     - ``make checks``
     - 
   * - Power feeds assumed by the IR figure
     - ``signoff/im2c.toml``, table ``[power]``
     - ``make power-sources``
     - 
   * - Release 1.1: layout, netlist, SPEF, SDC
     - ``build/eco/mbist/flow/im2c.gds``, ``build/eco/mbist/flow/views/``
     - ``make eco-back``
     - slow, fast
   * - Release 1.1: abstract and timing models
     - ``views/im2c_mbist/im2c.lef``, ``.slow.lib``, ``.fast.lib``
     - ``make eco-views-commit``
     - slow, fast
   * - Release 1.1: stage and fanout reports
     - ``reports/im2c_mbist/``
     - ``make eco-checks``
     - slow
   * - Release 1.2: layout, netlist, SPEF, SDC
     - ``build/eco/mbist2/flow/im2c.gds``, ``build/eco/mbist2/flow/views/``
     - ``make eco2-back``
     - slow, fast
   * - Release 1.2: abstract and timing models
     - ``views/im2c_mbist2/im2c.lef``, ``.slow.lib``, ``.fast.lib``
     - ``make eco2-views-commit``
     - slow, fast
   * - Release 1.2: stage and fanout reports
     - ``reports/im2c_mbist2/``
     - ``make eco2-checks``
     - slow

Each Liberty view and each SPEF file is written in a session of its own at
its corner. The SPEF files come from the kit's nominal extraction rules,
with every capacitance scaled by 1.12 (slow) or 0.88 (fast) through the
``*C_UNIT`` line, as the sign-off timing does. The Liberty views are
written in mode ``func`` from the block constraints without their driving
cells, so ``scan_en``, which that mode holds at 0, has no arc in them.
``im2c`` has no timing views of the scan shift mode.
``make check-timing_model`` times every port of the routed block at both
corners and compares it with the views. On the layout of run 08 it found
all 1020 setup, hold, clock-to-output and insertion arcs within 1 % or
5 ps of the block, the largest difference being 2.88 ps.

The netlist holds every cell of the layout, fill cells included. The
stage and fanout reports are renewed only from the finished layout, and
each names its database and commit in its header.

Outline, pins and blockages
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner, 2259.84 um wide (east-west) and 1425.06 um high. The memories sit
in the four corners. The north and south pins use the gaps between them.
Signal pins are 0.2 um wide and 0.72 um deep, at a pitch of 0.96 um on
Metal2 and 0.84 um on Metal3.

The tables of this section and the strap table of the next one are
generated from ``views/im2c.lef`` of run 08 by
``python3 scripts/lef_summary.py views/im2c.lef``.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - North
     - Metal2
     - 25
     - x = 815.42 to 838.66
     - ``tx_i[11:0]``, ``tx_q[11:0]``, ``tx_valid``
   * - West
     - Metal3
     - 33
     - y = 784.88 to 811.96
     - ``rx_i[15:0]``, ``rx_q[15:0]``, ``rx_valid``
   * - East
     - Metal3
     - 33
     - y = 784.88 to 811.96
     - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``
   * - South
     - Metal2
     - 4
     - x = 732.86 to 735.94
     - ``scan_in[3:0]``
   * - South
     - Metal2
     - 1
     - x = 964.22 to 964.42
     - ``rst_dsp_n``
   * - South
     - Metal2
     - 1
     - x = 1057.34 to 1057.54
     - ``scan_en``
   * - South
     - Metal2
     - 1
     - x = 1182.14 to 1182.34
     - ``clk_dsp``
   * - South
     - Metal2
     - 8
     - x = 1312.70 to 1323.46
     - ``scan_out[7:0]``
   * - South
     - Metal2
     - 24
     - x = 1504.70 to 1526.98
     - ``clk_ring``, ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``, ``ring_out_frame``, ``rst_ring_n``, ``scan_in[7:4]``

.. list-table:: Blockages
   :header-rows: 1

   * - Layer
     - Blockage shapes
     - Share of the block
   * - Metal1
     - 1
     - 100.0 %
   * - Metal2
     - 1
     - 100.0 %
   * - Metal3
     - 1
     - 100.0 %
   * - Metal4
     - 1
     - 100.0 %
   * - Metal5
     - 1
     - 100.0 %
   * - TopMetal1
     - 1
     - 100.0 %

Every layer from Metal1 to TopMetal1 is blocked over the whole outline, so
you can route across the block on TopMetal2 only. The signal pins are
reached from outside the outline on their own layer. The receive pins face
the abutting receive decimator and the output pins the channel filter, at
the same height, so both can abut with straight Metal3 wires. The transmit
tap is routed across the die from the transmit front end and has the
larger input budget (4.1 ns) for that reason.

Power
^^^^^

The block's supply pins are vertical TopMetal1 straps over the full
height. They are drawn by the power grid stage from the flow settings
``GRID_STRAP_WIDTH``, ``GRID_STRAP_PITCH`` and ``GRID_STRAP_OFFSET``
(``flow/config.mk``). VSS and VDD alternate 37.8 um apart.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First center x (um)
     - Length (um)
   * - ``VDD``
     - TopMetal1
     - 29
     - 2.2
     - 75.6
     - 61.48
     - 1425.06
   * - ``VSS``
     - TopMetal1
     - 30
     - 2.2
     - 75.6
     - 23.68
     - 1425.06

Inside the block, Metal1 followpins 0.44 um wide feed the cell rows, and
Metal5 straps 2.0 um wide at a pitch of 20 um join each memory's Metal4
supply pins to the TopMetal1 straps.

You connect the block from horizontal TopMetal2 straps of the chip grid,
with a TopVia2 array at every crossing of a TopMetal2 strap with a
TopMetal1 strap of its net. The block's IR drop was judged with a feed at
each such crossing, every 100 um from y = 50 um to y = 1350 um, which
gives 406 feeds on VDD and 420 on VSS. These are the ``[power]`` sources of
the sign-off configuration, generated by ``scripts/power_sources.py``
(``make power-sources``). Your grid must therefore cross the block with
TopMetal2 straps of each net at a pitch of 100 um or less.

The specification allows a static drop of 3 % of the supply on each rail,
shared between the block and the chip, since the two drops add. The
table gives the block's part and what is left for your grid from the
supply to the feeds. The drops come from the sign-off command's power and
IR checks run on the layout of run 08 at the typical corner
(``signoff run signoff/im2c.toml --only power,ir``). They equal those of
runs 07 and 10 (81.4 mW, 1.23 mV on VDD). The IR check loads each rail with the
whole power of the workload below, so the current per rail is derived as
81.44 mW / 1.20 V.

.. list-table:: Static drop per rail at 1.20 V
   :header-rows: 1

   * - Rail
     - Current (mA)
     - Block drop (mV)
     - Block drop (%)
     - Left for the chip (%)
     - Left for the chip (mV)
   * - ``VDD``
     - 67.9
     - 1.23
     - 0.10
     - 2.90
     - 34.8
   * - ``VSS``
     - 67.9
     - 1.13
     - 0.09
     - 2.91
     - 34.9

The worst drop on both rails lies at the output buffers on the east edge
(x = 2248.8 um, y = 805 to 809 um). The figures are static and average
over the workload. Dynamic drop, the slow corner's supply and glitch power
were not analyzed.

Clocks
^^^^^^

The block has two clocks, each with its own tree from its south pin.
``clk_dsp`` runs at 133 MHz (7.518 ns) and clocks everything but the ring
node. ``clk_ring`` runs at 40 MHz (25 ns), is asynchronous to ``clk_dsp``
and clocks the ring node only. The two meet only at the ring handshake,
through synchronizers inside the block.

Insertion delay below is the clock arrival at the register clock pins from
the block's clock pin, midway between early and late, as ``make paths``
reports it in ``build/paths/clock_trees.txt`` (run 08). It is timed with
the ``sg13g2_buf_4`` driver that the block constraints put on every input,
clock pins included, whereas the Liberty views assume no driver. Register
skew is the most less the least.

.. list-table:: Register insertion delay, mode func (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Least
     - Mean
     - Most
     - Register skew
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

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, indexed by the transition
at the pin. At zero transition the rising-edge values are as below. The
timing-model check (``make check-timing_model``) read them on the layout
of run 08 and found them equal to the block's own.

.. list-table:: Liberty insertion delay, rising edge, zero transition (ns)
   :header-rows: 1

   * - Clock
     - Slow, least to most
     - Fast, least to most
   * - ``clk_dsp``
     - 0.580 to 1.465
     - 0.256 to 0.614
   * - ``clk_ring``
     - 0.658 to 0.672
     - 0.280 to 0.287

The least ``clk_dsp`` arrival in the views is well below that of the
registers because it is the memories' clock pins. The tree clocks them
ahead of the register leaves on purpose (0.35 to 0.77 ns at the slow
corner in run 08), which buys setup on the memory read paths. For the same
reason the timer's path skew on ``clk_dsp`` is larger than the register
skew: 0.980 ns for setup and -0.897 ns for hold at the slow corner.

Of the ``clk_dsp`` registers, 3,930 (37.4 %) are clocked through one of
95 clock gates (``sg13g2_slgcp_1``). Each gate's test enable is
``scan_en``, so every gate is open during scan shift. No ``clk_ring``
register is gated. The gates are inside the block and need nothing from
you.

The port budgets (Interface description, Ports) count from the mean clock
arrival at the block's registers, not from its clock pins. The port
registers lay within 0.091 ns of that mean in run 10. Your registers that
talk to the block must therefore be clocked in step with the block's
register mean, that is, your tree must balance each block clock pin as a
sink with an insertion delay of 1.428 ns (slow) or 0.594 ns (fast) for
``clk_dsp``, and 0.750 ns or 0.312 ns for ``clk_ring``. Do not balance
against the least or most value of the Liberty views, which span the
early memory pins. Timing the chip with the Liberty views needs no extra
latency on the block's clock pins, because their port arcs already hold
the insertion delay. Releases 1.1 and 1.2 moved the balance point (Release
history).

Scan
^^^^

Every register is a scan flop. There are eight chains, ``scan_in[k]`` to
``scan_out[k]``, with the lengths that the scan stitch stage of run 08
logged (``build/flow/5_scan_stitch.log``). The ``clk_dsp`` chains are
balanced within one flop. No chain mixes the two clocks, and none ends on
the first stage of a synchronizer. In run 10 the scan check
(``make check-scan``) shifted a pattern through all eight chains on the
routed netlist and read back exactly their lengths.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.0
     - Flops, release 1.1
     - Flops, release 1.2
   * - 0
     - ``clk_dsp``
     - 1,500
     - 1,588
     - 1,588
   * - 1 to 3
     - ``clk_dsp``
     - 1,499 each
     - 1,588 each
     - 1,589 each
   * - 4
     - ``clk_dsp``
     - 1,499
     - 1,588
     - 1,588
   * - 5
     - ``clk_dsp``
     - 1,499
     - 1,587
     - 1,589
   * - 6
     - ``clk_dsp``
     - 1,499
     - 1,587
     - 1,588
   * - 7
     - ``clk_ring``
     - 294
     - 294
     - 294

Release 1.1's 620 new flops were spliced into chains 0 to 6 by the ECO's
scan stage (``build/eco/mbist/flow/4_scan.log``), near the memories whose
engines they belong to, and ``make eco-checks`` shifted through all eight
chains of the ECO's routed netlist (run 12). Release 1.2 adds six engine
flops, spliced into chains 1, 2, 3, 5 and 6 by its own scan stage
(``build/eco/mbist2/flow/4_scan.log``). No engine flop is the first or last
flop of a chain, so the scan ports keep their timing.

In shift mode (``constraints/shift.sdc``) both clocks run at 25 MHz
(40 ns), ``scan_en`` is held at 1, and every port has 16 ns each way. In
functional mode ``scan_en`` must be 0. ``scan_en`` reaches the flops
through its own tree of ``sg13g2_buf_4`` buffers with at most 8 loads each.
The Liberty views of ``im2c`` cover mode ``func`` only, so you time the
scan ports in shift mode from the netlist and SPEF or against the 16 ns
budgets. No capture mode is constrained and no test patterns were
generated for releases 1.0 to 1.2.

Resets
------

Both macros reset alike. ``rst_dsp_n`` and ``rst_ring_n`` are active low
and asynchronous. Each enters its own domain through a synchronizer
(``reset_sync``, two flops cleared at once and released on the second clock
edge), behind which the reset acts synchronously. Both clocks must
therefore run while a reset is low and after it rises. You need no reset
synchronizer of your own. The reset wires are bounded to 7.5 ns in the
block constraints and have no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After it rises
   * - ``rst_dsp_n``
     - Valids sampled from the third rising edge of ``clk_dsp`` after the
       fall are ignored, and ``out_valid`` is low. Weights, matrix and
       alignment return to their reset values. The ring keeps forwarding,
       and frames for this node leave with the done bit clear.
     - A valid is accepted from the fourth rising edge of ``clk_dsp`` after
       the edge that first samples ``rst_dsp_n`` high.
   * - ``rst_ring_n``
     - The ring output is idle (zero, frame low) from the second rising edge
       of ``clk_ring`` after the fall, bytes are dropped, and the DSP keeps
       cancelling. A frame whose header has not left by then is lost, and
       its access may have been made.
     - Bytes are forwarded from the third rising edge of ``clk_ring``. No
       frame is decoded until ``ring_in_frame`` has been sampled low once.

A write requests its register access when its last byte arrives, and a
read when its address byte arrives. A request that comes while either
domain is in reset, or while the handshake between them is still
recovering, is not made, and its frame leaves with the done bit clear. A
request that comes once both domains have worked again for six
``clk_ring`` cycles is served, and one that comes within those six cycles
may or may not be, as the done bit tells. Each domain works again from the
edge in the table above at which it takes samples or bytes again. A frame that leaves with the done
bit clear has made no access, so your ring master must check the done bit
and repeat a frame that returns it clear, and the repeat acts once. The full
rules are in the interface description (Sample streams, Ring frames) and
the specification (Register ring, Clocks, resets and modes).

Memory test
-----------

Releases 1.1, 1.2 and 2.0 test every memory array at speed with its own
march engine (specification, Memory test). Release 2.0 has release 1.2's
test, which covers every address whatever the number of terms, so the
steps and results below hold for both macros. Your test program runs it
over the ring with ``clk_dsp`` at 133 MHz and ``clk_ring`` running,
``scan_en`` at 0, both resets released and both sample streams running,
since only a boundary pair latches the cleared adapt enable. The registers
are in the interface description (Register map, 0x10 to 0x13).

.. list-table::
   :header-rows: 1

   * - Step
     - Ring frame
     - Why
   * - 1
     - write ``CONTROL`` (0x00) with 0x1: cancel on, adapt off
     - a start is refused while adaptation is on
   * - 2
     - read ``STATUS`` (0x08) until bit 1 (idle) is 1
     - the cleared adapt enable latches only at a boundary pair, so both
       sample streams must run. The next boundary pair comes at most
       ``STEP_INTERVAL`` pairs later (693 cycles at the reset value), or
       later where the boundary spacing holds it, as after a pause in
       both streams or a slip (interface, Sample streams). After a DSP
       reset the latched enable is 1 until then
   * - 3
     - write ``MBIST_CONTROL`` (0x10) with 0xF1: all four memories, start
     - the test takes 5128 cycles of ``clk_dsp`` (38.55 us)
   * - 4
     - read ``MBIST_STATUS`` (0x11) until bit 1 (done) is 1
     - a read while the test runs returns busy (bit 0)
   * - 5
     - read ``MBIST_STATUS``, ``MBIST_FAIL_ADDRESS`` (0x12) and
       ``MBIST_CYCLES`` (0x13)
     - the block passes when bits 7:4 of ``MBIST_STATUS`` are 0 and
       ``MBIST_CYCLES`` reads 5128
   * - 6
     - write ``CONTROL`` with 0x3 to adapt again
     - the solver restarts at the first boundary after done

If ``MBIST_STATUS`` bit 2 (refused) is set after step 3, the start came
while adaptation was still on, and nothing ran. This is also what you see
when no boundary pair has come since a DSP reset. A failing memory k sets
bit 4 + k and gives its first failing address in bits 7 + 8k to 8k of
``MBIST_FAIL_ADDRESS``, with the march element and background of that
read in ``MBIST_STATUS``. The specification lists which first failure
each kind of fault gives, so a diagnosis can start from those three
fields. The cancel path keeps running on its last kernel during the test.
The test overwrites the matrix, history and window memories, and the
solver restarts from P0 after it, so the cancellation needs about 32 steps
to recover in ``im2c``, as after a DSP reset. In release 2.0 the test found
release 1.2's 23 injected faults at the predicted memory, element and
address (run 24).

Release 1.2's test covers every cell of the four arrays for stuck-at,
transition, address decoder and coupling faults between any two words,
consecutive words of a bank included, in the solid and the alternating
background, on each port in the direction in which the block uses it. On a
bank it also works both ports in one cycle, reading the other page's word
of the column that port B writes, so a write that disturbs a read in the
same column is found. The specification gives the first failure of each
kind of fault (Memory test, Results). The test still takes 5128 cycles. It
leaves untested:

- the byte mask, which is held at all ones as in functional writes,
- the unused port directions: writes on a bank's port A and reads on its
  port B,
- the logic around the memories under scan. The macros stay black boxes to
  scan, since no bypass from a memory's inputs to its read data exists,
  and the memory test checks the paths to and from the arrays only as far
  as the engines drive and capture them,
- retention and faults that only other data backgrounds show,
- a read on port A disturbing a write on port B, and any pairing of the
  two ports other than a word and the word 128 addresses away.

Release 1.1's test also leaves untested on the banks:

- coupling between consecutive addresses where a rise of one word sets the
  next word the march visits, or a fall clears it. In march elements 1 to
  4 port A reads address a+1 in the cycle in which port B writes address
  a, and a+1 is rewritten in the next cycle, so that disturbance is never
  read back. With the two-way column mux consecutive words are neighbouring
  cells of one row. The other two kinds of coupling between them are found,
- a write on port B disturbing a read on port A in the same column, since
  release 1.1 never enables both ports in one column at once.

A DSP reset aborts a test, and every memory test register returns to its
reset value. A ring reset leaves it running, and you read the result once
the ring is out of reset. During scan shift ``scan_en`` holds every
``BIST_EN`` low, and the engines' flops shift with the rest. Scan shift must
not start while a test is busy (``MBIST_STATUS.busy``). Reset the block
first. From release 1.2 on, each engine's clock gate opens for scan shift
through its test enable and otherwise only from the start request to the
posted result, so an idle engine's flops get no clock edge.

Power on the reference workload
-------------------------------

The workload is the testbench run ``test=workload`` listed in each level's
design description (``design.json``, and ``build/n16/design.json`` with the
cases at 16 terms), 100 window steps at the fastest cadence (Verification,
Runs). The sign-off configurations set only the feeds under ``[power]``, so
the command takes its defaults for the rest: the first mode (``func``), the
typical corner and the bench run named ``workload``. It runs the workload
on the final netlist with ``clk_dsp`` at 7.518 ns and ``clk_ring`` at 25 ns,
takes the activity of the whole run (0.55 ms, every pin annotated) and uses
the extracted parasitics. The activity comes from a simulation without cell
delays, so glitch power is left out.

For ``im2c``, run 07 gave 81.4 mW, and the power run on the layout of run
08 named under Power gave 81.44 mW. For ``im2c_n16``, runs 24 and 26 gave
94.67 mW. The parts below come from the sign-off command's power check run
alone on run 24's layout (``--only power``, the routed DEF with run 24's
md5), which gave the same total, 94.667 mW. Release 1.2 draws 82.999 mW
with the memory test idle (Release history).

.. list-table:: Power by part, typical corner (mW)
   :header-rows: 1

   * - Part
     - ``im2c_n16``, release 2.0
     - ``im2c``, release 1.0
   * - Internal
     - 67.71
     - 59.25
   * - Switching
     - 26.94
     - 22.17
   * - Leakage
     - 0.02
     - 0.02
   * - Total
     - 94.67
     - 81.44
   * - of which clock network
     - 18.76
     - 17.38
   * - of which registers
     - 51.75
     - 46.94
   * - of which combinational logic
     - 21.91
     - 16.33
   * - of which memories
     - 2.24
     - 0.79

What stays with the chip
------------------------

For both macros, the chip owns the following:

- TopMetal2, including the straps that feed the block (Power in each part)
  and any routing across it. No block layer above TopMetal1 is used.
- The share of the 3 % static drop that the tables under Power leave for
  your grid.
- Metal fill and the kit's density rules. The sign-off command leaves the
  density rules out of a block's DRC, so they were not run on either macro,
  and metal fill is left to the chip. The fill cells in the netlist are
  the standard cell row fillers.
- The antenna check of the wires that you connect to the pins. Each signal
  pin of the LEF carries its antenna figures (gate and diffusion area,
  partial metal and cut areas on the block's side, the largest ratios), and
  the block's own wires passed the sign-off's antenna check.
- The clock tree up to the block's clock pins, balanced at the register
  mean of each macro (Clocks in each part), and the clocks and resets
  during the memory test.
- A capture mode and the test patterns, which no release constrains or
  generates.

The release runs' DRC leaves out the kit's extra rules, as the sign-off
command does for a release of over 10,000 cells. They were run on release
1.0's routed layout (run 09), on release 1.1's final layout after its clock
trim (862 rules, no violation, 103 min) and on release 1.2's final layout
(862 rules, no violation, 116 min, run 17), each in a sign-off run of DRC
alone (``make eco2-drc-extra`` for release 1.2). The derivative's whole
sign-off runs 22 and 24 ran them on its layout (862 rules, no marker,
6846 s in run 24).

Release history
---------------

Release 1.0
^^^^^^^^^^^

Release 1.0 is commit ``83dc9f9``. Its release run (run 10) gave
``SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults``.
The RTL of release 1.0 was frozen at commit ``a4cee6a`` and changed once
after, at ``02169e7``, for the reason in its commit message. Releases 1.1
and 1.2 leave ``rtl/`` as it is and carry their changes as the patches in
``eco/mbist`` and ``eco/mbist2``, which make applies to a copy.

Release 1.1
^^^^^^^^^^^

Release 1.1 is commit ``f9764ad``, whose release run (run 13) gave::

    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults

Its ECO check (``make check-eco``) missed the clock insertion target, which
stands in ``signoff/pending`` (``eco_clock_insertion``).

.. list-table:: Targets of the memory test ECO (specification, ECO and its targets)
   :header-rows: 1

   * - Target
     - Bound
     - Measured
   * - Test time, every memory selected
     - 5128 cycles
     - 5128 cycles (``mbist_cycles`` of ``test=mbist``)
   * - Injected faults found
     - all, at the predicted memory, element and address
     - 5 of 5, the other memories passing (``test=mbist``)
   * - Released cells moved, resized
     - none
     - 0, 0; 1,226 cells of the replaced cones and ties removed, 4,011
       added
   * - Abstract
     - size, pins and shapes as release 1.0
     - equal, the LEF byte for byte
   * - Added cells by unit
     - counted and named
     - u_regs 1,101, u_history 538, u_bank0 490, u_bank1 489,
       u_rx_window 479, clock tree 261, repair and hold buffers 653
       (``make check-eco``)
   * - ``clk_dsp`` register insertion
     - within 1.327 to 1.540 ns slow, 0.551 to 0.640 ns fast
     - missed: 65 register clock pins outside, up to 1.554 ns slow and
       0.642 ns fast (run 12)
   * - Scan chains
     - 0 to 6 within one flop, chain 7 unchanged
     - 1,588 or 1,587 flops, chain 7 294

Release 1.2
^^^^^^^^^^^

Release 1.2 is commit ``29cd99f``, a second functional ECO on release 1.1's
layout. The banks' march takes two cycles an address and reads the other
page's word of the column in every write cycle, so coupling between
consecutive words and a write disturbing a read in the same column are
found, and each memory test engine is clocked through a gate of its own, so
idle engines take no clock edge. The outline, the pins, the abstract and
the place of every cell of release 1.1 are kept.

``make release`` on that commit, from an empty build folder, rebuilt the
three layouts, each with a routed DEF equal byte for byte to the runs
before, and gave the verdicts below with the sign-off command's release
bars (run 18). Its three sign-off runs side by side ran the machine out of
memory, and the kernel stopped those of ``im2c_mbist`` and
``im2c_mbist2``, so these two ran again on the same build folder, one
after the other (``make signoff-im2c_mbist2`` and
``make signoff-im2c_mbist`` with ``SIGNOFF_OPTIONS=--release``). Since then
``make signoff`` runs at most two levels at once. The verdicts::

    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults

The project's six own checks (fanout, stages, scan, four-state simulation,
utilization, timing views) passed on all three layouts. The ECO checks did
not. Release 1.1's (``make check-eco``) misses its clock insertion target
as before, and release 1.2's (``make check-eco2``) misses the gated engine
flops' arrival range and the port arcs of the timing views, while its
placement, abstract, cells, power and memory test items pass. The three
misses stand in ``signoff/pending``, so ``make release`` ends with an error
and release 1.2 is not signed off on those targets.

.. list-table:: Targets of release 1.2's ECO (specification, Memory test, Release 1.2, ECO on release 1.1)
   :header-rows: 1

   * - Target
     - Bound
     - Measured (runs 17 and 18, ``make check-eco2``)
   * - Test time, every memory selected
     - 5128 cycles
     - 5128 cycles
   * - Injected faults found
     - every one, at the predicted memory, element and address
     - 23 of 23, the other memories passing (``test=mbist``, judged again
       by the ECO check's own march model)
   * - Power, test idle, reference workload
     - at most 83.0 mW
     - 82.999 mW (release 1.1: 87.780, release 1.0: 81.439); by part in
       run 14 and ``make power-breakdown``
   * - Cells of release 1.1 moved, resized
     - none
     - 0, 0; 585 removed (358 of the replaced bank cones, 208 emptied
       leaves and taps of release 1.1, 19 released leaves of port
       registers), 452 added
   * - Abstract
     - LEF byte for byte release 1.0's
     - equal, 132 pins
   * - Gated engine flops' clock arrival
     - within release 1.1's range, 1.332 to 1.553 ns slow and 0.555 to
       0.642 ns fast
     - missed: 16 of 524 outside at the slow corner (up to 1.575 ns) and
       50 at the fast corner (up to 0.656 ns)
   * - Mean register clock arrival
     - within 10 ps of release 1.1's
     - +6.2 ps slow, +3.0 ps fast
   * - Port arcs of the timing views
     - every one within 10 ps of release 1.1's
     - missed: 129 of 710 tables at the slow corner and 15 at the fast one
       over 10 ps, worst -32.5 ps (``rx_i[14]`` hold, slow)
   * - Leaves under a gate
     - at most 8 sinks
     - 8 at most (sign-off electrical check)
   * - Scan chains
     - engine flops none first or last, 0 to 6 within one flop, 7
       unchanged
     - 1,588 or 1,589 flops, no engine flop at an end, chain 7 294

Targets of releases 1.0 to 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Targets (release 1.1: run 13, release 1.2: runs 17 and 18, unless named)
   :header-rows: 1

   * - Target
     - Requirement
     - Release 1.0 (run 10)
     - Release 1.1
     - Release 1.2 (runs 17 and 18)
   * - Clock
     - 133 MHz (7.518 ns)
     - 7.518 ns, both modes
     - 7.518 ns, both modes
     - 7.518 ns, both modes
   * - Setup, slow corner, 5 % OCV
     - met
     - +1.089 ns (func), +5.933 ns (shift)
     - +0.684 ns (func), +5.891 ns (shift)
     - +0.340 ns (func), +5.891 ns (shift)
   * - Hold, slow and fast corners
     - met
     - +0.084 ns (fast)
     - +0.076 ns (fast)
     - +0.082 ns (fast)
   * - TX tap to replica
     - 24 cycles at most, constant
     - 18 cycles, constant
     - 18 cycles, constant
     - 18 cycles, constant
   * - RX in to cancelled out
     - 5 cycles at most, constant
     - 2 cycles, constant
     - 2 cycles, constant
     - 2 cycles, constant
   * - Window step
     - 2.5 N^2 cycles at most (360 at N = 12)
     - 301 cycles
     - 301 cycles
     - 301 cycles
   * - Terms N
     - 12 to 16, nearest the 31,000-cell estimate
     - 12
     - 12
     - 12
   * - Starting utilization
     - 53 %
     - 52.9 % at the floorplan, 56.2 % routed
     - 52.9 % at the floorplan (the outline is release 1.0's)
     - 52.9 % at the floorplan (the outline is release 1.0's)
   * - Outline
     - 1.6:1, long side east-west, die at most 3,220,500 um2 from RTL freeze
     - die 2259.84 x 1425.06 um (3.220 mm2)
     - the same
     - the same
   * - Static IR drop
     - 3 % per rail
     - 0.10 % (1.23 mV), feeds every 100 um
     - 0.105 % (1.26 mV), feeds every 100 um
     - 0.103 % (1.23 mV), feeds every 100 um
   * - Stage balance (lanes, reciprocal, replica filter, cancel path)
     - every stage within 1.5 ns of its pipeline's slowest
     - worst spread 0.69 ns
     - worst spread 0.77 ns (run 12)
     - worst spread 0.76 ns
   * - Register fanout after routing
     - 24 loads at most
     - 21 at most
     - 21 at most (run 12)
     - 21 at most
   * - Cells
     - about 31,000 (estimate)
     - 77,053 logic cells, 10,788 registers
     - 79,471 logic cells, 11,408 registers (patched synthesis)
     - 79,487 logic cells, 11,414 registers (patched synthesis)
   * - Power, reference workload
     - 
     - 81.4 mW
     - 87.8 mW, the memory test idle
     - 83.0 mW (82.999), the memory test idle
   * - Timing views against the routed block
     - within 1 % or 5 ps
     - 1020 arcs, largest difference 2.88 ps
     - 1020 arcs, largest difference 2.87 ps (run 12)
     - 1020 arcs, largest difference 2.87 ps
   * - Mutants caught
     - 85 % of all, 70 % in control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20

Changes from release 1.0 to release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 is release 1.0's layout with the memory test added by a
functional ECO. For the chip:

- The outline, the pins, their order and shapes, and the abstract are
  unchanged. ``views/im2c_mbist/im2c.lef`` equals ``views/im2c.lef`` byte
  for byte, and the macro keeps its name, ``im2c``.
- No pin, clock, reset or clock domain crossing is added. The memory test is
  reached over the ring, and its flops are on ``clk_dsp``.
- The register map gains 0x10 to 0x13 (Interface description, Register
  map). Address 0x10 read 0 in release 1.0 and reads ``MBIST_CONTROL``
  (reset value 0xF0) now.
- The timing views are those of ``views/im2c_mbist``. Their port arcs
  differ from release 1.0's by a few picoseconds, and the timing-view check
  passed on them (run 12).
- The block draws 87.8 mW on the reference workload against 81.4 mW
  (run 13), mostly the clock of the 620 new flops, although the engines
  are idle in that run. The static IR drop is 0.105 % (1.26 mV) against
  0.10 %.
- The clock arrival at the registers moved: ``clk_dsp``'s mean at the slow
  corner is 1.502 ns against 1.483 ns (sign-off's figure), and 65 register
  clock pins lie up to 14 ps outside release 1.0's range (run 12). Balance
  the block's clock pin for release 1.1 with the figures of run 13's
  sign-off report.
- The scan chains 0 to 6 are longer (Scan), chain 7 is unchanged.
- The GDS, the netlist and the SPEF are the ECO's (``make eco-back`` into
  ``build/eco/mbist/flow/``).

Changes from release 1.1 to release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 is release 1.1's layout with a second functional ECO: the
banks' two-cycle march with the read of the other page's word, and one
clock gate per memory test engine. For the chip:

- The outline, the pins, their order and shapes, and the abstract are
  unchanged. ``views/im2c_mbist2/im2c.lef`` equals ``views/im2c.lef`` byte
  for byte, and the macro keeps its name, ``im2c``. No cell of release 1.1
  moved or changed size.
- The register map, the ring protocol and the test sequence are those of
  release 1.1, and a test still takes 5128 cycles. ``MBIST_STATUS`` and
  ``MBIST_FAIL_ADDRESS`` report release 1.2's first failures, which differ
  from release 1.1's for some faults on the banks (specification, Memory
  test, Results).
- Power on the reference workload with the test idle is 82.999 mW against
  87.780 mW in release 1.1 and 81.439 mW in release 1.0 (run 17). The
  engines' flops and the clock leaves under their gates no longer switch.
  What stays above release 1.0 is mostly the register block's memory test
  flops (0.59 mW), the ECO's clock buffers that still run (0.42 mW), the
  gates and their feeds (0.14 mW), the released tree's extra load
  (0.18 mW) and the rerouted nets (0.16 mW) (``make power-breakdown``).
- The clock balance point: the mean register arrival of ``clk_dsp`` moved
  by +6.2 ps at the slow corner and +3.0 ps at the fast corner against
  release 1.1 (``make check-eco2``), within the 10 ps that the chip's tree
  allows for. The latest gated engine flop arrives 21 ps (slow) and 14 ps
  (fast) after release 1.1's latest register.
- The timing views are those of ``views/im2c_mbist2``. 129 of their 710
  port arc tables at the slow corner and 15 at the fast one differ from
  release 1.1's by more than 10 ps, the largest by 32.5 ps (``rx_i[14]``
  hold at the slow corner), because the released registers below the
  leaves that release 1.1's engine flops left arrive earlier. Time the
  block with release 1.2's views, and do not reuse release 1.1's margins
  on the receive and scan ports. The timing-view check passed on them
  (1020 arcs within 2.87 ps of the block).
- Worst setup slack at the slow corner is +0.340 ns (a bank engine's
  path), hold at the fast corner +0.082 ns. The static IR drop is 0.103 %.
- Six flops were added to the scan chains, none at a chain end (Scan).
- The GDS, the netlist and the SPEF are the second ECO's (``make eco2-back``
  into ``build/eco/mbist2/flow/``).

Rebuilding releases 1.0 to 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` rebuilds all three from a clean checkout, and the targets
below rebuild or check one of them. The derivative changed three released
RTL files, the case generator and the Makefile, and after those changes
releases 1.0 to 1.2 still rebuild to their released synthesized netlists
and routed DEFs (run 23).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make back``, ``make views-commit``
     - release 1.0's layout from the RTL to the final database, GDS, views
       and picture, then the committed views in ``views/``
   * - ``make eco-source``, ``make eco-function``
     - the patched RTL, bench and model of release 1.1 in
       ``build/eco/mbist/src``, and the sign-off's function checks on them
   * - ``make eco-back``, ``make eco-views-commit``
     - the memory test ECO on the finished layout, its GDS, views and
       picture, then the committed views in ``views/im2c_mbist/``
   * - ``make eco-checks``, ``make eco-equivalence``
     - the project's own checks and the ECO check on the ECO's layout, and
       its equivalence with the patched RTL
   * - ``make eco2-source``, ``make eco2-function``
     - the patched RTL, bench and model of release 1.2 in
       ``build/eco/mbist2/src``, and the sign-off's function checks on them
   * - ``make eco2-back``, ``make eco2-views-commit``
     - the second ECO on release 1.1's finished layout, its GDS, views and
       picture, then the committed views in ``views/im2c_mbist2/``
   * - ``make eco2-checks``, ``make eco2-equivalence``
     - the project's own checks and the ECO check (``make check-eco2``) on
       the second ECO's layout, and its equivalence with the patched RTL
   * - ``make eco-netlist``, ``make eco2-netlist``
     - the reference netlists against which the sign-off's equivalence
       compares each ECO's layout
   * - ``make power-breakdown``
     - the power of releases 1.1 and 1.2 against release 1.0 (and 1.2
       against 1.1) by part, from the sign-off runs' outputs
   * - ``make eco2-drc-extra``
     - the sign-off DRC of release 1.2 with the kit's extra rules, which a
       release run leaves out

Release 2.1
^^^^^^^^^^^

Release 2.1 is a drop-in for release 2.0: the same macro ``im2c_n16`` with
the same name, function, ports, pins, pin order, outline, memory places,
clocks and constraints, from a new layout of release 2.0's RTL with 31
clock gates added. It draws 76.517 mW on the reference workload against
release 2.0's 94.667 mW and the chip's 83.0 mW. Its sign-off (run 28, the
kit's extra DRC rules included) gave ``SIGNOFF PASS im2c_n16_lp: 31
passed; not applicable: levels, faults, record``, with setup +0.473 ns and
hold +0.078 ns (TNS 0), and every own check passed. With the release bars
the same layout gave ``SIGNOFF PASS im2c_n16_lp: 32 passed; not
applicable: levels, faults``. Its hand-off set
is release 2.0's, built by ``make lp-handoff`` into ``build/n16_lp/flow/``,
with the abstract and the four timing views committed in
``views/im2c_n16_lp/`` (``make lp-views-commit``) and its stage and fanout
reports in ``reports/im2c_n16_lp/``. Release 2.2 supersedes it.

Its changes from release 2.0 were these.

.. list-table:: Power by part, typical corner, mode ``func``, mW (runs 27 and 28)
   :header-rows: 1

   * - Part
     - 2.0 whole run
     - 2.1 whole run
     - 2.0 full-window steps
     - 2.1 full-window steps
   * - Free-running registers
     - 46.13
     - 34.33
     - 48.66
     - 36.87
   * - Gated registers
     - 5.62
     - 6.61
     - 6.23
     - 7.62
   * - Clock tree and gates
     - 18.76
     - 11.32
     - 18.86
     - 11.57
   * - Logic
     - 21.91
     - 22.03
     - 26.07
     - 26.15
   * - Memories
     - 2.24
     - 2.25
     - 5.30
     - 5.30
   * - All
     - 94.67
     - 76.52
     - 105.12
     - 87.52

The full-window steps are the 65th, the first with a downdate, to the
100th of the workload. Plan the supply for the full-window figure.

.. list-table:: Gates and clock trees
   :header-rows: 1

   * - 
     - Release 2.0
     - Release 2.1
   * - Clock gates
     - 128
     - 159
   * - Gated ``clk_dsp`` registers
     - 5,706 of 12,452 (45.8 %)
     - 7,902 of 12,463 (63.4 %)
   * - ``clk_dsp`` tree buffers, leaves, sinks a leaf
     - 4,248, 3,375, 3.69
     - 3,145, 2,453, 5.08
   * - ``clk_ring`` tree buffers, leaves, sinks a leaf
     - 63, 50, 5.88
     - 49, 38, 7.74
   * - Registers
     - 12,746
     - 12,757 (eleven one-cycle flags)

The gates, their registers and enables are tabled in the specification
(Release 2.1). Every new gate takes ``scan_en`` on its test enable, so
scan shift clocks every register as before. The scan chains keep release
2.0's count (7 chains of 1,780 or 1,781 flops on ``clk_dsp``, 294 flops on
``clk_ring``), and the new flags are on them.

**Clock balance point.** You balance your clock tree against the block's
mean register arrival. The routed means of release 2.1 against release
2.0's are ``clk_dsp`` 1.703 ns against 1.664 ns at the slow corner
(+39.2 ps) and 0.692 against 0.672 ns at the fast corner (+19.9 ps), and
``clk_ring`` 0.818 against 0.823 ns and 0.336 against 0.343 ns. The slow
``clk_dsp`` mean misses the 20 ps that release 2.1 aimed at, so you must
rebalance ``clk_dsp`` to release 2.1's insertion delay from its views, not
reuse release 2.0's. The memory clock leads stay at 0.7 ns or more at every
macro.

**Port arcs.** The timing views differ from release 2.0's in 504 of the
710 port arc tables at the slow corner and 453 at the fast corner by more
than 10 ps at some point of their axes, in both modes, up to +798 ps at
``rx_q[8]``'s setup at the slow corner at the largest slew and load. The
full list is ``reports/im2c_n16_lp/port_arcs.rpt`` (made by ``make
check-lp-arcs``). Each port still meets its budget in the sign-off.

**Abstract.** The LEF equals release 2.0's except for the antenna
statements of 101 of its 132 pins. Pin shapes, layers and obstructions are
unchanged, and the floorplan takes every pin from release 2.0's routed
shapes (``flow/n16/pin_shapes.txt``).

**What the chip must do again.** Time the block with release 2.1's views
in both modes at both corners, and rebalance ``clk_dsp`` to its insertion
delay. Check your input and output paths against the listed port arcs,
rerun your antenna check on the nets to the block's pins, and redo your
power and IR analysis with the figures above. The netlist, SPEF and GDS
are new, under the same names.


Release 2.2
^^^^^^^^^^^

Release 2.2 (level ``im2c_n16_lp``) is the layout of commit ``df44a05``
(routed DEF ``84681d97``). It draws 71.139 mW over the full-window steps
of the reference workload and 58.447 mW over the whole run (run 31), and
its lanes' reset copies drive 27 and 26 loads against 24. ``make release``
from a fresh clone of ``0df104b`` with an empty build folder (run 32, 91
minutes) rebuilt releases 1.0 to 2.0 to their released DEFs and release
2.2 to ``84681d97``, and gave::

    SIGNOFF PASS im2c_n16_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

``make signoff`` over the five levels from a fresh clone took 171 minutes
(run 30, release 2.1's layout in level ``im2c_n16_lp``). The kit's extra
DRC rules, which the release bars leave out, were run on release 2.2's
routed layout in run 33 (862 rules, no marker). Release 2.2 is still
built, signed off and checked against release 2.0 at its level, and it is
the start of release 2.3's ECO. Its targets were those of the README's
release 2.3 column except: register fanout 27 loads (missed), 12,773
registers, 98 of 193 branches within 20 ps, mean arrivals ``clk_dsp``
+8.0 ps slow and +12.0 ps fast against release 2.0, and 71.14 mW over the
full-window steps.

The derivative on its way to release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's first synthesis at 16 terms found that the gain unit's
vector reads gave zero (run 20), which ``7fb6744`` fixed, and ``1a1457f``
sized the product former's reset copies from ``NUM_TERMS``. Its RTL was
frozen at commit ``38e2292`` (specification, Derivative im2c_n16), which
fixed the outline from the area at the freeze (run 21). Its first full
pass, from the RTL to the GDS and the views, and its first whole sign-off
run failed only on ``record``, since ``runs/signoff.csv`` had no row for the
derivative (run 22). The layout was then rebuilt from the same inputs on a
new machine, with equal figures, and signed off with ``--record``, which
wrote its first rows (commit ``c4b9a66``, run 24)::

    SIGNOFF PASS im2c_n16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on that layout (fanout, stages, scan shift,
four-state simulation, utilization, timing views, floorplan, view names and
scan-hold) all passed. After run 24 the outline became a goal of the
derivative's locked limits (die at most 3,520,800 um2), its timing views
gained the scan shift mode (``b5f4ca3``), and its abstract and four timing
views were committed under ``views/im2c_n16/`` and checked by the
sign-off's ``rebuilt`` (``a0e6b91``). ``make count-units`` counts its cells
by unit against release 1.2's. Release 2.0 is commit ``a659817``, whose
release run (run 26) gave SIGNOFF PASS at all four levels.
