Run 41: release run of release 2.5
==================================

``make release-im2c_n16_eco`` ran from a fresh clone of commit
``88dc5f4`` under the project's parent folder with an empty build folder,
from 08:46 to 09:05. It rebuilt level ``im2c_n16_lp`` and release 2.5
with the ECO of commit ``240a611``, to the routed DEF of the working
build (md5 ``82248642``)::

    sign-off: SIGNOFF PASS im2c_n16_eco: 32 passed; not applicable: levels, faults

The electrical check that failed in run 40 passed, 19 of 19. The target
still ends with an error on its own checks. The branch lags miss as
listed (``lp_branch_balance``, 54 of 193), and the branch-move check could
not run, because the target builds no views of the lower-power level and
the check reads their parasitics
(``BRANCH_MOVES FAIL cannot run: no arrival files in build/n16_eco/checks/arrivals_2_2``).
On the same DEFs in the working build it passed (run 39): 193 branches
within 5 ps of their lag before the ECO.

CI (``.ci/run`` with an empty home folder, fresh clone of ``7e0d694``)
passed in 7 minutes 36 seconds, after the lockstep comparison's
short-enable case was rebased on the lower-power patch. Release 1.4's
power over its full-window steps is 87.782 mW and release 2.5's over the
whole run 59.031 mW (one power check each on the working build).

Not run: the kit's extra DRC rules, the lockstep comparison of release
2.5's routed netlist.
