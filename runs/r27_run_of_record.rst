r27: the run of record of release 1.3
=====================================

r27 is ``make signoff RECORD=1`` on a clean clone of commit 5c8e3ae with an
empty build folder (build linked to a new folder under /var/cache) and an
empty HOME, started at 10:42 and left untouched to its end at 16:32 (5 h 50 min) on the
build machine (15 cores; the stages pin 4 threads, detailed routing 12, the
ECO 8 and ``signoff`` 8 jobs). It builds the base of release 1.3 with its
spares, signs it off as ``apc``, runs the metal-only ECO of ``CTRL`` on the
base's final database and signs that off as ``apc_eco``. 5c8e3ae is the
frozen base of release 1.3: its ``rtl/`` and the base's flow scripts are
those of d330d13 and do not change after it. Beside it ran sessions that read
its databases: the tree record at 11:16 and 11:23, the view comparisons
at 15:31 and 15:59 (their reports and logs went to ``build/apc`` and
``build/eco``), the ECO record at 15:52 (its report went to
``build/eco/reports``), from
11:23 to 11:43 a CI run (``.ci/run`` on a clean clone of b1e22fc, empty
HOME, CI=true, at nice 10), and from 15:20 to 15:43 ``signoff run
signoff/apc.toml --release`` on a clean clone of 8331962 with r27's build
folder, into ``build/signoff/release_apc`` (below).

