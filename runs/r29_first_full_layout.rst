r29: the first full layout of release 1.4
=========================================

r29 is ``make signoff RECORD=1`` on a clean clone of b597e73, the RTL of
release 1.4 with the prefetch rework, with an empty build folder and HOME,
started at 16:52 (stages on 4 threads, detailed routing on 12). It is not a
run of record. Its synthesis, floorplan, placement and tree stages gave
trial t6's figures to the digit (record ``t4_t6_repaired_rtl_trials.rst``):
+3.4 ps at placement, +11.9 ps setup and +8.4 ps hold after the tree
stage's repair, so it met the routing gate.

Global routing
--------------

The first global route gave -475.4 ps setup and -143.4 ps hold before
repair, with the long nets on M2 and M3. A resistance-aware route from the
same tree gave -32.1 ps and -7.7 ps (probe, same record), so r29 was stopped
in its repair passes and the clone was fast-forwarded to 2c15101, which
changes only ``flow/global_route.tcl``, ``flow/eco.tcl``, ``tb/`` and
documents, none of which a stage before global routing reads. ``make
handoff`` then went on from the saved tree.

Every way of repairing after a resistance-aware route stopped in the first
repair with the same fault::

  global_route: routed, setup -32.1 ps (total -1810.2) at SS, hold -7.7 ps (total -23.8) at FF
  [ERROR GRT-0183] Net _04632_: heap underflow during 3D maze routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow
     - Result
   * - 1
     - 2c15101: every global route resistance-aware, the first and the
       incremental ones of the repair passes
     - GRT-0183 in the first pass's ``repair_design``
   * - 2
     - 9571bd1: only the first route resistance-aware, the incremental ones
       without the flag
     - GRT-0183 at the same net
   * - 3
     - no incremental routing: each repair pass routes the whole design
       again, resistance-aware (working copy, not committed)
     - GRT-0183 in the first ``repair_design``, which reroutes the nets that
       it changes by itself
   * - 4
     - no repair at global routing: the resistance-aware route is saved as
       it is, and the timing ECO repairs on the extracted wires of the
       detailed route (working copy, committed as 13db94d with the same
       commands)
     - routed clean, -25.7 ps setup and -7.6 ps hold extracted

So after a resistance-aware route the router's own rerouting of a changed
net fails, whether or not the flag is given again. The fourth attempt
leaves every repair to the ECO, which works in sessions of its own on the
detailed route.

After the third attempt the continuation script went on to ``make
own-checks``, which started the flow again from the saved global route in
the same build folder. For 34 minutes two detailed routes of the same
database ran side by side (24 threads on 15 cores) until the second was
stopped by hand; they wrote the same log, so ``logs/route.log`` of r29 holds
lines of both.

Detailed routing
----------------

Detailed routing of the fourth attempt's global route (12 threads, 18:25 to
19:49, 34 minutes of it beside the second route) ended with no violation
after eight passes (31,402, 6,464, 5,780, 284, 15, 2, 2 and 0). The wires are 454,599 um long with 755,532 vias, and more of them lie
high than in r27: M2 91,553, M3 161,530, M4 106,860, M5 37,191, M6 48,940 and
M7 8,522 um. On the kit's extraction the ECO stage read::

  eco: routed, setup -25.7 ps (total -98.4) at SS, hold -7.6 ps (total -26.3) at FF
  eco: 73 slew and capacitance violations
  eco: clock clk, 331 port registers, mean arrival 289.4 ps at SS, largest distance 22.4 ps
  eco: clock noc_clk, 89 port registers, mean arrival 95.0 ps at SS, largest distance 3.8 ps
  eco: 0 clock leaves over 50 ps at SS, 0 port registers over 40 ps before their mean

against -61.1 ps and +5.4 ps for r27's detailed route at 1.176 ns.

Timing ECO
----------

