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

Excerpt of the sign-off logs (the verdict and figures lines of each of the three runs, lines wrapped):

.. code-block:: text

   figures: bench_stores_per_kcycle=1000 bench_loads_per_kcycle=2000 bench_cycles=3401 synth_cells=48533
       die_area_um2=59878 core_area_um2=57741 cell_area_um2=9631.2 wire_length_um=1.0524e+06 power_mw=83.416
       period_ns=1.111 setup_slack_ns=0.032832 hold_slack_ns=0.006933 timed_endpoints=41852 exceptions=14
       excepted_endpoints=348 max_delays_ns=6.222
   SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_stores_per_kcycle=1000 bench_loads_per_kcycle=2000 bench_cycles=3401
       bench_commit_wait_edges=257 synth_cells=49123 die_area_um2=59878 core_area_um2=57741 cell_area_um2=9651.6
       wire_length_um=1.0572e+06 power_mw=83.487 period_ns=1.111 setup_slack_ns=0.018827 hold_slack_ns=0.006833
       timed_endpoints=41868 exceptions=14 excepted_endpoints=348 max_delays_ns=6.222 eco_cells=238
   SIGNOFF PASS swiftlet_stb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_stores_per_kcycle=1000 bench_loads_per_kcycle=2000 bench_cycles=3478 synth_cells=48063
       die_area_um2=59878 core_area_um2=57741 cell_area_um2=9355.9 wire_length_um=1.0883e+06 power_mw=91.913
       period_ns=1 setup_slack_ns=0.01067 hold_slack_ns=0.007599 timed_endpoints=41852 exceptions=14
       excepted_endpoints=348 max_delays_ns=6
   SIGNOFF PASS swiftlet_stb_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 42 passed, 0 open (pending), 0 failed

Release 1.3 is declared at 1eb63e0.
