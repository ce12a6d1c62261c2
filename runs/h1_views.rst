h1: hand-off views of r4
========================

h1 checks the views of run r4 that the chip integration reads: the LEF
abstract, the Liberty models at SS and FF and the SDC. The finishing stage
was run again from r4's ECO database with the new abstract code, and gave
r4's figures (``finish: setup at SS 18.7 ps (total 0.0), hold at FF 3.4 ps
(total 0.0), extracted``) and a final database of the same size.

LEF abstract
------------

r4's abstract fails the new check (``make lef-bands``), because
``-bloat_occupied_layers`` covers every occupied layer with the whole outline,
M7 included::

  obstruction on M7 from x 0.000 to 176.580 um, y 0.000 to 117.720 um (line 65426), band 14.715 to 29.430 um
  check_lef_bands: FAIL shapes inside the M7 bands: 1

Without that option the abstract still obstructs all four bands. The
floorplan keeps the bands as M7 routing blockages for our own router, and
``write_abstract_lef`` copies every blockage of the database into the
abstract. The finishing stage now swaps the blockages once the final
database is written: the outline on M1 to M6 and the four gaps between the
bands on M7. The abstract is then written without bloating, so the top level
can route on M7 in the bands and nowhere else over the block.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Obstructions on M1 to M6
     - Obstructions on M7
     - Shapes in the bands
     - Check
   * - r4, ``-bloat_occupied_layers``
     - outline
     - outline
     - 1
     - fail
   * - no option, blockages kept
     - the block's shapes (8,240 rectangles)
     - shapes and bands (74)
     - 10
     - fail
   * - h1
     - outline
     - the five gaps
     - 0
     - pass

The five bad inputs of ``make lef-cases`` each fail as intended (an M7
obstruction and an M6 to M7 via in a band, no M3 obstruction, no ``SIZE``,
and the hand-written abstract with ``clk`` in a band).

SDC of each mode
----------------

``make handoff`` now writes ``apc_func.sdc`` and ``apc_shift.sdc`` in place of
``apc.sdc``, which held the functional mode only and carried 210 port drivers.
Each is read over both corners with the extracted parasitics and without
drivers, and written with the reference pins resolved (804 referenced port
delays in each mode).

Liberty model against the block
-------------------------------

``make compare-views`` times 10 inputs and 8 outputs of the three interfaces
at one corner a session, with the same SDC as the views and r4's SPEF, and
compares each with r4's model. The table gives the model less the block's
own figure, over both transitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sched_*`` SS
     - ``cmp_*`` SS
     - ``dma_*`` SS
     - ``sched_*`` FF
     - ``cmp_*`` FF
     - ``dma_*`` FF
   * - setup (ps)
     - -54.7 to -49.8
     - -66.6 to -56.3
     - -53.6 to -37.3
     - -47.0 to -44.3
     - -53.8 to -48.4
     - -44.7 to -34.3
   * - hold (ps)
     - -28.1 to -23.2
     - -30.9 to -29.7
     - -19.2 to -15.5
     - -20.2 to -17.5
     - -22.1 to -21.6
     - -14.4 to -12.4
   * - clock to output, late (ps)
     - -68.9 to -57.5
     - -30.5 to -23.6
     - -14.7 to -12.8
     - -36.6 to -33.2
     - -18.1 to -14.7
     - -8.2 to -7.3
   * - clock to output, early (ps)
     - -8.5 to +2.3
     - +35.3 to +38.5
     - +19.8 to +22.3
     - -2.1 to +1.1
     - +21.0 to +22.8
     - +10.0 to +11.4

Some lines of the SS report::

  sched_req_valid       rise   setup              -135.6      -81.6      -53.9
  sched_req_valid       rise   hold                163.7      190.9      -27.3
  cmp_resp_valid        rise   clock to out        461.1      491.3      -30.3
  cmp_resp_valid        rise     earliest          461.1      423.6      +37.4

The model is optimistic in all four figures. With the clock uncertainty set
to zero and the derates removed, the same script at SS matches every input
constraint within 0.1 ps, so ``write_timing_model`` leaves out the 35 ps (30 ps
on ``noc_clk``) of setup uncertainty, the 8 ps of hold uncertainty and the 5%
OCV derates. The outputs then still differ by 1 to 7 ps on ``cmp_*`` and
``dma_*``, and by 35 to 46 ps on ``sched_req_ready`` and
``sched_hint_ready``. The output buffer of ``sched_req_ready`` drives
21.4 fF (4 fF of it the pin load) and reaches the pin with a slew of 153 ps at
SS, and the model does not reproduce that net.

Open
----

The views do not yet carry the margins, so the integration document asks
for sign-off of each copy from the netlist and SPEF. The comparison without
margins was run at SS only. ``make handoff`` was not run from an empty
build folder. The finishing stage and the view rules were run on copies of
r4's databases. No top-level tool has read the new abstract.

Views of r7
-----------

Run r7 (``make signoff RECORD=1`` on 4dbfca6) built every view with ``make
handoff`` from an empty build folder, each Liberty corner in a session of
its own. ``scripts/compare_views.tcl`` was then run at SS and at FF on r7's
build (the commands of ``make compare-views``, run by hand so that make did
not rebuild the flow). The pattern is r4's: the model is optimistic by the
left-out uncertainty and derates. The largest differences are 73.5 ps at SS
(``cmp_resp_ready`` setup, -73.5 ps, and ``sched_hint_ready`` clock to
output, -73.4 ps) and 57.4 ps at FF. On r7, ``make lef-bands`` passed (0
shapes in the M7 bands; 408 pins, 406 signal), and ``signoff`` drc and lvs
passed on the GDS.