The ECO's first round repaired on the extracted wires (setup passes -12.1,
+2.5 and +5.1 ps) and reached +5.1 ps setup and +7.3 ps hold, with 83 cells
added and 192 nets to route again (109 changed, 83 new)::

  eco: setup pass 1, -12.1 ps at SS on the extracted wires (32 nets estimated)
  eco: setup pass 2, 2.5 ps at SS on the extracted wires (32 nets estimated)
  eco: setup pass 3, 5.1 ps at SS on the extracted wires (32 nets estimated)
  eco: hold repaired, setup 5.1 ps (total 0.0) at SS, hold 8.0 ps (total 0.0) at FF, 161 nets estimated
  eco: 192 nets rerouted (109 changed, 83 new)
  eco: repaired on the extracted wires, setup 5.1 ps (total 0.0) at SS, hold 7.3 ps (total 0.0) at FF

The round's detailed route of the changed and cut nets (2 kept nets cut on a
gcell line over their own pins lost their wires) ended clean in its first
attempt, after four passes (1,257, 63, 27 and 0 violations), from 20:08 to
20:35. The extraction and judgement of that route, a second round if one is
needed, the finish stage and the views had not run to their end when the
run was stopped.

Not run or not judged
---------------------

r29 is not signed off: its run ended before ``signoff``, the own checks and
the worst-path report, so it has no power, IR-drop, DRC, LVS or sign-off
timing figure. The IR-drop share of 2.2% is unmeasured on any 1.4 layout.

Continued as a trial: finish and sign-off of the first round
-------------------------------------------------------------

From 21:03 to 22:12 the same day r29's build was taken on from
``eco_round1.odb`` by a script outside the repository, as a trial: the
ECO's rounds 2 to 4, the finish stage, the hand-off views and ``signoff
run signoff/apc.toml -j 4`` into a folder of its own, beside the start of the
next clean run. The script did not pass ``SDC`` to ``flow/eco.tcl``, which
stopped at once (``can't read "::env(SDC)"``), so no further round ran and
the finish stage took the first round's routed result as it stood::

  finish: setup at SS 3.3 ps (total 0.0), hold at FF 5.6 ps (total 0.0), extracted

``signoff`` then ended with SIGNOFF FAIL, 28 passed, failed ``electrical``
and ``record`` (the latter since the run was not ``--record``). Its figures:
setup +2.8 ps at SS, hold +5.9 ps at FF, power 45.507 mW on the workload
(goal 48.3 mW), IR drop 1.86% (13.0 mV; the block's share is 2.2%), 0 DRC
violations, 55,291 cells before the ECO, wires 454,100 um; ``goals`` passed
13 of 13. ``electrical`` failed on slew at every corner and in both modes,
against the Liberty limit of 0.32 ns::

  fail slew/func/SS: 49 pins over; worst _92598_/B1 0.3574 ns (at most 0.32), _92602_/A2 0.3572 ns (at most 0.32)
  fail slew/func/TT: 32 pins over; worst _92598_/B1 0.3513 ns (at most 0.32), _92602_/A2 0.3511 ns (at most 0.32)
  fail slew/func/FF: 43 pins over; worst _92214_/A1 0.3705 ns (at most 0.32), _92217_/A1 0.3704 ns (at most 0.32)

The pins lie on eight nets, for example ``net11032`` (a ``BUFx24`` that
repair had put in, 67 loads over 20.6 x 34.3 um) and ``net9771`` (a
``BUFx6f``, 17 loads over 41.9 x 50.8 um). The flow's own check of the
routed database before the first round already counted 73 pins over the
limit (``reports/eco_electrical_before.txt``), 62 after it. The first
round's ``repair_design`` found only 25 nets to mend: it judges every net
on a placement estimate, which reads these long nets on the routed layers
far faster than their extraction, and mended ``net9771`` not at all. The
ECO has since split each signal net whose slowest load is over 300 ps on
the extracted wires (trial t7 and the run after it).

