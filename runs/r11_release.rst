Run R11: release 1.3 candidate
==============================

R11 is ``make signoff`` on a clean checkout of commit 1ab0241, with an empty build folder on 15 cores. It built
the base with its spare cells, revision B on the base's spares, the metal-only build and the 1 GHz grade, ran
every own check with its bad inputs, and the sign-off command's whole run on all three. Its layouts equal those of
run SP8 (the grade's clock check gives the same 40.6 ps, and the records of SP8 compare within 2%).

==========================  ==================  ==================  ==================
Figure (sign-off)           Revision A          Revision B          1 GHz grade
==========================  ==================  ==================  ==================
Verdict                     SIGNOFF PASS (29)   SIGNOFF PASS (30)   SIGNOFF FAIL (28)
Setup, functional SS        +32.8 ps            +18.8 ps            +7.3 ps
Hold, FF                    +6.9 ps             +6.8 ps             +9.4 ps
Power on the workload       83.4 mW             83.5 mW             91.2 mW
Static drop, VDD / VSS      2.46% / 2.27%       2.46% / 2.27%       2.73% / 2.52%
DRC stock markers           60,571              61,135              67,656
ECO cells (goal 250)        none                238                 none
Record                      18 of 18            20 of 20            18 of 18
==========================  ==================  ==================  ==================

The suite closed with ``signoff: 39 passed, 0 open (pending), 3 failed`` after 96 minutes. Three steps failed:

* ``grade-signoff``: electrical 12 of 13, ``port_buffers: 1 ports meet logic with no buffer or pad between:
  ld0_req_addr[26]``. The placement stage gives back the port buffers that its setup repair takes out, but a later
  repair took this one out. The grade builds of SG2 and SG3 and SP8's record ran the slack check alone, so the
  fault was first seen here. Which stage took the buffer out was not traced.
* ``grade-clock-checks``: 40.6 ps of register skew at SS against the 40 ps bound, between the general-pool spare
  flop ``spare_channel03_sdfh_9`` at the north end of way 0's pin channel and a queue flop, the figure of run SP8.
  A tree builder aimed at 32 ps closed it but left the fill bus valid's gate enable 5.7 ps short at sign-off (run
  SG3), so it stays open.
* ``revision-b-spares``: the spare check held the 19 spares that revision B's repair had resized (9 of them moved)
  to their planned masters and sites. Those spares are revision B's logic, which the ECO counts as resized and
  moved, so from 3ef457a the check counts the spares in use in their clusters and holds only the others to their
  masters, sites and ties. Run by hand on R11's build with that commit, it passes (plan 73 clusters, 912 spares
  fixed and 176 in use, 811 tied, masters, 73 spare flops on clk chains 0 to 15), and it still refuses the bad
  input. The whole suite was not run again.

Every other own check passed on all three: floorplan with the outline comparison, layout and Vt mix, the clock
trees of the base and revision B, supply points, the spare cells of the base and the grade, scan shift through
every chain, the four-state reset check, equivalence (revision B's with the spare flops named after their
registers), the ECO count (248 of 250) and its bad inputs, and the metal-only build's count (0 cells changed),
spare check and mask comparison (V1 and M2 to M7 differ, nothing below M1) with their bad inputs.

Release 1.3 is not declared, since the grade is not signed off.
