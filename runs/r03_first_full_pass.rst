Run 03: first full pass to GDS and the whole sign-off
=====================================================

The layout after placement (clock trees, repair at both corners, global and
detailed routing, ECO stage, antennas and fill, GDS and views) first ran on
the placed database of the RTL of commit ``d9434a8`` with solver edits then
in progress and not committed. The whole sign-off ran on it once, in both
modes at the three corners, in 52 minutes, 3,126 s of them in DRC with the
extra rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock trees
     - clk_dsp 8,971 sinks, latency 1.39 to 1.68 ns, skew 291 ps, memory
       clock pins 0.50 to 0.76 ns ahead of the register mean; clk_ring 294
       sinks, skew 8 ps
     - 13 s
   * - Repair after the tree
     - setup +0.735 ns slow, hold +0.100 ns fast
     - 8 s
   * - Global route
     - no overflow, the fullest area at 93 %
     - 7 s
   * - Detailed route
     - 0 violations
     - 11 s
   * - ECO, finish, GDS, views
     - no ECO round needed, 0 antenna, fill cells only
     - 28 s

The sign-off command passed 25 checks: lock, design, bench, size,
placement, coverage, structure, grid, antenna, equiv, macros, parasitics,
electrical, slack, corners, mutants, clocks, exceptions, constrained, sdc,
power, routing, lvs, drc and goals. Worst setup slack was +0.631 ns (func,
slow) and worst hold +0.058 ns (fast, both modes). Power was 67.0 mW.

It failed five:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - crossings
     - ``logic between stage 1 (u_ring.u_sync_ack_toggle.meta) and ... q
       takes u_ring.hs_clear``
     - The handshake clear holds the synchronizers in reset by design. It
       is now listed under ``gated_by``.
   * - gatesim
     - ``departing frame 0 byte 0 at ring cycle 1: expected c5, got cc``
       (final netlist, seeds 1 and 3)
     - The bench matched ring frames before the start reset had acted,
       when a netlist from a random start may show any value. The bench
       now judges frames from the fifth ring cycle, as it already did for
       unknown values.
   * - rtl
     - ``114 of 9008 registers' next states differ from the RTL``
     - The layout was older than the RTL. A rebuild from one commit
       removes it.
   * - ir
     - ``power.sources: ['TopMetal1', 2178.28, 50.0] lies on no wire of
       VDD``
     - The feed points came from an earlier die size. With the feeds
       regenerated from the final DEF, a separate run gave 0.13 % (1.6 mV)
       against 3 %. The outline is now fixed at RTL freeze, so the feeds
       stay on the straps.
   * - record
     - no row in ``runs/signoff.csv``
     - The next whole run records its figures.
