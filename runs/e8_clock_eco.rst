e8: clock repairs in the ECO, on r7's routed database
=====================================================

e8 tries the fixes of the two ``clocks`` misses of the run of record r7 in
the ECO stage, on the routed database, without a new tree. It is not a run
of record: it ran the ECO stage of commit e55ccd9 with ``ECO_CLOCK=1`` on a
copy of ``route.odb`` and ``eco_before.spef`` of r6, whose ``route.odb`` is
byte for byte r7's (``cmp``), then the finish, the GDS and ``signoff run
signoff/apc.toml -j 8`` with the pending list of the release. The scripts
ran from a work folder in which ``flow/eco.tcl``, ``flow/eco_clock.tcl`` and
``flow/eco_route.sh`` were the versions before the ``ECO_CLOCK`` switch was
added, which behave as the switch set to 1. To repeat it: ``make route``,
then ``ECO_CLOCK=1 make eco finish gds``, then ``signoff run``.

What the repairs do
-------------------

``flow/eco_clock.tcl``, on the extracted parasitics at SS:

- every register leaf whose slowest clock pin is over 50 ps gets a second
  buffer of the leaf's own cell at the centre of the half of its sinks
  farther from the leaf buffer;
- the port registers (those that capture from a data input or launch to an
  output, scan, test and reset ports left out) are found from the timing
  paths, and every one more than 40 ps before its clock's mean arrival gets
  ``BUFx4`` buffers in front of its clock pin, one at a time, until it is
  within 40 ps, four at most.

The ECO then repairs setup, hold, slew and capacitance as before, routes the
changed nets, extracts the result and judges it again, up to three rounds.
The script's port-register set has 203 ``clk`` registers against
``signoff``'s 217, and its largest distance on r7's database (72.3 ps)
matches ``signoff``'s 72.5 ps.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Found
     - Repaired
     - Setup / hold before, ps
     - Setup / hold after repair, ps
     - Routed
   * - 1 (r7's routed database)
     - 14 leaves over 50 ps, 5 port registers up to 72.3 ps early
     - 14 leaves split, 8 buffers ahead of 5 port registers, 112 cells
       added, 218 nets rerouted
     - -9.3 / -7.9
     - +0.3 / +5.1
     - DRT-1231 at ``u_ingress.g_entry[0].packet[34]_reg/SE`` again,
       attempt 2 clean
   * - 2
     - 0 leaves, 1 port register (40.7 ps)
     - 1 buffer, 9 cells, 93 nets
     - -1.2 / +1.3
     - +3.7 / +5.1
     - attempt 1 clean
   * - 3
     - 0 leaves, 0 port registers (largest 32.9 ps)
     - 5 cells, 17 nets
     - -1.6 / +4.1
     - +4.7 / +5.2
     - attempt 1 clean; not judged again by the ECO

Result
------

``signoff`` on e8's final database::

    SIGNOFF FAIL apc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults

(``lock`` was not applicable only because the work folder had no lock to
compare with.) Every check but ``clocks`` passed: setup +4.7 ps at SS, hold
+5.2 ps, electrical, routing, IR, DRC and LVS as in r7.

.. list-table::
   :header-rows: 1

   * - Item
     - r7
     - e8
   * - clock slew at TT
     - 79.5 ps on 38 pins
     - passes (the pending row reports nothing failing under it)
   * - port skew at SS, ``clk``
     - 72.5 ps on 4 of 217
     - 71.4 ps on 1 of 217: ``u_ingress.g_entry[4].packet[13]_reg`` at
       291.5 ps, mean 362.8 ps
   * - setup / hold (signoff)
     - +0.1 / +2.7 ps
     - +4.7 / +5.2 ps
   * - cells (signoff's placed count)
     - 52,114
     - cell area 7,424.7 um2 against 7,419.4

The leaf splitting mends the clock slew. The port-register search of the
script misses registers that ``signoff`` counts: it finds 203 ``clk`` port
registers to ``signoff``'s 217, and ``g_entry[4].packet[13]``, the one left
over, is not among them. Listing every startpoint of each output
(``-endpoint_path_count`` and ``-unique_paths_to_endpoint``) on e8's
database found the same 203; the cause is not found yet. Next: find which
ports make ``signoff`` count the 14 other registers (its ``timing/func/SS``
reports), then run ``make signoff`` with ``ECO_CLOCK=1`` as the default,
with a setup margin of about 5 ps in the ECO's repair, since each round's
routing lost 4.9 to 5.3 ps of the repaired setup slack.
