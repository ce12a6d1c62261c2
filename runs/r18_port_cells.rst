r18: port cells at their pins, stopped at global routing
=======================================================

r18 was started as ``make signoff RECORD=1`` on a clean clone of commit
15cedf9, the first commit with the SRAM clock gates, the weighted chain
ends, the clock pin placed by query and a placement step that moved every
port's last or first cell to its pin after global placement. It was stopped
during global routing, once the tree stage had shown the harm of the last
step, and its figures are not a run of record.

The move itself did what it was for::

   place: 354 port cells moved to their pins, 10 ports given a buffer of their own
   place: farthest port cell 1.94 um from its pin after legal placement

The tree stage then split far more register leaves for slew than before,
and its repair did not close setup::

   cts: 204 clock nets split for slew in 4 passes
   cts: on the tree, setup -163.6 ps (total -28075.8) at SS, hold -108.7 ps (total -9784.3) at FF
   cts: worst setup slack at SS (ps)           -30.9
   cts: total negative setup slack (ps)        -1307.5
   cts: hold buffers                           2670

Of the 204 split buffers, 166 hang on leaves of the ingress queue and 37 on
the issue register, all away from the core's edge. The 354 cells were
moved onto the pins at the edges after the timing-driven placement, and
legalizing them pushed their neighbours aside, so the west-edge logic that
feeds the ingress queue was no longer where the placer had put it. The worst
path after repair runs from an ingress entry through eight hold buffers to a
release queue entry whose gated leaf is 52 ps earlier than its launch. We
took the step out again (commit 73a7d8e) and started r19 without it.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r15
     - first gated netlist, without port cells
     - r18
   * - leaves split for slew
     - 19
     - 23
     - 204
   * - setup at SS before repair, ps (total)
     - -131.3 (-19,523.8)
     - -193.1 (-126,012.1)
     - -163.6 (-28,075.8)
   * - setup at SS after repair, ps (total)
     - +0.7 (0.0)
     - -2.0 (-3.3)
     - -30.9 (-1,307.5)
   * - hold at FF after repair, ps
     - +8.0
     - +4.2
     - +8.7
   * - hold buffers
     - 1,801
     - 4,955
     - 2,670
   * - standard cells
     - 50,665
     - 54,356
     - 52,366

The middle column is the tree stage of the first gated netlist (the RTL of
commit 6adb763 with the gate left at the wrapper's size), in which
``ICGx1`` drove each SRAM clock pin with 233 ps of slew at SS and clocked the SRAMs about
100 ps late, so 555 SRAM inputs took hold buffers. Sizing the gate to
``ICGx8DC`` brought the pins to 33 ps of slew and the arrivals back within
a few picoseconds of r15's on the same database (a trial on that tree-stage
database, not a run).

Not run: detailed routing, the ECO and ``signoff``. Global routing had
reached ``setup -170.6 ps (total -39421.5) at SS, hold -59.4 ps`` before
its repair when the run was stopped.
