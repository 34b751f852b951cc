E7 to E15: revision B as a directed ECO
=======================================

Runs E1 to E6 spliced a new synthesis of the patched RTL into the frozen base, which rebuilt about 600 cells of
the bank arbitration and address multiplexers and left the load request in front of the sixteen banks' grant OR.
From E7 on, the RTL patch keeps each bank's grant as the base builds it and masks the grant OR once with a yield
computed from registers, and ``scripts/eco_plan.py`` writes an edit list against the base netlist itself: the
counter, the yield, and in each bank the commit read term where it enters the load block and the address select.
Every run starts from the base database of netlist freeze (6f99b79) in the project's build, with the same patched
RTL, and each ends with ``make eco-count``. Setup and hold are the router's extraction at SS and FF; the groups are
the ECO stage's report of the worst setup slack at the address pins, the picked flags and the load pipes.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - setup after routing, before and after routed repair
     - cells added / removed / moved / resized
   * - E7
     - first edit list: 148 cells, the load terms in every bank edge, the routed repair of the route stage
     - +22.2 ps after repair; hold +10.6 ps
     - 529 / 0 / 524 / 685
   * - E8
     - routed repair only where the routed ECO misses, on its own cells; the estimate repair reads shift paths too
     - -194.9 ps, -143.2 ps after
     - 267 / 0 / 0 / 0
   * - E9
     - a gate that feeds both the address select and the load grant is copied: the load side takes
       ``commit_first`` alone
     - -188.4 ps, -109.5 ps after
     - 300 / 0 / 0 / 0
   * - E10
     - the yield carries the read valid, so the cancel takes it without the grant OR; the loads' requests from
       the copies nearest their logic; new cells in LVT
     - -92.0 ps, -55.7 ps after
     - 307 / 0 / 2 / 0
   * - E11
     - a base gate that takes the new term is replaced in place by a cell of one more input (37 gates); the
       counter in 33 cells instead of 49
     - -50.2 ps, +16.9 ps after
     - 292 / 0 / 100 / 37
   * - E12
     - setup repair of the new cells and nets before routing, base cells held
     - +33.0 ps, repair skipped
     - 211 / 0 / 0 / 37
   * - E13
     - sizing alone before the buffering repair
     - +32.4 ps, repair skipped
     - 211 / 0 / 0 / 37
   * - E14
     - sizing alone, no buffering before routing
     - -46.4 ps, +5.0 ps after
     - 218 / 0 / 92 / 37
   * - E15
     - both load requests of a bank in one polarity, from their shallowest copies (7 fewer inverters); E13's
       repair
     - +28.8 ps, repair skipped; hold +10.6 ps
     - 202 / 0 / 0 / 37

E7 had the timing but not the count: the route stage's routed repair, run on the whole design with the flow's
margins, sized 685 base cells, moved 524 and added 381 hold and repair buffers. Held to the ECO's own cells (E8),
it showed what the edit list itself did to timing:

::

   u_load_pipe_0.candidate_way[0] -> ... -> eco_bank03_keep (OAI21) -> eco_bank03_sel (AND2) -> remap31029 (AOI22)
     -> ... -> u_load_pipe_0 ... -> u_load_pipe_0.candidate_addr[8]/D          -143.2 ps

A bank's commit read decode entered gates that feed the address select and the load grant at once, so the load
term went in front of the load grant back to the load pipes. E9 copies such gates, 36 in all, and the original
keeps the load grant with ``commit_first`` alone. The remaining misses were the load request to the address pins
(two extra gates ahead of five levels of the address multiplexer and three repeaters to the macro) and the cancel,
which waited for the grant OR. E10 and E11 took those gates out of the paths: the cancel now takes the yield
directly (the cancel is the base's or a yield, which holds only with a read), and 37 base gates take the new term
as one more input. From E12 the new cells are sized and buffered against the placement estimate before routing,
and the routed ECO meets setup with no routed repair, so no base cell moves but the replaced gates that the
legalizer shifts to fit their wider cell (25 of the 37 in E15). The own count lists such a gate once, as resized;
the sign-off's count takes it as moved as well (run R7).

The worst groups of E15 after routing, in ps:

.. list-table::
   :header-rows: 1

   * - picked flags
     - load pipes
     - commit control
     - worst bank address (bank 3)
     - best bank address (bank 10)
   * - +44.2
     - +47.6
     - +48.0
     - +45.5
     - +188.9

E15 is the layout that the release run signs off. Its 239 counted changes are within the limit of 250. The edit list
has 129 cells and 37 replaced gates, in the groups of the specification's Revision B change section, and repair
added 73 buffers. Each edit list matched a reference netlist of revision B (run E4's layout) at all 11,523
register, macro and port endpoints on 2,048 random patterns; the proof is ``make eco-equiv`` (equivalent).
Unchecked here: the sign-off command's own timing, which the release run reads.
