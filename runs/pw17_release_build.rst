Runs PW17 to PW22: the release build of the recovery flow
==========================================================

These runs take the recovery flow of b336481 (runs PW1 to PW16, ``runs/pw1_power_area.rst``) to a release build:
the targeted spare kits placed by query, the reserve's base read from the constraints, and every own check and
the whole sign-off run on all three levels. All build in folders of their own from the working tree on top of
cabb4b1 and e00b89e, at the flow's fixed thread count, and are judged with the own checks and the sign-off
command's groups named in each row. Standard-cell power in the table is sign-off's ``power_mw`` less the macros'
66.58 mW (base) or 73.88 mW (grade), as in PW1 to PW16. The release build's own ``macro_power_mw`` is 66.68 mW
(the banks' pins switch 0.10 mW more), so its standard cells draw 15.87 mW by that figure.

=====  ==========================================================  =========  ========  ======  =====  ================================
Run    Change (on PW16's flow unless said)                         Cell area  Std. mW   Setup   Hold   Verdict
=====  ==========================================================  =========  ========  ======  =====  ================================
PW17   kits by query, synchronizers before the kits (e00b89e)      8,717.9    16.01     +20.8   +7.7   whole sign-off PASS; own clock
                                                                                                       check fails: bank 3's clock
                                                                                                       75.1 ps ahead at SS (30 to 70)
PW18   PW17 with the banks' lead given as 52 ps instead of 60      8,748.3    15.99     +31.7   +9.0   clock check passes (34.2 to
                                                                                                       67.2 ps); 2 slew items fail
                                                                                                       at SS; dropped
PW19   PW17 with the banks' lead given as 55 ps, as in the grade   8,744.0    15.97     +25.1   +9.2   taken: all groups pass; leads
                                                                                                       35.7 to 56.3 ps (SS), 16.4 to
                                                                                                       32.2 ps (FF), skew 36.0 / 26.5
PW20   PW18 with the kits at PW16's fixed points (a measurement)   8,552.1    15.57     +35.2   +7.0   the cost of the query: see below
PW21   PW19 with the kits in the free sites between global         8,670.3    15.71     +25.9   +6.5   2 slew items fail at SS; a bank
       placement's cells                                                                               edit 40.0 um from its spare;
                                                                                                       dropped
PW22   revision B on PW19's base                                   8,754.0    --        +37.8   +8.9   equiv and rtl fail on 55 and 51
                                                                                                       registers of load pipe 1; the
                                                                                                       edit list is mended (below)
=====  ==========================================================  =========  ========  ======  =====  ================================

Setup is functional SS and hold FF from the sign-off command's ``slack`` group. PW17's base and PW19's base and
grade ran the whole sign-off command with ``--record``; PW18, PW20 and PW21 ran ``placement``, ``slack``,
``electrical`` and ``power``. The grade is the same in PW17 and PW19 (its banks already took 55 ps): whole
sign-off PASS, cell area 8,703.2 um2, 91.233 mW (17.35 mW of standard cells), setup +30.9 ps, hold +6.2 ps,
register skew within 40 ps at SS and FF, and each kit within 40 um of its edits (largest: keep, 27.0 um).

Kits by query
-------------

After global placement the flow makes revision B's edit list on the placement's own netlist and places each
targeted kit at the median of its edits' points (``scripts/spare_kits.py``). The first rule took the centre of
every net that an edit touches; in the grade, the counter's keep gates then read the reset synchronizer's second
stage where global placement had left it, 100 um from where the flow puts it a moment later, and the own check
found the keep kit 53.8 um from its edits on the routed grade. A rule that left out nets of wide reach did not
serve either: the spare map, which takes every net, then mapped five edits beyond 40 um. The synchronizers are now
put onto their first stages before the kits, so both read the same points. On PW19's base, with the mended edit
list below, revision B's spare map takes 167 edits onto spares with none beyond 40 um, bank edits 4.3 um from
their spares on average (largest 26.2 um; PW16, with fixed kits: 9.6 and 32.4 um), the counter's 3.6 um and the
yield's 7.9 um.

The query has a cost (PW18 against PW20, the same flow but for the kits' points): 196 um2 more cell area
(+2.3%), 0.42 mW more standard-cell power and 3.5 ps less setup slack. The bank, counter and yield kits, 290
cells, now stand on the logic that they serve in the central channel at the mouth of way 1's pin channel, where
the fixed points had left them 10 to 20 um aside, and the logic there is pushed out around them. Placing them in
the free sites between the placed cells (PW21) took back 74 um2 and 0.26 mW but left two slew items failing and
one edit at the 40 um reach, so it was not taken. The kits by query are kept because revision B's edits are now
found beside them whatever the base's placement, which the fixed points did not give.

The banks' clock lead
---------------------

With the calibrated estimate, which the base takes since b336481, the tree builder clocked bank 3 75.1 ps ahead
of the register mean at SS when given 60 ps for the banks (PW17), outside the 30 to 70 ps window, and the macro
leads spread 30 ps. The window's centre is 50 ps and the spread was skewed to the early side, so the banks take
55 ps, as the 1 GHz grade's have since release 1.3: 35.7 to 56.3 ps at SS and 16.4 to 32.2 ps at FF, register
skew 36.0 ps at SS. 52 ps (PW18) also passed the clock check, but its routed layout left two slew items
failing at SS, so 55 ps was taken.

Revision B's edit list
----------------------

Revision B on PW19's base failed the sign-off command's equiv and rtl checks on load pipe 1's registers, while
the bench and the gate simulation passed. A simulation of 131,072 random states of the edit list applied to the
base netlist (``scripts/eco_plan.py`` with ``--reference`` and a wider compare, run by hand) found three states,
each a load of port 1 to bank 12 with a commit read there that yields, in which load pipe 1 still saw the bank
taken. The base's repair had split a gate (``remap15997``) that carries bank 12's commit read into load pipe 1
alone; its output reaches neither the bank's address select nor its load register, and the edit list's search
took only gates that reach one of those. The search now also takes a gate whose output reaches the load pipes
where its input carries the bank's whole commit read (not a part of the decode that other banks share), and
gives it the load grant's term. On PW19's base that adds one edge (bank 12 at ``remap15997/C``), and the edit
list applied to the base netlist agrees with the patched RTL's synthesis at all 11,523 register inputs in
131,072 random states, but for the store-data macros' data and the scan outputs, which that simulation cannot
pair. Revision B rebuilt on the same base with the mended list: the own proof (``make eco-equiv``) ends
EQUIVALENT, and the whole sign-off run with ``--record`` ends SIGNOFF PASS (29 checks passed): setup +36.3 ps,
hold +7.3 ps, 111 cells by the sign-off's ECO count and 144 by the own count, 167 edits on 169 spares.
