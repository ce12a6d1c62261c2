s16: the flow's STA against sign-off on r15, and chain starts near the scan ports
================================================================================

On r15's final database the project's worst-path report read hold at FF
below zero on two shift paths from the scan inputs, where ``signoff`` read
every hold path at FF at +3.3 ps or more. This record finds the setting that
differed, fixes it in the report and in the ECO, and then tries a chain-end
rule that also weighs the distance to the scan ports. Every figure in the
first part comes from r15's ``final.odb`` and ``final.spef``. The second part
ran the tree stage on a copy of r15's ``place.odb``. Neither is a run of
record.

The two readings
----------------

``make worst-paths`` (``func`` mode, one corner a session, r15)::

    worst_paths: FF, hold, the 5 worst endpoints
    worst_paths:     -0.8 ps  scan_in[1] (87.1, 0.0 um, 0.49 W) -> u_prefetch.g_slot[40].hint[26]_reg (5.3, 70.1 um, 0.03 W)
    worst_paths:     -0.5 ps  scan_in[0] (87.0, 0.0 um, 0.49 W) -> u_prefetch.g_slot[47].hint[29]_reg (8.1, 62.5 um, 0.05 W)

``signoff``'s hold report of the same path (``func`` at FF)::

                    0.0096    0.0012    0.1770 ^ u_scoreboard.g_row[93].failed[4]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.1770 v input external delay
    ...
                                        0.0042   slack (MET)

Both sessions read the same SDC, so mode, case analysis on ``scan_en`` and
``test_mode``, derates and uncertainty were the same. The flow's SPEF and
``signoff``'s own extraction at FF were compared line by line and differ only
in the date line. The register-to-register paths agreed to 0.05 ps, and
only the paths from and to ports were off, by 5.0 ps on hold at FF and up to
5.5 ps on setup at SS, which pointed at the reference register of the port
budgets.

Cause
-----

The SDC sets its port budgets with ``at_mean_arrival``, which picks the
register nearest the mean clock arrival from the arrivals that the timer
holds at that moment. ``signoff`` reads the SPEF before the SDC (and again
after it). The worst-path report read the SDC first, so the pick was made on
nets without parasitics, and the register it picked was not the one nearest
the mean once the SPEF was in:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, SDC before SPEF
     - ``clk`` reference, SPEF before SDC (as ``signoff``)
   * - FF
     - ``u_scoreboard.g_row[101].failed[0]_reg``
     - ``u_scoreboard.g_row[93].failed[4]_reg``
   * - SS
     - ``u_prefetch.g_slot[29].hint[10]_reg``
     - ``u_scoreboard.g_row[23].filled[5]_reg``

The ``noc_clk`` reference moved the same way, from
``u_rd_gray_sync.data_out[2]_reg`` to ``data_out[3]_reg`` at SS and to
``u_cpl_fifo.wr_gray[0]_reg`` at FF.

The ECO had the same order (constraints, then ``read_spef`` for both
corners). There it is only part of the difference, because the ECO loads
both corners in one session and ``at_mean_arrival`` then takes the register
that is nearest the mean at both corners together, which is
``u_scoreboard.g_row[19].filled[0]_reg`` on r15, where ``signoff`` takes a
register of its own for each corner.

Fix
---

