e28: DRT-1231 in the timing ECO's routing
=========================================

e28 ran the first round of r27's timing ECO again on copies of r27's
``route.odb`` and ``eco_before.spef``, to find why its detailed routing
stopped three times with DRT-1231 at pins that the round had not touched.
It is not a run of record. ``flow/eco.tcl`` ran on 4 threads and printed
the same ``eco:`` lines as r27's ``eco.log`` (18 cells added, 55 nets
rerouted, repaired to +8.6 ps setup and +7.9 ps hold), so its
``eco_repaired.odb`` stands for the one that r27 did not keep. Every routing
session below ran ``flow/eco_route.tcl`` on that database with 4 threads.

Cause
-----

The router splits a wire where it crosses the edge of a worker, and worker
edges lie on gcell lines (570 nm apart in apc). ``route.tcl`` left such a
cut on the M2 shape of four pins, where the M2 wire that enters the pin is
cut without extension on a gcell line and the wire's end on the pin lies
just beyond. In the ECO's routing every worker reads the kept wires in
its box. The worker on the near side of the line takes the pin from the cut
end, keeps only the pin's access points inside its own box, finds none and
stops with DRT-1231. Pin access itself reported no pin without an access
point in any session.

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Cut (um)
     - Pin's M2 shape, x (um)
     - r27's stop
   * - ``u_scoreboard.g_row[117].filled[6]_reg/SE``
     - ``net8396``
     - (99.750, 111.825), gcell line 175
     - 99.733 to 100.751
     - attempt 1, first pass
   * - ``u_prefetch.g_slot[26].hint[13]_reg/SE``
     - ``net8267``
     - (19.950, 47.025), line 35
     - 19.921 to 20.939
     - attempt 2, first pass
   * - ``u_prefetch.g_slot[24].hint[22]_reg/D``
     - ``u_prefetch.g_slot[24].hint_next[22]``
     - (25.080, 49.563), line 44
     - 25.070 to 25.222
     - attempt 3, third pass
   * - ``u_dma_bridge.u_desc_fifo.g_entry[6].word[54]_reg/D``
     - ``desc_data[54]``
     - (172.710, 85.743), line 303
     - 172.706 to 172.858
     - none

On ``net8396`` the wire reaches the pin as two M2 paths, from 98.721 to
99.750 um ending without extension, and from 99.750 to its end on the pin
at 99.765 um. The stops fit the router's workers of seven gcells: the first
pass has its edges on multiples of 7 (lines 175 and 35), and the third pass
shifts them (44 and 303 are both 2 above a multiple of 7). Passes after the
first only route the workers that hold violations, which is why the fourth
cut caused no stop in r27 and why ``route.tcl`` itself never stopped on
these cuts.

The repair is not involved. None of the 54 instances that the round added,
resized or moved has its origin within 9 um of any of the four cuts (nearest
64.0, 16.8, 9.2 and 26.4 um, in the order of the table), the four flops have
the same place, orientation and master as in ``route.odb``, and the four
nets keep their wires through the repair. r27's own ``eco_round1.odb``,
routed again in full, holds eight such cuts of its own, so every later
round would meet them as well.

Change
------

``flow/eco_route.tcl`` now decodes the wire of every kept net, finds the
ends without extension on a gcell line that lie inside a pin shape of the
same net on the same layer, and unroutes those nets before the router
starts. They are routed again from their guides together with the round's
own nets. The retries of ``flow/eco_route.sh`` are kept for any stop that
is left. The check reports the four nets above on ``route.odb`` and on
``eco_repaired.odb``, and stops with FLW-0063 on a database without a gcell
grid (``place.odb``).

Result
------

.. list-table::
   :header-rows: 1

   * - Routing of round 1
     - r27 (8 threads)
     - e28, ``eco_route.tcl`` of b378860 (4 threads)
     - e28, with the change (4 threads)
   * - attempts
     - 4 (3 stops with DRT-1231)
     - stopped in the first pass at ``filled[6]_reg/SE`` after 16 min
     - 1
   * - nets without wires when the router starts
     - 162, then 163, 164, and every signal net (52,775 more) in attempt 4
     - 162
     - 166 (the round's 162 and the 4 cut nets)
   * - violations after each pass
     - attempt 4: 27,544, 5,395, 4,570, 211, 2, 0
     - 
     - 791, 41, 26, 0
   * - wall time
     - 100 min (12:54 to 14:34)
     - 
     - 28.1 min (pin access 10.5, routing 14.5), peak 9.4 GB
   * - routed and extracted, setup at SS / hold at FF
     - +10.0 / +9.1 ps
     - 
     - +3.6 / +8.1 ps, 0 slew and capacitance violations, 0 clock leaves
       over 50 ps

Of the round's 162 nets without wires, 55 are those that ``flow/eco.tcl``
reports as rerouted (changed or new pins). The other 107 join exactly the
same pins as in ``route.odb``, and 105 of them lie on a cell that the round
resized (``_22551_`` and ``_22611_`` at ``_60380_``, for example). They
lose their wires during the repair although ``flow/eco.tcl`` counts them as
kept and times them on their extracted parasitics. Which command removes
those wires was not traced.

Routed incrementally, the round lost 5.0 ps of its repaired +8.6 ps setup,
which the ECO's 5 ps setup margin is there to cover. The worst path runs
from ``u_prefetch.port_data[4]_reg`` to the clock-gate enable of prefetch
slot 40 at +3.6 ps, where r27's full reroute left it at +12.8 ps. Of the
9.2 ps between the two, 5.8 ps lies in the stage through ``_63189_``, whose
input net ``net6215`` (from ``place6225``) is one of the round's 55. Round 2
counts setup below 0 ps and hold below 3 ps as misses, so it would take this
database as ``eco.odb`` without further repair.

Not checked: ``make eco`` end to end with ``flow/eco_route.sh``, the finish
stage and ``signoff`` on this result, and the later rounds on a database
that this change routed.