Its stages up to the tree gave r26's figures to the last digit (r26 ran the
same flow from r22's ``place.odb``; synthesis, floorplan and placement here
gave r22's figures again). From there on it gave r26's figures too, and its
``final.v`` and ``final.def`` are byte for byte those of r26 (the SPEF
differs in its date line only), so r26's probes of the final database hold
for r27.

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
     - 7,667 flops, 231 clock gates, 6,458.0 um2 (r22's figures)
   * - placement
     - +12.9
     - -13.3 (ideal clocks)
     - 48,372
     - 53.2% with taps and macros (r22's figures)
   * - spares
     - 
     - 
     - +540
     - 36 groups, 36 flops, 56.69 um2
   * - clock tree, after repair
     - +4.3 (0.0)
     - +8.4 (0.0)
     - 51,756
     - 20 nets split for slew, 120 buffers ahead of early clock gates, 1,254
       clock buffers, 1,569 hold buffers, mean insertion of ``clk`` 333.5 ps
       SS and 200.1 ps FF
   * - global route, after repair
     - -82.2 (-1.2 ns)
     - +12.2 (0.0)
     - 52,671
     - no overflow, 27.2% of the resources; -162.4 and -58.1 ps before
       repair
   * - detailed route, extracted
     - -61.1 (-0.6 ns)
     - +5.4 (0.0)
     - 52,671
     - 0 violations after 6 passes (27,573, 5,614, 4,505, 162, 12, 0), 47
       min on 12 threads, peak 10.4 GB; 44 slew and capacitance violations
   * - ECO round 1, repair
     - +8.6 (0.0), on the extracted wires
     - +7.9 (0.0)
     - +18
     - 9 clock leaves over 50 ps split, 44 slew misses repaired, setup
       passes -42.9, -22.2, -11.2, +1.1, +8.6 ps; 55 nets rerouted (37
       changed, 18 new)
   * - ECO round 1, detailed route
     - 
     - 
     - 
     - attempts 1 to 3 stopped with DRT-1231 at pins that the round had not
       touched (``u_scoreboard.g_row[117].filled[6]_reg/SE``,
       ``u_prefetch.g_slot[26].hint[13]_reg/SE``,
       ``u_prefetch.g_slot[24].hint[22]_reg/D``), about ten minutes each;
       attempt 4 routed every signal net again along its global route
       in 58 min on 12 threads, clean after 6 passes (27,544, 5,395, 4,570,
       211, 2, 0), peak 9.9 GB
   * - ECO round 1, routed and extracted
     - +10.0 (0.0)
     - +9.1 (0.0)
     - 
     - 0 slew and capacitance violations, 0 clock leaves over 50 ps, largest
       port-register distance 29.2 ps (``clk``) and 4.9 ps (``noc_clk``);
       round 2 found nothing to repair
   * - finish, extracted (flow STA)
     - +10.0 (0.0)
     - +9.1 (0.0)
     - 52,689
     - fillers, final database, GDS and views

The clock tree (finding ECO-1)
------------------------------

The tree stage split 20 clock nets for slew in one pass (r22: 71), put
``BUFx12`` ahead of 120 clock gates whose flops arrived more than 15 ps
early, and rebuilt the scan chains from whole leaves (786 shift paths
between leaves; r22: 836). It started repair from -140.1 ps of setup at SS
and -51.9 ps of hold at FF (r22: -195.6 and -94.9) and ended at +4.3 and
+8.4 ps with 1,569 hold buffers (r22: 2,175).

Clock arrivals over the leaves of ``cts.odb``, from ``make tree-record``
(late arrival at SS, early at FF, clock wires estimated as the tree stage
estimates them; ``clk``, 7,511 flops and 8 SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Leaves
     - ``func``, SS (ps)
     - ``func``, FF (ps)
     - ``shift``, SS and FF (ps)
   * - ungated flops (2,005)
     - 310.7 to 386.7, spread 76.0
     - 160.1 to 213.8, spread 53.7
     - the same as ``func``
   * - gated flops (5,506)
     - 338.4 to 378.8, spread 40.4
     - 170.8 to 202.2, spread 31.4
     - no clock arrival (below)
   * - SRAM clock pins (8)
     - 294.3 to 336.8
     - 149.3 to 179.9
     - no clock arrival
   * - all flops, mean
     - 356.7
     - 186.5
     - 356.5 and 187.8 (ungated only)

The earliest and latest flops are spare flops (``spare_14_flop`` and
``spare_05_flop``), which have no data path. ``noc_clk``'s 192 flops lie
within 6.9 ps at SS and 3.8 ps at FF. The gated flops now sit within the
ungated flops' range; in r22 the issue unit's gated flops arrived at 408 ps
and the ingress entries' at 291 ps against 358 ps for the ungated
registers (record ``r25_r26_frozen_base_candidate.rst``).

In the shift mode the timer gives none of the 5,506 gated flops and 8 SRAM
pins of ``clk`` (and 64 gated flops of ``noc_clk``) a clock arrival: the
shift constraints' case value of 1 on ``scan_en`` reaches each clock gate's
test enable, and OpenSTA disables the gate's clock arc under it. The shift
paths between gated flops are thus timed in ``func`` only, where every scan
input keeps its setup and hold checks on the same arcs. This is listed in
the design review (Known weaknesses) and not fixed in 1.3.

The tree stage's hold buffers by the unit and kind of the worst hold
endpoint behind each (``make tree-record``, ``func`` constraints, which
time the scan inputs as well; r22's ``cts.odb`` read by the same script):

.. list-table::
   :header-rows: 1

   * - Unit
     - r27 data
     - r27 SRAM inputs
     - r27 scan inputs
     - r22 data
     - r22 SRAM inputs
     - r22 scan inputs
   * - top-level registers
     - 55
     - 0
     - 18
     - 151
     - 0
     - 2
   * - ``u_directory``
     - 272
     - 336
     - 22
     - 70
     - 287
     - 72
   * - ``u_dma_bridge``
     - 8
     - 0
     - 45
     - 12
     - 0
     - 34
   * - ``u_fill``
     - 0
     - 0
     - 27
     - 0
     - 3
     - 27
   * - ``u_ingress``
     - 89
     - 0
     - 73
     - 1
     - 0
     - 94
   * - ``u_issue``
     - 76
     - 0
     - 34
     - 570
     - 0
     - 158
   * - ``u_prefetch``
     - 186
     - 0
     - 102
     - 382
     - 0
     - 156
   * - ``u_release``
     - 70
     - 0
     - 3
     - 60
     - 0
     - 6
   * - ``u_response``
     - 16
     - 0
     - 33
     - 2
     - 0
     - 17
   * - ``u_scoreboard``
     - 35
     - 0
     - 69
     - 25
     - 0
     - 44
   * - **total**
     - 807
     - 336
     - 426
     - 1273
     - 290
     - 610

Of r22's hold buffers, 570 sat on data paths into the issue unit and 382
into the prefetch queue, between registers on the late gated leaves and the
early ungated ones; with the gates' flops brought within the ungated range
these fell to 76 and 186. The directory's SRAM inputs took 336 (r22: 287):
each SRAM clock pin stands behind its own gate and arrives 20 to 62 ps
before the mean of the flops. The directory's data paths took 272 (r22:
70); where on those paths they stand was not analysed. The scan-input buffers fell
from 610 to 426 with the chains rebuilt on the new leaves. In the shift
mode's constraints 969 of r27's 1,569 buffers have no hold path through
them (the gated flops have no clock there), and the other 600 serve data
(563), clock-gate enables (20) and scan inputs (17).

The timing ECO's first round (finding ECO-1)
--------------------------------------------

The first round repaired setup to +8.6 ps and hold to +7.9 ps on the
extracted wires and routed to +10.0 ps and +9.1 ps, 1.4 ps better than its
repair, and the second round found nothing to mend. r22's first round
repaired to +5.4 ps and routed to -49.0 ps with 252 hold buffers; this one
added 18 cells. The three DRT-1231 stops at pins that the round had not
touched, each followed by a retry with that pin's net unrouted, are those of
r26: they took about 30 minutes, and attempt 4's reroute of every signal net
65 more, of the ECO stage's 126 minutes (12:35 to 14:41).

Congestion
----------

Global routing, after repair (``global_route.log``), no overflow on any
layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Demand
     - Usage
   * - M2
     - 427,352
     - 204,539
     - 47.9%
   * - M3
     - 588,839
     - 250,049
     - 42.5%
   * - M4
     - 453,687
     - 113,756
     - 25.1%
   * - M5
     - 466,797
     - 46,915
     - 10.1%
   * - M6
     - 292,496
     - 47,591
     - 16.3%
   * - M7
     - 214,200
     - 831
     - 0.4%
   * - total
     - 2,443,371
     - 663,681
     - 27.2%

Sign-off of the base (``apc``)
------------------------------

``signoff run signoff/apc.toml -j 8 --record`` ended with::

    SIGNOFF PASS apc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable with ``--record``, which wrote the figures to
``runs/signoff.csv`` in place of comparing them. ``signoff/pending`` is
empty. ``make own-checks`` passed (floorplan and scan, four-state start, scan shift
of all 16 chains, track account with the M7 grid at 19.6% of the tracks
outside the bands, cell mix with SLVT at 0.58%, LEF bands).

.. list-table::
   :header-rows: 1

   * - Check
     - r22 (release 1.2)
     - r27 (frozen base of 1.3)
   * - setup at SS, ``func`` / ``shift``
     - +6.0 / +247.5 ps
     - +10.0 / +239.7 ps
   * - hold at FF
     - +8.0 ps
     - +9.1 ps
   * - clock slew at TT
     - 42.3 ps, 0 of 7,667 pins over
     - 34.9 ps (``u_prefetch.g_slot[0].hint[6]``), 0 of 7,703 pins over
   * - port registers from their mean arrival, ``clk`` SS / TT
     - 50.3 / 36.3 ps
     - 29.2 ps (``u_prefetch.g_slot[35].offered``) / 27.1 ps, 0 of 215
       over
   * - port registers, ``noc_clk`` at SS
     - 5.3 ps
     - 4.9 ps
   * - IR drop
     - 1.62% VDD, 1.75% VSS
     - 1.63% VDD, 1.76% VSS (both at the pin file)
   * - routing, DRC deck, LVS
     - 0, 0 (25,513 stock markers in 15 rules not judged), pass
     - 0, 0 (25,195 stock markers in 15 rules not judged), pass, 0 of
       53,009 nets open
   * - rtl
     - 8,280 of 8,281 registers proved
     - 8,313 of 8,314 registers proved, 0 differences in 64 random runs
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (survivors 16 and 102)
   * - coverage, lines / branches
     - not compared here
     - 99.87% / 98.65%
   * - cells after routing
     - 53,280 (3,654 hold buffers)
     - 52,689 (2,419 hold buffers, 540 spares)
   * - wire
     - not compared here
     - 389,464 um, 668,004 vias
   * - power on the workload (goal 45.0 mW)
     - 41.68 mW
     - 42.31 mW

Power
-----

``make power-breakdown SIGNOFF_RUN=`` the run's ``signoff`` folder of
``apc``::

    power_mw                          42.31
    macro_power_mw                    30.71
    clock_power_mw                     3.92
    sequential_power_mw                3.03
    combinational_power_mw             4.65
    leakage_power_mw                   1.11

The SRAMs draw 30.71 mW, as in r22 (16.0 mW of the specification's 2 mW a
macro and 14.71 mW from Liberty). The standard cells take 11.60 mW: clock
tree buffers 3.74 mW (r22: 3.07), registers 3.03, synthesized logic 2.60,
repair and port buffers 1.91, clock gates 0.18, hold buffers 0.13 (r22:
0.18), the spares and other cells 0.01. The clock tree buffers draw
0.67 mW more than r22's (1,254 buffers against 1,176, 120 of them ahead of
early clock gates), and the block stays 2.69 mW within the goal.

Worst paths of the base
-----------------------

``make worst-paths`` on the base's final database (flow STA with the SPEF,
one corner a session)::

    worst_paths: SS, setup, the 5 worst endpoints
    worst_paths:     10.0 ps  u_prefetch.port_data[3]_reg (2.0, 29.6 um, 0.01 W) -> u_prefetch.g_slot[40].u_gate.u_icg (26.0, 15.5 um, 0.15 W), no SRAM clock gate
    worst_paths:     10.0 ps  u_prefetch.port_data[3]_reg (2.0, 29.6 um, 0.01 W) -> u_prefetch.g_slot[7].u_gate.u_icg (51.3, 59.0 um, 0.29 W), no SRAM clock gate
    worst_paths:     10.4 ps  u_prefetch.g_tenant[11].under_quota_reg (162.4, 66.3 um, 0.92 W) -> u_prefetch.offer_set[5]_reg (81.9, 30.1 um, 0.46 W), no SRAM clock gate
    worst_paths:     11.2 ps  u_prefetch.port_data[3]_reg (2.0, 29.6 um, 0.01 W) -> u_prefetch.g_slot[44].u_gate.u_icg (40.8, 14.7 um, 0.23 W), no SRAM clock gate
    worst_paths:     11.8 ps  u_prefetch.port_data[3]_reg (2.0, 29.6 um, 0.01 W) -> u_prefetch.g_slot[45].u_gate.u_icg (42.7, 14.7 um, 0.24 W), no SRAM clock gate
    worst_paths: FF, hold, the 5 worst endpoints
    worst_paths:      9.1 ps  u_directory.wb_op[66]_reg (168.2, 42.8 um, 0.95 W) -> u_response.first_payload[6]_reg (171.1, 44.4 um, 0.97 W), no SRAM clock gate
    worst_paths:      9.3 ps  u_directory.wb_tag_word[114]_reg (73.9, 27.7 um, 0.42 W) -> u_directory.g_tag[1].u_tag.u_macro (62.3, 33.6 um, 0.35 W), u_directory.g_tag[1].u_tag.u_macro/clk behind its gate (+19.1 ps)
    worst_paths:      9.6 ps  u_prefetch.g_slot[2].hint[37]_reg (77.8, 37.9 um, 0.44 W) -> u_prefetch.g_slot[2].hint[26]_reg (91.4, 41.4 um, 0.52 W), no SRAM clock gate
    worst_paths:      9.8 ps  u_directory.wb_pins_after[0]_reg (96.4, 41.4 um, 0.55 W) -> u_directory.u_pin.u_macro (115.0, 61.3 um, 0.65 W), u_directory.u_pin.u_macro/wclk behind its gate (+19.5 ps)
    worst_paths:      9.9 ps  u_prefetch.g_slot[7].hint[35]_reg (77.7, 60.1 um, 0.44 W) -> u_prefetch.g_slot[7].hint[30]_reg (82.9, 62.2 um, 0.47 W), no SRAM clock gate

Four of the five worst setup paths run from the prefetch port register on
the west edge to slot clock-gate enables, as in r22 and r26, and one from a
tenant quota register in the east to the offer set. The worst hold paths
lie in the directory's WB registers towards the response unit, within
prefetch slots, and at two SRAM inputs behind their clock gates. Every SRAM
gate enable has at least 134.4 ps of setup at SS (the tracker's read
enable) and 102.3 ps of hold at FF (tag SRAM 0).

The metal-only ECO
------------------

``make eco-handoff`` within ``make signoff`` applied both patches of
``eco/`` to a copy of the RTL and bench, synthesized it (49,954 cells), and
applied ``eco/ctrl_netlist.txt`` to the base's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - patch
     - 95 connections, 30 new nets, 65 nets changed; 4 tie nets and 43 nets over 31 used spares routed again
   * - route (M2 and M3 with V1 and V2; V0 and V3 up frozen)
     - routing on M2 to M3, frozen V0 V3 M4 V4 M5 V5 M6 V6 M7; 108 changed nets, 103 to route, 52929 nets held; 0 routing violations; 10 passes, 345 violations after the first and 0 after the last
   * - splice
     - 108 nets spliced, wire 782.9 um before and 1917.8 um after; 0 open nets, 0 contacts with pins of other nets
   * - timing, extracted, flow STA
     - setup at SS 10.0 ps (total 0.0), hold at FF 9.0 ps (total 0.0), extracted

The spares used, from ``make eco-record`` on r27's ECO database (the
distance is Manhattan, from the spare's pin to the farthest other pin of
the net that it joins)::

    spare_09_xor2    XOR2x1_ASAP7_75t_L       88.88   44.69  A:_03387_ 13.3, Y:ctrl_kind_high 3.1, B:_07043_ 25.4
    spare_28_xor2    XOR2x1_ASAP7_75t_L       77.11   31.18  A:_07043_ 26.9, Y:ctrl_kind_low 25.6, B:_07044_ 23.2
    spare_09_nor2    NOR2x1_ASAP7_75t_L       89.59   44.41  A:u_directory.cmp_desc_access 13.1, B:ctrl_kind_low 25.6, Y:ctrl_kind_bit11 2.3
    spare_09_oa21    OA21x2_ASAP7_75t_L       91.88   44.41  A1:ctrl_kind_high 3.0, A2:ctrl_kind_high 3.1, B:ctrl_kind_bit11 2.3, Y:ctrl_cmp_kind 0.8
    spare_09_ao21    AO21x1_ASAP7_75t_L       91.58   44.69  A1:ctrl_cmp_kind 0.8, A2:_07002_ 59.3, B:spare_09_low 3.4, Y:ctrl_cmp_west 67.7
    spare_30_and3    AND3x1_ASAP7_75t_L      148.45   31.73  A:_21237_ 2.5, B:u_directory.cmp_op\[21\] 9.1, C:u_directory.cmp_op\[18\] 29.7, Y:ctrl_addr_high 0.4
    spare_30_and2    AND2x2_ASAP7_75t_L      147.58   31.18  A:_06999_ 22.2, B:_07000_ 30.1, Y:ctrl_addr_low 1.9
    spare_30_ao21    AO21x1_ASAP7_75t_L      149.09   31.73  A1:ctrl_addr_high 0.4, A2:ctrl_addr_low 1.9, B:spare_30_low 3.8, Y:ctrl_addr_middle 1.3
    spare_30_ao22    AO22x1_ASAP7_75t_L      149.88   30.91  A1:ctrl_addr_middle 1.3, A2:_07003_ 18.4, B1:spare_30_low 5.1, B2:spare_30_low 5.0, Y:ctrl_addr_east 4.4
    spare_31_and2    AND2x2_ASAP7_75t_L      147.58   32.80  A:ctrl_addr_east 4.4, B:ctrl_cmp_west 67.7, Y:ctrl_cmp_hit 23.8
    spare_34_or2     OR2x2_ASAP7_75t_L       145.48   51.70  A:_09875_ 50.6, B:ctrl_cmp_hit 21.2, Y:ctrl_status0 5.9
    spare_34_inv_a   INVx1_ASAP7_75t_L       143.40   52.24  A:ctrl_cmp_hit 23.8, Y:ctrl_cmp_miss 1.6
    spare_34_and2    AND2x2_ASAP7_75t_L      144.88   52.52  A:_09874_ 51.1, B:ctrl_cmp_miss 1.6, Y:ctrl_status1 4.4
    spare_29_or2     OR2x2_ASAP7_75t_L       148.01   55.76  A:_10957_ 57.2, B:ctrl_cmp_hit 23.2, Y:ctrl_status2 9.9
    spare_34_nor2    NOR2x1_ASAP7_75t_L      144.67   52.24  A:_03224_ 24.0, B:_06933_ 19.7, Y:ctrl_wb_address 8.8
    spare_33_nor2    NOR2x1_ASAP7_75t_L      149.96   54.95  A:_03091_ 18.2, B:_09544_ 11.1, Y:ctrl_wb_status 1.5
    spare_29_nor2    NOR2x1_ASAP7_75t_L      147.15   56.84  A:_06772_ 10.5, B:_09762_ 51.7, Y:ctrl_wb_valid 6.2
    spare_33_and3    AND3x1_ASAP7_75t_L      151.20   54.67  A:ctrl_wb_address 8.8, B:ctrl_wb_status 1.5, C:ctrl_wb_valid 6.2, Y:ctrl_wb_hit 6.9
    spare_33_and2    AND2x2_ASAP7_75t_L      149.96   54.67  A:ctrl_wb_hit 5.5, B:_06964_ 4.6, Y:ctrl_read 1.5
    spare_33_inv_b   INVx1_ASAP7_75t_L       149.01   54.67  A:_06964_ 3.7, Y:ctrl_wb_kind 4.6
    spare_34_ao21    AO21x1_ASAP7_75t_L      146.39   52.78  A1:ctrl_wb_hit 6.9, A2:ctrl_wb_kind 4.6, B:spare_34_low 3.0, Y:ctrl_write 11.6
    spare_34_inv_b   INVx1_ASAP7_75t_L       143.94   52.24  A:ctrl_write 13.6, Y:ctrl_write_n 13.8
    spare_10_ao22    AO22x1_ASAP7_75t_L      149.88   44.41  A1:ctrl_write 13.6, A2:_06927_ 36.0, B1:ctrl_write_n 13.8, B2:spare_10_flop_scan 11.3, Y:ctrl_next_n 4.5
    spare_10_inv_a   INVx1_ASAP7_75t_L       145.61   44.41  A:ctrl_next_n 4.5, Y:ctrl_next_set 2.4
    spare_10_and2    AND2x2_ASAP7_75t_L      147.58   43.88  A:ctrl_next_set 2.4, B:net7115 29.6, Y:ctrl_next 1.0
    spare_10_flop    SDFHx1_ASAP7_75t_L      148.20   44.69  QN:spare_10_flop_scan 10.0, D:ctrl_next 1.0, SE:net8451 77.3, SI:_06849_ 2.9
    spare_33_inv_a   INVx1_ASAP7_75t_L       148.85   54.67  A:spare_10_flop_scan 11.3, Y:ctrl_pf_off 2.7
    spare_33_ao21    AO21x1_ASAP7_75t_L      151.63   54.67  A1:ctrl_read 1.5, A2:ctrl_pf_off 2.7, B:u_directory.payload\[0\] 7.3, Y:ctrl_payload0 16.4
    spare_10_buf     BUFx2_ASAP7_75t_L       146.91   45.49  A:spare_10_flop_scan 11.2, Y:ctrl_pf_off_n_north 102.4
    spare_21_buf     BUFx2_ASAP7_75t_L       101.87  102.73  A:ctrl_pf_off_n_north 102.4, Y:ctrl_pf_off_n_west 70.5
    spare_09_and2    AND2x2_ASAP7_75t_L       90.13   44.15  A:_10937_ 4.1, B:ctrl_pf_off_n_west 70.5, Y:ctrl_offer_fresh 4.0

