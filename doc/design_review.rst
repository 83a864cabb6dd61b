Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each fault they could show is listed
below with its failing case, its severity, the change it caused in the plan,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``, data in ``tests/cases/NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One shared decimator datapath walked the 15 term states one a cycle.
       15 cycles of work arrive every 8.66 cycles, so the backlog grows by
       6.3 cycles a sample and the second pair misses the TX latency.
     - high
     - Four datapaths, one behind each product multiplier, each stepping
       through four term groups per TX sample.
     - ``test=workload`` at the fastest cadence (TX 4, 4, 5), bit-exact,
       and the ``tx_latency_cycles`` figure of ``test=latency``.
   * - R2
     - Four lane passes take 2 N^2 cycles. 78 cycles of fixed overhead
       missed the 2.5 N^2 budget at N = 12 (366 against 360), and an 8/8
       column split missed at N = 13 and 14.
     - high
     - alpha accumulated during the Px pass, the write pass started from
       g_0, columns split ceil(N/2) and floor(N/2), and a budget table for
       N = 12 to 16 in the specification (Step cycle budget).
     - ``step_cycles`` figure of ``test=workload`` against 2.5 N^2.
   * - R3
     - The new kernel took force a fixed number of cycles after capture,
       which is 68 or 69 RX samples depending on the cadence, so no
       sample-indexed model matches it. A kernel write after adapt was
       cleared could be overwritten by the running step.
     - high
     - The kernel takes force at the next boundary pair, and adapt enable
       and kernel writes act at that boundary. Kernel writes are refused
       unless the solver is idle.
     - ``test=workload`` (bit-exact across many hand-overs, warm-up
       included), ``test=adapt`` (adapt cleared mid-step, then a write),
       ``test=skip``.
   * - R4
     - Pair parity came from counting ``tx_valid`` after reset. Two resets
       one TX sample apart paired samples differently and shifted the
       replica by 32.55 ns, limiting cancellation to about -14 dB at 1 MHz.
     - high
     - The pair completes on the first ``tx_valid`` at least
       ``ALIGN_OFFSET`` cycles after an ``rx_valid``. A slip is counted and
       re-locks.
     - ``test=latency`` (resets released at different TX phases, bit-exact)
       and ``test=align`` (slips and re-lock).
   * - R5
     - With request and acknowledge both at 1, a DSP reset cleared the
       acknowledge and the DSP replayed the last write, or not, depending on
       the parity of earlier accesses. A ring reset flipped the request and
       the DSP took a torn access.
     - high
     - Each domain's reset state is synchronized into the other, and the
       whole handshake is held in reset while either side is. A pending
       access is dropped with the done bit clear.
     - ``test=resets``: each reset alone in mid-traffic, after an odd and
       an even number of accesses, then an access right after release.
   * - R6
     - A write completes about cycle 10 or 11, after its header has left at
       D = 6. A read in the next frame waits for it and is answered about
       cycle 16, after its data bytes have left.
     - high
     - D derived from that case with two cycles to spare, D = 14
       (specification, Register ring).
     - ``test=ring``: back-to-back write and read-back frames.
   * - R7
     - While the DSP was in reset, clock gates enabled by the branch select
       or the hand-over stayed closed, so gated state kept its old value and
       the output after reset differed from the model.
     - high
     - Every clock gate's enable is ORed with its domain's reset.
     - ``test=resets``: a mid-traffic DSP reset followed by bit-exact
       comparison from the first sample.
   * - R8
     - With no adder or Booth cell in the kit, an operand bit of a 32x32
       multiplier reaches 32 to 34 partial-product gates.
     - high
     - Multipliers wider than 16 bits are built from 16-bit-wide blocks fed
       by their own operand copies, and every operand register is cloned.
     - The fanout report after routing (no register above 24 loads).
   * - R9
     - A subtract register in the middle of the die left the last cancel
       stage as wire only (about 0.8 ns) against 2.8 ns for the one before.
     - high
     - One stage from the west input register, through subtract and
       saturate, to the east output register. The RX latency is 2 cycles.
     - The stage report, and ``rx_latency_cycles`` in every bench run.
   * - R10
     - About 4,400 scan flops and 6,000 partial-product bits already
       exceeded the 0.74 mm2 cell estimate, and 1800 x 1125 um was given as
       the die where 53 % needs it as the core.
     - medium
     - 0.95 mm2 of cells, a core of about 2.43 mm2 and a die near
       2000 x 1250 um, with the outline fixed from the measured area at RTL
       freeze.
     - The utilization check on the placed floorplan.

