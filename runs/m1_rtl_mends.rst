Runs M1 to M5: the register read and READ hold mends, laid out again
=====================================================================

Two faults were found in the RTL that the base, revision B and the 1 GHz grade share:

* A register read acknowledged at R''+1 of a core reset returned the register's reset value. The core reset
  clears the core-side acknowledge while the crossed request is still high, so the access condition held again
  during the reset and the read word reloaded with the reset values, asynchronously to ``reg_clk`` and possibly at
  its capture edge. The read word now loads only outside a core reset (c854fad).
* A READ retried under a stream of loads to its line was NACKed at every try at ``TIMEOUT`` 1 to 4. The loads
  presented in each retry's compare cycle joined its load set, so the READ was held for at least three cycles.
  Loads now join the load set of an INV or EVICT alone; a READ leaves the line in place, so a load of it returns
  the line's data whenever it reads (c854fad).

The testbench follows the mended hold rule (744ae6b), and two tests were added: a register read of ``TIMEOUT``
(written to 0x1062) and of ``STORES`` with ``rst_n`` falling at 199 and 66 phases around the access, run within
``+test=core_reset``, and a READ retried under loads on both ports at ``TIMEOUT`` 4 to 1, run within
``+test=snoop_hold``. The sign-off command's design check allows twelve bench runs, so the two tests run inside
those two runs and stay selectable alone (``+test=reg_core_reset``, ``+test=read_retry``).

Before and after the mends
--------------------------

The twelve runs on a copy of the tree with the RTL of c854fad's parent put back, and on the mended RTL (the
simulator, ``make bench``):

=====================  =============================================================  ========
Run                    RTL before the mends                                           Mended
=====================  =============================================================  ========
``core_reset``         FAIL: read of register 2 acknowledged at R''+1 returned          pass
                       00000400, expected 00001062 (26 of 199 phases wrong, 8 of 66
                       for ``STORES``)
``snoop_hold``         FAIL: snoop on slot 0 NACKed although nothing held its line      pass
                       (16 NACKs in 120 cycles at ``TIMEOUT`` 4, ports on one word)
``regs``               FAIL: unheld snoop answered at s+5, expected s+3                 pass
``random`` seed 2      FAIL: unheld snoop answered at s+8, expected s+3                 pass
other eight runs       pass                                                           pass
=====================  =============================================================  ========

