r31: the run of record of release 1.4
=====================================

r31 is ``make signoff RECORD=1`` on a clean clone of commit ce06fe1 with an
empty build folder (build linked to a new folder under /var/cache) and an
empty HOME, started at 21:50 and left untouched to its end at 01:56 (4 h 5 min) on
the build machine (15 cores; the stages pin 4 threads, detailed routing 12,
the ECO 8 and ``signoff`` 8 jobs). ce06fe1 carries the RTL and constraints
of release 1.4 with the repairs of the prefetch queue, the sweep slots and
the reset constraints, the block's IR-drop share of 2.2% as a sign-off goal,
and the timing ECO's split of slow signal nets. Beside it ran, up to 22:12,
the trial sign-off of r29's first ECO round (``signoff`` with 4 jobs), up to 23:47,
trial t7 (the ECO alone on a copy of r29's route, 4 threads) and up to 22:42
run r30, a clean ``make signoff RECORD=1`` of 05ca151 that was stopped by
hand in detailed routing once the ECO's slew fault was known (its stages up
to global routing gave the figures below to the digit).

Its stages up to detailed routing gave r29's figures to the digit (r29 ran
the same RTL and, from the tree on, the same flow), and its ECO gave trial
t7's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end)
     - Setup at SS (ps, total)
     - Hold at FF (ps, total)
     - Cells
     - Note
   * - synthesis (21:52)
     -
     -
     - 54,976
     - 7,986 flops, 231 clock gates, 7,160.6 um2
   * - placement (22:13)
     - +3.4 (0.0)
     - -13.2 (ideal clocks, at SS)
     - 52,612
     - 56.4% with taps and macros, no SLVT
   * - spares (22:13)
     -
     -
     - +540
     - 36 groups, 36 flops, 56.69 um2
   * - clock tree, after repair (22:30)
     - +11.9 (0.0)
     - +8.4 (0.0)
     - 55,291
     - 2 clock nets split for slew, 87 buffers ahead of early clock gates,
       1,228 clock buffers, 888 hold buffers, 188 SLVT cells; mean insertion
       of ``clk`` 308.9 ps SS and 184.8 ps FF, of ``noc_clk`` 102.9 and
       58.8 ps; -66.0 and -39.7 ps before repair
   * - global route (22:40)
     - -32.1 (-1.8 ns)
     - -7.7 (0.0)
     - 55,291
     - resistance-aware, no overflow, 31.9% of the resources, no repair
   * - detailed route, extracted (23:58)
     - -25.7 (-0.1 ns)
     - -7.6 (0.0)
     - 55,291
     - 0 violations after 8 passes (31,402, 6,464, 5,780, 284, 15, 2, 2,
       0), 68 min on 12 threads, peak 11.0 GB; 454,596 um of wire, 755,532
       vias; 73 pins over the slew limit
   * - ECO round 1 (00:37)
     - +5.1 (0.0), on the extracted wires
     - +7.3 (0.0)
     - +91
     - 8 signal nets over 300 ps split, setup passes -12.1, +2.5, +5.1 ps;
       206 nets rerouted (115 changed, 91 new), routed clean in attempt 1
       (1,544, 75, 27, 0)
   * - ECO round 2 (01:09)
     - +3.4 before, +6.5 after repair
     - +5.9 before, +8.0 after
     - +4
     - 32 pins over the slew limit, all on ``net11032``, which round 1's
       ``repair_design`` had made (a ``BUFx24`` with 67 loads), split; 12
       nets rerouted, clean in attempt 1 (170, 5, 1, 0)
   * - ECO round 3, judged (01:13)
     - +5.9 (0.0)
     - +8.1 (0.0)
     -
     - 0 slew and capacitance violations, 0 clock leaves over 50 ps, largest
       port-register distance 22.6 ps (``clk``) and 3.8 ps (``noc_clk``);
       nothing to repair
   * - finish, extracted (flow STA; 01:13)
     - +6.0 (0.0)
     - +5.7 (0.0)
     - 55,386
     - fillers, final database, then GDS and views (01:18)

No ECO round stopped with DRT-1231: the kept nets that cross a gcell line
over their own pins lose their wires before routing (two in round 1), and
each round routed in its first attempt.

Congestion
----------

