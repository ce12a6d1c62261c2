r22: the run of record of release 1.2
=====================================

r22 is ``make signoff RECORD=1`` on a clean clone of commit 6c7cc63 with an
empty build folder (build linked to a new folder under /var/cache), started
at 11:03 and ended at 15:27 (4 h 24 min, own checks and worst paths
included, with the stop below) on the build machine (15 cores; the stages pin 4 threads,
detailed routing 12, the ECO 8 and ``signoff`` 8 jobs). At 11:34, during
the tree stage, the clone was fast-forwarded to commit 97eebd4, which
changes only ``signoff/pending`` (the power row taken out), the worst-path
report, a bad-input case of the floorplan check and a run record. No input
of a flow stage changed, and ``signoff`` ran on 97eebd4. Until 11:35 the
``signoff`` run of trial e21 shared the machine, until 12:04 CI (``.ci/run``
on 97eebd4) and from 13:41 to 14:00 the ECO tests described below.

Against r20 its flow changes in two ways. The ECO times the nets that it
adds or changes with placement wires and mends setup by sizing, threshold
swaps and cloning only (record ``e21_eco_estimates.rst``), and no scan chain
ends on an indexed synchronizer stage (design review R4-4). Its stages up to
the tree gave r20's figures to the last digit. From global routing on they
differ, since chain 9's last two flops swapped places.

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
     - 49,731
     - 7,667 flops, 231 clock gates, 6,458.0 um2
   * - placement
     - +12.9
     - -13.3 (ideal clocks)
     - 48,372
     - 53.2% with taps and macros
   * - clock tree, after repair
     - +1.4 (0.0)
     - +8.8 (0.0)
     - 51,748
     - 71 nets split for slew, 1,176 clock buffers, 2,175 hold buffers,
       mean insertion of ``clk`` 323.4 ps SS and 192.7 ps FF
   * - global route, after repair
     - -101.8 (-6.7 ns)
     - -15.2 (-0.1 ns)
     - 52,929
     - no overflow, 27.0% of the resources
   * - detailed route, extracted
     - -64.2 (-3.1 ns)
     - -12.8 (-0.1 ns)
     - 52,929
     - 0 violations after 8 passes (27,949, 5,309, 4,563, 207, 25, 2, 2,
       0), 45 min on 12 threads, peak 10.3 GB; 15 slew and capacitance
       violations
   * - ECO round 1, repair
     - +5.4 (0.0), on the earlier parasitics
     - +8.0 (0.0)
     - +266
     - 10 clock leaves over 50 ps split, 1 buffer ahead of a port register,
       3 slew buffers, 27 cells resized (6 up, 21 threshold), 252 hold
       buffers; 604 nets rerouted (338 changed, 266 new)
   * - ECO round 1, detailed route
     - 
     - 
     - 
     - attempt 1 stopped with DRT-1231 at
       ``u_dma_bridge.u_cpl_fifo.g_entry[3].word[7]_reg/SE``; attempt 2,
       with that pin's net unrouted, clean after 5 passes
   * - ECO round 2, extracted and repaired
     - -49.0 (-2.8 ns) before, +5.9 (0.0) after
     - +1.8 before, +8.0 after
     - +83
     - 1 leaf split, 63 cells resized (25 up, 38 threshold), 1 gate cloned,
       81 hold buffers; 322 nets rerouted (239 changed, 83 new). Routed
       clean in attempt 1 (see below)
   * - ECO round 3, extracted and repaired
     - -25.5 (-0.8 ns) before, +5.0 (0.0) after
     - +7.5 before, +8.0 after
     - +2
     - 51 cells resized (12 up, 39 threshold), 2 hold buffers; 141 nets
       rerouted (139 changed, 2 new). Routed clean in attempt 1
   * - ECO round 4, extracted and judged
     - +6.0 (0.0)
     - +8.0 (0.0)
     - 
     - 0 leaves over 50 ps, largest port-register distance 50.3 ps, nothing
       to repair
   * - finish, extracted (flow STA)
     - +6.0 (0.0)
     - +8.0 (0.0)
     - 53,280
     - fillers, final database, GDS and views

The ECO's second round was stopped by hand at 13:51, ten minutes into its
detailed routing, and resumed at 13:56 from the round's saved repair
(``eco_repaired.odb``) with the remaining steps of ``flow/eco_route.sh``
(route round 2, then rounds 3 and 4), followed by ``make handoff``,
``signoff run signoff/apc.toml -j 8 --record``, ``make own-checks`` and
``make worst-paths``, the steps of ``make signoff`` after the flow. The
first routing attempt of round 2 was thus run twice, and its first pass
ended with 1,257 violations both times. The stop was made to try the ECO's
setup repair on r22's routed database, because the first round had routed
54 ps below its repair.

ECO rounds
----------

