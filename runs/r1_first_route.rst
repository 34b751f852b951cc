R1: the first routed block
==========================

The flow gained global routing with repair on global routes, detailed routing with repair on extracted
wires, fillers, the rule check, the hand-off views and the GDS merge (commit 3e55c92). The first attempt stopped
at the fillers (``DPL-0050 No fillers found for LVTN``): rows that hold LVT cells need LVT fillers, so every
flavor's fillers are now given.

The router then left six markers, all metal spacing on M4 between banks of neighbouring strips::

    violation type: Metal Spacing
        srcs: inst:g_bank\[3\]...u_macro inst:g_bank\[6\]...u_macro
        bbox = (101.2840, 2.1840) - (101.3040, 86.1840) on Layer M4

Rounding the strip width to the site grid left the banks 0.02 um apart, and their M4 obstructions cover the
whole macro. Each strip now keeps 1 um more. With that the router and the check after fill found no marker.

A sign-off run of the timing and electrical groups alone on this layout gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, both modes, SS and TT
     - met
   * - hold, both modes, FF
     - -0.85 ps, one endpoint (``ld0_req_addr[4]`` to ``u_load_pipe_0.candidate_addr[4]``)
   * - port buffers
     - 148 ports meet logic with no buffer or pad between
   * - router markers, markers after fill
     - 0, 0

The router's own estimate after its repair was +25.3 ps setup and +10.1 ps hold, while the flow's final report,
which read the constraints before extraction, showed -65.6 ps hold. The port budgets follow the register nearest
the mean clock arrival, and that choice moves with the parasitics, so the flow's final timing report is not used
as a figure. Every port has had a buffer since run R2.
