Run R12: release 1.3
====================

R12 is ``make signoff`` on a clean checkout of commit 1eb63e0, with an empty build folder on 15 cores (90
minutes). It built the base with its spare cells, revision B on the base's spares, the metal-only build and the
1 GHz grade, ran every own check with its bad inputs, and the sign-off command's whole run on all three. The base's
and revision B's final DEFs are byte for byte those of run R11, and the grade's that of run SG7 at 40 ps (the
build of ac97d7d, from which the grade's record was renewed).

==========================  ==================  ==================  ==================
Figure (sign-off)           Revision A          Revision B          1 GHz grade
==========================  ==================  ==================  ==================
Verdict                     SIGNOFF PASS (29)   SIGNOFF PASS (30)   SIGNOFF PASS (29)
Setup, functional SS        +32.8 ps            +18.8 ps            +10.7 ps
Hold, FF                    +6.9 ps             +6.8 ps             +7.6 ps
Power on the workload       83.4 mW             83.5 mW             91.9 mW
Static drop, VDD / VSS      2.46% / 2.27%       2.46% / 2.27%       2.73% / 2.52%
Port skew                   12.8 ps             12.8 ps             23.5 ps
DRC stock markers           60,571              61,135              71,618
ECO cells (goal 250)        none                238                 none
Record                      18 of 18            20 of 20            18 of 18
==========================  ==================  ==================  ==================

The suite closed with ``signoff: 42 passed, 0 open (pending), 0 failed``. Every own check passed on all three:
floorplan with the outline comparison, layout and Vt mix, the clock trees (the grade's register skew 39.2 / 28.4 ps
at SS / FF against 40 ps, its macro pins 36.4 to 60.5 ps ahead at SS and 11.1 to 32.6 ps at FF), supply points,
the spare cells of all three (revision B's with the 176 spares in use counted in their clusters), scan shift
through every chain, the four-state reset check, equivalence (revision B's with the spare flops named after their
registers), the ECO count and its bad inputs, and the metal-only build's count, spare check and mask comparison
with their bad inputs.

The grade's worst setup path is the fill bus input ``fb_in_data[261]`` into its first stage (+10.7 ps); the fill
bus valid's gate, now on the LVT cell, is no longer among the worst. Its worst hold is between two of the fill
bus's output flops (+7.6 ps). Its mutant check leaves the two control survivors of release 1.2 (90%, 18 of 20),
of which ``compare_slot[2]`` is caught by the own check of more seeds (``make bench-seeds-case`` passed).

Release 1.3 is declared at 1eb63e0.
