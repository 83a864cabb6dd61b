Run 10: release 1.0
===================

``make release`` ran the whole sign-off with the command's release bars on
commit ``83dc9f9``, in a fresh checkout with an empty build folder. It
rebuilt every result from the RTL to the GDS and the views, ran the
project's own checks on the routed layout, and then the sign-off command.
The routed DEF is byte for byte that of the layout that run 08 measured.
The run took 43 minutes of wall time on a shared machine, while another
whole sign-off (run 09) ran at the same time.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  crossings    5 of 5 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  electrical   19 of 19 items passed, 339 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  macros       15 of 15 items passed, 354 s
   PASS  corners      12 of 12 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  exceptions   3 of 3 items passed, 642 s
   PASS  constrained  19 of 19 items passed, 643 s
   PASS  clocks       16 of 16 items passed, 644 s
   PASS  sdc          21 of 21 items passed, 645 s
   PASS  gatesim      22 of 22 items passed, 688 s
   PASS  power        4 of 4 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  routing      6 of 6 items passed, 1444 s
   PASS  lvs          12 of 12 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults

   fanout PASS: FANOUT PASS largest fanout 21 loads, 0 of 10788 registers over 24, 660 clone groups
   stages PASS: STAGES PASS 17 stages, 0 more than 1.5 ns below their pipeline's slowest, 0 not measured
   scan PASS: SCAN PASS 8 chains shift exactly their lengths (10788 flops)
   xcheck PASS: XCHECK PASS no unknown output in 1207 edges after reset, 92 outputs, 12 frame bytes
   utilization PASS: UTILIZATION PASS utilization 52.92 %, aspect 1.586, die 2259.8 x 1425.1 um
   timing_model PASS: TIMING_MODEL PASS 2 corners, 1020 arcs within 1 % or 5 ps, largest difference +2.88 ps

The mutant check caught 29 of 30 mutants over all modules (96.7 %) and 19
of 20 in control logic (95 %). The survivors are the two that the
verification page lists: the gain shifter bit that acts only below a gain
shift of 32, and lane 1's ``access_final`` stuck at 1. Line coverage was
98.9 % and branch coverage 97.5 %.

The record check compared the run's figures with ``runs/signoff.csv`` and
found all 24 within 2 %. The rebuilt check found the committed abstract and
timing views equal to the ones the run built, and the delivered reports
came out unchanged, so the checkout was still clean after the run.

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

Run times
---------

The stage times are those that each stage kept (``build/signoff/run_times.txt``),
at 8 threads. The sign-off command runs its checks side by side, so its
times are the finish time of each check from the start of the command.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 21 s
   * - floorplan, scan swap, power grid
     - 2 s
   * - global placement, scan stitch
     - 12 s
   * - detailed placement
     - 8 s
   * - clock trees
     - 24 s
   * - timing repair
     - 17 s
   * - global route
     - 11 s
   * - detailed route
     - 24 s
   * - routed ECO and finish
     - 11 s
   * - GDS, views and picture
     - about 1 minute
   * - own checks
     - about 3 minutes
   * - sign-off command, to the last check (DRC)
     - 1748 s (29 minutes)

What was not checked
--------------------

- The kit's extra DRC rules, which the command leaves out of a release of
  over 10,000 cells. Run 09 ran them on the same routed layout and passed.
- The density rules, which the block's DRC does not run, and metal fill,
  which is left to the chip.
- The insides of the SRAM macros, which DRC and LVS take as black boxes.
- Scan outputs and scan mode in the equivalence checks, which compare with
  ``scan_en`` at 0. The scan chains are covered by the own scan check.
- 923 of 33,582 compare points of the RTL check rest on 20,000 random cycles
  rather than a proof.
- Glitch power, since the activity comes from a simulation without cell
  delays, and dynamic IR drop.
- No fault is listed for the faults check, and nothing is frozen, since this
  is not an ECO.