Second review
-------------

The cases below were found later by reading the plan, and each held for the
plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan fixed both latencies but not which replica belongs to which
       RX sample. With legal 8/9 patterns (RX at 0, 9, 18, 26, 35 and
       completions at 3, 12, 20, 29) about every third sample took the
       previous replica.
     - high
     - Replicas are queued and taken by order. After a lock the first is
       taken by the first ``rx_valid`` at least 22 cycles after its
       completion, which absorbs the jitter of both streams.
     - ``test=align`` with that very pattern, bit-exact.
   * - S2
     - A skipped downdate leaves its regressor in P for good. After a 30 dB
       drop of TX power the gain stays about 15,600 times too small until
       software restarts the solver.
     - high
     - A skipped downdate re-initializes the matrix, keeps the weights and
       holds downdates off for 64 steps. The floor is 0.25.
     - ``test=skip`` with a 30 dB power drop, ``SKIP_COUNT`` and the
       bit-exact output after the re-initialization.
   * - S3
     - Updates and downdates only add and remove rank-1 terms, so rounding
       error in P grows without limit (about 1e-5 of an element after an
       hour) and dominates after a large power change.
     - medium
     - The matrix is re-initialized every ``REINIT_INTERVAL`` steps (4096
       after reset), keeping the weights.
     - ``test=skip`` with a short interval, ``REINIT_COUNT``.
   * - S4
     - After an odd number of accesses a four-cycle DSP reset cleared the
       DSP's view of the request toggle long before the ring side cleared,
       so the DSP took the old toggle as a new request and repeated the
       last write.
     - high
     - Each side stays cleared after its own reset until it has seen the
       other side cleared too.
     - ``test=resets``: a four-cycle DSP reset after an odd number of
       accesses ending with a write.
   * - S5
     - Sampled by ``clk_dsp``, two TX samples per RX interval holds only on
       average. A TX sample 0.3 cycle before its RX sample was counted as
       two false slips and moved the decimation phase.
     - high
     - Once locked, every second ``tx_valid`` completes a pair, and a slip
       is counted only when the completion moves more than two cycles from
       its place relative to RX.
     - ``test=align`` with that pattern: no slip, bit-exact.
   * - S6
     - With back-to-back frames nothing marks a first byte. A ring reset
       released inside a frame let the node take a data byte for a header
       and write a wrong register.
     - high
     - After a ring reset the node decodes no frame until
       ``ring_in_frame`` has been low for a cycle.
     - ``test=ringreset``: release at every byte position.

Review of the memory test
-------------------------