The changed nets carry, after the ECO (their kept wiring on V3 to M6 is the
base's, on nets that the ECO taps or cuts)::

      M2       575.5
      M3       967.5
      M4       125.3
      M5       131.7
      M6       170.9
      V1       522 vias
      V2      2263 vias
      V3       102 vias
      V4        12 vias
      V5        10 vias

Timing through the change, at each register input that a used spare drives
(extracted wires, ``func`` constraints of sign-off, no flow margins)::

      u_directory.wb_status[0]_reg/D               setup     82.1  hold     76.3
      u_directory.wb_status[1]_reg/D               setup    111.7  hold    115.6
      u_directory.wb_status[2]_reg/D               setup    104.0  hold    114.7
      spare_10_flop/D                              setup    736.9  hold     58.4
      u_response.first_payload[15]_reg/D           setup    467.7  hold     17.1
      u_prefetch.offer_fresh_reg/D                 setup     68.0  hold     76.8

The offer register and WB status bit 0, the two endpoints that the base
flow gave setup margin for (finding ECO-2), keep +68.0 ps and +82.1 ps of setup
at SS. The block's worst paths are the base's, which the ECO does not
reach.

Sign-off of the ECO (``apc_eco``)
---------------------------------

``signoff run signoff/apc_eco.toml -j 8 --record`` ended with::

    SIGNOFF PASS apc_eco: 30 passed; not applicable: antenna, levels, faults, record

``signoff/pending`` is empty. Among the passed: ``frozen`` 14 of 14 items against the base's
``final.odb`` (base_layers, ports, pins, pin_order, outline, clock_tree, layer/V3, layer/M4, layer/V4, layer/M5, layer/V5, layer/M6, layer/V6, layer/M7 all with 0 changes); ``equiv`` 6 of 6 against the synthesis of the patched RTL;
``bench`` 16 of 16 on the patched RTL and bench; ``goals`` 15 of 15 with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0, 0, 0 and 0, and 104 nets rerouted. Setup +10.0 ps at SS in
``func`` and +239.5 ps in ``shift``, hold +9.0 ps at FF, clock slew 34.9 ps at TT, port registers 29.2 ps
from their mean (``clk``, SS), IR drop 1.76%, power 42.32 mW (SRAMs 30.71, clock 3.92), 52,689 cells, 390,360 um of
wire and 669,420 vias, router violations 0, DRC deck markers 0 in the judged rules.

The layout picture with the spare groups in green and the used ones in red
is ``doc/img/apc_eco_final.png`` (``make eco-picture`` on r27's ECO
database), shown in the README.

``make own-checks BUILD=build/eco`` passed on the ECO's layout (floorplan
and scan, four-state start of the patched netlist, scan shift of all 16
chains with the chain order of the base, track account, cell mix, LEF
bands). ``make worst-paths BUILD=build/eco`` gives the base's five worst
setup paths at the same slack (+10.0 to +11.8 ps) and at FF::

    worst_paths:      9.0 ps  u_directory.wb_op[66]_reg (168.2, 42.8 um, 0.95 W) -> u_response.first_payload[6]_reg (171.1, 44.4 um, 0.97 W), no SRAM clock gate
    worst_paths:      9.3 ps  u_directory.wb_tag_word[114]_reg (73.9, 27.7 um, 0.42 W) -> u_directory.g_tag[1].u_tag.u_macro (62.3, 33.6 um, 0.35 W), u_directory.g_tag[1].u_tag.u_macro/clk behind its gate (+19.1 ps)
    worst_paths:      9.6 ps  u_prefetch.g_slot[2].hint[37]_reg (77.8, 37.9 um, 0.44 W) -> u_prefetch.g_slot[2].hint[26]_reg (91.4, 41.4 um, 0.52 W), no SRAM clock gate
    worst_paths:      9.9 ps  u_directory.wb_pins_after[0]_reg (96.4, 41.4 um, 0.55 W) -> u_directory.u_pin.u_macro (115.0, 61.3 um, 0.65 W), u_directory.u_pin.u_macro/wclk behind its gate (+19.5 ps)
    worst_paths:      9.9 ps  u_prefetch.g_slot[7].hint[35]_reg (77.7, 60.1 um, 0.44 W) -> u_prefetch.g_slot[7].hint[30]_reg (82.9, 62.2 um, 0.47 W), no SRAM clock gate

