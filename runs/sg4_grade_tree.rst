Runs SG4 to SG7: the 1 GHz grade's port buffers and its routed tree
===================================================================

Run R11 signed off both revisions but not the 1 GHz grade, for two reasons: its electrical check found the input
port ``ld0_req_addr[26]`` meeting logic with no buffer, and its own clock check found 40.6 ps of register skew at
SS against the 40 ps bound. These runs build the grade (and, in SG7, the base) in scratch folders from the working
tree on top of 924858e, at the flow's fixed thread count, and judge them with the own clock check and the sign-off
command's ``slack`` and ``electrical`` (``signoff run --only slack,electrical``). Skews are the own clock check's
on the routed database, extracted; sign-off figures are the command's.

The port buffer
---------------

R11's grade build shows which stage took the buffer out: the placement stage gave ``ld0_req_addr[26]`` and
``ld1_req_valid`` their buffers back after its setup repair, the tree stage's netlist still had
``port_buffer_ld0_req_addr_26``, and after the global route's repair the port drove a hold delay cell
(``hold28272``) and an XOR gate that repair had put in (``remap22986``). From SG4 on, every stage that repairs
gives input ports their buffers back before it legalizes (placement, tree and global route), the routed repair may
not take them out (they are kept from it while it runs), and the route stage stops if an input port reaches logic
with no buffer after it (``flow/port_buffers.tcl``). In SG4 the placement gave two buffers back, the tree and the
global route none, and the route stage's check passed; the sign-off command's ``electrical`` passed 13 of 13 in
SG4 and SG7.

The routed tree
---------------

The diagnosis in run SP8's record, a spare flop 21 ps ahead of the mean, was not the cause. In R11's grade the
earliest register leaves at SS were ``spare_channel03_sdfh_9`` at 293.5 ps and ``u_snoop_ctrl.compare_line[17]``
at 293.6 ps, with four more snoop and commit control flops within 4 ps, and the latest were the queue entry 33's
address flops at 334.1 ps. Without the spare flop the skew was the same 40.6 ps.

The tree stage had balanced the same tree to 30.8 ps at SS on its placement estimate. The same leaves read between
2 and 31 ps earlier once routed and extracted (median 13 ps), and the spread grew by the difference between the
ends: leaves behind long branches of the trunk (to the south-east corner, the snoop unit and the register port)
lost 22 to 24 ps, and the queue entries behind their clock gates, near the root, 7 ps or less. Along one path of
SG4 every stage of a long branch read about 8% faster routed than estimated, in the buffer's delay as much as in
the wire's, and along a gated queue path about 2%.

==========================================================  ==============  ==============  =================
Run                                                         Tree stage      Routed (SS)     Routed (FF)
==========================================================  ==============  ==============  =================
R11: release 1.2's tree settings                            30.8 ps         40.6 ps         24.6 ps
SG3: tree builder aimed at 32 ps                                            29.9 ps         28.5 ps
SG4: aimed at 32 ps, LVT fill bus gate, port buffers kept   28.5 ps         43.2 ps         20.5 ps
SG5: SG4 and the router's own tree repair after routing     28.5 ps         36.6 ps         25.0 ps
SG5: same at 40 ps                                          36.9 ps         44.1 ps         26.7 ps
SG6: trunk nets without the tree's non-default rule, 40 ps  36.9 ps         51.4 ps         32.6 ps
SG6: same at 32 ps                                          28.5 ps         50.8 ps         27.7 ps
SG7: estimates calibrated by the extraction rules, 40 ps    34.6 ps         39.2 ps         28.4 ps
SG7: same at 32 ps                                          30.0 ps         38.3 ps         32.7 ps
==========================================================  ==============  ==============  =================

* SG4 aimed the builder at 32 ps as SG3 did and gave the fill bus valid's clock gate the LVT cell (below). The
  routed skew came to 43.2 ps: the same tree target gave 29.9 ps in SG3 and 43.2 ps here, so a tighter target alone
  does not hold the bound.
* SG5 ran the router's own tree repair on the routed design with a 32 ps bound before the routed repair. Its
  skew counts the clock gates' and macros' pins too (92 ps by its count), so its rounds are not judged by the
  registers' skew: at 40 ps its one round was undone, and at 32 ps one round was kept, 36.6 ps by the own check.
  Not taken: the result is not aimed at the bound that the own check holds.
* SG6 built the tree without its non-default rule on the trunk nets (twice the width and spacing), to see whether
  the estimate, which does not know the rule, was the cause. The routed skew grew to about 51 ps, and at 40 ps one
  bank's clock came out 28.4 ps ahead, outside its window. The rule was not the cause.
