Run 38: the lower-power level's clk_dsp means on the mended RTL
================================================================

On the mended RTL's layout (run 35) the lower-power level routed
``clk_dsp`` to 1.693 and 0.694 ns, +28.5 and +22.4 ps against release
2.0, over the 20 ps bound. The tree stage was rebuilt on the level's own
placement, which no change touched, and each idea was judged at the tree
stage and at global route before one was routed.

Cause
-----

The builder's tree had one lone buffer below the root, placed between the
two first-level branches. The stage takes it out because the tree is later
than its targets, and its loads move onto the root's net, whose buffer
sits near the clock pin. The far branch then hangs on a 1.6 mm net and
arrives later than the near one by wire delay, which moves little between
the corners::

    clk_dsp: took out clkbuf_1_0_0_clk_dsp below the root, mean arrival 29.9 ps early at the slow corner and -0.5 ps at the fast corner

With the fast mean already on its target, every change the root fit can
make adds 2.4 to 4 times as much at the slow corner as at the fast one, so
the best mix left the fast mean late::

    clk_dsp: root delay of 0 cells {}, group sizes {- sg13g2_buf_8 - -}, mean arrival -6.8 ps early at the slow corner and -13.7 ps at the fast corner

The branch pass after the fit then moved the mean 11.0 and 4.7 ps later,
8.2 and 3.6 ps of it on the free-running registers, which that pass sizes
nothing above. Five late gates were clocked one buffer higher, one of
them on a trunk with 3,345 registers below, and their wires loaded those
trunks. The stage ended at 1.645 and 0.730 ns against targets of 1.627
and 0.712, and routing added 48 and -36 ps where the targets allow for 37
and -40.

Attempts
--------

The first two attempts and the probes ran the tree stage outside the
build folder on the level's placed database, and the flow's own repair
and global-route scripts after it. The third ran in the build folder. Means are all ``clk_dsp``
registers with the stage's forecast wires. Global-route means use the same
wire rules on the global routes.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Stage mean, ns
     - Branches within 20 ps at the stage
     - Global route mean, ns
     - Routed against release 2.0
   * - As committed before (``af1f851``)
     - 1.645 / 0.730
     - 138 of 193
     - 1.629 / 0.722
     - +28.5 / +22.4 ps (run 35)
   * - 1: fit the free-running registers' mean
     - 1.649 / 0.731
     - 91
     - not run
     - not routed
   * - 2: second branch pass sizes only, and an early cell of a wide level may be sized alone
     - 1.636 / 0.727
     - 138
     - 1.621 / 0.720
     - not routed
   * - 3: as 2, and gates move only onto nets just above the leaves
     - 1.629 / 0.725
     - 114
     - 1.613 / 0.716
     - +6.3 / +17.7 ps

The first attempt aimed the fit at the free-running registers, which the
branch pass brings the gated ones to. The fit then delayed the far
branch, which was late already, and 102 branches could no longer be
brought within 20 ps. The second left the means 7.8 and 2.0 ps earlier at
global route than the layout of run 35, which would have routed to about
+21 and +20 ps. Two probes were not attempts: the second pass alone
sized only (1.641 and 0.729 ns, 149 branches within) and no gate moved in
either pass (1.628 and 0.724 ns, 99 branches within).

The third is the tree stage of commit ``de387da`` on the RTL and the rest of the flow of ``af1f851``, built with ``make lp-back`` (7_cts to
12_finish, GDS, views and picture). The layout tool ran at four threads
(``run_layout`` given on make's command line with a wrapper that caps
``set_thread_count`` at 4), where the flow's scripts ask for eight.

.. list-table:: Level ``im2c_n16_lp`` after routing, the tree stage of commit ``de387da``
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 38
   * - ``clk_dsp`` mean, slow / fast (``make check-lp-arrivals``)
     - +28.5 / +22.4 ps
     - +6.3 / +17.7 ps
   * - ``clk_ring`` mean, slow / fast
     - +4.0 / +3.6 ps
     - +6.4 / +4.6 ps
   * - Gated branches over 20 ps
     - 94 of 193
     - 118 of 193
   * - Worst setup / hold over both modes and the three corners (sign-off's ``slack``, 36 of 36 items)
     - +0.793 / +0.031 ns
     - +0.907 / +0.050 ns
   * - Memory clock leads, slow
     - 
     - 0.750 to 0.857 ns
   * - Power, full window (sign-off's ``power``, goal 83.0 mW)
     - 70.745 mW
     - 70.986 mW
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The memory leads come from ``flow/n16/report_leads.tcl`` on the routed
database and its extracted wires. The slack is ``signoff run
signoff/im2c_n16_lp.toml --only slack -j 4`` in its own output folder
(260 s), and the power ``--only power -j 4`` (254 s), against the level's
figures in ``runs/signoff.csv`` from run 35.

Misses and what was not run
---------------------------

The gated branches got worse: 37 lag by more than 20 ps after routing
that did not before and 13 no longer do, 24 more in all. Most of the new
ones lie in lane 1's decimators (8), the replica filter (7) and the gain
unit (7). The fast mean keeps only 2.3 ps of the 20 ps bound.

The kit's DRC decks and the rest of the sign-off were not run on this
layout. The register-copy ECO (level ``im2c_n16_eco``) was not rebuilt on
it, so ``make check-eco-arrivals`` and ``reports/im2c_n16_eco/arrivals.rpt``
still read run 35's layout. Every layout step ran at four threads, and
whether the flow's eight give the same layout was not checked. In the
second branch pass the stage log still gives "no buffer further up could
take it" as the reason for a branch that stays off, though that pass no
longer tries one.
