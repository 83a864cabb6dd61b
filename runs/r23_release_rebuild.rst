Run 23: releases 1.0 to 1.2 rebuilt after the derivative's changes
==================================================================

The derivative changed three released RTL files (``rtl/rls_gain.sv``,
``rtl/dsp_front.sv``, ``rtl/product_former.sv``), the released model's case
generator (``model/gen_cases.py``), the Makefile and some project checks.
Its own settings and stage scripts stand apart in ``flow/n16``. To show that
the releases are untouched, commit ``ab520cb`` was checked out into a new
worktree with an empty build folder and built with ``make back eco-back
eco-source eco-synth eco-netlist`` and then ``make eco2-back eco2-source
eco2-synth eco2-netlist``, 24 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesized netlist (md5)
     - Routed DEF (md5)
     - As released
   * - 1.0, ``build/flow/12_finish.def``
     - ``3539b783520ddf73474acab6efa377b9``
     - ``53dc7f5384e279559c6609fbf54baa2d``
     - equal
   * - 1.1, ``build/eco/mbist/flow/7_finish.def``
     - ``685701b547f645614008711118ab8c62``
     - ``3de0476868fd7c9ea398192e1d967c9d``
     - equal
   * - 1.2, ``build/eco/mbist2/flow/7_finish.def``
     - ``05172a953a8c15e9cb9d820ad813a1a9``
     - ``1b1c32496b4b5c44a3e87b7ba9974325``
     - equal

A first rebuild of the same kind on commit ``696a248``, right after the RTL
fixes, gave the same six sums. The changed case generator still writes the
committed 12-term cases and the patched copies' memory test cases byte for
byte as before, which was checked by regenerating them. The sign-off
command was not run on these rebuilt layouts.

The stamp of release 1.0's delivered reports follows the last commit of a
file that its layout reads, so the next ``make signoff`` will renew
``reports/fanout.rpt`` and ``reports/stages.rpt`` with the stamp of the RTL
fixes, on a layout that is the same byte for byte.
