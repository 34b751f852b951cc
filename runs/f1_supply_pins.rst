F1: unconnected supply pins after placement
===========================================

The flow check on the placed database (``make check-flow``) was first run on a placed database of the T0 series and failed:

.. code-block:: text

   check-flow: a flow check: FLOW-CHECK supply pin g_bank\[0\].u_bank_slice.evict_read_q$_DFF_P_/VDD is unconnected
   check-flow: a flow check: FLOW-CHECK 18040 more supply pins are unconnected
   check-flow: 11 problems

The grid step connects the supply pins of the cells present then. Scan swap, repair buffers and ties come later,
and their 18,050 supply pins were on no net. Placement now runs ``global_connect`` after its last cell change.
The check then passed in both modes with no unconstrained endpoint and no constraint that matches nothing.
