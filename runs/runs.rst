Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, 35 ps setup uncertainty and 5% OCV
derates; SRAM figures rest on typical-only Liberty and are estimates.
Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - p1
     - aa7674c with the flow of 34bc4a7
     - place, ``PREFETCH_DEPTH`` 40
     - -192.7
     - -67.5
     - +19.9
     - not run
     - not run
     - 44,663
     - 52.9%
   * - p2
     - 34bc4a7
     - place, ``PREFETCH_DEPTH`` 48
     - -173.5
     - -60.1
     - +19.2
     - not run
     - not run
     - 46,953
     - 53.1%

   * - p3
     - 2f226ec
     - place, ``PREFETCH_DEPTH`` 48
     - +30.7
     - 0.0
     - +19.3
     - not run
     - not run
     - 46,852
     - 52.0%

   * - c1
     - 2f226ec with ``flow/cts.tcl``
     - clock tree, repaired
     - +1.2
     - 0.0
     - +8.1 (FF)
     - not run
     - not run
     - 53,387
     - 55.3%

Records: ``p1_p2_prefetch_loop.rst``, ``p3_loops_cut.rst``,
``c1_first_tree.rst``.
