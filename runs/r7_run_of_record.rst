r7: the run of record
=====================

r7 is ``make signoff RECORD=1`` on a clean clone of commit 4dbfca6 with an
empty build folder (build linked to a new folder under /var/cache), started
at 10:24 and ended at 13:40 on the build machine (15 cores; the flow's
stages pin 4 threads, detailed routing 12, the ECO 8 and signoff 8 jobs). It
is the first run that went end to end: synthesis, floorplan, placement, tree,
global and detailed routing, the ECO stage, the finish, the GDS, the
hand-off views, ``signoff run signoff/apc.toml -j 8 --record`` in both modes
at SS, TT and FF, the own checks and the worst-path reports. Its flow is
r6's (02b2151) with one change: the ECO's detailed routing runs in sessions
of its own and is retried on a DRT-1231 stop with the named pin's net
unrouted (``flow/eco_route.sh``).

The stages up to the routed database gave the same figures as r6 to the
last digit (cells, slack, hold buffers, routing), so the flow repeats with
its pinned thread counts. A rehearsal of the new ECO stage on a copy of r6's
``route.odb`` gave the same ECO figures as r7 as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps, total)
     - Hold at FF (ps, total)
     - Cells
     - Note
   * - synthesis
     - 
     - 
     - 49,558
     - 7,662 flops, 220 clock gates, 6,436.0 um2, 50.0% with the macros
   * - placement
     - +2.1
     - -13.8 (ideal clocks)
     - 47,641
     - 52.8% with taps and macros, 17 min
   * - clock tree, after repair
     - -0.7 (-0.7)
     - -48.7 (-417.5)
     - 50,547
     - 20 leaves split, 1,736 hold buffers, insertion 376.6 ps SS and
       235.2 ps FF, 14 min
   * - global route, after repair
     - -24.2 (-471.0)
     - -11.5 (-214.3)
     - 52,027
     - no overflow, 27.0% of the resources, 73 min
   * - detailed route, extracted
     - -9.3 (-36.2)
     - -7.9 (-108.5)
     - 52,027
     - 0 violations after 8 passes (28,444, 5,786, 4,765, 207, 21, 1, 1,
       0), 38 min on 12 threads, peak 10.3 GB
   * - ECO, repair
     - +0.3 (0.0), on the earlier parasitics
     - +5.1 (0.0)
     - +87
     - 3 cells resized, 1 cloned, 1 slew buffer, 85 hold buffers; 174 nets
       rerouted (87 changed, 87 new)
   * - ECO, detailed route
     - 
     - 
     - 
     - attempt 1 stopped with DRT-1231 at
       ``u_ingress.g_entry[0].packet[34]_reg/SE`` (10 min); attempt 2 with
       that net unrouted: 0 violations, 0 antenna violations (9 min)
   * - finish, extracted (flow STA)
     - +0.1 (0.0)
     - +4.7 (0.0)
     - 52,114
     - fillers, final database, GDS and views in 6 min
   * - ``signoff``, func at SS / FF
     - +0.1
     - +6.9 at SS, +2.7 at FF
     - 52,114
     - shift at SS: +198.5 ps setup; the flow's STA and signoff's agree
       within 0.2 ps on setup

Verdict
-------

``signoff`` ended with::

    SIGNOFF FAIL apc (not signed off): 23 passed; failed: rtl, routing, ir, slack, electrical, record; open: clocks; not applicable: frozen, antenna, levels, faults

Each failed check failed only on its pending row: rtl, routing, ir, slack,
electrical and record passed every item and reported "nothing fails under
the pending row ... remove the row". Those rows were removed. ``clocks`` is
the one miss left (OPEN), and the pending list now holds only its two rows.
The run's figures were written by ``--record`` to ``runs/signoff.csv``. The
own checks (floorplan and scan, four-state start, scan shift, track account,
cell mix, LEF bands) all passed on the final database.

