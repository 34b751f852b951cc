K4: macro insertion for the LVT tree
====================================

With the LVT tree of run N1b the macro clock pins spread over 44.6 ps at SS on placement estimates, and banks 6 to
9 led the registers by only 24 to 30 ps. The macros' lead is given to the tree builder as insertion delay in
run-time copies of their views. The tree stage was run alone on the placed database (probes T56, T60, T45), and
the flow to the end with the settings kept (N3, N4, N5).

.. list-table::
   :header-rows: 1

   * - run
     - insertion given (banks / store data)
     - skew bound
     - macro lead at SS
     - register spread on estimates
     - WNS before repair
   * - N1b
     - 50 / 50 ps
     - 40 ps
     - 24 to 54 ps (routed)
     - 30.0 ps
     - -79.6 ps
   * - T56
     - 50 / 50 ps
     - 56 ps
     - 30 to 82 ps (estimate)
     - 23.0 ps
     - -92.2 ps
   * - T60, N3
     - 60 / 60 ps
     - 40 ps
     - 48.1 to 68.6 ps (routed, N3)
     - 18.0 ps
     - -85.3 ps
   * - N4 (larger ECO reserves)
     - 60 / 60 ps
     - 40 ps
     - 38.2 to 75.9 ps (routed)
     - 
     - 
   * - T45, N5
     - 60 / 45 ps
     - 40 ps
     - 40.5 to 66.8 ps (routed, N5)
     - 21.2 ps
     - -35.0 ps

The tree builder's own report suggested a looser bound of about 56 ps, but that spread the macros further (T56). With 60 ps for every macro, a small change of the placement (the ECO reserves of N4) put a
store-data macro 76 ps ahead, over the 70 ps window. The store-data macros lead more than the banks under every
setting, and their read address comes from the commit pick, whose path to ``raddr_in`` was the worst before repair.
With 45 ps for them and 60 ps for the banks (N5), every macro pin is in its window at both corners (SS 40.5 to
66.8 ps, FF 22.3 to 40.3 ps), and the worst slack before repair improved from -85 to -35 ps.
