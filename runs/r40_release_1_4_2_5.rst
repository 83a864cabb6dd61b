Run 40: release run of releases 1.4 and 2.5
===========================================

``make release`` ran from a fresh clone of commit ``60168e7`` under the
project's parent folder, so that the lock check applies, with an empty
build folder and nothing else on the machine, from 06:30 to 07:53 (83
minutes). It rebuilt all six levels to the routed DEFs of run 39 (md5
``d787649c``, ``2da36047``, ``b5a927d5``, ``030615bd``, ``323fb090``,
``8516321f``)::

    SIGNOFF PASS im2c_n16_lp: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL im2c_n16_eco (not signed off): 31 passed; failed: electrical; not applicable: levels, faults
    SIGNOFF PASS im2c: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS im2c_mbist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS im2c_n16: 31 passed; not applicable: frozen, levels, faults

Release 2.5 failed on one pin over the library's fanout of 8 at every
corner and mode (``rebuffer5250/X 9 (at most 8)``). The register-copy ECO
had taken the data inputs of both lane copies from the net of that
buffer, which drove 7 pins before. Commit ``240a611`` takes a copy's data
ahead of a buffer that already drives 8 pins and stops the stage if a net
it changed drives more. Run 41 signs the mended release 2.5 off.

Mutants: 29 of 30 and 19 of 20 at ``im2c`` and ``im2c_mbist2``, 30 of 30
and 19 of 20 at ``im2c_mbist``, 29 of 30 and 18 of 20 at the 16-term
levels but ``im2c_n16`` (19 of 20), the survivors as listed in the
README. Coverage 99.06 to 99.19 % of lines and 97.85 to 98.31 % of
branches. The bench check took 47 to 168 s. The own checks missed as in
run 39 (``signoff/pending``).

Not run: the kit's extra DRC rules.