Global routing (``global_route.log``), resistance-aware, no overflow on any
layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Demand
     - Usage
   * - M2
     - 425,391
     - 213,507
     - 50.2%
   * - M3
     - 588,839
     - 266,926
     - 45.3%
   * - M4
     - 453,687
     - 126,994
     - 28.0%
   * - M5
     - 466,797
     - 61,991
     - 13.3%
   * - M6
     - 292,496
     - 91,667
     - 31.3%
   * - M7
     - 214,200
     - 18,041
     - 8.4%
   * - total
     - 2,441,410
     - 779,126
     - 31.9%

The detailed route's wire by layer: M2 91,553, M3 161,530, M4 106,860, M5
37,191, M6 48,940 and M7 8,522 um.

Sign-off
--------

``signoff run signoff/apc.toml -j 8 --record`` (01:25 to 01:49) ended
with::

    SIGNOFF PASS apc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable with ``--record``, which wrote the figures to
``runs/signoff.csv`` in place of comparing them. ``signoff/pending`` is
empty. ``make own-checks`` passed: floorplan and scan (8,022 of 8,022 scan
flops on 16 chains), four-state start, scan shift of all chains, track
account (M7 grid 19.6% of the tracks outside the bands, no shape in the
bands, 0 signal nets unrouted), cell mix (SLVT 0.36%) and LEF bands.

