Run 12: the ECO's clock insertion, final layout and recorded figures
=====================================================================

The ECO target that every ``clk_dsp`` register's clock insertion stays
within release 1.0's range (1.327 to 1.540 ns slow, 0.551 to 0.640 ns
fast, as the finish stage measures it on extracted wires) was missed in
three attempts, each run through to the finished layout on the released
database at 8 threads. The flow's own timing of each is below.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock of the new flops
     - Outside the range
     - Setup slow, hold fast (ns)
   * - 1, commit ``169667d`` (run 11)
     - leaves with room, else new leaves hung straight on tree nets up to
       700 um away
     - 278, new registers up to 1.604 ns slow
     - +0.129, +0.084
   * - 2, commit ``39f83c4``
     - new leaves under tap buffers placed beside the driver of a tree net
       with room
     - 85, new up to 1.551 ns, released up to 1.555 ns slow
     - +0.551, +0.084
   * - 3, commit ``636b336``
     - as 2, then a trim stage on the routed wires that resizes and moves
       only the ECO's taps and leaves and repairs hold
     - 65, new up to 1.550 ns slow (fast now inside), released up to
       1.554 ns slow and 0.642 ns fast
     - +0.597, +0.085

The diagnosis of attempt 1's outliers on the extracted layout: 144 new
registers sat under taps on released branches that gained taps and wire
(the worst, ``clknet_5_6__f``, got seven taps and grew from 91 to 242 um),
and 31 released registers in ``u_front`` (decimator ``cic_value``, replica
weights), which were at 1.526 to 1.540 ns in the release, moved by 6 to 16
ps. Their clock nets gained 0.5 to 6 fF with pins and wires unchanged, in
72 of 74 cases from a new neighbouring net: the ECO's own or a released net
that repair rerouted. Resizing or moving the ECO's clock buffers cannot
undo that coupling. Rerouting the 484 coupling nets at double spacing made
the router move about 3,400 other nets and raised the count to 233, and
rerouting the 40 clock nets on those paths first gave 82. Neither is in
the flow. The miss stands in ``signoff/pending`` with attempt 3's figure.

Attempt 3 is the final layout of release 1.1 (routed DEF md5
``3de0476868fd7c9ea398192e1d967c9d``). On it ``signoff run
signoff/im2c_mbist.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,clocks,frozen,record``
passed all eleven checks it ran and wrote the im2c_mbist rows of
``runs/signoff.csv``. The equivalence with the released synthesis carrying
the logic change (``make eco-netlist``) passed 6 of 6 in 59 s, and
``make eco-checks`` passed every own check but the ECO check, which failed
on the clock insertion alone.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 350 s
   PASS  frozen       6 of 6 items passed, 362 s
           note: placement: frozen.except allows 1226 changes
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared

   FANOUT PASS largest fanout 21 loads, 0 of 11408 registers over 24, 682 clone groups
   STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest
   SCAN PASS 8 chains shift exactly their lengths (11408 flops)
   TIMING_MODEL PASS 2 corners, 1020 arcs within 1 % or 5 ps, largest difference +2.87 ps
   ECO FAIL 1 problems: 65 register clock insertions outside the released range

.. list-table:: Release 1.0 against the final ECO layout
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - ECO (this run)
   * - Setup, func slow; shift slow (ns)
     - +1.089; +5.933
     - +0.684; +5.891
   * - Hold, fast (ns)
     - +0.084
     - +0.076
   * - Synthesized cells, registers
     - 78,763, 10,788
     - 81,189, 11,408
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 4,011, 1,226, 0, 0; 8,424 nets rerouted
   * - Power, reference workload (mW)
     - 81.4
     - 87.8 (clock 20.0)
   * - Static IR drop, VDD (run 11's layout)
     - 0.10 % (1.23 mV)
     - 0.10 % (1.23 mV)
   * - Largest register fanout (loads)
     - 21
     - 21
   * - Worst stage spread (ns)
     - 0.69
     - 0.77 (lane 0 stage 3)
   * - clk_dsp mean register arrival, skew (ns, slow)
     - 1.483, 0.199
     - 1.502, 0.238
   * - Wire length (m)
     - 3.956
     - 4.406

``make eco-equivalence`` then proved the final layout's netlist equal to
the patched RTL with the project's equivalence setup (``scan_en`` at 0,
registers paired by name, each next state proved): EQUIVALENT in 2 min 12
s.

The worst setup path is no longer the replica multiply of release 1.0 but
a new one in the history engine, and the hold minimum fell by 8 ps, on a
released path. Not checked in this run: DRC, LVS, gatesim, equiv with the
patched synthesis and the rest of the checks not listed, which run 13 (the
release run) covers. The stage times at 8 threads were synthesis 27 s,
netlist difference 75 s, logic 3 s, placement 13 s, clock 430 s, scan 10 s,
repair with routing 131 s, routed checks 33 s, clock trim 93 s and finish
18 s.
