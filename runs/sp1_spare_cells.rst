Runs SP1 to SP8: spare cells and revision B on them
===================================================

All runs build the base from the frozen RTL in scratch folders, from the commits of this change, and run the ECO
stage on them. Setup and hold are the router's extraction (the ECO stage) or the global route's estimate unless a
row says sign-off. SG1 and SG2 are the 1 GHz grade built with the same kits.

SP1: the first plan, measured
-----------------------------

SP1 put one kit in each pin channel at the height of its banks' address pins, and the general pool on its grid.
Global placement is the base's, since the spares go in after it. Against release 1.2's base:

========================================  ==================  ===================
Figure                                    Release 1.2 (R10)   SP1
========================================  ==================  ===================
Routed utilization (own check)            56.9%               56.8%
Setup / hold at the global route          +1.2 / +9.8 ps      +25.5 / +11.5 ps
First routes, overflow                    30,084 tracks       30,047 tracks
First round: over the banks               36 + 1              25
First round: pin-channel mouths           8                   11
First round: pin channels, inner part     4                   5
First round: central channel              2                   4
End of global routing                     0                   0
Register skew at SS / FF (tree stage)     21.2 / 18.4 ps      21.8 / 19.3 ps
Insertion at SS, macro lead               338 ps, 53 ps       365 ps, 53.5 ps
========================================  ==================  ===================

The 73 spare flops are sinks of the register tree, and the tree is 27 ps deeper. The sign-off command's
``structure``, ``equiv`` and ``rtl`` did not run on SP1: synthesis read a tie net with the name of its tie cell as
a second object of that name (``Cannot add cell \spare_central01_tie_0``). The nets are ``spare_*_low_N`` since
SP2, and on SP2 all three passed (structure 7 of 7, equiv and rtl 6 of 6) with no entry for the spares: unused
spare outputs and ties are not listed as constant or unread.

The dry mapping of revision B's edit list (written on SP1's global-route netlist) onto the spares found the gates
that the edit list touches for all 16 banks at x = 137 to 147 um in the central channel, not in the pin channels:

==========  =======  =====================  ====================
Group       Spares   Mean distance          Largest
==========  =======  =====================  ====================
Banks       112      101.8 um               206.5 um
Counter     33       21.5 um                94.8 um
Yield       24       31.8 um                150.8 um
==========  =======  =====================  ====================

105 edits lay beyond 40 um, and three (``AO221``, ``AOI211``, ``AOI221`` copies) had no spare of their function.
The kits moved beside those gates from SP2 on.

SP2 to SP5: kits by cause
-------------------------

* SP2: bank kits at (139, 106) and (150, 106), the counter and yield kits beside their cells, and kits for the
  load ports' bank compares. Bank mean distance 8.4 um. Copies asked for ``AOI31``, ``OA31`` and ``NOR3``, and
  the compare outputs and the counter's keep gates had nothing in reach, so the kits took those functions, an
  ``AND``/``OR`` kit beside the cancel, and a complement with an inverter became the fallback for any function.
* SP3: one ``AND4`` short (138 um). The first metal-only ECO, with every edit on a spare, routed clean in 30 s
  and missed setup by 242 ps: spares of drive 1 and 2 and base flops drove the new long nets at up to 516 ps of
  slew.
* SP4: kit buffers became ``BUFx4``, and the ECO stage gives a slow touched net a spare buffer. Setup went from
  -260.6 to -66.5 ps after one round of buffering. Copies now asked for an ``OR4`` and a third ``OA211``.
* SP5: those functions in the kits, and a two-level build from ``AND``/``OR`` spares for any ``AO``/``OA`` gate
  left without one. The base signed off its timing (slack 36 of 36, electrical 13 of 13): +39.2 ps setup and
  +8.4 ps hold at functional SS and FF. The metal ECO stayed at -78.8 ps.

Revision B in metal: three attempts
-----------------------------------

