Run R14: release 1.5
====================

R14 is ``make signoff`` on a clean checkout of commit ff85bf1, with an empty build folder on 15 cores (55
minutes). It built the base with its spare cells, revision B on the base's spares, the metal-only build and the 1
GHz grade from the mended RTL, ran every own check with its bad inputs, and the sign-off command's whole run on
all three. The final DEFs of all three are byte for byte those of run M5, from which the record was renewed
(``runs/m1_rtl_mends.rst``).

==========================  ==================  ==================  ==================
Figure (sign-off)           Revision A          Revision B          1 GHz grade
==========================  ==================  ==================  ==================
Verdict                     SIGNOFF PASS (29)   SIGNOFF PASS (30)   SIGNOFF PASS (29)
Setup, functional SS        +36.2 ps            +36.9 ps            +18.9 ps
Hold, FF                    +6.5 ps             +6.5 ps             +7.5 ps
Power on the workload       82.254 mW           82.299 mW           90.777 mW
Macro power                 66.644 mW           66.645 mW           73.840 mW
Standard-cell power         15.61 mW            15.65 mW            16.94 mW
Cell area                   8,576 um2           8,582 um2           8,676 um2
Static drop, VDD / VSS      2.46% / 2.27%       2.46% / 2.27%       2.72% / 2.51%
Port skew                   20.6 ps             20.6 ps             23.9 ps
DRC stock markers           62,748              63,040              68,105
Size check (of 72,000)      48,718              48,629              48,379
ECO cells (goal 250)        none                84                  none
==========================  ==================  ==================  ==================

The suite closed with ``signoff: 45 passed, 0 open (pending), 0 failed``, its two new steps being revision B's
grid check and the metal-only build's (supply grid equal to the base's wire for wire, feed points as generated,
a cut strap refused). Revision B's frozen check passed 7 of 7 items, the placement of every base cell among them
with three resized spares excepted by name. Every own check passed on all three: floorplan, layout (routed
utilization 55.0%, 55.0% and 55.2%; SLVT 0.6%, 0.6% and 0.7%), the clock trees (register skew 31.7 / 30.2 ps,
31.6 / 30.1 ps and 34.9 / 32.6 ps at SS / FF), supply points, spares (the decode kit's reach not judged, with no
edit on the routed base's own list), scan shift, the four-state reset check, equivalence, the ECO count (93 by the
own count: 81 added, 12 resized, 3 of them moved) and the metal-only build's count, spare check and mask
comparison with their bad inputs.

Excerpt of the sign-off logs:

.. code-block:: text

   SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_stb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_stb_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run by the suite: the sign-off command on the metal-only build. On M5's identical build, ``--only
slack,electrical`` by hand passed slack (setup +10.9 ps, hold +6.5 ps) and failed electrical on four spare AND3
inputs at up to 0.4052 ns against 0.32 ns at SS. Random-run power on M5's build (``make report-power-random``,
``+test=random +seed=1``): base 16.42 mW, grade 19.02 mW (``runs/m5_power_random.txt``).
