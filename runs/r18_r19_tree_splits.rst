r18 and r19: runaway slew splits at the tree stage
==================================================

r18 was started as ``make signoff RECORD=1`` on a clean clone of commit
15cedf9, the first commit with the SRAM clock gates, the weighted chain
ends, the clock pin placed by query and a placement step that moves every
port's last or first cell to its pin after global placement. Its tree stage
split far more register leaves for slew than any run before, and its repair
did not close setup::

   place: 354 port cells moved to their pins, 10 ports given a buffer of their own
   place: farthest port cell 1.94 um from its pin after legal placement
   cts: 204 clock nets split for slew in 4 passes
   cts: on the tree, setup -163.6 ps (total -28075.8) at SS, hold -108.7 ps (total -9784.3) at FF
   cts: worst setup slack at SS (ps)           -30.9
   cts: total negative setup slack (ps)        -1307.5
   cts: hold buffers                           2670

Global routing then read ``setup -170.6 ps (total -39421.5) at SS`` before
its repair, against -80.8 ps in r15, and r18 was stopped. We first took the
port cells for the cause, since they were the one step that r15 and the
earlier tree-stage trials did not have, and started r19 (commit 73a7d8e)
without them. r19's tree stage was the same::

   cts: 204 clock nets split for slew in 4 passes
   cts: on the tree, setup -163.7 ps (total -28190.3) at SS, hold -111.7 ps (total -9324.6) at FF

so the port cells were not the cause, and r19 was stopped during the tree
stage's repair.

Cause
-----

The 204 split buffers hang below the clock gates of the eight ingress
entries (166) and of the issue register (37). On r18's tree-stage database,
entry 0 reads::

   u_ingress.g_entry[0].entry_clk: BUFx12 1
     clknet_0_u_ingress.g_entry[0].entry_clk: BUFx12 25
       clknet_split_195: SDFHx1 1
       ...
       clknet_2_3__leaf_u_ingress.g_entry[0].entry_clk: SDFHx1 14

The tree stage splits a register leaf over 50 ps at SS in two and hangs the
new buffer on the net above the leaf. Below a clock gate that net is the
gated subtree's first net, which has one driver after the gate. Each split
loaded it further, its slower edge made every leaf below it slow again, and
four passes ran the leaves down to single flops with 25 buffers on the net
above them. The worst path after repair runs from an ingress entry through
eight hold buffers to a release queue entry whose gated leaf is 52 ps early.
The placement of this netlist, not the port cells, put the ingress entries
where the first split was needed. In the first tree-stage trial of the gated
netlist (below) the same loop split 23 leaves.

Fix
---

A leaf is now split only when it has four flops or more and its buffer's
input is within 35 ps at SS (commit d5ac1f6), so a leaf that is slow
because of the net above it is left to the ECO, which splits on extracted
wires once a round. The port cells went back in (commit d944686).

The bounded rule was judged at the tree stage on r19's ``place.odb``
(flow of d5ac1f6, ``flow/cts.tcl`` alone)::

   cts: 72 clock nets split for slew in 3 passes
   cts: on the tree, setup -180.3 ps (total -51889.6) at SS, hold -95.0 ps (total -7547.3) at FF
   cts: worst setup slack at SS (ps)           1.1
   cts: worst hold slack at FF (ps)            8.7
   cts: hold buffers                           1962

The power estimate (record pw1) read 41.53 mW on that database, against
53.16 mW on r15's tree stage, whose signoff figure was 53.21 mW.

The flop bound leaves a slow net with fewer than four flops alone. In r20
that was ``clknet_4_1__leaf_clk_regs``, a 68 um trunk net that drives seven
leaf buffers and one flop, at 111 ps of slew at SS on placement estimates.
Run r21 tried the bound on two loads instead of four flops, with the same
input bound, and its tree stage repeated r18's to the last digit (204 nets
split in 4 passes, -30.9 ps after repair), so the input bound alone does not
stop the runaway. r21 was stopped after its tree stage, and the flop bound
stays. The trunk net is left to the ECO, which splits every net with a flop
over 50 ps on extracted wires.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r15
     - first gated netlist
     - r18
     - r19
     - bounded splits on r19's placement
   * - port cells at their pins
     - no
     - no
     - yes
     - no
     - no
   * - leaves split for slew
     - 19
     - 23
     - 204
     - 204
     - 72
   * - setup at SS before repair, ps (total)
     - -131.3 (-19,523.8)
     - -193.1 (-126,012.1)
     - -163.6 (-28,075.8)
     - -163.7 (-28,190.3)
     - -180.3 (-51,889.6)
   * - setup at SS after repair, ps (total)
     - +0.7 (0.0)
     - -2.0 (-3.3)
     - -30.9 (-1,307.5)
     - not recorded
     - +1.1 (0.0)
   * - hold at FF after repair, ps
     - +8.0
     - +4.2
     - +8.7
     - not recorded
     - +8.7
   * - hold buffers
     - 1,801
     - 4,955
     - 2,670
     - not recorded
     - 1,962
   * - standard cells
     - 50,665
     - 54,356
     - 52,366
     - not recorded
     - 51,524

The first gated netlist is the RTL of commit 6adb763 with the gate left at
the wrapper's size, run to the tree stage from the working tree. There
``ICGx1`` drove each SRAM clock pin with 233 ps of slew at SS and clocked
the SRAMs about 100 ps late, so 555 SRAM inputs took hold buffers. Sizing
the gate to ``ICGx8DC`` brought the pins to 33 ps of slew and the arrivals
back within a few picoseconds of r15's (a trial on that tree-stage database,
not a run).

Not run: detailed routing, the ECO and ``signoff`` in either run. r19 was
stopped during its tree stage's repair, so its after-repair figures were
not written.