=============================================================  ===================  =================
Attempt                                                        Setup (router)       Hold
=============================================================  ===================  =================
SP3: spares alone                                              -242.0 ps            +5.9 ps
SP5: spare buffers on nets slower than 120 ps, two rounds      -111.0 to -78.8 ps   +8.7 ps
SP6: the most critical added load stays on a base driver       -143.1 to -55.2 ps   +6.0 ps
SP6, second round of buffering                                 -89.1 ps             +6.0 ps
=============================================================  ===================  =================

In SP6, 82 endpoints missed. The worst paths run from the load pipes' and the commit control's flops through
the banks' new terms to the address pins of banks 3, 11 and 13 to 15 and to the queue's picked flags. Each gate
that took one more input in the directed ECO is a gate in series in metal, one level more on a path that had 60 to
100 ps. The base flops and gates that now drive the spares' long nets cannot be sized, and a spare buffer within
20 um helped only where the net was long; on short nets behind weak spares the second round put a buffer on the
worst path and lost 34 ps. Three well-founded attempts did not close revision B in metal, so it ships as an ECO on
the spare-cell base that takes the spares and may add cells:

=============================================================  ===================  =================  ===========
Revision B on SP6's base                                       Setup (router)       Hold               Cells
=============================================================  ===================  =================  ===========
Directed ECO of release 1.1, no spares taken                   +18.8 ps             +5.9 ps            245 added, 1 moved, 29 resized: 275 own count, 262 sign-off count
Spares style: edit list on 186 spares, local repair            +0.3 ps              +6.0 ps            218 added, 5 moved: 223
=============================================================  ===================  =================  ===========

The directed ECO without spares needs more cells than release 1.1's (245 added against 202), because the kits
now stand where its cells went, so it is over the 250 of the goal. The spares style is within it.

SG1, SG2 and SP7: the fill bus inputs of the grade
--------------------------------------------------

The grade built with the SP4 to SP5 kits (SG1) read -38.0 and then -24.2 ps at the global route on ``fb_in_data``
into the fill bus's first stage, against -2.5 ps for release 1.2, and signed off at +4.3 ps against +12.8 ps. Its
first stage is clocked 5.5 ps after the registers' mean arrival at FF (late corner), as in release 1.2. What sets
the hold need there is the port's minimum input delay of 0, referred to the register nearest the mean arrival,
against that first stage's late clock. The flow chose that register when it read the constraints, before the
wires were estimated, and on the global route that register was 11.6 ps early at FF (reference 198.6 ps against
210.2 ps with the constraints read on the wires). Hold repair therefore padded every input port by about 12 ps at
FF, with delay cells whose SS delay is about three times their FF delay, and on ``fb_in_data[112]`` a delay cell
drove the port net (182 ps). The spares made this worse only by moving the inputs' repair around, but the cause
was the reference. From SP7 the clock and global-route stages read the constraints again on the estimated wires:
``fb_in_data[112]`` then carries a buffer and one hold buffer, +123 ps at the global route. In SG2 the worst
grade input at the global route became ``fb_in_valid`` into the first stage's clock gate, -34.3 ps, which release
1.2 signed off at +13.7 ps: the gate's clock pin is 225 ps ahead of the reference register, and its enable setup
is 74.5 ps at SS.

SP7 changed the base too. Against release 1.2's base, with 1,084 spares (124.2 um2) in it:

====================================  ==================  ===================
Figure (routed base)                  Release 1.2 (R10)   SP7
====================================  ==================  ===================
Cells (fill, decap and taps aside)    73,427              71,704 with 1,084 spares
Setup repair buffers (rebuffer)       16,697              14,398
Hold cells                            4,508               4,411
Remapped gates                        3,523               2,869
Cell area (own check)                 9,663 um2           9,648 um2
Routed utilization                    56.9%               56.9%
====================================  ==================  ===================