The worst hold path, the same as the base's, lost 0.1 ps (+9.1 to +9.0 ps).
Its cause was not traced. Hold at the ECO's own registers is at least +17.1 ps.

Release bars
------------

``signoff run signoff/apc.toml --release -j 8`` into its own folder, on a
clean clone of commit 8331962 (5c8e3ae with ``apc``'s row of r27 in
``runs/signoff.csv`` and the record scripts and documents since) with
r27's build folder, from 15:20 to 15:43 beside r27's ECO steps::

    SIGNOFF PASS apc: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` among the passed (every figure within 2% of the row that r27
wrote). ``signoff run signoff/apc_eco.toml --release`` needs ``apc_eco``'s
row, which r27 wrote at its end and commit 0a1e658 added. On a clean clone
of 0a1e658 with r27's build folder and an empty HOME, both release bars ran
side by side from 16:49 to 17:16, after r27 had ended, each into its own
folder (``apc_eco`` with ``-j 8``, ``apc`` with ``-j 6``)::

    SIGNOFF PASS apc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS apc: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` (14 of 14), ``goals`` (15 of 15) and ``record`` (22 of 22) are
among ``apc_eco``'s passed; its figures there are those of r27 (setup
+10.0 ps, hold +9.0 ps, 42.316 mW, 49,946 cells in its synthesis). 0a1e658
is release 1.3.