The plan for release 1.1 (Memory test in the specification) was read against
the requirements, the released RTL and the memories' datasheets and models.
The memory test's runs are phases of ``test=mbist`` of the patched bench
(``eco/mbist``), since the bench allows twelve runs and the eleven of release
1.0 stay.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A bank's read of address k overlapped the write of k - 1 with no gap
       between elements. At the turn from up(r1,w0) to down(r0,w1) port B
       writes address 255 in the cycle in which port A reads it, and the
       model returns the old word, so a good bank fails at 255. A final
       read element run upward meets the last write at address 0 the same
       way. The datasheet has no conflict handling.
     - high
     - Port A waits one cycle at the up-to-down turn, the final read element
       runs down, and an assertion checks that the ports never address one
       word in the same cycle.
     - ``test=mbist`` phase a: the fault-free test passes on both banks. The
       engine's assertion and the bench memory models' port check are on in
       every run.
   * - E2
     - Only the start was checked. A write of adapt 1 just before a start
       left the idle status set until the next boundary, so the start was
       accepted, and an adapt write during the test was not held. At the
       next boundary a step started on march patterns and its kernel took
       force.
     - high
     - A start is accepted only with the adapt field and enable both 0 and
       the sequencer idle. The adapt enable takes its field at a boundary
       only while no test runs, and again at the boundary where the test's
       restart latches.
     - ``test=mbist`` phase b: a start in the frame after adapt 1, a start
       while a step runs, and an adapt write during a test, with bit-exact
       output throughout; phase c: the restart and its first step
       bit-exact.
   * - E3
     - The datasheets allow no access in the cycle before or after a change
       of ``BIST_EN``, but the plan kept only the cycle of the change idle.
       A normal end, a DSP reset in mid-test and scan shift all broke the
       rule, and neither the Liberty views nor the kit's models show it.
     - medium
     - The wrapper masks the functional enables one cycle each side of the
       change, the engine keeps its enables low one cycle each side, on
       reset the enables clear one edge before ``BIST_EN``, and ``BIST_EN``
       is gated by the inverse of ``scan_en``.
     - The bench memory models assert the rule at every macro in every run
       (start, normal end, DSP reset in mid-test in phase d, and the eleven
       functional runs).

Review of release 1.2 and the derivative
----------------------------------------

