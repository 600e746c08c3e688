Mutants 01: the mutant check tried again at every level
======================== =========== ===== ======== ============= ==============
Level                    Cores, jobs Time  All      Control logic Verdict
======================== =========== ===== ======== ============= ==============
``yasp_chip_eco1``       0-6, 7      228 s 24 of 30 19 of 20      OPEN (its row)
ECO, ``patience = 8``    7-10, 4     311 s 24 of 30 19 of 20      FAIL (no row)
``yasp_chip``            0-3, 4      345 s 24 of 30 18 of 20      OPEN (its row)
``yasp_chip_lanes4``     4-7, 4      369 s 24 of 30 20 of 20      OPEN (its row)
``yasp_chip_lanes4_130`` 8-11, 4     385 s 24 of 30 20 of 20      OPEN (its row)
======================== =========== ===== ======== ============= ==============

The first two ran side by side, then the last three. The scratch run
fails because its level name has no pending row; its figures are the
ECO's.

Draws and survivors
-------------------

The ECO, the derivative and the grade drew the same mutants as their last
recorded sign-offs, with the same verdicts (``mutants/mutants.csv``
compared line by line; only the name of the run that caught a mutant
differs). The chip's recorded run is not in the build folder, so its
survivors were compared with its pending row alone. Every level left the
six survivors over all modules that its pending row names:
the solver's Sc fetched a step early (``yasp_solver.sv:181``), the
``RES_POS_HI`` read index (``yasp_regs.sv:411``, ``:417`` in the patched
copies), the sample address while no sample is read
(``yasp_fit_ctrl.sv:313``, ``:316`` on the grade), the divider's running
flag (``yasp_divider.sv:65``), a clock gate's test input, the fit lane's
sample select (two-lane levels), bit 26 of the zero that starts the phase
generator's Sc (four-lane levels), and the count of numerator bits
(``yasp_solver.sv:657`` on the derivative, ``:681`` on the grade).

Proofs
------

Every proof command still runs under ``prlimit --cpu=20``
(``mutants/proofs/*.log.cmd``), with ``patience = 8`` as without it. The
proof logs of the survivors:

* ``yasp_chip``, ``yasp_chip_lanes4``, ``yasp_chip_lanes4_130``: every
  survivor's log is empty.
* ``yasp_chip_eco1``: the logs of ``yasp_regs.sv:417``,
  ``yasp_fit_ctrl.sv:313`` and the control survivor ``yasp_fit_ctrl.sv:117``
  end with ``Reached limit on the number of timeframes (8)`` after
  ``No output failed in 7 frames``; the other four are empty.
* ECO with ``patience = 8``: the logs of ``yasp_solver.sv:181`` and
  ``yasp_regs.sv:417`` end in the same way; the other five are empty.

A proof that stops at its limit of eight time frames has no verdict either,
and neither the processor limit nor the proof's frame limit follows the
configuration. Which proofs leave a log changed from run to run with the
same draw. The pending rows keep their ``tool:`` reason, with this retry
added.