Each round repaired setup to about +5 ps on the earlier parasitics. What
routing took from that grew with the hold buffers that the round added:

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers added
     - Setup after repair (ps)
     - Setup routed and extracted (ps)
   * - 1
     - 252 (and 10 leaf splits, 4 other buffers)
     - +5.4
     - -49.0
   * - 2
     - 81
     - +5.9
     - -25.5
   * - 3
     - 2
     - +5.0
     - +6.0

Setup repair on its own is timed on the right wires. In a session of its
own on r22's ``route.odb``, ``repair_timing -setup`` as the ECO runs it took
the worst slack from -64.2 to +6.9 ps, and the SPEF read again after it gave
the same +6.9 ps (with global-routing estimates in place of placement ones,
the repair claimed +7.9 ps and the SPEF gave -45.2 ps). The likely cause
of the miss is the hold repair, which splits existing nets at their loads,
so that their extracted parasitics give way to placement estimates, and
these read a net far faster than its routed wire (the whole design at
-26.8 ps on placement estimates against -64.2 ps extracted). That was
reasoned from these figures and not tried, and it is not fixed. The ECO
converged here because each round left fewer hold misses.

Verdict
-------

``signoff`` ended with::

    SIGNOFF PASS apc: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``signoff/pending`` empty. Its figures were written by ``--record`` to
``runs/signoff.csv``. The own checks (floorplan and scan, four-state start,
scan shift of all 16 chains, track account, cell mix, LEF bands) all passed
on the final database. ``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - r15 (release 1.1)
     - r22
   * - setup at SS, ``func`` / ``shift``
     - +3.6 / +258.8 ps
     - +6.0 / +247.5 ps (``u_ingress.read_slot[4]`` to
       ``u_release.g_entry[1].frame[8]``)
   * - hold at FF
     - +3.3 ps
     - +8.0 ps (``u_issue.is_op[9]`` to ``u_directory.cmp_op[9]``)
   * - clock slew at TT
     - 41.4 ps, 0 pins over
     - 42.3 ps (``u_prefetch.g_slot[3].hint[17]``), 0 of 7,667 pins over
   * - port skew ``clk``, SS / TT
     - 45.8 / 40.9 ps
     - 50.3 ps (``u_prefetch.port_data[38]``, late) / 36.3 ps, 0 of 218
       over
   * - port skew ``noc_clk`` at SS
     - 11.7 ps
     - 5.3 ps
   * - mean clock arrival ``clk``, SS / FF
     - 312.4 / 189.7 ps
     - 308.1 / 185.5 ps
   * - IR drop
     - 2.04% VDD, 2.17% VSS
     - 1.62% VDD, 1.75% VSS (both at the pin file)
   * - routing, DRC deck, LVS
     - 0, 0 (25,226 stock markers not judged), pass
     - 0, 0 (25,513 stock markers in 15 rules not judged), pass
   * - crossings
     - pass (chain 9 ended on ``u_core_reset.stage[0]``, not seen then)
     - pass
   * - rtl
     - 8,264 of 8,265 registers proved
     - 8,280 of 8,281 registers proved, 0 differences in 64 random runs
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (survivors 16 and 102)
   * - cells after routing
     - 51,351
     - 53,280 (3,654 hold buffers)
   * - power on the workload (goal 45.0 mW)
     - 53.21 mW
     - 41.68 mW

Power
-----

``make power-breakdown`` on the run's ``signoff`` folder::

    power_mw                          41.68
    macro_power_mw                    30.71
    clock_power_mw                     3.28
    sequential_power_mw                2.99
    combinational_power_mw             4.70

The SRAMs draw 30.71 mW, of which 16.0 mW is the specification's 2 mW a
macro and 14.71 mW their Liberty energy (r15: 42.28 mW, 26.28 mW from
Liberty). Each gated clock pin now sees about two edges for each enabled
cycle (tag SRAMs 1.03 to 1.09 edges a cycle at an enable duty of 0.51 to
0.54, the pin file's read clock 1.73 at 0.86, the tracker's write clock
0.44 at 0.22). The standard cells take 10.97 mW, against about 10.9 mW in
r15: clock tree buffers 3.07 mW, registers 2.99, synthesized logic 2.59,
repair and port buffers 1.92, clock gates 0.19, hold buffers 0.18. The
project's own estimate read 41.55 mW on r20's tree stage.

SRAM clock gates
----------------

