m1: release 1.3's final database at 950 MHz
===========================================

Before any change for the 950 MHz grade we timed r27's final database (the
run of record of release 1.3) at the new ``clk`` period of 1052.6 ps, with the
flow's SPEF, at SS in ``func``: ``make endpoint-slack
ODB=/var/cache/apc-r27/apc/final.odb SPEF=.../final.spef`` with
``constraints/apc_func.sdc`` at the new period, and once more at 1176 ps for
comparison. The database has no ``CTRL`` register, which the ECO added later,
so the offer register's and WB status's cones lack the ``PF_OFF`` term.

Every ``clk`` endpoint moved by 123.4 ps (15,969 of them, within 0.1 ps), and
the 472 that did not are ``noc_clk`` paths, crossings bounded by
``set_max_delay`` and the reset paths. Every endpoint with up to +123.3 ps at
1176 ps fails at the new period: 2,000 of 16,441, worst -113.4 ps, total
-52.8 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Below 0
     - Total (ns)
   * - ``u_prefetch``
     - 5,093
     - -113.4
     - 1,651
     - -37.0
   * - ``u_directory``
     - 2,611
     - -67.0
     - 217
     - -7.4
   * - ``u_release``
     - 208
     - -94.4
     - 88
     - -6.6
   * - ``u_issue``
     - 317
     - -79.1
     - 40
     - -1.7
   * - ``u_response``
     - 676
     - -48.9
     - 2
     - -0.1
   * - ``u_fill``
     - 568
     - -4.9
     - 1
     - 0.0
   * - top level
     - 246
     - -40.9
     - 1
     - 0.0
   * - every other unit and the ports
     - 6,722
     - +58.0
     - 0
     - 0.0

.. list-table::
   :header-rows: 1

   * - Kind
     - Endpoints
     - Worst (ps)
     - Below 0
   * - prefetch insert (slot hints and valid flags)
     - 2,058
     - -58.9
     - 1,536
   * - CMP loop
     - 512
     - -67.0
     - 192
   * - other register (mostly the release queue entries)
     - 4,057
     - -94.4
     - 146
   * - prefetch offer
     - 133
     - -113.0
     - 50
   * - clock-gate enable
     - 231
     - -113.4
     - 49
   * - SRAM read
     - 514
     - -47.6
     - 21
   * - pin read-modify-write
     - 123
     - -24.7
     - 4
   * - ``cmp_resp_ready`` to the response registers
     - 53
     - -48.9
     - 2
   * - input ports, output ports, SRAM inputs, scan inputs
     - 8,760
     - +14.2
     - 0

The worst 20 are 18 prefetch slot gate enables, all but one from the hint
port register ``u_prefetch.port_data[3]_reg`` on the west edge (2.0, 29.6
um), and two offer registers from the tenant quota state
``u_prefetch.g_tenant[11].under_quota_reg`` in the east (162.4, 66.3 um) to
``u_prefetch.offer_set[5]_reg`` (81.9, 30.1 um). On the worst path the gate
is clocked 108 ps before the port register, and the 24 cells of the insert
decode take 974.5 ps::

  u_prefetch.port_data[3]_reg/CLK                 326.9
  u_prefetch.g_slot[40].u_gate.u_icg/ENA         1301.4  data arrival time
  u_prefetch.g_slot[40].u_gate.u_icg/CLK         1271.5
  clock uncertainty, library setup        -35.0  -48.5
                                                 1188.1  data required time
                                                 -113.4  slack (VIOLATED)

``cmp_resp_ready`` reaches its response registers with -48.9 ps at worst,
against the 427.6 ps that the specification's timing budget now gives the
path. The clock-gate enables fail only in the prefetch slots, and they pay
for the head start of every gate's clock over its flops.

What followed: the slot gates open on early terms and the exact move decode
went to the slot flops, the response registers take their next value for
both values of ``cmp_resp_ready``, and the prefetch, directory, release,
issue and ingress cones were reworked each against its own placement figures
(later records).
