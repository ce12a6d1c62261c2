e21: the ECO on r20's routed database, with wires on new nets
=============================================================

e21 ran the ECO stage on copies of r20's ``route.odb`` and
``eco_before.spef`` (the run of record r20 stopped in this stage), to find
why its first round routed 26 ps below what it had repaired and why its
second round stopped with RSZ-0074. It is not a run of record. Each trial
ran ``flow/eco.tcl`` with 8 threads and ``flow/eco_route.sh`` (detailed
routing on 12) in a build folder of its own; two to three trials shared the
machine.

Why the first round missed
--------------------------

The ECO read the extracted SPEF and nothing else, so every net that repair
added or changed had no parasitics: the log says ``EST-0027 no estimated
parasitics. Using wire load models`` before each repair. r20's first round
repaired to +5.3 ps setup and +8.0 ps hold on those figures, and routed to
-21.0 ps: the worst path after routing (``u_prefetch.port_data[0]`` to the
clock-gate enable of prefetch slot 36) carried a hold buffer
(``hold11836``, 41.9 ps) that the round had put at the register's output.

Commit fb36f18 gives every net a placement estimate before the SPEF is read
again, so only the nets that repair touches keep the estimate.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (setup / hold, ps)
     - Repaired
     - After repair, on the earlier parasitics
     - Routed and extracted
   * - 1, ``flow/eco.tcl`` of b5bf083 with the placement estimate
     - -17.7 / -17.6; 8 leaves over 50 ps, 1 port register over 40 ps
       early; -34.1 setup once the split leaves and slew buffers had wires
     - 8 leaves split, 1 clock buffer, 7 slew buffers, 67 cells resized
       (10 up, 57 threshold), 170 hold buffers (r20: 249); 567 nets
       rerouted
     - +6.1 / +8.0
     - 0 violations; -1.6 (total -3.6 ps) / -8.2
       (``u_ingress.port_packet[7]``)
   * - 2
     - -1.6 / -8.2
     - 2 cells resized, 26 hold buffers, 55 nets rerouted
     - +6.7 / +8.1
     - 0 violations; +6.7 / +8.0
   * - 3 (judged)
     - +6.7 / +8.0
     - nothing to repair
     - 
     - 

The routed result now equals the repaired one within 7.7 ps of setup
(r20: 26.3 ps). Hold lost 16.2 ps in routing in the first round, where the
eight clock leaves were split, and 0.1 ps in the second.

RSZ-0074
--------

The second round of r20, and of the trial of b5bf083 on the same database,
stopped in ``repair_timing -setup`` with ``RSZ-0074 Failed to build tree
from global routes for pin '_59512_/Y' and net '_21819_' ... found route to
1 pins, expected 5``. The net has 6 pins within three global-routing cells.
On that trial's first-round database:

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Moves (RSZ-0100)
     - Result
   * - as in b5bf083, with the placement estimate
     - unbuffer, threshold swap, size up, buffer, clone, split load
     - RSZ-0074
   * - the same, estimate again after ``global_route -start_incremental``
     - the same
     - RSZ-0074
   * - ``-skip_buffering``
     - unbuffer, threshold swap, size up, clone
     - RSZ-0074
   * - ``-skip_buffering -skip_buffer_removal``
     - threshold swap, size up, clone
     - -21.0 to +5.8 ps, 13 cells resized (7 up, 6 threshold); 6 hold
       buffers, hold +8.1 ps
   * - ``-skip_buffering -skip_buffer_removal -skip_gate_cloning``
     - threshold swap, size up
     - the same

So buffer removal builds the failing tree. r15's ECO found no setup
violation to repair; the setup repairs of r20's first round and of e21's
rounds removed and inserted no buffer (r20's first round cloned one gate). Commit fb36f18 mends setup with threshold swaps, sizing
and cloning only. The two rounds in the table above ran with the full move
set, before that change; the run of record r22 is the first to use both
changes together.

``signoff`` on the trial's result
---------------------------------

The three-round result above was finished (``flow/finish.tcl``, GDS,
views) and ``signoff run signoff/apc.toml -j 6`` ran on it from a clean
clone of fb36f18, in the trial's build folder (r20's stages up to routing,
then the rounds above). It is not a sign-off: the build is not one run of
that commit, and the verdict was::

    SIGNOFF FAIL apc (not signed off): 26 passed; failed: crossings, rebuilt, goals, record

- ``crossings``: scan chain 9 ended on ``u_core_reset.stage[0]``, the reset
  synchronizer's first stage, which then fed ``scan_out[9]`` as well as its
  second stage. The flow's and the floorplan check's pattern for
  synchronizer stages missed every indexed stage, since the database
  escapes the brackets of a name. r15 and r20 ended chain 9 there too; the
  ``signoff`` of r15 passed it. Fixed in 6c7cc63, with a bad-input case for
  the floorplan check (which fails on the trial's database as well).
- ``rebuilt``: the trial's folder had no ``power_sources.toml``, which the
  floorplan stage writes and which was not copied into it.
- ``goals``: ``power_mw`` was 41.673 mW, within the goal of 45.0, so the
  pending row for it had nothing left to excuse.
- ``record``: the figures differ from r15's in ``runs/signoff.csv``
  (power 41.673 against 53.214 mW, cell area 7,530 against 7,364.9 um2,
  6,998 against 6,994 excepted endpoints).

Setup was +6.7 ps at SS and hold +7.9 ps at FF; every other group passed.
The same database's worst-path report (``scripts/worst_paths.tcl`` of
cc77a5b) gives the worst SRAM clock-gate enable at +124.5 ps setup (fill
tracker read) and +86.9 ps hold (age write), with the gates adding 37.5 to
46.2 ps to the SRAM clocks at SS; none of the five worst setup paths passes
an SRAM gate.
