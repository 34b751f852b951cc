R9 and R10: release runs of both revisions and the 1 GHz grade
==============================================================

R9: the first clean run
-----------------------

``make signoff`` ran on a clean checkout of 1f714c6 with an empty build folder. The base's and the grade's layouts
and their own checks passed, but the bad-input cases of the layout check did not::

   FAIL layout-cases (60 s): make check-layout-cases
       layout baseline: unreadable
       usage: check_layout.py [-h] [--settings SETTINGS [SETTINGS ...]]
       check_layout.py: error: the following arguments are required: def_file

Since the layout check takes several settings files (for the grade's include), the baseline of the cases read its
DEF as a second settings file. Every case was still rejected, but a case verdict against an unreadable baseline
means nothing, so the step failed as it must. CI had not shown it, since the cases run only in the sign-off suite.
3df0d46 puts the DEF after ``--``, as ``check-layout`` already did, and ``make check-layout-cases`` then passed on
the development build. R9 was stopped there, before its sign-off runs, and R10 started from the fixed commit.

R10: release 1.2
----------------

``make signoff`` ran on a clean checkout of 3df0d46 with an empty build folder, 88 minutes on 15 cores. The
base's and the grade's layouts came out byte-identical to those of runs R8 and G4 (their routed DEFs have the same
checksums), and revision B was built by the directed ECO as in R8::

   PASS signoff (2497 s): make signoff-run
       SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS revision-b-signoff (2584 s): make signoff-run-b
       SIGNOFF PASS swiftlet_stb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS grade-signoff (2256 s): make grade-signoff-run
       SIGNOFF PASS swiftlet_stb_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 31 passed, 0 open (pending), 0 failed

Every record check passed, the grade's against the figures that run G4 wrote. The grade's sign-off run waited for
the base's, so that no more than two whole runs shared the machine's memory.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - 1 GHz grade
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
   * - period
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - setup WNS at functional SS
     - +31.6 ps
     - +30.9 ps
     - +12.8 ps
   * - hold WNS at FF
     - +10.3 ps
     - +10.3 ps
     - +9.5 ps
   * - power on the workload
     - 83.2 mW
     - 83.3 mW
     - 91.5 mW
   * - DRC markers of the stock classes (none beyond them)
     - 71,116
     - 71,474
     - 69,167
   * - cell area (sign-off)
     - 9,662.6 um2
     - 9,685.8 um2
     - 9,129.2 um2
   * - control mutants caught
     - 19 of 20
     - 20 of 20
     - 18 of 20

The figures of revisions A and B equal those of run R8, and the grade's those of run G4. The grade's second control
survivor is the one that run G4 found (slot 2's timeout); it stays listed in the README.