The plan for release 1.2 (Memory test in the specification) and for the
derivative ``im2c_n16`` was read against the requirements, release 1.1's
RTL, its layout and its sign-off figures. D2 to D4 concern the derivative,
and the table after this one names what covers D1 to D4 in it. Release
1.2's runs are phases of ``test=mbist`` of its own bench patch
(``eco/mbist2``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In release 1.1 port A reads address a + 1 in the cycle in which
       port B writes a, and a + 1 is written in the next cycle. A write to
       a that disturbs a + 1 is never read back, in each of the four
       read-and-write elements in its direction, so a coupling fault
       between consecutive words escapes where the write of the word
       visited first sets (on a rise) or clears (on a fall) the next one.
       With the two-way column mux these are neighbouring cells of one
       row.
     - high
     - The banks' elements 1 to 4 take two cycles an address, C = 5120,
       and the test of all four memories still takes 5128 cycles.
     - Release 1.2's ``test=mbist``: coupling faults between consecutive
       bank addresses, aggressor rising and falling, victim above and
       below, in both backgrounds, each found at its predicted address and
       element. The same cases on release 1.1's engine miss them (run 15).
   * - D2
     - The derivative would inherit release 1.0's outline as a goal, and
       its cells would fill release 1.0's core to about 58 %.
     - high
     - The derivative's limits take every goal but the outline, which is
       fixed from its own area at its RTL freeze, and add goals on the
       number of terms (16) and the memory test time.
     - The derivative's own coverage, in the table below.
   * - D3
     - The basis of the outline estimate was unclear: the routed cell area
       gives 56.2 %, not the 52.9 % on record.
     - low
     - The 52.9 % is taken on the floorplan after the scan swap and before
       clock and repair buffers, and the derivative is sized on that basis.
     - The derivative's own coverage, in the table below.
   * - D4
     - With only ``NUM_TERMS`` changed, the derivative's netlist, SPEF and
       SDC would carry the top ``im2c`` while its GDS cell and LEF macro
       are ``im2c_n16``.
     - low
     - The derivative's top module is ``im2c_n16``, and every view carries
       that name.
     - The derivative's own coverage, in the table below.
   * - F1
     - About 620 new flops cannot explain all of release 1.1's 6.4 mW of
       extra power, so gating them alone might leave release 1.2 above
       83.0 mW.
     - high
     - The difference is broken down by part first, and the fix goes where
       the power is: one clock gate per engine.
     - Run 14 (the breakdown), the ``power_mw`` goal of
       ``signoff/im2c_mbist2.toml`` and ``make power-breakdown``.
   * - F2
     - A gate with two buffer levels hung below a leaf adds about 0.5 ns,
       which moves the mean register arrival by about 15 ps, and an engine
       flop at a chain end moves a scan port arc by the whole amount.
     - high
     - Each gate is fed from the tree level of the released gates, so that
       the gated flops keep release 1.1's arrival, and no engine flop ends
       a chain.
     - ``make check-eco2``: the gated flops' arrival range, the mean
       arrival and every port arc of the timing views against release
       1.1's at both corners.
   * - F3
     - The two-cycle bank march alone never enables both ports in one
       cycle, while a functional pass uses both in every cycle, so a
       fault that needs both ports at once escapes.
     - high
     - In each port B write cycle of address a, port A reads a XOR 128 and
       compares it with its known value.
     - Release 1.2's ``test=mbist``: a port B write disturbing a port A
       read in the same column, found at its predicted address and
       element; the engine's port assertion and the memory models' port
       check in every run.
   * - F4
     - A start written while a test runs might reach the engines in
       mid-march.
     - low
     - None needed: release 1.1 already refuses a start while a test is
       busy and sets ``REFUSED``.
     - Release 1.2's ``test=mbist``: a start in mid-test leaves the test
       and its result unchanged and sets ``REFUSED``.

The derivative ``im2c_n16`` has release 1.2's memory test and a layout of
its own, so each of D1 to D4 is covered again in it. The last column names
the run that covered each finding on the derivative's RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 70 26

   * - Id
     - Covered in the derivative by
     - Run
   * - D1
     - ``test=mbist`` of the derivative's bench, with release 1.2's memory
       test cases built by the model at N = 16: coupling faults between
       consecutive bank addresses, aggressor rising and falling, victim
       above and below, in both backgrounds, each found at its predicted
       address and element. It runs in the bench checks of
       ``signoff/im2c_n16.toml``.
     - run 22: 23 of 23 faults found as predicted, 5128 cycles, on the
       RTL and on both netlists
   * - D2
     - ``signoff validate`` of ``signoff/im2c_n16.limits.toml``, whose goals
       hold no outline until RTL freeze, and the utilization check on the
       derivative's floorplan (``make check-utilization
       LEVEL_CONFIG=flow/n16/config.mk``), which holds the starting
       utilization within one point of 53 % and the aspect within 2 % of
       1.6.
     - runs 21 and 22: the limits valid with no outline goal, 52.92 % at
       the floorplan, core aspect 1.598
   * - D3
     - The same utilization check. Its floorplan report states the basis
       it measures: the database right after the scan swap
       (``2_scan_swap.odb``), standard cells and macros over the core, with
       fill, decap and tap cells left out. Its basis row counts the scan
       and plain flops and the clock tree, repair and port buffers in the
       database.
     - runs 21 and 22: 1.4828 mm2 of cells, 12,746 scan flops, no plain
       flop and no clock tree, repair or port buffer
   * - D4
     - LVS in the derivative's sign-off, and ``make check-top-names
       LEVEL_CONFIG=flow/n16/config.mk``, which fails unless the netlist,
       DEF, GDS, LEF, Liberty, SPEF and SDC all name ``im2c_n16``. The
       check's own test, ``make test-check-top-names``, has this finding's
       case among its bad views.
     - run 22: LVS 12 of 12 items passed, and 10 views name ``im2c_n16``

Review of release 2.1
---------------------

