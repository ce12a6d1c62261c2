e26: the metal-only ECO on r26's base
=====================================

e26 ran the metal-only ECO of ``CTRL`` on r26's ``final.odb``, the frozen
base's candidate, with the ECO scripts of the commit that adds this record,
step by step as ``make eco-metal`` runs them, in build folders of its own
that read r26's. It is a trial, not the run of record. Four patches were
tried; the last is ``eco/ctrl_netlist.txt`` as committed with this record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Result
   * - e26a
     - as after e25: the ``PF_OFF`` flop and its hold mux in group 32 (at
       the quota registers), its inverted output driven west by
       ``spare_32_buf``
     - routed with 0 violations, but the splice found a contact: the tie
       net of group 32 runs on V3 and M4 as well, so it was trimmed, not
       routed again, and kept an M2 wire on the flop's D pin, now on
       ``ctrl_next``. The step stopped with FLW-0145.
   * - e26b
     - the flop and its mux moved to group 10 (147.9, 44.3 um), whose tie
       net lies on M1 to M3 only
     - 1 violation left after 30 passes: M3 spacing between ``VSS`` and
       ``ctrl_pf_off_n_west`` at (98.63, 75.04) um, on the 100 um route
       round the descriptor SRAM to the offer register. Stopped with
       FLW-0134.
   * - e26c
     - as e26b, with ``spare_21_buf`` (101.9, 102.7 um, north of the
       macros) repeating the inverted ``PF_OFF`` on its way west
     - 0 violations, 0 open nets, 0 contacts; kept
   * - e26d
     - as e26b, with ``spare_22_buf`` (131.9, 102.1 um) as the repeater
     - 0 violations, 0 open nets, 0 contacts; +10.0 ps setup, +9.1 ps hold

Of the 36 tie nets in r26's base, 17 run on V3 and M4 too. Such a tie net
is trimmed, not routed again, so a patch takes a group's flop, whose D pin
the tie net reaches last, only from a group whose tie net lies on M1 to M3.

e26c
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - patch
     - 95 connections on 31 spares in groups 09, 10, 21, 28, 29, 30, 31, 33
       and 34, 30 new nets, 65 nets changed; 4 tie nets and 43 nets over
       used spares released
   * - route (M2 and M3, with V1 and V2; V0 and V3 up frozen)
     - 108 changed nets, 103 routed, 52,929 held; 345 violations after the
       first pass, 0 after the tenth; 12 minutes on 3 threads, beside e26d
   * - splice
     - 108 nets, 782.9 um of wire before and 1,917.8 um after, 0 open nets,
       0 contacts with pins of other nets
   * - timing, extracted, on the SDC alone
     - setup +10.0 ps at SS, hold +9.0 ps at FF: the base's worst paths,
       which the ECO does not reach; no slew or capacitance miss

At each register input that a used spare drives, from
``scripts/eco_record.tcl`` (extracted wires, func mode):

.. list-table::
   :header-rows: 1

   * - Register input
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_prefetch.offer_fresh_reg/D``
     - +68.0
     - +76.8
   * - ``u_directory.wb_status[0]_reg/D``
     - +82.1
     - +76.3
   * - ``u_directory.wb_status[1]_reg/D``
     - +111.7
     - +115.6
   * - ``u_directory.wb_status[2]_reg/D``
     - +104.0
     - +114.7
   * - ``u_response.first_payload[15]_reg/D``
     - +467.7
     - +17.1
   * - ``spare_10_flop/D`` (``PF_OFF``)
     - +736.9
     - +58.4

The 108 changed nets carry 575.5 um of M2, 967.5 um of M3, 522 V1 and
2,263 V2 vias after the ECO. Their wiring on V3 to M6 (125.3 um of M4,
131.7 of M5, 170.9 of M6, 124 vias) is the base's, kept on nets that the
ECO taps or cuts.

The offer register, which lost 88.5 ps to the ECO in e25, keeps +68.0 ps:
the base flow's margin gave it room, and group 09 now stands 2.7 um from it
(``spare_09_and2``, 4.1 um from its driver). The spares used, their places
and the distance to what each pin joins are in the record script's report
(``build/eco/reports/eco_record.txt`` when ``make`` has built the ECO). The
layout picture below marks the spare groups and those that the patch uses.

.. image:: ../doc/img/apc_eco_r26_trial.png
   :width: 600

Sign-off of e26c
----------------

``signoff run signoff/apc_eco.toml -j 8`` into its own folder, with e26c's
database and GDS, r26's ``final.odb`` as the ``[frozen]`` start, and the
synthesis of the patched RTL: ``SIGNOFF FAIL apc_eco (not signed off): 30
passed; failed: record; not applicable: antenna, levels, faults``. The
``record`` check failed only because ``runs/signoff.csv`` has no row for
``apc_eco`` yet, which a run with ``--record`` writes. Among the passed:

- ``frozen`` 14 of 14 against r26's base (every cell, the fill, ports, pins,
  pin order, outline, clock tree, and V3 to M7 unchanged);
- ``equiv`` 6 of 6 and ``rtl`` 7 of 7 against the synthesis of the patched
  RTL, and ``bench`` 16 of 16 on it;
- ``goals`` 15 of 15, with ``cells_added``, ``cells_removed``,
  ``cells_moved`` and ``cells_resized`` at 0, 104 nets rerouted and 0
  router violations;
- ``slack``: +10.0 ps of setup at SS (+239.5 ps in shift) and +9.0 ps of
  hold at FF; ``power`` 42.32 mW; ``ir`` 1.76%; ``drc``, ``lvs`` and
  ``routing`` clean.
