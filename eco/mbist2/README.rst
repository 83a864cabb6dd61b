Second memory test ECO
======================

The patches here turn release 1.1's RTL, bench and model into those of
release 1.2: the banks' two-cycle march with the read of the other page's
word in every write cycle, and one clock gate per engine (specification,
Memory test). make applies them in name order after those of ``eco/mbist``
to a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json``
under ``build/eco/mbist2/src``, so the released files and release 1.1's
copy stay as they are.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``1-rtl.patch``
     - the engine ``memory_bist`` (bank march, cross read and its
       expected values, busy output) and the three memory wrappers (clock
       gate, its enable and the assertions on it)
   * - ``2-bench.patch``
     - the phases of ``test=mbist`` for release 1.2's faults and requests,
       the bench memory models' new faults and checks, the reference
       model's march of release 1.2 and the case generator

``make eco2-source`` applies the patches, generates the ``mbist`` case with
the patched model and writes ``build/eco/mbist2/design.json``, the design
description that ``signoff/im2c_mbist2.toml`` names. To change a patch, edit
the files in a copy of ``build/eco/mbist/src``, then write the patch again
with ``diff -ruN`` from the copy's root with ``a/`` and ``b/`` prefixes.
