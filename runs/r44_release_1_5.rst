Run 44: release run of release 1.5
==================================

``make release-im2c_mbist2`` ran from a fresh clone of commit ``92ae6b4``
under the project's parent folder with an empty build folder, from 19:50 to
20:13, beside a CI run. It rebuilt levels ``im2c``, ``im2c_mbist`` and
release 1.5 with the memory outputs buffered by the second memory test
ECO's clock trim stage (commit ``156505b``), to the routed DEF of the
working build (md5 ``60a9f89d``)::

    sign-off im2c_mbist2: SIGNOFF PASS im2c_mbist2: 32 passed; not applicable: levels, faults

The electrical check that failed in run 43 passed, 19 of 19. Setup slack is
+0.070 ns (func, slow), hold +0.060 ns, power 81.697 mW over the whole
run, as recorded in run 42. The target still ends with an error on its own
checks: the ECO check's clock and arcs items miss as listed
(``eco2_clock_range``, ``eco2_port_arcs``), and its power item could not
run, since the target makes no sign-off runs of levels ``im2c`` and
``im2c_mbist`` to compare with. On the recorded runs of run 42 that item
passed (81.697 mW, 2 breakdowns).

CI (``.ci/run`` with an empty home folder, fresh clone of ``92ae6b4``)
passed in 8 minutes 30 seconds.

Not run: the kit's extra DRC rules, the lockstep comparison of a routed
netlist.
