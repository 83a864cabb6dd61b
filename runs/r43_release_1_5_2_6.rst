Run 43: release run of releases 1.5 and 2.6
===========================================

``make release`` ran from a fresh clone of commit ``7795da3`` under the
project's parent folder with an empty build folder, alone on the machine,
from 17:51 to 19:17. A first attempt at 17:18 stopped after 18 minutes when
the disk filled while level ``im2c_n16`` wrote its views. The build folders
of earlier release runs were removed and the run started again from
nothing. It rebuilt all six levels to the routed DEFs of run 42 (md5
``33f221e5`` im2c, ``85eab4e2`` im2c_mbist, ``26eb490d`` im2c_mbist2,
``c1fbf17b`` im2c_n16, ``08ca90aa`` im2c_n16_lp, ``524bde24``
im2c_n16_eco)::

    SIGNOFF PASS im2c_n16_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_n16_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL im2c_mbist2 (not signed off): 31 passed; failed: electrical; not applicable: levels, faults
    SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

Release 1.5's electrical check failed on one pin in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rx_window.u_mem/A_DOUT[3] 64.18 fF (at most 64)

The net runs 476 um from the memory to a read multiplexer and the engine's
capture flop, and the second memory test ECO's new wires beside it raised
its coupling. The record runs of run 42 leave the electrical check out, so
it was first seen here. The ECO's clock trim stage now buffers each memory
output over its limit on extracted wires, in rounds, since the reroute
moves its neighbours too: ``A_DOUT[3]`` in the first round and ``A_DOUT[5]``
in the second (commit ``156505b``). Run 44 signs off the new layout.

The own checks gave the misses listed in ``signoff/pending`` and nothing
else: the lower-power level's fanout (27, 27 and 26), 68 of 193 branches
over 20 ps, and the memory test ECO checks (95 insertions; clock and arcs of
the second). Every other own check passed at every level, and the placed
checks of releases 1.0 and 2.0 passed. Coverage of lines was 99.13 to
99.32 %, mutants 29 or 30 of 30 and 18 or 19 of 20, with the survivors of
run 40. The bench check took 45 to 134 s.

Not run: the kit's extra DRC rules, the lockstep comparison of release
2.6's routed netlist.