The plan for release 2.1 (specification, Release 2.1: power recovery of
im2c_n16) was read against the requirements, release 2.0's RTL, its
layout and its sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power goal named no corner. At the slow corner release 2.0's
       layout reads about 94.67 x (1.08 / 1.20)^2 = 76.7 mW and would pass
       unchanged, and at the fast corner about 114.5 mW.
     - high
     - The goal is the sign-off's power check at the typical corner in
       mode ``func`` on the whole ``test=workload`` run, with ``[power]``
       as in release 2.0.
     - The ``power_mw`` goal of ``signoff/im2c_n16_lp.toml``, and release
       2.0's figure from the same settings in run 27
   * - P2
     - The workload's 100 steps start from a restart, and the first 64
       have no downdate, so the whole-run figure is below what the block
       draws with a full window. The step figure (477 cycles) ends at the
       kernel hand-over, and a full step's matrix writes end at cycle 569.
     - low
     - The goal stays on the whole run, and both releases' power over the
       steps with a full window is given beside it.
     - ``make power-window-im2c_n16`` and ``power-window-im2c_n16_lp``
       (the 65th step to one interval after the 100th), runs 27 and 28
   * - P3
     - Leaves filled from 3.6 to 8 sinks and a level taken out move every
       register's arrival, and a chip timed with release 2.0 would see
       every output change earlier by that amount.
     - high
     - The mean arrival of each clock stays within 20 ps of release 2.0's
       at the slow and fast corners, any depth taken out is added back at
       the root, and every port arc that moves by more than 10 ps is
       listed for the chip.
     - ``make check-lp-arrivals`` and ``make check-lp-arcs`` on the routed
       layout, run 28 (clk_dsp at the slow corner misses, see the
       specification)
   * - P4
     - The ring handshake's acknowledge side would be gated first. With
       ``rst_ring_n`` asserted alone, the synchronized ring reset reaches
       the acknowledge while its gate is closed, the first access after
       the ring's reset sets the request equal to the acknowledge, and the
       access is never performed.
     - high
     - A gate's enable covers every condition that changes its registers,
       each clear from the other domain's reset included, or the
       registers stay on the free-running clock. The acknowledge toggle
       stays free-running and the decode gate takes the handshake clear.
     - The bench's reset runs of each domain alone (``test=resets``,
       ``test=ringreset``), and ``make compare``: every port and 243 named
       registers of releases 2.0 and 2.1 in every cycle of all twelve
       runs, run 28
   * - P5
     - If a memory's read register or a register that a memory test engine
       compares against is gated by its functional strobe, it keeps one
       word through the test and a good memory is reported failed.
     - low
     - A gate on such a register takes the engine's busy state. The lanes'
       first stage, which captures a bank's read port, stays free-running,
       and the register block's test registers take ``mbist_busy``.
     - ``test=mbist`` on release 2.1, fault-free and with its 23 injected
       faults, in the sign-off's bench check and in ``make compare``,
       run 28

Review of release 2.2
---------------------

The plan for release 2.2 (specification, Release 2.2: im2c_n16 within
83.0 mW in steady operation) was read against the requirements, release
2.1's layout and sign-off figures and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Correcting each gated branch by the gate's library delay (0.26 to
       0.44 ns slow) would leave it 0.15 to 0.4 ns early, since the
       builder already absorbs most of that delay, and would move the mean
       0.1 to 0.25 ns or cost setup and hold between gated and free
       registers.
     - high
     - Each branch is corrected by its measured lag at the tree stage at
       each corner, listed there and after routing, and lands within 20 ps
       or is listed with its cause.
     - The tree stage's branch table in its log, ``make
       check-lp-arrivals`` with its branch part and its bad-input test,
       ``reports/im2c_n16_lp/arrivals.rpt``, run 31
   * - Q2
     - Holding multiplier operands while their products are unused
       changes named registers (the lanes' ``stage<k>_`` registers, the
       gain groups) in idle cycles, so a comparison of every named
       register in every cycle fails, and operands held through a reset
       would keep old values.
     - high
     - The held registers are listed by name in the specification and
       compared in every cycle whose value is used and in every reset,
       every port and other named register in every cycle, and each held
       gate takes its domain's reset.
     - ``make compare-lockstep`` on all twelve runs with
       ``scripts/compare_held_*.txt``, ``make test-compare`` (held enable
       short in the gain unit and a lane, held gate without reset,
       qualifier never 1), run 31
   * - Q3
     - The 83.0 mW was set on whole runs, and full-window steps draw 11 to
       14 % more, so ``im2c`` release 1.2 is likely over it in steady
       operation.
     - high
     - The budget applies over the full-window steps from release 2.2
       on. Release 1.2's full-window figure is measured and stated, and a
       miss stays open for ``im2c``.
     - The locked ``power_mw`` goal of level ``im2c_n16_lp``, ``make
       power-window-im2c_mbist2`` (87.977 mW against 82.999 mW whole run,
       run 29)
   * - Q4
     - A configuration that includes the locked window cannot set another
       one, so the whole-run figure cannot come from the level's own
       configuration.
     - low
     - The whole-run figure comes from a copy of the configuration that
       includes only ``signoff/im2c_n16.limits.toml``.
     - ``make lp-power-whole-run``, run 31
   * - Q5
     - The project's check read release 2.0's mean as 1.664 ns and the
       sign-off's own as 1.723 ns, so the 20 ps bound needs one reader.
     - low
     - The bound is read by the project's check as in run 25, and the
       sign-off's own figures are given beside it.
     - ``make check-lp-arrivals`` and the sign-off's ``clocks`` figures,
       run 31

