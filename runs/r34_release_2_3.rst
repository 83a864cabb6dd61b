Run 34: release 2.3, make release over six levels
=================================================

``make release`` ran from a fresh clone of ``7791016`` with an empty build
folder, from 08:24 to 09:50 (86 minutes), with the derivatives' lane
taking ``im2c_n16_lp``, ``im2c_n16_eco`` and ``im2c_n16`` and the other
lane the three ``im2c`` levels. CI ran beside it for eight minutes.

Verdicts
--------

::

    SIGNOFF PASS im2c_n16_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_n16_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

Release 2.3's record check passed 25 of 25 figures against the row of
run 33, its frozen check 6 of 6 against release 2.2's routed DEF, and its
DRC ran 590 rules, the release bars leaving out the kit's extra rules.
The target exits with an error, as listed in ``signoff/pending``: release
2.2's own fanout check (27 loads) and the ECO checks of releases 1.1 and
1.2.

.. list-table:: Routed DEFs rebuilt in the run
   :header-rows: 1

   * - Level
     - Release
     - md5
   * - ``im2c``
     - 1.0
     - ``53dc7f5384e279559c6609fbf54baa2d``
   * - ``im2c_mbist``
     - 1.1
     - ``3de0476868fd7c9ea398192e1d967c9d``
   * - ``im2c_mbist2``
     - 1.2
     - ``1b1c32496b4b5c44a3e87b7ba9974325``
   * - ``im2c_n16``
     - 2.0
     - ``6eb9f24b2f3263f5af41c0c4f5707288``
   * - ``im2c_n16_lp``
     - 2.2
     - ``84681d9777bc69ae5049c1ec9d3c333f``
   * - ``im2c_n16_eco``
     - 2.3
     - ``5925f06d88869853cd17313c9765e9e0``

Each equals the released DEF, and release 2.3's equals the layout of run
33. Release 2.3's GDS in this run is ``68d75e2c39566b053b3c88856aec38e2``;
the GDS carries its date, so its sum changes between builds of the same
DEF. The ECO repeated exactly from release 2.2's rebuilt database: the
same six nets moved by the trial route, the same loads (5 and 23, 13 and
14). Every own check of level ``im2c_n16_eco`` passed, the ECO net check
and the arrival check against release 2.2 included. The run renewed
release 2.2's stage report with the stamp ``df44a05``.

CI
--

``.ci/run`` in a fresh clone of ``ae4984d`` with an empty home folder
passed in 8 minutes 10 seconds.

Without the release bars
------------------------

After the release run, the whole sign-off of release 2.3's layout (the
same DEF, ``5925f06d``, in the working build) ran once more without the
release bars, now with the fixed frozen exceptions, from 09:51 to 10:39::

    PASS  frozen       6 of 6 items passed, 330 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS im2c_n16_eco: 32 passed; not applicable: levels, faults

Its DRC ran the kit's 862 rules, extra rules included, with no marker.
