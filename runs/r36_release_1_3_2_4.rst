Run 36: release run of releases 1.3 and 2.4
============================================

``make release`` ran in a fresh clone of commit ``9cf1f03`` with an empty
build folder, alone on the machine, from 00:46:58 to 02:16:08 (89 minutes).
It rebuilt all six levels from the mended RTL and ran each level's own
checks and the sign-off with the release bars in two lanes::

    SIGNOFF PASS im2c_n16_lp: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS im2c_n16_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS im2c: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS im2c_mbist2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS im2c_n16: 30 passed; not applicable: lock, frozen, levels, faults

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare there. ``signoff lock`` and ``signoff run
signoff/LEVEL.toml --only lock`` on the same commit in the working copy
passed at all six levels (``LOCK PASS``, 0 of 3 locked files changed).

Every routed DEF equals the one of run 35:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF md5
   * - ``im2c``
     - ``b1e206a6``
   * - ``im2c_mbist``
     - ``b862dfa6``
   * - ``im2c_mbist2`` (release 1.3)
     - ``3848ab1f``
   * - ``im2c_n16``
     - ``73bd7da9``
   * - ``im2c_n16_lp``
     - ``7f3227e4``
   * - ``im2c_n16_eco`` (release 2.4)
     - ``f988555c``

The GDS of release 1.3 is ``41b04725`` and that of release 2.4
``18c4a5b1`` in this run (the GDS carries its date).

Figures of the two releases in this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 2.4
   * - equiv, registers' next states against the synthesized netlist
     - 11,433 of 11,433
     - 12,896 of 12,896
   * - rtl, against the RTL (the rest on 20,000 random cycles)
     - 10,489 of 11,433
     - 11,969 of 12,840
   * - coverage, lines and branches
     - 99.15 %, 97.90 %
     - 99.08 %, 97.90 %
   * - mutants, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - IR drop, worst rail
     - 0.096 %
     - 0.073 %
   * - DRC with the release bars
     - 590 rules, no marker
     - 590 rules, no marker
   * - frozen, gatesim, LVS
     - pass
     - pass

Own checks
----------

The placed checks of levels ``im2c`` and ``im2c_n16`` passed (the scan
hold check's bad-input test now uses a committed case, since the first
attempt of this run on ``d4f4257`` found release 1.0's shared hold cell
gone from the new layout). Every own check passed but these, so the
target ends with an error:

- ``im2c_n16_lp`` fanout: 28, 27, 27 and 25 loads (``lp_fanout``).
- ``im2c_n16_eco`` arrivals: ``clk_dsp`` +28.5 and +22.4 ps against
  release 2.0 (not in the pending list, which is locked), and 94 of 193
  branches over 20 ps (``lp_branch_balance``).
- ``im2c_mbist`` ECO check: 132 register clock insertions outside the
  range of level ``im2c`` (``eco_clock_insertion``).
- ``im2c_mbist2`` ECO check: clock (8 and 23 of 524 gated flops outside
  the range of level ``im2c_mbist``), arcs (295 and 152 of 710 tables over
  10 ps) and bench. The bench item failed because the memory test's status
  read in the first cycle after its mid-test DSP reset was left unserved,
  which the ring's new rule allows and the bench shows as a free done bit
  that left clear. The check now excuses one missing read for each such
  frame (commit ``d0d4dcd``). Run again on this run's build, it fails on
  clock and arcs alone (``eco2_clock_range``, ``eco2_port_arcs``).

First attempt
-------------

The first release run, on ``d4f4257``, ran beside the kit's extra DRC rules
on release 2.4 and a CI run, and the machine ran out of memory: the sign-off
runs of ``im2c`` and ``im2c_n16_lp`` were killed. All three were stopped and
this run was started alone. The CI run of that time also found two test
cases that the mended RTL had moved (the lockstep comparison's short-enable
patch and the port arc test's figures), mended in ``d4030e1`` and
``9cf1f03``.