Review of release 2.3
---------------------

The plan for release 2.3 (specification, Release 2.3: the lanes' reset
copies within 24 loads) was read against the requirements, the level's
configuration, release 2.2's fanout and arrival reports and the records
of releases 1.1 and 1.2, the earlier ECOs on routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Written into level ``im2c_n16_lp``, the ECO would be compared with
       itself, and with the paths moved, release 2.2 would no longer be
       signed off or compared with release 2.0's pins and outline.
     - high
     - Release 2.3 has its own level ``im2c_n16_eco`` with its own build
       and view folders and the same limits, its frozen check starts from
       release 2.2's routed DEF, and level ``im2c_n16_lp`` keeps its check
       against release 2.0. The release run covers six levels.
     - Both frozen checks (release 2.3: 5 cells added, 1 removed, 22 nets
       rerouted; release 2.2: 0 changes against release 2.0's ports,
       pins, pin order and outline) and the six verdicts of ``make
       release``, run 34
   * - S2
     - A copy spliced in beside ``rst_clone0`` puts a shift hold path on
       the net being split, and its repair would put one delay cell in
       front of a scan input and a data input.
     - high
     - Each copy joins a chain between two flops of its own leaf, and any
       shift hold repair goes on the missing scan input alone.
     - ``make check-scan-hold`` (no delay cell feeds both kinds of input)
       and the scan shift simulation of ``make check-scan`` on the ECO's
       netlist (8 chains, 12,775 flops), run 33
   * - S3
     - Branches within 1 ps of the 20 ps bound fail on a small move from
       rerouting, and the router moves neighbouring wires unless they are
       fixed.
     - low
     - Every wire outside the ECO's list is fixed for the routing, the
       changed nets are counted against the list, each branch is judged
       by its move from release 2.2 (5 ps at most), and a branch that
       crosses the bound is listed.
     - ``make check-eco-nets`` with its bad-input test, ``make
       check-eco-arrivals`` with ``make test-check-branch-moves``
       (largest move +2.3 ps, six branches cross the bound),
       ``reports/im2c_n16_eco/arrivals.rpt``, run 33
   * - S4
     - Release 2.2 never ran the kit's extra DRC rules, so a marker in its
       cells or wires would first show on the finished ECO.
     - low
     - The sign-off's DRC with the extra rules runs on release 2.2's
       routed layout before the ECO, and again on release 2.3's.
     - ``signoff run ... --only drc`` on release 2.2 (run 33) and the
       whole sign-off of release 2.3 without the release bars (862 rules,
       no marker, runs 33 and 34)
   * - S5
     - A copy of a gated or enabled register on a free-running leaf loads
       while the original holds, so it is no clone.
     - low
     - No register other than the lanes' reset copies is over 24 after
       the ECO, so no other copy was made. A copy of any other register
       would take the original's clock branch and enable.
     - The fanout report (largest 24), the sign-off's ``equiv`` check and
       the lockstep comparison on the ECO's netlist, run 33

Review of releases 1.3 and 2.4
------------------------------