The base's extra cells over the grade's (68,093 in release 1.2) are setup repair's buffers (16,697 against
12,284) and remapped gates (3,523 against 2,211): synthesis at 900 MHz takes slower cells, which the repair then
buffers. The grade has more hold cells (4,923 against 4,508). No area had to be given back.

SP8: the release build
----------------------

SP8 is the build of the release commit's flow in the main build folder: the spare table with four ``AND4`` in the
compare kit (SP7 had mapped one compare 53 um away), the constraints read again before the routed repair, and
revision B in the spares style. Its sign-off subsets ran with ``--record`` and wrote the figures that the release
run's record check compares.

==========================================  ===================  ===================  ===================
Figure                                      Base                 Revision B           1 GHz grade
==========================================  ===================  ===================  ===================
Setup at functional SS (sign-off)           +32.8 ps             +18.8 ps             +7.3 ps
Hold at FF (sign-off)                       +6.9 ps              +6.8 ps          +9.4 ps
Routed utilization (own check)              56.9%                                     55.6%
Cells (own layout check)                    72,729                                    66,742
Power on the workload                       83.4 mW                                   91.2 mW
==========================================  ===================  ===================  ===================

* Revision B: 176 spares taken (mean distance 7.4 um for the banks, largest 24.6 um), 229 buffers added and 19
  spares resized, 9 of them moved: 248 cells by the own count and 238 by the sign-off's. Equivalence 6 of 6 by the
  sign-off command, and the own proof with the spare flops named after their registers. Frozen 5 of 5 with the
  clock tree kept and no exception.
* Metal-only build: 0 cells added, moved, resized or removed, fill and taps included, and the mask comparison
  finds V1 and M2 to M7 changed and nothing below the first metal. The sign-off command's ``frozen`` keeps
  ports, pins, pin order, outline, clock tree, placement and base layers (7 of 7, 1,585 nets rerouted), and its
  ``equiv``, ``rtl`` and ``structure`` pass with the counter on the renamed spare flops. Setup misses by 59.6 ps after two rounds of
  spare buffers, and 210 spares are in use.
* The grade's own clock check fails at 40.6 ps of register skew at SS against the 40 ps bound: a spare flop of
  the general pool at the north end of way 0's pin channel sits 21 ps ahead of the mean. Run SG3 aimed the grade's
  tree builder at 32 ps (631b9bd): the routed skew came to 29.9 ps at SS and 28.5 ps at FF, but the fill bus
  valid's gate enable missed setup by 5.7 ps at sign-off (``fb_in_valid`` to ``u_first_gate.u_icg``, the only
  one of 20,123 endpoints), since the gate's clock pin came earlier against the reference register. The change
  was taken back (f4da630), and the skew miss stayed open. Runs SG4 to SG7 (``runs/sg4_grade_tree.rst``) found
  the spare flop was no outlier (a snoop flop sat at the same arrival) and traced the growth from the tree
  stage's estimate to the routed tree.
* The grade's fill bus inputs are the worst setup paths at +7.3 ps (``fb_in_data[161]``), against +12.8 ps in
  release 1.2. Their data paths now carry no delay cell from the padding, and the margin that is left is set by
  the fill bus valid's gate: its clock pin is fed near the root, about 210 ps ahead of the reference register, and
  its enable comes from the port.

Not checked in these runs
-------------------------

* The scratch runs ran no DRC, LVS, power or drop; those ran in the release run.
* SP6's spares-style netlist failed the sign-off command's equivalence on 121 registers of the banks' load
  blocks and the load pipes: the spare map's truth table ran on booleans, on which an inverting function is always
  true, so some gates in series were ANDs where ORs were needed. Fixed in ba6ebe3; SP8 passed.
* The timing of SP6 and the earlier metal attempts was measured with those wrong series gates. The series gate
  is the same cell either way, so the paths' structure and their misses stand, but the figures are not those of a
  correct netlist. SP8 measured the metal-only build again with correct gates.
