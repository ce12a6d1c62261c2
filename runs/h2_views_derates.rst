h2: margins in the hand-off model
=================================

r15's Liberty model was 80.4 ps optimistic at SS (``sched_hint_ready`` clock
to output, 465.1 ps in the model against 545.4 ps in the block) and 56.8 ps
at FF. ``write_timing_model`` sets the derates aside and leaves out the clock
uncertainty, and its output tables leave out the wire between the last cell
and the pin.

The views now write every setup and hold value of an input as the block's
own figure with the derates of the constraints and without uncertainty (310
check arcs at each corner, the two resets kept as written). The top level
adds the uncertainty of its clocks and derates the model's delays by 1.05
late and 0.95 early (integration notes, section Margins on the model).
``make compare-views`` applies the same margins to the model, reports each
figure against a tolerance of 5 ps or 1%, and fails on a figure outside it
that is not listed in ``scripts/compare_views_known.txt``.

In r15 the buffer of ``sched_hint_ready`` stood 127 um from its pin and
that of ``sched_req_ready`` 77 um. Placement now moves every port's last or
first cell to its pin after global placement (``flow/port_cells.tcl``): 354
cells, with 10 ports given a buffer of their own so that the cell at the pin
serves the port alone. After legal placement the farthest stands 1.94 um from
its pin (r18). Runs r18 and r19, with and without the step, reached the same
tree stage (record "r18 and r19: runaway slew splits at the tree stage"), so
the step was kept.

Views of r15, in ps, model less block:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 model, SS
     - h2 model, SS
     - r15 model, FF
     - h2 model, FF
   * - setup and hold
     - down to -80 (uncertainty and derates missing)
     - -0.0 to +0.0
     - down to -57
     - -0.0 to +0.0
   * - clock to output, late, ``cmp_*`` and ``dma_*``
     - -31 to -8
     - within 5 ps or 1%
     - -18 to -7
     - -2.4 to -0.6
   * - clock to output, late, scheduler ready
     - -80.4
     - -57.1 to -10.8
     - -57
     - -29.1 to -7.2
   * - largest difference
     - 80.4
     - 57.1
     - 56.8
     - 29.1

The setup and hold figures agree by construction, since the view and the
comparison take them from the same timing. The scheduler ready outputs and
every early clock-to-output figure lie outside the tolerance (20 at SS, 14 at
FF) and are listed with their causes. The early figures come from the model's
single clock-to-output table.

Bad input and what was not run
------------------------------

``make compare-views`` on r15's database with the list in place passes at SS
and FF (20 and 14 figures outside the tolerance, all listed). ``make
compare-views-cases`` lowers the rise setup of ``sched_req_valid`` by 20 ps
in a copy of the SS model, and the comparison fails on it::

   SS sched_req_valid rise setup        -20.0 ps  not listed
   [ERROR FLW-0098] 1 arcs at SS lie outside the tolerance and are not listed in scripts/compare_views_known.txt

The setup and hold figures agree by construction, so the comparison shows
only that the rewriting of the check arcs works. No top level has read the
new views.