.. list-table::
   :header-rows: 1

   * - Check
     - r27 (release 1.3, 1.176 ns)
     - r31 (release 1.4, 1.0526 ns)
   * - setup at SS, ``func`` / ``shift``
     - +10.0 / +239.7 ps
     - +5.2 / +709.5 ps (``sched_hint_data[14]`` to
       ``u_prefetch.g_slot[22].before_upper_reg``)
   * - hold at FF / SS
     - +9.1 ps / not compared
     - +7.9 ps (``scan_in[6]`` to ``spare_27_flop/SI``) / +10.0 ps
   * - clock slew at TT
     - 34.9 ps, 0 of 7,703 pins over
     - 37.8 ps (``u_issue.is_op[62]_reg``), 0 of 8,022 pins over, in both
       modes (every clock pin clocked in ``shift``: 8,030 clock pins in each
       mode)
   * - port registers from their mean arrival, ``clk`` SS / TT / FF
     - 29.2 / 27.1 ps / not compared
     - 22.6 / 18.8 / 16.9 ps (``u_prefetch.port_offered_reg``), 0 of 330
       over 52.6 ps
   * - port registers, ``noc_clk`` at SS
     - 4.9 ps
     - 3.8 ps, 0 of 88 over
   * - slew and capacitance
     - 0 pins over
     - 0 pins over at SS, TT and FF in both modes (worst slew 0.273 ns at
       FF, limit 0.32)
   * - IR drop (block's share 2.2%)
     - 1.63% VDD, 1.76% VSS
     - 1.72% VDD (12.1 mV), 1.86% VSS (13.0 mV), both at
       ``u_directory.u_pin.u_macro``
   * - routing, DRC deck, LVS
     - 0, 0 (25,195 stock markers in 15 rules not judged), pass
     - 0, 0 (27,294 stock markers in 16 rules not judged), pass, 0 of
       55,706 nets open
   * - rtl
     - 8,313 of 8,314 registers proved
     - 8,634 of 8,634 registers' next states, 180 of 180 outputs, 871 of
       871 macro inputs proved
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (survivors 16 and 110)
   * - coverage, lines / branches
     - 99.87% / 98.65%
     - 100% / 98.37%
   * - bench goals
     - as below
     - 0.5 lookups and releases a cycle, 1.0 in a burst, 6 cycles idle,
       0.378 prefetches a cycle, 0.517 lookups and 0.998 releases a cycle in
       a sweep of 521 cycles, miss fraction 0.312 (0.326 in r27)
   * - cells after routing
     - 52,689 (2,419 hold buffers, 540 spares)
     - 55,386 (540 spares), 58.5% of the core with macros
   * - wire
     - 389,464 um, 668,004 vias
     - 453,989 um, 756,424 vias
   * - power on the workload
     - 42.31 mW (goal 45.0)
     - 45.51 mW (goal 48.3)

The setup figure of +5.2 ps against the flow's +6.0 ps at the finish stage,
and hold +7.9 ps against +5.7 ps, come from ``signoff``'s own extraction and
timer. The worst hold path at FF is a scan input into a spare flop.

SLVT by unit (``make cell-mix``): 199 cells, 120 in the prefetch queue, 44
in issue, 18 in the directory, 12 in ingress, 2 each in fill and release, 1
at the top; the tree stage's setup repair put in 188 of them.

Power
-----

From ``signoff``'s power report on the workload (TT, 0.7 V): 45.51 mW, of
which the SRAM macros draw 32.35 mW (16.0 mW of the specification's 2 mW a
macro and 16.35 mW from Liberty; r27: 30.71 mW), the clock network 4.16 mW,
registers 3.60 mW and combinational logic 5.40 mW, leakage (1.11 mW)
included. The block stays 2.79 mW within the goal.

Worst paths
-----------

``make worst-paths`` on the final database (flow STA with the SPEF, one
corner a session)::

    worst_paths:      5.2 ps  sched_hint_data[14] (0.0, 70.4 um, 0.00 W) -> u_prefetch.g_slot[22].before_upper_reg (11.0, 68.2 um, 0.06 W), no SRAM clock gate
    worst_paths:      6.7 ps  u_directory.wb_op[16]_reg (156.4, 50.6 um, 0.89 W) -> u_prefetch.g_slot[43].quota_ahead_reg (50.6, 49.8 um, 0.29 W), no SRAM clock gate
    worst_paths:      7.1 ps  sched_hint_data[1] (0.0, 69.1 um, 0.00 W) -> u_prefetch.g_slot[42].before_lower_reg (89.2, 23.1 um, 0.51 W), no SRAM clock gate
    worst_paths:      7.1 ps  sched_hint_data[2] (0.0, 69.2 um, 0.00 W) -> u_prefetch.g_slot[30].before_lower_reg (50.9, 73.6 um, 0.29 W), no SRAM clock gate
    worst_paths:      7.6 ps  u_prefetch.offer_fresh_reg (42.8, 59.5 um, 0.24 W) -> u_prefetch.offer_set[5]_reg (144.2, 27.4 um, 0.82 W), no SRAM clock gate
    worst_paths: FF, hold, the 5 worst endpoints
    worst_paths:      7.9 ps  scan_in[6] (87.7, 0.0 um, 0.50 W) -> spare_27_flop (74.5, 65.2 um, 0.42 W), no SRAM clock gate
    worst_paths:      8.1 ps  u_response.first_payload[20]_reg (165.5, 53.1 um, 0.94 W) -> u_response.g_entry[3].payload[13]_reg (162.7, 45.8 um, 0.92 W), no SRAM clock gate
    worst_paths:      8.2 ps  u_ingress.g_entry[3].packet[7]_reg (150.8, 7.4 um, 0.85 W) -> u_issue.is_op[67]_reg (154.8, 7.2 um, 0.88 W), no SRAM clock gate
    worst_paths:      8.2 ps  u_dma_bridge.u_desc_fifo.u_wr_rst_back.stage[0]_reg (138.4, 88.7 um, 0.78 W) -> u_dma_bridge.u_desc_fifo.g_entry[6].word[9]_reg (139.1, 85.2 um, 0.79 W), no SRAM clock gate
    worst_paths:      8.2 ps  u_scoreboard.g_row[59].filled[5]_reg (75.7, 96.0 um, 0.43 W) -> u_scoreboard.g_row[56].filled[7]_reg (56.2, 95.7 um, 0.32 W), no SRAM clock gate

Three of the five worst setup paths run from the hint data pins on the
west edge into the prefetch slots' step compares (the pin-side compare of
release 1.4), one from a directory WB register in the east to a slot's
quota flag, and one from the offer register across the block to the offer
set. The worst hold paths are a scan input into a spare flop, and short
register-to-register paths in response, issue, the descriptor FIFO and the
scoreboard. Every SRAM gate enable has at least 39.5 ps of setup at SS (the
tracker's read enable) and 107.4 ps of hold at FF (the age file's write
enable).

Records on the final database
-----------------------------

Run on r31's build after its end (02:00 to 02:10), beside the release check
below; none of them rebuilt a stage.