Register clock arrivals of the final database
---------------------------------------------

``make tree-record-final BUILD=...`` on r27's ``final.odb`` with its SPEF
(after the release bars), with the constraints' derates and their driving
cell on the clock ports: the late arrival
at SS and the early arrival at FF of every register and SRAM clock pin
(reports ``tree_record_final_func.txt`` and ``tree_record_final_shift.txt``):

.. list-table::
   :header-rows: 1

   * - func
     - SS late, min to max (ps)
     - FF early, min to max (ps)
   * - ``clk``, all 7,519 pins
     - 272.3 to 369.5
     - 139.2 to 200.7
   * - ``clk``, 2,005 ungated flops
     - 288.2 to 367.9
     - 149.6 to 200.7
   * - ``clk``, 5,506 gated flops
     - 313.0 to 369.5
     - 159.5 to 198.9
   * - ``clk``, 8 SRAM pins
     - 272.3 to 304.6
     - 139.2 to 161.7
   * - ``noc_clk``, all 192 pins
     - 143.8 to 154.4
     - 72.7 to 77.6

The earliest ``clk`` pin is the first tag SRAM's, and the latest flop at SS
is a prefetch hint register (r22's table in the integration notes gave 254 to
396 ps at SS). In the shift mode the same 5,514 ``clk`` and 64 ``noc_clk``
pins behind clock gates have no arrival as on the tree stage's database
(Known weaknesses of the design review), and the ungated ones have the
figures above.

