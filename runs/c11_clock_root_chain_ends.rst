c9 to c11: clock root, leaf spread and chain ends at the tree stage
===================================================================

Run r7 left two ``clocks`` items open: clock slew at TT on prefetch slot
leaves, and four port registers at SS about 70 ps before the mean arrival.
These trials change the tree stage and the floorplan and are judged at the
tree stage against r7's figures at the same stage. Each ran the stage
scripts of its commit directly on a copy of the earlier stage's database
(r7's ``place.odb`` for c9, a new floorplan and placement for c10 and c11),
with the flow's pinned thread counts.

Port registers that sign-off counts
-----------------------------------

``signoff`` counts a register as a port register when the worst setup or
hold path into one of its pins starts at a port, or the worst path into a
port starts at it. Read from its own timing report of r7 (``func`` at SS,
the ``slack`` rows of ``sta.tsv``), that gives 218 ``clk`` registers, one
more than the 217 that its port-skew item names:

.. list-table::
   :header-rows: 1

   * - Port path
     - ``clk`` registers
   * - from a data input (``sched_*``, ``cmp_*``) at D only
     - 147
   * - to a data output (31 of them also from ``cmp_resp_ready``)
     - 41
   * - to ``scan_out``, the last register of a core chain
     - 15
   * - only from ``scan_in`` at SI, the first register of a core chain
     - 14
   * - from ``rst_n``, the first stage of the core reset synchronizer
     - 1

The ECO's old search left out the scan, test and reset inputs, which is the
14 chain-start registers and the reset stage, and found 203. The register
left over in e8, ``u_ingress.g_entry[4].packet[13]``, is the first register
of chain 12, which takes ``scan_in[12]`` at SI (setup slack 0.31 ns in
signoff's report). So both ends of each chain count, not only the end that
drives ``scan_out``.

The ECO now finds the worst path to every endpoint at setup and hold with
scan enable and test mode held at 0, as the ``func`` mode holds them, and
keeps the registers whose worst path starts or ends at a port. Without the
case analysis, the reset bypass made 2,863 reset registers port registers.
On r7's final database it finds 218 ``clk`` and 91 ``noc_clk`` registers,
the same set as the one read from signoff's report. It reads each
register's latency halfway between its early and late arrival, as the port
budgets count it. The late arrival alone read ``g_entry[4].packet[0]`` at
310.5 ps against signoff's 289.9 ps. With both changes, the ECO's largest
distance on r7 is 72.5 ps, which is signoff's figure.

Leaf spread against extracted slew
----------------------------------

The tree stage split a leaf only when its estimated slew at SS was over
50 ps. For each of r7's 798 register leaves, the spread (half-perimeter of
its sinks and driver on the final database) was set against the worst clock
pin slew at TT in signoff's report:

.. list-table::
   :header-rows: 1

   * - Spread (um)
     - Leaves
     - Estimate, worst (ps, SS)
     - Extracted at TT, mean / worst (ps)
     - Over 60 ps
   * - under 15
     - 434
     - 27.6
     - 12.9 / 20.7
     - 0
   * - 15 to 20
     - 178
     - 28.0
     - 13.9 / 22.1
     - 0
   * - 20 to 25
     - 71
     - 29.9
     - 17.2 / 29.7
     - 0
   * - 25 to 30
     - 56
     - 33.2
     - 19.0 / 35.5
     - 0
   * - 30 to 35
     - 17
     - 36.1
     - 25.3 / 62.3
     - 1
   * - 35 to 40
     - 10
     - 41.6
     - 32.0 / 50.4
     - 0
   * - 40 to 45
     - 13
     - 42.8
     - 38.0 / 79.5
     - 2
   * - 45 to 50
     - 7
     - 43.1
     - 30.4 / 49.5
     - 0
   * - 50 to 80
     - 12
     - 48.2
     - 43.6 / 78.9
     - 3

The estimate reads every leaf at M5's resistance. The worst leaves (slot
34's leaf at 79.5 ps, with an estimate of 34.7 ps) carry 2.6 to 3.9 kohm in
the extracted SPEF, so they were routed mostly on the lower layers, and
leaves of the same spread vary between 30 and 80 ps. Spread does not
predict the slew, but every leaf over 35.5 ps spread 30 um or more. In c9 to
c11 the tree stage therefore also split any leaf with two or more flops that
spread 30 um or more. That rule was removed again after global routing in
r13 (below), and the ECO's split on extracted slew mends the slow leaves.

Clock root
----------

With no placed sinks, the pin placer put ``clk`` at x 1.248 um on the south
edge, and its net ran about 80 um to the tree. The core registers' centroid
in r7's placement is at (86.2, 59.5) um, in the directory channel between
the macro columns. c10 and c11 fix ``clk`` on the south edge at x 86.4 um
(an M5 track) and ``rst_n`` five tracks east of it, in the floorplan script,
before the pins are placed.
From c17 on, the floorplan takes the place from the macro columns instead
(the M5 track nearest the centre of the channel between them, x 86.508 um).

Trials
------

- c9: r7's placement, the spread rule, and chain ends chosen among the six
  leaves at each end of the stripe;
- c10: the clock root below the register mass, new floorplan and placement,
  with c9's tree stage;
- c11: c10's placement, chain ends chosen over the whole stripe.

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - r7
     - c9
     - c10
     - c11
   * - placement, setup at SS (ps)
     - +2.1
     - (r7's)
     - +38.0
     - (c10's)
   * - mean insertion ``clk``, SS / FF (ps)
     - 376.6 / 235.2
     - 377.4 / 235.5
     - 327.4 / 196.6
     - 327.4 / 196.6
   * - setup after repair, SS (ps)
     - -0.7
     - -0.6
     - +3.4
     - +1.1
   * - hold after repair, FF (ps, total)
     - -48.7 (-417.5)
     - -45.3 (-301.0)
     - +8.2 (0)
     - +8.2 (0)
   * - hold buffers
     - 1,736
     - 1,776
     - 1,799
     - 1,783
   * - leaves split (for spread)
     - 20
     - 95 (75)
     - 79 (61)
     - 79 (61)
   * - clock buffers
     - 1,148
     - 1,223
     - 1,200
     - 1,200
   * - chain ends, farthest from the mean (placement estimate)
     - not logged
     - -40.3 ps (chain 11)
     - +59.8 ps (chain 14)
     - -13.6 ps (chain 9)
   * - standard cells
     - 50,547
     - 50,662
     - 50,716
     - 50,704

The clock root below the register mass takes 49 ps off the mean insertion
and closes hold at the tree stage with 47 more hold buffers than r7. It is
kept. The worst clock-gate enable slack was not measured at the tree stage
(the script that was to read it did not finish); at sign-off it is +25.4 ps
in r15 against +0.1 ps in r7. With the window of six leaves, the east chains (11 to 14) could choose
only between gated ingress leaves about 40 ps early and ungated leaves
about 55 ps late, and the late ones cannot be mended by the ECO, which only
delays clocks. Over the whole stripe, every chain end lies within 14 ps of
the mean at the tree stage, most of them on leaves of prefetch slots,
scoreboard rows and descriptor FIFO entries that the builder balanced near
the mean. c11's tree stage is the one of run r13 (``make signoff`` on 029f199).

Global routing in r13
---------------------

r13's global routing ended far from r7's:

.. list-table::
   :header-rows: 1

   * - Global route, after repair
     - r7
     - r13
   * - setup at SS (ps, total)
     - -24.2 (-471.0)
     - -43.5 (-2,719.6)
   * - hold at FF (ps, total)
     - -11.5 (-214.3)
     - -39.2 (-718.7)

The repair itself reached -0.1 ps of setup and +15.0 ps of hold, and the
figures fell back once the repaired cells were legalized and their nets
routed again. The worst hold paths end on ``u_issue.is_op``, whose leaf is
clocked at 280 ps at FF against a mean of 197 ps::

     18   62.0   15.9   20.4  169.4 ^ clkbuf_0_u_issue.is_clk/Y (BUFx12_ASAP7_75t_L)
      7    7.0   16.7  109.6  279.0 ^ clkbuf_3_0_0_u_issue.is_clk/Y (BUFx12_ASAP7_75t_L)

The issue unit's gated net drives its leaves directly across the block.
Splitting them for their spread hung the new buffers on that net, which
grew from 11 loads (36.6 fF) in r7 to 18 (62.0 fF), and its global route to
one leaf buffer took 109.6 ps against 43.1 ps in r7. Commit 49b5185 drops
the spread rule and keeps the clock root and the chain ends. r13 was
stopped during detailed routing, and so was r14 (commit 72ab482, the same
stages up to routing and a stricter ECO), once c16 had shown the fix.

c16 ran the tree stage and global routing of 49b5185 on c10's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - c11 / r13
     - c16
   * - leaves split at the tree stage
     - 20
     - 79
     - 19
   * - clock buffers
     - 1,148
     - 1,200
     - 1,140
   * - tree stage, setup / hold after repair (ps)
     - -0.7 / -48.7
     - +1.1 / +8.2
     - +0.7 / +8.0
   * - hold buffers at the tree stage
     - 1,736
     - 1,783
     - 1,801
   * - mean insertion ``clk`` at SS (ps)
     - 376.6
     - 327.4
     - 326.9
   * - chain ends from the mean (ps, estimate)
     - not logged
     - -13.6 to +10.0
     - -13.1 to +9.7
   * - global route, setup after repair (ps, total)
     - -24.2 (-471.0)
     - -43.5 (-2,719.6)
     - -18.5 (-60.4)
   * - global route, hold after repair (ps, total)
     - -11.5 (-214.3)
     - -39.2 (-718.7)
     - -0.2 (-0.2)

r15 is ``make signoff`` on 49b5185, whose stages up to global routing are
c16's.