``make endpoint-slack``, setup at SS in ``func`` on the flow's extraction
(17,079 timed endpoints, none below 0 ps)::

    endpoint_slack: output port                  120     139.6       0         0.0
    endpoint_slack: cmp_resp_ready                53      64.8       0         0.0
    endpoint_slack: input port                   357       6.0       0         0.0
    endpoint_slack: clock-gate enable            223      39.5       0         0.0
    endpoint_slack: SRAM input                   718      32.5       0         0.0
    endpoint_slack: SRAM read                    712      12.9       0         0.0
    endpoint_slack: scan input                  8006     752.5       0         0.0
    endpoint_slack: CMP loop                     288      14.9       0         0.0
    endpoint_slack: pin read-modify-write        149      21.2       0         0.0
    endpoint_slack: prefetch insert             2058      10.4       0         0.0
    endpoint_slack: prefetch offer               133       7.6       0         0.0
    endpoint_slack: other register              4262       6.7       0         0.0
    endpoint_slack: all                        17079       6.0       0         0.0

The 53 endpoints that ``cmp_resp_ready`` reaches have at least 64.8 ps
(SG-5; -48.9 ps on r27's database at the new period).

``make tree-record-final``, register and SRAM clock arrivals with the SPEF
(late at SS, early at FF, with the ports' driving cell):

.. list-table::
   :header-rows: 1

   * - Leaves of ``clk``
     - SS (ps)
     - FF (ps)
   * - ungated flops (2,112)
     - 282.8 to 324.0, mean 303.6
     - 145.7 to 174.0, mean 157.4
   * - gated flops (5,718)
     - 281.5 to 348.7, mean 313.1
     - 149.8 to 181.4, mean 162.9
   * - SRAM clock pins (8)
     - 255.2 to 274.4
     - 129.6 to 142.1

``noc_clk``'s 192 flops lie between 98.3 and 106.3 ps at SS and 47.8 and
53.2 ps at FF. In ``shift`` every one of the 7,838 ``clk`` pins has the
same arrival as in ``func`` (in r27 the timer gave 5,506 gated flops and the
SRAMs no clock in ``shift``); ``signoff``'s clocks check counts 8,030 clock
pins in each mode.

``make scan-inputs`` (flow STA with the SPEF): in each mode 8,022 scan
inputs, every one with a clock at its flop; the worst setup at SS is +214.7
ps in ``func`` and +5,752.1 ps in ``shift``, the worst hold at FF +6.9 ps
(``u_issue.is_op[61]_reg/SI``) in both.

Hand-off views
--------------

``make compare-views`` on r31's views against the block's STA: at SS the
largest difference is 19.4 ps and 16 figures lie outside the tolerance, at
FF 11.1 ps and 11, every one of them an output's early clock-to-output
listed in ``scripts/compare_views_known.txt`` (the model's single
clock-to-output table), none unlisted. Every input figure and every late
output figure is within 5 ps or 1%. The model's clock tree paths at SS are
204.8 to 300.1 ps for ``clk`` and 65.4 to 77.6 ps for ``noc_clk``.

Release check
-------------

``signoff run signoff/apc.toml --release -j 8 --out
build/signoff/release_apc`` on a clean clone of 7a413ec, the release commit
(which differs from ce06fe1 in the documents, the run records,
``runs/signoff.csv`` and the layout picture only), with r31's build folder
and an empty HOME, from 02:00 to 02:29, beside the records above and a CI
run (``.ci/run`` on a clean clone of 7a413ec, empty HOME, CI=true, at nice
10, 02:03 to 02:23, passed)::

    SIGNOFF PASS apc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed 25 of 25 items against the figures that r31 wrote to
``runs/signoff.csv``, and ``goals`` 13 of 13: ``period_ns`` 1.0526 (at most
1.0526), ``power_mw`` 45.509 (at most 48.3) and ``ir_drop_pct`` 1.8606 (at
most 2.2) among them.

Not run or still open
---------------------

The pin table of r31's abstract (``make pin-table``) was not run. The bench's reset runs keep a release on offer while ``rst_n``
falls, which the interface document now forbids (design review, Known
weaknesses). SRAM timing, power and IR drop rest on the kit's typical-only
macro views and are estimates.

