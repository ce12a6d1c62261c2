t7: the timing ECO's split of slow signal nets
==============================================

Trial t7 ran the timing ECO of commit ce06fe1 (``flow/eco.tcl`` and
``flow/eco_route.sh`` as ``make eco`` runs them, ``ECO_THREADS`` 4) on a copy
of run r29's detailed route (``route.odb`` and its ``eco_before.spef``), in a
build folder of its own, from 21:50 to 23:47, beside the clean run r31, the
stopped run r30 (to 22:42) and the trial sign-off of r29 (to 22:12). It
asks one question: whether the ECO now leaves no slew violation on the
routed wires, which r29's first round did not (record
``r29_first_full_layout.rst``, last section).

What changed
------------

``repair_design`` judges every net on a placement estimate. Before each
round's timing repair the ECO now reads the slew of every load pin of every
signal net on the extracted wires, at SS and at FF, and gives each net whose
slowest load is over 300 ps a buffer at the centre of the half of its loads
that lies farther from its driver, driving that half: of the driver's own
cell if that is a buffer, else ``BUFx12f_ASAP7_75t_L``. The limit that
sign-off applies at every corner is Liberty's 320 ps.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair, extracted
     - Slew and capacitance violations (pins)
     - Nets over 300 ps, split
     - After repair
     - Routed
   * - 1
     - -25.7 ps setup, -7.6 ps hold
     - 73
     - 8, 8 (r29: not split, 62 pins over after routing)
     - +5.1 / +7.3 ps, 91 cells added, 206 nets rerouted
     - attempt 1, clean
   * - 2
     - +3.4 / +5.9 ps
     - 32
     - 1, 1
     - +6.5 / +8.0 ps, 4 cells added, 12 nets rerouted
     - attempt 1, clean after passes of 170, 5, 1 and 0
   * - 3
     - +5.9 / +8.1 ps
     - 0
     - 0
     - nothing to repair; the database is the ECO's result
     -

The 32 pins of round 2 lay on one net, ``net11032``, which round 1's
``repair_design`` had made: a ``BUFx24`` (``load_slew11042``) driving 67
loads over 20.6 x 34.3 um. As a net that repair added it carried a placement
estimate when the split looked for slow nets, so only the extraction of the
routed round showed it (up to 383 ps). Round 2 split it, and round 3 found
every pin within the limit on the extracted wires.

Result
------

The ECO ends with 0 slew and capacitance violations, +5.9 ps of setup at SS
and +8.1 ps of hold at FF on the flow's extraction, in three rounds, with
no DRT-1231 stop. The finish stage and ``signoff`` were not run on t7; the
clean run r31 of ce06fe1 takes the same flow from the start.
