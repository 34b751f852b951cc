R7, R7r and R8: release runs of both revisions with the directed ECO
====================================================================

R7: the first clean run
-----------------------

``make signoff`` ran on a clean checkout of c307420 with an empty build folder, 46 minutes on 15 cores. The base
came out as in runs R5 and R6, and revision B was built by the directed ECO of run E15.

::

   SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL swiftlet_stb_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults
   FAIL revision-b-equivalence (4 s): make eco-equiv
   signoff: 20 passed, 0 open (pending), 2 failed

Three of revision B's failures had one cause: the directed ECO no longer synthesizes the patched RTL on its way to
the layout, so a clean build had no synthesized netlist for the equivalence proof (no synthesis stages) or for the
sign-off's gate simulation, size and equivalence checks (``files.synth: there is no file
build/eco/synth/swiftlet_stb.synth.v``). The development build still held one from the spliced ECO of run E4.
Since d384ea9 the equivalence target, revision B's views and revision B's sign-off run depend on that synthesis;
``make eco-equiv`` from an empty build folder then proved the ECO netlist equal to the patched RTL.

The fourth, the record, compared revision B with run E4's figures in ``runs/signoff.csv``:

::

   fail measured: 1 recorded figures were not measured: synth_cells
   fail eco_cells: 227, recorded as 679 (within 13.6)
   fail setup_slack_ns: 0.030866, recorded as -0.083154 (within 0.0222)

Every other check of revision B passed: setup +30.9 ps at functional SS (the base's own worst path,
``ld0_req_addr[36]`` to ``u_snoop_ctrl.slot_loads[7]``), hold +10.3 ps at FF, the frozen check 6 of 6, and the
ECO goal at 227 of 250. The sign-off counts 202 added and 25 moved cells where the own count had said 0 moved: 25
of the 37 gates that the ECO replaces by a wider cell leave their site. The own count still counts each changed
cell once (239); since b31ecde it lists those 25 apart.

R7r: the record of revision B
-----------------------------

The sign-off command ran with ``--record`` on revision B from a build of b31ecde that had started from an empty
build folder (30 minutes with 12 jobs). It ended ``SIGNOFF PASS swiftlet_stb_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` and wrote revision B's 18 figures to ``runs/signoff.csv`` (310613b). A
clean run of d384ea9 was stopped after its base layout, since its record of revision B would have failed.

R8: release 1.1
---------------

``make signoff`` ran on a clean checkout of 310613b with an empty build folder.

::

   PASS signoff (2084 s): make signoff-run
       SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS revision-b-signoff (2096 s): make signoff-run-b
       SIGNOFF PASS swiftlet_stb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 22 passed, 0 open (pending), 0 failed

It took 46 minutes on 15 cores. Every own check of the suite passed on both revisions, revision B's cell count
among them (``PASS eco_count: 239 cells changed, within the limit of 250``; 202 added, 37 resized, of which 25
also moved). Revision A's figures equal those of runs R5 and R6, and revision B's those of run R7.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS, functional SS / shift SS
     - +31.6 / +204.3 ps
     - +30.9 / +204.3 ps
   * - hold WNS, FF
     - +10.3 ps
     - +10.3 ps
   * - placed cells, cell area
     - 73,409, 9,662.6 um2
     - 73,611, 9,685.8 um2
   * - synthesized cells
     - 48,533
     - 49,123 (patched RTL, for the proof and the sign-off's netlist)
   * - ECO cells (sign-off: added + moved; own count: all changes)
     - 
     - 227 (202 + 25); 239
   * - routed utilization, Vt mix (own check)
     - 56.9%, SLVT 0.2%, LVT 17.3%
     - 57.0%, SLVT 0.2%, LVT 17.3%
   * - register skew, SS / FF (own check)
     - 22.2 / 20.1 ps
     - 22.3 / 20.1 ps
   * - power, static drop (VDD / VSS)
     - 83.2 mW, 2.47 / 2.28%
     - 83.3 mW, 2.47 / 2.28%
   * - DRC stock markers, beyond-stock classes
     - 71,116, none
     - 71,474, none
   * - coverage lines / branches, mutants all / control
     - 99.7 / 99.3%, 100 / 95%
     - 99.7 / 99.3%, 100 / 100%
   * - record
     - 18 of 18 items
     - 20 of 20 items

Revision B's worst setup path is the base's own, from ``ld0_req_addr[36]`` to ``u_snoop_ctrl.slot_loads[7]``, 0.8
ps below revision A's on the same path, and its worst hold path (``u_load_pipe_1.candidate_addr[38]`` to
``u_load_pipe_1.entry_addr[34]``) is the base's too.
The eight counter flops are in scan chain 9 (547 to 555 flops), and the frozen check passed 6 of 6 items with the
eight new clock sinks excepted.