From ``make worst-paths`` on the final database (flow STA with the SPEF,
one corner a session). The gates add 37.7 to 45.7 ps to the SRAM clocks
at SS and 17.8 to 21.9 ps at FF. Every enable has at least 129.0 ps of
setup at SS (the tracker's read enable, from the completion compare) and
85.1 ps of hold at FF (the age file's write enable)::

    worst_paths: gate    129.0 ps  u_fill.u_tracker.u_read_gate.u_icg            clock  270.9 ps at the gate,  315.9 ps at u_fill.u_tracker.u_macro/rclk (+45.0)
    worst_paths: gate    506.8 ps  u_directory.g_tag[0].u_tag.u_gate.u_icg       clock  209.8 ps at the gate,  249.2 ps at u_directory.g_tag[0].u_tag.u_macro/clk (+39.4)
    worst_paths: gate     85.1 ps  u_directory.u_age.u_write_gate.u_icg          clock  150.1 ps at the gate,  170.4 ps at u_directory.u_age.u_macro/wclk (+20.3)

None of the five worst setup paths passes an SRAM gate, so the gates cost
them nothing. Two of the five worst hold paths end at SRAM inputs behind
their gates, where the gate's delay is on the capture side.

Worst paths
-----------

::

    worst_paths: SS, setup, the 5 worst endpoints
    worst_paths:      6.0 ps  u_ingress.read_slot[4]_reg (151.3, 27.1 um, 0.86 W) -> u_release.g_entry[1].frame[8]_reg (155.5, 33.3 um, 0.88 W), no SRAM clock gate
    worst_paths:      7.0 ps  u_ingress.read_slot[4]_reg (151.3, 27.1 um, 0.86 W) -> u_release.g_entry[1].frame[1]_reg (153.2, 37.4 um, 0.87 W), no SRAM clock gate
    worst_paths:      7.1 ps  u_prefetch.port_data[0]_reg (2.0, 28.5 um, 0.01 W) -> u_prefetch.g_slot[13].u_gate.u_icg (35.8, 69.8 um, 0.20 W), no SRAM clock gate
    worst_paths:      8.2 ps  u_prefetch.port_data[0]_reg (2.0, 28.5 um, 0.01 W) -> u_prefetch.g_slot[45].u_gate.u_icg (42.7, 14.7 um, 0.24 W), no SRAM clock gate
    worst_paths:      8.4 ps  u_ingress.read_slot[4]_reg (151.3, 27.1 um, 0.86 W) -> u_release.g_entry[2].frame[0]_reg (160.3, 38.5 um, 0.91 W), no SRAM clock gate
    worst_paths: FF, hold, the 5 worst endpoints
    worst_paths:      8.0 ps  u_issue.is_op[9]_reg (145.4, 30.1 um, 0.82 W) -> u_directory.cmp_op[9]_reg (146.6, 30.6 um, 0.83 W), no SRAM clock gate
    worst_paths:      8.0 ps  u_scoreboard.g_row[5].filled[2]_reg (44.8, 89.8 um, 0.25 W) -> u_scoreboard.g_row[6].failed[5]_reg (41.0, 97.3 um, 0.23 W), no SRAM clock gate
    worst_paths:      8.1 ps  u_directory.wb_tag_word[118]_reg (83.6, 36.0 um, 0.47 W) -> u_directory.g_tag[1].u_tag.u_macro (62.3, 33.6 um, 0.35 W), u_directory.g_tag[1].u_tag.u_macro/clk behind its gate (+21.0 ps)
    worst_paths:      8.2 ps  u_directory.wb_age_step[2]_reg (90.0, 48.2 um, 0.51 W) -> u_directory.u_age.u_macro (58.1, 61.3 um, 0.33 W), u_directory.u_age.u_macro/wclk behind its gate (+20.3 ps)
    worst_paths:      8.4 ps  u_directory.wb_tag_word[68]_reg (78.9, 33.3 um, 0.45 W) -> u_directory.g_tag[1].u_tag.u_macro (62.3, 33.6 um, 0.35 W), u_directory.g_tag[1].u_tag.u_macro/clk behind its gate (+21.0 ps)

The setup paths now run from the ingress queue's read slot in the east to
the release entries beside it, through the issue register's release
counts, and from the prefetch port register on the west edge to the slot
clock-gate enables. The read-slot paths carry four hold buffers that the
tree stage added near the release counts (about 100 ps at SS), which is
where setup, and some standard-cell power, could still be won.

Hand-off views
--------------

``make compare-views`` on r22's views found a largest difference of
20.0 ps at SS and 11.7 ps at FF, all of them early clock-to-output figures
of outputs (``sched_req_ready`` the largest), which the model's single
clock-to-output table gives at the late value. The known list
(``scripts/compare_views_known.txt``) was written again from these
reports with that cause: 16 arcs at SS and 12 at FF. With r15's list, three
FF arcs were not listed (``sched_req_ready`` early, rising and falling, and
``dma_desc_data[8]`` falling, 5.1 ps against a tolerance of 5.0).

Global routing showed no overflow (M2 47.8%, M3 42.0%, M4 24.8%, M5 10.0%,
M6 16.8%, M7 0.3%).

Not run or still open
---------------------

- ``signoff run --release`` and a rebuild from an empty folder after r22.
- The ECO's routing loss with many hold buffers (section ECO rounds).
- The hold buffers on the setup paths, and the tree's early clocking of
  clock gates (design review, Known weaknesses).