* The placement estimate of the tree stage is made without the extraction rules, which the flow read only before
  the route. Estimated again with the rules read first, SG4's placed tree read within -5.1 to +7.7 ps of the
  routed one at every leaf (median +2.3 ps), against -32.3 to -0.4 ps (median -10.5 ps) without them. SG7 reads
  the rules before the first estimate (``ESTIMATE_WITH_RULES``), so that the builder balances the tree to what
  routing gives: 34.6 ps at the tree stage became 39.2 ps routed at 40 ps, and 30.0 ps became 38.3 ps at 32 ps.

The grade keeps the builder's bound at 40 ps with the calibrated estimate (SG7 at 40 ps), which leaves 0.8 ps to
the bound at SS; the runs repeat exactly at the flow's thread count, so the release run reproduces the figure.

The fill bus gate
-----------------

The fill bus valid's gate ``u_fill_bus_pipe.u_first_gate.u_icg`` is fed near the root (its clock pin 190 ps ahead
of the reference register at SS in R11) and its enable comes from the port ``fb_in_valid``, whose input delay is
610 ps. In R11 the path met by 22.4 ps: 80 ps from the port through its buffer and two inverters, and 68 ps of
the RVT gate's enable setup. On SG3's tree it missed by 5.7 ps. The LVT gate of the same size has an enable setup
about 16 ps shorter at SS, and the grade gives it that cell before the tree is built (``LVT_CLOCK_GATES``); it
adds no area and one LVT cell.

========================================================  ================  ================  ===============
Figure                                                    SG4 (32 ps)       SG7 (40 ps)       SG7 (32 ps)
========================================================  ================  ================  ===============
Setup at functional SS (sign-off)                         +11.3 ps          +10.7 ps          +7.2 ps
Hold at FF (sign-off)                                     +9.1 ps           +7.6 ps           +2.8 ps
Electrical (sign-off)                                     13 of 13          13 of 13          13 of 13
Register skew at SS / FF (own check)                      43.2 / 20.5 ps    39.2 / 28.4 ps    38.3 / 32.7 ps
Macro pins ahead of the register mean at SS (own check)                     36.4 to 60.5 ps
========================================================  ================  ================  ===============

The grade takes SG7 at 40 ps: it meets the skew bound and keeps the most hold.

The calibrated estimate changed the grade's repair too. Against R11's grade (the own layout check and the
sign-off record of the build of ac97d7d, which SG7 at 40 ps equals byte for byte):

==========================================  ===================  ===================
Figure (routed grade)                       R11                  SG7 (40 ps)
==========================================  ===================  ===================
Cell area (sign-off record)                 8,919 um2            9,356 um2
Routed utilization (own check)              55.6%                56.4%
Cells (own check, fill and taps aside)      66,742               67,610
Setup repair buffers (``rebuffer``)         9,303                10,717
Remapped gates (``remap``)                  1,671                4,035
Hold cells (``hold``)                       5,612                4,116
LVT / SLVT share (own check)                32.5% / 0.8%         18.2% / 0.8%
Power on the workload (sign-off)            91.2 mW              91.9 mW
Wire length (sign-off)                      1,077,690 um         1,088,350 um
==========================================  ===================  ===================

The setup repair buffers and remaps more and swaps fewer cells to LVT, and the better balanced tree needs 1,496
fewer hold cells; the cell area is 4.9% larger and the core 0.8 points fuller, within the 57.2% bound. Why the
repair chose RVT buffering over LVT swaps under the calibrated estimate was not looked into.

The base with the calibrated estimate
-------------------------------------

SG7 also built the base with the rules read before the first estimate. Its tree came to 25.2 ps at the tree stage
and 26.7 / 18.4 ps routed (R11: 23.0 and 26.7 / 17.5 ps), and sign-off timing to +38.0 ps setup and +8.6 ps hold,
but its electrical check failed: two pins over the 0.32 ns slew limit at SS in both modes, ``hold24259/A`` at
0.3277 ns and ``input11325/Y`` at 0.3263 ns. The base meets its skew bound either way, so it keeps the estimate
without the rules (``ESTIMATE_WITH_RULES`` is 0 in the base) and is built as in R11; a verification build of the
base from the final flow gave R11's figures again. The slew misses of the calibrated base were not taken further.

Not checked in these runs
-------------------------

* No DRC, LVS, power, drop or equivalence ran on SG4 to SG7; they run in the release run.
* SG5's tree repair and SG6's trunk without the non-default rule were judged by skew and, for SG6, the macro
  window only; their timing was not checked at sign-off.
