r25 and r26: the base of release 1.3 with the tree and hold fixes
=================================================================

r25 and r26 are trials of the base of release 1.3. Both start from r22's
``place.odb`` (copied, with its synthesis and floorplan; ``flow/place.tcl`` and
everything before it are unchanged since r22) and run the flow of the commit
that adds this record from the spares stage on, in build folders of their
own. They differ in one thing: r25 ran without the setup margins for the
ECO's endpoints in ``flow/constraints.tcl``, r26 with them. Neither is a run
of record: r26 is the candidate for the frozen base, and its run of record
is still to come. Thread counts are those that the scripts set (4, the
router 12, the ECO 8).

Tree trials on r22's placement
------------------------------

Before r25, trials on copies of r22's ``place.odb`` without spares looked for
the causes of r22's tree and hold figures (finding ECO-1 of the design
review):

- Against r15, r22's new tree-stage hold buffers sat mostly in ``u_issue``
  (656.8 in func and 121.2 in shift, against 19.5 and 22).
- The issue unit's gated flops arrived at 408 ps at SS and the ingress
  entries' at 291 ps, against 358 ps for the ungated registers.
- The leaf splits ran away (71 where 20 were needed): each pass after the
  first read the slews from before the earlier splits, because the timer's
  incremental update missed edits made after the builder.
- The builder moved 221 of 231 clock gates, by up to 44 um.

The trial that became the flow (t4) updated the timing in full after each
split pass and put a ``BUFx12`` ahead of each clock gate whose flops arrive
more than 15 ps early. On r22's placement it left 1,493 tree-stage hold
buffers (r22: 2,175) and -52.7 ps of hold before repair (r22: -94.9), and at
global routing after repair -61.7 ps of setup (r22: -101.8) and -36.6 ps of
hold (r22: -15.2). Feeding late gates from further up the tree hung the
issue unit's gate on a buffer 105 um away, whose flops then came 74 ps later
on global routes than on the estimates. Moving leaf buffers to their flops'
centre put the long wires on the nets above the leaves, and global routing
started from -306 ps of setup against -136 ps.

r25 and r26 to global routing
-----------------------------

The spares stage placed 36 groups (540 cells, 56.69 um2) with the 8 um halo
on SRAM pin edges and two sites between cells; legalization moved no cell
more than 0.9 um. Groups 04, 10, 16, 29, 30, 31 and 35 moved from the
descriptor SRAM's pin edge at x 142.86 um to 147.86 um, groups 02 and 08
from 73.75 to 82.63 um, groups 03 and 09 from 95.42 to 90.42 um, group 15
from 102.83 to 98.78 um and group 23 from 160.97 to 155.14 um.

The tree stage gave the same database in both (the margins did not bind
there):

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 and r26
     - r22
   * - slew splits
     - 20 nets in 1 pass
     - 71
   * - buffers ahead of early clock gates
     - 120
     - none
   * - gated flops against the ungated mean (``clk``, SS)
     - -14.8 to +17.5 ps of 357.1 ps
     - 291 to 408 ps against 358 ps
   * - setup at SS and hold at FF before repair
     - -140.1 ps and -51.9 ps
     - -195.6 ps and -94.9 ps
   * - after repair
     - +4.3 ps and +8.4 ps
     - +1.4 ps and +8.8 ps
   * - hold buffers in ``cts.odb``
     - 1,569
     - 2,175
   * - clock buffers
     - 1,254
     - 1,176

Global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26
   * - setup at SS and hold at FF before repair
     - -232.3 ps and -65.2 ps
     - -162.4 ps and -58.1 ps
   * - after repair
     - -67.3 ps and +14.4 ps
     - -82.2 ps and +12.2 ps
   * - hold buffers
     - 1,094
     - 845
   * - standard cells
     - 52,925
     - 52,671