.. list-table::
   :header-rows: 1

   * - Check
     - r4 (earlier run)
     - r7
   * - setup at SS
     - +18.7 ps
     - +0.1 ps (port register to prefetch slot clock-gate enable)
   * - hold
     - +3.6 ps
     - +2.7 ps at FF
   * - IR drop (each SRAM at 2 mW)
     - 4.41% VDD, 4.93% VSS
     - 2.04% VDD, 2.17% VSS, both at ``u_directory.g_tag[3]``
   * - routing rules
     - 6 M4 markers
     - 0; DRC deck 0, LVS clean
   * - electrical
     - 20 pins at 0.332 ns at FF
     - 0 pins over, worst slew 0.282 ns at SS
   * - rtl
     - 877 of 8,004 registers unproved
     - 8,264 of 8,265 registers proved; the last rests on 20,000 random
       cycles (``u_directory.wb_frame_valid``)
   * - clock slew at TT
     - 69.5 ps on 12 pins
     - 79.5 ps on 38 pins (open)
   * - port skew at SS, ``clk``
     - passed
     - 72.5 ps on 4 of 217 port registers, against 58.8 (open)
   * - cells after routing
     - 53,732, 5,659 hold buffers
     - 52,114, 1,822 hold buffers (1,736 tree, 1 global route, 85 ECO)
   * - power on the workload
     - 52.9 mW
     - 53.3 mW (SRAMs 42.3 mW at 2 mW each plus switching; estimate)

Worst paths
-----------

``make worst-paths`` on the final database with its SPEF, ``func`` mode, one
corner a session.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Where
   * - setup, SS
     - +0.1, +1.5, +2.7, +5.0, +5.2
     - ``u_prefetch.port_data[3]_reg`` (2.0, 15.3 um, west edge)
     - clock-gate enables of prefetch slots 47, 45, 3, 48 and 40
     - x 26.6 to 48.6 um, 0.15 to 0.28 W, west column side
   * - hold, FF
     - +4.7, +4.9, +4.9, +5.0, +5.3
     - ``u_directory.wb_desc_word[97]``, ``u_issue.is_op[16]``,
       ``is_op[3]``, ``is_releases[4]``, ``is_releases[12]``
     - descriptor SRAM input; ``u_directory.cmp_op``, ``cmp_releases``,
       ``wb_pin_increment`` of the same bit
     - x 84 to 146 um, 0.47 to 0.83 W, the directory channel

The setup paths are the ones of r6, repaired by the ECO: the slot clock
gates are clocked about 190 ps before the port register that launches their
enables. Global routing showed no overflow (M2 47.8%, M3 41.1%, M4 24.5%, M5
9.5%, M6 19.2%, M7 0.5%).

Open: clocks
------------

Clock slew at TT: 38 pins over 60 ps, the worst 79.5 ps, all in the leaves
of prefetch queue slots 33, 34 and 37 to 40. Each is the leaf of a slot's
clock gate, one BUFx12 driving 8 to 14 hint registers spread over about
35 um (slot 34: x 44.3 to 77.8 um). On extracted wires the slew is 82.8 ps at
SS and 79.5 ps at TT, so it is wire, not cell, and does not scale with the
corner. The tree stage splits leaves over 50 ps on placement estimates,
which read these leaves below that.

Port skew at SS: the four port registers over the limit are clock-gated
ingress entry registers (``u_ingress.g_entry[4].packet[0]`` and
``g_entry[7].packet[7]`` and ``[26]``, about 290 ps against a mean of
362 ps). They are port registers because scan chains end on them and their
outputs drive ``scan_out`` in the ``func`` mode's timing. The tree builder
balances the gated ingress leaves about 70 ps early. At TT (53.7 ps) and FF
(43.6 ps) the same registers pass.

Both causes lie in the tree and chain stages. The fixes found from this run
are: split leaves on the slew of their routed length rather than the
placement estimate, or repair them in the ECO on extracted wires; end the
scan chains on registers of ungated leaves near the mean arrival, or delay
the early port registers' clocks in the ECO. None of them is in the flow of
the run of record.