Hand-off views
--------------

The top level takes release 1.3's views from ``build/eco`` (``make
eco-handoff``, written from the ECO's routed database). ``make compare-views
VIEWS=build/eco`` on r27's ECO views (at 15:59, beside r27's sign-off of
``apc_eco``) and ``make compare-views`` on its base views (at 15:31) gave
the same figures: largest difference 20.0 ps at SS and 11.8 ps at FF, 16
arcs at SS and 12 at FF outside the tolerance, all of them listed in
``scripts/compare_views_known.txt`` and none unlisted. Every listed arc is
an early clock-to-output of an output (the scheduler ready outputs the
largest), which the model's single clock-to-output table gives at the late
value. One arc, ``dma_cpl_ready`` rising early at FF (5.2 ps against a
tolerance of 5.0 ps), was added to the list with that cause; it already lay
outside on r26's views.

Not run or still open
---------------------

- In the shift mode no gated flop or SRAM pin has a clock arrival (the case
  value on ``scan_en`` disables every clock gate's clock arc), so the shift
  paths between gated flops are timed in ``func`` only (design review,
  Known weaknesses).
- The timing ECO's first round still stops three times with DRT-1231 at
  pins that it did not touch and then routes every signal net again (about
  95 of the ECO stage's 126 minutes). The cause inside the router was not
  found.
- The directory's data paths took 272 of the tree stage's hold buffers
  (r22: 70), not analysed further.
- The register clock arrivals in the integration notes are r27's from the
  final database with the flow's SPEF (above), not from ``signoff``'s own
  extraction, and give the late arrival at SS and the early one at FF only.