r26's routed start differs from r25's on the same database because global
routing reads the constraints and routes the critical nets first. Its worst
paths after repair are the prefetch slot clock-gate enables (-82.2 ps at
``g_slot[7]``), as in r22. Both left 44 max-slew misses on the scan enables
of prefetch slots 9 to 12 (up to 428 ps against 320), which the ECO stage's
repair takes.

With setup and hold repaired in one incremental session, as in r22, r25's
hold repair stopped at its first move with GRT-0228 (an edge usage of 65535
at the core's west edge, a count taken below zero) after setup repair had
removed three buffers. With the two repairs in sessions of their own it
stopped the same way at the end of the setup session. With
``-skip_buffer_removal`` as well it passed. r26, whose setup repair removed
one buffer, passed with the split sessions alone, which is the flow as
committed. The cause inside the router was not found; r25 was stopped after
global routing.

r26 from detailed routing
-------------------------

Detailed routing: 0 violations.
The timing ECO's first round started from -61.1 ps of setup at SS and
+5.4 ps of hold at FF on the extracted wires, with 44 slew misses, all
repaired. Its setup passes on the restored wires went -42.9, -22.2, -11.2,
+1.1 and +8.6 ps, and hold repair left +7.9 ps, with 18 cells added and 55
nets rerouted. These figures include the flow's margins on the ECO's
endpoints. Its routing stopped three times with DRT-1231 at pins that the
round had not touched (``u_scoreboard.g_row[117].filled[6]_reg/SE``,
``u_prefetch.g_slot[26].hint[13]_reg/SE``,
``u_prefetch.g_slot[24].hint[22]_reg/D``), about ten minutes each, and the
fourth attempt routed every signal net again along its global route (59
minutes, beside a CI run). Routed and extracted, the round read +10.0 ps of
setup and +9.1 ps of hold, 1.4 ps better than its repair, and the second
round found nothing to mend. So the base's first round now routes within
5 ps of its repair (r22: +5.4 ps repaired, -49.0 ps routed).

Finish, on the SDC alone: +10.0 ps of setup at SS and +9.1 ps of hold at FF.
From the copied placement to the final database took 3 h 4 min (tree 11 min,
global routing 18, detailed routing 43, timing ECO 112, finish 1).

Sign-off of r26's base
----------------------

``make handoff``, then ``signoff run signoff/apc.toml -j 8`` into its own
folder, on the build of r26 (not a clean checkout; the flow files differ
from the commit that adds this record in comments only):

``SIGNOFF PASS apc: 30 passed; not applicable: frozen, antenna, levels,
faults``, with ``record`` among the passed: the main figures lie within 2%
of r22's row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r22
   * - setup at SS, func and shift
     - +10.0 ps, +239.7 ps
     - +6.0 ps, +247.5 ps
   * - hold at FF
     - +9.1 ps
     - +8.0 ps
   * - clock slew at TT
     - 34.9 ps
     - 42.3 ps
   * - port registers from their mean arrival (``clk``, SS)
     - 29.2 ps
     - 50.3 ps
   * - power on the workload
     - 42.31 mW (SRAMs 30.71, clock 3.92)
     - 41.68 mW
   * - IR drop
     - 1.76%
     - 1.75%
   * - placed cells
     - 52,689
     - 53,280
   * - wire
     - 389,464 um
     - not compared here

``make own-checks`` passed on the same build (floorplan, ``xcheck``, scan
shift, track account with the M7 grid at 19.6% of the tracks outside the
bands, cell mix with SLVT at 0.58%, LEF bands). ``make worst-paths``: the
five worst setup endpoints at SS are four prefetch slot clock-gate enables
from ``u_prefetch.port_data[3]_reg`` (+10.0 to +11.8 ps) and the offer set
from a tenant quota register (+10.4 ps); the five worst hold endpoints at
FF are +9.1 to +9.9 ps, two of them SRAM inputs behind their clock gates.
Every SRAM gate enable has at least 576.2 ps of setup and 102.3 ps of hold.