The plan for releases 1.3 and 2.4 (specification, Releases 1.3 and 2.4:
the mended RTL) was read against the requirements, the three faults and
their cases, and the flows of every level that the RTL feeds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Receive samples at R, R+8, R+16 and then 9, 9, 8 apart, transmit
       samples at R+2, R+7, R+12, R+16 and then 4, 4, 5 apart: the lock
       at d0 = 7 takes the completion at R+16, in the cycle of a receive
       sample, for a slip.
     - high
     - A locked completion is also judged from the receive sample before
       the last (d + P) and against the next one at 8 cycles (d - 8).
     - ``test=align``, three blocks from a DSP reset (``SLIP_COUNT`` 1, 1
       and 97 on the RTL before the mends, 0 after), run 35
   * - T2
     - A weight of -8.0 times a decimated term of -32768 wraps the 27-bit
       high partial product to -2^26, so the replica takes the wrong sign.
     - high
     - The high partial product is 28 bits wide.
     - ``test=saturation`` on term 2 (lag 0) and term 9 (lag 2) at 12 and
       16 terms, run 35
   * - T3
     - A write whose last byte comes during a DSP reset is sent at the
       recovery and lands after its header has left with the done bit
       clear, so the ring master's repeat acts twice.
     - high
     - The ring node takes no request while the DSP side is out of reach
       and sends each request as it takes it. A queued request is dropped
       when the DSP side goes out of reach.
     - ``test=resets``, 174 writes of ``DC_SHIFT`` across DSP resets of 2
       to 40 cycles, each read back, run 35
   * - T4
     - Laid out again from the mended RTL, the pin placer moves 61 of
       ``im2c``'s 132 pins and 12 of the derivative's, so release 1.3
       would not drop into release 1.2's place, and the lower-power level
       fails its frozen pins against the derivative's layout.
     - high
     - Every floorplan of both macros puts each signal pin on the shape
       of the released routed layout, from a committed list.
     - The frozen checks of the four levels that have one, and the LEF
       pins of releases 1.3 and 2.4 against releases 1.2 and 2.3 (no pin
       moved), run 35
   * - T5
     - The ECO scripts hold figures and names of the layouts they were
       written on: release 1.0's clock range typed into the memory-test
       ECO, release 2.2's two lane registers typed as the registers to
       copy, and the second memory-test ECO's scan enable buffers named as
       the first's, which now adds some.
     - medium
     - The memory-test ECO measures the clock range on the layout it
       starts from, the register-copy ECO copies every register over 24
       loads that it finds, and the buffers take names of their own.
     - The ECO stages from an empty build folder, the frozen checks and
       the fanout report (four registers copied, largest fanout 24), run
       35
   * - T6
     - Slips on legal streams bring boundaries 316 cycles apart at N = 12
       and 560 at N = 16, before the previous step's last matrix write.
       From the first step with a downdate on, the kernel copy at N = 12
       reads the shadow kernel before the last weight write, and at N = 16
       the next step is dropped.
     - medium
     - A pair whose count is zero is a boundary pair only when it
       completes at least S cycles after the last boundary pair and at
       least S - 35 cycles after the receive sample that captured the last
       step, where S is the step budget (specification, Step schedule).
       The sequencer holds a step captured while the last step's matrix
       pass drains and starts it when that pass ends. The RTL that the two
       macros share holds both.
     - The bench's crowded-boundary and pause cases (Verification), runs
       39 and 42
   * - T7
     - With d0 of 0 or 1, a receive sample 10 cycles after the last puts
       the completion at d = 9, which no distance accepts.
     - low
     - None. A receive interval of 10 cycles is outside the legal stream,
       and the specification names the case.
     - A model search of single-cycle jitter over every lock (no other
       case)
   * - T8
     - After a 2-cycle DSP reset the ring node takes requests again up to
       156 ns after ``rst_dsp_n`` rises, past six ``clk_ring`` cycles
       counted from the pin.
     - low
     - The six cycles count from the edge at which each domain works
       again, which the interface now names.
     - ``test=resets`` (requests inside the six cycles are marked free and
       judged by their effect) and a probe of 60 trials, run 35
