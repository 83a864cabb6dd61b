Run 07: whole sign-off after the equivalence fix
================================================

The RTL change of commit ``02169e7`` (run 06) needed the layout rebuilt. A
first rebuild in the same build folder failed LVS:

.. code-block:: text

   FAIL  lvs          0 of 3 items passed, 406 s
           fail gds/wires: 1249534 shapes of the database are missing from the GDS

The final database had been rebuilt but the GDS had not. The GDS rule
depended on the DEF, which has no recipe of its own, so make kept the DEF's
old date. The GDS and the pictures now depend on the final database
(commit ``252622c``). The run was stopped and started again from an empty
build folder, which also shows that ``make signoff`` rebuilds every result
from a checkout.

``make signoff SIGNOFF_OPTIONS=--record`` then took 66 minutes, 45 of them
in DRC, and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 240 s
   PASS  rtl          7 of 7 items passed, 683 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  lvs          12 of 12 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 3766 s
   SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   fanout PASS: FANOUT PASS largest fanout 21 loads, 0 of 10788 registers over 24, 810 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (10788 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.92 %, aspect 1.586, die 2259.8 x 1425.1 um

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +1.089
     - +2.276
     - +2.642
     - +0.278
     - +0.157
     - +0.084
   * - shift
     - +5.933
     - +6.581
     - +6.908
     - +0.279
     - +0.157
     - +0.084

Static IR drop was 0.10 % (1.23 mV), power 81.4 mW, clock skew 0.199 ns,
clock-pin slew 66 ps, and the port registers lay within 0.091 ns of the
mean clock arrival. The worst stage spread was 0.69 ns (lane 0, stage 3
against the bank read). Against run 05, setup gained 0.55 ns: the layout
differs by the reset synchronizer and the guarded reads, and repair found
another solution. The stage run times were those of run 05.

What was not checked: the IHP density rules, and the insides of the kit's
SRAM macros, which DRC and LVS take as black boxes.