On the mended RTL 40 of the 199 ``TIMEOUT`` phases and 14 of the 66 ``STORES`` phases are acknowledged at
R''+1, each with the value from before the reset, and every READ under loads is ACKed at its first try at s+3.
The sign-off command's function groups on the mended base: bench 16 of 16, lines 99.7%, branches 99.6%, mutants
100% and 95% (survivor 108, ``new_valid`` stuck at 1 in the queue's ``new_onehot``, as before). The grade's draw
now leaves that survivor alone (95%).

Layout runs
-----------

All runs build the three levels in the build folder from the working tree at the flow's fixed thread count. Setup
is functional SS and hold FF from the sign-off command's ``slack`` group.

=====  ==================================================================  =============================================
Run    Change                                                              Result
=====  ==================================================================  =============================================
M1     mended RTL, flow comments (c854fad, b06aceb)                        base: setup +36.2 ps, hold +6.5 ps, electrical
                                                                           fails on 2 pins of the ``fb_in_data[275]`` port
                                                                           net at 0.3254 and 0.3241 ns (0.32); revision
                                                                           B stops in the spare map: 5 edits beyond 40 um
M2     spare map: broadcast nets give no place and are taken from their    revision B stops again: 2 keep gates 46.9 and
       nearest copy; bank kits with six AND4 each                          48.7 um from their spares
M3     broadcast trees followed by the cells' Liberty function (2c88ea5)   revision B builds, spare map 161 edits, none
                                                                           beyond 40 um; sign-off's logic, layout and
                                                                           timing groups: base electrical fails as in M1,
                                                                           revision B's frozen placement fails on 3
                                                                           resized spares, the grade passes (setup +10.1
                                                                           ps, hold +6.9 ps); own spare check stops on
                                                                           the decode kit without edits
M4     second routed pass on the fill bus with a 15% slew margin           the pass changes nothing (no limit read as
                                                                           broken)
M5     the pass lowers the design's slew limit to 272 ps for itself;       base: whole sign-off PASS with ``--record``;
       frozen exception of the 3 spares; spare check names idle kits       revision B: whole sign-off PASS with
                                                                           ``--record``; grade: whole sign-off PASS
                                                                           with ``--record`` (figures below)
=====  ==================================================================  =============================================

Causes and fixes
----------------

**Spare map.** The new synthesis puts the counter's reset term (``keep`` gates) on the core reset synchronizer's
output, whose driver stands at the west edge since the synchronizers are placed on their first stages. An edit's
point was the centre of every base cell on its nets, so the four keep gates read x = 87.7 um on the routed base
and 135 um at global placement, where the reset's first inverter happened to stand further east, and the keep kit
placed at the latter lay 49.5 to 50.0 um from the former. A net whose buffer tree reaches more than 256 cells (the
core reset reaches about 800, the arbitration's widest nets 180) now gives an edit no place, and the spare takes
it from the copy of its polarity whose driver is nearest (5 connections on M5's revision B, the keep gates' reset
among them). M2 followed the tree through cells named BUF, HB and INV, and the routed reset tree starts with a
clock inverter cell; M3 follows any single-input cell whose Liberty function is A or !A. The mended base's edit
list also needed up to twelve AND4 cells for the banks' copies against four in the bank kits (one took an AND4 of
the compare kit 126 um away), so the bank kits hold six each.

**Spare check.** The check makes revision B's edit list on the routed base's own netlist and holds each kit to its
edits. On M3's base that list has no bank word decode edit, because the base's nets there already carry the decode
that the placement's list had to make, so the decode kit had nothing to be held to and the check stopped. Such a
kit is now named as not judged in the reach item. The placement still stops on a query that no edit matches.

**Fill bus slew.** Sign-off read the port net of ``fb_in_data[275]`` at 0.3254 ns, where the router's extraction
read 0.2908 ns and repair aims 5% inside the 0.32 ns limit. The net's wire is 13.57 fF at sign-off against 12.14
fF at the router's extraction (1.12 times). Over the 232 fill-bus nets above 8 fF the ratio is 0.977 at the median
and 1.071 at the 95th percentile, against 0.954 and 1.021 for the 8,725 other nets above 8 fF, so the 5% margin
covers the others but not the fill bus. Its port buffers (an HB1xp67 here) are also held from repair. A second
routed pass now repairs the fill-bus nets alone, every other net held, under a design slew limit of 272 ps (15%
inside the limit). With only a wider margin (M4) the repair read no limit as broken and changed nothing. On M5's
base the pass adds two buffers, and the net reads 21 ps at the router's extraction.

**Frozen placement.** Revision B's frozen check now keeps the placement of every base cell, the macros among them.
Three spares that revision B takes are sized up by its local repair and shifted by legalization by less than 0.5
um beside their locked neighbours (``spare_central01_ao22_6``, ``spare_central01_inv_0``, ``spare_ways_inv_6``);
the configuration excepts them by name, and the own ECO count lists them as resized cells that also moved. The
supply grid of revision B is compared with the base's wire for wire by ``make eco-check-grid`` (55,509 VDD and
55,606 VSS wires and vias, equal; a copy with one M7 strap cut is refused), and its feed points against the
generated ones.

M5's figures
------------

==============================  ======================  ==========================  ======================
Figure                          Base                    Revision B                  1 GHz grade
==============================  ======================  ==========================  ======================
Setup (functional SS)           +36.2 ps                +36.9 ps                    +18.9 ps
Hold (FF)                       +6.5 ps                 +6.5 ps                     +7.5 ps
Synthesized cells               48,775                  48,674                      48,513
Placed cells                    63,031                  63,112                      63,522
Cell area                       8,576.2 um2             8,582.3 um2                 8,675.7 um2
Power (workload)                82.25 mW                82.30 mW                    90.78 mW
Standard cells                  15.61 mW                15.65 mW                    16.94 mW
Utilization (own check)         55.0%                   55.0%                       55.2%
Register skew SS / FF           31.7 / 30.2 ps          31.6 / 30.1 ps              34.9 / 32.6 ps
ECO cells (sign-off count)                              84 (81 added, 3 moved)
ECO cells (own count)                                   93 (81 added, 12 resized)
==============================  ======================  ==========================  ======================

Standard cells are the sign-off command's ``power_mw`` less its ``macro_power_mw``.

Not run in M1 to M5: the sign-off suite as a whole (``make signoff``), which run R14 makes on a clean checkout.
