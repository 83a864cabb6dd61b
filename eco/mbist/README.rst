Memory test ECO
===============

The patches here turn the released RTL, bench and model into those of
release 1.1, which adds a march test of every memory array (specification,
Memory test). make applies them in name order to a copy of ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``design.json`` under
``build/eco/mbist/src``, so the released files stay as they are and make
still rebuilds release 1.0.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``1-rtl.patch``
     - the engine ``memory_bist``, the memory wrappers, the register block
       and the top, and the new file in the design's file list
   * - ``2-bench.patch``
     - the bench run ``test=mbist``, memory models with fault injection and
       the datasheet's access rules, the reference model's memory test
       registers and march, and the case generator. The release case
       ``ring`` reads address 0x10, which is ``MBIST_CONTROL`` from this
       release on, so its expected frames are regenerated

``make eco-source`` applies the patches, generates the ``mbist`` case with
the patched model and writes ``build/eco/mbist/design.json``, the design
description that ``signoff/im2c_mbist.toml`` names. To change a patch, edit
the files in a copy, then write the patch again with ``diff -ruN`` from the
repository root with ``a/`` and ``b/`` prefixes, in the order above.
