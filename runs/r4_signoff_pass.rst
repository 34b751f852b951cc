R4: make signoff with the record in place
=========================================

A clean clone of commit 29767e1, which adds the sign-off record of run R3 and the fixed verdict of the layout
checks' bad inputs, ran ``make signoff`` in 57.5 minutes. The layout came out identical to R3: the same
route-stage figures (+11.1 ps setup and +10.0 ps hold by the router's extraction) and the same sign-off figures.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The suite closed with ``signoff: 8 passed, 2 failed``. The bad inputs of the layout and clock checks were all
rejected. The two failed steps are the own misses that stand in ``signoff/pending``: register skew after
routing (59.8 ps at SS and 44.2 ps at FF against 40 ps) and utilization after routing (57.5% against 57.2%).