``scripts/worst_paths.tcl`` now reads the SPEF, then the SDC, then the SPEF
again (the timer keeps the reduced nets from before the SDC's ``set_load``),
and prints the reference register of each clock. ``flow/eco.tcl`` reads its
SPEF for both corners before ``read_constraints`` and again after it. Slack
in ps on the five worst hold paths at FF and the five worst setup paths at
SS that ``signoff`` reports for r15:

.. list-table::
   :header-rows: 1

   * - Path
     - Report, before
     - Report, after
     - ECO, before
     - ECO, after
     - ``signoff``
   * - hold, ``g_slot[42].hint[13]`` to ``g_slot[43].hint[13]`` D
     - +3.35
     - +3.35
     - +3.3
     - +3.3
     - +3.348
   * - hold, ``g_slot[42].hint[20]`` to ``g_slot[43].hint[20]`` D
     - +3.75
     - +3.75
     - +3.7
     - +3.7
     - +3.749
   * - hold, ``scan_in[1]`` to ``g_slot[40].hint[26]`` SI
     - -0.81
     - +4.20
     - +5.1
     - +4.8
     - +4.195
   * - hold, ``g_slot[38].hint[8]`` to ``g_slot[38].hint[6]`` SI
     - +4.43
     - +4.43
     - +4.4
     - +4.4
     - +4.433
   * - hold, ``scan_in[0]`` to ``g_slot[47].hint[29]`` SI
     - -0.49
     - +4.51
     - +5.4
     - +5.2
     - +4.511
   * - setup, ``g_tenant[7].under_quota`` to ``offer_set[4]``
     - +3.63
     - +3.63
     - +3.6
     - +3.6
     - +3.632
   * - setup, ``g_tenant[7].under_quota`` to ``offer_set[0]``
     - +7.92
     - +7.92
     - +7.9
     - +7.9
     - +7.917
   * - setup, ``g_tenant[15].under_quota`` to ``offer_set[2]``
     - +14.12
     - +14.12
     - +14.1
     - +14.1
     - +14.115
   * - setup, ``cmp_resp_ready`` to ``cmp_resp_data[24]``
     - +16.14
     - +21.63
     - +22.6
     - +22.8
     - +21.630
   * - setup, ``dma_desc_ready`` to ``dma_cpl_ready``
     - +25.21
     - +24.60
     - +25.2
     - +24.6
     - +24.602

The report now reads the same ten paths as ``signoff`` in the same order,
within 0.01 ps. After the fix ``make worst-paths`` prints::

    worst_paths: clk port budgets count from u_scoreboard.g_row[93].failed[4]_reg/CLK
    worst_paths: FF, hold, the 5 worst endpoints
    worst_paths:      3.3 ps  u_prefetch.g_slot[42].hint[13]_reg (79.0, 57.6 um, 0.45 W) -> u_prefetch.g_slot[43].hint[13]_reg (77.1, 55.8 um, 0.44 W)

The ECO's columns come from a session set up as ``flow/eco.tcl`` sets
itself up, with scan enable and test mode free, and are given to 0.1 ps.
Its register-to-register paths agree with ``signoff``. On the port paths it
stays up to 0.7 ps optimistic on hold and 1.2 ps on setup, because one
reference register serves both corners. That is within the ECO's 3 ps hold
floor, and it can only be removed by timing each corner against its own
reference, which one OpenSTA session with both corners does not do. The
ECO, run in its judging mode on r15's final database with the new order,
read setup +3.6 ps at SS, hold +3.3 ps at FF and a largest port-register
distance of 45.8 ps for ``clk``, the figures of r15's own judgement.

Chain starts near the scan ports
--------------------------------

The scan inputs and outputs enter beside ``clk`` at the south centre, and
r15's chain starts lay up to 156 um from them. The chain-end rule in
``flow/scan_reorder.tcl`` now adds 0.2 ps to a leaf's rank for every um
between the leaf's centre and the chain's ``scan_in`` port (for the last
leaf, its ``scan_out`` port), on top of the distance from the mean arrival,
the double weight of a late leaf, the 10 ps of a gated leaf and the
exclusion of synchronizer stages. The tree stage of this change ran on a copy
of r15's ``place.odb``. The net lengths are half-perimeters at the tree
stage, summed from the port to the chain's register through its buffers over
all 16 chains, and the offsets are each chain-end register's clock arrival
at SS (midway between early and late) from the mean on placement estimates.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r15
     - Weighted chain ends
   * - ``scan_in`` nets, all chains
     - 1,675.7 um
     - 1,489.6 um
   * - ``scan_out`` nets, all chains
     - 2,115.8 um
     - 1,929.8 um
   * - farthest chain-start register from its port
     - 155.9 um (chain 13)
     - 154.8 um (chain 14)
   * - largest chain-end offset from the mean at SS
     - 14.2 ps
     - 17.7 ps (chain 10, last register, late)
   * - setup before repair at SS, WNS (TNS)
     - -131.3 ps (-19,523.8 ps)
     - -131.3 ps (-19,523.4 ps)
   * - hold before repair at FF, WNS (TNS)
     - -81.5 ps (-8,462.2 ps)
     - -81.5 ps (-8,502.0 ps)
   * - setup after repair at SS, WNS (TNS)
     - +0.7 ps (0.0)
     - +0.7 ps (0.0)
   * - hold after repair at FF, WNS (TNS)
     - +8.0 ps (0.0)
     - +8.0 ps (0.0)
   * - hold buffers
     - 1,801
     - 1,808
   * - standard cells
     - 50,665
     - 50,671

Of the 30 chain-end leaves, 18 changed. The port nets shrank by 11%
(``scan_in``) and 9% (``scan_out``), for example chain 1's ``scan_in`` net
from 151.8 to 140.3 um and chain 12's from 139.2 to 96.5 um. The gain is
small because the leaves are dealt to the chains in stripes from west to
east, so the stripe fixes the distance across the block to the port, and
chains 0, 1, 11 and 14 still start 140 to 155 um away. The tree stage does
not print a port-register skew, so the offsets above were read separately
from the tree-stage database. The end that moved to a late leaf (chain 10's
last register, 17.7 ps after the mean) stays well inside the specification's
58.8 ps. ``scripts/scan_shift.py`` on a netlist written from the tree-stage
database shifted every chain (``SCAN SHIFT PASS``).

Not run
-------

``signoff`` was not run again. Its paths were read from its own run folder of
r15. The weighted chain ends were judged at the tree stage only, so neither
routing, the ECO nor sign-off has timed them, and the ECO's new order was
tried only in its judging mode, so it has not repaired a database. Global
and detailed routing read their constraints before estimating parasitics, as
the ECO did, and were left as they are.
