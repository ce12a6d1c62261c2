e25: the metal-only ECO routed clean on r23's base
===================================================

e25 ran the metal-only ECO of ``CTRL`` (``eco/ctrl_netlist.txt`` as of this
record's parent commit, 91 connections) on r23's ``final.odb``, with the
ECO scripts of the commit that adds this record, step by step as ``make
eco-metal`` runs them. It is a trial: r23's base is not the frozen base,
and the numbers below judge the ECO flow, not the release. ``signoff`` ran
only the groups named below, into its own folder.

What changed against the trials on r23 (e23a to e23d)
----------------------------------------------------

Every earlier trial left 2 to 6 router violations at pins of used spares,
where held M2 wires of neighbouring nets or the group's own tie net lay over
them. ``flow/eco_patch.tcl`` now takes the wires off two kinds of nets, when
all their wiring lies on the layers that the ECO may change, and the ECO
routes them again with the change:

- the tie net of each group that the patch uses (5 of the 9 tie nets it
  changes; the other 4 have wiring on V3 or M4 and are trimmed as before);
- every net that draws over a used spare and has a pin within 5 um of one
  (46 nets).

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - patch
     - 91 connections, 28 new nets, 62 nets changed, 5 tie nets and 46
       neighbouring nets released
   * - route (M2 and M3, with V1 and V2; V0 and V3 up frozen)
     - 108 changed nets, 105 routed, 53,760 held; 416 violations after the
       first pass, 0 after the tenth; about 13 minutes on 3 threads
   * - splice
     - 108 nets, 652.5 um of wire before and 1,939.5 um after, 0 open nets,
       0 contacts with pins of other nets
   * - timing, extracted
     - setup -25.6 ps at SS (total -50.7 ps), hold +7.2 ps at FF
   * - electrical
     - one slew miss: ``spare_09_and2/B``, 342.4 ps against 320 ps

``signoff run signoff/apc_eco.toml --only
frozen,equiv,structure,routing,placement,goals``: ``frozen`` 14 of 14,
``equiv`` 6 of 6, ``structure`` 7 of 7, ``placement`` 4 of 4 and
``routing`` 6 of 6 passed. ``goals`` failed because the figures of the
groups left out (bench, power) were not measured; of its own goals,
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
were 0, with 106 nets rerouted and 0 router violations.

The paths through the change
----------------------------

Setup slack at SS on extracted wires, r23's base against the ECO:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base
     - ECO
     - Spare in front of it
   * - ``u_prefetch.offer_fresh_reg/D``
     - +62.9
     - -25.6
     - ``spare_09_and2``, 7.4 um away
   * - ``u_directory.wb_status[0]_reg/D``
     - +35.5
     - -20.0
     - ``spare_34_or2``
   * - ``u_directory.wb_status[1]_reg/D``
     - +116.1
     - +84.3
     - ``spare_34_and2``
   * - ``u_directory.wb_status[2]_reg/D``
     - +174.1
     - +134.5
     - ``spare_29_or2``
   * - ``u_response.first_payload[15]_reg/D``
     - +493.6
     - +435.1
     - ``spare_33_ao21``
   * - ``spare_32_flop/D`` (PF_OFF)
     - tied
     - +552.3
     - ``spare_32_and2``

The offer register lost 88.5 ps: its driver ``_78507_`` (``AOI221x1``)
took 83.1 ps with 80.7 ps of slew into the detour to group 09, and the
spare AND2 took 47.7 ps. The slew miss is on the
inverted ``PF_OFF``, which ``spare_32_flop``'s QN drove 65 um west to that
AND2.

What followed
-------------

- The base flow repairs the offer register with 80 ps of setup margin and
  the three WB status bits with 60 ps (``flow/constraints.tcl``), and the
  spares stage keeps groups 8 um from SRAM pin edges, which puts group 09
  2.7 um from the offer register in r25 and r26.
- The patch drives the long ``PF_OFF`` net from ``spare_32_buf``. Run
  again on r23's base with that change (93 connections, 30 spares, 110
  nets spliced, 0 router violations), the ECO had no slew miss left and
  -24.1 ps of setup at SS (total -49.0 ps) and +7.2 ps of hold at FF.
