r20: the gated SRAMs to the ECO, stopped in its second round
============================================================

r20 is ``make signoff RECORD=1`` on a clean clone of commit d944686 with an
empty build folder, started at 06:13. It holds every change for release 1.2:
the SRAM clock gates sized to ``ICGx8DC`` at the tree stage, the age file
read by lookups only, the bounded slew splits, the chain ends weighted by
their distance to the scan ports, the clock pin placed by query and the port
cells at their pins. It did not finish. The ECO's second round stopped in
``repair_timing`` at 08:10, so there is no final database, no hand-off view
and no ``signoff`` verdict of this netlist, and release 1.2 is not signed
off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps, total)
     - Hold at FF (ps, total)
     - Cells
     - Note
   * - placement
     - +12.9
     - -13.3 (ideal clocks)
     - 48,372
     - 354 port cells at their pins, farthest 1.94 um; power estimate
       38.37 mW
   * - clock tree, after repair
     - +1.4 (0.0)
     - +8.8 (0.0)
     - 51,748
     - 71 leaves split in 3 passes, 2,175 hold buffers, 1,176 clock
       buffers, insertion 323.4 ps SS and 192.7 ps FF; power estimate
       41.55 mW
   * - global route, after repair
     - -74.7 (-6,763.6)
     - -6.9 (-32.1)
     - 52,752
     - no overflow, 27.0% of the resources (M2 47.6%, M3 41.8%, M4 24.8%,
       M5 10.0%, M6 17.1%, M7 0.3%)
   * - detailed route, extracted
     - -17.7 (-282.3)
     - -17.6 (-234.3)
     - 52,752
     - 0 violations, 38 min on 12 threads, peak 10.1 GB
   * - ECO round 1, repair
     - +5.3 (0.0), on the earlier parasitics
     - +8.0 (0.0)
     - +266
     - 8 clock leaves over 50 ps split, one buffer ahead of
       ``u_scoreboard.query1_frame[6]``, 523 nets rerouted
   * - ECO round 1, routed and extracted
     - -21.0 (-357.4)
     - -0.8 (-0.8)
     - 53,018
     - 1 routing violation left (a short on M1)
   * - ECO round 2, repair
     - 
     - 
     - 
     - stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes
       for pin '_59512_/Y' and net '_21819_' ... found route to 1 pins,
       expected 5``

Setup
-----

Every path under 0 ps after detailed routing starts at
``u_ingress.read_slot[6]`` and ends in the issue register's release counts
or the release queue's entry 1::

   Startpoint: u_ingress.read_slot[6]_reg
   Endpoint: u_issue.is_releases[7]_reg
          -17.7   slack (VIOLATED)

At the tree stage this path had +11 ps. Its launch leaf
(``clkbuf_leaf_90_clk_regs``) took 82 ps on placement estimates and clocks
``read_slot[6]`` at 369.7 ps against a mean of 323.4 ps, while the release
entry's gated leaf clocks it at 269 ps. Global routing took a further 28 ps
from the launch side. After the ECO's first round the worst path moved to the
enables of the prefetch slot clock gates (``u_prefetch.g_slot[36]``, -21 ps),
which the first round's 8 leaf splits and 523 rerouted nets had shifted.

What failed in the ECO
----------------------

Two faults of the ECO showed in this run and were not fixed here.

- The ECO holds every existing cell LOCKED through ``detailed_placement``, so
  an existing cell that ``repair_timing`` sizes up cannot move. On the first
  round's database ``check_placement`` finds two such cells overlapping
  their neighbours (``place6502`` resized to ``BUFx4f`` over ``_49548_``,
  ``place8037`` to ``BUFx12f`` over ``hold8506``), which is the likely cause
  of the M1 short left by the round's routing. The ECO now locks only the
  cells whose master the repair left as it was (commit after this record's
  first version). Run again on a copy of r20's ``route.odb``, its first round
  repaired to the same +5.3 / +8.0 ps and routed with 0 violations, and read
  -21.0 ps setup and -0.8 ps hold after extraction. Its second round then
  stopped with the same RSZ-0074 on the same net.
- The second round's repair stopped with RSZ-0074 on a net whose saved
  global route reaches 1 of its 5 pins. Routing every net globally again at
  the start of that round (``global_route -allow_congestion`` before
  ``-start_incremental``) was tried on a copy of the first round's database
  and stopped with the same error on the same net, so that change was not
  kept.

Power
-----

No ``signoff`` power figure exists for this netlist, because no final
database was made. A final database from the first round's routed result
(``make finish`` on a copy of ``eco_round1.odb``) stopped on the two
overlapping cells (DPL-0033). The project's own estimate (record pw1), which
read 53.16 mW on r15's tree stage against ``signoff``'s 53.21 mW on r15's
final layout, reads 41.55 mW on r20's tree stage:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - r15, ``signoff``
     - r15 tree stage, estimate
     - r20 tree stage, estimate
   * - macros, with 16.0 mW for 8 SRAMs
     - 42.28
     - 42.23
     - 30.65
   * - clock tree
     - 3.22
     - 3.26
     - 3.32
   * - registers
     - 3.02
     - 3.00
     - 2.97
   * - logic
     - 4.70
     - 4.66
     - 4.62
   * - total
     - 53.21
     - 53.16
     - 41.55

On the same database the hold buffers (2,175) take 0.11 mW and the clock
tree buffers (1,176) 3.14 mW. The SRAMs' Liberty power falls from 26.23 to
14.65 mW, and each gated clock pin toggles at twice its enable duty (tag
SRAMs 0.51 to 0.54, descriptor 0.50, age file 0.43 read and 0.47 write, pin
file 0.86 read and 0.90 write, fill tracker 0.44 read and 0.22 write). Of
the standard cells, the hold buffers are cheap (0.11 mW), so the rise in
their count costs area and routing more than power, and the clock tree is
the largest share (3.3 mW). No standard-cell power change was made.

Not run
-------

Detailed routing of the second round, the ECO's judgement, the finish
stage, the hand-off views, ``make compare-views``, ``signoff``, the own
checks and the worst-path report were not reached. The clock-gate enable
slack of the SRAM gates and the insertion delay at the gated SRAMs were
therefore not read on extracted wires. On placement estimates at the tree
stage of the first gated netlist the SRAM clock pins arrived at 289 to
380 ps against a mean register arrival of 329 ps (record r18 and r19).
