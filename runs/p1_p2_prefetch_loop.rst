p1 and p2: first placement and the prefetch loop
================================================

The first placement of the full RTL (p1, 40 hint entries) missed setup by
192.7 ps. Every one of the worst paths ran from a tenant's quota flag through
the hint pick tree into ``apc_issue``, which compared the picked hint's step
with the step of the last demand lookup and sent the take or drop back into
the queue::

   Startpoint: u_prefetch.g_tenant[2].under_quota_reg
   Endpoint: u_prefetch.hint_drop[8]_reg
   -195.4   slack (VIOLATED)

The 16-bit wrap-around compare sat in the middle of that loop. We moved it
into every slot, where it runs beside the quota check from flops, and let the
pick tree carry a late bit next to the hint. The same run counted 44,663
placed cells, and the queue costs about 300 cells an entry, so we raised
``PREFETCH_DEPTH`` to 48 (the nearest to the planned 48,000 cells within 24
to 48) for p2.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - WNS (ps)
     - TNS (ns)
     - Placed cells
   * - p1
     - 40
     - -192.7
     - -67.5
     - 44,663
   * - p2
     - 48
     - -173.5
     - -60.1
     - 46,953

p2 still misses. Of its 1,900 failing endpoints in ``clk``, 1,341 are the
hint slots' shift registers, 128 the ``INUSE`` counters and 80 the release
queue, all at the end of the same pick-to-take loop, and 137 are the fill
tags' busy, sent and generation bits behind ``fill_take`` from the CMP stage.
The loop has to be cut by a register (the prefetch offer and the fill-tag
update), which is the next change. Clock tree, routing and extraction were
not run.
