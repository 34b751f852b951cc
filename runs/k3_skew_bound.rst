K3: a tighter skew bound for the tree
=====================================

After routing, register skew in run R2 was 59.9 ps at SS and 44.3 ps at FF, against the 40 ps bound that the
tree is built to. The tree builder had met 32.4 ps on placement estimates and said itself that routing may add
about 31 ps (CTS-0912). To see whether a tighter bound leaves more room, the flow was run to the final stage in a
scratch folder with CTS_MAX_SKEW at 20 ps and nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (40 ps)
     - K3 (20 ps)
   * - skew on estimates, SS
     - 32.4 ps
     - 22.3 ps
   * - skew after routing, SS / FF
     - 59.9 / 44.3 ps
     - 86.7 / 65.2 ps
   * - insertion delay after routing, SS mean
     - 461.0 ps
     - 514.8 ps
   * - hold buffers of the clock stage
     - 3,078
     - 3,476
   * - setup after routing (router's extraction)
     - +11.1 ps
     - +8.7 ps

The worst pair after routing lies in the store queue (``u_store_queue.new_mask[0]`` against
``g_entry[24].mask_q[15]``), the most crowded area of the block, so the skew that routing adds comes from the
leaf wires there and not from the tree's balance. The tighter bound made a deeper tree and more skew, and was
not kept. The miss stays open in ``signoff/pending``. Non-default rules on the leaf nets, or routing the clock
nets ahead of the signals in the queue, were not tried.
