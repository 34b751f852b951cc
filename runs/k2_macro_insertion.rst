K2: macro clocks balanced by insertion delay
============================================

Run K1 moved a buffer of each macro clock pin up the register tree until the pin arrived about 50 ps ahead
of the register mean at SS. Repeated after the bank strips were widened by 1 um, the same climb left three
banks 80 ps late at SS and 160 ps late at FF: their buffers had climbed to the upper levels of the tree,
139 um from their parents and up to 237 um from the bank, and the wire to the bank took more time than the
level that the move saved. The wire delay does not scale with the corner, so the lead that the climb gives
at SS collapses at FF.

Keeping a move only when it helps at both corners left three banks 25 to 40 ps late, because no level of
the tree lay near them. The tree builder balances sinks against their insertion delay, so the clock stage
now reads run-time copies of the macro views in which each macro clock pin has 50 ps of insertion delay
(MACRO_CLOCK_EARLY). The builder then puts the macros 50 ps ahead by itself, with buffers near the banks.
Timing reads no insertion delay from a view, so the repairs and reports of the stage time the real pins.

Arrivals on placement estimates, midpoint of early and late, in ps (the same placed database):

.. list-table::
   :header-rows: 1

   * - sinks, corner
     - climb
     - climb kept only where it helps
     - insertion delay
   * - registers, SS (min / mean / max)
     - 377.1 / 399.7 / 426.6
     - 374.4 / 394.5 / 415.4
     - 394.9 / 407.7 / 427.8
   * - macros, SS
     - 323.7 / 360.7 / 480.1
     - 333.3 / 368.2 / 433.0
     - 349.9 / 360.8 / 372.4
   * - registers, FF
     - 194.1 / 218.3 / 247.4
     - 192.9 / 214.5 / 241.4
     - 202.8 / 217.6 / 236.7
   * - macros, FF
     - 191.6 / 228.7 / 380.6
     - 188.6 / 212.2 / 252.0
     - 182.7 / 197.4 / 210.5
   * - hold buffers of the stage
     - 4,583 (previous build)
     - not run to the end
     - 3,402

With insertion delay every macro leads the register mean by 35 to 58 ps at SS and by 7 to 35 ps at FF, as
the plan expects (about 50 ps at SS, 25 to 30 at FF). Register skew on estimates is 32.9 ps at SS. After
routing (run R2) the macros lead by 38.6 to 59.4 ps at SS and 11.5 to 35.2 ps at FF, but register skew grows
to 59.9 ps at SS and 44.3 ps at FF, above the 40 ps bound, which stays open.
