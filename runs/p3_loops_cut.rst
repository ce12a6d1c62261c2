p3: the three loops cut by registers
====================================

p2 left three loops that each closed through another unit in one cycle: the
hint pick into the issue decision and back into the queue, the lowest free
fill tag into the CMP stage and back into the tag bits, and the coalescing
compare in issue into the release queue's compaction.

The prefetch pick is now offered from a register. Issue takes or drops the
offer from a flop, and the queue holds the offer back for one cycle after any
edge that could make it stale (a hint inserted, a demand lookup issued, a
tenant crossing its quota), so the issued hint still obeys the order, quota
and late rules exactly. The pick skips the hint on offer, so the next offer is
ready when it is taken. The step compare became a tree. In ``apc_fill`` the
lowest free tag is found by a pairwise tree, and ``fill_take`` is registered,
with every reader treating the tag as taken until its busy bit is written.
The release queue compacts in three shift steps of 1, 2 and 4 places.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Synthesized cells
     - Placed cells
   * - p2
     - -173.5
     - -60.1
     - +19.2
     - 47,120
     - 46,953
   * - p3
     - +30.7
     - 0.0
     - +19.3
     - 49,088
     - 46,852

The worst path is now the request queue's head into the coalescing compare and
the release queue (``u_ingress.read_slot[6]_reg`` to ``rel_frame[19]_reg``,
+30.7 ps), and the next ``clk`` endpoint has +73.5 ps. The NoC clock's worst
path is +73.5 ps (``dma_desc_ready``). The outline grew with the cell area to
176.580 x 117.720 um.

These figures come from the placement report with ideal clocks and placement
parasitics. A steady stream of one hint every cycle holds prefetches back
until it pauses, which costs no stated throughput. Clock tree, routing,
extraction, hold at the fast corner and sign-off timing were not run.
